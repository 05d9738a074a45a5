063 M6 pairs in the macro grid
==============================

Run 062 left half of the register files' drop between M7 and M6: one or
two core M6 straps cross each register file to the M7 pair over the middle
of its pair. This trial adds five M6 pairs at 2.7 um to the macro grid,
over each register file alone, on the M8 bands of run 062.

The router's grid generator trimmed each macro-grid strap short of the M7
pair at the middle of the macro pair, by 0.16 um on the unmirrored side
and 0.9 um on the mirrored one, with or without ``-grid_over_boundary``.
The VSS straps of the eight mirrored register files then reached no M7
strap, and their current ran through the M5 straps to the core M6 pair
alone.

.. list-table:: Worst drop at placement, run 059's power, by layer (mV)
   :header-rows: 1

   * - Net
     - M8
     - M7
     - M6
     - M4
     - M1
   * - VDD
     - 1.6
     - 6.2
     - 9.0
     - 9.6
     - 4.2
   * - VSS
     - 6.2
     - 8.7
     - 113.3
     - 113.3
     - 17.6

VDD fell to 1.37%, which showed the cure, and VSS read 16.2% on every
mirrored register file. The trial failed and was not routed.
