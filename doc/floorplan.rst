Floorplan
=========

``fte`` is a strip about five times longer than it is high. Its long south
edge faces the SerDes lane and its long north edge the PCS; the short edges
abut the neighbouring lanes and carry no pins. The 16 register-file macros
of the correlator stand in a row along the north edge, in back-to-back
pairs, and the logic fills the core below them and the channels between
them. The scripts in ``flow/`` build all of this from the synthesized
netlist: ``floorplan.py`` computes the outline, the macro slots, the pin
places, the grid pitches and the first clock gate sites, and the Tcl stages
apply them by query.

Figures below come from run 009 (TAPS = 3) unless another run is named.
The pins, gate sites and middle cut are from run 030.

.. image:: placement.png

The picture shows the placed registers by unit: receive path (green),
transmit path (yellow), correlator (cyan), controller (orange) and the
packet side with its crossings (pink).

Outline
-------

The core is sized for 50% utilization of the synthesized cells and the
macros, and rounded to the row and site grid.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after synthesis
     - 86,956 (13,808 registers), 12,328.6 um2
   * - Macros
     - 16 x 6.08 x 16.8 um = 1,634.3 um2
   * - Core for 50%
     - 27,925.8 um2
   * - Height for 5:1
     - 74.73 um, 276.8 rows of 0.27 um
   * - Rows, sites
     - 278 rows, 6,890 sites of 0.054 um
   * - Core
     - 372.06 x 75.06 um (4.96:1)
   * - Die
     - 373.14 x 76.14 um, 0.54 um (two rows) round the core

The row count is rounded up to 6 modulo 8. With the core two rows in from
the die, the core top then lies on the M4 track grid (0.048 um), so the
macros flush with it have their M4 pins on tracks.

After placement the cells, taps and macros cover 56.6% of the core. The CI
check holds the placed utilization to 45 to 65%.

The outline was frozen at RTL freeze at 373.14 x 76.14 um (28,411 um2),
which the sign-off limits keep as the goal for the die area. The layout of
run 030 is built on it from 90,599 synthesized cells, with a design area of
16,758 um2 (60% utilization).

Macro row
---------

The macros stand in 8 pairs at a pitch of one eighth of the core width
(46.51 um). In each pair the west macro stands N, with its pins on its west
edge, and the east macro FN, with its pins on its east edge, so the two
abut back to back and each faces its own channel. Bank b takes slot b from
west to east:

- the channel west of pair 0 holds bank 0 and the one east of pair 7 holds
  bank 15;
- the channel between pair p - 1 and pair p holds banks 2p - 1 and 2p, one
  on each side.

A channel is 46.51 - 12.16 = 34.35 um wide. Every macro has a halo of
1.08 um (four rows) on its pin edge, its outer edge and its south edge,
where the rows are cut, so no cell crowds the 154 pins of a macro. Hold
buffers for the macro inputs go into the channel beyond the halo. The PCS
signals cross the macro row on M5 to M7, which the macros leave free.

Pins
----

Pins are placed by script in each neighbour's bit order: symbol 0 at the
west end of its bus, rising to the east, every symbol in its own slice of
the edge. The receive buses take the west half of both long edges and the
transmit buses the east half, so that each path has its ports at its own
end of the strip (see below). Pins sit on the vertical layers M5 and M7, on
free tracks at least one track away from the straps of those layers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Place
   * - South
     - ``serdes_rx_data`` (400)
     - M5
     - 8 bits in each of 50 symbol slices of the west half
   * - South
     - ``serdes_tx_data`` (400)
     - M5
     - 8 bits in each of 50 symbol slices of the east half
   * - South
     - ``rrst_n``, ``rclk``, ``tclk``, ``trst_n``
     - M7
     - a 3 um gap at the middle
   * - North
     - ``pcs_rx_data`` (100)
     - M5
     - 2 bits in each of 50 symbol slices of the west half
   * - North
     - ``pcs_tx_data`` (100)
     - M7
     - 2 bits in each of 50 symbol slices of the east half
   * - North
     - ``pkt_in_*``, ``pkt_out_*``
     - M5, M7
     - first third of a 30 um gap at the middle
   * - North
     - ``scan_in``, ``scan_out`` (16 each)
     - M5, M7
     - middle third of that gap
   * - North
     - ``mclk``, ``mrst_n``, ``sclk``, ``test_mode``, ``scan_en``,
       ``pcs_rx_valid``
     - M5
     - last third of that gap

