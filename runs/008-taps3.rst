008 First placement at TAPS = 3
===============================

With TAPS set to 3 in the package, the whole flow ran from synthesis to
global route with the grid of run 006 and the gate rule of run 003.
Synthesis gave 86,956 cells (13,808 registers) and 13,647 um2 with the
macros' Liberty area.

.. code-block:: text

   placed: die 373.14 x 76.14 um, core 27927 um2
   cells 99677 (taps included), cell area 13909 um2, macros 1634 um2
   utilization 55.7 %
   setup WNS -214.6 ps, TNS -21400.5 ps (SS, func, ideal clocks)
   hold WNS 18.3 ps, TNS 0.0 ps
     worst of its group  -214.6 ps at rclk: u_corr_shift.err_word[32]$_DFF_P_/QN -> g_bank[2].u_corr_bank.agreements_held[3]$_DFF_P_/D
     worst of its group    13.1 ps at tclk: g_tx_tap[0].u_tx_tap_select.g_output[46].symbol_held[1]$_DFF_P_/QN -> u_tx_fir.g_half[1].g_symbol[46].sample[0]$_DFF_P_/D
     loop select cycle worst 92.8 ps
     loop decision cycle worst -43.5 ps
   Total   3543426  1623380  45.81%  8/5/949
   M4+M6 demand 1728 of 2604 free tracks, 66.4% (within the 70% budget)
   Worstcase IR drop: 1.19e-02 V   Percentage drop  : 1.70 %   (VDD)
   Worstcase IR drop: 1.16e-02 V   Percentage drop  : 1.65 %   (VSS)

- The worst paths are the correlator broadcast (window register to the
  banks' weight and agreement sums) and the carry chains of the receive
  canceler's sums, as in runs 003 and 007. The transmit path meets.
- The loop select cycle meets with 92.8 ps, with ideal clocks. Its skew
  and the pessimism removed per path are zero until the tree is built; the
  report keeps the clock paths expanded for that stage.
- The floorplan check passes (utilization 55.7%, 16 macros in their
  slots, 1112 pins, 16 chains of 483 to 959 flops). The early sign-off run
  on the placed DEF passes its checks (lock, placement taps, exceptions,
  constrained, sdc).

Not run: clock tree, hold repair, detailed routing, the sign-off workload.
