Ubrique-FTE integration notes
=============================

``fte`` is the echo equalizer of one lane, hardened as one flat block in
ASAP7. It is a 5:1 strip of 373.14 x 76.14 um whose long edges face the
SerDes lane (south) and the PCS (north). Its length is the lane pitch, and
its short edges abut the adjacent lanes. The outline is frozen at RTL freeze
and given in *Ubrique-FTE floorplan*. Every figure below is of the layout
of run 030, and those read from the hand-off views were read in run 040.

One layout serves lanes of two grades, with RCLK and TCLK at 941 ps
(1.0625 GHz, 106.25 Gb/s) or at 888 ps (1.125 GHz, 112.5 Gb/s), as
*Ubrique-FTE specification*, Lane rates, gives them. The figures in these
notes are at 941 ps. No layout has yet passed sign-off at 888 ps, and
release 1.5's layout misses setup there (run 067), so the releases up to
1.5 are for the 1.0625 GHz grade only.

Release 1.3 hands off a new layout of the same function, with local clock
gates added for power (run 052). The outline, the pins and their order, the
macro places and the M8 and M9 grid are those of releases 1.0 to 1.2, and
the PIN sections of the abstract LEF equal those of release 1.2, so the
chip's floorplan and its routes to the block stay as they are. The timing
views, netlist, parasitics and GDS are new, and the chip reads them in place
of the old ones; the netlist now holds the platform's delay cells
(HB1xp67 to HB4xp67) from hold repair. Against the views of release 1.2 the
arcs move with the new layout, and the largest changes at SS are 16.8 ps on
the clock tree paths, 149.4 ps on the packet port's hold arcs, 217.1 ps on
the setup of ``pkt_out_ready`` and 503.9 ps on the output transition of
``scan_out[15]`` at the largest load of its table
(``scripts/compare_views.py``, run 052). The power at the workload falls
from 140.87 to 136.70 mW, all of it in the standard cells. The figures
below are those of run 040 on the layout of run 030 where not marked
otherwise, and the views of release 1.3 agree with its routed layout within
0.6 ps on every port that the read-back compares but the resets and the
scan ports, as did those of release 1.2 (run 052).

Pins and edges
--------------

Since run 030 each long edge is split by direction: the receive bus lies on
the west half and the transmit bus on the east half, with the clocks,
resets and control ports in a gap at the middle. Signal pins are on M5 and
M7, on the die edge. The short edges carry no pins, and nothing in the block
connects to the neighbouring lanes.

.. list-table:: South edge (SerDes), 804 pins
   :header-rows: 1

   * - Pins
     - Layer
     - x (um)
     - Order
   * - ``serdes_rx_data[399:0]``
     - M5
     - 0.78 to 184.86
     - bit 0 at the west end, rising to the east
   * - ``rrst_n``, ``rclk``, ``tclk``, ``trst_n``
     - M7
     - 185.42 to 187.66
     - in that order, west to east
   * - ``serdes_tx_data[399:0]``
     - M5
     - 188.41 to 372.35
     - bit 0 at the middle, rising to the east end

.. list-table:: North edge (PCS), 308 pins
   :header-rows: 1

   * - Pins
     - Layer
     - x (um)
     - Order
   * - ``pcs_rx_data[99:0]``
     - M5
     - 1.40 to 170.70
     - bit 0 at the west end, rising to the east
   * - ``pkt_in_*`` (35 pins, with ``pkt_in_ready``)
     - M5
     - 171.52 to 181.40
     - ``pkt_in_data`` bit 0 first, then valid, last, ready
   * - ``pkt_out_*`` (35 pins, with ``pkt_out_ready``)
     - M7
     - 171.73 to 181.46
     - ``pkt_out_data`` bit 0 first, then valid, last, ready
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - M5, M7
     - 181.88 to 191.25
     - bit 0 at the west end
   * - ``mclk``, ``mrst_n``, ``sclk``, ``test_mode``, ``scan_en``,
       ``pcs_rx_valid``
     - M5
     - 192.40 to 200.70
     - in that order, west to east
   * - ``pcs_tx_data[99:0]``
     - M7
     - 202.45 to 371.73
     - bit 0 at the middle, rising to the east end

