Layout of the fill-monitor and MSA-queue mends
==============================================

Run ``full-14`` lays out the RTL of ``faults-2`` (the trim's fill counted from the due address, the queue of MSA
changes, and the registers that load only when their inputs move) with ``make signoff`` (12 threads) in a clean
clone beside the locked limits, its ``build/`` a link to an empty folder. The first call, at commit 1aa88e0, built
synthesis to detailed placement and stopped in the clock tree on a fault of the flow. The second call, at commit
072a6ef with the fault mended, kept those four stages by their content stamps (their inputs do not differ) and ran
the clock tree onwards. So every result comes from the one empty ``build/``, in two calls.

Clock tree fault
----------------

The tree script taps a port register earlier when its clock lies more than 5% of the period less 15 ps from the
domain's mean. It found the instance by the timer's name in the database, and the database escapes the brackets of
bus register names, so ``findInst`` returned NULL for ``u_frl_packer/u_output/kind_here_q[1]`` and the stage stopped
with ``invalid command name "NULL"`` after tapping ``tx_ready_q``. No earlier tree had a bus port register beyond the
limit. The script now takes the instance from the timer (``sta::sta_to_db_inst``), and this tree tapped 12 port
registers earlier.

Tree-stage power
----------------

The power report ran on a copy of this run's tree database (placement parasitics), as for the two trees of
``faults-2``:

.. list-table:: Standard-cell power at SS at the tree stage, mW
   :header-rows: 1

   * - Figure
     - 9f1f455 (``faults-2``)
     - 62cdd8e (``faults-2``)
     - 1aa88e0 (this run)
   * - full load
     - 7.985
     - 8.616
     - 8.503
   * - 1080p60
     - 3.504 (43.9%)
     - 3.981 (46.2%)
     - 3.922 (46.1%)
   * - idle
     - 1.673 (21.0%)
     - 1.713 (19.9%)
     - 1.971 (23.2%)
   * - ``clk_core`` balance target
     - 628.5 ps
     - 676.9 ps
     - 601.0 ps
   * - ``clk_core`` registers clocked in every cycle at 1080p60
     - 223
     - 313
     - 250
   * - video section tree and gates, 1080p60 (its delay chain)
     - 0.588 (0.098)
     - 0.952 (0.282)
     - 0.683 (0.048)
   * - ungated ``clk_core`` tree, 1080p60 and idle (its delay chain)
     - 0.612, 0.551 (0.135)
     - 0.612, 0.549 (0.123)
     - 0.894, 0.833 (0.206)

The RTL change did what it was for in the video section: 63 fewer registers take every edge at 1080p60, and the
section's tree and gates cost 0.27 mW less than on 62cdd8e. But the tree builder's first-round branches came out
earlier this time, the balance target fell to 601.0 ps, and the ungated ``clk_core`` section took a longer delay
chain, longer leaf and branch nets and the 12 feed buffers of the port registers tapped earlier. Its tree costs
0.28 mW more at every load, so idle rose to 23.2% and 1080p60 stayed at 46.1%. The balance rule moves the delay
chains from one section to another from build to build, by more than the registers that the mends added, and it is
not changed here.

Route, ECO and sign-off
-----------------------

Global route ran both passes with no overflow (``FLW-0933``: 1,825 clock nets first, 15,491 clock segments each
taking a track from the other 43,893 nets). The detailed route reached zero violations in six passes (13,912 /
1,635 / 1,025 / 9 / 1 / 0, 23 min 11 s). On the tree every ``clk_core`` port register lay within 35.3 ps of
the register mean (limit 44.5 ps at the tree stage).

Sign-off's timing of the routed database gave, before the ECO, worst setup -25.0 ps and worst hold -6.7 ps, with no
slew or load violation (``FLW-0986``). The first ECO round added 92 cells, resized 15 and swapped the Vt of 24, and
left setup at -11.8 ps after its four passes on the extraction (``FLW-0998``), which the second round, timed against
the first round's routed database, is there to repair. The first round's route, the second round, the final GDS and
the whole sign-off had not finished when this record was written, so this layout has no sign-off result, and the
sources on ``main`` have none.

What was left
-------------

- The 1080p60 ratio is not brought back to 44.2%, and idle is above 20.4%: the tree's balance target, the branch mean
  below which 85% of the registers lie, decides where the delay chains go, and it was not changed within this build.
- No release run was made on this layout, so no release is named from it.
