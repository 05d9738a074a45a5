047 Attempt 1: clock gates from synthesis, no repair in global placement
========================================================================

The first attempt of the recovery plan (*Ubrique-FTE back end*, Power and
area recovery) takes the two steps that need no change of the RTL. Both
were judged first in trial layouts of the baseline, each with one change,
through the sign-off's power group alone, and then built together here
from an empty build folder with the sign-off of run 045's configuration.

* Synthesis gates each set of at least 8 register bits that share a load
  enable (``set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8``, the
  cell freed from the list of cells not to use, and ``write_hints`` for the
  equivalence job). The scan swap joins the gates' test enables, which
  synthesis ties low, to ``scan_en``, and the trunk rule of the tree stage
  goes only to the nets ahead of the six regional gates.
* Global placement keeps timing-driven net weights but no longer keeps the
  buffers of its own repair (``-keep_resize_below_overflow 0``).

Synthesis reported the gates as follows. Only ``place_ctrl`` got any:

.. code-block:: text

   Note: [SEQ-011] module fte: 135 clock gates for 994 bits, of which 0 keep a multiplexer;
   no gate for 27 bits in small sets and 426 with a late or untimed enable

The handshake images, whose data cross clocks under a timing exception,
kept their multiplexers, and so did the select codes of the receive taps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline (run 045)
     - Gates alone (trial)
     - No placement repair alone (trial)
     - Both (run 047)
   * - Power (mW)
     - 141.33
     - 138.93
     - 140.87
     - 138.89
   * - Cell area (um2)
     - 15,113.6
     - 14,985.6
     - 14,950.3
     - 14,879.1
   * - Clock tree (mW)
     - 8.97
     - 7.39
     - 8.78
     - 7.50
   * - Registers (mW)
     - 20.58
     - 19.61
     - 20.59
     - 19.77
   * - Repair buffers
     - 7,626
     - 7,430
     - 5,360
     - 5,166
   * - Hold buffers
     - 3,689
     - 4,052
     - 3,249
     - 3,847

The sign-off passed 28 groups and failed only ``record``, whose figures
are still those of release 1.2:

.. code-block:: text

   FAIL  record       21 of 22 items passed, 0 s
           fail wire_length_um: 7.9056e+05, recorded as 8.279e+05 (within 1.66e+04)

Setup slack was +27.8 ps and hold slack +6.3 ps, IR drop 2.73%, and
coverage and mutants as in run 045.

The 994 gated bits saved 2.4 mW, twice the estimate, because the leaf
nets and buffers behind each gate stop with its registers. The clock
tree's internal power fell from 4.23 to 2.98 mW. Without the placer's
repair, global placement inserted 4,770 buffers in design repair instead
of 822, but 2,400 fewer in all, for 163 um2, and only 0.05 mW less: most
of a repair buffer's power is the wire that it drives, which stays.

The trunk report on this layout passes with all 135 local gates below the
controller gate. Their enables have 53.4 ps of setup at SS and 107.7 ps of
hold at FF at their own clock pins. RCLK insertion rose from 328.8 to
334.8 ps and skew from 51.3 to 63.6 ps.

The equivalence proof of the flow did not pass. With the hints of
synthesis and ``clock_gates: as_enables`` the checker found no relation
between the registers in 13 minutes, on the placed and on the synthesized
netlist alike, and with registers paired it counted every gate as a
register without a partner. The sign-off's own equivalence and RTL checks
passed. Since continuous integration must prove the placed netlist, the
gates move into the RTL in run 049, where both sides of the proof hold the
same gate cells, as they do for the regional gates.
