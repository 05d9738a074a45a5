035 Hand-off views read back
============================

The views that ``make handoff`` wrote from the layout of run 030 (GDS,
abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each
mode) had only been written, never read. This run reads them back as a chip
would, with the new ``make check-handoff`` on commit 741aae8 and again,
with the same figures, on d53534a, against the routed DEF of run 030, at
two router threads:

.. code-block:: text

   make check-handoff CHECK_HANDOFF=<views of run 030> CHECK_HANDOFF_DEF=<be/eco/fte.def of run 030>

Each corner gets a router session of its own, which reads the LEF and that
corner's Liberty at a top that instantiates ``fte`` once, and a second one,
which times the routed block on its DEF, the hand-off SPEF and the
functional constraints without the driving cell, as the views were written.
KLayout's Python module reads the GDS. The whole check took 21 s.

Pins, outline and GDS
---------------------

Everything agreed at all three corners:

.. code-block:: text

   DEF: die 373.14 x 76.14 um, 1114 pins
   serdes_rx_data    400 bits  south  x   0.780 to 184.860 um  bit 0 at x 0.780  ascending west to east
   serdes_tx_data    400 bits  south  x 188.412 to 372.348 um  bit 0 at x 188.412  ascending west to east
   pcs_rx_data       100 bits  north  x   1.404 to 170.700 um  bit 0 at x 1.404  ascending west to east
   pcs_tx_data       100 bits  north  x 202.448 to 371.728 um  bit 0 at x 202.448  ascending west to east
   SS: LEF macro 373.14 x 76.14 um, 1114 LEF pins, 1114 Liberty pins, 0 mismatches
   TT: LEF macro 373.14 x 76.14 um, 1114 LEF pins, 1114 Liberty pins, 0 mismatches
   FF: LEF macro 373.14 x 76.14 um, 1114 LEF pins, 1114 Liberty pins, 0 mismatches
   GDS top cells: fte
   GDS bounding box: (0.000, 0.000) to (373.140, 76.140) um
   HANDOFF CHECK PASS

Every LEF pin has the name, direction, layer, die edge and exact shapes of
its DEF pin, the supply pins included, and every LEF pin has a Liberty pin
and the reverse. The LEF obstructs M1 to M9 over the whole outline, not M1
to M7 as the integration notes said, because the abstract covers every layer
that the block uses and the supply straps use M8 and M9. The SPEF leaves
133 drivers without parasitics. All are outputs of full adders (131
``CON`` and 2 ``SN``) that are unconnected or drive no load in the netlist,
which the check requires of each.

Port timing against the block
-----------------------------

The check compares the worst setup and hold slack of 21 ports, a few from
each interface set, through the view at the top and in the routed block,
under the same budgets. Input arcs (SerDes receive, PCS transmit, packet
inputs) agree within 0.01 ps at every corner. Output arcs do not:

.. list-table:: Output slack at SS (ps)
   :header-rows: 1

   * - Port
     - Check
     - View as written
     - View, block's derate on the instance
     - Routed block
   * - ``serdes_tx_data[0]``
     - setup
     - 48.2
     - 24.1
     - 24.2
   * - ``serdes_tx_data[0]``
     - hold
     - 444.4
     - 421.8
     - 421.9
   * - ``pcs_rx_data[99]``
     - setup
     - -59.9
     - -84.9
     - -84.4
   * - ``pkt_in_ready``
     - setup
     - 1082.3
     - 1058.0
     - 1058.3

The views give 18.5 to 24.5 ps too much slack at SS, 13.9 to 18.0 at TT and
11.2 to 14.4 at FF, at setup and hold alike. The cause is the on-chip
variation derate of the block's constraints (0.95 early, 1.05 late): the
model writer keeps it in the setup and hold arcs of the inputs but leaves
it out of the clock-to-output arcs. With the same derate set on the
instance at the top, every output agrees within 0.61 ps, and the check now
compares outputs that way. The integration notes tell the chip to set it.

