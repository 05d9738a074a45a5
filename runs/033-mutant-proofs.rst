033 Proofs of the surviving mutants
===================================

Run 031 left four mutants of the mutants group alive, three in
``rx_canceler`` and one in ``rx_seq``, and argued from the RTL that none
changes a port of the chip. Here each one is compared with its own unit, the
unit's RTL against a copy of it with the mutation applied, as a sequential
equivalence from reset. ``make mutant-proofs`` runs every case again from
the committed files and writes into ``build/mutant-proofs``. It fails on a
case that ends otherwise than the table in ``proofs/mutants.py`` expects,
and on one left without an answer.

Method
------

``proofs/mutants.py`` copies the unit's RTL into the case folder and edits
the line of the mutation in the copy. The edit has the effect of the
sign-off's mutation, which works on the Yosys netlist of the whole chip
(``mutated.v`` of run 031's mutants group), and is not always the literal
change that the mutant's name suggests:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Sign-off's form in the netlist
     - Edit of the copy
   * - 95
     - the condition of the write of 0 to ``offset_triple_neg[2]`` is
       inverted, and the write of -3A after it wins, so the register is
       never reset and keeps its value through ``rst``
     - line 179: ``if (g != 2) offset_triple_neg[g] <= '0;``
   * - 103
     - the guard of ``active[2][0] <= 1'b1`` is tied true, so the bit loads
       1 at every edge
     - line 153: ``active[g][k] <= g == 2 && k == 0;``
   * - 108
     - the same for ``active[4][0]``
     - line 153: ``active[g][k] <= g == 4 && k == 0;``
   * - 109
     - ``!slot_apply`` in the term of ``request_seen`` is tied to 1
     - line 233: ``!slot_apply`` made ``!1'b0``
   * - 104 (caught by r5)
     - as 95, for ``threshold_neg[0]``
     - line 184: ``if (g != 0) threshold_neg[g] <= '0;``

The golden is the unit's RTL as word-level cells, written by the reference
step of synthesis. The candidate is the mutated copy, lowered by Yosys
(``proc``, ``flatten``, ``techmap``, ``dffunmap``) to its gate cells,
because the equivalence checker takes only a netlist as its candidate and
refused the word-level reference there. The lowering removes the x values
that ``proc`` writes into branches that a reset already decides, and the
script stops if any x or z is left.

Each proof starts both designs in any state, holds ``rst`` for the first 4
edges of ``clk`` and compares every output bit at every cycle after them.
All inputs are free and shared, ``rst`` included, so a later reset of any
length is covered. A register that the reset does not set may power up to
any value, independently in each design. The proofs are in two-state logic:
every input and register bit holds 0 or 1, and the references hold no x.

The only assumption is the reset of 4 edges at the start. The
specification's minimum reset is 16 ns with all clocks running, which at
RCLK (0.941 ns) is at least 17 edges of ``rclk_root`` with ``rclk_rst``
asserted. The loop gate is forced open from the first of them, so the
canceler on ``rclk_loop`` sees at least 16. A proof from a shorter reset
covers a longer one, since ``rst`` stays free afterwards. With a reset of
one edge the checker gave no answer for 103 within 600 s, because the
pipeline registers without a reset are then still open. No other input of
either unit is held: each is driven at the top by a register that changes
in operation (the configuration image, the controller, the tap select or
the sequencer), and ``test_mode`` and ``scan_en`` reach neither unit.

Controls
--------

Both units unchanged, and mutant 104, which the bench catches, ran through
the same flow. The unchanged units came out equivalent, which shows that
the lowering of the candidate keeps the unit's behaviour, and 104 came out
different, at ``decision`` on the first cycle after the reset. The bounded
miter also finds 104 different in its settled form, where ``decision`` is
not hidden.

Results
-------

All figures are of run 033, on commit ce28d0f's RTL (unchanged since
459ff1c), with 3 threads. The times are wall times of each proof.

