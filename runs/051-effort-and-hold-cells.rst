051 Attempt 4: synthesis effort and hold cells
==============================================

Release 1.3 as run 050 built it missed both recovery goals, by 3.6 mW and
485 um2. Its breakdown (``scripts/power_breakdown.py`` on the power table of
run 050) left two figures that the flow and not the RTL sets: the logic
that synthesis builds (7,931 um2, 13.1 mW) and the hold buffers (3,684
cells, 313.5 um2, 0.94 mW). This attempt changes those two and nothing in
the RTL, the constraints, the floorplan or the tree. Every layout below was
built from commit b46a6cb with the changes named, at 5 or 6 threads, to the
GDS.

Where the hold buffers stand
----------------------------

``scripts/hold_buffers.py`` on the final DEF of run 050:

.. code-block:: text

   hold buffers 3684
   macro         73
   crossing     471
   scan         989
   other       2151
     other, from an input port 1817
     other, to an output port 178
     other, inside the block 156

Half pad the input ports, whose minimum input delay of 0 meets registers
about 300 ps down the tree. Hold repair built them from BUFx2 (2,139) and
BUFx4 (1,541), the smallest buffers that the flow allows, because the
rule against fractional drives also bars the platform's delay cells,
HB1xp67 to HB4xp67. At the fast corner (RVT, light load) a BUFx2 gives
12.8 ps in 0.073 um2, and an HB4xp67 33.8 ps in 0.102 um2.

Synthesis
---------

The flat netlist of the same RTL under other settings of the synthesis
command, each with the clock met by the synthesis tool's estimate of the layout
(0 to 3 ps to spare):

.. list-table::
   :header-rows: 1

   * - Settings
     - Cells
     - Area (um2)
     - CPU (s)
   * - effort medium (release 1.3, run 050)
     - 87,780
     - 13,884.7
     - 46
   * - effort medium, power weight 1
     - 93,820
     - 14,416.4
     - 50
   * - effort medium, goal area
     - 86,809
     - 13,810.8
     - 69
   * - effort high
     - 86,022
     - 13,717.0
     - 109
   * - effort high, power weight 1
     - 88,442
     - 13,979.2
     - 123
   * - effort high, goal area
     - 85,655
     - 13,686.9
     - 124
   * - effort high, 3 tries
     - 85,931
     - 13,707.2
     - 222
   * - effort max
     - 85,704
     - 13,684.7
     - 204

The power weight builds no clock gates under the register policy that the
RTL check needs, and without a dump of the workload it prices random
activity, so it only adds cells. Effort max gives the least area; it also
builds at high and medium and keeps the best. Its inverters behind
registers stay at 10,345 (10,352 at medium). Of those at medium, 5,110
drive register data pins (1,199 of them nothing else), 3,565 drive logic
that also reads the QN pin itself, 1,159 drive logic alone, and 518 drive
ports or nothing.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Placed (um2)
     - Final (um2)
     - Hold cells
     - Hold area (um2)
     - Flow setup, hold (ps)
   * - 050 (release 1.3)
     -
     - 14,765.4
     - 3,684
     - 313.5
     - +16.7, +10.1
   * - a: effort max
     -
     - 14,543.5
     - 3,837
     - 325.1
     - +15.6, +8.4
   * - b: effort max, delay cells for hold repair
     - 13,986.5
     - 14,470.5
     - 3,515
     - 228.0
     - +19.0, +10.0
   * - c: b with a placement slew margin of 25%
     - 13,802.1
     - 14,424.0
     - 3,360
     - 218.4
     - +17.9, +2.8
   * - d: b with no placement slew margin
     - 13,768.6
     - 14,431.8
     - 3,530
     - 228.2
     - +17.9, +9.3

In b, hold repair used 2,672 HB1xp67, 312 HB2xp67, 295 HB3xp67 and 220
HB4xp67, and 16 buffers. The router reported no marker. The placement's
slew margin (c and d) saves 184 to 218 um2 at placement, but the setup
repair after the tree spends nearly all of it again, and c leaves only
2.8 ps of hold in the flow: the margin stays at 50%.

The flow's equivalence check proved b's placed netlist equal to the RTL in
61 s.

Sign-off of b
-------------

``signoff run signoff/fte.toml --only size,power,slack,electrical -j 12``
on layout b:

.. code-block:: text

   PASS  size         2 of 2 items passed, 37 s
   PASS  electrical   13 of 13 items passed, 536 s
   PASS  slack        45 of 45 items passed, 537 s
   PASS  power        5 of 5 items passed, 604 s
   figures: synth_cells=85688 power_mw=136.7 period_ns=0.941 setup_slack_ns=0.030619 hold_slack_ns=0.009703

.. list-table::
   :header-rows: 1

   * - Kind
     - 050 cells
     - 050 um2
     - 050 mW
     - b cells
     - b um2
     - b mW
   * - register
     - 14,538
     - 5,300.6
     - 19.343
     - 14,538
     - 5,300.8
     - 19.507
   * - clock tree
     - 637
     - 144.1
     - 6.969
     - 649
     - 145.1
     - 7.078
   * - inverter behind register
     - 9,814
     - 450.8
     - 2.685
     - 9,735
     - 449.7
     - 2.396
   * - hold buffer
     - 3,684
     - 313.5
     - 0.938
     - 3,515
     - 228.0
     - 0.442
   * - repair buffer
     - 5,624
     - 498.9
     - 3.693
     - 5,550
     - 481.0
     - 3.614
   * - port buffer
     - 1,084
     - 84.9
     - 0.751
     - 753
     - 56.4
     - 0.645
   * - logic
     - 63,428
     - 7,930.9
     - 13.106
     - 61,941
     - 7,767.9
     - 12.964
   * - total (with the macros)
     -
     - 14,765.4
     - 137.537
     -
     - 14,470.5
     - 136.697

Layout b saves 0.84 mW and 295 um2 against release 1.3 as run 050 built it,
with 5.9 ps more setup slack and 1.2 ps more hold slack. The goals are
still missed, by 2.8 mW and 190 um2.

What limits the goals
---------------------

* Power: the register files take 90.0 mW and the registers that change in
  most cycles 16.0 mW, both set by the function. The largest share that a
  gate could still reach is the 3,169 quiet registers without a load
  enable (2.23 mW), which would need a compare in front of each, a step
  that the review of the local gates turned down (*Ubrique-FTE design
  review*, C13 to C16).
* Area: logic (7,768 um2) and registers (5,301 um2) follow the RTL, and
  the buffers of repair, hold and the ports add 765 um2, which the timing
  repair after the tree takes back when the placement adds fewer (c, d).

Pending list
------------

The testbench's locked pending list holds the one row ``*``. The lock
lets the project's copy drop or narrow locked rows, so ``tb/pending`` now
holds the two goal rows in its place, each with its best figure and its
limit. With them, the goals group of a partial run on the layout of run
050 reported:

.. code-block:: text

   OPEN  goals        3 of 5 items passed, 0 s
           fail power_mw: 137.54 (at most 133.9) [open: ...]
           fail cell_area_um2: 14765 (at most 14280) [open: ...]

and ``signoff lock`` passed ("0 pending rows are not on the locked list").
Run 050 had taken the locked list to be unchangeable and a second list,
``signoff/pending``, to be the only place for the goals; the sign-off
command refuses two lists, so that run failed on the goals instead of
listing them.
