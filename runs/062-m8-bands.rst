062 M8 in three bands
=====================

The chip needs M8 along the lane row, and release 1.4's straps leave 6 of
the 951 M8 tracks free. We first split the drop of release 1.4 by layer
with ``scripts/ir_layers.tcl`` on run 059's sign-off layout and instance
power. It reproduces the sign-off's worst drop, 19.1 mV on VDD (2.72%) and
18.1 mV on VSS (2.58%), and puts 3.0 mV of it on M8 and 9.7 mV between M7
and M6.

The first trial keeps the M8 pairs of the 5.4 um slots over the register
file row (slots 11 to 13), at the south edge (slot 0) and nearest the
middle of the logic (slot 5), and removes the other nine. ``flow/pdn.tcl``
finds the slots from the rows and the register files' lowest edge. The
router's grid generator dropped the VSS strap of a single pair drawn near
the north edge, so adjacent slots are drawn as one stripe of several
pairs.

The layout was built from release 1.4's synthesis to placement at 8
threads and solved at placement with run 059's instance power.

.. list-table:: Worst drop at placement, run 059's power (127.0 mW placed)
   :header-rows: 1

   * - Net
     - Release 1.4, M8 on every slot (mV)
     - M8 on slots 0, 5, 11 to 13 (mV)
   * - VDD
     - 19.0
     - 19.4
   * - VSS
     - 18.0
     - 18.2

The bands free 587 M8 tracks, and the drop rises by 0.4 mV, because the
register files take their current from the three pairs that stay. The
margin to 21 mV stays 1.6 mV, as thin as in release 1.4, so the next trial
goes after the step from M7 to M6 over the register files.