Symbol j is bits [8j+7:8j] of the SerDes buses and [2j+1:2j] of the PCS
buses, and each symbol has a slice of its half-edge of its own, so symbol 0
of each bus is at the west end of its half. The SerDes, which faces north,
sees every bus run from its left to its right. The PCS faces south and sees
the same order mirrored: ``pcs_rx_data`` bit 0 is at its right-hand end
and bit 99 next to the middle, ``pcs_tx_data`` bit 0 just left of the
middle and bit 99 at its left-hand end. A neighbour whose bits run the other
way must cross its wires over the full half-edge, so it should be built to
this order. Directions, widths and budgets are in *Ubrique-FTE interface*,
section Ports.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Relation
   * - ``rclk``
     - PHY CDR, recovered
     - 1.0625 GHz (941 ps) or 1.125 GHz (888 ps), by grade
     - main clock of the receive path, correlator and controller
   * - ``tclk``
     - PHY transmit PLL
     - the grade of ``rclk``
     - asynchronous to ``rclk`` (+-100 ppm)
   * - ``mclk``
     - port management
     - 312.5 MHz
     - asynchronous
   * - ``sclk``
     - test controller
     - 200 MHz
     - scan shift only

RCLK and TCLK of one lane run at the same grade. MCLK and SCLK, the
insertion and skew limits and the port budgets in picoseconds are the same
at both grades. No phase relation is assumed between any two clocks. Every
crossing is a handshake inside the block, so the chip needs no constraint
between them.
The insertion delay of RCLK is budgeted at 350 ps at most at SS. The Liberty
views carry that of the routed block as early and late clock tree paths,
with the block's derate, given below for a rising edge at zero slew. They
equal the earliest and latest arrival at the block's registers in its own
timing to within 0.1 ps. ``sclk`` has arcs only in the shift views.

.. list-table:: Insertion delay in the Liberty views (ps, run 040)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``rclk``
     - 229 to 305
     - 177 to 241
     - 148 to 209
   * - ``tclk``
     - 198 to 239
     - 154 to 186
     - 129 to 159
   * - ``mclk``
     - 232 to 271
     - 181 to 211
     - 152 to 179
   * - ``sclk`` (shift views)
     - 253 to 372
     - no view
     - 154 to 240

The trunks and gated regions behind these pins are described in
*Ubrique-FTE clocking*.

If the recovered clock stops, the transmit path and the packet port keep
running. Read-only registers hold their last values, and a bin read is
answered with code 2 after 2^20 MCLK cycles (about 3.4 ms). We recommend
holding ``rrst_n`` while the CDR is out of lock, because a recovered clock
that glitches can leave the receive state wrong. When ``rrst_n`` is
released, the configuration is sent again from MCLK, so the lane comes back
without a register write.

Port timing
-----------

The block's budgets count from the mean clock arrival at its port registers,
not from its clock pins, and the minimum delay on all ports is 0. The
Liberty views count from the clock pins, so the insertion delay is part of
each arc. The chip should therefore clock the SerDes and PCS registers that
face the block from a tree that reaches them about when the block's tree
reaches its own, taking the insertion delays above as that of a sink.

.. list-table:: Setup and hold over every bit (ps, zero slew, run 040)
   :header-rows: 1

   * - Ports
     - Clock
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``serdes_rx_data``
     - rclk
     - 25.7
     - 131.8
     - -36.7
     - 115.2
   * - ``pcs_tx_data``
     - tclk
     - 45.8
     - 139.8
     - -11.6
     - 115.0
   * - ``pkt_in_data``, ``pkt_in_valid``, ``pkt_in_last``, ``pkt_out_ready``
     - mclk
     - 867.4
     - 151.8
     - 408.1
     - 119.4

.. list-table:: Clock to output over every bit (ps, zero slew, no external load, run 040)
   :header-rows: 1

   * - Ports
     - Clock
     - SS earliest
     - SS latest
     - FF earliest
     - FF latest
   * - ``serdes_tx_data``
     - tclk
     - 329.2
     - 519.4
     - 197.0
     - 285.8
   * - ``pcs_rx_data``, ``pcs_rx_valid``
     - rclk
     - 328.6
     - 529.0
     - 202.6
     - 297.7
   * - ``pkt_out_data``, ``pkt_out_valid``, ``pkt_out_last``, ``pkt_in_ready``
     - mclk
     - 365.6
     - 571.6
     - 218.7
     - 312.4

