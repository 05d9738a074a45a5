050 Release 1.3
===============

Commit 4aefc1e was cloned into an empty build folder and built and judged
with the release's commands (THREADS=8, 10 sign-off cores):

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record
   make handoff THREADS=8
   make check-handoff
   make test-check-handoff test-check-abstract
   signoff run signoff/fte.toml --release -j 10 --out build/release
   make groute timing THREADS=8

``make signoff`` took 66 minutes: the flow to GDS, the sign-off command,
the own checks and the gate proofs. The layout equals that of run 049,
which was built at 4 threads, in every stage file compared (synthesized netlist, placed DEF, tree DEF, final DEF, netlist and SPEF).

Sign-off
--------

The sign-off command passed 26 groups and failed one, ``goals``, on the two
recovery goals of this release:

.. code-block:: text

   FAIL  goals        3 of 5 items passed, 0 s
           fail power_mw: 137.54 (at most 133.9)
           fail cell_area_um2: 14765 (at most 14280)
   SIGNOFF FAIL fte (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``record`` does not apply in a run that records, and ``lock`` has no
shared lock in a clone outside the project's checkout. The figures that
it recorded are committed in ``runs/signoff.csv``. With the release bars,
where ``record`` then passed against them (22 of 22):

.. code-block:: text

   FAIL  goals        3 of 5 items passed, 0 s
           fail power_mw: 137.54 (at most 133.9)
           fail cell_area_um2: 14765 (at most 14280)
   SIGNOFF FAIL fte (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures: setup +24.7 ps (func, SS), hold +8.5 ps (shift, FF), IR drop
2.71% (VDD) and 2.58% (VSS), 98.1% of lines and 95.2% of branches, no
router or DRC marker. At the release bars the bench alone kills 16 of 20
control mutants (survivors 96, 104, 109 and 110, the mutants 95, 103, 108
and 109 of release 1.2 under the numbers that the new RTL lines give), and
mutant 19 of the full draw, a test-mode input of the RCLK root multiplexer
stuck at 1, survives too.

Placement and global route, from ``make groute timing`` in the same build:

.. code-block:: text

   setup WNS -143.3 ps, TNS -26296.4 ps (SS, func, ideal clocks)
   Total   3518644  1338976  38.05%  5/5/392
   M4+M6 demand 1532 of 2604 free tracks, 58.8% (within the 70% budget)

The placed WNS is far outside the 5% of the period that earlier placements
met (-25.7 ps in run 030), because global placement no longer keeps its
repair buffers (run 047), so the placed netlist is timed before any setup
repair. The tree stage's repair closes it, and no target of the sign-off
depends on it.

Own checks and proofs
---------------------

Every own check passed: four-state reset (4 seeds, 8 random starts), SLVT
share 14.41%, idle power 5.75% of full search, scan shift through 16
chains and 14,517 flops, clock insertion and skew (RCLK 320.4 and 56.8 ps,
TCLK 265.6 and 23.5 ps), the trunk report with 9 local gates on RCLK and
TCLK, the bin-read time-out, the LTAP pair, the empty slots and the apply
test. ``make gate-proofs`` passed 8 of 8. The hand-off and abstract
read-backs passed, and every bad case of both failed as expected.

Abstract against release 1.2
----------------------------

The PIN sections of ``build/handoff/fte.lef`` were compared with those of
release 1.2's abstract, written in run 044 from commit 7046047:

.. code-block:: text

   release 1.2: 1114 PIN sections, release 1.3: 1114
   PIN sections equal
   diff of the PIN sections: exit 0, 0 lines

Release 1.2 against release 1.3
-------------------------------

From ``scripts/power_breakdown.py`` on each release run's own power table:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (run 044)
     - 1.3 (run 050)
   * - Power (mW)
     - 140.87
     - 137.54
   * - Standard-cell area (um2)
     - 15,031.5
     - 14,765.4
   * - Cells, synthesis (sign-off count) and placed
     - 90,664, 104,714
     - 87,764, 99,665
   * - Inverters behind registers
     - 11,015, 2.97 mW
     - 9,814, 2.69 mW
   * - Hold buffers
     - 3,677, 1.07 mW
     - 3,684, 0.94 mW
   * - Clock tree
     - 8.50 mW
     - 6.97 mW
   * - Registers
     - 20.43 mW
     - 19.34 mW

Continuous integration on commit 8b3e187, whose inputs are those of
4aefc1e but for a comment in the sign-off configuration, passed in 1,229 s
(20.5 minutes) beside this run's own checks, and in 1,218 s (20.3 minutes)
alone on the machine afterwards, just over the 20 minutes aimed at. Alone,
the sign-off step took 776 s, 774 of them in the mutants group (10.5
minutes in run 044), the flow step 332 s, the equivalence proof 32 s and
the own checks 76 s.

The picture ``doc/layout.png`` is drawn from this run's final DEF.
