000 Setting TAPS from the first synthesis
=========================================

The number of floating taps per direction, ``TAPS``, is the one sizing
parameter. We synthesized the complete RTL at each allowed value with the
slow-corner libraries and the unit hierarchy kept, and counted cells.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - tx_tap_select (all)
     - tx_fir
   * - 3
     - 90,035
     - 9,897
     - 6,883
   * - 4
     - 104,380
     - 13,272
     - 9,308
   * - 5
     - 117,076
     - 16,324
     - 10,461

One step of ``TAPS`` moves about 14,000 cells, against the plan's estimate
of 4,000 to 8,000. Every value lies above the mission size of about 50,000
cells, so we set ``TAPS = 3``, the nearest. Function was neither cut nor
padded to reach the size.

The count is high for three reasons, seen in the per-unit counts:

* Every flip-flop maps to ``DFFHQNx1`` plus an inverter, because the kit's
  scan flop has only an inverted output and synthesis keeps each register's
  polarity for the equivalence proofs. About 15,000 registers therefore cost
  about 30,000 cells.
* The canceler's per-symbol carry-save sum and threshold compares, which the
  two-cycle loop needs, came to about 21,000 cells against 12,000 planned.
* The placement controller captures every slot's bin and both neighbours
  from 16 bins a cycle, which came to about 15,000 cells at ``TAPS = 3``
  against 3,000 planned.

The locked cell limit of the specification (100,000, with synthesis allowed
1.5 times that) holds at ``TAPS = 3``.