Every arc of the views holds the block's on-chip variation derate (0.95
early, 1.05 late), so the chip sets no derate on the instance. The setup
and hold arcs of the inputs come with it from the model writer. It leaves
the derate out of the clock-to-output and clock tree arcs, and the flow
scales those by the same factors after writing them, which is exact because
no output path passes through a register file (whose derate is 0.90 and
1.10) and every delay along the path takes the same factor. With nothing
set on the instance, the worst setup and hold slack of the ports compared
in run 040 agree with the routed block's own timing to within 0.6 ps at
every corner.

The chip must drive each input at least as strongly as a
``BUFx2_ASAP7_75t_R`` and load each output with at most 4 fF, which is what
the block's constraints assume.

The register file ``fakeregfile_32x46`` has a typical timing view only,
derated by 10% at every corner. None of the port paths traced in run 035
passes through it. The minimum periods that the views give (926 ps for RCLK
at SS in run 040, above the 888 ps of the faster grade) come from the
block's internal paths, those into and out of the 16 macros among them, so
at SS and FF they are estimates. The chip must not run a clock faster than
its grade in the clock table, and the views that it reads must give a
minimum period no longer than that grade's period.

What the chip supplies
----------------------

* Each of ``rrst_n``, ``trst_n`` and ``mrst_n`` is asynchronous and active
  low, and must be held low for at least 16 ns with all clocks running.
  The resets can be asserted alone or together, in any order.
* The views carry setup arcs from the resets to the clocks (``rrst_n`` 554
  ps before RCLK at SS). They come from the block's bound of one cycle on
  its reset paths, which ignores clock latency, and not from a synchronous
  interface. A reset from a register on the same clock meets them. For a
  reset from an asynchronous source, the minimum length and the order
  above are what the block relies on.
* ``mrst_n`` clears ``pkt_in_ready`` from the assertion itself, through
  gates. The block's constraints take that path out of timing, and the
  functional views hold no arc for it. A chip that times the block from its
  netlist and parasitics must take it out too, and ``instance.sdc`` of the
  hand-off does so for every instance of ``fte`` in functional mode. The
  shift views keep the arc, because the shift constraints time it.
* In functional mode ``test_mode`` and ``scan_en`` are held at 0. The views
  carry no arcs for them.
* In scan shift both are 1 and ``sclk`` runs. The reset synchronizers are
  bypassed in test mode, so the reset pins then act directly. The shift
  views, at SS and FF, time every port against ``sclk`` as the block's
  ``shift`` constraints do (2.0 ns budgets at a 5 ns SCLK). At SS,
  ``scan_in`` may arrive up to 47 ps after the SCLK edge at the pin and
  must hold for 246 ps after it, and ``scan_out`` changes 425 to 647 ps
  after it. In the
  functional views the scan ports keep only their bound of one cycle.
* ``test_mode`` must change only while the clocks are stopped, because the
  multiplexer at each clock root is a plain AND-OR gate and can pass a short
  pulse when its select moves. All three resets must be asserted after
  leaving scan.

There are 16 scan chains, each inside one clock root's tree, between
``scan_in`` and ``scan_out``. The RTL drives ``scan_out`` low and the chains
are stitched in the layout, so only the hand-off netlist carries them.

Power and routing layers
------------------------

The supply pins, ``VDD`` and ``VSS``, are the block's top straps: 14 of each
on M8 running east to west across the core, and 15 of VDD and 16 of VSS on
M9 running north to south, all 1.6 um wide. Their pitch and offsets are in
*Ubrique-FTE floorplan*. Signals inside the block route on M1 to M7 only.
The abstract LEF obstructs M1 to M7 and the vias V1 to V7 over the whole
outline. It has no obstruction on M8 or M9, where it holds only the strap
shapes of ``VDD`` and ``VSS``, so the chip can route across the block
between the straps and join its grid to them (run 039).

The specification's limit on static IR drop is 3% per rail, with each of the
16 macros taken as 1.2 mW (19.2 mW in all). We measure it from sources on the
block's M8 and M9 straps down to its cells. The sign-off run of the block
(run 030) measured 19.2 mV (2.74%) on VDD and 18.1 mV (2.59%) on VSS, with
each macro at its Liberty power (4.46 mW at the workload) plus 1.2 mW,
5.66 mW in all.

