061 Gate proofs of the gates opened by a source's load
======================================================

The gates of release 1.4 that a source's load strobe opens (20 at ``TAPS``
= 3) had no proof. The equivalence checker pairs registers one to one, and
a held register equals what its sources would give it only in the states
reached from reset, so it left both cases undecided. On commit bf52bcb,
``make gate-proofs THREADS=3`` on this machine gave:

.. code-block:: text

   rx_canceler_gates     equivalent  undecided   not read                57  FAIL
   tx_tap_set_gates      equivalent  undecided   not read                29  FAIL
   GATE PROOFS FAIL: 16 of 18 as expected
   real    16m49.275s

Fix
---

The property checker (SymbiYosys, PDR) now takes these cases, on proof
tops that put the strobe tops of ``proofs/`` on one formal clock, with the
gate cells as latches turned into enables. For the canceler and for the
transmit tap set with all three tap selects it proves from reset that
every register behind a new gate holds its load while the gate is shut
(``_gates``), and that each gate is open whenever a source of its
registers has changed (``_strobes``, design review D15). A third case
(``_open``) shows that, where the first claim holds, the RTL with the new
gates held open loads the same value into every register, so from the
same power-up state both agree at every edge. A copy without the reset
term of ``level_pending`` or ``transmit_pending`` fails the first two, and
the third fails without the first claim. The equivalence checker keeps
the cases against release 1.3, and its transmit case takes the select of
tap 0 alone, since three made its lowering 160 s a copy. The property
cases run one at a time beside it, so the target takes 4 cores.

On commit b07659b the target passed in 683 s. The checker's side then
spent 163 s outside the checker, 112 s of it lowering the two transmit
candidates, while the property side sat idle after 312 s. On commit
d06c3b4 the property side lowers them after its own cases, and the checker
takes them last:

.. code-block:: text

   place_ctrl                equivalent  equivalent  -                      256  as expected
   place_ctrl-bad            different   different   -                      241  as expected
   tx_tap_set                equivalent  equivalent  as listed                2  as expected
   rx_canceler_gates         proved      proved      -                       50  as expected
   rx_canceler_strobes       proved      proved      -                       13  as expected
   rx_canceler_open          proved      proved      -                       17  as expected
   tx_tap_set_gates          proved      proved      -                       81  as expected
   tx_tap_set_strobes        proved      proved      -                       17  as expected
   tx_tap_set_open           proved      proved      -                       36  as expected
   rx_canceler_gates-bad     fails       fails       -                       15  as expected
   tx_tap_set_gates-bad      fails       fails       -                       26  as expected
   GATE PROOFS PASS: 26 of 26 as expected
   real    11m12.647s

.. list-table::
   :header-rows: 1

   * - Commit
     - bf52bcb
     - b07659b
     - d06c3b4
   * - Cases as expected
     - 16 of 18
     - 26 of 26
     - 26 of 26
   * - Undecided
     - 2
     - 0
     - 0
   * - Wall time (s)
     - 1,009
     - 683
     - 673
   * - Equivalence checker (s)
     - 703
     - 520
     - 626
   * - ``place_ctrl`` and its bad copy (s)
     - 411
     - 402
     - 497
   * - Property checker, beside it (s)
     - none
     - 312
     - 338

Open
----

The target still takes 673 s against the budget of about 600 s.
``place_ctrl`` and its bad copy take 402 to 497 s of the checker, which
varied with the other jobs on the machine. The case runs with free
registers, because release 1.3's controller does not pair one to one with
the present one, and a paired job and a bound of one reported difference
were tried without a gain (``tools/README.rst``).

``mutant-proofs`` still leaves ``active-2`` and ``active-4`` undecided.
The same property checker on the canceler and its mutated copy
(``active-2-induction-open``) got no answer within 600 s, while
``offset-kept-induction-open`` found its difference in 101 s.

``.ci/run`` was not run, because it starts the sign-off command, which
this run may not. ``make tools-present`` passes with the property checker
and its solvers added.
