005 Synthesis without full-adder cells
======================================

Most failing register paths after placement are ripple chains of ``FAx1``
cells (ten or more in a row in the correlator weight sums and the
accumulate), so we barred ``FAx1`` in synthesis to let it build adders from
plain gates, as the kit's own flow advises for its adder map.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area (um2, macros included)
     - Estimated miss of the 941 ps clock
   * - with ``FAx1``
     - 101,029
     - 15,572.0
     - 151 ps
   * - without ``FAx1``
     - 117,272
     - 17,280.2
     - 170 ps

The netlist grew by 16% in cells and 11% in area and its estimate got
worse, so ``FAx1`` stays allowed. Only synthesis was run; the netlist was
not placed. The long chains are a matter for the RTL's arithmetic.
