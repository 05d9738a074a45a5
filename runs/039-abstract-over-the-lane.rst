039 Abstract for routing over the lane
======================================

The chip places 512 lanes in a row, abutting on their short edges, so a
chip net that runs along the row can only cross a lane on top of it. The
abstract of release 1.0 came from the router's abstract writer with the
occupied layers bloated, and it obstructed M1 to M9 over the whole outline.
The chip could then route nothing over the block, and it had no via
obstruction at all, so nothing kept a chip cut off the block's M1 to M7.

The hand-off stage now writes that abstract as ``fte_occupied.lef`` and
rewrites its obstructions into ``fte.lef``: M1 to M7 and V1 to V7 over the
whole outline, nothing on M8 or M9. The pins are kept as written, so the
supply pins still carry every M8 and M9 strap of the DEF's special pins.
The writer compares the M8 and M9 metal of the GDS with those strap shapes
and would obstruct any metal outside them. It found none:

.. code-block:: text

   M8: 28 metal shapes in the layout, 28 supply pin shapes, 0 shapes outside them
   M9: 31 metal shapes in the layout, 31 supply pin shapes, 0 shapes outside them
   wrote build/handoff/fte.lef: M1, M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6, V7 obstructed over 373.14 x 76.14 um, 0 obstructions on M8 and M9

The new ``make check-abstract`` reads the LEF in KLayout and in a router
session at a one-instance top, counts the free tracks and routes the top
(*Project checks*, section Abstract at a top). We ran the hand-off on
commit d81dcf5 and the checks again on 6af6aee, which adds the nets to edge
pins, with the layout of run 030 in the build folder and two router threads
for the checks:

.. code-block:: text

   make handoff THREADS=4
   make check-handoff
   make test-check-abstract
   make test-check-handoff

.. list-table:: Before and after
   :header-rows: 1

   * - Abstract
     - Release 1.0
     - Run 039
   * - Metal obstructed over the outline
     - M1 to M9
     - M1 to M7
   * - Vias obstructed over the outline
     - none
     - V1 to V7
   * - Tracks over the block open to the chip
     - none
     - 6 on M8, 3,448 on M9
   * - ``make check-abstract``
     - fails: obstructions on M8 and M9, global route stops
     - passes: 18 nets, 0 markers, grid joined

Free tracks
-----------

.. code-block:: text

   layer direction   pitch crossing straps spacing blocked  free
   M8    horizontal  0.080      951     28   1.000     945     6
   M9    vertical    0.080     4663     31   1.000    1215  3448
   M8: 1 bands of free tracks, 75.716 to 76.116 (6)
   M9: 17 bands of free tracks, 0.116 to 19.796 (247), 26.116 to 43.076 (213), 49.396 to 66.356 (213), ...

The M8 figure is the finding of this run. The straps are 1.6 um wide at a
pitch of 2.7 um, and the M8 spacing table asks for 1.0 um to a wire of that
width along any run over 1.8 um. The gaps between straps are 1.0 and
1.2 um, so a signal wire fits in none of them, and the six free tracks all
lie above the northmost strap, within 0.5 um of the north edge. Every chip
net along the lane row must share those six tracks. *Ubrique-FTE
integration notes*, section Routing over the block, gives the derivation
and what it means for the chip.

Routed top
----------

.. code-block:: text

   Top: die 389.14 x 100.14 um, fte at (8.0, 12.0), 6 nets west to east on M8 pins, 8 north to south on M7 pins, 4 to edge pins of the block
     along_0    pins on M8,   1 pieces,   388.9 um, over the block on ['M8']
     across_0   pins on M7,  11 pieces,   100.6 um, over the block on ['M9']
     pin_north_M5 to pcs_rx_data[54] on M5, 1 pieces, 12.0 um
     pin_north_M7 to pcs_tx_data[45] on M7, 1 pieces, 12.0 um
     pin_south_M5 to serdes_rx_data[201] on M5, 1 pieces, 12.0 um
     pin_south_M7 to trst_n on M7, 1 pieces, 12.0 um
   detailed route: 0 markers
   DRC check: 0 markers
   top grid VDD: pass
   top grid VSS: pass
   ABSTRACT CHECK PASS

