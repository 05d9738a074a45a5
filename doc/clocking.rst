Ubrique-FTE clocking
====================

RCLK and TCLK each run on a planned trunk and reach their registers through
regional clock gates. RCLK has four gated regions and TCLK two. MCLK is an
ordinary ungated tree near the PCS edge, and SCLK only replaces the other
three clocks at their roots in scan shift. Positions below are given as
fractions of the strip length L, counted from the west end, and of the strip
height H, counted from the SerDes (south) edge. The coordinates that the flow
uses are in *Ubrique-FTE floorplan*. The plan was drawn for a strip of about
295 x 59 um, where 0.25 L is about 74 um. The die as built is 373.14 x
76.14 um, where 0.25 L is 93.3 um. Figures marked as built come from the
trunk report of run 034 on the routed layout of run 030 (see Trunk report).

RCLK and TCLK run at 941 ps, or at 888 ps in the 1.125 GHz grade
(*Ubrique-FTE specification*, Lane rates). The plan below is drawn at
941 ps, and every figure marked as built was timed at 941 ps. What the
shorter period changes is in Budgets at 888 ps.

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

As built, the root multiplexer is placed by the placer, on the middle row
above the pin at 185.22, 37.80 um, with a root buffer of the tree builder
ahead of it. The feed from the pin to the multiplexer is the M7 riser
(36.9 um). From the multiplexer output the trunk runs on M6 along the
middle row (y = 38.07 um), from the loop gate at x = 89.3 um to the
controller gate at x = 250.1 um. Its six nets hold 212.8 um of wire, 205.8
um of it on M6. The non-default rule is double spacing alone, because the
router wrote wider trunk wires at the least width (run 023).

Regions and gate sites
~~~~~~~~~~~~~~~~~~~~~~

Each gate is an integrated clock gate cell behind ``clock_gate``, with its
test enable on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers behind it
     - First site (x / L, y / H)
     - As built, x, y (um)
     - Distance from the first site (um)
   * - Receive loop
     - ``rx_front``, ``rx_history``, ``rx_tap_select``, ``rx_canceler``,
       from the sample input registers to the ``pcs_rx`` output registers
     - 0.50, 0.50 (south side of the trunk)
     - 89.26, 38.07
     - 97.3
   * - Correlator west
     - ``corr_bank`` 0 to 7 with their macros, and ``corr_shift``
     - 0.25, 0.50 (north side)
     - 141.26, 38.07
     - 48.0
   * - Correlator east
     - ``corr_bank`` 8 to 15 with their macros
     - 0.75, 0.50 (north side)
     - 202.07, 38.07
     - 77.8
   * - Controller
     - ``place_ctrl``
     - 0.50, 0.50 (north side)
     - 250.13, 38.07
     - 63.6

Which half of the strip each path takes is not stable from one netlist to
the next (run 003), so the plan fixes a rule for the site rather than a
point. Each gate stands on the middle row (0.50 H) at the median x of the
cells that it clocks, with its enable register beside it. The fractions in
the table are the first sites, where the flow puts the gates before global
placement. They assumed bands along the strip, which run 004 gave up.

A gate must stand within 31 um of its site, counted as the sum of the x and
y distances from the site to the gate's origin. A gate that stands d um from its site receives
its clock earlier or later than planned by about 0.81 ps per um, since the
trunk takes about 60 ps over the 74 um between the junction and a
correlator site (see Latency and skew). Its local tree is budgeted from the
planned arrival at the gate, so that difference falls on its registers
against all others, as skew. The plan leaves 25 ps of the 80 ps skew limit
for the build, and 25 ps at 0.81 ps per um is 31 um.

As built, the flow moves each gate with its enable register along the
middle row to the median x of the cells that it clocks (run 003). Every
gate stands within 0.7 um of its site, and 48 to 239 um from its first
site (run 034). Since run 030 the receive path keeps the west half of the
strip, so the loop gate stands near a quarter of the length, and the
transmit gates stand in the east quarter. The east correlator gate stands
west of its macros because the east copy of the window sits next to the
shift, just west of the middle.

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
* the flags that hold a source's load strobe across a closed regional gate
  (``level_pending`` on RCLK, ``transmit_pending`` on TCLK, from release
  1.4)

