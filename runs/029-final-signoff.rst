029 Sign-off of the final commit
================================

After run 026 the bench gained the test of review case X1 with RCLK
stopped, and the project gained the hand-off views and document updates.
No input of the layout changed, so this run judges the layout of run 026
(built from commit 2ceeaed) with the configuration and bench of commit
8153f69: the whole sign-off command in both modes with ``--record``, at
``-j 10``, beside a clean-clone CI run.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 77 s
   PASS  gatesim      24 of 24 items passed, 815 s
   PASS  slack        45 of 45 items passed, 749 s
   PASS  ir           2 of 2 items passed, 1074 s
   PASS  mutants      2 of 2 items passed, 1141 s
         survivor 103 (control): rtl/rx_seq.sv:233: u_rx_seq.slot_apply stuck at 0
   PASS  sdc          25 of 25 items passed, 2112 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure is the same as in run 026 (setup +22.9 ps, hold +5.4 ps, IR
drop 2.74%, 142.0 mW, coverage 97.2% of lines and 94.8% of branches), and
``runs/signoff.csv`` did not change. The own checks of run 026 stand for
this layout.

The CI run on the same commit, from a clean clone with an empty home
folder and 4 sign-off cores, passed in 1,017 s (16.9 minutes):

.. code-block:: text

   === ci-model passed in 1 s
   === ci-signoff passed in 535 s
   === ci-flow passed in 372 s
   === equiv passed in 37 s
   === ci-checks passed in 71 s
   5 passed, 0 failed
