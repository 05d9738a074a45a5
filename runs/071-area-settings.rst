071 Repair settings for the cell-area goal at 888 ps
====================================================

Run 070 left the layout with synthesis at 941 ps 16.4 um2 over the
cell-area goal, and showed that the repair after the tree sizes cells
across the whole block. Six more settings were built from that layout's
synthesis, at 8 threads, to the ECO stage or until their result was clear.
Each changes the router's repair settings (its hooks) or the slew margin
of the placement stage's design-rule repair.

.. list-table:: Cell area (um2, flow) and the router's slack (ps)
   :header-rows: 1

   * - Trial
     - Placed
     - After the tree's repairs
     - Routed
     - Global routes, before and after repair
     - Final setup, hold
     - SLVT
   * - Run 070's reference
     - 13,864.6
     - 14,282.7
     - 14,296.4
     - -41.3, +5.4
     - +15.6, +5.2
     - 21.1%
   * - Slack beyond the aim given back for area
     - 13,864.6
     - 14,235.9
     - 14,327.4
     - -90.2, -6.0
     - not run
     - 
   * - As above, with area priced twice as high
     - 13,864.6
     - 14,266.4
     - 14,305.6
     - -54.5, -6.0
     - not run
     - 
   * - No sizing to a larger outline
     - 13,864.6
     - 14,224.4
     - 14,280.5
     - -73.6, -1.4
     - +22.3, +2.3
     - 20.3%
   * - Sizing to at most 1.25 times the outline
     - 13,864.6
     - 14,247.3
     - 14,281.4
     - -73.0, -19.2
     - +15.1, +4.4
     - 23.2%
   * - No larger outline, placement slew margin 30 ps
     - 13,696.4
     - 14,194.0
     - 14,250.8
     - -71.1, -50.8
     - +15.1, +7.0
     - 19.8%
   * - No larger outline, placement slew margin 20 ps
     - 13,642.7
     - 14,203.3
     - 14,226.7
     - -80.8, +5.4
     - +16.0, +6.9
     - 24.7%

Giving slack back in the repair after the tree only moved the sizing to the
repair on the global routes, which read 50 to 90 ps worse than the
placement's estimate. Forbidding larger outlines made the repair after the
tree meet 888 ps mostly by threshold swaps (70,090 changes, 433 cells
sized up), 59 um2 under the reference, but the repair on the global routes
took most of that back.

The placement stage's design-rule repair, at a slew margin of 50 ps,
buffered 4,097 nets for 465 um2 ahead of any timing. At 30 and 20 ps it
buffered fewer, and the repair after the tree, which sees timing, took
the paths that needed it. With no larger outlines and 20 ps, the routed
area is 14,226.7 um2, 53.3 um2 under the goal, and the ECO stage swapped
6 cells to reach its aim. The 30 ps layout missed on the global routes
after repair by 50.8 ps and still met the aim after detailed routing, by
188 ECO swaps. The two results differ by more than their settings do, so
we take the area margin and not the 24 um2 between them as the finding.
The 20 ps settings go to the flow, with run 068's buffers at the scan
inputs' pins (run 072).
