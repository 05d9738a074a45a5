046 Where the power goes
========================

The power of the baseline (run 045) by kind of cell and by unit.
``scripts/power_breakdown.py`` sorts the sign-off's own table of the power
run (``power/instances.tsv``: the workload's activity from search start to
idle end, the TT corner, its own extraction) by the routed netlist. It adds
the fixed 1.2 mW of each register file from the limits, so its total equals
the sign-off's 141.33 mW, and its area without the macros equals the
sign-off's cell area. Kinds and the rule that gives each synthesized gate a
unit are in the script.

.. code-block:: text

   kind                         cells   area um2  internal switching  leakage  total mW  share %
   macro                           16     1634.3    68.413     0.302    2.062    70.778     50.1
   register                     14538     5300.0    17.897     2.673    0.013    20.583     14.6
   clock gate                       6        1.7     0.007     0.008    0.000     0.016      0.0
   clock tree                     684      174.9     4.225     4.716    0.028     8.969      6.3
   inverter behind register     11000      507.4     0.322     2.619    0.008     2.949      2.1
   hold buffer                   3689      317.5     0.761     0.261    0.000     1.023      0.7
   repair buffer                 7626      535.7     0.526     2.994    0.022     3.542      2.5
   port buffer                   1084       82.7     0.217     0.572    0.000     0.788      0.6
   logic                        65933     8157.1     5.825     7.552    0.109    13.486      9.5
   tie                            837       36.6     0.000     0.000    0.000     0.000      0.0
   physical                    383689        0.0     0.000     0.000    0.000     0.000      0.0
   macro fixed power               16                                            19.200     13.6
   total                       105413    15113.6                                          141.334
   standard cells 51.357 mW, 15113.6 um2 without the macros (16 macros with 1.2 mW each of fixed power from the limits)

By unit (the clock tree apart, each gate counted with the unit of the
nearest register or register-file pin that it feeds):

.. code-block:: text

   unit                         cells   area um2  total mW
   g_bank                       13514     3405.6    78.678
   clock tree                     684      174.9     8.969
   u_rx_canceler                23229     3441.0     8.224
   u_rx_history                  4560      913.9     4.924
   u_place_ctrl                 18292     2503.6     4.174
   u_tx_fir                      8808     1125.9     3.188
   u_tx_history                  2898      578.9     2.830
   g_tx_tap                     10477     1365.5     2.647
   u_rx_front                    3128      479.9     2.224
   g_rx_tap                      8164     1101.9     2.027
   u_corr_shift                  2936      429.4     1.788
   top                           1316       88.3     0.733
   u_tx_front                     921      141.6     0.434
   u_status_handshake            1603      259.6     0.412
   u_rx_seq                       975      135.0     0.295
   u_config_handshake             870      141.1     0.207
   u_pkt_port                    1970      293.3     0.181
   u_transmit_handshake           353       60.6     0.093
   u_cfg_regs                     648       97.0     0.076
   u_loop_gate                      2        0.3     0.003

With \`\`--activity\`\` the script also sorts the registers by how often their
output changes in the same run:

.. code-block:: text

   registers by activity (quiet: the output changes at under 5% of the rising clock edges)
   class                     form            bits  total mW
   busy                      enable            65     0.049
   busy                      no enable       9131    15.782
   quiet                     enable          3105     2.585
   quiet                     no enable       2237     2.167

   quiet register group                                        form          bits  total mW
   u_status_handshake.held[]                                   enable         225     0.279
   u_place_ctrl.side_mag[]                                     enable         276     0.263
   u_place_ctrl.est[][]                                        enable         252     0.236
   u_config_handshake.dst_data[]                               enable         121     0.155
   g_tx_tap[].u_tx_tap_select.g_half[].wrap_code_held[]        no enable      150     0.145
   u_rx_canceler.triple[][][]                                  no enable      150     0.144
   u_rx_canceler.single[][][]                                  no enable      150     0.142
   g_rx_tap[].u_rx_tap_select.wrap_code[]                      enable         150     0.141
   u_place_ctrl.own_mag[]                                      enable         138     0.131
   u_place_ctrl.pair_mag[]                                     no enable      136     0.131
   u_rx_canceler.group_carry[][]                               no enable      100     0.096
   u_rx_canceler.group_sum[][]                                 no enable       90     0.087
   u_status_handshake.dst_data[]                               enable         219     0.081
   u_place_ctrl.weakest[]                                      enable          84     0.079
   u_tx_fir.g_half[].coef[]                                    no enable       72     0.070
   u_place_ctrl.u_mult.partial_q[]                             no enable       69     0.068

Reading
-------

- The register files take 90.0 mW, 64% of the total. Their Liberty puts
  1.345 pJ on each edge of each clock pin, and the correlator reads and
  writes every bank in every cycle of a search, so their share is set by
  the function. The standard cells take 51.36 mW.
- The registers take 20.6 mW. 5,342 of them change at fewer than 5% of
  their clock edges in the workload and draw 4.75 mW, about 0.9 uW each,
  nearly all of it clock-pin power. 3,105 of these have a load enable in
  the RTL, which synthesis builds as a multiplexer in front of the
  register. The other 2,237 load every cycle a value that seldom changes,
  such as the canceler's products, offsets and thresholds, which follow
  the coefficients and the level unit, and the registered codes of the
  transmit tap selects.
- The clock tree takes 9.0 mW, 4.7 mW of it the switching of the clock
  nets and pins.
- 7,626 repair buffers take 3.5 mW and 536 um2. 7,407 of them are named
  ``rebuffer`` and come from the repair that timing-driven global
  placement keeps in the netlist (``GPL-0107``, +4.3% of area), made
  while the cells were still far from their places.
- The 11,000 inverters behind registers take 2.95 mW and 507 um2. 4,830
  of their loads are data pins of other registers (histories and
  pipelines), where the register's value is needed as stored, and most of
  the rest are inputs of the enable multiplexers (AO32).
- The 3,689 hold buffers take 1.0 mW and 318 um2.
- Leakage is 2.2 mW in all at TT.
