003 Clock gates moved along the trunk to their sinks
====================================================

After run 001 the flow gained port buffers, the final grid and the SDC
fixes. Its first placement (same flow otherwise) still had the clock gates
at the first sites of the plan, which assumed bands, while the placer had
put the transmit path at the east end:

.. code-block:: text

   gate                    site (um)      its sinks, x at 10% / 50% / 90%
   u_tx_west_gate.u_icg     98.0  41.3    291.1  317.5  337.9
   u_loop_gate.u_icg       187.4  41.3     17.7   84.6  175.8

The west transmit gate stood 220 um from its registers. The next RTL drop
then placed the transmit path at the west end instead: which half each
path takes is not stable from one netlist to the next.

Fix: both trunks run along the middle of the strip, and after global
placement each gate, with the register that drives its enable, moves along
its trunk to the median x of the cells that it clocks. Detailed placement
makes room around them.

.. code-block:: text

   correlator_west  rclk u_corr_west_gate.u_icg      179.010   41.310  sinks   741, middle at  179.040   66.333
   receive_loop     rclk u_loop_gate.u_icg           302.940   41.310  sinks  6044, middle at  302.978   36.274
   controller       rclk u_control_gate.u_icg        139.374   41.310  sinks  2590, middle at  139.419   34.977
   correlator_east  rclk u_corr_east_gate.u_icg      256.716   41.310  sinks   496, middle at  256.727   67.673
   transmit_west    tclk u_tx_west_gate.u_icg         24.192   41.310  sinks  1784, middle at   24.214   42.885
   transmit_east    tclk u_tx_east_gate.u_icg         70.146   41.310  sinks  1784, middle at   70.163   51.021

.. list-table::
   :header-rows: 1

   * - Figure
     - 003
   * - Setup WNS / TNS (SS, func)
     - -275.9 / -28628 ps
   * - Hold WNS
     - +19.7 ps
   * - Loop select / decision cycle
     - +132.9 / -53.7 ps
   * - Global-route overflow
     - 451
   * - M4 + M6 at the middle cut
     - 1796 of 2869 free tracks (62.6%)

The worst path (-275.9 ps) runs from a correlator bank's accumulator
register through a 23-bit saturating add of full-adder cells into its
macro's write data. It is logic, not wire. The tree itself was not built,
so the insertion and skew budgets of the trunk plan are still unchecked.
