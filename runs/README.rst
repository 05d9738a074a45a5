Runs
====

One row per run that decided something. Timing is setup and hold at the
slow corner in functional mode with ideal clocks, after placement.
Overflow is global-route overflow in tracks. Area is the placed cell area
without the macros (1,634 um2). No run has reached detailed routing, so no
DRC count exists yet.

.. list-table::
   :header-rows: 1

   * - Run
     - TAPS
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Decided
   * - 000
     - 3 to 5
     - synthesis
     -
     -
     -
     -
     -
     -
     - TAPS = 3
   * - 001
     - 4
     - global route
     - -793.4
     - -238,397
     - -5.8
     - 769
     - not run
     - 15,627
     - reset-to-ready false path, scan port bounds
   * - 002
     - 4
     - global placement, failed
     -
     -
     -
     -
     - not run
     -
     - no placement regions
   * - 003
     - 4
     - global route
     - -275.9
     - -28,628
     - 19.7
     - 451
     - not run
     - 16,176
     - clock gates move to their sinks
   * - 004
     - 4
     - global route
     - -270.5
     - -98,626
     - 10.8
     - 208,144
     - not run
     - 16,899
     - no bands, free placement
   * - 005
     - 4
     - synthesis
     -
     -
     -
     -
     - not run
     -
     - full-adder cells stay
   * - 006
     - 4
     - global route, drop
     - -313.4
     - -43,612
     - 19.7
     - 612
     - not run
     - 16,174
     - power grid rebuilt, supply pins joined after scan swap
   * - 007
     - 4
     - global route
     - -190.1
     - -33,181
     - 9.3
     - 621
     - not run
     - 16,136
     - no region for the correlator window
   * - 008
     - 3
     - global route, drop, early sign-off
     - -214.6
     - -21,401
     - 18.3
     - 949
     - not run
     - 13,909
     - first placement at TAPS = 3
   * - 009
     - 3
     - global route, drop, early sign-off
     - -130.7
     - -51,217
     - 19.1
     - 2,224
     - not run
     - 14,171
     - repair barred from the cells synthesis bars; reference placement
