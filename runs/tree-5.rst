Clock tree: entry buffer and one padding chain per section
==========================================================

Run ``tree-5`` adds two changes to ``tree-4``. Each clock pin gets an entry buffer (``BUFx12``) that drives the
coarse gates and the root buffer, so the port's driving cell sees one input a few microns away. The hook pads each
early gated section once, right below its coarse gate, with BUFx2 cells and a BUFx12 that takes over the section's
trunk, before its branch-by-branch rounds; it pads nothing above a gate. The target is still the branch mean below
which 85% of a domain's registers lie.

::

    [INFO FLW-0946] Section u_gate_reframer/u_icg 83.2 ps early, 3 BUFx2 and a BUFx12 below its gate
    [INFO FLW-0946] Section u_gate_audio/u_icg 113.3 ps early, 4 BUFx2 and a BUFx12 below its gate
    [INFO FLW-0946] Section u_gate_packer/u_icg 118.6 ps early, 4 BUFx2 and a BUFx12 below its gate
    [INFO FLW-0946] Section u_gate_ingress/u_icg 72.6 ps early, 2 BUFx2 and a BUFx12 below its gate

.. list-table:: Tree stage, ps at SS (placement estimates)
   :header-rows: 1

   * - Figure
     - ``tree-4``
     - ``tree-5``
   * - ``clk_core`` min / mean / max, skew; branch spread
     - 382.6 / 435.9 / 527.9, 145.3; 54.7
     - 373.4 / 427.2 / 520.0, 146.6; 54.7
   * - ``clk_link`` min / mean / max, skew; branch spread
     - 310.8 / 319.1 / 334.1, 23.4; 20.5
     - 319.2 / 330.9 / 344.2, 25.1; 23.9
   * - macros
     - 370.7 to 436.3
     - 362.8 to 420.0
   * - padding BUFx2 in the tree
     - 518
     - 238
   * - worst clock-pin slew
     - 83.2
     - 57.2
   * - hold buffers; setup / hold after repair
     - 5,885; -0.89 / +3.26
     - 5,024; -2.27 / +7.80

The coarse gates' clock now arrives at 33.8 ps (early, SS), and their enables are timed across the core for the
first time. The worst are the two from ``u_audio``: ``u_gate_audio`` +68.5 ps (enable path 323.9 ps from the
register's clock, clock-to-output included, ICGx5 setup 69.1 ps) and ``u_gate_reframer`` +75.1 ps (317.5 ps); then
``u_gate_video`` +164.2 ps (231.7 ps), ``u_gate_packer`` +172.7 ps (237.7 ps) and ``u_gate_ingress`` +668.6 ps
(173.2 ps). These figures fix the insertion-delay target in the specification's Clock tree section.

The worst setup after repair, -2.27 ps, is the address of ``gen_bank[6]`` (``addr_in[1]``) from the packer's
``slip_count_q[2]`` through the scheduler's read decision, 751 ps of data path across the core. The bank's macro was
clocked at 392.4 ps, 19 ps before the target, because the leaf-gate taps miss their estimate by up to 55 ps.

By cause (method of ``tree-3``), 4,461 of the 5,024 hold buffers are on scan stages (OCV 12.3 ps and skew 28.1 ps per
buffer, against 15.5 and 32.5 ps in release 1.1), 510 on functional paths and 53 at SRAM inputs. Not run: power
report, route, sign-off.
