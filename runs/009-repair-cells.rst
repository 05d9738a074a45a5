009 Repair limited to the cells of synthesis
============================================

Run 008 let placement and repair use every cell of the kit. Its paths
showed ``INVxp33``, ``NAND2xp33`` and ``HB1xp67`` cells that synthesis
bars, and repair may also size a flop to ``DFFHQx4``, which has no scan
twin. Every layout stage now bars the same cells as synthesis (fractional
drives, scan flops, clock gates, ``DFFHQx4``). The netlist is the same as
in run 008.

.. list-table::
   :header-rows: 1

   * - Figure
     - 008
     - 009
   * - Placed cell area
     - 13,909 um2
     - 14,171 um2
   * - Utilization
     - 55.7%
     - 56.6%
   * - Setup WNS / TNS (SS, func)
     - -214.6 / -21,401 ps
     - -130.7 / -51,217 ps
   * - Hold WNS
     - 18.3 ps
     - 19.1 ps
   * - Loop select / decision cycle
     - +92.8 / -43.5 ps
     - +140.1 / -102.0 ps
   * - Global-route overflow
     - 949
     - 2224
   * - M4 + M6 at the middle cut
     - 66.4%
     - 64.2%
   * - Worst static drop, VDD / VSS
     - 1.70% / 1.65%
     - 1.71% / 1.77%

The placer also swapped the ends: in run 009 the receive path takes the
west end and the transmit path the east end, the opposite of run 008, so
the two runs differ by more than the barred cells. The worst path moved
from the correlator broadcast to the canceler's select-to-decision sum
(``u_rx_canceler.single[1][0]`` to ``decision[26]``, -130.7 ps). The
overflow stays in small spots with free tracks beside them; the tightest is
the mouth of the channel west of macro pair 3 (112% of what detailed
routing can fill).

This is the reference placement. The floorplan check passes and the early
sign-off run on its DEF passes lock, placement taps, exceptions,
constrained and sdc.

Not run: clock tree, hold repair, detailed routing, the sign-off workload.
