049 Attempt 3: local clock gates in the RTL
===========================================

Run 047 showed that gating registers saves about 2.4 uW a bit with the
clock tree behind the gate, but the flow's equivalence check could not
prove gates that synthesis infers. This attempt puts the gates in the RTL,
as ``clock_gate`` instances like the regional gates, so that both sides of
that proof hold the same cells, and takes in the registers that synthesis
had left with their multiplexers. Global placement keeps no repair, as in
run 047, and synthesis infers no gates. The layout was built from an empty
build folder at 4 threads and signed off at 10 cores. Its inputs are
those of commit 4aefc1e, except that the sign-off configuration had
neither the crossing entry below nor the recovery goals when the run
started.

RTL
---

Each gate's enable is the load condition of its registers, with the
register's reset where that has priority (*Ubrique-FTE clocking*, Local
clock gates).

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Registers behind them
   * - ``cdc_handshake`` (three instances)
     - ``u_held_gate``, ``u_data_gate``
     - ``held`` and ``dst_data``, 796 bits
   * - ``rx_tap_select`` (three taps)
     - ``u_code_gate``
     - word, wrap, coarse and fine codes
   * - ``rx_canceler``
     - ``u_rank_gate``
     - ``rank_cfull``, 36 bits
   * - ``place_ctrl``
     - ``u_window_gate``, ``u_estimate_gate``
     - the magnitudes beside each slot, and the estimates and figures of a
       pass

``make gate-proofs`` proves each unit equal to its RTL of release 1.2 from
a reset, and each bad copy, with one term out of one enable, different:

.. code-block:: text

   case                  expected    checker      seconds  result
   cdc_handshake         equivalent  equivalent         0  as expected
   rx_tap_select         equivalent  equivalent         1  as expected
   rx_canceler           equivalent  equivalent       128  as expected
   place_ctrl            equivalent  equivalent        55  as expected
   cdc_handshake-bad     different   different          1  as expected
   rx_tap_select-bad     different   different          1  as expected
   rx_canceler-bad       different   different          3  as expected
   place_ctrl-bad        different   different        148  as expected
   GATE PROOFS PASS: 8 of 8 as expected

All sixteen testbench runs passed on the new RTL in the simulator, and the
flow's equivalence check proved the placed netlist equal to it.

Power and area
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline (045)
     - Attempt 1 (047)
     - This run (049)
   * - Power (mW)
     - 141.33
     - 138.89
     - 137.54
   * - Cell area (um2)
     - 15,113.6
     - 14,879.1
     - 14,765.4
   * - Registers (mW)
     - 20.58
     - 19.77
     - 19.34
   * - Clock tree (mW)
     - 8.97
     - 7.50
     - 6.97
   * - Inverters behind registers
     - 11,000
     - 10,036
     - 9,814
   * - Repair buffers
     - 7,626
     - 5,166
     - 5,624
   * - Hold buffers
     - 3,689
     - 3,847
     - 3,684

The quiet registers with an enable fell from 2.59 to 1.10 mW. Those without
one (3,169 bits, 2.23 mW) are now the largest share that a gate could
reach, and the plan leaves them as they are.

Sign-off
--------

Every group that finished passed but one, ``crossings``:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 200 s
           fail unlisted/func: 493 crossings with no [[crossing]] entry: trst_n (asynchronous) to u_tx_front.g_half[1].valid (tclk).

The transmit handshake's destination gate has ``tclk_rst`` in its enable,
and ``tclk_rst`` comes from the last stage of the ``trst_n`` synchronizer,
whose asynchronous set makes the assertion reach the gate. The crossing
check then follows ``trst_n`` through the gated clock to every TCLK register
behind the image. The same path from ``rrst_n`` and ``mrst_n`` was already
listed, as the reset entry of scheme ``other`` with its reason, and
``trst_n`` joined that entry with a sentence on the gate's latch. The
crossings group alone then passed (8 of 8).

The slack from the sign-off's own timing sessions was +24.7 ps of setup
(func, SS) and +8.5 ps of hold (shift, FF). The run was stopped during its
last timing audits to make room for the release run, so the clock, SDC and
exception groups and the goals and record did not report here; run 050
runs them all. Mutants passed, with control mutants 96, 104 and 109
surviving (80% by the bench alone) and, of all mutants, 19, a test-mode
input of the RCLK root multiplexer stuck at 1 (96.7%). The mutant numbers
moved with the new lines of the RTL.

The own checks on this layout passed: four-state reset (4 seeds and 8
random starts), SLVT share 14.41%, idle power 5.75% of full search, scan
shift through 16 chains, clock insertion and skew, the bin-read time-out,
the LTAP pair, the empty slots and the apply test. The trunk report:

.. code-block:: text

   TRUNK PASS: rclk insertion 319.6 ps, skew 57.3 ps; tclk insertion 264.6 ps, skew 22.3 ps (limits 350, 80);
   4 gated rclk regions (at least 4); 6 of 6 enables met; 6 of 6 gate sites within 31 um; 9 of 9 local gate enables met

The nine local gates on RCLK and TCLK have at least +253.0 ps of enable
setup at SS and +89.0 ps of hold at FF. The three MCLK gates are timed by
the sign-off alone.