The negative figures above are not failures of the block. In both sessions
the port delays count from the clock edge at the pin, whereas the block's
budgets count from the mean clock arrival at its port registers, a few
hundred picoseconds later (the views give 241 to 291 ps of RCLK insertion at
SS). The Liberty figures carry the insertion delay
in the same way: ``serdes_rx_data`` needs up to 131.8 ps of hold after the
RCLK edge at the pin at SS, and ``pcs_rx_data`` changes up to 503.8 ps
after it.

Resets and scan ports are not compared. The block bounds them by a maximum
delay of one period that ignores clock latency, and the views turn that
bound into setup arcs against the clocks, so the two figures measure
different things (``rrst_n`` 386.8 ps through the view, 709.0 in the block
at SS). The router warned, when it wrote the views, that it leaves out
path exceptions with ``-through`` or ``-to``. One such exception is the
false path from ``mrst_n`` to ``pkt_in_ready``, so the views carry a
combinational arc there (about 200 to 240 ps at SS), which the block does
not time. The mode pins are held by case analysis and are timed
on neither side. The views hold ``func`` only: ``sclk`` has no arcs, so
scan shift cannot be timed at the chip from them.

Clock insertion in the Liberty views (rising edge, zero slew):

.. code-block:: text

   SS: rclk  insertion 241.2 to 290.8 ps, minimum period 926.4 ps
   SS: tclk  insertion 208.7 to 227.3 ps, minimum period 928.5 ps
   SS: mclk  insertion 243.9 to 257.7 ps, minimum period 1207.7 ps
   TT: rclk  insertion 186.1 to 229.9 ps    FF: rclk  insertion 155.3 to 199.4 ps
   TT: tclk  insertion 161.6 to 176.9 ps    FF: tclk  insertion 136.1 to 151.5 ps
   TT: mclk  insertion 190.0 to 200.9 ps    FF: mclk  insertion 160.2 to 170.2 ps

The register file has a typical view only, derated by 10% at every corner.
None of the 21 traced port paths passes through a macro, so the compared
figures do not rest on it. The minimum periods and every internal path that
meets a macro are estimates at SS and FF.

Bad inputs
----------

``make test-check-handoff`` makes four bad copies of the views, and the
check failed on each with its fault named (27 s in all):

.. code-block:: text

   handoff_bad_lef: fail as expected: FAIL SS: pcs_tx_data[5] is on side ['south'] in the LEF, ['north'] in the DEF
   handoff_no_typical: fail as expected: FAIL view build/checks/handoff_cases/no_typical/fte_TT.lib is missing or empty
   handoff_short_spef: fail as expected: FAIL TT: drivers with loads but no parasitics, such as ['mclk', 'mrst_n', 'pcs_tx_data[0]']
   handoff_swapped_corner: fail as expected: FAIL SS: build/checks/handoff_cases/swapped_corner/fte_SS.lib holds library fte_FF, not fte_SS

The LEF case also reports ``DEF pin scan_en is missing from the LEF`` and
``Liberty pin scan_en has no LEF pin``, and the swapped case reports the
port slacks that no longer match the block. The cases need the routed views,
so they are not in ``make check-cases``, which CI runs without a layout.

Not checked
-----------

- The hand-off netlist and SDC files are checked for presence only. The
  netlist serves the parasitics check, and it was not compared with the
  DEF.
- The GDS was read for its top cell and bounding box, not for layers, pin
  labels or the empty macro cells.
- No chip grid was joined to the supply straps under the M8 and M9
  obstruction, and the IR share in the integration notes rests on an
  assumed chip limit of 3% per rail.
- Port figures were compared for 21 ports. Those listed for every bit come
  from the Liberty tables alone.
- The views were not rewritten. Setting the derate in the session that
  writes them, or stating it in the view, was left to the flow.