They must keep running with the lane down, because they are what turns the
lane on again. Their local trees are built to the same leaf arrival as the
gated regions, so the skew limit below holds across them too.

As built, each trunk has one ungated tap. The RCLK tap is a buffer on the
net of the west correlator gate, which the clock reaches at 136.4 ps, and it
feeds 524 registers at 255.9 to 274.1 ps. The TCLK tap is on the net of
both transmit gates, at 121.2 ps, and feeds 64 registers at 241.9 to
254.2 ps (run 034).

Gate enables
------------

Each gate's enable comes from a register that sits beside the gate on the
ungated trunk. The enable is captured at the gate's clock pin, which sees the
clock about 190 to 250 ps before the registers do, so a long path into the
gate would lose that much of its cycle. With the register beside the gate, the
path is a clock-to-output and a short wire, and the early arrival costs
nothing. The path from ``rx_seq`` to each enable register is an ordinary
one-cycle path between registers on the common leaf arrival.

As built, each enable register stands 1.35 um from its gate and is clocked
from the ungated tree, at the leaf arrival. The gate clock pins see the
clock 131 to 182 ps before the mean arrival at their registers. Timed at the gate's own clock
pin with propagated clocks, the worst setup slack at SS is +458.9 ps (loop
gate) and the worst hold slack at FF is +121.3 ps (transmit west gate), in
run 034.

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

Local clock gates
-----------------

Registers that load only now and then are clocked through local gates
below the regional gates and the taps. A local gate opens in exactly the
cycles in which its registers may change, so every register stores the
same value at every edge as it did with a multiplexer in front of it. The
gates are ``clock_gate`` instances in the RTL, each with its test enable
on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers behind it
     - Enable
     - Clock
   * - ``u_config_handshake.u_held_gate``, ``u_transmit_handshake.u_held_gate``,
       ``u_status_handshake.u_held_gate``
     - the image at the source end, ``held``
     - the image's take, outside the source reset as registered at that end
     - MCLK, MCLK, RCLK (tap)
   * - ``u_*_handshake.u_data_gate``
     - the image at the destination, ``dst_data``
     - its own reset, registered at that end, or its take
     - RCLK (tap), TCLK (tap), MCLK
   * - ``g_rx_tap[k].u_rx_tap_select.u_code_gate``
     - the word, wrap, coarse and fine codes of tap k
     - reset or ``slot_apply``
     - RCLK, loop gate
   * - ``u_rx_canceler.g_sum[k].u_sum_gate``
     - ``sum``, the coefficient sum of slot k, 22 bits
     - reset, a ``slot_apply`` that changes slot k, or a word that feeds
       its bin
     - RCLK, loop gate
   * - ``u_place_ctrl.u_window_gate``
     - the magnitudes beside each slot (``own_mag``, ``own_neg``,
       ``side_mag``)
     - a valid row of a ranking
     - RCLK, controller gate
   * - ``u_place_ctrl.u_estimate_gate``
     - the estimates, figures and weakest slots of a pass
     - ``sum_capture``, the cycles and the last sum of a ranking, and any
       operation in flight
     - RCLK, controller gate
   * - ``u_rx_canceler.g_group[g].u_product_gate``, g = 0 to 4
     - the products of the ten symbols of group g (``single``,
       ``triple``, ``active``), 63 bits each
     - reset, ``refill`` or ``product_load``
     - RCLK, loop gate
   * - ``u_rx_canceler.g_group[g].u_level_gate``
     - the offsets and thresholds of group g, 70 bits each
     - reset, ``level_load`` or ``offset_load``
     - RCLK, loop gate
   * - ``u_rx_canceler.u_offset_level_gate``
     - ``offset_level``, the copy of A that the offsets take, 8 bits
     - reset or ``level_load``
     - RCLK, loop gate
   * - ``u_tx_front.g_half[h].u_tap_gate``, h = 0 (west) and 1 (east)
     - ``coef_held``, ``quotient_held`` and ``remainder_held`` of half h,
       48 bits each
     - reset or ``tap_load[h]``
     - TCLK, transmit gate of half h
   * - ``g_tx_tap[k].u_tx_tap_select.g_half[h].u_code_gate``
     - the word, wrap, coarse and fine codes and ``remainder_held`` of tap
       k in half h, 57 bits each
     - reset, ``tap_loaded[h]`` or ``remainder_loaded``
     - TCLK, transmit gate of half h
   * - ``u_tx_fir.g_half[h].u_tap_gate``
     - ``coef``, ``single`` and ``triple`` of half h, 84 bits each
     - reset, ``tap_loaded[h]``, ``coef_loaded`` or ``active_moved``
     - TCLK, transmit gate of half h

