069 Synthesis at 888 ps or at 941 ps
====================================

Both layouts were built from the RTL of release 1.5 to the ECO stage at 8
threads, with every stage from placement on timed against 888 ps. They
differ only in the period that synthesis reads: 888 ps in the first
(``LINE_PERIOD`` alone) and 941 ps in the second (``SYNTH_LINE_PERIOD=941``).
The first was then signed off against the grade's limits with
``--only timing,size,power``.

.. list-table:: Cell area by stage (um2, flow)
   :header-rows: 1

   * - Stage
     - Release 1.5 (941 ps)
     - Synthesis at 888 ps
     - Synthesis at 941 ps
   * - Synthesis
     - 13,564.7
     - 13,667.6
     - 13,564.7
   * - Placement
     - 13,857.0
     - 13,964.7
     - 13,864.6
   * - Tree
     - 14,026.3
     - 14,148.1
     - 14,043.2
   * - Setup repair after the tree
     - 14,123.0
     - 14,248.5
     - 14,188.9
   * - Hold repair after the tree
     - 14,203.3
     - 14,333.5
     - 14,282.7
   * - Routed
     - 14,238.4
     - 14,354.0
     - 14,296.4

.. list-table:: Routed layouts
   :header-rows: 1

   * - Figure
     - Synthesis at 888 ps
     - Synthesis at 941 ps
   * - Router's extraction, setup and hold, SS and FF (ps)
     - +15.0, +8.5
     - +15.6, +5.2
   * - Sign-off at 888 ps, setup on RCLK, TCLK (ps)
     - +20.4, +33.2
     - not run
   * - Sign-off, hold at FF, func and shift (ps)
     - +9.6, +6.4
     - not run
   * - SLVT share
     - 18.94%
     - 21.12%
   * - Hold cells
     - 1,248
     - 1,227
   * - ECO swaps
     - 0
     - 0

Both close 888 ps in the flow's own repair. The routed slack is the same,
and the ECO stage had nothing left to swap. Synthesis at 888 ps builds
103 um2 more logic, and the layout keeps 57.6 um2 of that to the end.
Synthesis at 941 ps leaves more to the repair after the tree, which takes
it partly by threshold swaps (a share of 21.1% against 18.9%). Neither
meets the cell-area goal of 14,280 um2: the repair after the tree costs
145.8 um2 at 888 ps against 96.7 um2 at 941 ps, and hold repair 93.8 um2
against 80.2 um2.

We keep synthesis at 941 ps. The sign-off's power check of the first
layout failed on its own set-up: the workload ran RCLK at the design's
first period (0.941 ns), and the grade's configuration now passes the bench
``+period_ns=0.888``. The first layout's sign-off groups other than timing
were not run.
