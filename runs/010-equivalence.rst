010 Equivalence of the placed netlist and the CI target
=======================================================

The last netlist of the CI flow is the placed one, after the scan swap and
the chain stitching. The place stage writes only a database and a DEF, so
a small ``netlist`` stage now writes ``build/flow/netlist/placed.v`` from
the database, without the tap cells. ``make equiv`` proves that netlist
equal to the RTL. The RTL ties ``scan_out`` to zero, so the port is taken
off the reference and off a copy of the netlist. ``scan_en`` and
``test_mode`` are held at 0, all four clocks are listed, and the macros are
compared at their pins. The tool layer gives the job in detail.

We ran the proof on the netlist of commit 2da16fc, with and without the
inner stages of synthesis as hints. Without them the checker found no
relation between the registers and gave no answer inside its budget, so
the flat synthesis now writes its stages. The netlist is unchanged by
this, byte for byte. Two faults were planted by hand in a copy of an
earlier placement of the same RTL (before the tie-off cones of the old
``scan_out`` nets were removed), and both were found.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Hints
     - Result
     - Wall time (4 threads)
   * - placed, before the tie-off fix
     - synthesis stages
     - equal
     - 64 s
   * - placed, 2da16fc
     - none, budget 600 s
     - no answer
     - 513 s
   * - placed, 2da16fc
     - synthesis stages
     - equal
     - 66 s in the CI clone, 74 s in a second build
   * - one ``XOR2`` made ``XNOR2``
     - synthesis stages
     - different
     - 349 s
   * - port buffer of ``pcs_rx_valid`` made an inverter
     - synthesis stages
     - different, at ``pcs_rx_valid``
     - 354 s

The passing proof compared 2,306 points, among them 536 output bits and
1,696 pins of the 16 macros. The reference holds 13,941 register bits and
the netlist 13,814. Registers are matched by behaviour, not one to one, so
the bits that synthesis removed need no partner. Peak memory was 2.2 GB.

What the proof leaves open:

- Glitches on clocks and resets, and the clock-domain crossings. Several
  clocks require the rule on these to be off.
- Shift mode. The scan path is covered by the scan shift check on the same
  netlist instead.
- The contents of the macros, which are compared at their pins only.
- Power-up. Any start state of the netlist must act as some start state of
  the RTL, so no reset is assumed.

Flow checks
-----------

The CI flow must also fail on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro and an unconnected supply. We checked
where the flow reports each of these.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
     - Before this run
   * - Unconstrained endpoint
     - early sign-off run (``constrained``, every mode)
     - in CI
   * - Constraint that matches nothing
     - early sign-off run, and ``check-constraints`` on the stage logs
     - early run only
   * - Illegal macro
     - floorplan check (count, edge, orientation, pairs, halos) and the
       placement check of the place stage
     - in CI
   * - Supply pin off the grid
     - drop stage (``make ir``), which stops on it
     - not in CI
   * - Supply pin on no net
     - ``check-supply`` on the drop reports
     - not caught

The router reads an SDC object that matches nothing with a warning and
goes on, and the drop analysis only warns about a cell whose supply pin is
on no net. Both checks therefore read the flow's logs. Their bad case
(``make test-flow-checks``) takes the placed design, cuts one cell's VDD
pin from its net and runs the drop stage with an SDC that names a missing
port and pin. The stage passes, and both checks fail and name the faults.
A cell moved half a row off its rail stopped the drop stage itself.

The setup check of the timing stage lists 16 unconstrained endpoints in
functional mode: the scan-in pins of the first flop of each chain, which
only ``scan_in`` drives and which are idle while ``scan_en`` is 0. The
early run judges them in shift mode and passes, so they do not fail CI.

CI
--

``make ci`` runs the model tests, the sign-off run of lock, design, bench
and mutants, the flow through global placement with its checks, the
equivalence proof and the project's checks on the RTL and the placed
netlist (four-state reset, SLVT share, scan shift and their bad inputs).
We timed it in a fresh clone with an empty build folder, with 4 threads
for the flow and 4 cores for the sign-off runs.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - model tests
     - 2 s
     - pass
   * - sign-off: lock, design, bench, mutants
     - 1,056 s
     - fail, mutants 20 of 30 caught
   * - flow, floorplan and flow checks, early sign-off
     - 811 s (early run 604 s)
     - pass
   * - equivalence
     - 70 s
     - pass
   * - project checks
     - 116 s
     - pass
   * - total
     - 2,055 s (34 min)
     -

The mutants failure belongs to the committed bench. Most survivors sit in
the placement controller and its multiplier. CI stopped there as it
should, and the later steps were then run by hand in the same clone. The
lock check found nothing to compare against in the first step, so it was
not applicable there. It passed in the early run. The
total is above the 20 minutes we aim at, and mutants and the early run
take four fifths of it.

Not run in CI: idle power and clock insertion, which need the routed
design, and the planted faults of the proof, which take six minutes each.
