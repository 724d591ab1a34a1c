Group gates of the video and audio sections: design note
========================================================

Release 1.1 clocks the whole video section (1,201 registers below ``u_gate_video``) and the CTS measurement (140
registers below ``u_gate_audio``) in every cycle of a stream, because each unit gate is held open by one term that
lasts the whole stream: playback and the regenerator's active state for the video gate, and the running measurement
for the audio gate. This note is the design behind the specification change (Kidwelly-PCON specification, Clock
gating, table "Group gates of the video and audio sections"). It splits both sections into gates that open only
while their group has work, says which register forms each enable, and estimates the saving per budget line. No RTL
of the change exists, and nothing in it has been built or simulated. Run ``gates-design-1`` is the set of probes
below on release 1.1's databases and power report (``full-8``), which the figures rest on.

Where the power goes
--------------------

``runs/probes/section_split.py`` splits the tree power of a section by the nearest gate above each tree cell, on the
routed database and the own power report of ``full-8`` (mW at SS, full load, 1080p60, idle):

.. code-block:: text

   u_gate_video/u_icg
     own tree                                             73 cells  0.5652  0.5652  0.0049
     gate cells below                                     37 cells  0.0343  0.0170  0.0005
     below u_rate_buffer/_3469_                           20 cells  0.0883  0.0125  0.0016
     below u_timing_regen/_7182_ (acc_q)                   3 cells  0.0260  0.0260  0.0002
     section                                                        0.8109  0.6443  0.0201
   u_gate_audio/u_icg
     own tree                                             14 cells  0.0570  0.0570  0.0007
     below u_audio/u_measure/_976_ (remaining_q)           3 cells  0.0235  0.0235  0.0002
     section                                                        0.0842  0.0841  0.0021
   u_gate_reframer/u_icg
     own tree                                             76 cells  0.0180  0.0075  0.0033
     section                                                        0.0315  0.0192  0.0136

The video gate's own tree, the 73 cells between the gate and its 88 leaf loads (51 registers clocked directly, 29
synthesis gates and the eight bank leaf gates), costs 0.565 mW in full load and at 1080p60 alike, since it is open in
every cycle of both. The registers' work is far sparser. ``runs/probes/register_duty.py`` reads the activity that
the power report simulated:

.. list-table:: Activity in the power windows of ``full-8`` (8,439 core cycles at full load, 16,667 at 1080p60)
   :header-rows: 1

   * - Register
     - Full load
     - 1080p60
   * - ``u_timing_regen/wrap_q`` (one wrap per four-pixel word)
     - 23.7%, 2,000 wraps
     - 3.3%, 550 wraps
   * - ``u_rate_buffer/wr_pending_q`` (a pixel word in the holding register)
     - 22.8%, 1,920 words
     - 2.9%, 480 words
   * - ``u_rate_buffer/issue_q`` (a read in the cycle before)
     - 45.5%, 2,844 bursts
     - 5.8%, 784 bursts
   * - ``u_rate_buffer/pkt_valid``, ``event_valid``
     - 7 and 5 pulses
     - 1 and 2 pulses
   * - ``u_timing_regen/trim_due_q``
     - 2 pulses
     - 1 pulse
   * - ``u_audio/reframer_gate_enable``
     - 4.1%
     - 1.2%
   * - ``u_audio/u_measure/state_q[1]`` (measuring)
     - 100%
     - 100%

At the tree stage, ``gating-1`` measured 0.538 mW for the video section and
0.396 mW for ``u_audio`` with its two sections at 1080p60 at the tree stage. In ``full-8`` they are 0.644 mW and
0.255 mW (``u_audio`` 0.152, ``u_gate_audio`` 0.084, ``u_gate_reframer`` 0.019), against budget lines of 0.35 mW and
0.10 + 0.10 mW.

Gates
-----

``runs/probes/gate_groups.py`` sorts every register below ``u_gate_video`` and ``u_gate_audio`` in the tree-stage
database of release 1.1 (``base/4_cts.odb`` of ``full-8``) into the groups below. All 1,341 fall in exactly one
group. The probe fails on a register that falls in none or in two, and did so when the regenerator's pattern was
removed.

