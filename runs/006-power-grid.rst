006 Static drop of the first grid
=================================

Run 006 (TAPS = 4, free placement) was the first with a drop estimate
(``make ir``: typical corner, inputs toggling once in five cycles, no clock
tree, each macro at 1.2 mW, fed on the M9 pins). The grid then had stock
M5 straps (0.12 um at 10.8 um), M6 of 0.288 um at 10.8 um, M7 and M9 at
half the macro-pair pitch, and a macro grid with its own M5 and M6 straps.

.. code-block:: text

   Worstcase IR drop: 7.35e-02 V
   Percentage drop  : 10.50 %

The analysis also warned that 15,175 instances drew no current. Two
faults:

- The scan swap makes new instances after the floorplan's
  ``global_connect``, so no scan flop had its supply pins joined. The
  swap and the placement stage now run ``global_connect`` after adding
  cells.
- The worst cells stood in the channel rows beside the macros and in the
  dense middle of the strip. The macro grid used M5 and M6, so the core
  straps of both layers stopped at every macro's outline and its halo, and
  the macro-row channels hung on single M5 straps.

We rebuilt the grid on the placed database and measured each change with
the same load. Only the core straps and the macro grid changed between
the rows below.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop (VDD)
   * - as above, scan flops joined
     - 79.2 mV (11.3%)
   * - macro grid on M5 only, core M6 over the macros; M5 0.216 um at
       5.4 um, M6 0.544 um, M7 at a quarter of the pair pitch
     - 22.2 mV (3.17%)
   * - the same, M9 at a quarter of the pair pitch
     - 22.2 mV (3.17%)
   * - the same, M5 0.408 um at 5.4 um
     - 18.7 mV (2.68%)
   * - the same, M5 0.408 um at 5.4 um, M7 at an eighth
     - 17.4 mV (2.49%)
   * - the same, M5 0.12 um at 2.7 um
     - 15.4 mV (2.20%)
   * - the same, M5 0.216 um at 2.7 um
     - 11.2 mV (1.60%)

The M5 pitch sets the result: it shortens the rail spans and doubles the
stacks from the rails to M5. M7 and M9 pitches change little. The flow
keeps M5 at 0.216 um and 2.7 um, which holds about a fifth of the M5
tracks; M5 carries only the cross-strip wires and the pins (26% used in
global route). The M6 straps at 0.544 um hold 133 tracks at the middle
cut instead of 104. The floorplan document derives the levels.

Not checked: the drop under the sign-off workload and with a clock tree.
