030 Placed timing within 5% of the period
=========================================

Run 028 found why placed timing missed by 140 ps: synthesis relaxed the
whole clock to a miss on the reset inputs. Leaving those inputs
out of synthesis timing (028 A) fixed the netlist, but the placer then put
the receive loop across the middle of the strip, where it needed 81% of the
M4 and M6 tracks. This run took the remaining causes one at a time, each on
a scratch copy through global route, and adopted all of them.

1. Pins. With the SerDes and PCS buses spread over the whole length, the
   placer is free to put the receive path anywhere, and the netlist of
   028 A took the middle. The receive buses now stand on the west half of
   both long edges and the transmit buses on the east half, each in its
   neighbour's bit order. The receive path keeps the west end, no SerDes or
   PCS bit crosses the middle, and the middle cut fell from 81.5% to 47.7%.
   A first try kept ``serdes_tx_data`` on M7, where the last pin of 400 on
   half the edge was pushed off the die. Both SerDes buses are now on M5.
2. Slew margin at placement. The worst paths then ended in a ``FAx1`` or an
   ``SDFHx1`` that reached its far loads at 209 to 224 ps of slew. That is
   under the library's 320 ps, so repair left them, and each lost about
   150 ps on the wire and the setup time behind it. Placement repair now
   keeps half the slew limit in hand.
3. Register copies. What remained were registers that feed logic spread
   over half the strip. The placer's report of failing paths, which splits
   each path into logic, buffers and wire, put 200 to 245 ps of each into
   wire and buffers over 100 to 200 um: the tap products of the
   canceler to its 50 symbols, and the correlator window to all 16 banks.
   Each group of ten symbols now has its own copy of the products, the
   slicer thresholds and the error offsets, and the east banks read their
   own copy of the window, under the east gate.

.. code-block:: text

   failing paths after step 2, worst two (ps, um)
   end                                     start                        slack  logic  buffer  wire  distance
   g_bank[9].u_corr_bank.weight_held[6]    u_corr_shift.dec_window[26]  -47.8  630.2  135.8   73.1  126.6
   u_rx_canceler.decision[12]              u_rx_canceler.single[1][2]   -46.4  614.3  129.8  114.0  196.7

.. list-table:: Global placement and global route, slow corner, func, ideal clocks
   :header-rows: 1

   * - Figure
     - 028 A
     - 1. pins
     - 2. slew margin
     - 3. copies (adopted)
   * - Synthesis cells
     - 89,096
     - 89,096
     - 89,096
     - 90,599
   * - Placed WNS / TNS (ps)
     - -136.2 / -2,274
     - -47.6 / -1,149
     - -47.8 / -716
     - -25.7 / -467
   * - Loop select / decision cycle (ps)
     -
     - +130.1 / +13.3
     - +190.3 / +3.3
     - +94.9 / -8.9
   * - Middle cut, M4 + M6
     - 81.5%
     - 47.7%
     - 46.7%
     - 62.1%
   * - Global-route overflow
     - 4,823
     - 698
     - 708
     - 519

The copies raised the middle cut again, to 62.1%, because the placer puts
the east copy of the window next to the shifter, at x = 152 to 181 um, just
west of the middle, so the window still crosses it once. That stays within
the budget of 70%.

Two other changes were tried and not adopted. The per-group offsets of
028 B with the new pins reached -67.4 ps, with the last full adder of the
error sum again at 221 ps of slew, which step 2 then cured. Asking
synthesis to aim at 95% of the period met its own estimate with 51 ps to
spare and placed at -79.8 ps, since the misses come from wires that
synthesis does not see.
