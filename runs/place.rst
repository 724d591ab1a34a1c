Trial placement at the real clocks
==================================

The trial placements ran the project's flow (``make place``, eight threads, ``OR_SEED`` 42) on the full RTL at
``PIXELS_PER_CYCLE`` 4: scan flops swapped in after floorplan, clock gates with their test enable on ``scan_enable``,
SS Liberty with 5% OCV on cells and nets, 10% on the SRAMs, 27 ps and 37 ps of setup uncertainty, ideal clocks. Timing
below is OpenSTA on the detailed-placed database with placement parasitics.

Run place-1: no setup repair at placement
-----------------------------------------

The stock flow repairs only design rules at placement, so the first runs showed the raw netlist::

    detailed place report_wns
    wns max -482.51
    tns max -26331.34

The paths of this run were not classified; the RTL changed under it (the first integration). The flow gained a setup
repair after detailed placement (``flow/scripts/place_repair.tcl``), with hold left for the tree.

Run place-2: setup repair
-------------------------

With the repair (RTL of commit c835b2f), the core went from -330 ps over 120 endpoints before the repair to -42.3 ps,
TNS -70 ps over four endpoints, after it, and the link met. Worst classes (start unit to end unit, worst slack, paths within 60 ps)::

    clk_core u_rate_buffer -> u_rate_buffer  -42.3 ps  86 paths  rd_available -> wr_addr_q[10]
    clk_core u_rate_buffer -> u_cdc_fifo      12.8 ps   3 paths  rd_available -> FIFO clock-gate enable
    clk_core port (tx_ready) -> u_frl_packer  31.1 ps  50 paths  tx_ready -> RS encoder state

The first class is structural: the rate buffer decided its write, its FIFO pop and its write address in the same
cycle as the packer's read issue, so the path left the rate buffer, went through the scheduler (``rd_issue``) and came
back, 20 cells of which 10 were buffers for the distance between the two units. The RTL now decides the write side
from registers only: the write also waits whenever a read may issue in the cycle (``rd_slot``, an AND of two
registers), so the read still wins every conflict (commit a793865).

Run place-3: write side from registers
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3
   * - Core WNS / TNS (ps)
     - -42.3 / -70
     - +0.8 / 0
   * - Link WNS (ps)
     - met
     - met
   * - Hold, ideal clocks (ps)
     - -6.3 (8 endpoints)
     - met
   * - Cells after synthesis
     - 33,351
     - 33,162
   * - Placed cells (no taps, no macros)
     - 32,432
     - 32,123
   * - Taps
     - 6,183
     - 6,183
   * - SLVT cells
     - 147 (0.5%)
     - 7 (0.0%)
   * - Utilization (cells, taps, macros over the 264.4 x 146.9 um core)
     - 45.3%
     - 45.1%

The write-address path went from -42.3 ps over 20 cells to +243 ps over 10. The worst classes are now::

    clk_core u_rate_buffer -> u_rate_buffer   +0.8 ps  17 paths  select_low_q -> rd_pixels (bank mux)
    clk_core u_frl_packer  -> u_rate_buffer   +8.2 ps  19 paths  slip_count_q -> bank addr_in (read issue)
    clk_core port (tx_ready) -> u_frl_packer +38.7 ps  48 paths  tx_ready -> RS encoder state

Both rate-buffer classes run across the SRAM row: the bank mux from the far banks to ``rd_pixels`` and the read issue
from the packer to the bank address pins. They are the first to watch once the clock tree adds its skew. Placement
took 27 minutes on eight threads (synthesis 3, floorplan and grid 4, pins 2, global placement with its checks 8,
resizing 3, detailed placement with repair 7).

What was not checked here: clock tree, hold with a real tree, routing congestion (no global route was run), and
shift-mode timing. The core outline is still the first estimate at 45% rather than 52%; it is fixed at RTL freeze
from the measured cell area.