The drops of a hierarchy add, so the chip's limit is shared out between its
grid and the block's. We assume that the chip holds the same 3% of 0.7 V
(21 mV) per rail from its bumps to every cell. The block then takes 91% of
that on VDD and 86% on VSS, and the chip's grid from its bumps to these
straps has 1.8 mV (0.26%) on VDD and 2.9 mV (0.41%) on VSS at the block's
load. The block's figure holds only if the chip feeds the straps along
their whole length, as the measurement assumes. A chip whose limit is
larger leaves its own grid the difference.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

A chip net can cross a lane only on M8 and M9. The free tracks there are
those of the block's own grid on each layer (pitch 0.08 um, first track at
0.116 um) whose centre lies inside the outline and that a wire of minimum
width (0.04 um) can take beside the straps. The straps are 1.6 um wide and
run the whole length of a crossing, and the spacing table of M8 and M9
asks for 1.0 um to a wire of that width once the parallel run exceeds
1.8 um. A track is therefore blocked when its centre lies within 1.02 um of
a strap edge.

Release 1.5 keeps M8 straps only in three bands (*Ubrique-FTE floorplan*,
Power grid): five pairs, each a VSS strap below a VDD strap, 1.0 um apart.

.. list-table:: Supply pins of release 1.5, in block coordinates (um)
   :header-rows: 1

   * - Layer
     - Net
     - Shapes
   * - M8, x = 0.54 to 372.6
     - VSS
     - y = 0.24 to 1.84, 27.24 to 28.84, 59.64 to 61.24, 65.04 to 66.64,
       70.44 to 72.04
   * - M8, x = 0.54 to 372.6
     - VDD
     - y = 2.84 to 4.44, 29.84 to 31.44, 62.24 to 63.84, 67.64 to 69.24,
       73.04 to 74.64
   * - M9, y = 0.531 to 75.609
     - VDD and VSS
     - 15 VDD and 16 VSS straps of 1.6 um, as in release 1.4: a pair over
       the middle of every macro pair and one midway between, VSS to the
       west, and one more VSS strap at the east edge

.. list-table:: Free tracks over the block
   :header-rows: 1

   * - Layer
     - Direction
     - Tracks inside the outline
     - Free in release 1.4 (run 039)
     - Free in release 1.5 (run 065)
     - In bands of 16 or more, release 1.5
   * - M8
     - east to west, along the lane row
     - 951
     - 6
     - 593
     - 587, in two bands
   * - M9
     - north to south, across the lane
     - 4,663
     - 3,448
     - 3,448
     - 3,438, in 16 bands

* The two M8 bands run from y = 5.476 to 26.196 um (260 tracks) and from
  y = 32.516 to 58.596 um (327 tracks). A chip bus along the row of lanes
  takes its tracks there, at least 1.0 um from every strap. The six tracks
  at the north edge, y = 75.716 to 76.116 um, remain but form no band.
* The chip feeds each lane on its M9 pins, as before, and keeps its own M8
  off the strap bands over every lane. Its M8 supply straps along the row,
  if it has any, can stand on the same slots and join the block's M8 pins
  at the lanes' abutting edges, since the pins run from x = 0.54 to
  372.6 um.
* On M9 the straps come in VDD and VSS pairs 1.0 um apart, with no track
  between them. The free tracks lie in 17 bands: 247 at the west edge,
  212 or 213 between each two pairs, and 10 at the east edge.

V7 is obstructed as well, because a chip via from M8 down to M7 would land
on the block's M7. The block's own V7 arrays under its M8 straps are then
safe from chip cuts. V8 is left open. The block's V8 arrays lie inside its
strap crossings, 0.039 um in from the strap edges, and a chip cut sits on
chip metal that keeps 0.04 um from the straps, so the cuts stay at least
0.079 um apart against a V8 spacing of 0.057 um. The layout has no M8 or
M9 metal beyond the strap shapes, so no obstruction is needed on either
layer. The writer of the LEF compares the M8 and M9 metal of the GDS with
the strap shapes and obstructs any rest where it lies, and in run 039 it
found none.