.. list-table:: Groups and gates (counts from the tree-stage database of release 1.1)
   :header-rows: 1
   :widths: 16 26 30 20 8

   * - Gate
     - Registers below
     - Enable, and the register that forms it
     - How far ahead
     - Depth
   * - ``u_gate_buffer`` at the root
     - 360: FIFO read side and dispatch 181 (``wr_data_q``, ``wr_first_q``, ``wr_pending_q``, ``pkt_*``,
       ``event_*``), write 25 (``wr_addr_q``, ``held_q``, ``frame_start_q``), read 144 (``rd_ptr_q``,
       ``issue_q``, ``half_q``, ``select_low_q``, ``rd_pixels``, ``rd_half``, ``rd_data_valid``), control 10
       (``bank_open_q``, ``rd_available_q``, ``playing_q``); eight bank leaf gates; 8 synthesis gates
     - ``buffer_open_q`` in ``u_rate_buffer``
     - one cycle
     - 2
   * - ``u_gate_regen`` at the root
     - 816 of ``u_timing_regen``, all but the accumulator; 20 synthesis gates
     - ``regen_open_q | wrap_q``, both in ``u_timing_regen``
     - ``regen_open_q`` one cycle, ``wrap_q`` is the wrap itself
     - 2
   * - none (ungated ``clk_core``)
     - 25: ``acc_q``, ``wrap_q``
     - their own load enable, synthesis-gated as now
     - same cycle
     - 1
   * - ``u_gate_reframer`` at the root, unchanged
     - 971 (sample and island groups)
     - ``reframer_enable_q`` in ``u_audio``
     - one cycle
     - 2
   * - ``u_gate_measure`` on the ungated tree
     - 77 of ``u_measure``: ``remaining_q`` 20, ``state_q`` 2, ``settle_q`` 2, ``length_valid`` 1, ``start_q``
       21, ``window_q`` 5, ``length`` 21, ``length_window`` 5; 3 synthesis gates, 4 after the counter split
     - formed in the same cycle in ``u_measure``
     - same cycle
     - 2
   * - ``u_gate_sample`` on the ungated tree
     - 63: ``count_q`` 21, synchronizer 42
     - ``sample_enable``, unchanged
     - same cycle
     - 1

``u_gate_video``, ``u_gate_audio`` and ``u_audio``'s ``gate_enable_q`` are removed.

Enable of ``u_gate_buffer``
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``buffer_open_q`` loads in every cycle, on the ungated clock, with::

   ~rst_n | reset_q | link_reset_early | rd_valid | rd_stored | pending_next | read_may_follow
   | read_go | issue_q | video_begin_next | video_flush_next

``rd_stored`` is a new output of ``u_cdc_fifo``, its ``stored`` flag (read pointer against the synchronized write
pointer), so an entry that moves to the head at this edge opens the gate for the cycle in which it can pop.
``pending_next`` and ``read_may_follow`` are the bank gates' existing terms. ``video_begin_next`` and
``video_flush_next`` are new outputs of ``u_timing_regen`` (its ``begin_now`` and ``flush_now``). ``link_reset_early``
is ``link_in_reset_core`` while the second of two registered copies of it is low, so it is high in the first two cycles
of a link reset and opens the gate in the second and third. It is formed once, in the regenerator, and passed to the
rate buffer. ``read_go`` (``rd_issue`` and playback) is late in the cycle, but it already feeds ``issue_q`` and the read
pointer, so one more register load is not a new path. Every term but ``read_go`` comes from registers.

The register formerly named ``gate_enable_q`` stays, renamed ``pop_enable_q``, with its terms unchanged, and it alone
qualifies ``rd_pop``. Pops therefore fall in the cycles of release 1.0, and the buffer gate is open in each: a pop
needs an entry at the head, and that entry was at the head or in storage in the cycle before.