.. list-table::
   :header-rows: 1

   * - Case
     - Tool and method
     - Depth
     - Outcome
     - Time
   * - 103
     - equivalence checker, sequential from reset
     - unbounded
     - proved equivalent
     - 55 s
   * - 108
     - equivalence checker, sequential from reset
     - unbounded
     - proved equivalent
     - 56 s
   * - 95
     - equivalence checker, sequential from reset
     - unbounded
     - different at ``abs_sum`` and ``error_sign``
     - 8 s
   * - 95, settled outputs
     - equivalence checker, sequential from reset
     - unbounded
     - no answer within 900 s (825 s of search), twice
     - 15 min each
   * - 95, settled outputs
     - SymbiYosys, ``abc pdr``; ``smtbmc yices`` k-induction; ABC
       ``&scorr`` and ``pdr``
     - unbounded
     - no answer, stopped by us after 2 to 11 minutes at frame 7 or 8
     - not kept
   * - 95, settled outputs
     - SymbiYosys, ``smtbmc yices`` BMC from power-up
     - 7 cycles (4 of reset, 3 after it)
     - no difference
     - 55 s
   * - 109
     - equivalence checker, sequential from reset
     - unbounded
     - different at ``slot_apply``
     - under 1 s
   * - 104 (control)
     - equivalence checker; SymbiYosys BMC on the settled outputs
     - unbounded; 7 cycles
     - different at ``decision``, in both
     - 8 s; 8 s
   * - ``rx_canceler``, ``rx_seq`` unchanged (controls)
     - equivalence checker, sequential from reset
     - unbounded
     - equivalent
     - 38 s, under 1 s

The proofs of 103 and 108 compared 302 output bits, with 2,555 register
bits in the golden and 2,453 in the lowered candidate, whose lowering drops
the bits that are constant or never read. Each took under 0.8 GB.
The cycle tables below are from SymbiYosys runs of a miter of the same two
RTL copies (cases ``95-open`` and ``109-open``), whose traces hold every
signal. The checker's own trace gave the inputs of its counterexamples, but
its values of internal registers did not follow the RTL from cycle to
cycle, so we did not use it for the tables.

Mutants 103 and 108
~~~~~~~~~~~~~~~~~~~

Both are proved equivalent, without a bound. The checker found a relation
between the registers of the two designs that holds at the end of the
reset and at every later edge, and that makes every output equal, and its
certificate was checked. This holds in two-state logic, as run 031 argued.
While the tap is masked, the golden holds ``single``, ``triple`` and
``active`` at 0, and the mutant holds the same zeros with ``active`` at 1.
A tap whose ``selected`` sign bit is 1 then adds all ones to the sum with a
carry-in of one, which is zero modulo 2^13, and the slicer compares and the
error are formed from the same sum. In four-state logic the two differ: an
unknown sign bit of ``selected``, as the tap select gives while its history
is still unknown after a reset, makes the mutant's row and its decision
unknown, where the golden's ``active`` of 0 masks it.

Mutant 95
~~~~~~~~~

Unproven. At the unit's ports the mutant is not equivalent. During a reset
``offset_triple_neg[2]`` keeps its value (its power-up value, or -3A of the
level before the reset) where the golden holds 0, so the error of symbols 20
to 29 that decide ``10`` differs. ``error_sign`` and ``abs_sum`` differ
during the reset and for the first edges after it:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Inputs (all others 0)
     - ``error_sign``, golden / mutant
     - ``abs_sum``, golden / mutant
   * - 0 to 2
     - ``rst`` held, ``sample`` 0, ``level`` 0
     - equal, then 0 / 0x3ff00000 from cycle 2
     - equal
   * - 3
     - ``rst`` held, every ``sample`` 0x80
     - 0 / 0x3ff00000
     - 0 / 0x2800
   * - 4 (first compared)
     - ``rst`` low
     - 0 / 0x3ff00000
     - 0 / 0x2800

In this run the mutant's ``offset_triple_neg[2]`` powered up to a value that
makes the error of symbols 20 to 29 negative where the golden's is not, and
the run holds the reset for the first 4 edges only. The same difference
follows a reset during operation, since the register then keeps -3A of the
level before the reset.

The edge that ends the reset loads -3A into both designs, so the difference
can last only until ``error_sign`` and ``abs_sum`` have been formed again.
To state that, ``proofs/rx_canceler_seen.sv`` wraps the canceler and shows
``error_sign`` from the second edge after the release of ``rst`` and
``abs_sum`` from the third, with every other output unchanged. With the
wrapper on both sides the proof is asked again (95 settled).

