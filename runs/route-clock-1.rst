Clock nets routed above the SRAMs
=================================

In ``full-10`` the re-framer section's clock came 50 to 113 ps late after the route, and port skew failed at sign-off
(92.7 ps at SS against 44.5 ps). The section's first net, from the re-framer gate in the channel between the two audio
sample SRAMs to its first buffer 16 um away, was routed down to the die's edge, along M4 under the SRAMs and up again
(see ``full-10.rst``). The SRAMs block M1 to M4, and the clock nets could use M4 to M7, so a horizontal clock wire
that met an SRAM on M4 went round it. ``route_layers.tcl`` now gives the clock nets M5 to M7 only, so that their
horizontal wires run on M6 over the SRAMs, as the tree stage's wire estimate (M5) already assumes.

Run ``route-clock-1`` took ``full-10``'s tree-stage database (stamps kept, 12 threads), ran global and detailed route
and the final stage with the change, and then ``signoff run signoff/pcon.toml -D stage=base --only clocks,slack`` on
it. The ECO was not run.

.. list-table:: Main run of ``full-10``'s tree, clock nets on M4 to M7 against M5 to M7, ps at SS
   :header-rows: 1

   * - Figure
     - ``full-10``
     - ``route-clock-1``
   * - global route: setup, hold
     - -39.4, -0.6
     - -19.1, 0.0
   * - global route: ``clk_core`` skew; port registers beyond 44.5 ps (worst)
     - 177.2; 23 (+84.1)
     - 116.9; 0 (+33.8)
   * - detailed route: time; violations after each pass
     - 8 min 31 s; 11,264, 1,207, 834, 6, 0
     - 11 min 5 s; 10,918, 1,200, 697, 22, 3, 3, 0
   * - routed, flow's extraction: ``clk_core`` mean, skew; re-framer section offset
     - 684.5, 192.4; +50 to +113
     - 643.2, 121.1; -12 to +35
   * - sign-off port skew, SS / TT / FF (limit 44.45 ps)
     - 92.7 / 60.5 / 47.7, fail
     - pass at every corner
   * - sign-off clock-pin slew at TT (limit 60 ps)
     - pass
     - 77.3 ps at ``u_audio/stage_word_q[3][23]``, 10 pins over
   * - sign-off setup / hold before the ECO
     - -24.3 / -22.9
     - -14.1 / +5.4

The re-framer net is no longer among the clock nets with the most wire for their extent. Port skew now passes at
every corner. Ten register clock pins of ``u_audio`` are over the slew limit at TT, below ``u_audio/_3083_``, whose
feeding delay net (``u_audio/delaynet_32_clk_core``) carries 26.7 fF over 60 um. The ECO's first round buffers clock
pins over 54 ps at TT (``eco_clock_slew.tcl``), and whether it clears these was not run here. Setup before the ECO
is 10 ps better and hold is met, since the late section was the capture side of the hold misses.

Outcome: the clock nets are routed on M5 to M7 from this commit on. Not run: the ECO rounds, the whole sign-off and
the own reports on this database.