That is 804 pins on the south edge and 308 on the north edge.

Placement and the bands of the plan
-----------------------------------

The plan drew bands from south to north: SerDes registers, transmit,
receive and history, correlator, macros, on a strip of about 295 x 59 um.
The core as built is 372 um long, about a quarter more, and a banded layout
stretches the histories, the tap selects and the correlator broadcast along
all of it. Run 004 (TAPS = 4) started every unit's registers in its band:
the middle cut then needed 123% of its lengthwise tracks and global routing
overflowed by 208,000 tracks. Placement regions cannot hold soft bands,
since the placer closes every region to cells outside its group (run 002).

Placement is therefore free and timing driven. The placer gives the
receive path one end of the strip and the transmit path the other, each at
full height, with the controller and the packet side between them and the
banks along their macros. With the SerDes and PCS buses spread over the
whole length, which end each path took changed from one netlist to the
next, and in run 028 the receive loop landed across the middle, which then
needed 81% of its tracks. Since run 030 the receive buses stand on the west
half of both edges and the transmit buses on the east half. The receive
path then keeps the west end and the transmit path the east end, and no
SerDes or PCS bit crosses the middle. The receive loop spans about half of
the strip, so its select cycle keeps one lengthwise crossing well under the
300 um of its budget.

Clock trunks and gate sites
---------------------------

RCLK and TCLK enter at the middle of the south edge and each runs a trunk
along the middle row of the core (y = 38.07 um). Every integrated clock gate
stands on its trunk with the register that drives its enable beside it, so
the enable is timed against that gate's own clock arrival. Before global
placement the gates take first sites at a quarter, a half and three
quarters of the length. After it, each gate with its enable register moves
along its trunk to the median x of the registers and macros that it clocks,
which is where its local tree starts. Both stay fixed from then on.

.. list-table:: Gate sites (run 030)
   :header-rows: 1

   * - Gate
     - Clock
     - Site x, y (um)
     - Sinks
     - Middle of the sinks (um)
   * - ``u_loop_gate`` (receive loop)
     - rclk
     - 89.26, 38.07
     - 6096
     - 89.28, 27.87
   * - ``u_corr_west_gate`` (banks 0 to 7, the shift and its window)
     - rclk
     - 141.26, 38.07
     - 717
     - 141.28, 58.38
   * - ``u_corr_east_gate`` (banks 8 to 15 and their copy of the window)
     - rclk
     - 202.07, 38.07
     - 717
     - 202.10, 57.66
   * - ``u_control_gate`` (controller)
     - rclk
     - 250.13, 38.07
     - 2296
     - 250.09, 31.72
   * - ``u_tx_west_gate`` (symbols 0 to 24)
     - tclk
     - 309.47, 38.07
     - 1590
     - 309.49, 49.22
   * - ``u_tx_east_gate`` (symbols 25 to 49)
     - tclk
     - 351.97, 38.07
     - 1590
     - 352.01, 37.77

The east correlator gate stands well west of its macros because the east
copy of the window sits next to the shift, just west of the middle. The
RCLK trunk thus runs from x = 89.3 um to x = 250.1 um and the TCLK trunk
from the middle of the strip to x = 352.0 um.

The root multiplexers are placed by the placer, not at their pins. The RCLK
multiplexer stands on the middle row above its pin (185.22, 37.80 um), so
its feed is a riser of 36.9 um on M7, and its trunk holds 212.8 um of wire,
205.8 um of it on M6. The TCLK multiplexer stands at 329.67, 38.07 um,
between its two gates, and its feed from the pin runs 178.9 um (140.7 um on
M6, 37.9 um on M7), ahead of a trunk of 46.4 um. All these nets carry the
trunk rule of double spacing at the default width.

The trunk report of run 034, on the routed layout of run 030 at SS, reads:

