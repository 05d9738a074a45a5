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

Clock tree, routing and sign-off
--------------------------------

The adopted netlist was built on with ``make gds`` (8 threads) into an
empty folder, on commit 6166eff, whose layout inputs are those of commit
e3052d2. Repair after the clock tree closes the placed misses, and the
router's extraction reads +7.6 ps of setup and +10.7 ps of hold after fill.
The ECO stage swapped 45 cells for +15.4 ps of setup, with hold unchanged.

.. list-table:: Back end, run 026 against run 030
   :header-rows: 1

   * - Figure
     - 026
     - 030
   * - Sign-off setup / hold (ps)
     - +22.9 / +5.4
     - +27.1 / +10.6
   * - Global-route overflow after placement
     - 1,000
     - 519
   * - Hold buffers (ahead of macro inputs)
     - 4,072 (62)
     - 3,677 (47)
   * - Wire length (um)
     - 904,599
     - 829,024
   * - Design area, utilization
     - 16,483 um2, 59%
     - 16,758 um2, 60%
   * - RCLK insertion / skew, SS (ps)
     - 346.7 / 78.2
     - 322.3 / 53.4
   * - TCLK insertion / skew, SS (ps)
     - 334.8 / 43.5
     - 268.7 / 22.4
   * - Power at the workload, TT
     - 142.0 mW
     - 140.9 mW

The whole sign-off command then ran at ``-j 9`` with ``--record``, on
commit 6166eff:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 76 s
   PASS  coverage     3 of 3 items passed, 142 s
   PASS  slack        45 of 45 items passed, 399 s
         setup/func/SS 0.027113 ns, g_bank[1].u_corr_bank.bin_data[1]$_DFF_P_/QN to
               u_place_ctrl.side_mag[273]$_DFFE_PP_/D
         hold/func/FF 0.010623 ns
   PASS  gatesim      24 of 24 items passed, 812 s
   PASS  ir           2 of 2 items passed, 1072 s
         drop/VDD 2.7394 % (at most 3), 19.2 mV at g_bank[0].u_corr_bank.u_bins.u_macro
         drop/VSS 2.585 % (at most 3), 18.1 mV at g_bank[5].u_corr_bank.u_bins.u_macro
   PASS  mutants      2 of 2 items passed, 1142 s
   PASS  sdc          25 of 25 items passed, 1561 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path moved from the canceler's decision cycle (run 026) to
the controller's read of a bin. The mutants group passed its bars, but the
new per-group code of ``rx_canceler`` left five survivors besides the known
one in ``rx_seq``:

.. code-block:: text

   survivor 95 (control): rtl/rx_canceler.sv:179: 'offset_triple_neg[g] <= '0' inverted
   survivor 103 (control): rtl/rx_canceler.sv:157: 'rst || refill || !tap_en[k]' stuck at 0 in 'active[g][k] <= 1'b1'
   survivor 104 (control): rtl/rx_canceler.sv:184: u_rrst_sync.rst_sync_n inverted in 'threshold_neg[g] <= '0'
   survivor 107 (control): rtl/rx_canceler.sv:150: u_rx_canceler.tap_en[2] stuck at 1 in '!tap_en[k]'
   survivor 108 (control): rtl/rx_canceler.sv:157: 'rst || refill || !tap_en[k]' stuck at 0 in 'active[g][k] <= 1'b1'
   survivor 109 (control): rtl/rx_seq.sv:233: u_rx_seq.slot_apply stuck at 0 in '!slot_apply'

Two of them showed gaps in the bench, which run 031 closes. Mutant 107
also leaves the products of a disabled tap 2 in the sum, so a disabled slot
that keeps a coefficient still cancels. Mutant 104 keeps a slicer threshold
through ``rrst_n``, which shows in ``pcs_rx_data`` after the release with
``pcs_rx_valid`` at 0. The other four change no output in any cycle, as far
as our reading and a side-by-side simulation of the RTL and each mutant
under the 12 bench runs (every output at every edge) show. Run 031 lists
the reasons.

The own checks ran on the same layout (``make checks``):

.. code-block:: text

   four-state seed 1: XCHECK PASS: 501 rclk, 501 tclk and 148 mclk checks
   SLVT PASS: 12.16% of 104645 cells (limit 28%)
   idle is 6.29% of full-search standard-cell power (limit 15%)
   SCAN PASS: 16 chains, 14517 flops, 1964 shift cycles
   rclk   all (skew, insertion)     253.6     306.9      53.4     322.3
   tclk   all (skew, insertion)     233.5     255.9      22.4     268.7
   CLOCK PASS: rclk and tclk within 350.0 ps insertion and 80.0 ps skew

All four-state seeds and the eight random starts passed.

The flow's own drop estimate at placement, with each macro at 1.2 mW and
every input toggling once in five cycles, rose from 1.89% (run 026) to
3.06% on VDD and 2.97% on VSS. Its cells draw 74 mW in that estimate, and
its worst spot is the top row at x = 176 to 192 um, which holds about 80
full adders and 50 XOR and XNOR gates beside registers of banks 10 and 11
and of the controller. Elsewhere along the top rows the estimate reads 1 to 3
mV. The sign-off check, with the workload's activity and heavier macros,
reads 2.74%, with its worst drop at a macro and 3.3 mV at this spot. We
have not changed the grid for the estimate.

CI from a clean clone of commit 6166eff, with an empty home folder and 4
sign-off cores, passed in 1,035 s (17.3 minutes):

.. code-block:: text

   === ci-model passed in 1 s
   === ci-signoff passed in 600 s
   === ci-flow passed in 329 s
   === equiv passed in 39 s
   === ci-checks passed in 66 s
   5 passed, 0 failed
