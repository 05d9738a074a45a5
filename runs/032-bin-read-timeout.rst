032 Bin-read time-out
=====================

The packet port answers a bin read with code 2 when RCLK gives no reply
within 2^20 MCLK cycles (``BIN_TIMEOUT``, ``TIMEOUT_BITS`` = 20 in
``pkt_port``). No bench run reached it, and the sign-off coverage listed the
branch (``rtl/pkt_port.sv:266``) as missed. We added the testbench test
``timeout``, which reaches it with the counter as built. It runs from
``make check-timeout`` and not from the sign-off bench. The RTL did not
change.

Cost of the time-out
--------------------

The sign-off bench builds with Verilator (``--timing``, ``-O1``), and we used
its own build and compile commands from ``build/so-bench/bench``. The 12
sign-off runs were timed one by one with that binary. The other rows come
from scratch copies of the testbench (not committed) with a test that powers
up and then holds ``rclk`` low for 2^20 MCLK cycles (3.355 ms).

.. list-table::
   :header-rows: 1

   * - What ran
     - Simulator
     - Wall time
   * - the 12 sign-off runs, one after another (r3 the longest, 0.69 s)
     - Verilator, RTL
     - 3.0 s
   * - ``signoff run signoff/fte.toml --only bench`` (``-j 3``), build included
     - Verilator, RTL
     - 32 s
   * - 2^20 MCLK cycles, RCLK stopped, TCLK and MCLK running, lanes down
     - Verilator, RTL
     - 9.8 s
   * - the same with TCLK stopped too
     - Verilator, RTL
     - 8.9 s
   * - the ``timeout`` test (seed 1)
     - Verilator, RTL
     - 10.3 s
   * - the ``timeout`` test, ``make check-timeout`` (2 threads), build included
     - the simulator
     - 29 s
   * - 2^20 MCLK cycles, RCLK stopped, on the synthesized netlist that the
       sign-off of run 031 simulated, built with its gate-simulation options
     - Verilator, gates
     - 187 s
   * - the ``timeout`` test on that netlist build (random start 2), passed
     - Verilator, gates
     - 183 s
   * - r3 on that netlist build
     - Verilator, gates
     - 2.1 s

Pausing the testbench's own processes during the wait changed nothing
(10.8 s), so the time goes into the design model. Stopping TCLK as well saves
only 10%, because MCLK edges dominate.

Choice
------

A thirteenth bench run cannot be added. With ``+test=timeout`` as a
thirteenth entry of ``bench`` / ``plusargs`` in ``design.json``,
``signoff run signoff/fte.toml --only design`` failed with
``fail bench/runs: 13 runs (at most 12)``. The test could instead be
appended to one of the 12 runs. The RTL runs would go from 3.0 s to about
13 s, still within the 40 s that the sign-off help asks for. However, the gate
simulation repeats every run on two netlists from four starts, and at 187 s
a repetition on the synthesized netlist that adds 25 CPU minutes or more. The
whole gate-simulation check took 857 s in run 031. Each mutant that reaches
the run would also pay another 10 s or more. We judged that too slow for the
sign-off bench.

The test runs instead as an extra bench of the sign-off configuration
(``[[extra_bench]]`` in ``signoff/fte.toml``, the same testbench with
``+test=timeout``). The command counts an extra bench for coverage and
mutants, not for gate simulation or at a release, and the mutants group
requires it to pass with no mutant on. ``make check-timeout`` also runs the
same test in the simulator, where the bench's last line decides. It is part
of ``make checks`` and of ``ci-checks``. The counter is not shortened or
forced anywhere.

What the test checks
--------------------

The lane runs on case ``r1``, and one bin read is answered normally first.
Then ``rclk`` is held low while TCLK and MCLK run.

* The bin read of bin 511 is answered with a bin response (type 8, length 3)
  carrying its own tag, address (code) 2 and three zero payload words, with
  ``pkt_out_last`` on the third. The header is taken 2^20 + 2 to 2^20 + 64
  MCLK cycles after the read's last word. Over seeds 1 to 7 it came after
  2^20 + 2 to 2^20 + 4 cycles.
* A write to ``TXTAP[2]``, queued behind the read, is not taken while the
  response is awaited (the bench's existing check on ``pkt_in``). It then
  takes effect, and a read of the slot returns the written value.
* RCLK runs again, and the controller answers the held request in the next
  ranking pass (the testbench cannot see this reply, see below). A second
  bin read is sent 16 words into that pass, so
  the late reply arrives while the second read is outstanding. The second
  read must be answered with code 0 from the next epoch, with the model's
  values for its bin. One pass later the count of bin responses since RCLK
  stopped must be exactly 2.

A scratch build that printed the port's internal signals showed that the
late reply (request tag 2) reached the port while tag 3 was outstanding and
was not taken, for each of seeds 1 to 7. The testbench itself does not look
inside ``dut``.

The interface document already said that a late reply is discarded by its
tag. Its Parsing section now also states that the timed-out request is still
answered once RCLK runs, and that the late reply gives no response and is
never taken for a later read. That is what the RTL does.

Failure on bad inputs
---------------------

``make check-timeout`` was run with ``CHECK_BENCH_LIST`` pointing at scratch
copies of ``pkt_port`` (not committed).

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - none
     - ``bin-read time-out: BENCH PASS``, code 2 after 1,048,579 cycles
   * - ``BIN_TIMEOUT`` = 3
     - FAIL: ``bin read 511 answered with code 3 ... expected code 2 and zeros``
   * - ``TIMEOUT_BITS`` = 21
     - FAIL: ``no response to tag 8 (bin read 0x00) in 1048640 mclk cycles``
   * - tag left out of the reply match
     - FAIL: ``bin 401 (d = 501) of epoch 1: acc_dec 214 acc_err -12, expected -98 and -38``
       and ``answered from epoch 1, expected 2``
   * - a file list that does not exist
     - FAIL (code 1), the simulator cannot read the list

The same three RTL changes also failed in Verilator.

Coverage
--------

``signoff run signoff/fte.toml --only bench,coverage``, before (an export of
commit ce28d0f) and after (with the new test, before the extra bench), and
``--only design,bench,coverage`` with the extra bench (commit 8ad4fe4 and
the configuration entry above, in 106 s at ``-j 4``). At a release only the
12 runs of the bench count, which give the figures of the first two rows.

.. list-table::
   :header-rows: 1

   * - 
     - Bench
     - Lines
     - Branches
     - ``pkt_port.sv:266`` (time-out)
   * - before
     - 12 of 12 runs pass
     - 97.208% (1149 of 1182)
     - 94.836% (404 of 426)
     - missed
   * - after, the test outside the sign-off
     - 12 of 12 runs pass
     - 97.208% (1149 of 1182)
     - 94.836% (404 of 426)
     - missed
   * - after, with the extra bench
     - 12 of 12 runs pass
     - 97.716%
     - 95.070%
     - reached

Line coverage of the ``timeout`` run alone, from a Verilator build with
``--coverage-line``, counts the time-out branch once.

Not checked
-----------

* Whether the write behind the read reaches TCLK. The transmit path stays
  down, so only the register read-back is compared.
* A late reply with no bin read outstanding. The test covers only the case
  with the next read outstanding.
* Gate simulation and mutants of the ``timeout`` test, which the sign-off
  command does not run. The test passed once on the synthesized netlist
  (above), and was not run on the final netlist.