.. list-table:: Clock trunks (run 034)
   :header-rows: 1

   * - Figure
     - RCLK
     - TCLK
   * - Root multiplexer output (ps)
     - 59.2
     - 95.4
   * - Gate inputs (ps)
     - 93.8 to 136.4
     - 122.1 to 122.3
   * - Registers and macro pins (ps)
     - 253.2 to 305.9
     - 234.6 to 256.4
   * - Insertion with derates / skew (ps)
     - 321.2 / 52.7
     - 269.2 / 21.8
   * - Gates from their site at the middle of their sinks (um)
     - 0.6 to 0.7
     - 0.7
   * - Gates from their first site (um)
     - 48.0 to 97.3
     - 95.0 and 239.0

Insertion and skew meet the 350 ps and 80 ps, all six enables meet setup
at SS and hold at FF, and every gate stands within the 31 um that
*Ubrique-FTE clocking* allows around its site. The first sites assumed the
bands above and are reported only.

Track budget at the middle cut
------------------------------

Lengthwise wires run on the horizontal layers M2, M4 and M6. The middle of
the core (x = 186.57 um) lies in the channel between pairs 3 and 4, where
no macro blocks M4. The counts below come from the track grid and from the
supply shapes that cross the cut; the demand is the number of global-route
guides that span it.

.. list-table:: Middle cut (run 030)
   :header-rows: 1

   * - Layer
     - Tracks
     - Held by rails and straps
     - Free
     - Demand
     - Share
   * - M2
     - 1947
     - 279
     - 1668
     - 1577
     - 94.5%
   * - M4
     - 1564
     - 0
     - 1564
     - 1129
     - 72.2%
   * - M6
     - 1173
     - 133
     - 1040
     - 489
     - 47.0%
   * - M4 + M6
     -
     -
     - 2604
     - 1618
     - 62.1%

