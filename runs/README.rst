Kidwelly-PCON runs
==================

Every run that decided something has a record beside this table. Runs of the first build and release 1.0:

- ``synth-1.rst``: cell count and ``PIXELS_PER_CYCLE``
- ``place.rst``: trial placements and the RTL timing fix
- ``scan-1.rst``: scan chains stitched at placement
- ``route-trial-1.rst``: clock tree and global route trial
- ``full-1.rst`` and ``full-2.rst``: the first full pass to GDS with its whole sign-off, and the second after the RTL
  change of d24a0ca
- ``bench.rst``: bench, coverage and mutants, and the probe cases of the extra bench (run ``probes-2``)
- ``power-breakdown-1.rst``: where the power of the three workloads goes on the ``full-1`` database
- ``closure-analysis-1.rst``: causes of the timing and electrical misses of ``base-4``
- ``cts-2.rst``: the clock tree balanced for the gated structure, at the tree stage
- ``power-2.rst``: three attempts at the power ratios
- ``views-1.rst``: hand-off views, the stand-alone SDC and the port models against flat timing
- ``eco-1.rst`` and ``eco-2.rst``: where the detailed route spends its time, the routed ECO, and the ECO against
  sign-off's extraction
- ``full-3.rst`` and ``eco-4.rst``: the clean rebuild with the balanced tree, and an ECO route with the neighbours'
  nets taken out
- ``full-4.rst``: a clean rebuild on a machine without earlier results, and the ECO in two rounds
- ``dont-use-1.rst``: complex AND-OR cells kept out of synthesis, judged at the first route pass
- ``eco-5.rst`` and ``eco-6.rst``: the second ECO round routed with the clock rules taken off, and the first round
  keeping the unchanged wires
- ``handoff-1.rst``: hand-off views, power and IR of the signed database
- ``full-5.rst``: one ``make signoff`` from an empty ``build/``, the release run and release 1.0
- ``eco-probe-1.rst``: why one hold miss comes back after the first ECO round

Runs of release 1.1:

- ``power-budget-1.rst``: release 1.0's tree-stage power by unit and role, the baseline of the power budget
- ``route-map-1.rst``: the main detailed route's violations after its first two passes, mapped over the floorplan
- ``tree-1.rst`` and ``tree-2.rst``: tree buffers of four sizes, and delay chains of ``BUFx2``
- ``gating-1.rst``, ``gating-2a.rst`` and ``gating-2.rst``: registers that hold their value, the re-framer gate
  nested (failed) and at the root
