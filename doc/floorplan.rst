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
length, as the chip feeds them, and the sign-off check feeds it there
alone. The limit is a static drop of 3% of the typical 0.7 V on each rail,
21 mV, at the sign-off's load: every instance at its workload power and
each register file at its Liberty power plus 1.2 mW. Release 1.5 keeps
that load, so its drop compares with every earlier release.

The chip places 512 lanes in a row, abutting on their short edges, so a
chip net that runs along the row crosses every lane on M8. Release 1.4 had
M8 straps of 1.6 um on a 2.7 um pitch over the whole outline and left 6 of
the 951 M8 tracks free. The grid of release 1.5 leaves the chip two bands
of M8 along the row and keeps the drop within the limit with a margin for
later loads.

Where the drop is taken
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's voltage table of release 1.4 (run 059) puts the worst pin
on the VDD of register file 0 (0.680944 V, 19.1 mV) and the worst cell at
8.6 mV, near register file 15. The table holds pins only, so we split the
drop by layer with ``scripts/ir_layers.tcl``. It solves the same layout
with the same load and resistances, fed on the M9 pin shapes alone, and
reports the worst 1 um bin of each layer. On run 059 it reads 19.1 mV
(2.72%) on VDD and 18.1 mV (2.58%) on VSS, equal to the sign-off's figures.

.. list-table:: Worst drop by layer, release 1.4 (run 059, mV)
   :header-rows: 1

   * - Net
     - M9
     - M8
     - M7
     - M6
     - M5 and M4
     - M2 and M1
   * - VDD
     - 0.0
     - 3.0
     - 6.1
     - 15.8
     - 19.1
     - 8.7
   * - VSS
     - 0.0
     - 3.0
     - 4.1
     - 15.3
     - 18.1
     - 8.5

Half of the register files' drop lies between M7 and M6. Each register
file's current leaves its M4 rails by the macro M5 straps, and only one or
two core M6 straps cross each macro to the M7 pair over the middle of its
pair. The M8 straps take 3 mV.

Current by region
~~~~~~~~~~~~~~~~~

``scripts/grid_currents.py`` sums the sign-off's instance power of run 059
by region, with the 1.2 mW added to each register file.

.. list-table:: Supply current by region, release 1.4 (run 059)
   :header-rows: 1

   * - Region
     - Power (mW)
     - Current (mA)
     - Area (um2)
     - Density (uA/um2)
   * - 16 register files
     - 90.1
     - 128.7
     - 1,634
     - 78.8
   * - Logic beside the register files, y >= 58.8 um
     - 9.4
     - 13.5
     - 4,836
     - 2.8
   * - Logic below them
     - 35.1
     - 50.2
     - 21,941
     - 2.3
   * - Total
     - 134.7
     - 192.4
     -
     -

The register files draw two thirds of the current on a twentieth of the
area, 8.0 mA a rail each, so the grid over them stays dense. The logic
below them draws 2.3 uA/um2 on average, and we design its levels for three
times that, J = 6.9 uA/um2.

Straps
~~~~~~

.. list-table:: Straps of release 1.5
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
     - core
   * - M6
     - 0.544
     - 0.128
     - 5.4
     - three pairs across the register file row, from y = 60.7 um, one of
       them on a core pair
   * - M7
     - 0.544
     - 0.128
     - 11.63 (pair pitch / 4)
     - core, one pair over the middle of every macro pair
   * - M8
     - 1.6
     - 1.0
     - 5.4
     - three pairs over the register file row, one at the south edge and
       one at y = 27.2 um, supply pins
   * - M9
     - 1.6
     - 1.0
     - 23.25 (pair pitch / 2)
     - over every macro pair and midway, supply pins

The via stack from M9 to the rails is unchanged: arrays at every crossing,
with a cut pitch of 0.114 um between M8 and M9 and 0.078 um between M6 and
M7 and between M7 and M8, for the cut spacing rules. ``flow/pdn.tcl`` finds
the core's rows and the register files' lowest edge in the database and
places the M8 pairs and the M6 pairs over the register files from them. M5, M7 and M9 keep
the places of release 1.4, because the signal pins are placed clear of the
M5 and M7 straps and must not move.

M8 bands
~~~~~~~~

M8 pairs stand on the slots of the old 5.4 um grid, so every via array
keeps its place. Slots 11 to 13 lie over the register file row, slot 0 at
the south edge, and slot 5 nearest the middle of the logic below the row.
Between the bands, M7 carries the logic's current north and south. A
chip wire must keep 1.0 um from a 1.6 um strap, so the free bands run from
1.0 um beyond one pair to 1.0 um short of the next.

.. list-table:: Free M8 tracks of release 1.5, in block coordinates
   :header-rows: 1

   * - Band
     - First track y (um)
     - Last track y (um)
     - Tracks
   * - South
     - 5.476
     - 26.196
     - 260
   * - North
     - 32.516
     - 58.596
     - 327
   * - Total in bands
     -
     -
     - 587 of 951