Where a synchronous reset has priority over the load, the same reset net
is part of the enable, so the gate is open while that reset is asserted
and the reset reaches the registers at the same edges as before. ``held``
has no reset. An enable may open its gate in more cycles than its
registers change in, since the registers keep their own load conditions
behind it, but never in fewer. Each gated unit was proved to store what
the same unit of release 1.2 stored (run 049), and ``make gate-proofs``
holds it to release 1.3.

Gates opened by a source's load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gates of release 1.4 and the offset level's gate (the last six rows)
serve registers that have no
load condition of their own. They load at every edge a function of other
registers, their sources, which seldom change. Such a register can take a
new value at an edge only if a source took a new value at the edge before,
as seen on the register's own clock. Its gate therefore opens on the load
strobe of its sources, registered once on that clock, and the gated bits
are never compared. In a pipeline each stage takes the strobe of the stage
before it one edge later. At ``TAPS`` = 3 we count 1,279 bits behind 21
such gates (23 gates at ``TAPS`` = 4, since each tap's select has a gate
in each half).

Three cases need more than the strobe:

* A source on the tap can change while the regional gate above the
  registers is closed, and a strobe of one cycle would then pass unseen.
  Such a strobe is held in a flag on the tap, which is set by the strobe
  and by the reset and cleared at every edge that the regional gate
  passes, that is, at every edge at which the gate's enable register is 1.
  The reset wins over the clear, so the flag is 1 at the first edge after
  each reset. The images themselves (``dst_data`` of each handshake) are
  cleared only by their own domain's reset, never by a copy of another
  domain's, so a change of an image always comes with its load strobe.
* A register with a synchronous reset leaves 0 at the first edge after
  the reset. The reset is part of the enable, and the strobe of its
  source is set by the reset, so the gate opens for that one edge too.
* Registers without a reset load at every edge of the reset, as in
  release 1.3, because the reset is part of every stage's enable. The
  delayed strobes, which the reset sets too, open each later stage once
  more after the release, so no register stays unknown in a four-state
  run with a reset of the specified minimum length. After a shorter reset
  a stage behind a gate that closes with the transmit path can stay
  unknown until the path is enabled, as in release 1.3, while
  ``serdes_tx_data`` is 0.

``scan_en`` opens these gates in shift through their test enable, as it
opens every other gate. Each enable is the reset or a register, or an OR
of a few of them, on the gate's own clock or on the tap of the same clock.

**Products.** ``single``, ``triple`` and ``active`` of each group load 0
in the reset, in the refill and for a disabled tap, and otherwise the
integer part of ``tap_cfull`` and its triple. Their sources, ``tap_en``
and ``tap_cfull``, run on the same loop clock, so their strobe is formed
there. A tap moves at an edge of the reset, at an apply that changes its
slot, and at an LMS step that carries into or borrows from the integer
part, which is a step up with the four fraction bits at 1 or a step down
with them at 0. ``product_load`` takes the reset, ``refill`` and a move of
any tap at each loop edge, so the gate opens at the edge after each of
them, and ``rst`` and ``refill`` open it directly while the products load
0. ``refill`` comes from ``rx_seq`` on the tap, but only its value at loop
edges matters, and ``product_load`` samples it at each of them. Steps that
stay within the fraction bits leave the gate closed.

