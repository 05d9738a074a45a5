002 Bands as placement regions
==============================

We tried to hold the plan's bands (transmit, receive, correlator from south
to north) by one placement region per band across the whole length, with
the registers of each band's units as its group.

.. code-block:: text

   [INFO GPL-9040] Regions that hold cells are closed to all others, whatever
   their type: cells of no region, buffers of ports and clock trees among
   them, need rows outside.
   [ERROR GPL-0303] Region top-level has no free row area for its instances.

The placer treats every region as a fence. Only registers carry their
unit's name in the flat netlist, so the logic between them, the port
buffers and later the clock and repair buffers would all need rows outside
the bands, and the bands covered the core. Regions cannot serve as soft
guidance here, and the flow uses none.
