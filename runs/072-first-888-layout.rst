072 The layout of release 1.6
=============================

Run 071's settings (synthesis at 941 ps, a placement slew margin of 20 ps,
no sizing to a larger outline) went into the flow with run 068's buffers
at the pins of inputs that had none. Nineteen inputs got one: the 16
``scan_in`` ports, ``mrst_n``, ``trst_n`` and ``test_mode``, whose only
loads were repair buffers of the placement stage. The layout was built
from synthesis to the ECO stage at 8 threads.

Its routed cell area came out at 14,288.4 um2, 8.4 um2 over the goal. The
repair on the global routes, aimed at 888 ps, added 1,473 buffers and
removed 425 to reach +11.1 ps on the global routes, against 3 buffers in
run 071's layout with the same settings but for the pin buffers. The
router's extraction then read +16.0 ps after 61 ECO swaps.

The global routes read 8 to 49 ps below the detailed routes in the
layouts of runs 069 and 071 (run 071's layout at 30 ps: -50.8 ps after
repair on the global routes, -2.2 ps routed). A second build of the same
tree therefore stopped setup repair on the global routes at -20 ps and
left the rest to the ECO stage's threshold swaps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Repair on global routes to 888 ps
     - Repair stopped at -20 ps
   * - Global routes, before and after repair (ps)
     - -53.3, +0.8
     - -53.3, -20.2
   * - Routed, before the ECO stage (ps)
     - not kept
     - -5.3
   * - ECO swaps, router's setup and hold after it (ps)
     - 61, +16.0, +1.9
     - 795, +8.6, +3.9
   * - Cell area (um2)
     - 14,288.4
     - 14,259.7
   * - SLVT share
     - not measured
     - 19.91%

The second layout was signed off with ``--only slack,size,power,clocks``
in both configurations. The clocks groups were stopped unfinished to
free the cores for the release run.

.. list-table:: Sign-off of the second layout
   :header-rows: 1

   * - Figure
     - ``fte`` (941 ps)
     - ``fte_1125`` (888 ps)
   * - Setup, func SS (ps)
     - +68.5
     - +15.5
   * - Hold, worst of both modes, FF (ps)
     - +7.3
     - +7.3
   * - Power at the workload (mW)
     - 135.74
     - 140.82, goal 145.0
   * - Cell area (um2)
     - 14,259.7, goal 14,280
     - 14,259.7

The worst hold moved from ``scan_in[0]`` (+1.7 ps in release 1.5) to shift
paths between registers at +7.3 ps. In the ECO's second round one endpoint
stayed under its 15 ps aim with no cell left to swap on its path, so the
stage ended at +8.6 ps on the router's extraction. The second layout is
the one that the release run builds.
