022 SLVT tree, MCLK delayed for scan shift
==========================================

Run 021 missed the insertion budget and failed shift-mode hold in sign-off.
The clock stage changed in two ways, on the same placed database:

- SLVT clock buffers (BUFx4 to BUFx24) in place of LVT.
- MCLK delayed at its root, one buffer at a time, to the mean register
  arrival of RCLK and TCLK: 7 buffers, 301.0 ps against 301.3 ps.

.. code-block:: text

   tree builder's estimate   rclk 264.6 - 279.5 ps, skew 14.9 ps
                             tclk 300.6 - 310.0 ps, skew 9.3 ps
   rclk   all (skew, insertion)    251.8     314.5      62.6     330.2
   tclk   all (skew, insertion)    281.7     323.5      41.7     339.7
   mclk   all (skew, insertion)    276.8     294.3      17.5     309.0
   CLOCK PASS: rclk and tclk within 350.0 ps insertion and 80.0 ps skew

The trunk report now passes. Sign-off timing (``--only timing``):

.. code-block:: text

   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[10], scan_in[6], scan_in[7], scan_in[9]
   fail removal/shift/SS: -0.060151 ns (at least 0), trst_n to u_trst_sync.u_stage1/RESETN; 8 of 14 endpoints miss, by 0.2537 ns in all
   fail hold/shift/SS: -0.060662 ns (at least 0), scan_in[14] to u_tx_history.g_symbol[4].column[10]$_DFF_P_/SI; 67 of 28471 endpoints miss, by 1.868 ns in all
   fail hold/shift/FF: -0.049479 ns (at least 0), scan_in[14] to u_tx_history.g_symbol[4].column[10]$_DFF_P_/SI; 95 of 28471 endpoints miss, by 1.664 ns in all

Shift hold fell from 227 failing endpoints at -168 ps to 67 at -61 ps, and
output hold passed. What is left are inputs (``scan_in``, ``trst_n``,
``mrst_n``) into TCLK registers. In shift ``sclk`` reaches the TCLK
multiplexer, which repair had moved 130 um along the strip towards its
gates, through 160 ps of buffer and wire, so the TCLK tree is the latest
of the three and its input paths fall short of the mean arrival that the
port budgets count from. The four scan inputs had no port buffer already
in the placed database.

Fix for run 023: the clock stage buffers every input that has none, and
the repairs time shift mode too, on scenes of its own at SS and FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - 021
     - 022
   * - RCLK insertion / skew (SS, extracted)
     - 367.7 / 74.7 ps
     - 330.2 / 62.6 ps
   * - TCLK insertion / skew
     - 376.9 / 67.9 ps
     - 339.7 / 41.7 ps
   * - Setup WNS, func SS / FF (sign-off)
     - +3.8 / +227.5 ps
     - +18.9 / +224.6 ps
   * - Hold WNS, func SS / FF (sign-off)
     - +25.3 / +9.1 ps
     - +25.7 / +7.6 ps
   * - Hold WNS, shift SS (sign-off)
     - -168.2 ps
     - -60.7 ps
   * - Overflow at global route
     - 2,018
     - 1,021
   * - Router markers
     - 0
     - 0
   * - Cell area
     - 16,486 um2
     - 16,412 um2
   * - Wire length
     - 912,475 um
     - 907,332 um
   * - Hold buffers
     - 3,401
     - 3,220 (112 ahead of macro inputs)