The target is at least 476 free tracks, half of M8, counted only in bands
of at least 16 adjacent free tracks, and at least half of the M9 tracks.
M9 is unchanged, with 3,438 of 4,663 tracks free in 16 bands. The chip
routes its buses along the row on these tracks, keeps its own M8 off the
strap slots over every lane, and feeds each lane on the M9 pins as before.
The integration notes give the pins.

Drop budget
~~~~~~~~~~~

Each level collects its current evenly and is fed from both ends of its
span L by the level above, so its worst drop is i' R' L^2 / 8, with i' the
current per um and R' = rho / w for a strap of width w. Sheet resistances
are the kit's (ohm per square): M1 1.268, M2 0.832, M4 0.487, M5 0.463, M6
0.380, M7 to M9 0.401. A via cut is 17.2 ohm on V1 to V3, 11.8 on V4 and
V5, 8.2 on V6 and V7 and 6.3 on V8. The arrays are 8 by 3 cuts between M5
and M6 straps, 7 by 7 between M6 and M7, 7 by 21 between M7 and M8 and 14
by 14 between M8 and M9, and two cuts where a macro strap crosses an M4
rail.

.. list-table:: Logic below the register files, at J = 6.9 uA/um2
   :header-rows: 1

   * - Level
     - i' (A/um)
     - R' (ohm/um)
     - L (um)
     - Drop (mV)
   * - M1 and M2 rails between M5 straps
     - J x 0.54 = 3.7e-6
     - 27.9
     - 2.7
     - 0.09
   * - Stack V2 to V4 from a rail to M5
     - 3.7e-6 x 2.7 through 46 ohm
     -
     -
     - 0.46
   * - M5 between M6 straps
     - J x 2.7 = 1.9e-5
     - 2.14
     - 10.8
     - 0.58
   * - M6 between M7 straps
     - J x 10.8 = 7.5e-5
     - 0.70
     - 11.63
     - 0.89
   * - M7 between M8 bands, same-net feeds 32.4 um apart
     - J x 11.63 = 8.0e-5
     - 0.74
     - 32.4
     - 7.7
   * - M8 pair of a band between M9 straps
     - J x 30 = 2.1e-4
     - 0.25
     - 23.25
     - 3.5
   * - Total without the via arrays above M5
     -
     -
     -
     - 13.2

The arrays from V5 to V8 add 1 to 3 mV. The M7 span between bands decides
the logic's drop, and the two bands below the register files hold it
within 21 mV at three times the mean density. One band in the middle alone
would give a span of 58 um and 25 mV on M7. At the west end the first M7
and M9 straps stand 11 and 20 um in, and at the east end the VSS straps of
the last M7 and M9 pairs fall outside the core, so M6 and M8 are fed from
one side there. At three times the mean density the ends come to about
21 mV, so they take the margin of the design density. The sign-off's worst
bins lie at the register files.

Register files. Each draws 8.0 mA a rail, which sign-off injects at one
node in the middle of its middle M4 rail. The rail is 0.096 um wide
(5.1 ohm/um) and every macro strap joins it by two cuts of 11.8 ohm, so
the step from that node to the macro straps and M6 is set by the rail and
its cuts. The by-layer study measures it at 3.3 mV in release 1.4. The M6 pairs
over the row cross every macro strap and the M7 pair over the middle of
each macro pair, so the current of a macro spreads over three M6 straps a
rail in place of one or two, and the step from M7 to M6, 9.7 mV in release
1.4, falls with it. Six pairs at 2.7 um took it lower still, but cost M6
tracks, clock insertion and power (run 064). The three M8 pairs over the
row are those of release 1.4.

Trials
~~~~~~

Each trial was judged by ``scripts/ir_layers.tcl`` on the placed database
with run 059's instance power, then the chosen one by the sign-off's
``ir`` group and ``make check-abstract`` on the routed database.

.. list-table:: Trials of the grid of release 1.5 (worst drop, placed, mV)
   :header-rows: 1

   * - Run
     - Grid
     - VDD
     - VSS
     - Free M8 tracks in bands
     - Result
   * - 059 (release 1.4)
     - M8 on every slot
     - 19.0
     - 18.0
     - 0
     - reference, at placement
   * - 062
     - M8 on slots 0, 5 and 11 to 13
     - 19.4
     - 18.2
     - 587
     - within the limit by 1.6 mV
   * - 063
     - as 062, with M6 pairs at 2.7 um in the macro grid
     - 9.6
     - 113.3
     - 587
     - failed: the macro grid cut its M6 short of the M7 pair, and the
       VSS of every mirrored register file hung on its M5 straps
   * - 064
     - as 062, with six core M6 pairs at 2.7 um across the register file
       row
     - 4.7
     - 5.1
     - 587
     - routed: sign-off 4.8 and 5.2 mV, but RCLK insertion 343.3 ps and
       135.62 mW
   * - 065
     - as 062, with three core M6 pairs at 5.4 um across the register
       file row
     - 7.6
     - 7.1
     - 587
     - routed: sign-off 7.6 and 7.2 mV, RCLK insertion 327.4 ps and
       135.10 mW; chosen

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
