Kidwelly-PCON runs
==================

Every run that decided something has a record beside this table: ``synth-1.rst`` (cell count and
``PIXELS_PER_CYCLE``), ``place.rst`` (trial placements and the RTL timing fix), ``scan-1.rst`` (scan chains stitched at placement) and
``bench.rst`` (bench and mutants).
Timing is at SS with 5% OCV and the specified uncertainty; with no clock tree yet the clocks are ideal. Overflow and
DRC need global and detailed routing, which no run has reached yet.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