The superset argument per register: a pop (holding register, packet and event registers) follows from
``rd_valid | rd_stored``; the clearing of the packet and event valid pulses follows from ``rd_valid`` in the pop
cycle; a write (write pointer, ``held_q``, ``frame_start_q``, ``rd_available_q``) needs ``wr_pending_q``, which is
``pending_next`` of the cycle before; a read (read pointer, select, ``issue_q``, ``rd_available_q``) follows from
``read_may_follow``, stage 1 from ``read_go`` and the clearing of ``rd_data_valid`` from ``issue_q``; video begin and
flush change ``playing_q``, ``held_q``, ``rd_available_q`` and the read pointer; a bit of ``bank_open_q`` is set
only from ``pending_next`` or ``read_may_follow`` of the cycle before, and cleared in a cycle in which it is set.
Two assertions are added to the rate buffer: no register of the group loads while ``buffer_open_q`` is low (from
the load conditions above), and no bit of ``bank_open_q`` is set while ``buffer_open_q`` is low. The existing
assertion that ``bank_open_q`` covers every bank access stays.

The flush term holds the gate open for the whole of a link reset, as release 1.1's video gate did. A term limited
to a flush that changes something was considered and left out, because link resets are rare and the simpler term
is easier to prove.

Enable of ``u_gate_regen``
^^^^^^^^^^^^^^^^^^^^^^^^^^

``regen_open_q`` loads in every cycle, on the ungated clock, with::

   ~rst_n | reset_q | link_reset_early | begin_now | video_begin_q | dispatch_ahead | event_valid
   | msa_busy | fire | trim_due_q | seq_start_q | seq_busy_q | operands_changed_q | n_changed_q

and the gate's enable is ``regen_open_q | wrap_q``, an OR in ``pcon`` as ``u_gate_video``'s is now. ``wrap_q`` is
high exactly in the cycle of a wrap, in which the line and frame position registers load (``fire``), so the
accumulator's carry gains no load. ``dispatch_ahead`` is a new output of the rate buffer, an entry at the FIFO head
that is a packet word or an event (``rd_valid`` and bit 121 of the entry), so the gate is open in the cycle in which
the rate buffer broadcasts it. ``event_valid`` covers the first stage of the MSA arithmetic, ``msa_busy`` the next
three and the load of the pending parameters, ``fire`` the clearing of the line group and credit pulses and
``trim_due_q`` in the cycle after a wrap, ``trim_due_q``, ``seq_start_q`` and ``seq_busy_q`` the trim and its
multiplier, ``video_begin_q`` and ``operands_changed_q`` the two cycles in which ``M`` and ``D`` load, and
``n_changed_q`` the late copy of the ``N`` change. ``link_reset_early`` covers ``pend_valid_q``. An assertion in the
regenerator checks that no register of the group loads while the gate's enable is low.

``acc_q`` and ``wrap_q`` move to the ungated clock with the load enable ``reset_q | video_begin_q | n_changed_q |
n_changed_late_q | running | wrap_q``. The last term lets ``wrap_q`` clear after video stops; without it the
regenerator gate would stay open in idle. The accumulator's path is unchanged.

Enables of the audio gates
^^^^^^^^^^^^^^^^^^^^^^^^^^

``u_gate_measure`` is a ``pcon_clock_gate`` inside ``u_measure``, clocked from the ungated ``clk_core`` through the
measurement's ``clk`` port, with the same-cycle enable ``reset | busy`` (``busy`` is the measurement enabled, not idle,
or holding ``length_valid``). That is exactly when the unit gate had to be open for the measurement, so the measurement
sees every edge that it saw in release 1.0. ``u_gate_sample`` keeps its enable and now hangs on the ungated tree, one
gate down instead of two. ``remaining_q`` is split: bits 3:0 load in every cycle of the gate, and bits 19:4 load when
the state enters measuring or, while measuring, when bits 3:0 are zero, so synthesis gates them and they clock in one
cycle of sixteen. Both halves hold the value of release 1.0's counter in every cycle, because a decrement changes the
upper bits only on a borrow from the lower ones, and a reload happens only on entering the measuring state or at a
window end, where all four lower bits are zero.

``u_gate_reframer`` and ``reframer_enable_q`` are unchanged. ``u_audio``'s ``gate_enable_q`` is removed with the unit
gate.

Why these merges
----------------

