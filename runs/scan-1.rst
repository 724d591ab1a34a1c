Scan chains stitched at placement
=================================

Run ``scan-1`` repeated the placement of run ``place-3`` (same synthesis, RTL of commit a793865, eight threads,
``OR_SEED`` 42) with the chains stitched by ``flow/scripts/scan_stitch.tcl``. The script runs after the global
placement without pins (``POST_GLOBAL_PLACE_SKIP_IO_TCL``). It finds each scan flop's domain by tracing its clock pin
through clock gates to ``clk_core`` or ``clk_link``, cuts each domain into strips of equal flop count from west to
east, one strip a chain, and runs every chain up and down an even number of columns, so that it starts and ends at
the south edge. It then removes the tie cells that held ``scan_out_*`` low::

    [INFO FLW-0961] clk_core: 3895 flops in 20 chains of 194 to 195, columns 5.3 um, stage wire 9180 um
    [INFO FLW-0961] clk_link: 2996 flops in 8 chains of 374 to 375, columns 3.4 um, stage wire 5251 um
    [INFO FLW-0963] Removed 56 tie cells and buffers from the scan outputs

The four reset synchronizer flops are left out: ``u_reset_sync_core/u_stage1``, ``u_reset_sync_core/u_stage2``,
``u_reset_sync_link/u_stage1`` and ``u_reset_sync_link/u_stage2`` (``DFFASRHQNx1``). No chain ends on a ``meta_q``
flop.

Where the chains are stitched
-----------------------------

Stitching before pin placement lets the pin placer put each ``scan_in`` and ``scan_out`` pin beside its own chain's
ends, lets the timed global placement see the scan nets, and lets the placement checks, the floorplan check and the
early sign-off (all of which stop at global placement in CI) judge the stitched netlist. Port buffering also covers
the scan ports without extra steps. The price is that the order is chosen on positions that the timed placement
then moves: the flop-to-flop scan wire grew from 14.4 mm at stitching to 22.7 mm after global placement, with
2.8 mm more from the pins to the chain ends. The same ordering computed on the final positions gave 10.9 mm. Doing
that needs the stitching inside the hook that runs the placement checks, ahead of them, and its own port buffers,
since the pins are then placed without the chains and the ports are already buffered.

The first attempt moved each ``scan_out`` port onto its last flop's net and left the synthesized ``BUFx2`` and
``TIELOx1`` on the port's old net. The database was consistent, but the written netlist named that net after the port,
so every scan output had two drivers and the shift simulation saw only 0 and X there. The script now removes the tie
cell together with its buffers, and the shift check now also rejects any net with two drivers.

Timing and cells
----------------

Both runs were read with ``flow/scripts/timing_classes.tcl`` on the detailed-placed database (SS, 5% OCV, ideal
clocks).

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3
     - scan-1
   * - Core setup WNS / TNS (ps)
     - +0.8 / 0
     - -2.1 / -3.8 (3 endpoints)
   * - Link setup
     - met
     - met
   * - Core hold, ideal clocks (ps)
     - -4.8 (10 endpoints)
     - -4.5 (3 endpoints)
   * - Placed cells (no taps)
     - 32,123
     - 32,256
   * - Cell area after detailed placement (um2)
     - 17,560
     - 17,575
   * - Global placement without pins, with stitching (min:s)
     - 0:50
     - 1:27
   * - Pins, global placement, resizing, detailed placement (min:s)
     - 0:23, 6:00, 1:58, 2:30
     - 0:24, 5:38, 1:59, 2:31

The stitching itself took under a second. The longer first stage is its placement before the hook (61 s against
29 s on the same input), which ran while other flows shared the machine. The worst classes are the two of
``place-3``, a few picoseconds worse::

    clk_core u_frl_packer  -> u_rate_buffer  -2.1 ps  40 paths  slip_count_q[0] -> bank 0 addr_in[0]
    clk_core u_rate_buffer -> u_rate_buffer  -1.3 ps  20 paths  select_low_q[0] -> rd_pixels[69]

Shift simulation
----------------

``scripts/scan_shift_sim.py`` wrote the netlist of ``3_place.odb`` and shifted random patterns through all 28 chains
in Icarus, with the kit's cell models (timing checks removed, 20 ps from clock to output on the flops) and the
SRAMs as black boxes: 564 cycles with both clocks, then 564 with each clock alone. Each chain's output showed its
pattern after exactly as many shifts as the netlist chain has flops, inverted on the odd chains, and it stayed still
while the other clock ran.

.. list-table::
   :header-rows: 1

   * - Domain
     - Chains
     - Flops
     - Shifts per chain (measured)
     - Output
   * - ``clk_core``
     - 20
     - 3,895
     - 195 (15 chains), 194 (5 chains)
     - inverted at 195, true at 194
   * - ``clk_link``
     - 8
     - 2,996
     - 375 (4 chains), 374 (4 chains)
     - inverted at 375, true at 374

The 1,692 cycles took 144 s. The self-test then broke two chains in a copy of the netlist (one scan input tied to its
own flop's output in ``core[0]``, one flop of ``link[0]`` clocked from ``clk_core``), and the simulation rejected
exactly those two chains.

Not checked here: shift-mode timing (hold between chain neighbours on different gated branches matters once the tree
is built), the scan wires after routing, and a simulation with delays.

Crossings and structure
-----------------------

The sign-off command's ``crossings`` and ``structure`` checks were run on this placed database through a scratch copy
of ``signoff/pcon.toml`` whose ``files.odb`` points at it. Both passed (10 of 10 and 6 of 6 items). The run before the
chains were stitched had failed ``structure`` on the constant scan outputs and unread scan inputs, and ``crossings``
on two sources that synthesis had merged with binary counter bits (the top Gray bit of the FIFO read pointer, and
Gray bit 0 of the CTS link counter, which always equals count bit 1); those two are now listed.
