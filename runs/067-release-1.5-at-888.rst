067 Release 1.5's layout at 888 ps
==================================

The 1.125 GHz grade runs RCLK and TCLK at 888 ps. Before any change we
timed release 1.5's routed layout (run 066, commit 8f720da) against the
grade's limits: ``signoff run signoff/fte_1125.toml --only timing`` on
that layout and netlist, with ``LINE_PERIOD`` at 888 from the
configuration. Every other timing group passed. Setup fails at SS in
functional mode only:

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 398 s
     fail setup/func/SS: -0.023868 ns (at least 0),
       u_place_ctrl.pair_mag[140]$_DFF_P_/QN to u_place_ctrl.half_err[43]$_DFF_P_/D;
       126 of 29982 endpoints miss, by 1.083 ns in all

The worst path per clock group is -23.9 ps on RCLK and +17.2 ps on TCLK.
MCLK, the crossings, the resets and the ports keep at least +140 ps.
Hold does not depend on the period and keeps release 1.5's +1.7 ps.

Failing endpoints by class
--------------------------

``scripts/endpoint_classes.tcl`` lists every endpoint under a slack bound
with its worst path's cell count, cell and wire delay, cell delay by
threshold voltage and the clock arrival at both registers (taken at their
outputs, so each includes its register's clock-to-output).
``scripts/endpoint_classes.py`` sorts them, in this order: clock arrival
(the capture register sees the clock over 20 ps before the launching one),
Vt (over 30% of the path's delay in LVT or RVT cells), wire (over 15% in
wires), logic depth (20 cells or more) and other.

.. list-table:: Endpoints under 0 ps at SS, 888 ps
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Units
   * - Vt
     - 64
     - -23.1
     - canceler 39, correlator banks 19, placement controller 6
   * - Clock arrival
     - 12
     - -21.0
     - canceler 6, correlator banks 5, placement controller 1
   * - Logic depth
     - 48
     - -23.9
     - canceler 32, placement controller 16
   * - Other
     - 2
     - -12.8
     - canceler 2

No endpoint falls in the wire class. The 126 failing paths average 21.6
cells, 724 ps in cells and 8.1 ps in wires, and 57% of their cell delay is
in SLVT cells. By start and end the failures are the canceler's group sums
(42, from its own registers, and 24 from the tap registers' decisions),
the shift register into the correlator banks (24), the controller's
``half_err`` (14) and multiplier (5), and a few canceler decisions and held
outputs. Under 10 ps there are 259 endpoints, in the same units and the
same proportions.

The worst canceler path runs from ``u_rx_canceler.decision[25]`` through 16
full adders to ``group_sum[2][10]`` in 829 ps, with eleven cells and the
capture register (41 ps of setup) in LVT or RVT. The worst controller
path, ``pair_mag[140]`` to ``half_err[43]``, has 28 cells, of which 612 of
731 ps are already SLVT: depth, not Vt, limits it.

What this gives the plan
------------------------

* Every failing path is inside RCLK's receive units. TCLK, the ports and
  the crossings hold at 888 ps without change.
* Half the failures can be met with threshold swaps alone. The swaps of
  release 1.5's ECO stage stopped at its 15 ps aim against 941 ps, and the
  SLVT share is 15.87% of the 28% limit.
* The deep paths of the controller and the canceler need either more of
  the cycle (the clock class, a dozen endpoints) or timing repair that
  aims at 888 ps from the tree on, which sizes cells and costs area.
  Release 1.5's cell area is 14,238.4 um2 against the goal of 14,280.
* No path is long by wire, so placement changes are not the first lever.

Not run: hold, power and the idle ratio at 888 ps on this layout; the
shift mode's setup does not depend on RCLK's period.