The first tries found that the top had to be shaped before the check meant
anything:

- With open margins north and south, the router took most of the west-east
  nets, wholly or in part, round the block just outside its north edge on
  M6 and M8. The margins are now blocked on M6 and M8 as the neighbours
  would be, with a window at each north-south net.
- Blockages drawn at the block's edge took the outermost free track, since
  a wide blockage asks for 1.0 um of spacing like a strap. The blockages
  now stand 0.04 um off the block's edges and have the minimum M8 width as
  their spacing width. The outermost track is then used, but only because
  the neighbour keeps its metal back, as the integration notes say.
- The margin straps of the top grid shorted to those blockages in the
  router's DRC check (36 markers), which its route report had left out.
  The blockages now leave the straps 1.0 um of room.
- Two nets to edge pins of the block (``pcs_rx_data[10]`` on M5 and
  ``pcs_tx_data[50]`` on M7) stopped the router at once: no access point to
  either pin, which lie off the top's default M5 and M7 tracks. With the
  block's own tracks shifted to its origin, both routed straight down to
  their pins. The check now sets those tracks and routes four such nets.

Four trials were run by hand on the same top, outside the check:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - A seventh west-east net, on the blocked track at y = 75.636 um
     - global routing fails, 6 tracks counted for 7 nets
   * - One M9 net on each of the 3,448 free M9 tracks
     - global routing fails on congestion. With congestion allowed, 21,610
       markers, most where the pins crowd the die edges, so the full count
       was not shown
   * - One M9 net on the first and last free track of each of the 17 bands
     - global routing counts the gcells at the strap edges as full. With
       congestion allowed, routed with 0 markers, 32 nets straight on their
       track, 2 moved one track inwards over the block
   * - The top's M9 VDD straps moved 3 um east, off the block's straps
     - 0 DRC markers, and the grid check fails on VDD with the block's VDD
       pin unconnected

The last trial is why the check runs the grid check: the DRC alone does
not see a grid that misses the block.

Bad inputs
----------

.. code-block:: text

   abstract_whole_outline: fail as expected: FAIL KLayout reads obstructions on ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8', 'M9', 'LVTN', ...]
   abstract_no_m7: fail as expected: FAIL KLayout reads obstructions on ['M1', 'V1', 'M2', 'V2', 'M3', 'V3', 'M4', 'V4', 'M5', 'V5', 'M6', 'V6', 'V7', 'LVTN', ...]
   abstract_missing: fail as expected: FAIL build/checks/abstract_cases/missing.lef is missing or empty

The target also requires the faults that the router session names. For the
1.0 LEF these are ``OBS on M8 over 28410.9 um2`` and the same on M9, with
V1 to V7 unobstructed, and a global route that stops because no track
leads the 8 north-south nets into the block. Without the M7 obstruction the
check reads ``M7 is not obstructed over the outline``, and the north-south
nets run straight on M7 over the block, each named
(``net across_0 runs on ['M7'] over the block``).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - ``make handoff THREADS=4``
     - views written, LEF rewritten
     - 52.8 s
   * - ``make check-handoff``
     - ABSTRACT CHECK PASS (0.8 s alone), HANDOFF CHECK PASS
     - 29.4 s
   * - ``make test-check-abstract``
     - three cases fail as expected
     - 2.6 s
   * - ``make test-check-handoff``
     - four cases fail as expected, on the new LEF
     - 39.8 s

Not checked
-----------

- The router checked the top against the abstract only. No chip GDS was
  merged with the block's GDS and checked, so the V8 spacing argument of
  the integration notes rests on the via sizes of the DEF.
- Chip wires were routed to four edge pins only, one a layer and edge.
- The IR drop of a chip grid joined this way was not computed.
- The M9 figure was shown at the band edges, not with every track filled.
