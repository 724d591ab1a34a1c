Cloned names and the ECO's new nets on full-8's databases
=========================================================

Run ``eco-8`` tried two flow changes on the databases of ``full-8`` (release 1.1) before they were committed
(22fc65b and d27f810). Neither was built from an empty ``build/`` in this run: both went into the next builds
(``full-9``, ``full-10``).

Cloned gate names
-----------------

The tree builder cloned the gate ``u_rate_buffer/_3473_`` as ``clone_1_u_rate_buffer/_3473_``, a top-level cell whose
name holds a ``/``. A session that reads the written SPEF back takes the ``/`` as a divider, finds no such instance
and times the clone's output net without wire (STA-1650). The tree stage and both ECO rounds now rename every
top-level cell and net whose name holds a ``/`` (``flow/scripts/flat_names.tcl``).

.. list-table:: ``full-8``'s final database, renamed against as signed
   :header-rows: 1

   * - Figure
     - as signed
     - renamed
   * - objects renamed
     - none
     - 2 (the clone and its output net)
   * - STA-1648 / STA-1650 warnings when the SPEF is read back
     - 20 / 4
     - 0 / 0
   * - the clone's output net
     - its pin alone, 0.46 fF
     - with its wire, 0.66 fF
   * - clock of the one register below the clone
     - as timed
     - 10.8 ps later

Wire estimates for the ECO's new nets
-------------------------------------

The ECO's first round timed the nets that its repair creates with no wire, because only the extraction was loaded:
on ``full-8`` it read +11.2 ps of setup after its repair and -16.7 ps once routed, and the second round repaired the
rest (``eco-probe-1``). The round now sets placement estimates first and reads the extraction over them, so every
routed net keeps its extracted parasitics and every new or changed net gets an estimate.

.. list-table:: First ECO round on ``full-8``'s main run
   :header-rows: 1

   * - Figure
     - no estimates
     - placement estimates under the extraction
   * - setup after the repair's first pass, as the round reads it
     - +11.2 ps
     - +11.7 ps
   * - cells added by the repair
     - 379
     - 344

Not run in ``eco-8``: the route of that round, its sign-off extraction and the second round. The figures above come
from the commit records of 22fc65b and d27f810, and the session logs of this run are not kept.
