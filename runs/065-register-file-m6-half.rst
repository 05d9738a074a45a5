065 Three M6 pairs across the register file row
===============================================

Run 064 met the drop limit with a quarter of it, but its six M6 pairs over
the register file row cost wire, clock power and RCLK insertion. This run
keeps every other pair: three pairs at 5.4 um from y = 60.7 um, one of
them on the core pair at y = 66.3 um. The M8 bands are those of run 062.
At placement with run 059's power the drop is 7.6 mV on VDD and 7.1 mV on
VSS, and the global route's M6 resource is 439,080 tracks against 411,086
in run 064 and 458,610 in release 1.4.

The layout was routed to the ECO stage at 8 threads, with the hand-off
views, and the sign-off ran its layout, timing and size groups on it
(``--only macros,grid,routing,power,ir,drc,timing,size``, SIGNOFF PARTIAL,
every group run passed).

.. list-table:: Routed layouts
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 059)
     - Run 064
     - Run 065
   * - Drop, VDD and VSS, sign-off (mV)
     - 19.1, 18.1
     - 4.8, 5.2
     - 7.6, 7.2
   * - Power at the workload, sign-off (mW)
     - 134.66
     - 135.62
     - 135.10
   * - Setup and hold, sign-off (ps)
     - +42.7, +4.3
     - +25.1, +7.3
     - +29.1, +1.7
   * - RCLK insertion and skew, ``check-clock`` (ps)
     - 340.5, 66.0
     - 343.3, 69.2
     - 327.4, 57.3
   * - TCLK insertion and skew, ``check-clock`` (ps)
     - 283.7, 33.1
     - 285.0, 29.2
     - 296.4, 30.7
   * - Standard-cell area, flow (um2)
     - 14,223.5
     - 14,271.2
     - 14,238.4
   * - Hold cells, flow
     - 1,282
     - 1,321
     - 1,112

Run 065 is the grid of release 1.5. Its drop leaves 13.4 mV of the 21 mV,
RCLK insertion gains 13 ps on release 1.4, and the area stays under the
goal. Against release 1.4 the power is 0.44 mW higher, TCLK insertion
12.7 ps longer and setup 13.6 ps smaller. The placement differs from
release 1.4's wherever the grid changed the router's capacity, and we did
not separate that from the grid's own effect. The worst hold,
+1.7 ps, is ``scan_in[0]`` to the first register of its chain in shift at
FF, an input whose budget is the SDC's.

The flow's own drop estimate at placement (``make ir``: inputs toggling
once in five cycles, no clock tree, each register file at 1.2 mW), now fed
on the M9 pins alone as the sign-off feeds them, reads 31.4 mV (4.49%) on
VDD and 4.34% on VSS, at x = 186.5, y = 41.3 um, in the logic between the
middle M8 band and the register file row. At the workload the sign-off
reads 4.1 mV at that spot and 5.2 mV at the worst cell. The estimate
inflates the activity as it propagates through the adders, as in run 030,
and it has no limit; the sign-off's ``ir`` group judges the drop.
