077 Sign-off of release 1.7 with its own record
===============================================

The layout of release 1.7 (commit 42af79a, run 076), unchanged: the same
build folder, whose stage inputs equal the commit's (every stage's input
hash compared equal before the hand-off views were written). Each sign-off
run below ran alone, apart from the project's own proofs and checks named
beside it, and each had an output folder of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Beside it
     - Verdict
   * - ``signoff run signoff/fte_1125.toml --record -j 6``
     - the proof trials of survivor 94, then ``make handoff``
     - SIGNOFF PASS, 28 groups passed, 4,305 s; 20 figures written to
       ``runs/signoff.csv``
   * - ``signoff run signoff/fte_1125.toml --release -j 6``
     - ``make mutant-proofs`` at 3 jobs, ``check-handoff``
     - SIGNOFF PASS, 29 groups passed, record 22 of 22, 4,516 s
   * - ``signoff run signoff/fte.toml --record -j 8``
     - documents only
     - SIGNOFF OPEN on the goals alone, 27 groups passed, 3,302 s; power
       135.05 mW against 133.9 and cell area 14,356 against 14,280 um2 open
       under their pending rows; 20 figures written
   * - ``signoff run signoff/fte.toml --release -j 8``, first
     - a sign-off run of ``fte`` that ``make -n signoff`` started by
       mistake (see below)
     - stopped by the kernel for memory after 353 s (its rtl check and main
       process); no verdict
   * - ``signoff run signoff/fte.toml --release -j 8``, again
     - documents only
     - SIGNOFF FAIL on the goals alone (power and cell area, as in the
       record run), 28 groups passed, record 22 of 22, 4,305 s
   * - ``make handoff``, then ``check-handoff`` (with ``check-abstract``)
     - the 888 ps runs
     - views written in 82 s; ABSTRACT CHECK PASS, HANDOFF CHECK PASS at
       941 ps and at 888 ps, 263 s
   * - ``make mutant-proofs``
     - the 888 ps release run
     - 15 of 19 cases as expected, 1,951 s at 3 jobs; ``active-2``,
       ``active-4`` and their induction cases undecided, as in release
       1.6. The two property cases were then run again with the bad case
       in its present form (47 s and 6 s), and the verdict taken again on
       all 19: 15 of 19 as expected

The 888 ps release run, as it printed its groups:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 585 s
   PASS  slack        45 of 45 items passed, 1815 s
   PASS  power        5 of 5 items passed, 2846 s
   PASS  ir           2 of 2 items passed, 3231 s
   PASS  mutants      2 of 2 items passed, 3526 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fte_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
           note: survivor 19 (all): rtl/clock_mux.sv:18: u_mclk_mux.test_mode stuck at 1 at pin B2 of u_rclk_mux.u_mux
           note: survivor 94 (control): rtl/rx_canceler.sv:195: '!refill' stuck at 1, in the logic of u_rx_canceler.g_sum[1].due
           note: survivor 104 (control): rtl/rx_seq.sv:238: u_rx_seq.slot_apply stuck at 0 in '!slot_apply', in the logic of u_rx_seq.request_seen

The 941 ps record run's goals:

.. code-block:: text

   OPEN  goals        3 of 5 items passed, 0 s
           fail power_mw: 135.05 (at most 133.9) [open: missed after five attempts ...]
           fail cell_area_um2: 14356 (at most 14280) [open: missed on the layout of release 1.7 ...]
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fte (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 941 ps
     - 888 ps
   * - Setup, hold (ps)
     - +73.8, +6.8
     - +20.8, +6.8
   * - Power at the workload (mW)
     - 135.05 (goal 133.9), of which 2.30 leakage
     - 140.10 (goal 145.0)
   * - Cell area (um2)
     - 14,356 (goal 14,280)
     - 14,356
   * - Wire length (um)
     - 798,732
     - 798,732
   * - Timed and excepted endpoints
     - 61,322 and 5,305
     - 61,322 and 5,305

Survivor 94
-----------

The mutants group leaves survivors 19, 94 and 104 in the twelve runs of
the design's own bench, and catches 96.7% of all mutants and 90.0% of the
control mutants, within the release bars. The extra benches kill 19 and
104 (*Ubrique-FTE checks*, Mutants). Survivor 94 got a proof that it
changes no estimate that a ranking pass reads,
``proofs/rx_sums_refill.sv`` (*Ubrique-FTE checks*, Survivor 94 of
release 1.7). The way there:

- The claim alone, without supports, got no answer from PDR: after 7
  minutes it was still in frame 142.
- With supports on the flagged slots and the estimates, PDR gave a trace
  of 149 steps that broke the first window, which lacked the enable of the
  edge before: the enable fell for one edge at the end of an epoch, and
  ``rx_seq`` still raised ``rank_start`` with ``rank_ok`` after it, where
  ``place_ctrl`` does not start, since its ``enable_q`` is 0. The window
  now takes that enable as well.
- Checked as separate outputs, PDR proved the per-slot supports and got no
  answer on the rest, since it proves each output on its own. In one
  assertion, it was still in frame 115 after 6 minutes.
- k-induction found that the sweep counter may stand beyond the epoch's
  last sweep in an unreached state; with the counters' relations added,
  the claim on the flagged slots was proved in seconds.
- With the faulty sums themselves beside the design's, and the datapath in
  the model, the same induction had not ended after 20 minutes. With the
  coefficients cut free it was proved in 6 minutes at depth 40 and in 47 s
  at depth 24 (``refill-sums-property``).
- The bad case, with ``rank_ok`` forced to 1, failed at step 21. In its
  first form it checked the supports too, and failed on the support that
  the window opens only after an epoch has ended, with equal estimates in
  the trace. It now checks the claim alone in a bounded run and fails on
  it at step 21, with slot 2's estimates different in the open window
  (``refill-sums-bad-property``, 6 s).

What failed or was not run
--------------------------

- ``make -n signoff``, meant as a dry run, started the sign-off of
  ``fte`` into ``build/signoff``: its recipe calls make for the own
  checks and the gate proofs, and make runs such a recipe even with
  ``-n``. Beside the 941 ps release run it took the machine to 47.6 GB;
  the kernel stopped the release run's rtl check and main process, and the
  stray run was stopped by hand after 30 minutes. The release run was
  started again alone. The recipe now ends at its first line in a dry run
  (checked with ``make -n``, ``make -kn`` and ``make -n -j2`` on a copy
  of the guard, which print its text and start nothing, and a plain
  ``make``, which runs it).

- ``fte`` at 941 ps is not signed off: SIGNOFF OPEN on the power and
  cell-area goals, both under their pending rows, and SIGNOFF FAIL on
  them alone with the release bars, which fail on an open goal.
- ``make mutant-proofs`` ends 15 of 19: ``active-2`` and ``active-4`` and
  their induction cases stay undecided, as in releases 1.4 to 1.6.
- ``make gate-proofs`` was not run again; it ended 27 of 28 in run 076 on
  the same RTL and proof cases.
- The own checks were not run again on this layout; they passed in run
  076.
- CI was not run on these commits before landing.
- Memory, sampled every 30 s: the 888 ps release run beside the mutant
  proofs and the hand-off checks took up to 31.7 GB of 47, and the 941 ps
  record run alone up to 32.3 GB. ``make signoff`` now runs the two
  configurations one after the other.
