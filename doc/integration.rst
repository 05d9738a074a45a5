Ubrique-FTE integration notes
=============================

``fte`` is the echo equalizer of one lane, hardened as one flat block in
ASAP7. It is a 5:1 strip whose long edges face the SerDes lane (south) and
the PCS (north). Its length is the lane pitch, and its short edges abut the
adjacent lanes. The outline is frozen at RTL freeze and given in
*Ubrique-FTE floorplan*.

Pins and edges
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - SerDes (south)
     - ``serdes_rx_data`` and ``serdes_tx_data`` in symbol order along the
       length, with ``rclk``, ``tclk``, ``rrst_n`` and ``trst_n`` at the
       middle
     - 804
   * - PCS (north)
     - ``pcs_rx_data``, ``pcs_rx_valid``, ``pcs_tx_data``, both packet
       streams and the scan ports, with ``mclk``, ``mrst_n``, ``sclk``,
       ``test_mode`` and ``scan_en`` at the middle
     - 308
   * - West and east
     - none
     - 0

Signal pins are on M5 and M7. Directions, widths, clocks and budgets are in
*Ubrique-FTE interface*, section Ports. Nothing in the block connects to the
neighbouring lanes across the short edges.

Port budgets count from the mean clock arrival at the block's port
registers, not from its clock pins, and the minimum delay on all ports is
0. The chip must drive each input at least as strongly as a
``BUFx2_ASAP7_75t_R`` and load each output with at most 4 fF, which is what
the block's constraints assume.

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
     - 1.0625 GHz
     - main clock of the receive path, correlator and controller
   * - ``tclk``
     - PHY transmit PLL
     - 1.0625 GHz
     - asynchronous to ``rclk`` (+-100 ppm)
   * - ``mclk``
     - port management
     - 312.5 MHz
     - asynchronous
   * - ``sclk``
     - test controller
     - 200 MHz
     - scan shift only

No phase relation is assumed between any two clocks. Every crossing is a
handshake inside the block, so the chip needs no constraint between them. The
insertion delay of ``rclk`` and ``tclk`` is budgeted at 350 ps at most at SS,
and the Liberty views carry the figure of the routed block. The trunks and
gated regions behind these pins are described in *Ubrique-FTE clocking*.

If the recovered clock stops, the transmit path and the packet port keep
running. Read-only registers hold their last values, and a bin read is
answered with code 2 after 2^20 MCLK cycles (about 3.4 ms). We recommend
holding ``rrst_n`` while the CDR is out of lock, because a recovered clock
that glitches can leave the receive state wrong. When ``rrst_n`` is
released, the configuration is sent again from MCLK, so the lane comes back
without a register write.

What the chip supplies
----------------------

* Each of ``rrst_n``, ``trst_n`` and ``mrst_n`` is asynchronous and active
  low, and must be held low for at least 16 ns with all clocks running. The
  resets can be asserted alone or together, in any order.
* In functional mode ``test_mode`` and ``scan_en`` are held at 0.
* In scan shift both are 1 and ``sclk`` runs. The reset synchronizers are
  bypassed in test mode, so the reset pins then act directly.
* ``test_mode`` must change only while the clocks are stopped, because the
  multiplexer at each clock root is a plain AND-OR gate and can pass a short
  pulse when its select moves. All three resets must be asserted after
  leaving scan.

There are 16 scan chains, each inside one clock root's tree, between
``scan_in`` and ``scan_out``. The RTL drives ``scan_out`` low and the chains
are stitched in the layout, so only the hand-off netlist carries them.

Power and routing layers
------------------------

The supply pins, ``VDD`` and ``VSS``, are the block's top straps on M8 and
M9. The chip feeds them from its bumps or its grid. Their pitch and
offsets are in *Ubrique-FTE floorplan*. Signals inside the block route on M1
to M7 only, and the LEF obstructs those layers over the whole outline.

The specification's limit on static IR drop is 3% per rail, with each of the
16 macros taken as 1.2 mW (19.2 mW in all). We measure it from sources on the
block's M8 and M9 straps down to its cells. As the requirements note, the drop
limit of a hierarchy is shared out between its levels, because the drops add.
The drop of the chip's grid from its bumps to these pins must fit into what
the chip's limit leaves after the block's measured drop. The sign-off run of
the block (run 030) measured 19.2 mV (2.74%) on VDD and 18.1 mV (2.59%) on
VSS, with each macro at its Liberty power plus 1.2 mW (4.46 mW at the
workload), so the chip's grid has about 0.26% of the supply left on VDD
under that load.

Hand-off views
--------------

``make handoff`` builds the views from the routed database into
``build/handoff/``. They are built files and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the routed layout
   * - LEF
     - outline, signal pins, supply pins on M8 and M9, obstructions on M1
       to M7
   * - Liberty
     - timing model at the slow, typical and fast corners
   * - Netlist
     - the routed Verilog netlist with scan chains, macros as instances
   * - SPEF
     - parasitics of the routed layout; the kit has one set of extraction
       rules, which serves every corner
   * - SDC
     - the block's constraints for ``func`` and for ``shift``

Note the following about the views:

* The kit's ``fakeregfile_32x46`` has no layout, so the GDS holds its 16
  instances as empty cells.
* The macro has a typical timing view only, derated by 10% at all corners.
  Timing through the macros in the Liberty views is an estimate.
* Each Liberty view is written in a session with only that corner loaded,
  because with several corners loaded the fast view takes the slow corner's
  clock-to-output and hides hold misses at the chip.
* The README of the repository states whether the block is signed off and
  lists the targets that are still pending.