The target of release 1.5 is at least 476 of the 951 M8 tracks free in
bands of at least 16 adjacent free tracks, and at least half of the M9
tracks free, counted the same way.

``make check-abstract`` counts the free tracks of the LEF as above, with
obstructions on M8 and M9 taken like strap shapes, lists every band with
its count, and fails below either target. It then reads the LEF back at a
top die of 389.14 x 100.14 um with ``fte`` placed once at (8, 12) um. A
chip bus of 32 nets runs from pins in the west margin to pins in the east
margin on adjacent free tracks of the M8 bands, and eight nets run from
the south to the north edge with pins on M7, so they must climb to M9 to
cross. The margins north and south stand for the neighbours and are
blocked on M6 and M8, 0.04 um from the block's edges and at the wide-metal
spacing from its M8 straps, so no net can go round the block. The top's
grid carries every supply shape of the LEF out to straps in the margins,
M8 shapes west and east and M9 shapes north and south, and joins them
there by via arrays outside the outline. It takes the shapes from the
LEF, so it follows the supply pins wherever the grid of a release puts
them. The check is described in full in *Ubrique-FTE checks*.

On the abstract of release 1.4 (run 059's hand-off) the check counts 6
free M8 tracks, none in a band, and 3,438 free M9 tracks in 16 bands
(target 2,332), so it fails on the M8 count and on a bus without band
tracks. The router routes the six bus nets that fit on the free tracks,
the eight north-south nets and the four nets below with no marker, and the
grid check passes. In run 039, with one net on each free M8 track, a
seventh west-east net on the next track (y = 75.636 um) could not be
routed.

On the abstracts of runs 064 and 065, which share the M8 and M9 straps of
release 1.5, the check counts 587 free M8 tracks in two bands and 3,438
free M9 tracks in 16 bands. The router routes the 32 bus nets on adjacent
tracks of the north band (y = 44.276 to 46.756 um), the eight north-south
nets and the four nets to edge pins with no marker in its detailed route
or its DRC check, and the top's grid joins every supply shape of the LEF.

Four more nets run from the die edge to a signal pin of the block, one on
M5 and one on M7 at each long edge, and the router reached each pin on its
own layer from outside the outline, with no marker. That needs the top's
M5 and M7 tracks to be the block's own, shifted to its origin. With the
top's default tracks the router found no access point to the pins, so the
chip must place the block with its M5 and M7 tracks on the chip's.

Hand-off views
--------------

``make handoff`` builds the views from the routed database into
``build/handoff/``. They are built files and are not kept in the
repository. ``make check-handoff`` reads them back: each view's LEF and
Liberty in a session of its own at a top that instantiates ``fte`` once,
the GDS in KLayout, and the routed block's own port timing in the same
mode beside them. It does so once at 941 ps and once at 888 ps, each time
with that rate's functional constraints from the hand-off.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the routed layout, top cell ``fte``, bounding box the outline
   * - LEF
     - outline, 1,112 signal pins, supply pins on M8 and M9, obstructions
       on M1 to M7 and V1 to V7
   * - Liberty
     - timing model of ``func`` mode at the slow, typical and fast corners
       (``fte_SS.lib`` and so on), and of ``shift`` mode at the slow and
       fast corners (``fte_shift_SS.lib``, ``fte_shift_FF.lib``), each with
       the block's derate
   * - Netlist
     - the routed Verilog netlist with scan chains, macros as instances
   * - SPEF
     - parasitics of the routed layout; the kit has one set of extraction
       rules, which serves every corner
   * - SDC
     - the block's functional constraints once for each grade
       (``func_941.sdc``, ``func_888.sdc``), ``shift.sdc``, ``common.sdc``,
       which both modes read, and ``instance.sdc``, the exceptions that the
       chip sets on each instance

Every view but the functional constraints serves both grades. A chip
whose lane runs at 1.0625 GHz reads ``func_941.sdc``, and one at 1.125 GHz
reads ``func_888.sdc``. Each is written by ``make handoff`` from the
block's ``constraints/func.sdc`` with the period written in, so the chip
needs no ``LINE_PERIOD``, and the build stops if the period line is not
found. ``shift.sdc`` and ``instance.sdc`` hold no period.

The timing views are written once, at the period that the build sets
(888 ps where none is given). A timing model holds the delays and checks
of the block's arcs, which the clock period does not change. Functional
views written from release 1.5's layout at 941 ps and at 888 ps differed
only in the last digit of their minimum period arcs, but that comparison
is not kept as a run. The Liberty files, LEF, netlist, parasitics and GDS
are therefore the same for both grades, and only the constraints that the
chip times them with differ.

Note the following about the views:

* The kit's ``fakeregfile_32x46`` has no layout, so the GDS holds its 16
  instances as empty cells.
* ``fte_occupied.lef`` is the abstract as the router writes it, with M1 to
  M9 obstructed over the whole outline. It stays beside the views as the
  bad case of ``make test-check-abstract`` and is not meant for the chip.
* Each Liberty view is written in a session with only that corner and mode
  loaded, because with several corners loaded the fast view takes the slow
  corner's clock-to-output and hides hold misses at the chip.
* The README of the repository states whether the block is signed off and
  lists the targets that are still pending.

Releases
--------

Release 1.1 changes the views that the chip receives and the tests, not the
RTL, the block's constraints or the layout:

- Every arc of the Liberty views holds the block's derate, and the chip
  sets nothing on the instance (run 040).
- The functional views hold no arc for the false path from ``mrst_n`` to
  ``pkt_in_ready``, and ``instance.sdc`` gives the chip the exception for
  flat timing.
- Shift views at SS and FF (``fte_shift_SS.lib``, ``fte_shift_FF.lib``).
- The abstract LEF leaves M8 and M9 to the chip apart from the supply
  straps, with 6 free M8 and 3,448 free M9 tracks over the lane (run 039).
- The bench test ``ltap_pair`` kills mutant 109 (run 038), and the tests
  ``empty_slots`` and ``apply`` report the ``LSLOT`` deviation of run 041.

Release 1.2 is the first change of function after release, made as a
block's owner makes one on a routed block:

- ECO 1 makes an empty local slot read 0 in ``LSLOT`` (runs 041 and 043).
  In that commit the RTL of 1.1 stayed in ``rtl/``, and the patch, which
  ``make`` applied to a copy, lay in ``eco/``.
- The layout is that of 1.1 with 69 gates added at free sites and 138 nets
  routed again. Ports, pins, outline, clock tree, placement and the M8 and
  M9 grid are unchanged, so the abstract LEF and the chip's floorplan stay
  valid.
- The hand-off views, the sign-off (``signoff/fte_eco1.toml``) and the own
  checks were those of ECO 1, and ``signoff/fte.toml`` signed off the base.

Release 1.3 is a drop-in for release 1.2 at the chip:

- The outline, the pins and their order, the macro places and the supply
  grid are those of 1.2, and the PIN sections of the abstract LEF equal
  those of 1.2 (runs 050 and 052).
- The layout is new, so the timing views, the netlist, the parasitics and
  the GDS are new, and the power at the workload falls from 140.87 to
  136.70 mW.
- ECO 1's function is in the RTL, and the stage, patch and sign-off
  configuration of the ECO are gone.
- A first cut, commit 4aefc1e (run 050), was replaced by commit cd367e1
  (run 052) before the chip took it.

Release 1.4 is a drop-in for releases 1.2 and 1.3 at the chip:

- The outline, the pins and their order, the macro places and the supply
  grid are unchanged, and the PIN sections of the abstract LEF equal those
  of 1.2 and 1.3 (run 059).
- The function at the ports is that of 1.3. Twenty local clock gates open
  only when their registers' sources have loaded, and alternate stages of
  the histories and of one canceler pipeline store the complement of their
  value. The changed units are proved against 1.3 with the new gates taken
  out, but the gates and the strobes that open them are not proved, and
  the testbench alone stands for them (*Ubrique-FTE checks*, Gate
  proofs).
- The layout is new, so the timing views, the netlist, the parasitics and
  the GDS are new. The power at the workload falls from 136.70 to
  134.66 mW and the standard-cell area from 14,470.5 to 14,223.5 um2.
- Hold slack inside the block is thinner than in 1.3 (+4.3 ps against
  +9.7 ps at sign-off), since hold repair now pads only the ends that miss
  its margin (run 058). The Liberty views carry the block's own hold
  times as before.

Release 1.5 keeps the signal pins of releases 1.2 to 1.4 and changes the
supply pins:

- The outline, the signal pins and their order and the macro places are
  unchanged, and the signal PIN sections of the abstract LEF equal those of
  1.2, 1.3 and 1.4 (run 066). The function at the ports is that of 1.4.
- The M8 supply straps stand in three bands, at the south edge, at
  y = 27.24 to 31.44 um and over the register file row, so the VDD and VSS
  pins on M8 change. The M9 pins are those of 1.4. The chip keeps its M8
  off the strap bands and may route buses along the row on 587 M8 tracks
  in two bands (Routing over the block).
- Three M6 pairs across the register file row carry the register files'
  current, and the static drop falls from 2.72% to 1.09% on VDD at the
  same load.
- The layout is new, so the timing views, the netlist, the parasitics and
  the GDS are new. The power at the workload is 135.10 mW (134.66 in
  1.4) and the standard-cell area 14,238.4 um2.
- Hold slack inside the block is +1.7 ps at sign-off, at ``scan_in[0]`` in
  shift at FF. The Liberty views carry the block's own hold times as
  before.
- The gates opened by a source's load are now proved from reset by the
  property checker (*Ubrique-FTE checks*, Gate proofs).

Release 1.6 is a drop-in for release 1.5 and adds the 1.125 GHz grade:

- The outline, the signal and supply pins, the macro places and the supply
  grid are those of 1.5. The signal PIN sections of the abstract LEF equal
  those of 1.2 to 1.5 and the supply PIN sections those of 1.5 (run 073).
  The function at the ports is that of 1.5.
- The layout is built against 888 ps and signs off at both grades. The
  chip reads ``func_941.sdc`` for a lane at 1.0625 GHz and ``func_888.sdc``
  for one at 1.125 GHz, with the same timing views.
- The layout is new, so the timing views, the netlist, the parasitics and
  the GDS are new. The power at the workload is 135.74 mW at 1.0625 GHz
  (135.10 in 1.5) and 140.82 mW at 1.125 GHz, and the standard-cell area
  14,259.7 um2.
- Hold slack inside the block is +7.3 ps at sign-off, and the scan inputs
  hold at least +15.7 ps in shift at FF, since each now has a buffer at its
  pin. RCLK's insertion is 344.1 ps and its skew 74.9 ps at SS, against
  327.4 and 57.3 ps in 1.5, which the chip's clock balance at the facing
  PCS and SerDes registers should take up (Port timing).

Release 1.7 keeps the pins of release 1.6 and mends four faults at the
ports:

- A STATUS read whose header cuts short the payload of the packet before
  it counts that drop (*Ubrique-FTE interface*, Parsing).
- A ``LEVEL`` write takes effect for a word's slicing and for its error
  together, so ``MEAN`` is M(E) with one A for each word.
- The ranking pass estimates a local slot's echo with the cancellation
  that the slot gave during the epoch (Q_k in the specification, Ranking
  pass), so a slot that cancels an echo well above TH is no longer freed.
  Searches therefore place and keep slots differently from 1.6 wherever
  the coefficient at the pass's first word differed from what the slot
  applied.
- Each handshake end takes its resets through a flop of its own clock, so
  no reset's assertion reaches an image gate between edges. An image is
  cleared one edge later than the other registers of its domain, well
  inside the minimum reset of 16 ns.

The outline, the signal and supply pins, the macro places and the supply
grid are those of 1.6, and the layout is new, so the timing views, the
netlist, the parasitics and the GDS are new (run 076):

- The power at the workload is 140.10 mW at 1.125 GHz (140.82 in 1.6),
  and 135.05 mW at 1.0625 GHz (135.74 in 1.6). The standard-cell area is 14,356 um2, 96 um2
  more than in 1.6, of which 62.6 um2 come from the mends at synthesis.
- Setup slack is +20.8 ps at 888 ps and +73.8 ps at 941 ps, and hold
  slack +6.8 ps at FF. RCLK's
  insertion is 337.5 ps and its skew 61.9 ps at SS, against 344.1 and
  74.9 ps in 1.6.
- The hand-off views of this layout were written and read back at both
  rates (run 077). The 1.125 GHz grade is signed off with the release
  bars; at 1.0625 GHz the sign-off ends OPEN on the power and cell-area
  goals (README, Status).
