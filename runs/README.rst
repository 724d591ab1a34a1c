Kidwelly-PCON runs
==================

Every run that decided something has a record beside this table: ``synth-1.rst`` (cell count and
``PIXELS_PER_CYCLE``), ``place.rst`` (trial placements and the RTL timing fix), ``scan-1.rst`` (scan chains stitched at placement),
``route-trial-1.rst`` (clock tree and global route trial) and ``bench.rst`` (bench and mutants).
Timing is at SS with 5% OCV and the specified uncertainty, with ideal clocks before the clock tree; the tree and
route rows give the worse of SS and FF with global-route parasitics, not extracted ones. No run has finished detailed
routing yet.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
