Two line groups and a bound on tx_ready holds
=============================================

Probe ``ready_hold`` (a 4K120 stream of one active line of 1,652 pixels a frame, lines of 1,814 core cycles,
``FILL_TARGET`` 16, a hold of 2,000 core cycles from the first data cycle of line 0) failed on the RTL of release 1.1::

    [8841 ns] %Error: pcon_frl_scheduler.sv:238: Assertion failed in pcon_tb.dut.u_frl_packer.u_scheduler:
    line group 1 arrived while line group 0 still waited

The scheduler kept one line group. A hold that spans two line starts leaves the first line group waiting when the
second arrives, so the second replaced it. The interface promised no payload loss off the ready pattern with no bound
on the hold, which no scheduler can keep: during a hold nothing is read, the rate buffer fills from its target at the
stream's word rate, and once it holds 2,048 words the crossing FIFO drops an entry.

Fix
---

Commit 2915801 gives the scheduler a second place for a line group, with the credits of its line, and makes a third
line group that arrives while two wait cut the video as an underflow does, with a new sticky bit,
``STATUS.line_overflow`` (bit 7), carried to the link domain with the other status events. The interface now bounds a
hold by the smaller of two terms, which the specification derives (FRL packer, Ready holds): two line periods
shortened by the largest trim, less 128 cycles for the first line group's wait after the hold, and the time in which
the stream fills the rate buffer's room above its target. Beyond the bound the video is cut, by ``line_overflow`` or
by ``fifo_overflow``, whichever limit comes first, and restarts at the next frame start. Commit 68af4d9 adds the
model's two outcomes and the probes.

With at most one line group waiting, the new credit logic takes the same branches as before. The lockstep comparison
with release 1.0 (``make lockstep``) found no difference on any port in the twelve bench cases (720,803 compared
cycles of ``tx_chars``, 0 mismatches, 12 of 12 cases passed, 34 s).

Scratch sweeps
--------------

Scratch copies of ``ready_hold`` with other hold lengths and start points, each expected by the model as without a
loss, were run on the new RTL with the sign-off bench's Verilator settings. The start point is the data cycle of
line 0 at which the hold is issued, and the regenerated line 0 starts about 64 data cycles (80 ns) after the first
one. A failing case shows the cut (``video: segment 1 never started``).

.. list-table:: Probe stream, ``FILL_TARGET`` 16, bound 3,444 cycles
   :header-rows: 1

   * - Start (data cycle)
     - Passed
     - Failed
   * - 0
     - 3,400, 3,600, 3,700
     - 3,800
   * - 50
     - 3,560, 3,600, 3,640
     - 3,680
   * - 56 and 62
     - 3,560, 3,600
     - 3,640, 3,680
   * - 66
     - 3,560 to 3,680
     -
   * - 70 and 80
     - 1,700, 1,800, 3,300 to 3,600
     -

From 66 on the hold starts after the regenerated line 0, whose line group can then leave first, so these starts are
not the worst case. The shortest loss, 3,640 cycles, is 196 cycles above the bound.


The rate-buffer term was checked on frames of six active lines of the same stream with ``FILL_TARGET`` 1,500, where
it is 2,038 cycles and the line-group term 3,444. Holds issued at the start of line 1, 2 or 5 passed at 3,200
cycles. Issued in line 3 or 4, they passed at 2,000 and 2,400 cycles and lost video at 2,800 (``video: segment 1 cut after 38 of at least 4963 items``). These cases are not kept, because the
model cannot place the fill at the start of a hold closely enough to expect the crossing FIFO's drop.

Probes
------

.. list-table::
   :header-rows: 1

   * - Probe
     - Hold
     - Release 1.1 RTL
     - New RTL
   * - ``ready_hold``
     - 2,000 cycles at data cycle 0
     - fails (assertion above)
     - passes
   * - ``ready_hold_bound``
     - 3,442 cycles (the bound less the pattern's low cycle on either side) at data cycle 60
     - fails: ``line group 1 arrived while line group 0 still waited``, and with the assertion taken out
       ``east: line 1 follows line 1``
     - passes
   * - ``ready_hold_cut``
     - 5,700 cycles at line 2 of frames of five active lines
     - fails: ``line group 3 arrived while line group 2 still waited``
     - passes: the frame ends within lines 0 to 2, ``STATUS`` reads ``0x80`` under its mask, and the next frame
       is shown whole

The checks were seen to fail on scratch copies of the new RTL: with the cut taken out (``line_lost`` tied low)
``ready_hold_cut`` fires the new assertion (``line queue holds 2 line groups where 3 were taken and not issued``), and
with the assertion also taken out the bench fails (``east: line 2 video group 0 is bd0cc2c2bce33bc1; video: no
expected item left after segment 1``). With ``line_overflow`` not passed to the status crossing, the bench reads
``STATUS`` as 0 (``response 00000000: responses: segment 0 item 0 expected 80``). The model's self-test (``make
model-test``) checks the bound at two streams and the model's three outcomes, and it failed on a copy of the model
that accepted a hold between the bound and a certain cut.

Bench, coverage and mutants
---------------------------

``signoff run signoff/pcon.toml --only lock,design,bench -j 4 --out build/signoff/bench`` (lock not applicable in
this checkout)::

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 13 s
    figures: ... bench_tx_chars_per_ready_cycle=4 bench_payload_bytes_lost=0

``signoff run signoff/pcon.toml --only bench,coverage,mutants -j 4 --out build/signoff/mutants``, with the seven
probe cases of the extra bench, in 3 min 21 s::

    PASS  coverage     3 of 3 items passed, 42 s
    lines 99.741 % (at least 90), 1543 of 1547 covered
    branches 99.457 % (at least 90), 733 of 737 covered; not ... rtl/pcon_frl_scheduler.sv:247 (cond_then) ...
    PASS  mutants      2 of 2 items passed, 200 s
    all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    control 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``probes-2`` (release 1.1 RTL, five probes)
     - ``ready-hold-1`` (seven probes)
   * - mutants, all modules
     - 29 of 30
     - 29 of 30
   * - mutants, control logic
     - 18 of 20
     - 18 of 20
   * - coverage, lines
     - 99.7%
     - 99.7% (1,543 of 1,547)
   * - coverage, branches
     - 99.6%
     - 99.5% (733 of 737)

The survivors are the three of ``probes-2`` (``pcon_audio.sv:456``, ``pcon_audio_measure.sv:144``,
``pcon_timing_regen.sv:276``). The new branch left uncovered clears the second place's credits when the first line
group is issued in the cycle in which a line group arrives with a credit due while another waits, a cycle that no
probe aims at. ``make xcheck`` passed.

Not run
-------

Synthesis alone was run (``make synth`` at four threads, 81 s, no problem in its check). It gives 32,559 cells
against 32,430 for release 1.1, 6,975 flops against 6,927 (44 in the scheduler's second place and cut, four in the
status crossing and the register file) and 16,645 um2 against 16,629 um2. The assertion's count has no load and is
removed. Gate-level simulation of the new probes, placement, timing and the rest of the flow were not run. The cut
when the rate buffer fills first is seen only in the scratch cases above and is not a probe.
