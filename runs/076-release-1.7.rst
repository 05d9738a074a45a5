076 Release 1.7
===============

The layout of commit 42af79a, with the four mends of run 075 and the
reset entries of run 074, built with the flow at 8 threads in the
session's build folder (the stage inputs equal the commit's; not a fresh
clone). The sign-off runs and own checks below were made on it.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/fte_1125.toml --release -j 6``
     - SIGNOFF FAIL on the record alone, 28 groups passed, 4,608 s; 2 of 22
       figures more than 2% from ``runs/signoff.csv`` (release 1.6's)
   * - ``signoff run signoff/fte.toml --record -j 6``
     - stopped for memory at 3,674 s after 22 groups had passed; no verdict
   * - ``signoff run signoff/fte.toml --only power,size,goals,...``
     - still running when the release was landed; not judged
   * - Own checks, once and at 941 and 888 ps
     - all pass
   * - ``make gate-proofs``
     - 27 of 28 as expected, 1,510 s; ``rx_canceler`` undecided
   * - ``make mutant-proofs``
     - 13 of 17 as expected, 1,838 s at 3 jobs, as in release 1.6
   * - CI, ``.ci/run`` on commit c805a73
     - 5 passed, 0 failed, 1,806 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 888 ps
   * - Setup, hold (ps)
     - +20.8, +6.8
   * - Power at the workload (mW)
     - 140.10 (goal 145.0)
   * - Cell area (um2)
     - 14,356
   * - Drop, VDD and VSS
     - 1.13%, 1.06%
   * - Line and branch coverage
     - 97.3%, 94.7%
   * - RCLK, TCLK insertion and skew at SS (ps)
     - 337.5, 61.9; 274.0, 29.5
   * - Idle ratio (941 ps, 888 ps)
     - 6.63%, 6.33%

The record check compares a run's figures with ``runs/signoff.csv``, and
``--release`` cannot write it. The record of release 1.6 was kept, so the
release run failed on the new layout's wire length (798,730 against
816,740 um) and excepted endpoints (5,305 against 6,953).

What failed or was not run
--------------------------

- The 941 ps run (``signoff run signoff/fte.toml --record -j 6``) was
  stopped by the kernel for memory after 3,674 s, once its mutants group
  had passed. Beside it ran the 888 ps release run, the gate proofs, the
  mutant proofs, the own checks and CI. 22 groups had passed; its verdict
  and figures were not reached, and ``runs/signoff.csv`` was not written.
  The groups that it had not reached were run again with ``--only``
  (SIGNOFF PARTIAL by definition).
- The hand-off views and their read-backs (``make handoff``,
  ``check-abstract``, ``check-handoff``) were not run on this layout.
- ``make gate-proofs`` ends 27 of 28 as expected: the register-by-register
  ``rx_canceler`` case is undecided since the coefficient sums (checks,
  Open items).
- ``make mutant-proofs`` ends 13 of 17, as in release 1.6.
- The sign-off's mutants group leaves survivor 94 (``'!refill'`` stuck at 1
  in the due term of a coefficient sum). We expect it to change no output,
  because the sums of refill words are restarted at the clearing sweep of
  epoch 0, whose pass is never ranked, but that was not proved, and no test
  kills it.