**Offsets and thresholds.** The thresholds and ``offset_level`` follow
``level`` of ``config_held``, which the configuration handshake loads on
the RCLK tap under its ``u_data_gate``. Its ``dst_load`` (``config_load``
in ``fte``) is 1 for the edge after each take. While the lane is down the
loop gate is closed, and an image lands, the one that enables the lane
among them, with no loop edge to see ``config_load``. ``fte`` holds it in
``level_pending``, a flag on the tap as above, cleared by an edge with
``loop_gate_enable`` at 1, and ``level_load`` is ``config_load`` or
``level_pending``. The first loop edge after any take thus sees
``level_load`` at 1. So does the first loop edge after each reset, at which
the thresholds leave 0 for the level, because the reset sets
``level_pending`` and the loop gate is forced open in it. The offsets are
the next stage: they take A from ``offset_level`` one edge after the
thresholds take it, because the error stage meets them with the decisions
that the old thresholds sliced at that edge. ``offset_load`` registers the
reset or ``level_load`` in each group and opens the group's gate once more
at the next loop edge. One copy of ``offset_level`` serves all five groups,
as ``level`` does, so the sums that form the offsets are built once.

**Transmit tap set.** ``transmit_held`` is loaded on the TCLK tap under
the transmit handshake's ``u_data_gate``, with ``transmit_load`` at 1 for
the edge after each take. The two halves run on the transmit gates, which
are closed while the transmit path is off, so ``fte`` holds
``transmit_load`` in ``transmit_pending[h]`` for each half until that
half's gate enable register is 1. ``tap_load[h]``, the OR of the two,
opens the gate of ``tx_front`` in half h, and ``tx_front`` registers it as
``tap_loaded[h]`` for the second stage: the word, wrap and remainder codes
of the tap selects and ``coef[1]`` of the FIR. Each unit registers the
strobe again for each later stage: ``remainder_loaded`` for the coarse and
fine codes, ``coef_loaded[1]`` for ``coef[2]`` and ``coef_loaded[2]`` for
``single`` and ``triple``. These two also follow ``active[2]``, a control
stage with a reset, and ``active_moved`` opens their gate at the edge
after ``active[2]`` may have changed (the reset, or ``active[1]`` unlike
``active[2]`` at the edge before). One gate serves every stage of a unit
in a half. It opens at each stage's strobe, and a stage loaded out of turn
takes the value it holds.

Synthesis can infer such gates itself. It gated 994 bits of
``place_ctrl`` in run 047, but left the handshake images and the receive
tap codes with their multiplexers, and the flow's equivalence check could
not prove its netlist, so the gates stand in the RTL, where both sides of
that proof hold them.

The other rules follow those of the regional gates.

* The enable is timed at the gate's own clock pin, setup at SS and hold at
  FF with the derates of the SDC. The gate's clock pin sees the clock about
  one gate delay (about 50 ps at SS) before its registers, and the gate
  wants about 45 ps more setup than a register. The trunk report lists
  every local gate on RCLK and TCLK with its region and enable slack. MCLK
  has no trunk, and its gates are timed by the sign-off alone.
* ``scan_en`` opens every local gate in shift, as it opens the regional
  gates.
* Registers behind a local gate count in the region above it, and the
  350 ps insertion and the 80 ps skew hold through both gates. The tree
  builder takes the gate's delay out of the local tree below the regional
  gate, so the gate needs no padding elsewhere.
* Local gates stand beside their registers. They are not on the trunk,
  have no site and take no non-default rule.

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
     - As built, RCLK (ps)
     - As built, TCLK (ps)
   * - Root multiplexer
     - 25
     - 25
     - 59.2
     - 95.4
   * - Trunk to the gate input
     - 90
     - 115
     - 93.8 to 136.4
     - 122.1 to 122.3
   * - Clock gate
     - 45
     - 160
     - 128.1 to 162.5
     - 156.9
   * - Local tree to the registers
     - 140
     - 300
     - 253.2 to 305.9
     - 234.6 to 256.4
   * - Kept back
     - 50
     - 350
     - 321.2
     - 269.2

The as-built arrivals are taken at SS without derates, except the last row,
which is the latest register arrival with the derates of the SDC. The
ungated taps see the clock at 136.4 ps (RCLK) and 121.2 ps (TCLK). The
stage allowances are the plan's split and are not limits. The 350 ps
insertion and the 80 ps skew are.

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

As built, the skew is 52.7 ps on RCLK and 21.8 ps on TCLK, over registers
and macro pins, gated and ungated (run 034).

Receive loop cycle
~~~~~~~~~~~~~~~~~~

At SS a cycle of 941 ps leaves about 800 ps for logic after the 30 ps setup
uncertainty, the register's setup and clock-to-output, and the 5% derate on
the data path. A loop path also pays the skew between its two registers, up
to the 80 ps limit, and the 5% derate early and late on the unshared local
branches, about 20 ps. The loop's select cycle is therefore budgeted at
700 ps. At 888 ps both budgets are about 50 ps smaller.

