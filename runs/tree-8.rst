Failed: macros 10 ps late with two final tap corrections
========================================================

Run ``tree-8`` is ``tree-6`` with the cloned gate clocked from its original's clock net, the SRAM leaf gates tapped
10 ps after the register target, and two correction passes of the taps after the balancing rounds instead of one.
Setup improved to -1.53 ps and hold stayed at +8.56 ps, but the macros spread from 391.0 to 504.4 ps (the taps' timed
misses of -55 to +18 ps moved them back and forth), the clone's one register came 78 ps late on the original's leaf
net, the ``clk_core`` branch spread grew to 107.4 ps, and hold took 3,690 buffers. ``tree-9`` tried merging the clone back
into its original gate, with one final pass of the taps. Not run: power report, route, sign-off.
