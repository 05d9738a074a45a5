001 First full-size placement
=============================

The first synthesis of the full RTL (TAPS = 4) was floorplanned, scan
swapped, stitched and placed with free timing-driven placement. The clock
gates stood at the first sites of the plan and no port had a buffer.

.. code-block:: text

   placed: die 390.96 x 80.46 um, core 30949 um2
   cells 111502 (taps included), cell area 15627 um2, macros 1634 um2
   setup WNS -793.4 ps, TNS -238396.9 ps (SS, func, ideal clocks)
   Startpoint: mrst_n (input port)
   Endpoint: pkt_in_ready (output port clocked by mclk)
                         941.0  941.0   max_delay
                       -1600.0 -659.0   output external delay

Cause and fix:

- The worst path was not a register path. ``mrst_n`` clears
  ``pkt_in_ready`` through gates alone, as the interface asks, and the
  reset bound of 941 ps minus the port's MCLK budget of 1600 ps left a
  required time of -659 ps. No clock launches that path, so it now has a
  false path from ``mrst_n`` to ``pkt_in_ready`` with its reason. The
  release side goes through the synchronized reset and stays timed.
- Placement check and the flow's ``check_setup`` showed the scan ports
  without bounds in functional mode. They now have a one-cycle bound like
  the other static inputs.
- The register paths that remained (receive canceler ``abs_sum``, select
  to decision, correlator weight sums) are ripple chains of full-adder
  cells in the RTL's arithmetic, not wires.
- The placer put the receive path in the west half and the transmit path
  in the east quarter, each at full height, instead of the bands of the
  plan. Port paths still met (worst ``serdes_tx_data`` +64 ps), and the
  middle cut was inside its budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - 001
   * - Loop select cycle, worst
     - +94.0 ps
   * - Loop decision cycle, worst
     - -432.9 ps
   * - Global-route overflow
     - 769 tracks in 762 gcell edges
   * - M4 + M6 demand at the middle cut
     - 1679 of 2806 free tracks (59.8%)

Not checked in this run: hold with a built tree, the power grid's drop.
