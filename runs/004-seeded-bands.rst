004 Bands as a starting placement
=================================

With regions ruled out (run 002), we gave the bands a softer form: the
registers of each band's units started spread along their band in name
order (which is symbol order for the sliced units), the banks beside their
macros, and incremental global placement went on from there. The same
netlist as run 003 was used.

.. code-block:: text

   M2       685013   558237  81.49%  7/0/62966
   M4       817922   733837  89.72%  7/0/66810
   M6       541909   526216  97.10%  10/0/71529
   Total   4501822  2934526  65.19%  24/13/208144
   M4+M6 demand 3535 of 2869 free tracks, 123.2% (over the 70% budget)

The bands held, and the routing did not. At 101,000 cells the strip is
391 um long, a third longer than the plan assumed, and with every unit
stretched along it the histories, the tap selects and the correlator
broadcast all run lengthwise. The free placement folds the receive and the
transmit paths into their own halves of the strip at full height, and the
wires that cross the middle are then mostly the SerDes bits of the far
half.

.. list-table::
   :header-rows: 1

   * - Figure
     - 003 (free)
     - 004 (seeded bands)
   * - Setup WNS / TNS
     - -275.9 / -28628 ps
     - -270.5 / -98626 ps
   * - Loop decision cycle
     - -53.7 ps
     - -211.2 ps
   * - Cell area after repair
     - 16176 um2
     - 16899 um2
   * - Global-route overflow
     - 451
     - 208144
   * - Wire length
     - 1309610 um
     - 2071583 um
   * - M4 + M6 at the middle cut
     - 62.6%
     - 123.2%

Decision: placement stays free. The bands remain the plan's picture of the
data flow, and the floorplan document records why the layout departs from
it.
