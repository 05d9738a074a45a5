048 Attempt 2: sizing and threshold recovery after the tree
===========================================================

On the netlist and placement of run 047, the tree stage gave all setup
slack beyond 20 ps to smaller cells and slower flavours, right after its
setup repair (``repair_timing -recover_power 100 -setup_margin 20``). The
router took the whole step back:

.. code-block:: text

   [INFO RSZ-9930] The repair is taken back (WNS 21.755, TNS 0.0, area +0.0%): it saved no area, or it cost slack.

The step changed no cell. Its setup repair before it had already sized
42,432 cells, 33,652 of them by flavour, and the worst setup slack at that
point (21.8 ps) left nearly nothing above the margin. The design area after
the last stage was 16,636 um2 against 16,611 um2 without the step, and the
SLVT share 13.97% against 12.94%, from the different start of the later
repairs. The run stopped at GDS, and no sign-off ran on it. The step is
not kept.
