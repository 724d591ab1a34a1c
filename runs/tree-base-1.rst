Tree stage of the main branch before the packer's super blocks
==============================================================

Run ``tree-base-1`` built the tree stage of the main branch after the scheduler's second line group and the model's
read bound (commit 772192f, the RTL that ``packer-1`` compares with), ``make cts`` with ``FLOW_CORES=4`` from an
empty ``build/``, and ran the project's power report on its database (placement estimates, SS).

.. list-table:: Tree stage of commit 772192f, ps and mW at SS
   :header-rows: 1

   * - Figure
     - value
   * - setup / hold after the tree's repair
     - -0.53 / +8.56 ps
   * - hold buffers inserted by that repair
     - 5,943
   * - ``clk_core`` skew (the hook's report)
     - 110.4 ps
   * - standard-cell power, full load / 1080p60 / idle
     - 8.255 / 4.866 / 1.792 mW
   * - ratios, 1080p60 / idle
     - 58.9% / 21.7%

It is the baseline of ``packer-1``'s comparison. Against release 1.1's tree stage (``tree-3``: 8.379 / 4.987 /
1.774 mW) the second line group and the read bound move power by less than 0.13 mW. Not run: route, sign-off. The
build folder of this run is gone; the figures above are those its log and report gave.
