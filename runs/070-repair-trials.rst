070 Repair and synthesis settings for area
==========================================

Run 069's layout with synthesis at 941 ps misses the cell-area goal by
16.4 um2, and the repair after the tree is where the grade costs area.
Five settings were tried from that layout's placement (the first from its
synthesis), each stopped once its area was known.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cell area (um2)
     - Result
   * - Run 069
     - none
     - 14,188.9 after setup repair, 14,282.7 after hold repair
     - the reference
   * - Threshold swaps first
     - ``repair_timing -setup -sequence vt_swap`` ahead of the full repair,
       after the tree and on the global routes
     - 14,241.4 after setup repair, 14,334.5 after hold repair
     - the first pass swapped 46,768 cells, and the full repair behind it
       still added more area than before; stopped at routing
   * - Failing paths only
     - ``repair_timing -setup -few_cells``
     - 14,043.9 after setup repair
     - the repair changed nothing at -220 ps: the global routes read
       -218.2 ps and the routed repair ended at -151.0 ps; stopped
   * - Negative aim
     - ``-setup_margin -20`` in both repairs
     - 14,200.5 after setup repair, 14,294.9 after hold repair
     - the repair ended at -4.6 ps with more area than the reference;
       stopped at routing
   * - Power recovery
     - ``repair_timing -recover_power 100 -setup_margin 10`` after the
       setup repair
     - as the reference
     - the router's repair took its own result back as saving no area;
       stopped
   * - Synthesis for area
     - the synthesis goal set to area, at 941 ps
     - 13,618.2 at synthesis
     - 53.5 um2 more than the balanced goal; stopped after synthesis

None of these reduces the area. The threshold-only pass swaps cells far off
the failing paths (most of the 46,768), which would also spend the SLVT
share and the leakage.
