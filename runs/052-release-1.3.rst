052 Release 1.3
===============

Commit cd367e1 was cloned into an empty build folder and built and judged
with the release's commands (THREADS=8, 10 sign-off cores), as in run 050:
``make signoff`` with ``SIGNOFF_FLAGS=--record``, ``make handoff``,
``make check-handoff``, ``make test-check-handoff test-check-abstract``,
``signoff run signoff/fte.toml --release -j 10 --out build/release`` and
``make groute timing``. ``make signoff`` took 3,710 s. The layout equals that
of run 051 (layout b) in every stage file compared (synthesized netlist,
placed DEF, tree DEF, final DEF, netlist and SPEF).

Sign-off
--------

.. code-block:: text

   OPEN  goals        3 of 5 items passed, 0 s
           fail power_mw: 136.7 (at most 133.9) [open: missed after four attempts ...]
           fail cell_area_um2: 14470 (at most 14280) [open: missed after four attempts ...]
   SIGNOFF OPEN fte (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

With the release bars, where ``record`` passed against the figures that
the first run recorded (22 of 22):

.. code-block:: text

   FAIL  goals        3 of 5 items passed, 0 s
   SIGNOFF FAIL fte (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures: power 136.70 mW, cell area 14,470.5 um2, setup +30.6 ps, hold
+9.7 ps, IR drop 2.72% (VDD) and 2.58% (VSS), 98.1% of lines and 95.2% of
branches (97.2% and 94.8% by the design's own bench), 85,688 cells after
synthesis. Mutant survivors: 96, 104 and 109 among the control mutants and
19 in the full draw, as in run 050. The rtl group's note, as in every
release since run 037: 354 of 46,604 compare points rest on 20,000 random
cycles.

Own checks and proofs
---------------------

All passed: four-state reset (4 seeds, 8 random starts), SLVT share 15.90%
of 97,537 cells, idle power 5.80% of full search, scan shift through 16
chains and 14,517 flops, clock insertion and skew (RCLK 319.7 and 64.3 ps,
TCLK 248.1 and 24.4 ps), the trunk report (TRUNK PASS: rclk 319.1 and
64.0 ps, tclk 248.6 and 23.2 ps, 9 of 9 local gate enables met), the
bin-read time-out, the LTAP pair, the apply and empty-slot tests, and the
gate proofs (8 of 8). The hand-off and abstract read-backs passed and each
of their bad cases failed as expected.

Placement and global route (``make groute timing``): setup WNS -191.9 ps,
TNS -34,401.3 ps (SS, func, ideal clocks); overflow 407; M4+M6 middle-cut
demand 1,554 of 2,604 free tracks, 59.7%.

Abstract and views against release 1.2
--------------------------------------

.. code-block:: text

   release 1.2: 1114 PIN sections, release 1.3: 1114
   PIN sections equal
   diff of the PIN sections: exit 0, 0 lines

``scripts/compare_views.py`` on the SS views of release 1.2 (run 044) and
this run: 4,413 tables in both, 1,091 in one only; largest changes 16.8 ps
(clock tree paths), 149.4 ps (hold of ``pkt_in_data[15]``), 217.1 ps
(setup of ``pkt_out_ready``), 503.9 ps (output transition of
``scan_out[15]``).

Release 1.2 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (run 044)
     - 1.3 first cut (run 050)
     - 1.3 (run 052)
   * - Power (mW)
     - 140.87
     - 137.54
     - 136.70
   * - Standard-cell area (um2)
     - 15,031.5
     - 14,765.4
     - 14,470.5
   * - Hold buffers
     - 3,677, 1.07 mW
     - 3,684, 0.94 mW
     - 3,515, 0.44 mW
   * - Inverters behind registers
     - 11,015, 2.97 mW
     - 9,814, 2.69 mW
     - 9,735, 2.40 mW
   * - Clock tree
     - 8.50 mW
     - 6.97 mW
     - 7.08 mW

Continuous integration on commit 13c9855 was started after this run; its
time is not in this record. The picture ``doc/layout.png`` is drawn from
this run's final DEF.