Building the tree
~~~~~~~~~~~~~~~~~

The flow places the root multiplexer, the trunk buffers, the gates and the
enable registers at their sites by script, and routes the trunk nets with
the non-default rule. The tree builder then builds one tree below each gate
and below each ungated tap. It does not balance gated branches against each
other, so the flow adds delay on the early leaf nets afterwards until all
regions meet the common arrival.

As built, the flow places only the gates and their enable registers by
script, at the first sites before global placement and at the middle of
their sinks after it. The root multiplexers and the trunk buffers are
placed by the placer and the tree builder. Placing the multiplexers at
their pins made the tree builder repeat the trunk (run 023). The tree
builder builds the whole tree below each multiplexer, trunk and gates
included, with a skew bound of 40 ps, and the nets from each clock pin
through its multiplexer to every gate input then get the double-spacing
rule. No delay is added on leaf nets afterwards.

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

As built, the macro pins are not ahead of their registers. In run 034 the
west correlator macros see the clock at 275.4 to 304.4 ps (mean 299.3)
against 273.8 to 305.7 ps (mean 295.4) for the registers of that region,
and the east ones at 258.1 to 303.9 ps (mean 291.2) against 265.6 to 305.9
ps (mean 290.9). Sign-off hold passes at FF with 47 hold buffers ahead of
macro inputs (run 030).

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
     - First site (x / L, y / H)
     - As built, x, y (um)
     - Distance from the first site (um)
   * - Transmit west
     - symbols 0 to 24 of ``tx_front``, ``tx_history``, ``tx_tap_select``
       and ``tx_fir``
     - 0.25, 0.20
     - 309.47, 38.07
     - 239.0
   * - Transmit east
     - symbols 25 to 49 of the same units
     - 0.75, 0.20
     - 351.97, 38.07
     - 95.0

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

As built, the TCLK trunk runs on the middle row, not at 0.20 H, because the
gates moved to their sinks (run 003), and both gates stand at the east end,
where the transmit path has been placed since run 030. The multiplexer stands at 329.67, 38.07 um,
between the two gates and 180.5 um from the pin. The feed from the pin to
the multiplexer therefore runs 178.9 um (140.7 um on M6 and 37.9 um on M7),
and the trunk from the multiplexer output only 46.4 um (40.9 um on M6).
The multiplexer output sees the clock at 95.4 ps and the gate inputs at
about 122 ps (run 034).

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

Budgets at 888 ps
-----------------

The 1.125 GHz grade shortens the RCLK and TCLK period by 53 ps. The
insertion, the skew, the uncertainty and the register's own setup and
clock-to-output stay as they are, so the cycle's logic absorbs almost all
of the difference. The 888 ps column below is arithmetic on the plan. The
figures as built at 888 ps are in *Ubrique-FTE back end* (The 1.125 GHz
grade).

.. list-table::
   :header-rows: 1

   * - Budget
     - Rule
     - At 941 ps
     - At 888 ps
   * - Logic in one cycle, SS
     - period less uncertainty, setup, clock-to-output and derate
     - about 800
     - about 750
   * - Receive loop select cycle
     - logic less 80 ps of skew and 20 ps of branch derate
     - 700
     - about 650
   * - Crossings between MCLK and RCLK or TCLK
     - one period, clock latency ignored
     - 941
     - 888
   * - Reset inputs, scan ports in ``func``
     - one period, clock latency ignored
     - 941
     - 888
   * - ``serdes_rx_data``, input 380 ps
     - period less 380 ps
     - 561
     - 508
   * - ``serdes_tx_data``, output 380 ps
     - period less 380 ps
     - 561
     - 508
   * - ``pcs_rx_data``, ``pcs_rx_valid``, output 470 ps
     - period less 470 ps
     - 471
     - 418
   * - ``pcs_tx_data``, input 470 ps
     - period less 470 ps
     - 471
     - 418
   * - Packet port, 1.6 ns each way
     - MCLK period less 1,600 ps
     - 1,600
     - 1,600
   * - Port registers about the mean arrival
     - 5% of the period, at least 30 ps
     - 47.05
     - 44.4
   * - Insertion, RCLK and TCLK
     - limit
     - 350
     - 350
   * - Skew, RCLK and TCLK
     - limit
     - 80
     - 80

