068 Hold at the first register of scan chain 0
==============================================

Release 1.5 (run 066) signs off with +1.7 ps of hold at ``scan_in[0]`` in
shift at FF, against +4.3 ps in release 1.4. We read the sign-off's own
report of that path and timed the same layout again at FF in a session of
our own, with the sign-off's libraries, layout, parasitics and shift
constraints, propagated clocks and OCV. That session gives the same
+1.7372 ps. No layout was built for this run.

The path
--------

.. code-block:: text

   175.5365 ^ u_rx_canceler.y_held[13][10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.0000  175.5365 v input external delay
    21.0891  196.6256 v scan_in[0] (in)
    27.2777  223.9033 v load_slew27751/Y (BUFx3_ASAP7_75t_R)
    15.6327  239.5360 v g_bank[0].u_corr_bank.bin_data[43]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
   229.5352 ^ g_bank[0].u_corr_bank.bin_data[43]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     8.0000  237.5352   clock uncertainty
     0.0000  237.5352   clock reconvergence pessimism
     0.2636  237.7988   library hold time
     1.7372   slack (MET)

The shift constraints count the input delay of 0 from the register that
lies nearest the mean ``sclk`` arrival, here ``u_rx_canceler.y_held[13][10]``
(175.5 ps early and 204.8 ps late, midway 190.2 ps, which is the mean). The
data path is the port's driving cell into 10.9 fF of wire, one repair
buffer and the wire to the scan input, 64.0 ps in all. The first register of
chain 0 is ``g_bank[0].u_corr_bank.bin_data[43]``, at the far west end of the
``u_corr_west_gate`` tree (x = 15.2 um). All 16 ``scan_in`` pins lie between
x = 181.9 and 191.2 um on the PCS edge, so this chain starts 167 um from its
port. The repair buffer ``load_slew27751`` sits halfway, at x = 108.6 um.
The register's clock arrives at 198.0 ps early and 229.5 ps late, 23.6 ps
after the mean at the midpoints. The next thinnest scan input, chain 7, has +8.9 ps and chain 1,
the twin of chain 0 in bank 1, has +28.1 ps.

The 54.0 ps between the reference's early arrival and the register's late
one splits as follows:

* 23.6 ps of real skew between the chain's first register and the mean.
* 30.4 ps of spread between early and late clock arrivals. Of it, 10.5 ps
  lies on the cells that both clock paths share up to
  ``clkbuf_0__015303_`` (67.0 ps early, 77.5 ps late). The timer gives no
  reconvergence credit between the reference pin's clock path and the
  capture path, so the shared trunk counts in full.

With the derates of the constraints set to 1.0 and the hold uncertainty to
0, the same session reads +34.6 ps on this path. The 5% derates therefore
cost 24.9 ps (21.5 on the two clock paths, 3.4 on the data path), and the
uncertainty 8.0 ps.

Why hold repair left it
-----------------------

The path is the same in the placed, tree, routed and ECO databases:
``scan_in[0]`` drives ``load_slew27751`` and nothing else. Neither hold
repair added a cell to it, and the ECO swapped 7 cells, none of them on it.
Both repairs pad only the ends under 10 ps, so this end met the margin on
placement estimates and again on the global routes. The flow's worst
shift hold at FF was +10.02 ps after the tree and +10.03 ps after routing
repair.

The extracted wires then took the margin away in two steps:

* The router's extraction reads less delay than the global-route
  estimate. The flow's own worst shift hold at FF falls to +6.86 ps on the
  final layout (``pkt_in_data[1]``). With the router's parasitics in our
  session, ``scan_in[0]`` reads +6.5 ps.
* The sign-off's extraction reads about 20% less capacitance than the
  router's on the two long nets of the path (10.9 against 13.6 fF on the
  port net, 12.2 against 14.5 fF behind the buffer). The data path loses
  4.0 ps and the clock side 0.8 ps, which gives +1.7 ps.

In cts.tcl, the port buffer step gives a buffer to every switching input
whose loads are not all buffers. For 10 of the 16 scan inputs the only load
was a repair buffer from placement (``load_slew*`` or ``rebuffer*``), so
these inputs, ``scan_in[0]`` among them, have no buffer at the pin. Only
``scan_in[5]`` and ``scan_in[7]`` to ``[10]`` have one.

Release 1.4 had the same kind of end. Run 058 gives +1.4 ps on the router's
extraction at ``scan_in[11]`` into a scan input in shift at FF, and records
that the step from global routes to extracted wires reached 9 ps on some
port paths. No layout of release 1.4 is kept, so its sign-off end and path
could not be compared with this one.

Proposed fix
------------

In ``flow/cts.tcl``, section PORT BUFFERS, an input should count as
buffered only when one of its loads is a port buffer, not when it only
drives a repair buffer. Port buffers are the ``input*`` cells of placement
and the ``port*`` cells of this step. Each such input gets the step's own
command, with the buffer placed at the pin:

.. code-block:: tcl

   insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
     -location [list $pin_x $pin_y] -buffer_name port -net_name port

The repair buffer then stays where it is, and the long wire moves behind
the new cell. We tried this on ``scan_in[0]`` in the sign-off session.
The new net was given the old net's wire capacitance (10.2 fF) as a
lumped load, and the extracted parasitics stayed on the pin side. The
path went from +1.7 to +15.1 ps, 13.4 ps better. This figure is an
estimate, because the changed nets were not extracted again. The other
nine unbuffered scan inputs should gain about as much. The hold repairs
then take over, with their margin of 10 ps unchanged.

The step moves the wire and does not touch the cause of the skew.
``flow/scan_stitch.tcl`` chooses the first register of a chain by gate name
and row, with no regard to the distance to its port or to where the
register will sit in the tree. Choosing by tree position would need a
restitch after the tree, which we did not try.

.. list-table:: ``scan_in[0]`` to ``g_bank[0].u_corr_bank.bin_data[43]/SI``, shift, FF
   :header-rows: 1

   * - Timing
     - Hold slack (ps)
   * - Sign-off report of run 066
     - +1.7
   * - Own session, sign-off parasitics (repeats the sign-off)
     - +1.74
   * - Own session, the router's parasitics
     - +6.5
   * - Own session, derates 1.0 and no hold uncertainty
     - +34.6
   * - Own session, port buffer at the pin (estimated wire)
     - +15.1

Not run
-------

The flow was not run with the change, and no new layout was built, so the
gain and its cost in cells and power are unmeasured. The cts and routing
stages' estimates at this end were not timed again. We know only that the
end met 10 ps in both, because neither repair padded it. The reference pin
of our session is the one the sign-off chose at FF. The flow chooses over
both corners, and its own report puts every shift end at FF at +6.86 ps or
more, so its choice reads this end at least 0.4 ps higher than ours. Why the two extractions differ by 20% on these nets
was not examined.