The budget keeps the M4 and M6 demand under 70% of the free tracks, which
leaves 1823. The two clock trunks, routed at double spacing,
take about six M6 tracks more along the middle row. Most of the demand is
the correlator window on its way to the east banks and the bins on their
way back to the controller. The whole design overflowed by 519 tracks in
global route, in 512 gcell edges that all have free tracks beside them
(the router's own note). The tightest spot lies in the channel just west
of pair 2, beside the macro pins, at 116% of what detailed routing can
fill. Runs 009 and 026 read 64.2% and 69.1% at this cut, with the buses
spread over the whole length.

Power grid
----------

The grid is fed from the block's supply pins on M9 along their whole
length. The limit is a static drop of 3% of the typical 0.7 V on each rail,
21 mV.

.. list-table:: Straps
   :header-rows: 1

   * - Layer
     - Width (um)
     - VDD to VSS spacing (um)
     - Pitch of a pair (um)
     - Where
   * - M1, M2
     - 0.018
     -
     - 0.54
     - rails on the row edges
   * - M5
     - 0.216
     - 0.072
     - 2.7
     - core
   * - M5
     - 0.216
     - 0.072
     - 0.96
     - over each macro, down to its M4 rails, VDD on the macro's centre line
   * - M6
     - 0.544
     - 0.128
     - 10.8
     - core, over the macros too
   * - M7
     - 0.544
     - 0.128
     - 11.63 (pair pitch / 4)
     - one pair over the middle of every macro pair
   * - M8
     - 1.6
     - 1.0
     - 5.4
     - core, supply pins
   * - M9
     - 1.6
     - 1.0
     - 23.25 (pair pitch / 2)
     - over every macro pair and midway, supply pins

Vias between M6 and M7 and between M7 and M8 use a cut pitch of 0.078 um,
and those between M8 and M9 0.114 um, to keep the cut spacing rules.

Load. Placed power at the typical corner, with every input toggling once in
five cycles and no clock tree yet, is 68.5 mW of cells. The macros add
16 x 1.2 = 19.2 mW. The 87.7 mW draw 125 mA on each rail, 4.5 uA per um2
on average. We take three times that, J = 13 uA/um2, for the dense middle of
the strip where the controller and the packet side stand.

Sheet resistances are the kit's (ohm per square): M1 1.268, M2 0.832, M5
0.463, M6 0.380, M7 to M9 0.401. A via cut is 17.2 ohm on V1 to V3, 11.8 on
V4 and V5, 8.2 on V6 and V7. A strap of width w has R' = rho / w per um.
Each level collects its current evenly and is fed from both ends of its
span L by the level above, so its worst drop is i' R' L^2 / 8, with i' the
current per um.

.. list-table:: Drop by level at J = 13 uA/um2
   :header-rows: 1

   * - Level
     - i' (A/um)
     - R' (ohm/um)
     - L (um)
     - Drop (mV)
   * - M1 and M2 rails between M5 straps
     - J x 0.54 = 7.0e-6
     - 27.9
     - 2.7
     - 0.18
   * - Stack V2 to V4 from a rail to M5
     - 7.0e-6 x 2.7 through 46 ohm
     -
     -
     - 0.87
   * - M5 between M6 straps
     - J x 2.7 = 3.5e-5
     - 2.14
     - 10.8
     - 1.09
   * - M6 between M7 straps
     - J x 10.8 = 1.4e-4
     - 0.70
     - 11.63
     - 1.66
   * - M7 between M8 straps
     - J x 11.63 = 1.5e-4
     - 0.74
     - 5.4
     - 0.41
   * - M8 between M9 straps
     - J x 5.4 = 7.0e-5
     - 0.25
     - 23.25
     - 1.18
   * - Total without the via arrays above M5
     -
     -
     -
     - 5.4

The M5 pitch carries most of the result. The first grid, with the stock
M5 of 0.12 um at 10.8 um and M6 of 0.288 um, gives 2.9 + 3.5 + 7.9 mV on the
first three levels alone, and its macro grid, which also had M6 straps, cut
the core M6 round every macro pair. That grid measured 73.5 mV (10.5%) in
run 006, on the TAPS = 4 netlist. The flow's own drop analysis of the
present grid read 13.3 mV (1.89%) on VDD and 12.3 mV (1.76%) on VSS in
run 026. The difference from the sum above is the via arrays between M5 and
M8 and the hottest spots. In run 030 it reads 21.4 mV (3.06%) and 20.8 mV
(2.97%). Its cells then draw 74 mW, above the load taken here, and the worst
spot is the top row at x = 183 um, a cluster of full adders and XOR gates
whose activity the estimate inflates as it propagates through them. The sign-off
check, at the workload, reads 3.3 mV of drop at the same spot.

Macro pair. A pair draws 2 x 1.2 mW / 0.7 V = 3.43 mA on each rail at the
plan's figure. One or two core M6 straps cross each macro and carry its
current at most 6 um to the M7 pair over the middle of the pair
(0.70 ohm/um). The M7 pair reaches an M8 strap within 2.7 um, and the M9
pair stands right above it.

The sign-off check loads each macro with its Liberty power plus the 1.2 mW
of the limits, 5.66 mW at the workload (4.46 mW of it from the Liberty
view, 8.1 mA a rail), and injects it at
one node in the middle of the macro's middle M4 rail. The rail is 0.096 um
wide (5.1 ohm/um), and a V4 cut is 11.8 ohm, so the path from that node to
the nearest straps decides the drop. Three 0.12 um macro straps left the
node 0.4 um of rail from a single cut, and sign-off read 29.8 mV (4.25%)
in run 024. The macro straps are now 0.216 um at 0.96 um, six pairs a
macro with two cuts at every rail, and a VDD strap stands on the macro's
centre line. Sign-off then read 19.2 mV (2.75%) on VDD in run 025. The
straps take 45% of M5 over the macros, where the PCS signals cross on M5
and M7.

Scan chains
-----------

Scan flops replace the plain flops after the floorplan. Reset synchronizer
flops and synchronizer first stages stay plain and off the chains. The 16
chains are stitched after global placement: each clock root gets one chain
and the others go to the root whose chains are longest; a root's flops are
cut into slabs of equal count from west to east and each slab is walked in
rows of 5 um from north to south. Chains are numbered west to east, like
their ports. In run 009 the RCLK root has 10 chains of 958 or 959 flops,
TCLK 4 of 809 or 810 and MCLK 2 of 483. The CI check allows a longest chain
of 1.25 times the mean.
