021 First routed layout
=======================

The tree of run 020 with the macros on their own buffers (LVT buffers,
repair at both corners on the placement) was routed twice: first straight
from the clock stage, then with setup and hold repaired again on the global
routes. Both detailed routes finished with no marker in about a minute and
a half.

.. code-block:: text

   placement (estimated):   worst slack max 7.62    worst slack min 10.01
   global route, no repair: worst slack max -183.06 worst slack min -37.92
     rrst_n -> u_place_ctrl.bin_rep_err[19]$_DFFE_PP_/D   -87.5 ps on the 941 ps reset bound
   global route, repaired:  worst slack max -30.44  worst slack min 10.00
   overflow after repair: 2018 tracks on 1985 gcell edges, every one with free tracks
   detailed route: 0 violations

The placement estimate took the reset fan-out and the rebuffered broadcast
nets far too short. Repair on the global routes (1,032 buffers, 1,318 hold
buffers) brought the layout back to within 30 ps, and extraction after
detailed routing put it at +4.9 ps. The route stage now always repairs on
the global routes.

Sign-off timing (``--only timing``) on this layout:

.. code-block:: text

   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[10], scan_in[6], scan_in[7], scan_in[9]
   fail hold/shift/SS: -0.16818 ns (at least 0), u_transmit_handshake.held[48]$_DFFE_PP_/QN to u_transmit_handshake.dst_data[48]$_DFFE_PP_/D; 227 of 28471 endpoints miss, by 9.88 ns in all
   fail removal/shift/SS: -0.075255 ns (at least 0), mrst_n to u_mrst_tclk_sync.u_stage1/RESETN; 6 of 14 endpoints miss, by 0.2698 ns in all
   fail output_hold/shift/SS: -0.011983 ns (at least 0), u_pkt_port.pkt_out_data[31]$_DFFE_PP_/QN to pkt_out_data[31]; 10 of 552 endpoints miss, by 0.04917 ns in all

and the trunk report (``scripts/clock_insertion.tcl``, SS, extracted):

.. code-block:: text

   rclk   all (skew, insertion)    275.5     350.1      74.7     367.7
   tclk   all (skew, insertion)    291.1     359.0      67.9     376.9
   mclk   all (skew, insertion)    144.1     162.6      18.5     170.7
   CLOCK FAIL: rclk insertion 367.7 ps over 350 ps
   CLOCK FAIL: tclk insertion 376.9 ps over 350 ps

Three causes, each mended in the clock stage for run 022:

- The LVT tree is about 20 ps too slow for the insertion budget once the
  5% derate is applied. The tree now uses SLVT buffers.
- In shift mode ``sclk`` clocks all three roots, and MCLK's tree is 150 ps
  shorter than the others, so every path between MCLK registers and the
  other two trees, and every port of the MCLK side, sees that gap as skew.
  MCLK is now delayed at its root to the mean arrival of RCLK and TCLK.
- The four scan chains named above start at their first flop with no
  buffer behind the port (already so in the placed database). The clock
  stage now buffers every input that has none.

Functional mode passed at every corner: setup +3.8 ps at SS and +227.5 ps
at FF, hold +25.3 ps at SS and +9.1 ps at FF. The sign-off run was stopped
after its slack, electrical and corner checks, so clocks, sdc, constrained
and exceptions were not judged on this layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed without repair on global routes
     - Routed with repair on global routes
   * - Setup WNS at global route
     - -183.1 ps
     - -30.4 ps
   * - Hold WNS at global route
     - -37.9 ps
     - +10.0 ps
   * - Overflow
     - 1,434
     - 2,018
   * - Router markers
     - 0
     - 0
   * - Setup / hold WNS, extracted
     - not run
     - +4.9 / +9.8 ps
   * - Cell area
     - 16,208 um2
     - 16,486 um2
   * - Wire length
     - 911,096 um
     - 912,475 um
