028 Synthesis clock relaxed by the reset paths (not adopted)
============================================================

After run 027 we read the synthesis estimate of the netlist of run 026
instead of the placed paths. It explains most of the placed misses. The
estimate missed the clock by 143 ps, and synthesis then aimed every path at
what was in reach (the log lines are in ``tools/log_excerpts.rst``):

.. code-block:: text

   Path from mrst_n to pkt_in_ready: ... slack -142.984
   Path from g_bank[5].u_corr_bank.agreements_held[0]$_DFF_P_/QN to
        g_bank[5].u_corr_bank.u_bins.u_macro/wdata_in[24]: ... slack -128.871
        (a ripple chain of 18 full adders)

Synthesis times the reset inputs against the packet port's budget, finds
the reset-to-``pkt_in_ready`` gates 143 ps late, and then lets every other
path of the clock miss by as much. The accumulators of the banks and the
canceler's sums are then built as ripple chains, which placement finds
100 to 200 ps late and the repair after the clock tree has to mend with
SLVT cells.

Two changes were tried on scratch copies, built from the RTL of run 026
through global route:

- A: the synthesis script declares the reset inputs a false path, since
  layout and sign-off time them under their own bound of one cycle.
- B: A, and each group of five symbols in ``rx_canceler`` gets its own copy
  of the four slicer offsets (396 registers more), which otherwise drive
  all 50 error sums.

.. list-table::
   :header-rows: 1

   * - Figure
     - 026
     - A
     - B
   * - Synthesis estimate of the clock
     - missed by 143 ps
     - met, 4 ps to spare
     - met, 1 ps to spare
   * - Synthesis cells
     - 87,017
     - 89,096
     - 89,781
   * - Placed WNS / TNS at SS
     - -139.7 / -28,623 ps
     - -136.2 / -2,274 ps
     - -61.5 / -489 ps
   * - Decision cycle, worst
     - -29.1 ps
     - -0.3 ps
     - +2.2 ps
   * - Middle cut, M4 + M6
     - 69.1%
     - 81.5%
     - 81.3%
   * - Global-route overflow
     - 1,000
     - 4,823
     - 3,373

B also went through the whole back end: no router marker, the router's
extraction at +15.5 ps of setup and +9.2 ps of hold after 228 ECO swaps,
but 974,742 um of wire (8% more) and 4,572 hold buffers. Its worst placed
path is a full adder driving a long wire into ``group_sum`` at 224 ps of
slew.

Neither was adopted. Both break the middle-cut budget of 70% that the
floorplan keeps for R9, B still misses the placed aim of -47 ps by 14.5 ps,
and each would need the whole sign-off run again. They show where the
placed misses come from and what the next step should be: take the reset
paths out of synthesis, then find why the faster netlist needs 17% more
tracks at the middle cut.
