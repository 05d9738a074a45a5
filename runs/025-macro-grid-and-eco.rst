025 Macro grid, ECO stage and second sign-off run
=================================================

Run 024 left two layout classes open: 5.4 ps of setup at one input path,
and an IR drop of 4.25% (VDD) and 3.94% (VSS) at the register files. This
run, built from commit 36bbf1c into the same build folder, changed three
things. Each was judged before the full run: the grid with the flow's own
drop analysis at placement, and the ECO by the router's extraction.

- Macro grid. Sign-off takes each register file's power from its Liberty
  view (4.46 mW at the workload) and injects it at one node on the middle
  M4 rail. Three 0.12 um M5 straps a macro left that node behind single
  V4 cuts and up to 1.5 um of 0.096 um rail (5 ohm/um). The macro straps
  are now 0.216 um at a pitch of 0.96 um, six pairs a macro with double
  cuts on every rail, and a VDD strap on the macro's centre line.
- ECO stage. After fill, logic cells and registers of regular or low Vt on
  paths under 15 ps of setup slack at SS take their SLVT twins. The twins
  have the same outline and pins, so no wire moves. A swap that takes hold
  through the cell under 5 ps at FF is taken back.
- Sign-off configuration. The ECO stage is the layout, and the reset
  crossing entry no longer names ``trst_n``.

The flow's own drop analysis at placement, run once with each macro at the
Liberty figure of 4.46 mW in place of the plan's 1.2 mW:

.. list-table::
   :header-rows: 1

   * - Macro straps
     - VDD
     - VSS
   * - 3 x 0.12 um a macro (run 024)
     - 32.5 mV (4.65%)
     - 29.6 mV (4.22%)
   * - 6 pairs of 0.216 um at 0.96 um (this run)
     - 16.3 mV (2.33%)
     - 15.0 mV (2.15%)

The wider straps take 45% of M5 over the macros, against 12.5% before.
Global-route overflow fell from 2,524 to 2,440 tracks and detailed routing
again ended with no marker. The new placement reads worse before repair
(-194.1 ps, on the correlator's error broadcast from ``corr_shift`` to bank
2), and the router's worst setup slack after fill came out at +8.7 ps. The
ECO swapped 10 cells and lifted it to +15.4 ps, with hold unchanged at
+8.0 ps.

.. code-block:: text

   eco: round 1, 15 endpoints under the setup margin
   eco swaps 10, refused for hold 0
   worst slack max 15.38
   worst slack min 7.98

Sign-off, the whole command in both modes with ``--record``:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 800 s
   PASS  ir           2 of 2 items passed, 1021 s
         drop/VDD 2.7487 % (at most 3), 19.2 mV at g_bank[0].u_corr_bank.u_bins.u_macro
         drop/VSS 2.5936 % (at most 3), 18.2 mV at g_bank[5].u_corr_bank.u_bins.u_macro
   PASS  gatesim      24 of 24 items passed, 754 s
   PASS  crossings    8 of 8 items passed, 157 s
   PASS  mutants      2 of 2 items passed, 1150 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 37 minutes at ``-j 10``. Four mutants still survived, as in
run 024; the testbench got tests for them afterwards, and one of those
found the RTL fault that run 026 carries the fix for.

.. list-table::
   :header-rows: 1

   * - Figure
     - 024
     - 025
   * - Sign-off setup, worst of modes and corners
     - -5.4 ps
     - +25.9 ps
   * - Sign-off hold, worst of modes and corners
     - +3.4 ps
     - +8.5 ps
   * - IR drop VDD / VSS
     - 4.25% / 3.94%
     - 2.75% / 2.59%
   * - Power at the workload
     - 143.4 mW
     - 141.9 mW
   * - Global-route overflow
     - 2,524
     - 2,440
   * - Middle cut, M4 + M6
     - 63.6%
     - 67.7%
   * - Router markers
     - 0
     - 0
   * - Hold buffers (ahead of macro inputs)
     - 3,756 (118)
     - 3,771 (45)
   * - Wire length
     - 906,600 um
     - 908,608 um
   * - RCLK insertion / skew (own check, SS)
     - not run
     - 335.4 / 57.7 ps
   * - TCLK insertion / skew (own check, SS)
     - not run
     - 342.6 / 53.9 ps
   * - Idle over full-search cell power (own check)
     - not run
     - 7.60%
   * - SLVT share of logic cells (own check)
     - 21.01%
     - 20.48%
