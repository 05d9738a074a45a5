024 First complete sign-off run
===============================

The level was rebuilt from commit 5818364 into an empty build folder with
``make gds`` (8 threads): synthesis, floorplan, scan, placement with the
stitch fix, clock tree, repair, routing, fill and GDS. The whole sign-off
command then ran once in both modes, every group, on ``build/be/final``.
It took 31 minutes at ``-j 10``.

.. code-block:: text

   FAIL  crossings    7 of 8 items passed
         fail other/rrst_n: trst_n: matches no crossing that an earlier entry has not taken
   FAIL  gatesim      22 of 24 items passed
         fail final/test=r5: ... ERROR 34.141 ns [r5] scan_out is not 0 after power-up
         fail final/test=resets: ... ERROR 452.541 ns [resets] scan_out is not 0 after all three resets
   FAIL  slack        44 of 45 items passed
         fail setup/func/SS: -0.005431 ns (at least 0), pcs_tx_data[41] to
              u_tx_front.g_symbol[20].symbol[1]$_DFF_P_/D; 1 of 28485 endpoints miss
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.253 % (at most 3), 29.8 mV at g_bank[0].u_corr_bank.u_bins.u_macro (20.752, 67.344)
         fail drop/VSS: 3.9401 % (at most 3), 27.6 mV at g_bank[5].u_corr_bank.u_bins.u_macro (119.874, 66.576)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for fte
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL fte (not signed off): 24 passed; failed: gatesim, crossings, ir, slack, record

Every other group passed: lock, size, placement, bench, structure, design,
grid, coverage, equiv, macros, lvs, parasitics, electrical, corners, drc,
power, rtl, routing, mutants, exceptions, constrained, clocks, sdc and
goals. The structure group, which failed on the stale scan_out drivers
before the stitch fix, passed.

What each class needed:

- Crossings. The entry for the descendants of the reset synchronizers
  named ``trst_n`` too, and no TCLK register is left to it. The name was
  taken out of the entry.
- Gate-level simulation. The testbench expected ``scan_out`` to read 0
  after reset, which holds only for the RTL, where the ports are tied low.
  In the stitched netlist each bit is the last register of its chain,
  which has no reset. The interface now says so, and the bench no longer
  checks a value there.
- Setup. One input path misses by 5.4 ps at SS. The router's extraction
  read +0.3 ps for the design, so sign-off reads about 6 ps worse. This
  led to the ECO stage of run 025.
- IR drop. The command takes each register file's power from its
  Liberty view, 4.46 mW at the workload against the 1.2 mW a macro that
  the plan and the grid derivation assume, and it injects that current at
  one node in the middle of the macro's middle M4 rail. Standard cells saw
  at most 9.3 mV. The macro grid was rebuilt in run 025.
- Record. Cured by a run with ``--record``.

Four mutants survived, within the group's limit (reset bypass in test
mode, two bits in the controller's estimate path, and the tap request
flag in the receive sequencer). They are listed in the README until the
bench kills them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024
   * - Cells, sign-off size check
     - 86,940
   * - Placed WNS, SS, ideal clocks
     - -130.7 ps
   * - Global-route overflow
     - 2,524 tracks, middle cut M4 + M6 at 63.6%
   * - Router markers
     - 0
   * - Cell area after routing (sign-off figure, macros apart)
     - 14,819 um2
   * - Hold buffers
     - 3,756 (118 ahead of macro inputs)
   * - Sign-off setup / hold, worst of both modes and corners
     - -5.4 ps (one endpoint) / +3.4 ps
   * - Sign-off IR drop VDD / VSS
     - 4.25% / 3.94%
   * - Power at the workload
     - 143.4 mW (the macros' Liberty power included)
