Kidwelly-PCON runs
==================

Every run that decided something has a record beside this table: ``synth-1.rst`` (cell count and
``PIXELS_PER_CYCLE``), ``place.rst`` (trial placements and the RTL timing fix), ``scan-1.rst`` (scan chains stitched at
placement), ``route-trial-1.rst`` (clock tree and global route trial), ``full-1.rst`` (the first full pass to GDS and
its whole sign-off), ``full-2.rst`` (the second full pass, after the RTL change of d24a0ca), ``bench.rst`` (bench, coverage and mutants), ``power-breakdown-1.rst`` (where the power of the
three workloads goes on the ``full-1`` database) and ``closure-analysis-1.rst`` (causes of the timing and electrical
misses of ``base-4``) ``cts-2.rst`` (the clock tree balanced for the gated structure, judged at the tree stage), ``power-2.rst`` (three
attempts at the power ratios) ``views-1.rst`` (hand-off views, the stand-alone SDC and the port models against
flat timing), ``eco-1.rst`` (where the detailed route spends its time, and the routed ECO) ``eco-2.rst`` (the ECO
against sign-off's extraction, as ``make signoff`` runs it) and ``full-3.rst`` (the clean rebuild with the balanced
tree, its timing ahead of the ECO, the ECO and the whole sign-off of its main run) and ``eco-4.rst`` (an ECO route
with the neighbours' nets taken out, which stopped as ``full-3``'s did), ``full-4.rst`` (a clean rebuild on a machine without earlier results, and the
ECO in two rounds), ``dont-use-1.rst`` (complex AND-OR cells kept out of synthesis, judged at the first route pass) and ``eco-5.rst`` (the
second ECO round routed with the clock tree's non-default rules taken off, and the whole sign-off of its database),
``eco-6.rst`` (the first ECO round keeping the unchanged wires too), ``handoff-1.rst`` (hand-off views, power and
IR of the signed-off database), ``full-5.rst`` (one ``make signoff`` from an empty ``build/``, the release run and
release 1.0), ``eco-probe-1.rst`` (why one hold miss comes back after the first ECO round, and
the clock rule's spacing beside the ECO's wires), ``power-budget-1.rst`` (release 1.0's tree-stage power by unit and
role, the baseline of the specification's power budget) ``route-map-1.rst`` (the main detailed route's
violations after its first two passes, mapped over the floorplan) and ``tree-1.rst`` (the clock tree built of four
buffer sizes in place of ``BUFx12`` alone, judged at the tree stage). For release 1.1: ``gating-1.rst`` (registers
that hold their value and the split re-framer gate, at the tree stage), ``tree-2.rst`` (delay chains of ``BUFx2``,
and three failed trials of smaller leaf buffers), ``gating-2a.rst`` (failed: the re-framer gate hung below the unit
gate left its branch late after the tree) and ``packer-study-1.rst`` (a study, with no RTL, of carrying the stream's
data in as few super blocks as it needs at 1080p60), ``gating-2.rst`` (the held prediction and the re-framer gate at
the root, with two fixes of the tree's slew, at the tree stage of the release build) and ``leak-1.rst`` (leakage
recovered after the tree, at the tree stage) and ``full-6.rst`` (failed: the first release 1.1 build, setup missed
at a rate-buffer SRAM's address after both ECO rounds, and the ECO's pin swaps that hid it), ``eco-7.rst`` (the ECO
without pin swaps on that main run, closed, whole sign-off passed and its figures recorded) and ``full-7.rst`` (the
first release 1.1 build: one ``make signoff`` whose checkout moved twice, the whole sign-off, the own checks and the
release run) and ``full-8.rst`` (the release 1.1 build: one ``make signoff`` from a checkout that stood still, with
the same final DEF, and the release run). ``bench.rst`` also holds the probe cases of the extra bench (run
``probes-2``). ``route-density-1.rst`` and ``route-layers-1.rst`` test a lower placement density and less of M2
for global route against the detailed route's violations (neither adopted). ``power-breakdown-2.rst`` breaks release 1.1's signed
database down by unit, tree section and role, estimates the four power changes planned for release 1.2 and solves
the power budget again. ``ready-hold-1.rst`` records the
scheduler's second line group and the bound on ``tx_ready`` holds, with the probes and scratch sweeps that test it. ``packer-design-1.rst`` is the design
note for data and gap super blocks in the packer, written before its RTL, with the sketch of the rule
(``runs/probes/packer_rule_estimate.py``) and its estimate per budget line. ``gates-design-1.rst`` is the design
note, with no RTL, for group gates in the video and audio sections: the registers of each group counted on release
1.1's tree-stage database, the enables, the merges and the estimate per budget line from ``full-8``'s power report. ``read-bound-1.rst`` settles a frame
sent ahead of the regenerated video in favour of the RTL, and fixes the model's read bound. ``packer-1.rst`` builds
the data and gap super blocks in the packer, with the probes, the lockstep comparison by packets on the east port, and
its timing and power at the tree stage against the main branch's RTL.
for global route against the detailed route's violations (neither adopted). ``ndr-2.rst`` measures the clock tree's
double-spacing rule on ``full-8``'s databases and drops it from the tree. ``tree-3.rst`` reads release 1.1's clock
insertion delay level by level and its hold buffers by cause, ``tree-4.rst`` to ``tree-6.rst`` hold the coarse gates
at the pin, pad each section once below its gate and reorder the scan chains by clock leaf, and ``tree-7.rst`` to
``tree-9.rst`` record three failed variants. ``tree-10.rst`` builds that tree from an empty ``build/`` on the
packer's super blocks and compares it with the main branch's release build at the tree stage, and ``tree-11.rst``
reads the constraints again before the tree's repair.
Timing is at SS with 5% OCV and the specified uncertainty, with ideal clocks before the clock tree. The tree and
global-route rows give the worse of SS and FF with estimated parasitics, the final row the flow's own extraction, and
the sign-off rows the command's extraction. Hold figures are at FF.

RTL freeze
----------

The RTL is frozen at the contents of ``rtl/`` in commit 1bb2046, the last RTL change (the ``FRL_ACTIVE`` register and
the underflow and overflow tests), and run ``full-1`` is the first layout of the frozen RTL. The outline was derived at
the freeze from the cell area measured in the trial ``grt-1`` (see the specification's Outline section), and the die is
257.04 x 144.72 um. Later RTL changes need a reason from a report, a review or a failing test, and are listed here
with it.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Commit
     - Change
     - Reason
   * - d24a0ca
     - Each rate-buffer bank's leaf clock gate is enabled by ``bank_open_q``, set a cycle ahead from the next write
       and a projected read slot (``rd_slot_ahead`` from the scheduler), in place of the bank's late ``ce``.
     - Sign-off run ``base-4``: setup -12.1 ps at ``gen_bank[6]`` leaf gate enable, the path through ``rd_issue``
       (``full-1.rst``). Reviewed as rows 19 to 35 of the design review.
   * - d24a0ca
     - The packer's five stage group registers load only with a valid group.
     - Own power report on ``full-1``: ``u_frl_packer`` 2.01 mW at 1080p60 against 2.84 mW at full load, with the
       packer gate open for the whole stream and these 320 flops clocked in every open cycle.
   * - a1f770e
     - Registers that loaded in every cycle with a mostly unchanged value load only when it can change
       (``tx_chars``, the pattern copy's multiples, the scheduler's projections and credits, the response data,
       error counters and sticky bits, the fill level and target bounds, ``M`` and ``D``), and the re-framer has a
       gate of its own below the unit gate, so that the CTS measurement alone no longer clocks it.
     - Run ``power-budget-1``: idle 28.3% and 1080p60 64.6% of full load against limits of 15% and 40%, with 663
       registers clocked in every idle cycle and the re-framer's tree open in every 1080p60 cycle for the
       measurement. Reviewed as rows 36 to 63 of the design review. Measured in ``gating-1``.
   * - 0eaa192
     - The pattern copy's prediction adders see a zero middle, and its prediction register holds, unless the
       scheduler's projection loads.
     - Run ``gating-1``: 0.28 mW of idle combinational power in the prediction adders and 0.11 mW in the slot logic
       that they feed, which only slot decisions read. Reviewed as rows 64 to 75.
   * - a36b491
     - The re-framer gate moves from below the audio unit gate to the clock root beside it, with the same enable.
     - Run ``gating-2a``: with the gate nested, the re-framer branch was 65 to 100 ps late after the tree and hold
       failed by 67 ps. Reviewed as rows 76 to 83.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
