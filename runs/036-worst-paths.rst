036 Worst paths and margins
===========================

This run reads the routed layout of run 030 (the ECO stage's DEF) with the
sign-off parasitics of run 030 (``SS.spef`` and ``FF.spef``) and the
committed constraints. ``scripts/worst_paths.tcl`` loads one corner in each
session, reads the SDC with ``clock_tree_built`` set and the clocks
propagated, and writes the five worst paths of each side, the number of
endpoints near the worst, and the worst paths from and to a register file.
``scripts/path_breakdown.py`` splits each path into clock, cells and wire.
Every session ran at 3 threads, in OpenROAD (``openroad``, whose timer
sign-off uses) and again in the router through ``make worst-paths``. The
Liberty is that of the flow: for each group the older issue of the kit's SS
or FF library, and the register file's typical view.

Agreement with sign-off
-----------------------

.. list-table:: Worst slack (ps), layout of run 030
   :header-rows: 1

   * - Figure
     - Sign-off (runs 030, 031)
     - ``openroad``
     - Router
   * - Setup, func, SS
     - +27.1
     - +27.11, same path
     - +20.90, another path
   * - Hold, func, FF
     - +10.6
     - +10.62, same paths
     - +10.63, same paths
   * - Hold, shift, FF
     - +10.6
     - +13.06 (+10.62 with the gate arcs timed)
     - +10.63, sign-off's paths

In func mode ``openroad`` gives sign-off's figures to 0.01 ps, with the
same paths at the top of each list. Two differences remain, and each has a
known cause.

- The router's timer reads 6.2 ps less setup slack at SS. On the same path
  (``symbol_held[1]`` to ``sample[4]`` of ``u_tx_fir``) it reads +23.02 ps
  where sign-off reads +27.8 ps. Its delay calculation differs in places:
  the last gate, an ``OA331x1`` (SLVT) into the register's D pin, takes
  41.23 ps there against 37.4 ps, and the clock reconvergence credit is
  28.64 ps against 30.1 ps. All figures below are ``openroad``'s.
- In shift mode the kit's sequential Liberty gives the clock gate's GCLK
  arcs a ``when`` of ``ENA + !ENA * SE``. With ``scan_en`` held at 1
  OpenROAD's timer passes no edge through them, so every register behind a clock gate
  is untimed, and the worst shift hold moves to the ungated reset
  synchronizers and handshakes (+13.06 ps). Sign-off reads a copy of those
  libraries without that ``when``. With such a copy, made in the build
  folder with those lines deleted (``PATHS_SEQ_DIR``), the shift session reads +10.62 ps on the same
  three paths as sign-off. At SS in func mode the copy gives the same
  figures as the kit's libraries, since ``scan_en`` is 0 there and the
  enables are free. The router times through the gates with the kit's
  libraries, so its shift list is sign-off's.

Setup at SS, func
-----------------

.. list-table:: Five worst setup paths, func, SS (``openroad``)
   :header-rows: 1

   * - Slack (ps)
     - Start point
     - End point
     - Unit
     - Main contributor
   * - +27.11
     - ``g_bank[1].u_corr_bank.bin_data[1]``
     - ``u_place_ctrl.side_mag[273]``
     - ``corr_bank`` to ``place_ctrl``
     - clock skew: launch 311.7 ps, capture 246.6 ps, 49.8 ps net of the
       15.3 ps credit; 17 levels, 654 ps
   * - +27.61
     - ``g_tx_tap[0].u_tx_tap_select.g_output[1].symbol_held[1]``
     - ``u_tx_fir.g_half[0].g_symbol[1].sample[0]``
     - ``tx_tap_select`` to ``tx_fir``
     - logic depth: 22 levels, 735 ps, a carry chain of ``FAx1``
   * - +27.82
     - same
     - ``...g_symbol[1].sample[4]``
     - same
     - same
   * - +27.86
     - same
     - ``...g_symbol[1].sample[3]``
     - same
     - same
   * - +28.04
     - same
     - ``...g_symbol[1].sample[1]``
     - same
     - same

Wire plays little part: 29.8 ps on the first path and 6 ps on the others.
No path through a register file is near: the worst from one has +517.3 ps
and the worst into one +219.4 ps (``rrst_n`` to ``wen_in``). Eleven
endpoints lie within 5 ps of the worst and 47 within 10 ps.

.. code-block:: text

   slack 27.11  g_bank[1].u_corr_bank.bin_data[1]$_DFF_P_ -> u_place_ctrl.side_mag[273]$_DFFE_PP_
     clock launch 311.7 capture 246.6 skew -65.1 crpr 15.3 check -24.7
     clock to output 125.6, cells 653.9 in 17 levels (0 buffers 0.0), wire 29.8 (largest 10.8)
   slack 27.61  g_tx_tap[0]...symbol_held[1]$_DFF_P_ -> u_tx_fir.g_half[0].g_symbol[1].sample[0]$_DFF_P_
     clock launch 268.1 capture 226.0 skew -42.1 crpr 30.1 check -20.3
     clock to output 110.5, cells 734.5 in 22 levels (0 buffers 0.0), wire 6.0 (largest 3.4)

The skew of the first path comes from the trunk. The correlator's west
gate sits behind two more buffers than the control gate, which clocks
``place_ctrl``:

.. code-block:: text

   launch (late)
    4   27.18   26.12   28.32   90.74 ^ clkbuf_0__015270_/Y (BUFx24_ASAP7_75t_SL)
    1    3.38   14.46   28.19  127.64 ^ clkbuf_1_0__f__015270_/Y (BUFx8_ASAP7_75t_SL)
    2    2.81    8.46   15.61  144.02 ^ clkbuf_leaf_2__015270_/Y (BUFx12f_ASAP7_75t_SL)
                8.46    0.25  144.27 ^ u_corr_west_gate.u_icg/CLK (ICGx2_ASAP7_75t_R)
   ...
   12   61.42   67.48   31.39  233.22 ^ clkbuf_2_0_0__015275_/Y (BUFx12f_ASAP7_75t_SL)
               74.64   11.94  245.17 ^ clkbuf_3_1__f__015275_/A (BUFx12f_ASAP7_75t_SL)
   capture (early)
    4   25.26   24.65   23.94 1016.47 ^ clkbuf_0__015270_/Y (BUFx24_ASAP7_75t_SL)
               33.43    7.17 1023.64 ^ u_control_gate.u_icg/CLK (ICGx2_ASAP7_75t_R)

Of the cells on the first path, 6 of 17 are of regular or low Vt (255 ps),
and on the transmit paths 18 of 22 (641 ps). The ECO stage left them,
since the router read more than its 15 ps margin on these paths.

Hold at FF
----------

.. list-table:: Five worst hold paths, func, FF (``openroad``)
   :header-rows: 1

   * - Slack (ps)
     - Start point
     - End point
     - Unit
     - Main contributor
   * - +10.62
     - ``g_rx_tap[0].u_rx_tap_select.selected[50]``
     - ``g_rx_tap[0].u_rx_tap_select.selected[6]``, SI
     - ``rx_tap_select``
     - scan link with no logic: clock to output 26.4 ps against 7.6 ps of
       hold time, 8 ps of uncertainty and 0.3 ps of skew
   * - +10.62
     - ``g_rx_tap[1]...selected[64]``
     - ``g_rx_tap[1]...selected[62]``, SI
     - ``rx_tap_select``
     - same
   * - +10.82
     - ``g_rx_tap[1]...selected[10]``
     - ``g_rx_tap[2]...selected[42]``, SI
     - ``rx_tap_select``
     - same
   * - +10.94
     - ``g_rx_tap[0]...selected[18]``
     - ``u_rx_canceler.g_lms[2].part_weight[2][0]``, SI
     - ``rx_tap_select`` to ``rx_canceler``
     - same
   * - +10.97
     - ``pcs_tx_data[85]``
     - ``u_tx_front.g_symbol[42].symbol[1]``, D
     - port to ``tx_front``
     - input budget: 0 ps at the mean arrival, 25.1 ps of capture skew,
       met with the input buffer and two hold buffers (48.6 ps)

.. list-table:: Five worst hold paths, shift, FF (``openroad``, gate arcs timed)
   :header-rows: 1

   * - Slack (ps)
     - Start point
     - End point
     - Unit
     - Main contributor
   * - +10.62
     - ``g_rx_tap[0]...selected[50]``
     - ``g_rx_tap[0]...selected[6]``, SI
     - ``rx_tap_select``
     - scan link, as in func
   * - +10.62
     - ``g_rx_tap[1]...selected[64]``
     - ``g_rx_tap[1]...selected[62]``, SI
     - ``rx_tap_select``
     - same
   * - +10.82
     - ``g_rx_tap[1]...selected[10]``
     - ``g_rx_tap[2]...selected[42]``, SI
     - ``rx_tap_select``
     - same
   * - +10.94
     - ``g_rx_tap[0]...selected[18]``
     - ``u_rx_canceler.g_lms[2].part_weight[2][0]``, SI
     - ``rx_tap_select`` to ``rx_canceler``
     - same
   * - +11.10
     - ``g_rx_tap[0]...selected[44]``
     - ``u_rx_front.captured[136]``, SI
     - ``rx_tap_select`` to ``rx_front``
     - same

With the kit's Liberty the shift list is instead ``u_mrst_sync.u_stage1``
to ``u_stage2`` (+13.06 ps, the second flop of a reset synchronizer,
36.3 ps of clock to output against 12.4 ps of hold time) and four scan
links inside ``u_status_handshake`` and ``u_config_handshake`` (+13.49 to
+15.66 ps).

.. code-block:: text

   slack 10.62  g_rx_tap[0].u_rx_tap_select.selected[50]$_DFF_P_ -> g_rx_tap[0].u_rx_tap_select.selected[6]$_DFF_P_
     clock launch 159.6 capture 186.3 skew +26.7 crpr -26.4 check 7.6
     clock to output 26.4, cells 0.0 in 0 levels (0 buffers 0.0), wire 0.1 (largest 0.1)

The hold margin is crowded: 258 endpoints lie within 5 ps of the worst at
FF in func mode and 1,462 within 10 ps, which is where hold repair stops
(its margin is 10 ps on the router's extraction, and it read +10.7 ps). The
worst path into a register file has +21.3 ps (``bin_data[42]`` to
``wdata_in[42]`` of bank 14).

Thin margins
------------

- Setup, +27.1 ps. The first try is the ECO stage with a larger setup
  margin. It swaps Vt only, so nothing moves and the parasitics stand, and
  the cells are there: 255 ps of regular and low-Vt cells on the first
  path and 641 ps on the transmit paths, with the SLVT share at 12.16% of a
  28% limit. This was tried (table below). A setup margin of 30 ps gains
  11.2 ps, but with the stage's hold margin at 5 ps the swapped flops take
  hold at FF down to +6.2 ps on scan links. With a hold margin of 10 ps as
  well, hold stays at +9.8 ps. If the controller's read of a bin is what
  shrinks, the next step is the skew: the two trunk buffers ahead of the
  correlator gates cost that path about 46 ps.
- Hold, +10.6 ps. The worst paths are direct scan links, with no logic,
  whose slack is the flop's clock to output less its hold time and the
  uncertainty. A hold buffer (BUFx2, about 11 ps at FF) on each link that a
  change pushes under the margin restores it, and a link with no logic has
  most of the period in hand for setup, in func as in shift.
  A hold repair margin of 15 ps for every endpoint would instead reach the
  258 endpoints within 5 ps of the worst.
- RCLK insertion, 322.3 ps of 350 ps. The latest registers are those of the
  correlator gates (322.3 ps east, 321.6 ps west in run 030), the same
  branch that launches the worst setup path. The first try is the trunk
  ahead of those gates (a BUFx8 and a BUFx12f, 53.5 ps from the shared
  buffer to the gate's clock pin, against 7.2 ps for the control gate) and
  the upper stage below the west gate, a BUFx12f that drives 61 fF at
  67 ps of slew. Taking out delay there helps the setup path too, and the
  hold of the paths from ``place_ctrl`` into the banks must then be timed
  again.
- IR drop, 2.74% of 3% on VDD. Its worst spot is the middle M4 rail of the
  bank 0 register file, where sign-off injects the macro's current, and
  no timing path depends on that macro: the nearest paths through a
  register file have +219 ps of setup and +21 ps of hold. The first try is
  the macro grid over bank 0 (more M5 straps or cuts at that rail, see
  *Ubrique-FTE floorplan*, Power grid), not the timing.

The ECO trial ran on the rebuilt layout (below) with ``make eco
ECO_SETUP_MARGIN=30`` and the hold margin at 5 ps and at 10 ps, and each
DEF was timed in ``openroad`` with sign-off's parasitics of run 030, which
still hold since no wire moves. The build folder was then brought back to
the layout of run 030, and its ECO DEF was again the same.

.. list-table:: ECO margins, func, ``openroad`` with sign-off's parasitics
   :header-rows: 1

   * - Setup / hold margin of the ECO stage
     - Swaps (refused for hold)
     - SLVT share
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - 15 / 5 ps (run 030)
     - 45 (0)
     - 12.16%
     - +27.11
     - +10.62
   * - 30 / 5 ps
     - 823 (2)
     - 12.90%
     - +38.35
     - +6.18
   * - 30 / 10 ps
     - 811 (14)
     - 12.89%
     - +38.35
     - +9.81

Stage counts and the rebuild
----------------------------

To count cells and area after each layout step, report-only lines were
added to the flow (``flow/cell_report.tcl``), and ``make gds THREADS=6``
rebuilt the layout from commit e28ac24 in an empty build folder, in about
5 minutes. Every DEF from the floorplan to the ECO stage, the ECO netlist
and its SPEF, ``eco_cells.txt`` and every ``summary.txt`` are byte for byte
those of run 030, which was built at 8 threads. The GDS differs only in the
dates of its 268 BGNLIB and BGNSTR records. The final DEF holds 493,180
components in both.

.. code-block:: text

   be/final/summary.txt, rebuild and run 030
   wire length 829024 um
   router markers 0
   hold buffers 3677, 47 of them ahead of macro inputs
   worst slack max 7.64
   worst slack min 10.69
   be/eco/summary.txt, rebuild and run 030
   eco swaps 45, refused for hold 0
   worst slack max 15.39
   worst slack min 10.69
   Design area 16758 um^2 60% utilization.

The table of cells and area by step and the hold buffers by class are in
*Ubrique-FTE back end*, section Growth by stage.

Not checked
-----------

- Only the five worst paths of each list were read in full. The counts of
  endpoints near the worst are from the same sessions.
- TT was not timed, and setup in shift mode was read only for agreement
  (+596.6 ps at SS, ``mrst_n`` to ``pkt_in_ready``, as sign-off). The
  router's figures were read for agreement only, and func mode at FF was
  not timed with the copied Liberty.
- The hold-buffer classes rest on names (``hold*`` for the buffers,
  ``stage1``, ``held`` and ``dst_data`` for the crossings). Only their
  total was compared with the flow's own count.
- Of the first tries, only the ECO margins were built, and they were
  timed only in func mode at SS and FF, not in shift and not by sign-off.
- ``scripts/hold_buffers.py``, ``scripts/path_breakdown.py`` and
  ``scripts/worst_paths.tcl`` were each seen to fail on a bad input (a DEF
  cut short, a DEF with no hold buffers, an empty report, and an empty
  library folder), and none of these is kept as a case.
