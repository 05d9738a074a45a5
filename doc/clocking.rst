Ubrique-FTE clocking
====================

RCLK and TCLK each run on a planned trunk and reach their registers through
regional clock gates. RCLK has four gated regions and TCLK two. MCLK is an
ordinary ungated tree near the PCS edge, and SCLK only replaces the other
three clocks at their roots in scan shift. Positions below are given as
fractions of the strip length L, counted from the west end, and of the strip
height H, counted from the SerDes (south) edge. The coordinates that the flow
uses are in *Ubrique-FTE floorplan*. At the plan size of about 295 x 59 um,
0.25 L is about 74 um.

RCLK trunk
----------

The ``rclk`` pin is at the middle of the SerDes edge. The root multiplexer
(``clock_mux``) sits at the pin, and from it the clock runs north on M7 to
half the strip height. There it meets the trunk, which runs along the middle
of the strip on M6 from 0.25 L to 0.75 L. Both the vertical run and the
lengthwise trunk use a non-default rule of double width and double spacing.
The rule holds from the multiplexer output to the input of each gate and to
each tap for the ungated loads. The local trees below them use the default
rule.

The trunk ends at 0.25 L and 0.75 L because no RCLK load needs the trunk
farther out. The correlator gates stand at those two points, and the
ungated loads sit near the middle or beside a gate. At the middle cut the
trunk takes a few M6 tracks, which the track budget in *Ubrique-FTE floorplan*
counts together with the TCLK trunk.

Regions and gate sites
~~~~~~~~~~~~~~~~~~~~~~

Each gate is an integrated clock gate cell behind ``clock_gate``, with its
test enable on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers behind it
     - Site (x / L, y / H)
   * - Receive loop
     - ``rx_front``, ``rx_history``, ``rx_tap_select``, ``rx_canceler``,
       from the sample input registers to the ``pcs_rx`` output registers
     - 0.50, 0.50 (south side of the trunk)
   * - Correlator west
     - ``corr_bank`` 0 to 7 with their macros, and ``corr_shift``
     - 0.25, 0.50 (north side)
   * - Correlator east
     - ``corr_bank`` 8 to 15 with their macros
     - 0.75, 0.50 (north side)
   * - Controller
     - ``place_ctrl``
     - 0.50, 0.50 (north side)

The whole receive loop is under one gate so that the launch and capture
clocks of each loop path share the root, the trunk and the gate. Timing then
removes the derate on that common part, and only the local branches below the
gate are derated. The loop spans the full length of the strip, so its gate is
at the middle where its tree can reach both ends in the same time.

``corr_shift`` feeds both halves of the correlator. It takes the west gate,
and the copy of its window registers that serves banks 8 to 15 takes the
east gate. That is safe because both correlator enables are loaded from the
same ``rx_seq`` signal on the same edge.

Ungated loads
~~~~~~~~~~~~~

These registers take RCLK from taps on the trunk, ahead of any gate:

* the ``rrst_n`` synchronizer and the synchronized copies of the other
  domains' resets
* the RCLK ends of the MCLK crossings (configuration image in, status image
  out)
* ``rx_seq``
* the four gate-enable registers, each beside its gate

They must keep running with the lane down, because they are what turns the
lane on again. Their local trees are built to the same leaf arrival as the
gated regions, so the skew limit below holds across them too.

Gate enables
------------

Each gate's enable comes from a register that sits beside the gate on the
ungated trunk. The enable is captured at the gate's clock pin, which sees the
clock about 190 to 250 ps before the registers do, so a long path into the
gate would lose that much of its cycle. With the register beside the gate, the
path is a clock-to-output and a short wire, and the early arrival costs
nothing. The path from ``rx_seq`` to each enable register is an ordinary
one-cycle path between registers on the common leaf arrival.

``rx_seq`` computes the next state of all four RCLK enables. The enable
register adds one edge between that decision and the first edge the gate
passes, and ``rx_seq`` allows for it when it numbers the words.

Two rules apply to all six gates, RCLK and TCLK alike:

* While its domain's reset is asserted, the enable register is forced on.
  The first edge after the assertion sets the enable register, and the
  gate passes the second to the synchronous resets behind it. These two
  edges are counted in the reset minimum of *Ubrique-FTE specification*,
  section Resets.
* A gate closes only after the registers behind it have reached their idle
  values. In particular, the loop gate stays open until ``pcs_rx_valid`` has
  been cleared, and the transmit gates until ``serdes_tx_data`` is all zero,
  because registers behind a closed gate hold whatever they had.

Latency and skew
----------------

Insertion delay is counted at SS from the clock pin through the gate to the
register clock pins. All regions and ungated loads are held to the same
budget.

.. list-table::
   :header-rows: 1

   * - Stage
     - Allowance (ps)
     - Arrival at its end (ps)
   * - Root multiplexer
     - 25
     - 25
   * - Trunk to the gate input
     - 90
     - 115
   * - Clock gate
     - 45
     - 160
   * - Local tree to the registers
     - 140
     - 300
   * - Kept back
     - 50
     - 350

The 50 ps kept back covers the difference between the tree as built and as
extracted after routing, and the delay that hold repair and legalization add
to the leaves.

The correlator gates stand farthest out, about 30 um up and 74 um along from
the pin, and use the whole trunk allowance. The loop and controller gates
stand at the junction, so their gate inputs see the clock about 60 ps earlier.
Their local trees are built to the same 300 ps leaf arrival and take that
difference. The loop tree needs it, because it reaches 0.5 L each way from
its gate, where a correlator tree reaches 0.25 L. The ungated loads have no
gate delay, and their leaves are padded to the same arrival.

