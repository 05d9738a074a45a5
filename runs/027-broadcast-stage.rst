027 Register stage on the correlator broadcast (not adopted)
============================================================

Placed WNS at SS stays far from the aim of -47 ps (-139.7 ps in run 026).
The worst group is the broadcast from the ``corr_shift`` window registers
to the agreement sums of the banks at the far ends of the strip, and the
second the receive canceler's decision cycle. This run tried the first on
a scratch copy of the RTL of run 026, not in the repository.

Each correlator half took the windows (``dec_window``, ``err_window``,
``err_word``) and the sweep controls through a register stage of its own
(a new ``corr_stage``, two copies, 475 registers more in synthesis), and
``rx_seq`` gave the pass signals one more edge to match. The bench passed all 18 items unchanged.
Synthesis, placement and global route ran with the outline of the RTL
freeze.

.. code-block:: text

   setup WNS -208.9 ps, TNS -69880.1 ps (SS, func, ideal clocks)
     worst of its group  -208.9 ps at rclk: g_stage[1].u_corr_stage.err_window[29]$_DFF_P_/QN
                                          -> g_bank[14].u_corr_bank.agreements_held[4]$_DFF_P_/D
     loop decision cycle worst -120.3 ps
   M4+M6 demand 1938 of 2604 free tracks, 74.4% (over the 70% budget)

.. list-table::
   :header-rows: 1

   * - Figure
     - 026
     - 027
   * - Cells, synthesis
     - 87,017
     - 87,500
   * - Placed WNS / TNS at SS
     - -139.7 / -28,623 ps
     - -208.9 / -69,880 ps
   * - Decision cycle, worst
     - -29.1 ps
     - -120.3 ps
   * - Global-route overflow
     - 1,000
     - 3,382
   * - Middle cut, M4 + M6
     - 69.1%
     - 74.4%

One stage for eight banks does not shorten the wire: the placer keeps the
stage near its source, and its outputs still reach 186 um of banks in one
cycle. The stage also adds 475 registers and pushes the middle cut over its
budget. The change was not adopted. A stage in each bank (about 3,400
flops) or a narrower broadcast would be the next things to try, together
with the decision cycle, which swings between -29 and -123 ps from one
placement to the next.
