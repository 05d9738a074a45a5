038 Surviving mutants 95 and 109
================================

Run 031 left mutants 95 and 109 alive, and run 033 found each different
from its own unit at the unit's ports, with neither proved nor disproved at
the ports of ``fte``. A new testbench test, ``ltap_pair``, now fails on 109
through the ports of ``fte`` and passes on the RTL as built. For 95 we found
no test, and a bounded check of the settled canceler now reaches 24 cycles
from power-up with the reset held once. With ``rst`` free it still reaches 7
cycles, as in run 033. The RTL did not change.

All figures are of run 038, on the RTL of commit 4244b90 (unchanged since
459ff1c), with at most 5 threads.

Mutant 109
----------

The mutant takes ``lslot_req`` as a new request in the cycle of the apply
that answers it, because the controller drops the request only at the edge
after ``slot_apply``. It therefore applies again two edges later. The repeat
changes nothing unless the controller's slot outputs have changed since the
first apply. When they have, the canceler takes the new enable and
coefficient at the repeat, while the tap select loads its codes from the
delay of two edges before. For two words the tap then cancels with the new
coefficient at the old delay.

The controller changes a local slot outside a pass only for a new
configuration image: the lane enable, an edge of ``search``, or an ``LTAP``
entry with ``search`` at 0. With both clocks running, an image follows the
one before by at least 9 RCLK edges: the acknowledge needs two MCLK edges
through its synchronizer, the next image is taken at a third, and the
request needs three RCLK edges to be loaded. The case needs the second image
within four edges of the first. A stopped RCLK (a loss of the recovered
clock) lets the acknowledge cross with no RCLK edge in between, and the next
image is then loaded at the third edge after RCLK runs again. That is how
the test reaches the case. We found no way to reach it with RCLK running.

The test
~~~~~~~~

The lane runs on case ``ltap_pair`` (``tests/gen_cases.py``, 360 words,
``LEVEL`` 32, ``EPOCH.s`` 2, search and tracking off), whose channel has an
echo of 10 at 237 UI and no noise. Slot 0 is written twice during operation:

.. list-table::
   :header-rows: 1

   * - Entry of ``LTAP[0]``
     - en, d, cfull
     - c
     - Effect on y
   * - before (written at the bring-up)
     - 0, 0, 0
     - 0
     - echo left, at most 30 against a margin of 32
   * - first write
     - 1, 150, 8
     - 0
     - echo left, as before
   * - second write
     - 1, 237, 160
     - 10
     - echo cancelled

With any of the three entries in force the slicer decides every symbol as
sent, so the model's output does not depend on the words at which the
writes take effect. The generator checks this for five pairs of words, and
checks that a tap at 150 with c = 10 for two words changes the output.

At word 40 the test stops RCLK and sends both writes, 8 MCLK cycles apart.
RCLK then runs for three edges, which load the first image, and stops again
for 16 MCLK cycles while the second image crosses. From then on RCLK runs,
every receive word is compared with the model, and ``LSLOT[0]`` must read
the second entry. A scratch copy of the testbench (not committed) printed
the lane's internal signals at each RCLK edge, by the testbench's word
count:

.. list-table::
   :header-rows: 1

   * - Word
     - Event
     - ``slot_apply``, as built / mutant
     - Slot 0 in force, as built / mutant
   * - 44
     - first image loaded
     - 0 / 0
     - off / off
   * - 45
     - controller offers (1, 150, 8), raises ``lslot_req``
     - 0 / 0
     - off / off
   * - 47
     - second image loaded
     - 1 / 1
     - off / off
   * - 48
     - controller offers (1, 237, 160), raises ``lslot_req`` again
     - 0 / 0
     - first write / first write
   * - 49
     -
     - 0 / 1
     - first write / first write
   * - 50
     -
     - 1 / 0
     - first write / c = 10 at d = 150
   * - 51
     -
     - 0 / 1
     - second write / c = 10 at d = 150
   * - 52
     -
     - 0 / 0
     - second write / second write

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - RTL
     - Run
     - Result
   * - as built
     - ``make check-ltap-pair`` (the simulator, 2 threads), 1.5 s
     - ``BENCH PASS``, 194 receive words compared
   * - as built
     - the simulator, ``+seed`` 2, 3 and 5
     - ``BENCH PASS``
   * - as built
     - Verilator build of the sign-off bench, ``+seed`` 1, 2 and 3
     - ``BENCH PASS``, 201 to 205 receive words compared
   * - mutant 109 (``proofs/mutants.py tree 109``)
     - the simulator, ``+seed`` 1, 2, 3 and 5
     - ``BENCH FAIL``, the same two words each time

