026 EPOCHS and MEAN with search off, rebuilt and signed off again
=================================================================

New tests for the mutants that survived runs 024 and 025 found an RTL
fault. With ``CTRL.search`` at 0 no ranking pass applied, so ``EPOCHS``
and ``MEAN`` never moved, where the specification (Ranking pass) counts
every pass with ``rank_ok``. The new read at the end of run r1 showed it:

.. code-block:: text

   ERROR 1902.941 ns [r1] read of 0x11 gave 0x00000000, not held by case r1
   between words 1819 and 1900 (0x0000000d at the request)

Commit 58685b5 adds a ``pass_apply`` strobe at the apply word of every
pass. ``place_ctrl`` counts ``EPOCHS`` and takes ``MEAN`` on it, and the
slots still apply on ``slot_apply`` as before. The RTL was synthesized
again (87,017 cells against 86,940), and the floorplan now keeps the
outline of the RTL freeze. This run is that RTL built from commit 2ceeaed
into an empty folder with ``make gds`` (8 threads, 9 minutes), then the
whole sign-off command with ``--record``, and the own checks.

The new placement reads -139.7 ps before repair, again on the error
broadcast from ``corr_shift`` to the banks, and the receive decision cycle
-29.1 ps. The middle cut holds 69.1% of its free M4 and M6 tracks, the
closest of any run to the 70% budget. The router's extraction read +5.9 ps
of setup and +7.4 ps of hold after fill, and the ECO stage swapped 54 cells
for +12.0 ps of setup, with hold at +5.5 ps.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 78 s
   PASS  gatesim      24 of 24 items passed, 842 s
   PASS  slack        45 of 45 items passed, 832 s
         setup/func/SS 0.02288 ns, u_rx_canceler.offset_single_pos[0]$_DFF_P_/QN to
               u_rx_canceler.group_sum[6][8]$_DFF_P_/D
         hold/func/SS 0.017248 ns; worst hold over the modes and corners +5.4 ps
   PASS  ir           2 of 2 items passed, 978 s
         2.7429 % (at most 3), 19.2 mV at g_bank[0].u_corr_bank.u_bins.u_macro
         2.5644 % (at most 3), 18 mV at g_bank[5].u_corr_bank.u_bins.u_macro
   PASS  coverage     3 of 3 items passed: lines 97.191 %, branches 94.836 %
   PASS  mutants      2 of 2 items passed, 1107 s
         survivor 103 (control): rtl/rx_seq.sv:233: u_rx_seq.slot_apply stuck at 0
               in '!slot_apply', in the logic of u_rx_seq.request_seen
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 025
     - 026
   * - Cells, sign-off size check
     - 86,940
     - 87,001
   * - Sign-off setup, worst of modes and corners
     - +25.9 ps
     - +22.9 ps
   * - Sign-off hold, worst of modes and corners
     - +8.5 ps
     - +5.4 ps
   * - IR drop VDD / VSS
     - 2.75% / 2.59%
     - 2.74% / 2.56%
   * - Power at the workload
     - 141.9 mW
     - 142.0 mW
   * - Global-route overflow after placement
     - 2,440
     - 1,000
   * - Middle cut, M4 + M6
     - 67.7%
     - 69.1%
   * - Router markers
     - 0
     - 0
   * - Hold buffers (ahead of macro inputs)
     - 3,771 (45)
     - 4,072 (62)
   * - Wire length
     - 908,608 um
     - 904,599 um
   * - ECO swaps
     - 10
     - 54
   * - RCLK insertion / skew (own check, SS)
     - 335.4 / 57.7 ps
     - 346.7 / 78.2 ps
   * - TCLK insertion / skew (own check, SS)
     - 342.6 / 53.9 ps
     - 334.8 / 43.5 ps
   * - Idle over full-search cell power (own check)
     - 7.60%
     - 7.78%
   * - SLVT share of logic cells (own check)
     - 20.48%
     - 19.19%
   * - Scan shift (own check)
     - pass, 13,787 flops
     - pass, 13,788 flops

The RCLK skew of 78.2 ps and insertion of 346.7 ps leave 1.8 and 3.3 ps
to the limits. Both come from the west correlator gate, whose branch
reaches from 261.6 to 330.1 ps over its 725 registers and 16 register-file
clock pins. The other RCLK gates stay within 309 ps.

The run took 35 minutes at ``-j 10``. The three mutants that the new
tests target are now caught. Survivor 103 lets ``request_seen`` rise again
in the cycle of a requested ``slot_apply``, which gives a second apply two
cycles later. With ``EPOCHS`` and ``MEAN`` now counted on ``pass_apply``,
that second apply writes the same slots again and loads no slot, so we
take it to be equivalent. This rests on reading the RTL and was not
proved.
