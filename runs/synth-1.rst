First synthesis and the choice of PIXELS_PER_CYCLE
==================================================

Run ``synth-1`` was the first synthesis of the whole RTL with the project's flow (``make synth``, Yosys with the
unit hierarchy kept, Kogge-Stone adders, clock gates on register enables), at ``PIXELS_PER_CYCLE`` 4. It gave
33,275 cells, macros included, and 16,678 um2, of which 12,300 um2 are the eleven SRAMs. The plan estimated about
50,000 cells; the estimate assumed more logic in the packer's gearbox than the specification needs, since each video
group carries exactly two pixels.

``PIXELS_PER_CYCLE`` sets the width of the bank mux and the pixel select. Three syntheses of one RTL version (runs
``synth-ppc2``, ``synth-ppc3`` and the flow's synthesis at 4) and two placements gave:

.. list-table::
   :header-rows: 1

   * - ``PIXELS_PER_CYCLE``
     - Cells after synthesis
     - Placed cells (no taps)
     - Run
   * - 2
     - 33,204
     - not placed
     - ``synth-ppc2``
   * - 3
     - 33,409
     - 32,087
     - ``synth-ppc3``, ``place-ppc3``
   * - 4
     - 33,351
     - 32,432
     - ``synth-1``, ``place-2``

The three widths lie within 205 cells (0.6%) of each other after synthesis: at 2 the half word is selected at each
bank before the mux, which costs about what the narrower mux saves. Placed, 4 gives the most cells and so comes
nearest 50,000, and it is the plan's value, so ``pcon`` keeps ``PIXELS_PER_CYCLE = 4``. No logic was added to approach
the estimate. The syntheses at 2 and 3 read the RTL of about 06:30, shortly before the rate-buffer write fix, so the
comparison is good to a few tens of cells.

Registers at placement (run ``place-3``, counted by OpenSTA's ``all_registers`` per clock, macros included): 3,908
on ``clk_core`` and 2,998 on ``clk_link``, of which 1,952 are the crossing FIFO's storage. The planned 20 core and 8
link chains therefore carry about 196 and 375 flops each, under the plan's 450, so the scan port widths stay as
planned.
