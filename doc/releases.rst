Release history
===============

Each release of Kidwelly-PCON is named by the commit that holds its sources and the records of the runs that built and
signed it. Only the branch is carried with the repository, so a release is found by its commit, never by a tag.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Release
     - Commit
     - Contents and runs
   * - 1.0
     - 402174a
     - Sources of commit 61ad190 with the records of the runs below. Run ``full-5`` (``runs/full-5.rst``): one
       ``make signoff FLOW_CORES=12`` in a clean clone of 61ad190 with an empty ``build/``, to the signed GDS in
       4 h 4 min and through the whole sign-off, the own reports and the hand-off views in 5 h 0 min; SIGNOFF PASS
       with 29 checks (``lock`` not applicable in that clone), setup +11.156 ps at SS, hold +9.962 ps at FF. Run
       ``release-2``: ``signoff run signoff/pcon.toml --release`` on that build in a checkout beside the locked
       limits, SIGNOFF PASS with 30 checks, ``lock`` among them. The own power report fails: idle 28.4% and 1080p60
       64.7% of full load (2.74 and 6.24 of 9.64 mW at SS), against limits of 15% and 40%, so release 1.0 passes the
       sign-off command but is not signed off against the whole of the requirements. Both power rows stay in
       ``signoff/pending``.
   * - 1.1
     - 65b4cdd
     - Sources of commit 0a96fb2, the probe cases of the extra bench (commit a6a9fd9, which no stage of the build
       reads) and the records of the runs below. Run ``full-8`` (``runs/full-8.rst``): one ``make signoff`` in a
       clean clone of 0a96fb2 with an empty ``build/``, its checkout standing at that commit throughout; the signed
       GDS in 1 h 51 min and the whole of ``make signoff`` in 2 h 25 min; SIGNOFF PASS with 29 checks (``lock`` not
       applicable in that clone), setup +10.806 ps at SS, hold +9.473 ps at FF. Run ``release-4``: ``signoff run
       signoff/pcon.toml --release`` on that build in a worktree of a6a9fd9 beside the locked limits, SIGNOFF PASS with
       30 checks, ``lock`` among them. The own power report fails: idle 21.4% and 1080p60 59.5% of full load (1.82 and
       5.05 of 8.49 mW at SS) against limits of 15% and 40%, after three attempts (runs ``gating-1``, ``gating-2``,
       ``tree-2``, ``leak-1``), so both rows stay in ``signoff/pending``. Commit cc7b35d was first named release 1.1:
       its build, run ``full-7`` (a clone started at fb2f509 whose checkout was moved to 6350d92 and to 9e042c4 while
       it ran), gave the same final DEF and passed the same checks (``release-3``). The first build of these sources,
       run ``full-6`` (c2d00e2), failed sign-off on setup after the ECO, whose repair was changed after it (run
       ``eco-7``).
