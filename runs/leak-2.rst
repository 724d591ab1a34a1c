Leakage recovery through route and ECO
======================================

Run ``leak-2`` is the build of ``leak-1`` carried through route, ECO and sign-off: a clean clone of commit 8616007
(release 1.1's sources with the records after it) with only ``PCON_RECOVER_POWER`` set to 100 in ``flow/config.mk``,
built by ``make signoff`` with an empty ``build/`` on 12 threads. It answers the question that ``leak-1`` left open:
whether the route and the ECO keep the recovery's setup margin, and how much of the saving the ECO takes back.

Its tree stage equals ``leak-1``'s (setup -0.56 ps, hold +10.52 ps after the tree's repair). The main detailed route
took 44 min 42 s.

.. list-table:: ECO and sign-off, ``full-8`` (no recovery) against ``leak-2`` (recovery, 20 ps kept), ps at SS and FF
   :header-rows: 1

   * - Figure
     - ``full-8``
     - ``leak-2``
   * - setup / hold before the ECO's first round, routed parasitics
     - not recorded / -31.3
     - +9.1 / -3.7
   * - cells added by the ECO's first round
     - see ``full-8.rst``
     - 108
   * - setup / hold before the second round
     - see ``full-8.rst``
     - -1.4 / -8.5
   * - cells added by the second round
     - see ``full-8.rst``
     - 10
   * - signed setup / hold (sign-off extraction)
     - +10.8 / +9.5
     - +10.4 / +7.2
   * - standard-cell area, um2
     - see ``full-8.rst``
     - 5,958.7
   * - sign-off power (the command's figure), mW
     - 12.977
     - 12.575

``signoff run`` on ``leak-2``'s database passed 28 checks and failed one, ``record``, because the power figure
differs from the one recorded for release 1.1, as it must when the build changes. The setup margin that the recovery
keeps at the tree stage survives the route and the ECO (+10.4 ps signed against +10.8 ps), the ECO had less hold to
repair (-3.7 ps against -31.3 ps before its first round) and the sign-off power falls by 0.40 mW (3.1%).

The project's own power report on the signed database was started and did not finish before the session that ran it
ended; its build folder is gone, so the three workloads' routed figures of this run are not recorded. The tree-stage
figures of ``leak-1`` (7.993 / 4.736 / 1.560 mW, 59.2% / 19.5%) stand as the measured effect of the option.

Outcome: ``PCON_RECOVER_POWER`` is 100 in the build from commit of this record on.