The failing lines on the mutant, seed 1::

  ERROR 285.452 ns [ltap_pair] pcs_rx_data word 50 of case ltap_pair (enable 1): 18 symbols differ, first symbol 1 seen 1 expected -1
  ERROR 286.393 ns [ltap_pair] pcs_rx_data word 51 of case ltap_pair (enable 1): 11 symbols differ, first symbol 4 seen -1 expected 1

The specification requires that a tap's delay and coefficient change only
between words, and that ``d_k(w)`` and ``c_k(w)`` are the values in force
for word w, each changed ``LTAP`` entry being loaded on a word boundary
(*Ubrique-FTE specification*, Canceler and Placement controller). The
mutant's words 50 and 51 use the coefficient of one entry at the delay of
the other.

The test is an extra bench of the sign-off configuration, beside the
time-out test, because the twelve bench runs are at their limit. ``make
check-ltap-pair`` runs it with the testbench's own verdict and is part of
``make checks`` and ``ci-checks``. ``make check-cases`` builds a copy of
the whole RTL with mutation 109 and requires the same check to fail on it
with a ``pcs_rx_data`` mismatch.

The sign-off's mutants group (``signoff run signoff/fte.toml --only
mutants -j 4``, 792 s) now catches 109 with the new extra bench::

  control pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
  109,control,caught,fte_tb.test=ltap_pair,"rtl/rx_seq.sv:233: u_rx_seq.slot_apply stuck at 0 in '!slot_apply', ...

Run 031 had 16 of 20. The other draw stays at 30 of 30, and the survivors
are 95, 103 and 108. The bench group passed as before (18 of 18 items,
47 s); it does not run extra benches.

Slot changes of a search pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

By our reading of the RTL, which no run here checked, the controller's own
slot changes cannot meet a requested apply. A pass starts only with
``search`` already at 1, its steps end 61 cycles after its start, and its
slots apply at the start of sweep 3, about 96 cycles after it. A request with ``search`` at 1 comes only from the
enable or from the rising edge of ``search``, and both come before a pass
can start. The one overlap is a rise of ``search`` at the very edge at which
a pass applies. The repeat then finds every slot disabled and rewrites only
their delay fields, which read 100 in the mutant where the RTL as built
keeps the manual delay. The testbench compares only the enable of a
disabled slot.

Mutant 95
---------

The mutant keeps ``offset_triple_neg[2]`` through ``rst``, so the error of
symbols 20 to 29 that decide ``10`` differs during a reset and for the
first edges after it (run 033). The settled form (``rx_canceler_seen``)
hides ``error_sign`` for the first edge after the release and ``abs_sum``
for two, and compares every output from then on.

Bounded checks
~~~~~~~~~~~~~~

Each check starts both copies from any power-up state, holds ``rst`` for
the first 4 edges and counts its depth in cycles from power-up, as in run
033. In the once cases ``rst`` stays low after those edges. Every register
of the canceler that no reset sets is loaded at every edge from the inputs
and from registers that the reset sets, at most three stages deep. At the
end of any reset of 4 edges or more, the state is therefore one that the
first 4 edges from power-up also reach, since the mutant's kept offset is
free at power-up. The specification's shortest reset gives the canceler at
least 16 edges (run 033), so the once cases cover every reset of the
specification, for the given number of cycles after its release, as long as
no second reset comes within them. With ``rst`` free a later reset of any
length is covered.

