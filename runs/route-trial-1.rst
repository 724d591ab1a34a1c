Clock tree and global route trial
=================================

Runs ``cts-1``, ``grt-1`` and ``drt-1`` took the placement of run ``place-3`` (commit a793865, before the scan chains
were stitched) through the clock tree, global route and the start of detailed route, with eight threads. They are a
trial for the first full pass: the chains are not in them, and nothing was extracted or signed off.

Clock tree
----------

A first tree with the stock settings read::

    core WNS -391 ps before repair, -344 ps after, 1,584 hold endpoints failing

at the enables of the rate-buffer leaf clock gates. The tree builder took every clock gate for a macro sink on a short
tree, so each leaf gate got its clock about 400 ps before the registers that drive its enable (the packer's scheduler,
about 790 ps of logic and wire to ``bank_ce``).

The tree now has a pre-tree hook (``flow/scripts/cts_prepare.tcl``) that sets the clock wire to M5, moves the four
coarse gates next to their clock pins and each SRAM leaf gate to its macro's clock pin, and takes the leaf gates off
the clock while the tree is built. The post-tree hook (``flow/scripts/cts.tcl``) hangs each leaf gate on the net of its
own gated branch whose clock reaches it at the registers' mean arrival, with a BUFx12 at that tap and the gate sized
to ICGx3, reads the SDC again with the tree built, and repairs. A first attempt that hung each gate on the nearest
register leaf clocked the macros about 510 ps after the read-data registers and left -168 ps with 1,695 hold misses;
it was dropped.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, both clocks (ps)
     - Hold (ps)
     - Other
   * - tree, before repair
     - -105 (enables of synthesis gates); leaf gates -65
     -
     -
   * - tree, after repair
     - +0.27 / 0
     - met with the 10 ps margin
     - 1,245 hold buffers; 5 minutes
   * - global route
     - +0.87 / 0
     - +9.3 at FF
     - overflow 0 on every layer; 18,223 um2, 47%; SLVT 1.0%; 11 minutes
   * - detailed route
     - not reached
     -
     - 12,988 violations after the first iteration (28 minutes, 18.7 GB); 9,551 at 40% of the second; stopped

Clock figures at global route (from ``flow/scripts/clock_report.tcl``; they include 107 to 119 ps at the clock port
from the BUFx2 driving cell)::

    clk_core  registers 581 to 728 ps (mean 644), skew 146 ps; macros 725 to 797 ps
    clk_link  registers 392 to 469 ps (mean 427), skew 77 ps

Findings for the first full pass
--------------------------------

- The rate-buffer write data into the banks is squeezed between hold and setup: the macro clock arrives about 110 ps
  after the registers' on top of the fakeram's 50 ps hold, so the worst bit carries 15 hold buffers and a long wire to
  bank 7. Deciding each bank's ``ce`` a cycle early from registers placed beside its leaf gate would let the macros be
  clocked with the registers.
- The coarse gates are moved only at the tree stage, which leaves enable paths of about 150 um; they and their enable
  registers should be placed next to the roots at placement.
- The ``tx_*`` registers sit 30 to 37 ps after the core mean and the ``tx_ready`` loads spread from 545 to 661 ps
  (placement estimates), which the sign-off clocks check may not accept.
- The detailed-route violations are mostly on M2 (end-of-line keep-out 3,387, shorts 1,185) and M3. The next run
  should set global-route adjustments on M2 and M3 and look at where the violations cluster, likely the SRAM channels
  that hold the hold buffers.
- The trees carry 84 delay buffers; the insertion delay (about 500 ps after the pin) should come down.
