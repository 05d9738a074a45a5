064 Six core M6 pairs across the register file row
==================================================

The M6 pairs of run 063 move to the core grid: six pairs at 2.7 um, from
y = 60.7 um to the core's top, across the whole width. One of them
coincides with the core pair at y = 66.3 um. Each crosses every macro
strap and the M7 pair over the middle of every macro pair, so no strap is
trimmed. The M8 bands are those of run 062.

At placement, with run 059's power, the worst drop fell from 19.4 to
4.7 mV on VDD and from 18.2 to 5.1 mV on VSS.

.. list-table:: Worst drop at placement by layer, run 059's power (mV)
   :header-rows: 1

   * - Net
     - M8
     - M7
     - M6
     - M4
     - M1
   * - VDD
     - 2.2
     - 3.1
     - 3.9
     - 4.7
     - 3.5
   * - VSS
     - 2.0
     - 3.2
     - 4.3
     - 5.1
     - 3.6

The extra M6 straps take M6 tracks over the register file row, so we
judged the global route at placement before routing. Overflow fell from
478 to 333 tracks and the M6 share at the middle cut from 52.1% to 48.6%,
because the placement moved as well.

.. list-table:: Global route at placement (tracks)
   :header-rows: 1

   * - Layer
     - Release 1.4 resource
     - Release 1.4 overflow
     - Run 064 resource
     - Run 064 overflow
   * - M4
     - 653,902
     - 108
     - 653,902
     - 87
   * - M6
     - 458,610
     - 294
     - 411,086
     - 170
   * - Total
     - 3,518,933
     - 478
     - 3,469,022
     - 333

The layout was then routed to the ECO stage at 8 threads in 6 min 49 s,
with the hand-off views. ``make check-abstract`` on its LEF counts 587
free M8 tracks in two bands (260 and 327) and 3,438 free M9 tracks in 16
bands, routes the 32-net bus on y = 44.276 to 46.756 um with 0 markers,
and passes. The signal PIN sections of the LEF equal those of releases
1.2, 1.3 and 1.4 (1,112 pins, no line of difference). The sign-off ran its
layout groups and its timing and size groups on it (``--only
macros,grid,routing,power,ir,drc`` and ``--only timing,size``, both SIGNOFF
PARTIAL with every group run passed).

.. list-table:: Routed layout against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 059)
     - Run 064
   * - Drop, VDD and VSS, sign-off (mV)
     - 19.1, 18.1
     - 4.8, 5.2
   * - Power at the workload, sign-off (mW)
     - 134.66
     - 135.62
   * - Clock tree power, sign-off (mW)
     - 6.54
     - 7.00
   * - Signal wire length, sign-off (um)
     - 797,498
     - 818,193
   * - Setup and hold, sign-off (ps)
     - +42.7, +4.3
     - +25.1, +7.3
   * - RCLK insertion and skew, ``check-clock`` (ps)
     - 340.5, 66.0
     - 343.3, 69.2
   * - Standard-cell area, flow (um2)
     - 14,223.5
     - 14,271.2

The drop fell to a quarter, but the M6 straps over the register file row
cost its logic M6 tracks: M6 wire fell by 12,500 um and M2, M5 and M7 wire
rose by 34,500 um, the clock tree took 0.46 mW more, and RCLK insertion
came within 6.7 ps of its limit. The drop needs far fewer M6 pairs, so run
065 takes every other one.
