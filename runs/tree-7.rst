Failed: BUFx6f for the whole tree
=================================

Run ``tree-7`` is ``tree-6`` with the tree builder given ``BUFx6f`` in place of ``BUFx12`` (``-buf_list``), with the
macros tapped 10 ps after the register target, and the cloned gate clocked from its original's clock net. A trial of
the tree builder alone on the same placement had shown 14 ps less insertion delay for ``clk_core`` and 28% less clock
power at default activities than with ``BUFx12``.

After the hook, ``clk_core`` read 397.8 / 431.0 / 605.0 ps with 207.2 ps of skew, a branch-mean spread of 117.4 ps,
macros from 298.1 to 495.6 ps, two port registers beyond 44.5 ps of the mean (worst +78.5 ps at
``u_timing_regen/step_q[7]``) and 25 clock pins over 60 ps at SS (worst 162.3 ps). The hook's feed buffers, retaps and
slew buffers are sized for a BUFx12 tree, and its tap estimate missed by more with the weaker buffers. Hold took
3,658 buffers and setup ended at -2.00 ps. The buffer list went back to ``BUFx12``. Smaller leaf buffers need the
leaves sized after the hook has fixed their loads, as ``tree-2`` found. Not run: power report, route, sign-off.
