040 Timing views with the block's derate, and shift views
=========================================================

Run 035 found the clock-to-output arcs of the Liberty views 11 to 25 ps
optimistic, because the model writer leaves the block's on-chip variation
derate (0.95 early, 1.05 late) out of them, and the integration notes asked
the chip to set the derate on the instance. It also found a combinational
arc from ``mrst_n`` to ``pkt_in_ready``, a false path of the block, and no
shift mode in the views. This run rewrites the views on the layout of run
030 (``be/eco`` of run 037) and reads them back. The layout, the RTL and the
block's constraints are unchanged.

Cause and fix
-------------

The setup and hold arcs of the inputs already hold the derate. The
clock-to-output arcs do not, and neither do the early and late clock tree
arcs: at SS the view gave 241.2 to 290.8 ps for RCLK where the block's own
arrival at its registers is 229.2 to 305.4 ps, the factors 0.95 and 1.05
exactly. The model writer offers no setting for it, so the flow now writes
each view into ``build/handoff_model`` and ``scripts/derate_view.py``
scales the delay tables of every output arc and every clock tree arc by the
derate of ``constraints/common.sdc``, the early group by 0.95 and the late
one by 1.05. Scaling a table is the same as a derate on the instance's arcs,
which run 035 found within 0.61 ps of the block. It holds because every
delay of such a path takes the same factor: the check counts the output
paths through a register file (derate 0.90 and 1.10) and finds none, and the
script refuses constraints whose cell and net derates differ.

The same script leaves out the arcs of every ``set_false_path -from
[get_ports ...] -to [get_ports ...]`` of the mode's constraints, which in
``func`` is the arc from ``mrst_n`` to ``pkt_in_ready`` (its early and late
groups). The writer warned in run 035 that it drops exceptions with ``-to``,
and it turns the path into an arc. The shift views keep the arc, since the
shift constraints time it. For a chip that times the block flat, the new
``constraints/instance.sdc`` sets the false path on every instance of
``fte``; it is copied into the hand-off.

The views are now five, each written in a session of its own: ``func`` at
SS, TT and FF and ``shift`` at SS and FF, from the mode's constraints
without the driving cell.

.. code-block:: text

   build/handoff/fte_SS.lib: 555 early arcs x 0.95, 555 late arcs x 1.05, 2 arcs of false paths left out
   build/handoff/fte_TT.lib: 555 early arcs x 0.95, 555 late arcs x 1.05, 2 arcs of false paths left out
   build/handoff/fte_FF.lib: 555 early arcs x 0.95, 555 late arcs x 1.05, 2 arcs of false paths left out
   build/handoff/fte_shift_SS.lib: 554 early arcs x 0.95, 554 late arcs x 1.05, 0 arcs of false paths left out
   build/handoff/fte_shift_FF.lib: 554 early arcs x 0.95, 554 late arcs x 1.05, 0 arcs of false paths left out

``make handoff`` took 42 s at 4 threads.

Read-back
---------

``make check-handoff`` (2 router threads, 34 s) now sets nothing on the
instance. It compares 21 ports in ``func`` and 10 in ``shift`` with the
routed block in the same mode, and the clock insertion of each view with
the earliest and latest arrival at the block's registers. The bar is 1 ps.

.. list-table:: Output slack at SS, functional mode (ps)
   :header-rows: 1

   * - Port
     - Check
     - View of run 035
     - View of run 040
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

.. list-table:: Largest difference between view and block over the compared ports (ps)
   :header-rows: 1

   * - View
     - Inputs
     - Outputs
     - Clock insertion
   * - ``func`` SS
     - 0.0
     - 0.6
     - 0.0
   * - ``func`` TT
     - 0.0
     - 0.3
     - 0.0
   * - ``func`` FF
     - 0.0
     - 0.2
     - 0.0
   * - ``shift`` SS
     - 0.3
     - 0.6
     - 0.0
   * - ``shift`` FF
     - 0.1
     - 0.2
     - 0.0

.. code-block:: text

   func_SS: rclk insertion 229.2 to 305.4 ps in the view, 229.2 to 305.4 in the block
   func_SS: paths from input to output ports through the view: none
   func_SS: instance constraints: 1 instances of fte, timed paths from mrst_n to pkt_in_ready 0 before them and 0 after
   func_SS: output paths through a register file: 0
   shift_SS: sclk insertion 252.8 to 372.3 ps in the view, 252.8 to 372.3 in the block
   shift_SS: paths from input to output ports through the view: mrst_n to pkt_in_ready
     scan             scan_in[0]           max     3095.0    3095.0       -0.0  hold sclk 214.6; setup sclk -125.0
     scan             scan_out[15]         max     2326.6    2326.4       +0.3  min out sclk 542.8; max out sclk 623.1
     reset            mrst_n               max      610.2     610.5       -0.3  hold sclk 201.0; setup sclk 602.9
   HANDOFF CHECK PASS

The first version of the shift comparison failed on ``rrst_n`` and
``mrst_n`` by up to 2.4 ns. The check took the first of the paths that
the timer returns, which is one per path group, and the block's first group
for a reset is the removal check of its synchronizer, while the view merges
it into the clock group. The check now takes the worst of the groups, and
the two sides then agree within 0.3 ps. The negative hold figures in both
modes count from the clock edge at the pin, as explained in run 035.

Bad cases
---------

``make test-check-handoff`` (43 s) adds a fifth case, the model writer's
own ``fte_SS.lib`` and ``fte_shift_FF.lib`` from ``build/handoff_model`` in
place of the derated ones. It failed as expected with 28 faults, among
them:

.. code-block:: text

   FAIL func_SS: the view holds an arc from mrst_n to pkt_in_ready, a false path of the block
   FAIL func_SS: serdes_tx_data[0] max slack is 48.2 ps through the view, 24.2 ps in the block
   FAIL shift_FF: scan_out[0] max slack is 2608.8 ps through the view, 2590.7 ps in the block
   FAIL shift_FF: sclk insertion differs between the view and the block

In that case the chip's ``instance.sdc`` was seen to work: with the arc in
the view, one path from ``mrst_n`` to ``pkt_in_ready`` was timed at the top
before the file was read and none after. The four cases of run 035 still
fail with their faults named.

Not checked
-----------

- ``instance.sdc`` was read at a top built from the views, not at a top
  that reads the block's netlist and parasitics, where it is meant to act.
- The minimum period and minimum pulse width arcs are left as the model
  writer gave them. They come from the block's internal paths and were not
  compared with the block.
- The shift views were compared for 10 ports, among them 4 of the 32 scan
  ports. The rest come from the Liberty tables alone.
- SCLK insertion reaches 372.3 ps at SS. No target bounds it, and it is
  listed for the chip's shift clock tree only.
