073 Release 1.6
===============

Release 1.6 was built from a fresh clone of commit d4eb4ae into an empty
build folder, at 8 threads for the flow:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record
   make handoff THREADS=8
   make check-handoff THREADS=8
   make test-check-handoff test-check-abstract THREADS=8
   signoff run signoff/fte.toml --release -j 6 --out build/release
   signoff run signoff/fte_1125.toml --release -j 6 --out build/release_1125
   make groute timing THREADS=8
   make doc/layout.png THREADS=8
   make ir-layers IR_LAYERS_FROM=build/signoff_1125

The routed DEF is byte-equal to that of run 072's second layout. CI
(``.ci/run`` from a clone of the same commit, 4 threads and 4 sign-off
cores) and ``make mutant-proofs`` (3 threads, on commit c5d7bb3, whose RTL,
proofs and property cases equal d4eb4ae's) ran beside it.

Memory
------

``make signoff`` runs the two configurations side by side. 250 s in, with
CI and the mutant proofs on the same 47 GB machine, the kernel stopped the
941 ps run for memory: first its RTL reader (6.1 GB), which the rtl check
reported as an error, then the run itself (6.9 GB). The 888 ps run, the own
checks and the gate proofs went on, and ``make signoff`` exited 1 on the
missing run alone. The 941 ps sign-off was then run again on its own into
the same folder with the same options (``signoff run signoff/fte.toml -j 6
--record --out build/signoff``), and the own checks at 941 ps again
(``make checks-rate LINE_PERIOD=941 CHECK_SIGNOFF=build/signoff``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff/fte_1125.toml`` in ``make signoff``
     - SIGNOFF PASS, 28 groups passed
   * - ``signoff/fte.toml``, run again alone
     - SIGNOFF OPEN, 27 groups passed, goals open on the power goal
       (135.74 mW against 133.9, in ``tb/pending``)
   * - Own checks, once and at 941 and 888 ps
     - all pass; ``checks-rate`` at 941 ps again after the rerun, 729 s
   * - ``make gate-proofs``
     - 26 of 26 as expected, about 615 s
   * - ``make check-handoff``, bad cases
     - ABSTRACT CHECK PASS, HANDOFF CHECK PASS at 941 and at 888 ps; every
       bad case fails as it must
   * - ``signoff run signoff/fte_1125.toml --release``
     - SIGNOFF PASS, 29 groups passed, record 22 of 22, 2,222 s
   * - ``signoff run signoff/fte.toml --release``
     - SIGNOFF FAIL on the power goal alone, 28 groups passed, record 22
       of 22, 2,120 s
   * - ``make mutant-proofs``
     - 13 of 17 as expected, 4,128 s; ``active-2``, ``active-4``
       and their induction cases undecided, as in release 1.5
   * - CI, ``.ci/run``
     - 5 passed, 0 failed, 970 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 941 ps
     - 888 ps
   * - Setup, hold (ps)
     - +68.5, +7.3
     - +15.5, +7.3
   * - Power at the workload (mW)
     - 135.74
     - 140.82
   * - Drop, VDD and VSS
     - 1.09%, 1.02% (7.64, 7.17 mV)
     - 1.13%, 1.06% (7.90, 7.41 mV)
   * - Idle ratio
     - 6.39%
     - 6.10%
   * - RCLK insertion and skew, ``check-clock`` (ps)
     - 344.1, 74.9
     - 344.1, 74.9
   * - TCLK insertion and skew, ``check-clock`` (ps)
     - 285.7, 27.8
     - 285.7, 27.8
   * - Trunk report
     - pass, 29 of 29 local enables
     - pass, 29 of 29 local enables
   * - Cell area, SLVT share
     - 14,259.7 um2, 19.91%
     - same layout
   * - Coverage, lines and branches
     - 98.2%, 95.3%
     - 98.2%, 95.3%

The abstract leaves 593 of 951 M8 tracks free, 587 of them in two bands
(target 476), and 3,438 M9 tracks in 16 bands (target 2,332); the 32-net
chip bus routes on the M8 band with 0 markers. The signal PIN sections of
the abstract LEF equal those of releases 1.2, 1.3, 1.4 and 1.5 (1,112 lines
each, 0 lines of diff), and its supply PIN sections equal those of 1.5 (57
lines, 0 lines of diff). The 16 scan inputs hold +15.7 ps and more in shift
at FF, ``scan_in[0]`` +42.2 ps, read in a timing session on the grade's
sign-off layout and parasitics. The drop by layer at 888 ps (``make
ir-layers`` on the grade's sign-off) is 7.90 mV on VDD at M4 and 2.84 mV at
M8. The placed WNS at SS with ideal clocks is -366.3 ps at 888 ps.

In the hand-off read-back's top, whose clocks reach the block's pins with
no insertion, four ports miss at 888 ps at SS (``pcs_rx_data[99]`` by
51.3 ps in a trial on release 1.5's views); the budgets count from the
mean arrival at the port registers, which the sign-off meets, and the
integration notes ask the chip to clock the facing registers about when
the block's tree reaches its own. Not run: the own drop estimate at
placement and a second run of ``make signoff`` as a whole.