The checker gave no answer for the settled form within 900 s, and none
in a second run by hand with the registers that no reset sets coupled
between the two designs. This case is left out of ``make mutant-proofs``,
since it would fail the target, and runs alone with ``make
build/mutant-proofs/95-settled/status``. PDR, k-induction and ABC's signal correspondence followed by PDR
also stopped without an answer. Signal correspondence (run from an all-zero
power-up) merged only about half of the register pairs, because the registers of the error path and of the
LMS steps are equal only under a condition on the cycles since the release.
A bounded run from power-up reached 7 cycles with no difference: the reset
of 4 edges and 3 cycles after it, which covers the window that the wrapper
hides but not the first LMS step. The same bounded run on 104 (caught by
the bench) finds the difference at ``decision`` on the first compared
cycle. 95 therefore stands as unproven, bounded to 7 cycles from power-up
in its settled form.

The LMS steps inside the unit use the error signs, and ``tap_cfull`` is an
output, so a proof of the settled form would also show that no step
differs. The first LMS step after a reset is taken at the fifth edge after
the release, when ``lms_valid[4]`` is first set. Outside the unit, run 031
argued that the correlator reads no error sign of the first words after an
enable and that ``rx_seq`` holds its error sum at 0 until the correlator
runs. Neither is checked here. Note that with the lane down the loop gate
passes one edge after the release and then stops, so the differing
``error_sign`` stays on the canceler's output and in the first words of
``err_history`` until the lane is enabled.

Mutant 109
~~~~~~~~~~

Unproven. The mutant is not equivalent at the unit's ports, with
``slot_apply`` differing 4 edges after a request is seen:

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``rx_enable``
     - ``lslot_req``
     - ``request_seen``, golden / mutant
     - ``slot_apply``, golden / mutant
   * - 0 to 3
     - 0
     - 0
     - 0 / 0
     - 0 / 0
   * - 4
     - 1
     - 0
     - 0 / 0
     - 0 / 0
   * - 5
     - 1
     - 1
     - 0 / 0
     - 0 / 0
   * - 6
     - 1
     - 0
     - 1 / 1
     - 0 / 0
   * - 7
     - 1
     - 1
     - 0 / 0
     - 1 / 1
   * - 8
     - 1
     - 0
     - 0 / 1
     - 0 / 0
   * - 9
     - 0
     - 0
     - 0 / 0
     - 0 / 1

``rst`` is held for cycles 0 to 3 and low after them, and ``search`` is 0.
The request of cycle 5 is applied in cycle 7 by both. The golden ignores
the request still raised in cycle 7 because ``slot_apply`` is set, and the
mutant takes it and applies again in cycle 9.

The controller raises ``lslot_req`` and holds it until the edge after
``slot_apply``, so a request is still seen in the cycle of its own apply.
In the chip, then, the mutant always repeats ``slot_apply`` two edges after
an apply that the controller asked for, as run 031 found. Whether the
repeat changes a port depends on the controller, the canceler and the tap
select together, which no proof here covers. By our reading of the RTL,
which no proof or simulation here checked, a slot changed by the
controller in the cycle after the apply would be taken by the repeat two
edges early, with the new enable and coefficient but the select delay of
the cycle before, and the canceler would run on that delay for two words
until the apply that answers the new request. Run 031 argued that no second slot change can come that soon,
because configuration images arrive at least ten edges apart. That argument
also needs the controller's own slot changes of a search pass to stay clear
of a requested apply, and it was not checked.

What was not done
-----------------

- No proof at the level of the chip. The equivalence of 95 and 109 at the
  ports of ``fte`` rests on run 031's reading.
- An unbounded proof of the settled form of 95. Its bounded run covers
  7 cycles from power-up, not the first LMS step after a reset nor the
  correlator's start.
- The bounded runs start every register from any power-up value, so their
  reset is the one that the miter forces for the first 4 edges, and the
  free ``rst`` after it.
- Four-state behaviour is not covered by any of these proofs.