The frames cases unroll the miter in ABC (``frames``), sweep it for equal
nodes (``fraig``) and hand the rest to its SAT solver (``dsat``). With the
reset held once, in the runs by hand at 8 to 16 cycles, the sweep merged the
two copies completely and left no logic for the solver.

.. list-table::
   :header-rows: 1

   * - Case
     - Method
     - ``rst`` after power-up
     - Reached
     - Time
   * - 95 settled
     - SymbiYosys, ``smtbmc yices``, depth 12 asked
     - free
     - no difference up to cycle 6; cycle 7 no answer, stopped
     - 1.4 min to cycle 6, then 21.6 min
   * - 95 settled
     - SymbiYosys, ``abc bmc3``, depth 12 asked
     - free
     - no difference up to cycle 6; cycle 7 no answer, stopped
     - 2.3 s to cycle 6, then 31 min
   * - 95 settled
     - SymbiYosys, ``abc bmc3``, depth 16 asked
     - held low
     - no difference up to cycle 7; cycle 8 no answer, stopped
     - 536 s to cycle 7, then 12 min
   * - ``95-settled-frames``
     - unrolled, swept, SAT
     - free
     - no difference in 7 cycles; 8 cycles no answer, stopped
     - 73 s, the model's build included; 25 min
   * - ``95-settled-once-frames``
     - unrolled, swept, SAT
     - held low
     - no difference in 24 cycles (4 of reset, 20 after it)
     - 78 s, the model's build included
   * - ``104-settled-once-frames`` (control)
     - unrolled, swept, SAT
     - held low
     - different, found in 8 cycles
     - 100 s

``make mutant-proofs`` runs the three frames cases with the others and
passed all 14 cases in 820 s at 3 threads. The runs that gave no answer
were started by hand on the same miters, with the depth or engine edited,
and are not part of it.

With a depth of 24 the once case covers the first LMS step after the
release, which is taken at the fifth edge after it and shows on
``tap_cfull`` at the earliest in cycle 10, and the steps of the next 13
cycles.

No bench test
~~~~~~~~~~~~~

We found no test through the ports of ``fte`` that could kill 95, and wrote
none. After ``rrst_n`` the configuration image is reset with the lane
disabled, so the lane stays down until the image is sent again. The
differing error signs then reach only the first words of ``err_history``,
the LMS pipeline and the error sum. By our reading, which no run here
checked, the correlator reads no error sign older than word 0, no LMS step
is taken for the 13 refill words after the enable, and ``rx_seq`` holds its
error sum at 0 until the correlator runs, so none of them reaches a port.
The sign-off's mutant runs of the twelve bench tests and the time-out test
did not kill 95 (run 031).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run 033
     - Run 038
   * - 109
     - survives; different at ``rx_seq``'s ports
     - killed through the ports of ``fte`` by ``ltap_pair`` (words 50 and
       51), also in the sign-off's mutants group
   * - mutants group, control draw
     - 16 of 20 caught (run 031)
     - 17 of 20 caught
   * - 95
     - survives; settled form no different in 7 cycles from power-up
     - survives; settled form no different in 24 cycles with the reset held
       once, 7 cycles with ``rst`` free

What was not done
-----------------

- No check at the level of ``fte`` for 95, and the settled form is still
  not proved without a bound.
- The ``ltap_pair`` test needs RCLK stopped and restarted at chosen edges.
  Whether a loss of the recovered clock in operation is within the chip's
  intended use is not stated by the specification, which names it only for
  the transmit path.
- The rise of ``search`` at a pass's apply edge was not simulated.
- The sign-off was not run in full, only its bench and mutants groups.
  Gate simulation does not repeat extra benches.
- Four-state behaviour is not covered by the bounded checks.