- ``packer-study-1.rst``: a study, with no RTL, of carrying the stream in as few super blocks as it needs
- ``leak-1.rst``: leakage recovered after the tree, at the tree stage
- ``full-6.rst`` and ``eco-7.rst``: the first release 1.1 build (failed at a rate-buffer SRAM's address), and the
  ECO without pin swaps on its main run
- ``full-7.rst`` and ``full-8.rst``: the release 1.1 builds, the second from a checkout that stood still

Runs after release 1.1:

- ``route-density-1.rst`` and ``route-layers-1.rst``: a lower placement density and less of M2 for global route
  against the detailed route's violations (neither adopted)
- ``power-breakdown-2.rst``: release 1.1's signed database by unit, tree section and role, and the budget solved
  again
- ``ready-hold-1.rst``: the scheduler's second line group and the bound on ``tx_ready`` holds
- ``read-bound-1.rst``: a frame sent ahead of the regenerated video, settled in favour of the RTL
- ``packer-design-1.rst`` and ``gates-design-1.rst``: design notes, before their RTL, for data and gap super blocks
  and for group gates in the video and audio sections
- ``packer-1.rst``: the data and gap super blocks built, with their probes, the lockstep comparison by packets and
  the tree stage
- ``tree-base-1.rst``: the main branch's tree stage before the packer change, the baseline of ``packer-1``
- ``ndr-2.rst``: the clock tree's double-spacing rule measured on ``full-8``'s databases and dropped
- ``leak-2.rst``: leakage recovery carried through route, ECO and sign-off
- ``eco-8.rst``: cloned names that read back from a SPEF, and wire estimates for the ECO's new nets, on ``full-8``'s
  databases
- ``gates-1.rst`` and ``gates-2.rst``: group gates in the video and audio sections, failed at the tree stage with the
  bank leaf gates on the buffer branch, and built with them on the ungated tree, where idle rose (not taken in)
- ``tree-3.rst``: release 1.1's clock insertion delay level by level, and its hold buffers by cause
- ``tree-4.rst`` to ``tree-6.rst``: the coarse gates held at the pin, each section padded once below its gate, and the
  scan chains reordered by clock leaf; ``tree-7.rst`` to ``tree-9.rst`` record three failed variants
- ``tree-10.rst`` and ``tree-11.rst``: that tree on the packer's super blocks from an empty ``build/``, at the tree
  stage only, and the constraints read again before the tree's repair
- ``full-9.rst``: the first build of these sources, stopped for three port registers late behind a slew buffer, and
  the clock tree's port-register step that fixes them
- ``full-10.rst``: the second build, failed port skew after the route and stopped in the ECO's first detailed route
- ``route-clock-1.rst``: the clock nets routed on M5 to M7, above the SRAMs, on ``full-10``'s tree
- ``full-11.rst``: the ECO and the whole sign-off on ``full-10``'s tree and ``route-clock-1``'s route, and the
  release run, both passing; not a rebuild from an empty ``build/``
- ``msa-1.rst``: a new MSA at a frame start of a running stream, settled in favour of the RTL, and probe
  ``gap_msa_change`` moved into the extra bench
- ``eco-route-1.rst``: the first ECO round of ``full-10`` stopped on DRT-1231 at a kept wire cut inside its own
  pin, and the ECO routes take such wires out before they start
- ``faults-1.rst``: eight functional faults of the RTL, their mends and their probe cases
- ``full-12.rst``: the layout of the mended RTL, its tree and global-route fixes, and the port skew of the audio
  section that failed its sign-off
- ``full-13.rst``: why the audio section's clock came out late after ``full-12``'s route, the clock nets routed
  first in global route, and the layout and whole sign-off of the mended RTL from global route onwards
- ``faults-2.rst``: holds within ``T`` that sank the fill, a second MSA change before the first was taken, and
  where the 1080p60 power of the mended RTL went, with their mends and probe cases
- ``full-14.rst``: the layout of the ``faults-2`` mends from an empty ``build/``, the tree script's fault on bus
  port registers, and the tree-stage power
- ``full-15.rst``: where ``full-14``'s tree spent its power (feeds on the tree builder's delay chains), the tree
  script's mend and two other trees measured beside it, and the layout and whole sign-off of the sources on
  ``main`` from the tree onwards
- ``full-16.rst``: MSA values carried by the rate buffer in place of the queue of four, the scan chains reordered by
  clock leaf, and the layout from an empty ``build/`` with its whole sign-off and power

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
   * - 2915801
     - The scheduler keeps two waiting line groups, and a ``tx_ready`` hold beyond the interface's bound cuts the
       video and sets ``STATUS.line_overflow``.
     - Probe cases after release 1.1: a hold longer than one regenerated line while a line group waited lost that
       group (run ``ready-hold-1``). Reviewed as row 84.
   * - ef2745d to 31b5d76
     - The packer carries the stream in data super blocks and runs the idle generator in gap super blocks, with its
       datapath and RS encoders gated there; the rule that chooses a super block is an OR of registers.
     - Run ``power-breakdown-2``: ``u_frl_packer`` and its tree section 1.83 mW at 1080p60 with every super block
       carrying the datapath; the two registered-rule commits answer tree-stage setup misses of 266 and 41 ps
       (``packer-1``). Reviewed as rows 93 to 129.

   * - c4c6fb4, 8e42ea8, 709faca and 8459a01, 20ea52e and 79b6e6a, d001afb and 66e369e, 7edaf37
     - The rate buffer holds its write only for a read that issues. The status holding register has no reset. The fill
       monitor steps its trim towards a level set by the fill and carries a running mean of the trim through the
       vertical blanking. The packer's datapath joins a gap super block at a video start, and the rate buffer holds a
       frame start only while video may start with it. A changed MSA is taken at the frame that follows it in the
       stream, and the increment assertion checks the pair only while it is used. A short line's black words travel
       in its line-end event and the rate buffer writes them.
     - Eight functional faults found by streams that the interface allows, each with a probe case that fails before
       the mend (run ``faults-1``). Reviewed as rows 130 to 145, whose serious finding (row 131, the trim over the
       vertical blanking) gave 8459a01.
   * - a7d9c32, fcb28ef and 6918e06, 1aa88e0
     - The fill monitor's trim counts the words written and not yet due, from the regenerator's due address. Changed
       MSA sets wait in a queue of four, each with its own mark. The mean's change and rounding, the due address, the
       fill comparison and the marks load only when their inputs can move.
     - Two functional faults found by streams that the interface allows, each with probe cases that fail before the
       mend, and the 1080p60 power of the mended RTL traced at the tree stage (run ``faults-2``).

.. csv-table::
   :file: runs.csv
   :header-rows: 1