The skew limit is 80 ps across every register of a clock, gated or not, and
the macro clock pins are counted as sinks of RCLK. We plan the register
leaves of all regions at 300 ps with a spread of about 40 ps, and the macro
pins about 35 ps ahead of them (see Macro clock pins). That keeps all sinks
within about 55 ps, with the rest of the 80 ps left for the build.

Receive loop cycle
~~~~~~~~~~~~~~~~~~

At SS a cycle leaves about 800 ps for logic after the 30 ps setup
uncertainty, the register's setup and clock-to-output, and the 5% derate on
the data path. A loop path also pays the skew between its two registers, up
to the 80 ps limit, and the 5% derate early and late on the unshared local
branches, about 20 ps. The loop's select cycle is therefore budgeted at
700 ps.

Building the tree
~~~~~~~~~~~~~~~~~

The flow places the root multiplexer, the trunk buffers, the gates and the
enable registers at their sites by script, and routes the trunk nets with
the non-default rule. The tree builder then builds one tree below each gate
and below each ungated tap. It does not balance gated branches against each
other, so the flow adds delay on the early leaf nets afterwards until all
regions meet the common arrival.

Macro clock pins
~~~~~~~~~~~~~~~~

Both clock pins of each ``fakeregfile_32x46`` macro are hung on the register
tree of their bank's region, not on a separate macro tree. A separate tree
would be balanced by itself and could land far from the bank registers that
the macro exchanges data with. The flow takes the macro clock pins off the
clock net before the tree is built and connects them afterwards to a leaf net
of their region, one buffer level above the registers.

The macro needs 50 ps of hold on its 928 timed inputs, which the bank
registers beside it are unlikely to give at the fast corner from
clock-to-output and wire alone. Clocking the macro about 35 ps early covers
most of that and costs little. The macro's read output is the long path and
gains the same 35 ps, and the write inputs, which lose it, come from registers
beside the macro. Hold buffers are added only for what remains. This follows
review finding R11 in *Ubrique-FTE design review*. The 35 ps is an estimate,
since the macro has a typical view only.

TCLK
----

The ``tclk`` pin is beside ``rclk`` at the middle of the SerDes edge. Its
root multiplexer sits at the pin, and the clock runs north on M7 to the
transmit band at 0.20 H, where the TCLK trunk runs on M6 from 0.25 L to
0.75 L. The non-default rule is the same as for RCLK. The RCLK vertical run
crosses this trunk on M7.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers behind it
     - Site (x / L, y / H)
   * - Transmit west
     - symbols 0 to 24 of ``tx_front``, ``tx_history``, ``tx_tap_select``
       and ``tx_fir``
     - 0.25, 0.20
   * - Transmit east
     - symbols 25 to 49 of the same units
     - 0.75, 0.20

The ungated TCLK loads are the ``trst_n`` synchronizer and reset copies, the
TCLK end of the transmit crossing from MCLK, one enable register loaded from
that crossing, and the two gate-enable registers beside the gates.

Both gate-enable registers are fed from the one TCLK register that the
transmit handshake loads, so both take the new value on the same edge and
both halves start on the same word. Two separate enables synchronized apart
could resolve one cycle apart, and the halves would then start a word apart.
The path from that register to each gate-enable register runs about 74 um
along the trunk and is an ordinary one-cycle path.

The latency budget, the skew limit and the rules for the enables are the same
as for RCLK. The ``serdes_tx_data`` output registers lie under both gates,
and both halves are built to the same leaf arrival.

MCLK and SCLK
-------------

``mclk`` enters at the middle of the PCS edge and clocks the packet port, the
registers and the MCLK ends of the crossings through its root multiplexer and
a tree with no gate. These registers sit near the PCS middle. Crossing paths
are bounded by a maximum delay of one RCLK period with clock latency ignored,
so the insertion of one clock does not need to match another's.

``sclk`` is used only in scan shift. It enters beside ``mclk`` and reaches
the multiplexer at each of the three roots, which selects it while
``test_mode`` is 1. Every scan chain stays inside one root's tree, so no
lockup latches are needed. In shift ``scan_en`` is 1 and opens all gates
through its test enable. Note that the timer passes no clock edge through a
gate cell whose test enable is held at 1 by case analysis, so shift paths
behind the gates are confirmed only at sign-off.

Idle power
----------

With the lane down, ``rx_enable`` and ``tx_enable`` are 0 and all six gates
are off. What still toggles is the two trunks, the gate-enable registers and
the other ungated loads, the crossings (the status image runs continuously)
and the MCLK logic. The target is idle standard-cell power of at most 15% of
the standard-cell power in full search. We will measure it with activity from
a lane-down simulation and from the testbench's ``workload`` run, on the
routed design. No figure exists yet.

Trunk report
------------

Once the design is routed, a script of the project reports RCLK and TCLK at
SS against this plan, on the extracted layout. For each region it gives the
arrival at the gate input, the earliest, mean and latest arrival at the
register clock pins through the gate, and the arrival at the macro clock
pins. For each clock it gives the worst insertion against 350 ps and the skew
over all sinks, gated and ungated, against 80 ps. The skew is computed from
the arrivals at the clock pins, not taken from the timer's skew report,
which can read well above the actual spread. The gate sites as placed are
listed beside the planned ones. The report is kept with the routed run in
``runs/``. No routed run exists yet.
