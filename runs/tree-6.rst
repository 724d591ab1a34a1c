Clock tree with the scan chains ordered by clock leaf
=====================================================

``tree-3`` found 90% of the hold buffers on scan stages whose two flops hang on different branches of the tree: the
chains are stitched by place at global placement, and the tree then groups the flops by clock gate. Run ``tree-6``
is ``tree-5`` with two changes:

- after the tree is finished (balanced, leaf gates hung, slow pins buffered) and before the repair,
  ``scan_reorder.tcl`` reorders the inside of each chain, nearest flop first, with a change of leaf net counted as
  30 um of wire. The first and last flop of each chain stay, so a chain still starts and ends beside its pins and off
  a synchronizer's first stage, and its length and inversion count are unchanged (flow setting
  ``PCON_SCAN_REORDER``, 1 for this run);
- the SRAM leaf gates are tapped for the register target instead of 10 ps before it, since the SRAM address set the
  worst setup in ``tree-5``.

::

    [INFO FLW-0979] Scan chains reordered by clock leaf: 28 chains, leaf changes 5150 to 2111, stage wire 24394 to 24985 um, 20 buffers removed

The 2,111 leaf changes equal the number of distinct leaf nets over all chains less one per chain (2,113 less 28 on a
trial), so within the chains as stitched no order has fewer. Fewer would need flops moved between chains.

.. list-table:: Tree stage, ps at SS (placement estimates)
   :header-rows: 1

   * - Figure
     - ``tree-5``
     - ``tree-6``
   * - ``clk_core`` min / mean / max, skew; branch spread
     - 373.4 / 427.2 / 520.0, 146.6; 54.7
     - 381.0 / 428.6 / 520.0, 138.9; 56.5
   * - macros
     - 362.8 to 420.0
     - 400.1 to 427.8
   * - ``clk_link``
     - 319.2 / 330.9 / 344.2, 25.1; 23.9
     - the same
   * - hold endpoints before repair; hold buffers
     - 4,422; 5,024
     - 2,274; 2,849
   * - setup / hold after repair
     - -2.27 / +7.80
     - -2.46 / +9.03

The hold buffers fall by 43%. Setup is still short at ``gen_bank[6]``'s address (-2.46 ps, macro at 418.3 ps against
launch at 436.3 ps from the packer's ``slip_count_q[2]``, whose registers hang on the packer gate 12 ps after the
mean). The project's power report stopped on this database, since one register
(``u_rate_buffer/select_low_q[6]``) is clocked from no port: the tree builder's clone of its gate has no clock
(see ``tree-4``). Not run: route, sign-off.
