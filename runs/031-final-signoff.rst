031 Sign-off of the final commit
================================

The sign-off of run 030 left six mutants alive in the mutants group, five
of them in the per-group copies of ``rx_canceler``. We read each against
the specification and the model, and ran the RTL and each mutant side by
side under the 12 bench runs, comparing every output at every edge. Two
mutants change a defined behaviour that no test looked at, and commit
459ff1c adds a check for each:

- Mutant 107 leaves the products of tap 2 in the sum while the tap is
  disabled, so a disabled slot that still holds a coefficient cancels. r4
  now runs case ``high`` again with its disabled slots at d = 150 and
  c = 80, and the model's words must come out unchanged. The mutant fails
  with ``pcs_rx_data word 13 of case high (enable 56): 10 symbols differ``.
- Mutant 104 keeps the slicer threshold of one group through ``rrst_n``.
  The specification now states, in its Resets section, that
  ``pcs_rx_data`` after a reset of the minimum length does not depend on
  the state before it. r5 runs the lane at LEVEL 100 and then at LEVEL 20,
  takes it down, and compares ``pcs_rx_data`` over 40 cycles of an
  ``rrst_n`` pulse on the same samples. The mutant fails 22 cycles after
  the assertion.

No port differs in any cycle under the other four, on our reading and in
the side-by-side runs. None of them is proved: the command's own proof runs
out of time at this size, and we ran no proof of our own.

- 103 and 108 set ``active`` of group 2 and group 4, tap 0, where the
  product is held at zero. A negated zero is all ones plus a carry-in of
  one, which is zero modulo 2^13, so the sum and both slicer compares are
  the same. Only a four-state simulation, where an unknown history sign
  could reach the sum, would show a difference.
- 95 changes the reset value of a copy of -3A, which feeds only the error.
  The correlator writes from word 13 and reads error signs no further back
  than word 10, the LMS steps start after the refill, and the error sum is
  held at zero until the correlator runs.
- 109 repeats ``slot_apply`` two edges after an apply that the controller
  requested. By then no slot differs from the one in force, so nothing
  changes. A second slot change would have to arrive within four RCLK
  edges, and configuration images come at least ten edges apart.

The layout of run 030 did not change. The whole sign-off command ran again
on commit 459ff1c with ``--record``, at ``-j 9``:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  slack        45 of 45 items passed, 597 s
   PASS  gatesim      24 of 24 items passed, 857 s
   PASS  ir           2 of 2 items passed, 1105 s
   PASS  mutants      2 of 2 items passed, 1176 s
         all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
         control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
         survivor 95 (control): rtl/rx_canceler.sv:179: 'offset_triple_neg[g] <= '0' inverted
         survivor 103 (control): rtl/rx_canceler.sv:157: 'rst || refill || !tap_en[k]' stuck at 0 in 'active[g][k] <= 1'b1'
         survivor 108 (control): rtl/rx_canceler.sv:157: 'rst || refill || !tap_en[k]' stuck at 0 in 'active[g][k] <= 1'b1'
         survivor 109 (control): rtl/rx_seq.sv:233: u_rx_seq.slot_apply stuck at 0 in '!slot_apply'
   PASS  sdc          25 of 25 items passed, 1684 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other figure is that of run 030 (setup +27.1 ps, hold +10.6 ps, IR
drop 2.74%, 140.9 mW, coverage 97.2% of lines and 94.8% of branches), and
``runs/signoff.csv`` did not change.

The CI run on the same commit, from a clean clone with an empty home folder
and 4 sign-off cores, passed in 962 s (16.0 minutes):

.. code-block:: text

   === ci-model passed in 1 s
   === ci-signoff passed in 524 s
   === ci-flow passed in 335 s
   === equiv passed in 33 s
   === ci-checks passed in 69 s
   5 passed, 0 failed

The own checks ran again on this commit (``make checks``), since the
idle-power check runs the bench's workload, and gave the figures of run
030: 12 four-state and random starts passed, SLVT 12.16%, idle 6.29% of
full-search power, 16 chains of 14,517 flops shifted, and the clock
insertion and skew unchanged.
