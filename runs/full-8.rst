The release 1.1 build from a checkout that stood still
======================================================

Run ``full-8`` was one ``make signoff`` (12 threads, ``FLOW_CORES`` at its default) started at 03:48 in a clean
clone of commit 0a96fb2 with an empty ``build/`` linked to a new cache folder, under an empty ``HOME``. The checkout
stayed at that commit until the run ended. Commit 0a96fb2 differs from the sources that ``full-7`` built (9e042c4)
only in the ECO scripts: the procedure that reads the extraction again is written once, in
``flow/scripts/eco_repair.tcl``, for both rounds, in place of a copy in each round's script. It reads the same files
and stops with the same messages.

Every stage repeated ``full-7``'s. The synthesized netlist differs only in its header, global placement ended at the
same iteration, overflow and HPWL (1,305, 0.194, 237,812,786), the tree stage's repair at the same slack (-0.42 and
+9.63 ps), the main detailed route from 12,512 violations after its first pass and 1,520 after its second to 0 in
eight passes, and the ECO with the same figures in each round::

    Before the ECO: worst setup -31.3 ps, worst hold -11.3 ps, 0 slew and 0 load violations
    Setup repair pass 1 of 4: worst setup 11.2 ps with the extraction read again
    Repair added 379 cells, resized 10 and swapped the Vt of 5
    Before the second round: worst setup -16.7 ps, worst hold -11.9 ps, 0 slew and 0 load violations
    Repair added 9 cells, removed 0, resized 2 and swapped the Vt of 5

The final DEF equals ``full-7``'s (and so ``eco-7``'s) once its header comments are taken out.

Times: the main run's GDS at 05:01 (main detailed route 46 min 53 s, against 56 min in ``full-7``, which shared the
machine with other work), the signed GDS at 05:38, 1 h 51 min from the start; the whole sign-off, the own checks,
the scan shift simulation and the four-state check by 05:58; and the hand-off views at 06:13, when ``make signoff`` ended, 2 h 25 min after its start, with ``signoff-all: a
part failed`` and a non-zero exit, since the own power report fails. Every other part passed.

The whole sign-off and the own checks
-------------------------------------

``signoff-all``::

    signoff-all: sign-off passed in 856 s
    signoff-all: own-reports FAILED in 977 s
    signoff-all: scan-sim-final passed in 154 s
    signoff-all: xcheck passed in 6 s

The whole sign-off (``build/signoff/pcon``) ended ``SIGNOFF PASS pcon: 29 passed; not applicable: lock, frozen,
antenna, rebuilt, levels`` (``lock`` cannot be judged in a clone without the locked limits beside it), ``record``
among the passes (20 of 20 items): setup +10.806 ps at SS, hold +9.473 ps at FF, 40,102 placed cells, cell area
5,918.4 um2, sign-off power 12.977 mW, the figures of ``full-7``.

The own reports on the final database pass SLVT, utilization and static IR, each with its self-test rejecting its
bad case, with ``full-7``'s figures (SLVT 0.7%, utilization 51.8% at 1.800 to 1, drop at most 0.95%). The power
report fails on both ratios, as in ``full-7``::

    workload   window ns   seq mW  comb mW clock mW  cells mW  macro mW  total mW  of full  limit  annotated
    full load       7501    2.203    3.468    2.817     8.488     4.348    12.835   100.0%      -  100.0%
    1080p60        14815    1.201    1.640    2.212     5.053     1.801     6.854    59.5%    40%  100.0%
    idle           16000    0.477    0.505    0.836     1.818     1.418     3.236    21.4%    15%  100.0%
      FAIL 1080p60 standard-cell power is 59.5% of full load, over 40%
      FAIL idle standard-cell power is 21.4% of full load, over 15%

The scan shift simulation on the final netlist and the four-state check passed. The hand-off views, built last from
the signed database, passed in 925 s: every reserved M7 stripe open in the abstract, each mode's stand-alone SDC in
agreement with the source constraints on 114 figures within 0.01 ps, and the port models within 78.6 ps of flat
timing at SS and FF, as in ``full-7``. Each of those checks rejected its bad cases in its self-test.

The release run
---------------

``signoff run signoff/pcon.toml --release --out build/signoff/release-4`` ran from 05:58 to 06:12, beside the
run's last parts, in a worktree of commit a6a9fd9 standing beside the locked limits, with ``build/`` linked to this
run's build. Commit a6a9fd9 adds to 0a96fb2 only the probe cases of the extra bench (``tests/probes``, their
generator, the ``[[extra_bench]]`` entry and the ``probe-misses`` target) and their records, which no stage of the
build reads. It ended ``SIGNOFF PASS pcon: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, with
``lock`` (3 of 3 items) among the passes. At a release the locked bench alone counts for mutants and coverage: 28 of
30 and 16 of 20 mutants caught, 99.7% of lines and 99.6% of branches; the bench check ran all 16 runs, the extra
bench's four among them, and passed.

Parasitics of one cloned gate
-----------------------------

Every flow session that reads the extraction (both ECO rounds and the final reports, 280 warnings in this run) warns
``STA-1650`` for one net: ``clonenet_1_u_rate_buffer/_1657_``, the gated clock of an ICG that repair cloned, which
drives one register clock pin. The flat database keeps a ``/`` inside that net's name, and the flow's timer reads the
name in the SPEF as a path through an instance of that name, which does not exist, so those sessions time the net
with no wire (0.2 fF and 147 ohm in the SS extraction). The sign-off command's own timing log (``timing/func/SS``)
has no such warning, and it times the gate's enable (``clone_1_u_rate_buffer/_3473_/ENA``, +48.5 ps setup). That
its timing annotates the net was read only from that absence. In the flow's sessions the one register's clock is
timed without its wire; no fix was tried in this run. Run ``eco-8`` later renamed the gate and its net.

Spacing beside the clock nets
-----------------------------

``scripts/ndr_spacing_report.py`` counted the wire segments of other nets that run beside one of the 371 clock nets
with the tree's double-spacing rule, closer than the rule allows, on each database of this run:

.. list-table::
   :header-rows: 1

   * - Database
     - Pairs
     - By layer
   * - main run, routed
     - 27
     - M2 27
   * - after the first ECO round
     - 155
     - M2 31, M3 34, M4 82, M5 6, M6 2
   * - after the second ECO round (signed)
     - 160
     - M2 31, M3 34, M4 87, M5 6, M6 2

Each pair sits at the layer's own spacing, which sign-off's DRC passes. The ECO rounds route their nets with the rule
taken off the kept clock wires, so 133 of the 160 come from them (release 1.0: 144 in all). Whether the tree needs the
rule was not analysed in this run. The ECO's route with the rule in force had been tried: the second round of
``full-4`` routed with the rules on the kept wires and left 1,150 violations after its first pass (``eco-5``). Run
``ndr-2`` later measured what the rule is worth and dropped it from the tree.