A gate pays when the leaf loads that it stops outweigh the tree it adds. From ``full-8``, a root gate's own tree in
use costs about 0.28 to 0.42 mW: the video gate's 0.565 mW over 88 leaf loads, with 0.077 mW of delay chain that
every root gate needs, leaves about 5.5 uW per leaf load (``u_gate_reframer``'s own tree, 0.018 mW at a 4.1% open
share with 0.003 mW of leakage, scales to about 0.36 mW in use). Below their synthesis gates the groups have these
leaf loads:

.. list-table::
   :header-rows: 1

   * - Group
     - Leaf loads
     - Open share, full load / 1080p60 (estimate)
   * - FIFO read side
     - 12 (8 registers, 4 synthesis gates)
     - about 45% / 6%: the pop cycle and the write cycle of each word
   * - rate-buffer write
     - 4 (``held_q``, 3 synthesis gates) and the bank leaf gates for writes
     - about 23% / 3%
   * - rate-buffer read and control
     - 12 and the bank leaf gates for reads
     - 90 to 100% / 15%: each burst of reads and the two stage cycles after it
   * - regenerator
     - 50 (30 registers, 20 synthesis gates)
     - about 48% / 7%: each wrap and the cycle after it

A gate for the FIFO read side alone would stop about 12 x 5.5 uW = 0.07 mW in the cycles in which the buffer gate is
open without it (at most 15% at 1080p60, 0.01 mW) and add its own tree in its 6% (at least 0.077 x 0.06 = 0.005 mW,
0.02 mW with a trunk). It would save at most what it costs at 1080p60, and at full load, where the buffer gate is
open for the reads anyway, it would only add its tree. The write group shares its pointer with
the bank gates that the read also needs, and its four loads cannot pay for any tree. Hence one buffer gate. The
regenerator keeps a gate of its own, because 50 loads open 7% against 15 to 21% for the buffer save about 0.03 to
0.05 mW at 1080p60. The sample and island groups of the re-framer share ``u_gate_reframer``, whose whole section is
0.019 mW at 1080p60. The measurement's registers load in every measured cycle, so a root gate for them would only add
a 180 um trunk (the chain and branch of ``u_gate_audio``, about 0.04 mW); its gate sits on the ungated tree
instead, which already reaches ``u_audio``.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Gate
     - Tests that cover it
   * - ``u_gate_buffer``
     - locked bench cases ``workload``, ``video1080``, ``spread``, ``low_rate``, ``ready_slip``, ``stops``,
       ``reset_core``, ``reset_link``, ``reset_idle``; the packer's read-to-edge assertion; the rate buffer's three
       assertions on the bank and buffer gates; the lockstep comparison with a counted condition ``buffer_gate``
       (cycles in which a group register would load with ``buffer_open_q`` low)
   * - ``u_gate_regen``
     - locked cases ``video1080``, ``workload``, ``spread`` (trim steps), ``stops``, ``config`` and ``errors`` (MSA
       words, refused MSAs), the reset cases; the regenerator's assertion; the lockstep comparison with a counted
       condition ``regen_gate``
   * - accumulator on the ungated clock
     - the existing increment assertion, ``video1080``, ``workload``, ``spread``, the lockstep comparison
   * - ``u_gate_measure``, ``u_gate_sample``
     - ``workload`` and ``video1080`` (ACR packets and CTS), ``reset_link``, ``config`` (audio off and on); the
       lockstep comparison, whose ``reframer_gate`` condition must be restated, since the unit enable that it
       compares with is removed: it becomes the cycles in which a re-framer register would load with
       ``reframer_enable_q`` low
   * - all
     - the scan shift simulation through every chain, the four-state check, gate-level simulation from random
       starts and from all ones, sign-off timing in ``func`` and ``shift``

Two new probe cases are needed, because no locked case has a link reset as short as the interface allows while the
MSA arithmetic or a trim step runs, nor a core reset in the cycle between two wraps with a word in the holding
register. Both go in new case folders of the probe bench.

Estimate per budget line
------------------------

