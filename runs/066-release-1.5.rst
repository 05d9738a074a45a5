066 Release 1.5
===============

Commit 8f720da was cloned into an empty build folder and built and judged
with the release's commands (``THREADS=8``, 10 sign-off cores), as in run
059: ``make signoff`` with ``SIGNOFF_FLAGS=--record``, ``make handoff``,
``make check-handoff``, ``make test-check-handoff test-check-abstract``,
``signoff run signoff/fte.toml --release -j 10 --out build/release``,
``make groute timing``, ``make doc/layout.png`` and ``make ir-layers``.
``make mutant-proofs`` ran from a second clone of the same commit at the
same time. ``make signoff`` took 4,016 s and exited 0. The routed layout
equals that of run 065: the same sign-off figures to the last digit.

A first release run on commit 626d1e3, before the gate proofs of run 061
were merged, was stopped after 25 minutes in its sign-off, so that the
release run holds them.

Sign-off
--------

.. code-block:: text

   OPEN  goals        4 of 5 items passed, 0 s
           fail power_mw: 135.1 (at most 133.9) [open: missed after five attempts ...]
   SIGNOFF OPEN fte (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the release bars:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail power_mw: 135.1 (at most 133.9) [open: ...]
   SIGNOFF FAIL fte (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Figures: power 135.10 mW, cell area 14,238.4 um2, setup +29.1 ps, hold
+1.7 ps (shift, FF, ``scan_in[0]``), IR drop 7.6 mV, 1.09% (VDD) and
7.2 mV, 1.02% (VSS), 98.2% of lines and 95.3% of branches (97.3% and 94.8%
by the design's own bench), 82,227 cells after synthesis and 91,586
placed. The mutants group passed as in run 059 (96.7% and 95.0% by the
design's own bench). The rtl group's note: 351 of 46,100 compare points
rest on 20,000 random cycles.

Drop by layer
-------------

``make ir-layers`` on this run's sign-off layout and power:

.. code-block:: text

   load 135.10 mW
   net  worst drop (mV) on M1 M2 M4 M5 M6 M7 M8 M9
   VDD   5.19  5.15  7.63  7.60  6.37  4.21  2.73  0.00
   VSS   5.20  5.13  7.17  7.13  5.96  4.08  2.07  0.00

Own checks and proofs
---------------------

Passed: four-state reset (4 seeds, 8 random starts), SLVT share 15.87% of
91,586 cells, idle power 6.05% of full search, scan shift through 16
chains and 14,541 flops, clock insertion and skew (RCLK 327.4 and 57.3 ps,
TCLK 296.4 and 30.7 ps), the trunk report (TRUNK PASS: rclk 326.9 and
56.6 ps, tclk 297.5 and 29.5 ps, 29 of 29 local gate enables met), the
bin-read time-out, the LTAP pair, the apply, empty-slot and scan-clock
tests. The floorplan check on the placed DEF found 38 clock gates, each
with its test enable on ``scan_en``.

``make gate-proofs`` ended ``GATE PROOFS PASS: 26 of 26 as expected`` in
about 600 s (603 s from its first file to its last), with the machine to
itself. ``place_ctrl`` and its bad copy took 265 and 164 s of the
equivalence checker, and the property cases 10 to 83 s each.

``make mutant-proofs`` ended ``13 of 17 cases as expected`` in 3,975 s:
``active-2`` and ``active-4`` undecided by the equivalence checker (837
and 828 s) and by the property checker (900 s each), as listed in
*Ubrique-FTE checks*, Mutant proofs.

The hand-off read-back passed. ``make check-abstract`` counted 587 free
M8 tracks in two bands (260 and 327, target 476) and 3,438 free M9 tracks
in 16 bands (target 2,332), and routed the 32-net bus with 0 markers.
Each bad case of both checks failed as expected, the band plan control
passed.

Placement and global route (``make groute timing``): setup WNS -167.6 ps,
TNS -30,177.9 ps (SS, func, ideal clocks), against -155.9 ps in run 059.
The release run with the bars took 2,294 s.

``make ci`` passed in 564 s on commit ff682a0, which adds only the mutant
proofs' figures to the documents, in a clone with an empty home folder,
beside the release run's bars.

Abstract against releases 1.2 to 1.4
------------------------------------

The signal PIN sections of ``build/handoff/fte.lef`` (all but ``VDD`` and
``VSS``) were compared with those of the abstracts of releases 1.2
(7046047), 1.3 (cd367e1) and 1.4 (27257e1, run 059), each built with
``make handoff`` in a clone of its commit:

.. code-block:: text

   release 1.2: signal PIN sections 1112 and 1112, diff exit 0, 0 lines
   release 1.3: signal PIN sections 1112 and 1112, diff exit 0, 0 lines
   release 1.4: signal PIN sections 1112 and 1112, diff exit 0, 0 lines

The supply pins change with the grid (*Ubrique-FTE integration notes*,
Routing over the block).

Release 1.4 against release 1.5
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (run 059)
     - 1.5 (this run)
   * - Free M8 tracks in bands of 16 or more
     - 0 (6 free)
     - 587
   * - Free M9 tracks in bands of 16 or more
     - 3,438
     - 3,438
   * - IR drop, VDD and VSS
     - 2.72%, 2.58%
     - 1.09%, 1.02%
   * - Power at the workload
     - 134.66 mW
     - 135.10 mW
   * - Clock tree power, sign-off
     - 6.54 mW
     - 6.72 mW
   * - Standard-cell area
     - 14,223.5 um2
     - 14,238.4 um2
   * - Setup, hold
     - +42.7 ps, +4.3 ps
     - +29.1 ps, +1.7 ps
   * - RCLK insertion, skew
     - 340.5 ps, 66.0 ps
     - 327.4 ps, 57.3 ps
   * - TCLK insertion, skew
     - 283.7 ps, 33.1 ps
     - 296.4 ps, 30.7 ps
   * - Gate proofs
     - 15 of 18 (16 of 18 at 3 threads, run 060)
     - 26 of 26
   * - Mutant proofs
     - 12 of 14 (run 057)
     - 13 of 17
