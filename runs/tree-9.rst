Failed: the cloned gate merged back into its original
=====================================================

Run ``tree-9`` is ``tree-8`` with the tree builder's clone of ``u_rate_buffer/_3473_`` merged back into the original
gate (its one register, ``u_rate_buffer/select_low_q[6]``, moved to the original's gated net, the clone deleted; both
gates had the same enable net) and one correction pass of the SRAM taps after the balancing rounds, as in ``tree-6``.

The far register that had made the tree builder clone the gate stretched the original's branch: ``_3473_`` came out of
the tree builder 344 ps after the target, and after five rounds its nine registers sat at 781 to 879 ps. The
``clk_core`` spread was 393 ps, eight port registers were beyond 44.5 ps of the mean, and setup ended at -29.2 ps
after repair with 3,864 hold buffers. ``tree-10`` keeps the clone and clocks it from its original's clock net, as
``tree-8`` did. Not run: power report, route, sign-off.