Derived from ``full-8``'s routed power report (mW at SS, full load / 1080p60 / idle) with the open shares above. The
own tree of each video gate is taken between two bounds: the delay chain for each gate and the rest of today's own
tree shared by leaf loads (lower), or chain and branch for each gate and the leaf level shared (upper). Register
clock pins use 1.15 uW per register clocked in every cycle (the report's 0.392 mW for 340 such ``clk_core``
registers). Nothing here is measured.

.. list-table::
   :header-rows: 1
   :widths: 22 20 30 28

   * - Budget line
     - ``full-8``
     - Estimate
     - Budget
   * - video section tree (``u_gate_buffer`` and ``u_gate_regen``)
     - 0.811 / 0.644 / 0.020
     - 0.63 to 0.79 / 0.11 to 0.16 / 0.02
     - 0.80 / 0.35 / 0.02
   * - audio section tree (``u_gate_reframer``, ``u_gate_measure``, ``u_gate_sample``)
     - 0.116 / 0.103 / 0.016
     - 0.06 to 0.07 / 0.04 to 0.05 / 0.016
     - 0.30 / 0.10 / 0.02
   * - ``clk_core`` ungated tree
     - 0.696 / 0.642 / 0.455
     - +0.032 / +0.032 / +0.006 (the accumulator's subtree and four gate and register clock pins)
     - 0.22 / 0.22 / 0.20
   * - ``u_audio``
     - 0.156 / 0.152 / 0.115
     - 0.139 / 0.135 / 0.114 (window counter split, unit enable removed)
     - 0.15 / 0.10 / 0.08
   * - ``u_timing_regen``
     - 0.239 / 0.256 / 0.053
     - 0.223 / 0.226 / 0.055 (30 registers no longer clocked in every cycle of a stream, two copies of the link
       reset added)
     - 0.30 / 0.25 / 0.04
   * - ``u_rate_buffer``
     - 0.800 / 0.181 / 0.053
     - 0.80 / 0.16 / 0.054
     - 0.85 / 0.18 / 0.05
   * - all standard cells
     - 8.488 / 5.053 / 1.818
     - 8.25 to 8.42 / 4.42 to 4.48 / 1.83
     -
   * - ratios to full load
     - 59.5% / 21.4%
     - 52.5 to 54.3% / 21.7 to 22.1%
     - 40% / 15%

Tree lines are the tree and gate power of the report's clock sections, and register clock pins are in the unit lines, as
in the budget. The video and audio section lines then meet their budgets at 1080p60 by a margin, and ``u_audio`` stays
0.035 mW above its 1080p60 line: most of what remains there is the link-domain counter of the measurement and its Gray
copy, clocked in every link cycle in every workload (about 0.03 mW of clock pins alone), which this change leaves as it
is. The idle ratio rises by a few tenths of a point, because full load falls and idle does not.

Open questions
--------------

- The link counter of the measurement could stop while no measurement is enabled, which would take about 0.03 to
  0.06 mW off ``u_audio`` in every workload, idle included. The first window after an enable would then start from a
  count that began moving only after the enable crossed into the link domain, so the settling state would have to
  be longer, and the first CTS could differ from release 1.0's. It is not part of this change.
- The open shares of the buffer gate are bounds from the activity of a few registers, not a cycle count of the
  enable itself, which only the RTL can give. The own-tree cost of each new gate depends on the tree that the
  builder makes for it, and either bound may be missed. The change is judged on its tree-stage power report.
- The changes table of the Power budget needs a row for this change, with the estimate above, before the RTL.
- ``link_reset_early`` opens the gates in the second and third cycle of a link reset, not the first. The argument
  that this is enough rests on a link reset being seen for at least four core cycles (review case 4).

What was run
------------

The three probes ran on ``full-8``'s databases and power folder: ``gate_groups.py`` on the tree-stage database (all
1,341 registers grouped, PASS; a copy with the regenerator's pattern removed FAIL), ``section_split.py`` on the
routed database with the power report's folder (PASS; an unknown gate FAIL), ``register_duty.py`` on the power
folder (PASS; a pattern that matches nothing FAIL). No RTL, bench, lockstep, flow or sign-off run was made for this
note.
