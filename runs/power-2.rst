Power ratios: three attempts at the clock-tree stage
=====================================================

The breakdown of the ``full-1`` database (``power-breakdown-1.rst``) puts 57% of full-load, 73% of 1080p60 and 68% of
idle standard-cell power in the clock network: the tree, the gates and the register clock pins. The three core
coarse gates are open in every 1080p60 cycle, because a stream is active for the whole run, and at idle the ungated
root sections, their delay chains and 663 registers clocked in every cycle remain. Each attempt below was judged with
``make power-report`` on the database after the clock tree and its repair (placement estimates for the wires), so that
the three come from the same stage. The workloads are the specification's (HBR3, FRL 48 Gbit/s, the committed
stimulus), and the ratios count standard cells only.

Attempts
--------

1. Registers that loaded in every cycle without a gate (commit d24a0ca). Yosys ``clockgate`` gates only flops with a
   plain enable, so 896 flops with a synchronous reset and an enable were clocked in every cycle. A techmap in
   synthesis (``flow/scripts/sync_reset_enable.v``) gives them a plain enable first. The packer's five 64-bit stage
   registers now load only with a valid group. Flops behind a synthesis gate went from 5,337 to 6,166. Database
   ``4_cts.odb`` of the run at d24a0ca (the run that continues as ``full-2``).
2. A clock tree balanced for the gated structure (commit 8a0c67f, ``cts-2.rst``), with the tree builder's dummy
   loads and most of its delay buffers left out. Database ``4_1_cts.odb`` of the tree-stage run ``final2`` on the
   placement of attempt 1.
3. RVT as the base threshold voltage (``ASAP7_USE_VT = RVT LVT SLVT``, so flops and mapped logic are RVT and repair
   may take LVT or SLVT), on the RTL of attempt 1 with the tree of the time. Not committed: see below.

Results
-------

.. list-table:: Standard-cell power at SS after the clock tree, mW (share of full load)
   :header-rows: 1

   * - Database
     - Full load
     - 1080p60
     - Idle
   * - ``full-1`` tree stage (reference, commit 1bb2046)
     - 10.60
     - 7.34 (69.3%)
     - 3.09 (29.2%)
   * - Attempt 1 (d24a0ca)
     - 9.72
     - 6.29 (64.7%)
     - 2.81 (28.9%)
   * - Attempt 2 (8a0c67f hooks)
     - 9.53
     - 6.17 (64.8%)
     - 2.69 (28.2%)
   * - Attempt 3 (RVT base)
     - 9.34
     - 6.03 (64.5%)
     - 2.60 (27.9%)

Attempt 1 took 0.9 mW off full load and 1.05 mW off 1080p60: the packer fell from 1.99 to 1.65 mW at 1080p60, the
configuration crossing from 0.17 to 0.04 mW and the clock-tree buffers from 3.07 to 2.74 mW. It moved the idle ratio
by only 0.3 points, since what runs at idle is the ungated root sections and the always-on output stage, which it
does not touch. Macro power
at full load rose from 3.51 to 4.35 mW, because the bank gates are now opened a cycle ahead for every read that can
come.

Attempt 2 took 0.19 mW off full load and 0.12 mW off idle, mostly in the tree buffers that no longer stand as
dummy loads and delay chains (clock power 3.73 against 3.88 mW at full load). It left the 1080p60 ratio where it was
and brought idle to 28.2%. The tree is still built of BUFx12 alone; smaller tree buffers were not tried.

Attempt 3 saved 0.2 to 0.4 mW of leakage in every workload, one point of the idle ratio, but after the tree its
setup slack was -61.7 ps (against +1.1 ps in LVT) and hold repair added 5,628 buffers (against 3,148), so it was not
taken into the flow.

What limits the ratios
----------------------

With a stream active, the output stage, the four RS encoders, the ready-pattern copy and the slot scheduler run at
the full FRL character rate whatever the video rate, and the timing regenerator counts every cycle, so 1080p60 keeps
most of the full-load clock network. At idle, the crossing FIFO's storage gates, the register file, the configuration
crossing and the CTS link counter hang on the ungated roots, and the tree down to them runs in every cycle. A second
gating step was specified (a coarse gate of its own for the CTS measurement, the FIFO storage on the ingress gate, the
rate buffer apart from the regenerator behind the video gate, the pattern multiples loaded only while they settle),
but its savings, estimated per instance from the power of attempt 1, come to about 0.3 mW at 1080p60 and 0.1 mW at
idle, which leaves both ratios far over their limits (about 62% and 29%). It was neither reviewed nor built.

Both ratios stay open in ``signoff/pending`` with these figures.