All figures are in ps. The plan gives only the total of 141 ps that a
941 ps cycle spends outside the logic. We split it as 30 ps of setup
uncertainty, 40 ps of derate on 800 ps of logic and about 71 ps for the
register's setup and clock-to-output, which is an estimate. At 888 ps that
leaves 787 ps for the logic with its derate, or about 750 ps of logic. Note
that the two worst paths of run 036 showed 110.5 and 125.6 ps of
clock-to-output, so the split is optimistic on such paths at either period.

The port rows are the part of the period that is left for the path inside
the block, counted from the mean clock arrival at the port registers. The
setup uncertainty and the register's setup or clock-to-output still come
out of it. The outside delays stay in ps at both rates, so the inside share
of every RCLK and TCLK port loses the full 53 ps. The packet port, the
other MCLK paths and the SCLK paths do not change.

On a fixed layout every setup slack on RCLK and TCLK, and the slack against
every crossing bound, falls by exactly 53 ps at 888 ps. Hold slack does not
change, because no hold check depends on the period. Release 1.5 had a
worst setup slack of +29.1 ps at 941 ps (run 066), and any RCLK or TCLK
path with less than 53 ps at 941 ps misses at 888 ps. The layout is
therefore built against 888 ps and must then meet both configurations.

Idle power
----------

With the lane down, ``rx_enable`` and ``tx_enable`` are 0 and all six gates
are off. What still toggles is the two trunks, the gate-enable registers and
the other ungated loads, the crossings (the status image runs continuously)
and the MCLK logic. The target is idle standard-cell power of at most 15% of
the standard-cell power in full search. It is measured with activity from
a lane-down simulation and from the testbench's ``workload`` run, on the
routed design, and read 6.29% in run 030.

Trunk report
------------

``make check-trunk`` reports RCLK and TCLK against this plan on the routed
layout: the final DEF, the sign-off parasitics of each corner and
``constraints/func.sdc``. It times SS and FF in separate sessions, since
with both corners loaded a gate's clock pin can take the slow corner's
arrival at the fast one. The report gives:

* each gate's site from the plan, in fractions and in um, beside the flow's
  first site, the site as placed and the distance between them;
* the arrival at the root multiplexer output, at each gate input and
  output, and the earliest, mean and latest arrival at the registers and
  macro clock pins of each region and each ungated tap;
* each net from the clock pin to the multiplexer and from the multiplexer
  to the gate inputs and taps, with its routed length on each layer and its
  routing rule, taken from the DEF;
* each gate's enable register, its distance from the gate, and the setup
  slack at SS and the hold slack at FF at the gate's own clock pin;
* each local gate on RCLK and TCLK with the region above it, its clock
  arrival, the registers behind it and its enable slack, at its own clock
  pin like the regional gates.

Its verdict covers the insertion (350 ps with the derates of the SDC), the
skew (80 ps over all sinks of a clock, without derates), at least four
gated RCLK regions, every enable met, local ones included, and every
regional gate within 31 um of its site. The skew is computed from the arrivals at the clock pins, not taken
from the timer's skew report, which can read well above the actual spread.
The stage allowances, the trunk layers and the rule are reported but not
judged. A missing or unreadable input, a session that ends early and a
record without one of its sections fail the check.

Run 034 ran it on the layout of run 030. Against the first sites it failed
on the gate sites alone. Against the sites of the rule above it passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - RCLK
     - TCLK
   * - Insertion with derates (ps)
     - 350
     - 321.2
     - 269.2
   * - Skew (ps)
     - 80
     - 52.7
     - 21.8
   * - Gated regions
     - 4 (RCLK)
     - 4
     - 2
   * - Worst enable slack, setup SS / hold FF (ps)
     - 0 / 0
     - +458.9 / +123.6
     - +607.1 / +121.3
   * - Gates within 31 um of their site
     - all
     - 4 of 4 (0.6 to 0.7 um)
     - 2 of 2 (0.7 um)
   * - Gates from their first site, reported only (um)
     - none
     - 48.0 to 97.3
     - 95.0 and 239.0
