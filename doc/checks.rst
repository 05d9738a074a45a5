Project checks
==============

The sign-off command judges most of ``fte``. Five targets of the
specification are outside what it measures, and we check them with short
scripts of our own. A sixth script checks the routed clock trunks against
*Ubrique-FTE clocking*. One behaviour of the packet port, the bin-read
time-out, takes too long for gate simulation to repeat. The sign-off
command runs it as an extra bench for coverage and mutants only, and a
seventh target runs that testbench test alone with its own verdict. An
eighth runs the testbench test of two ``LTAP`` writes that reach the lane
three RCLK edges apart, which the sign-off also runs as an extra bench.
Two more testbench tests read the local slots back against the
specification, which release 1.1 failed (run 041), and the sign-off runs
them as extra benches too. A monitor bound into the bench runs watches the
slots around every requested apply. Another target proves each unit that
changed for power or area against release 1.3, and two more judge the
mutants that outlive the testbench, by the tests that kill them and by
proofs at their units. Two more hold the layout to its plans: the
floorplan check, which CI runs on the placed DEF, and the abstract check,
which reads the hand-off LEF at a top that routes over the block. A port
bench of three tests, which the sign-off runs as an extra bench, holds
three behaviours at the ports that release 1.6 got wrong. Each
script prints a table, ends with a ``PASS`` or ``FAIL`` line and exits
non-zero on a failure. A
missing or unreadable input, a line that a script cannot read, a crash or a
time-out is a failure, never a pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Measures
     - Limit
     - Input
     - Make target
   * - Four-state reset
     - control outputs after each reset, lane down
     - no X or Z, ``pcs_rx_valid`` 0, ``serdes_tx_data`` 0
     - RTL
     - ``check-xcheck``
   * - SLVT share
     - SLVT cells over all logic cells
     - 28%
     - any netlist
     - ``check-slvt``
   * - Idle power
     - standard-cell power, lane down, over full search, at the rate's
       period
     - 15%
     - final netlist and parasitics
     - ``check-idle-power``
   * - Scan shift
     - a random stream through every chain
     - every bit arrives, after the chain length
     - stitched netlist
     - ``check-scan``
   * - Clock insertion and skew
     - clock arrival at every register and macro clock pin, at SS
     - 350 ps insertion, 80 ps skew, RCLK and TCLK
     - DEF after the clock tree, or the final DEF and SPEF
     - ``check-clock-cts``, ``check-clock``
   * - Clock trunks
     - gate sites, stage arrivals, trunk routing and enable slack against
       the clocking plan, at SS and FF, at the rate's period
     - as for the clock check, at least 4 gated RCLK regions, enables met,
       gates within 31 um of their sites
     - final DEF, the rate's sign-off SPEF of SS and FF, plan and gate
       lists
     - ``check-trunk``
   * - Bin-read time-out
     - response to a bin read with RCLK stopped, and the traffic around it
     - code 2 taken 2^20 + 2 to 2^20 + 64 MCLK cycles after the read
     - RTL
     - ``check-timeout``
   * - LTAP pair
     - receive words and ``LSLOT[0]`` around two ``LTAP`` writes three RCLK
       edges apart
     - every word as the model gives it
     - RTL
     - ``check-ltap-pair``
   * - Empty slots
     - ``LSLOT`` after a reset
     - enable 0, delay 0, coefficient 0
     - RTL
     - ``check-empty-slots``
   * - Apply against a search rise
     - ``LSLOT`` after ``CTRL.search`` rises across a pass's apply, and every
       receive word
     - emptied slots read 0, words equal to the model
     - RTL
     - ``check-apply``
   * - Changed units
     - each unit changed for power against the same unit of release 1.3;
       the gates opened by a source's strobe from reset and against the
       same RTL held open; a bad copy of each
     - equal, or complemented where listed; the claims proved; the copies
       differ or fail; an undecided case fails
     - RTL of this commit and of release 1.3
     - ``gate-proofs``
   * - Apply window
     - local slots from two cycles before a requested apply to two after it,
       in the twelve sign-off runs and ``apply``
     - no change
     - RTL
     - ``apply-window``
   * - Surviving mutants
     - the ``ltap_pair`` test and ``r1`` with sclk running, each on a copy of
       the RTL with the mutant that it kills, the port bench's
       ``slots_full`` on copies with two faults of the place step's
       replacement, and all three on the RTL as it is
     - the first two fail on their mutants with a ``pcs_rx_data``
       mismatch, ``slots_full`` on its faults with the slots of the pass
       named below; all pass on the RTL
     - RTL
     - ``check-mutant-cases``
   * - Slots full
     - the port bench's ``slots_full`` test in the simulator
     - the slots after every pass as the specification's ranking pass
       gives them
     - RTL
     - ``check-slots-full``
   * - Mutant proofs
     - units against copies of themselves with one fault, from reset
     - as listed in ``proofs/mutants.py``
     - RTL
     - ``mutant-proofs``
   * - Floorplan and scan
     - utilization, macro slots and halos, pin edges and layers, routing
       layers, scan chains, and the test enable of every clock gate
     - as in *Ubrique-FTE floorplan*, every ICG's ``SE`` on ``scan_en``
       through buffers only
     - placed DEF and the flow's Tcl settings
     - ``check-floorplan``, ``test-check-floorplan``
   * - Abstract at a top
     - free M8 and M9 tracks over the block in bands of at least 16, and a
       top with a 32-net chip bus across the block on the M8 bands
     - 476 M8 tracks and half the M9 tracks in bands, no router marker,
       the top's grid joined to the block's supply pins
     - hand-off LEF and the routed DEF's tracks
     - ``check-abstract``, ``test-check-abstract``

The targets are defined in ``tools/checks.mk``, which the top ``Makefile``
runs in a make of its own. Inputs are taken from the routed design in
``build/be/eco/`` and from ``build/flow/``, and can be given on the command
line, for example ``make check-slvt CHECK_NETLIST=build/flow/synth/fte.v``.
``make check-cases`` runs every bad input in ``tests/cases/`` and fails
unless each one is caught and each control case passes.

Lane rates
----------

One layout must sign off at both lane rates (*Ubrique-FTE specification*,
Lane rates). ``make signoff`` runs the sign-off command on both configurations,
one after the other, ``signoff/fte.toml`` at 941 ps into ``build/signoff/``
and ``signoff/fte_1125.toml`` at 888 ps into ``build/signoff_1125/``, and
prints each log (``build/signoff.log``, ``build/signoff_1125.log``) when its
run has ended. The two ran side by side up to release 1.7, and the 941 ps
run was stopped for memory twice (runs 073 and 076). ``make -n signoff``
prints the recipe and starts no run. Whatever their verdicts, it then
runs:

* ``checks-once``, the checks that no clock period or workload rate enters,
* ``checks-rate`` at 941 ps and then at 888 ps,
* ``gate-proofs``.

The target fails if any of these parts failed. ``make checks`` runs
``checks-once`` and ``checks-rate`` at one rate.

A check of ``checks-rate`` runs at ``LINE_PERIOD``, which the functional
constraints read, and writes its reports to the folder of that rate.
``LINE_PERIOD`` is 888 where it is not given, as in the top ``Makefile``,
so a check started on its own runs at 888 ps unless ``LINE_PERIOD=941`` is
set. ``CHECK_SIGNOFF`` names the sign-off folder that the trunk report
reads its parasitics from, and defaults to that of the rate.

.. list-table::
   :header-rows: 1

   * - Group
     - Targets
     - Period
     - Reports
   * - ``checks-once``
     - ``check-xcheck``, ``check-slvt``, ``check-scan``,
       ``check-timeout``, ``check-ltap-pair``, ``check-apply``,
       ``check-empty-slots``, ``check-scan-clock``
     - none
     - ``build/checks/``
   * - ``checks-rate``, 941 ps
     - ``check-idle-power``, ``check-clock``, ``check-trunk``
     - 941 ps, parasitics of ``build/signoff/``
     - ``build/checks/``
   * - ``checks-rate``, 888 ps
     - the same
     - 888 ps, parasitics of ``build/signoff_1125/``
     - ``build/checks_1125/``
   * - ``check-handoff``
     - the read-back of the hand-off views, after ``check-abstract``
     - 941 ps, then 888 ps
     - ``build/checks/handoff/``, ``build/checks_1125/handoff/``

Within a rate's folder the idle power check writes to ``idle_power/``,
the clock check to ``clock_insertion.txt`` (``clock_insertion_cts.txt``
for the tree's DEF) and the trunk report to ``trunk_report.txt``, with
each session's record in ``trunk/``. ``check-abstract``, ``check-cases``
and ``test-check-handoff`` keep their work in ``build/checks/`` at either
rate (``abstract/``, ``cases/``, ``handoff_cases/``).
``check-handoff`` and ``test-check-handoff`` are not part of
``make signoff``.

CI runs the early sign-off of both configurations on the placed design
(``make early``), into ``build/signoff-early/`` and
``build/signoff_1125-early/``, and fails if either fails. Its own checks
are those that need no routed design: ``check-xcheck``, ``check-slvt``,
``check-scan``, ``check-cases``, ``check-timeout``, ``check-ltap-pair`` and
``check-scan-clock``, on the placed netlist. None of them takes the rate.

Changed units
-------------

``proofs/gate_proofs.py`` takes each unit whose RTL changed for power from
release 1.3 by ``git show`` and writes it as word-level cells. Ports that
only the new unit has are added to the old one, inputs unread and outputs
tied to 0 (``scripts/unit_reference.py``), so that the old unit fits the
same port list. A change of function made since release 1.3 is patched into
the golden first (``proofs/coefficient_sums.patch``, the coefficient sums
of the ranking pass, and ``proofs/handshake_resets.patch``, the registered
resets of the crossing handshakes), so that the cases compare the gates
alone. The unit
as it is now is lowered to gate cells by Yosys, with the gate cell from the
kit's Liberty. The candidate's unused constant x bits are tied to 0, which
the checker needs. Every case starts from a reset of 4 edges with
``scan_en`` held at 0, and every input is free after it, the resets
included.

The units with local clock gates alone (``cdc_handshake``,
``rx_tap_select`` and ``place_ctrl``) are compared with the registers free,
and must be equal at their outputs. Their bad copies have one term of one
enable taken out (the reset, or the capture of the coefficient sums). The
handshake is proved with a width of 4 bits.

The other cases are proved register by register: every register holds the
value of its register in the golden at every edge, or the complement where
the case lists it, so the first cycle after each reset is covered too. The
lowering keeps every register of the RTL, and the listed registers are
turned back in the candidate (an inverter at D and at Q), so the checker
must pair every register with the same polarity. A register that it still
pairs with a complement is one on which the list and the RTL disagree, and
the verdict fails on it.

Gates opened by a source's load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These gates hold their registers unless a strobe says that a source may
have changed. There are 21 of them at ``TAPS`` = 3:
``u_product_gate`` and ``u_level_gate`` in each of the five groups of
``rx_canceler`` and its ``u_offset_level_gate``, and in each half
``u_tap_gate`` of ``tx_front`` and of ``tx_fir`` and ``u_code_gate`` of
each of the three tap selects. At the unit alone a free strobe input makes
them differ from release 1.3, so each such unit is proved in two parts:

* With its new gates taken out and their clocks passed straight through,
  against release 1.3, register by register (``rx_canceler`` and
  ``tx_tap_set`` in the table below). This covers every change but the
  gating. The canceler's offsets are the exception: they follow its
  thresholds one edge later than in release 1.3, through a copy of the
  level (``offset_level``), a change of function, and against a golden
  given the same change the checker found no pairing of the registers. The
  register-by-register case therefore loads them from the level as release
  1.3 does, and ``rx_canceler_offsets`` compares the canceler as it is at
  its outputs from reset with that golden.
* With its gates as they are, by a property checker (SymbiYosys with the
  PDR engine of ABC), from reset. The equivalence checker pairs registers
  one to one and left this part undecided (run 060): a held register
  equals what its sources would give it only in the states reached from
  reset, and it found no such invariant. Its lines are quoted in
  ``tools/README.rst``.

The property cases run on proof tops that build the sources and strobes as
``fte`` does. ``proofs/rx_canceler_level.sv`` holds the level's handshake,
the loop gate with its enable register, the level strobe and the canceler,
and ``proofs/tx_tap_set.sv`` the transmit image's handshake, both half
gates, the tap set strobe, ``tx_front``, all three tap selects and
``tx_fir``. The strobe sections (``LEVEL STROBE``, ``TAP SET STROBE``)
must read as they do in ``rtl/fte.sv``, or the case fails before it runs.
The gate enables follow a free input (``lane_gates_on``,
``tx_gates_on``), which covers the lane's enable and drain, and the
canceler's controller inputs, the samples, the selected symbols and the
transmit history are free.

``proofs/rx_canceler_gates.sv`` and ``proofs/tx_tap_set_gates.sv`` put
each top on one formal clock. Each step is an edge of MCLK, of the lane's
clock, of both or of neither, so the two clocks run at any ratio and phase.
The gate cell is a latch and an AND (``proofs/clock_gate_latch.sv``), and
Yosys turns every gated clock into an enable of the formal clock
(``formalff -declockgate``). The lowering fails if a latch or a register on
another clock is left. All resets are held for the first 4 edges of both
clocks, ``scan_en`` is 0, and every input is free afterwards, the resets
included. Three claims are proved for each top:

* ``_gates``: whenever a gate's enable is 0, every register behind it
  equals what it would load. The loads are written out again in the
  proof top, and the third claim fails where they differ from the RTL's.
* ``_strobes``: each gate is open whenever a source of its registers
  differs from its value at the last edge that the gate passed. The
  sources are ``rst``, ``refill``, ``tap_en`` and the integer part of
  ``tap_cfull`` for the products, ``rst``, ``level`` and ``offset_level``
  for the levels, ``rst`` and ``level`` for ``offset_level``, ``tap_d``
  and ``tap_t`` for ``tx_front``, ``quotient``, ``remainder`` and
  ``remainder_held`` for a select, and ``tap_coef``, ``coef`` and
  ``active[2]`` for the FIR. This closes D15 of *Ubrique-FTE design
  review*, Review of the release 1.4 gates.
* ``_open``: every register of the top becomes an input for its present
  value and an output for its next one. The top as it is and the same RTL
  with its new gates held open (the test enable tied to 1) share these
  inputs, and in every state in which the first claim holds both give the
  same next value of every register and the same outputs. Started from
  the same power-up state, the two designs therefore agree at every
  register at every edge, by induction over the edges.

Each bad copy must fail. For ``_gates`` and ``_strobes`` the copy drops
the reset term of ``level_pending``, or the image's own load strobe from
``tx_tap_load``, and the proof script makes it from the proof top, whose
section is that of ``fte``. Both claims then fail, for the levels at the
first edges after the reset (run 061) and for ``tx_front`` at the first
image after it. Since an image's clear sets the load strobe too, dropping
the reset term of ``transmit_pending`` no longer breaks a claim, and the
checker proved that copy (run 075). For ``_open`` the
copy leaves out the first claim, and the two designs then differ in one
step.

What these proofs do not cover:

* The proof tops stand in for ``fte`` around the strobes. Only the strobe
  sections are compared with ``fte`` as text, and the gate enables, the
  image sources and the handshakes' resets are free or taken from inputs.
* The formal clock has no delays, so glitches, crossings and timing are
  judged by the sign-off, not here.
* The third claim compares the two designs from the same power-up state.
* The comparison with release 1.3 takes the select of tap 0 alone (see
  below).

The locked testbench tests that exercise these gates are:

* ``r4`` (a history filled with a wrong level, every residue of d mod 50
  in every slot, a slicer level above 128), ``r5`` (``rrst_n`` over a
  level kept behind the closed gates), ``r6`` (``rrst_n`` and ``trst_n``
  alone in traffic), ``r8`` (lane toggles at +-100 ppm) and ``resets``,
  for the canceler's products and levels
* ``r1`` (a partner tap at 611), ``r2`` (a stable tap set and a third
  echo placed), ``r4``, ``r6``, ``r8`` and ``resets``, for the transmit
  tap set

.. list-table::
   :header-rows: 1

   * - Case
     - Claim
     - Bad copy
   * - ``rx_history``
     - against release 1.3, ``dec_older`` and ``err_older`` complemented in
       the odd words (1,150 bits)
     - the error-sign line in the other polarity, equal at the ports
   * - ``tx_history``
     - against release 1.3, ``column`` complemented in the even ages of
       each symbol (700 bits)
     - age 0 stored true, so every age has the wrong polarity
   * - ``rx_canceler``
     - new gates taken out and the offsets loaded from the level, against
       release 1.3, ``selected_staged_n`` complemented (300 bits)
     - the reset and the apply taken out of the enable of ``u_sum_gate``
   * - ``rx_canceler_offsets``
     - new gates taken out, at the outputs, against release 1.3 with its
       offsets taken from a copy of the level one edge after the
       thresholds
     - the offsets taken from the level at the thresholds' edge
   * - ``tx_tap_set``
     - new gates taken out, against release 1.3, with the select of tap 0
     - the FIR's multiples formed from the first coefficient stage
   * - ``rx_canceler_gates``, ``tx_tap_set_gates``
     - from reset, each register behind a new gate holds its load while
       the gate is shut
     - no reset term in ``level_pending`` or ``transmit_pending``
   * - ``rx_canceler_strobes``, ``tx_tap_set_strobes``
     - from reset, each new gate is open whenever a source of its
       registers has changed since the last edge that it passed
     - as for ``_gates``
   * - ``rx_canceler_open``, ``tx_tap_set_open``
     - with the first claim, the same next value of every register as the
       RTL with the new gates held open
     - the first claim left out

The first step of the transmit tap set takes the select of tap 0 alone
(``SELECTS`` = 1 in ``proofs/tx_tap_set.sv``). With all three the Yosys
lowering of the candidate took 160 s for each copy, and the selects are the
same module on their own taps of the same held set. The property cases
take all three.

Each case has its own time limit, after which it ends as a failure: 600 s
for ``place_ctrl``, 360 s for ``rx_canceler_offsets``, which compares the
whole canceler with free registers, 240 s for the other cases of the
equivalence checker, 300 s for the ``_gates`` cases and 120 s for the
other property cases. The property cases run one at a time beside the
equivalence checker, which takes 3 threads, so the target takes 4 cores
(``GATE_PROPERTY_JOBS``).

``make gate-proofs THREADS=3`` on commit d06c3b4 ended with ``GATE PROOFS
PASS: 26 of 26 as expected`` after 673 s (run 061), against 1,009 s and 16
of 18 on commit bf52bcb. The budget of about 600 s is not met. The
equivalence checker's side sets the time, with 626 s of checker, and
``place_ctrl`` and its bad copy took 497 s of it (402 s in the run on
commit b07659b, which took 683 s, on a machine shared with other jobs).
``place_ctrl`` is proved with free registers, because release 1.3's
controller has registers that the present one does not keep one to one,
and ``tools/README.rst`` gives the checker's lines. The property cases took
338 s beside it, and then the property side lowered the two transmit
candidates (57 s each in the first run), which the checker takes last.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
     - Found
     - Time (s)
   * - ``cdc_handshake``, ``rx_tap_select``
     - equivalent
     - equivalent
     - 1, 1
   * - ``rx_canceler``
     - equivalent
     - equivalent
     - 36
   * - ``place_ctrl``
     - equivalent
     - equivalent
     - 256
   * - ``rx_history``, ``tx_history``, ``tx_tap_set``
     - equivalent
     - equivalent
     - 1, 1, 2
   * - ``cdc_handshake-bad``, ``rx_tap_select-bad``
     - different
     - different
     - 1, 1
   * - ``rx_canceler-bad``
     - different
     - different
     - 51
   * - ``place_ctrl-bad``
     - different
     - different
     - 241
   * - ``rx_history-bad``
     - different
     - 700 registers complemented off the list
     - 1
   * - ``tx_history-bad``, ``tx_tap_set-bad``
     - different
     - different
     - 3, 30
   * - ``rx_canceler_gates``, ``rx_canceler_strobes``, ``rx_canceler_open``
     - proved
     - proved
     - 50, 13, 17
   * - ``tx_tap_set_gates``, ``tx_tap_set_strobes``, ``tx_tap_set_open``
     - proved
     - proved
     - 81, 17, 36
   * - ``rx_canceler_gates-bad``, ``rx_canceler_strobes-bad``,
       ``rx_canceler_open-bad``
     - fails
     - fails
     - 15, 15, 13
   * - ``tx_tap_set_gates-bad``, ``tx_tap_set_strobes-bad``,
       ``tx_tap_set_open-bad``
     - fails
     - fails
     - 26, 19, 36

The equivalence checker's verdict depends on its thread count. In the
release run of release 1.4 (run 059, ``THREADS=8``) ``rx_canceler`` ended
INCONCLUSIVE, and the target ``GATE PROOFS FAIL: 15 of 18 as expected``.
At 3 threads the same two netlists were proved equivalent, so the proofs
run the checker at 3 threads whatever ``THREADS`` is (run 060).

Four-state reset
----------------

``tb/fte_xcheck_tb.sv`` drives every input from time zero and runs all four
clocks, with ``tclk`` 100 ppm slow at a seeded phase. It never writes a
register, so the lane stays down. After 20 ns of unknown state the three
resets are asserted together for 16 ns, the minimum length in *Ubrique-FTE
specification*, section Resets. After 32 ns for the synchronizers the bench
checks, at every edge of the owning clock, that ``pcs_rx_valid`` and
``serdes_tx_data`` are exactly zero and that ``pkt_in_ready``,
``pkt_out_valid`` and ``pkt_out_last`` are known (``pkt_out_data`` too while
valid). It then applies ``rrst_n``, ``trst_n`` and ``mrst_n`` alone and all
three together, each for 16 ns at a seeded phase, and keeps checking through
each of them. ``pkt_in_ready`` must be 0 within 1 ps of the ``mrst_n``
assertion.

The target runs four seeds in four states and eight from a random two-state
start of ``fte``. Both are needed. Four-state simulation finds a register that
no reset reaches, but an unknown gate enable passes an unknown edge that the
simulator takes as a clock, so a gate that stays shut in reset can pass there.
The random starts assert the resets at time zero (``+power_up_ns=0``), so a
gate enable that starts at 0 meets the reset as it is. A seed finds such a
gate only when it starts shut, which is why eight are run. With the transmit
gate enables of ``fte`` changed to reset to 0, seven of the eight seeds failed
and all four-state runs passed.

SLVT share
----------

``scripts/slvt_share.py NETLIST`` counts the leaf cells of ``fte`` by the
ASAP7 suffix (``_R``, ``_L``, ``_SL``, ``_SRAM``). Fill, tap and decap cells
and the ``fakeregfile_32x46`` macros are listed apart and left out of the
share. A cell type without a known flavour fails the check.

Idle power
----------

``scripts/idle_power.py NETLIST`` builds the netlist and the testbench as a
Verilator model, with the kit's cell models and a harness of its own
(``scripts/power_harness.cpp``). The build command is set in
``tools/checks.mk``. The testbench, its workload run and the packages that it
imports are taken from ``design.json``. The workload prints its windows as
``FIGURE search_start_ns``, ``search_end_ns``, ``idle_start_ns`` and
``idle_end_ns``. A second run from the same start state writes one VCD for
each window, and ``scripts/idle_power.tcl`` reads each one into OpenROAD and
reports power. Standard-cell power is the sequential, combinational and clock
groups, without the macros.

``--period-ps`` runs the workload with RCLK and TCLK at the rate's period
(941 or 888), and the power sessions read the constraints at the same
``LINE_PERIOD``. Without it the bench takes the first clock's period of
``design.json`` (0.941 ns). The report names the period that the workload
ran at, and the limit of 15% is the same at both rates.

We use the SS corner (0.63 V, 100 C). Leakage is a larger part of the power
there and switching power is lower, so the idle share is higher than at TT.
On a synthesized netlist of the RTL at ``TAPS`` = 3, without parasitics or
clock tree, it came to 6.2% at SS and 5.0% at TT. On the routed design of
run 030, with its parasitics and clock tree, it is 6.29% at SS (7.78% in
run 026). These figures are at 941 ps.
The check also fails when the workload does not pass on the netlist, or when
fewer than 95% of the pins get activity from the VCD. With ``--spef`` the
clocks are propagated. Without it the figure has neither wire load nor clock
tree, and the report says so. A synthesized netlist is run with
``make check-idle-power CHECK_POWER_NETLIST=build/flow/synth/fte.v CHECK_SPEF=``.
``--judge FOLDER`` repeats the verdict from the reports of an earlier run.

Scan shift
----------

``scripts/scan_shift.py NETLIST`` walks each chain from ``scan_in[i]``
through buffers, inverters and the ``SI`` to ``QN`` path of each scan flop
to ``scan_out[i]``. It fails on a break, a fork, a chain that ends on another
output, an output with more than one driver, or a scan flop on no chain. Each
ASAP7 scan flop inverts, so a chain inverts when its flops and inverters add
up to an odd number. The script then writes a bench that holds ``test_mode``
and ``scan_en`` at 1 with the resets released, clocks ``sclk``, shifts a
random stream into every chain for twice the longest chain plus 32 cycles,
and compares each output bit with the bit sent one chain length earlier. The
netlist runs in four states with the kit's cell models and without timing.

Clock insertion and skew
------------------------

``scripts/clock_insertion.tcl`` runs in OpenROAD on a DEF, with the SS
libraries of every Vt flavour, ``constraints/func.sdc`` at the rate's
``LINE_PERIOD`` and propagated clocks. Each register and macro clock pin
belongs to the first clock gate found by walking back through buffers and
inverters, or else to the ungated trunk. The table gives the earliest and
latest rising arrival for each clock and region.

Insertion is the latest arrival of the clock with the derates of the SDC, so
it includes the 5% OCV of the corner. Skew is the latest minus the earliest
nominal arrival over every register of the clock, gated or not, with the
derates removed, because the timing sign-off already applies OCV to every
path between two branches. Without ``CHECK_SPEF`` the
parasitics are estimated from placement, which suits the database after the
clock tree. The period enters neither figure, and both rates read the same
DEF and parasitics (``CHECK_SPEF``), so the two tables should agree. The
check runs at each rate because the functional constraints stop without
``LINE_PERIOD``.

Clock trunks
------------

``scripts/trunk_report.tcl`` runs in the router once at SS and once at FF,
each session with that corner's Liberty and sign-off parasitics alone
(``CHECK_SPEF_SS``, ``CHECK_SPEF_FF``, from the rate's sign-off folder).
Each writes a record of the gates, the local gates, the trunk nets, the
taps, the arrivals by region and the timing of every enable at its gate's
clock pin, with the median x of the cells behind each gate, and ends it
with an ``end`` line.
``scripts/trunk_report.py`` joins the two records with the routed lengths
and rules of the trunk nets from the DEF, the floorplan's ``plan.json``
(``CHECK_PLAN``) and the planned and placed gate lists (``CHECK_GATES_PLANNED``,
``CHECK_GATES``). A gate's site is that median x on the middle row, and the
first site of the plan is reported beside it. Insertion and skew are taken
as in the clock check. A
record without its end line or one of its sections, a line it cannot read,
a die that differs from the plan's, or a placed gate list that disagrees
with the DEF fails the check. The sign-off parasitics exist only after
the sign-off run of the rate (``build/signoff`` at 941 ps,
``build/signoff_1125`` at 888 ps), so the check fails without it. The
enables are timed at the rate's period, so the two reports differ in their
setup slack.

Synthesis also puts local clock gates in front of groups of registers that
have a load enable. The six gates of the plan are known by their wrapper
instances (``u_loop_gate`` and the others), because a local gate below a
tap reaches the root multiplexer through buffers just as they do. Every
other clock gate is local when its clock comes through buffers alone from
the output of a gate of the plan or from a tap. A local gate that sits
right on a trunk net is a tap of its own. The registers behind a local
gate count in the arrivals, insertion, skew and site of the region above
it. For each local gate the record gives its region, the arrival at its
clock pin and output, the registers behind it and the slack of its enable
at its own clock pin, setup at SS and hold at FF with the derates of the
SDC. The report lists every local gate and sums them up by clock and
region, with the earliest and latest gate clock arrival and the worst setup
and hold. The check fails on:

* a local enable that misses setup or hold, or has no timed path
* a local gate found in one session and not the other
* a local gate below a region that is neither a gate of the plan nor a tap
* a clock gate below a local gate, or on no trunk (an MCLK gate included)

The cases in ``tests/cases/trunk_report`` hold hand-written records of a
layout that meets the plan, with a moved gate, a truncated record and a
missing section beside it. A second layout adds local gates below three of
the gates and below the RCLK tap, and it is repeated with one local enable
missing setup at SS, one missing hold at FF and one local gate on neither
trunk.

Hand-off views
--------------

``make check-handoff`` reads the views of ``make handoff`` back as the chip
would, from ``CHECK_HANDOFF`` (``build/handoff``) against the routed DEF in
``CHECK_HANDOFF_DEF``, so it can also run on a release build. Each timing
view (``func`` at SS, TT and FF, ``shift`` at SS and FF) gets a router
session of its own, which reads the abstract LEF and that view at a top that
instantiates ``fte`` once. Every pin must have the name, direction, layer,
die edge and shapes of the DEF, the macro must have the size of the outline,
every LEF pin must have a Liberty pin and the reverse, and the Liberty
library must be named for its mode and corner. The functional views must
hold no path from ``mrst_n`` to ``pkt_in_ready``, and after the chip's
``instance.sdc`` is read at the top no such path may be timed.

A second session per view reads the routed DEF, the hand-off parasitics and
the hand-off's constraints of the same mode without the driving cell, as the
views were written. It gives the worst setup and hold slack of 21 ports in
``func`` and 10 in ``shift`` beside those through the view at the top, with
nothing set on the instance. Every compared port must agree within 1 ps, and
so must the earliest and latest clock arrival at the block's registers
against the view's clock tree arcs. In ``func`` the resets and scan ports
keep a bound of one period that ignores clock latency, so their figures are
listed and not compared. The session also counts the output paths that pass
through a register file, which must be none, because the views take one
derate for every output arc. Every driver that the parasitics leave out must
be unconnected or drive no load. The GDS is read with KLayout's Python
module: its one top cell must be ``fte`` and its bounding box the outline.

One set of views serves both lane rates, so the check runs twice, at 941 ps
into ``build/checks/handoff/`` and at 888 ps into
``build/checks_1125/handoff/``, and fails if either run fails. In each run
the top's constraints set RCLK and TCLK to the run's period, and the block's
session reads the functional constraints of that rate (``func_941.sdc`` or
``func_888.sdc``), which must be among the views. The block's session runs
with ``LINE_PERIOD`` unset, so the handed constraints must carry their
period themselves. Each run writes its lines to ``handoff_check.txt`` and
ends with ``HANDOFF CHECK PASS`` or ``HANDOFF CHECK FAIL`` and its count of
faults, followed by the period (for example ``at 941 ps``).

``make test-check-handoff`` runs the check on seven bad copies of the views,
made in ``build/checks/handoff_cases/``. Each must fail with its fault
named. The first five run at ``LINE_PERIOD`` (888 ps where it is not
given) and the last two at 888 ps.

.. list-table::
   :header-rows: 1

   * - Case
     - Copy of the views
     - Fault named
   * - bad LEF
     - a LEF without ``scan_en`` and with ``pcs_tx_data[5]`` on the south
       edge
     - the missing pin, the pin on the wrong side and the Liberty pin
       without a LEF pin
   * - no typical view
     - a folder without ``fte_TT.lib``
     - the missing view
   * - short parasitics
     - parasitics cut off after 50,000 nets
     - drivers with loads but no parasitics
   * - swapped corner
     - the fast view in place of the slow one
     - ``serdes_rx_data[0]`` against the block
   * - underated
     - the model writer's own views without the block's derate
       (``build/handoff_model``) in place of the slow functional and the
       fast shift view
     - ``serdes_tx_data[0]``, the arc from ``mrst_n`` to ``pkt_in_ready``,
       ``scan_out[0]`` and the ``sclk`` insertion
   * - wrong period
     - ``func_941.sdc`` handed off as ``func_888.sdc``
     - ``serdes_rx_data[0]`` at the top against the block timed at 941 ps
   * - unset period
     - ``constraints/func.sdc``, which needs ``LINE_PERIOD``, handed off as
       ``func_888.sdc``
     - the constraints' own error in the block session's log
       (``LINE_PERIOD must be 941 or 888``)

The cases need the routed views, so they are not part of
``make check-cases``.

Floorplan and scan
------------------

``make check-floorplan`` reads the placed DEF and the flow's Tcl settings
and holds them to *Ubrique-FTE floorplan*: the utilization band, 16
macros in their slots with their orientation and halos, every pin on its
own long edge on M5 or M7 with buses in order, no routing above M7, and the
planned number of scan chains, each closed and balanced. It also follows
``scan_en`` from its port through ``BUF`` and ``HB`` cells and fails on
every ``ICG`` whose test enable (``SE``) lies on another net, naming the
gate, its net and what else that net holds. An inverter on the way is a
fault, because the gates must open in shift. On the placed DEF of run 059
(release 1.4) the check finds 38 gates, all held.

``make test-check-floorplan`` runs two bad DEFs, and each fault must be
named. The first holds a macro turned the wrong way, one in another's
halo, pins on a short edge and on M4, a bus out of order and a routing
layer above M7. The second holds three gates: one fed from ``scan_en``
through a buffer and a hold buffer, which must not be reported, one whose
test enable is tied low by a ``TIELO`` cell and one fed through an
inverter.

Abstract at a top
-----------------

``make check-abstract`` runs first in ``make check-handoff``. It counts
the free M8 and M9 tracks over the block and then reads the abstract LEF
in a router session at a top that places ``fte`` once, with margins of
8 um west and east and 12 um north and south.

A track of the routed DEF's grid is free when a wire of minimum width on
it can run across the whole outline at the layer's spacing to every supply
pin shape and obstruction of the LEF on that layer. The spacing is taken
from the technology LEF's table for the shape's width and its parallel run
with the wire. Free tracks count only in bands of at least 16 adjacent
tracks, and the check prints every band with its first and last track and
its count. The targets of release 1.5 stand in one place in the script,
with *Ubrique-FTE floorplan*, Power grid, as their source:

* at least 476 of the 951 M8 tracks free in bands, for chip buses along
  the row of lanes,
* at least half of the M9 tracks free in bands, across the lane.

The top carries a chip bus of 32 nets from pins in the west margin to pins
in the east margin, on adjacent free tracks in the middle of the widest M8
band, or on the bands widest first where no band holds 32. Where the bands
hold fewer than 32 tracks, the check fails and lays the rest of the bus on
any free track, so the router still judges the layers over the block.
Eight north-south nets, pinned on M7, cross the free M9 bands, and four
more lead from the die edge to a signal pin of the block, one on M5 and
one on M7 at each long edge. The top takes the block's M5, M7, M8 and M9
tracks, shifted to its origin. The margins north and south are blocked on
M6 and M8 but for a window at each north-south net, so a net can reach the
far side only across the block. The blocked areas keep the wide-metal
spacing from the block's M8 straps.

The top's grid has M8 straps in the margins north and south and M9 straps
in the margins west and east. Every supply shape of the LEF on M8 is
carried from its ends to the M9 margin straps, and every one on M9 over
the M8 margin straps, with via arrays only outside the outline. The grid
therefore joins the supply pins wherever the LEF puts them. The LEF must
obstruct M1 to M7 and V1 to V7 over the whole outline, have no obstruction
on M8 or M9, have signal pins off M8 and M9, and give each supply pin a
shape on M8 or M9.

After global and detailed routing, the router's final report and its DRC
check must hold no marker, and every report line must be read. From the
top's DEF, each net must connect its two pins and use only M8, M9 and V8
inside the outline, but for the pin that it leads to. Each crossing net
must cross the block on the layer that it was laid out for. The router's
grid check must find every shape of ``VDD`` and ``VSS`` connected, the
block's pins included.

``make test-check-abstract`` makes its LEFs from the hand-off LEF in
``build/checks/abstract_cases/`` and runs the check on each.

.. list-table::
   :header-rows: 1

   * - Case
     - LEF
     - Expected
   * - band plan
     - M8 straps kept only over y = 0.5 to 10 and 56 to 76 um
     - pass
   * - whole outline
     - M1 to M9 obstructed over the outline, as release 1.0 had it
     - fail on the M8 and M9 obstructions and on no free track in bands on
       either layer
   * - no M7
     - the M7 obstruction taken out
     - fail on M7 left open and on north-south nets routed on M7 over the
       block
   * - narrow gaps
     - M8 straps 1.6 um wide at a pitch of 4.46 um, which leaves gaps of 10
       or 11 tracks
     - fail on no free M8 track in bands and on no bus net on a band
   * - missing
     - no file
     - fail on the missing LEF

The cases need the hand-off LEF, so they are not part of
``make check-cases``.

Bin-read time-out
-----------------

The packet port answers a bin read with code 2 once 2^20 MCLK cycles pass
without a reply from RCLK (*Ubrique-FTE interface*, Parsing). That is
3.36 ms of simulated time. The testbench test ``timeout`` reaches it with the
counter as built, and ``make check-timeout`` runs it in the simulator from
``tb/bench.f`` (``CHECK_BENCH_LIST``). The check passes only when the log
ends with ``BENCH PASS``. The test is not among the twelve sign-off bench
runs, which gate simulation repeats, but an extra bench of the sign-off
configuration, so its coverage and mutants include it. Run 032 gives the
reasons and the timings.

The test brings the lane up on the ``r1`` case, reads one bin with RCLK
running, then holds ``rclk`` low with TCLK and MCLK running. It then sends:

* a bin read of bin 511, which must be answered with a bin response of code
  2, its own tag, length 3 and three zero payload words. The header must be
  taken 2^20 + 2 to 2^20 + 64 MCLK cycles after the read's last word. The
  decision falls on the 2^20th edge, the header is offered at the next one,
  and ``pkt_out_ready`` stalls at random.
* a write to the last ``TXTAP`` slot behind it, which ``pkt_in`` must not take
  until the time-out response has started.
* a read of that slot, which must return the written value.

RCLK then runs again. The held request reaches the controller before the
next ranking pass, which answers it. A second bin read is sent after that
pass has begun, so the late reply comes back while the second read is
outstanding. The second read must be answered with code 0 from the next
ranked epoch, with the model's values for its bin. One pass later no other
bin response may have come.

With the scratch RTL below, the check failed each time (run 032).

.. list-table::
   :header-rows: 1

   * - Change to ``pkt_port``
     - Failure seen
   * - time-out code 3 in place of 2
     - answered with code 3, expected code 2
   * - ``TIMEOUT_BITS`` = 21
     - no response in 2^20 + 64 MCLK cycles
   * - reply taken without its tag compared
     - the second read answered with the late reply's value, from the wrong epoch

LTAP pair
---------

A changed ``LTAP`` entry is loaded on a word boundary a few cycles after it
arrives in RCLK, with its delay and coefficient together (*Ubrique-FTE
specification*, Canceler and Placement controller). The testbench test
``ltap_pair`` sends two writes of ``LTAP[0]`` with RCLK stopped, lets RCLK
run for the three edges that load the first image and stops it again while
the second one crosses. The controller then changes slot 0 again in the
cycle after it applied the first write, which RCLK running continuously
cannot bring about. Every receive word is compared with the model, and
``LSLOT[0]`` must read the second entry at the end. The case is made so
that any word at which either write takes effect gives the same output, and
a tap with the coefficient of one write at the delay of the other does not
(run 038).

``make check-ltap-pair`` runs the test in the simulator from ``tb/bench.f``
and passes only when the log ends with ``BENCH PASS``. ``make check-cases``
runs it on a copy of the RTL with the fault ``request-repeat``
(``proofs/mutants.py tree request-repeat``, mutant 104 of release 1.4)
and requires it to fail with a ``pcs_rx_data`` mismatch. Like the
time-out test it is an extra bench of the sign-off configuration, so
coverage and mutants include it and gate simulation does not.

Port bench
----------

``tb/fte_ports_tb.sv`` drives the ports of ``fte`` itself, from generators
of its own, so that the simulator and Verilator send the same samples for
a seed, at either lane rate. Each test ends with ``TEST name PASS`` or
``FAIL``, then the bench's verdict. Release 1.6 failed the first three, at
``TAPS`` = 3 and 5 (run 075); ``slots_full`` came later (run 078).

.. list-table::
   :header-rows: 1

   * - Test
     - What it holds
   * - ``drop_count``
     - A STATUS read taken in the cycle after a header that lost its
       payload (a write, a tap request and a bin read of length 1) counts
       that drop, and so does a second read (*Ubrique-FTE interface*,
       Parsing).
   * - ``level_write``
     - In eight epochs with ``LEVEL`` written at word 20 to 100, ``MEAN``
       equals M(E) computed from the samples sent, with one A for each
       word, whichever word the new A takes effect at (specification,
       Canceler).
   * - ``slots_full``
     - Seven echoes of 1.5 down to 0.375 LSB in steps of 3/16 LSB, at delays
       of 120 to 590 UI at least four apart, with noise of 0.7 LSB rms,
       ``LEVEL`` 32, ``EPOCH`` 0x2067 (s 7, ``thr_mult`` 6, ``margin`` 2,
       ``pshift`` 0), ``CTRL`` 0xD, seeds 1 and 2. The pass of epoch E < 6
       places echo E, the strongest that holds no slot, in ``LSLOT[E]``,
       then in ``PSLOT[E - 3]``; the weakest echo is never placed. From the
       first word of epoch 8 an echo of 1.875 LSB stands as well, and the
       pass of epoch 8 must replace ``LSLOT[2]``, the weakest local slot,
       with it. Every slot is compared by enable and delay after each pass
       up to that of epoch 10 (specification, Ranking pass).
   * - ``slot_kept``
     - One echo of -1 LSB at a delay of 150 to 549 UI with noise of 0.7 LSB
       rms, ``LEVEL`` 40, ``EPOCH`` 0x302106, ``CTRL`` 0xD, seeds 4, 6, 7 and
       10: a slot placed at the echo stays for 14 passes (specification,
       Ranking pass).

``slot_kept`` takes about 20 s in Verilator and comes last in the list;
``slots_full`` takes about 6 s.

``slots_full`` rests on these readings of the ranking pass. With
``pshift`` 0, R_partner is abs(C_dec) itself, far above R_local = 5
abs(C_err) at an echo, whose error signs are not correlated at its own
lag, so every candidate takes the local side and a full local side sends
it to the lowest free partner slot. The echoes stand still and lie apart,
so no slot falls below the threshold or moves. Partner taps are not
applied by a far end in this bench, so the partner slots' estimates only
grow with their t and stay above every candidate. The samples stay inside
8 bits and every symbol is decided right, with all echoes at their largest
and noise of 4 sigma. Each local estimate adds back what its tap cancels,
so the weakest local slot is that of the third echo. The expected slots
held for seeds 1 to 24 in the simulator (run 078).

The test catches the place step's condition for replacing a slot
inverted (``rtl/place_ctrl.sv``, ``if (!(!found &&
EST_BITS'(cand_estimate) > weakest[side_partner]))``, fault
``replace-inverted`` in ``proofs/mutants.py``). With a free slot found,
that fault takes the index of the chosen side's weakest slot instead, and
with every slot taken, it replaces the weakest slot only with a weaker
candidate. The twelve runs of the testbench, the five of ``fte_clocks_tb``
and the other three of the port bench all pass on it in the simulator
(run 078); in ``slot_kept`` a lone echo goes to ``LSLOT[0]`` either way.
Which of those runs reach the place step with a slot free and the weakest
slot elsewhere was not examined. The sign-off's mutants group does not
draw this fault. In ``slots_full`` the fourth
echo goes to ``PSLOT[2]``, the index of the weakest local slot, instead of
``PSLOT[0]``, and the run fails after the pass of epoch 3 at both seeds
and at seeds 1 to 24 (run 078). The fault ``replace-none``, under which no
slot is ever replaced, passes the fill and fails after the pass of epoch
8, which shows the replacement part of the test on its own. ``make
check-mutant-cases`` runs the test on the RTL and on copies with each
fault.
The fourth fault found at the ports of release 1.6, a reset's assertion
reaching the far end's image gate, cannot be shown in simulation. The
sign-off's crossing check with one entry for each reset reported the take
qualifiers of the three handshakes, where the fault lay (run 074).

Local slots read back
---------------------

An empty or freed local slot reads as enable 0, delay 0 and coefficient 0,
and all slots start empty when ``search`` rises (*Ubrique-FTE
specification*, Placement controller). The testbench test ``empty_slots``
reads every ``LSLOT`` after a reset. Release 1.1 read delay 100 there
(run 041).

The test ``apply`` raises ``CTRL.search`` against three manual taps in 16
attempts, 16 words ahead of a pass's apply word and swept from 4 words early
to 3 late, so that some attempts meet the cycle in which ``rx_seq`` decides
the apply. The emptied slots must then read 0, and the manual taps must read
back once search falls. Every receive word is compared with the model.
Release 1.1 failed it where the rise met the apply, and the slots kept
their old manual delay until the next pass. ``make check-apply-109`` runs
the test with the fault ``request-repeat`` in a copy of the RTL, which
passes it. ``r4`` also reads the manual entries written with enable 0,
which must read 0 too. Both tests are extra benches of the sign-off.

``proofs/apply_window.sv`` is bound into ``fte`` in the twelve sign-off runs
and ``apply``. It counts the requested slot applies of ``rx_seq`` and fails
when the local or partner slots or ``lslot_load`` change from two cycles
before one to two cycles after it. ``make apply-window`` passes when every
run reports no such change. A scratch ``place_ctrl`` that compares ``LTAP``
against a cleared copy of the delays failed it
in r4, at all of its 1,209 requested applies (run 041).

Mutants
-------

The sign-off's mutants group draws 30 mutants over all modules and 20 more
in control logic, and runs the benches on each. The extra bench
``fte_clocks_tb`` counts as well while we work, but at the release bars
only the twelve runs of the design's own testbench count, and they must
catch 26 of 30 and 14 of 20. A mutant that the sign-off proves equivalent
is replaced by another.

On the RTL of release 1.4 both benches together catch 30 of 30 and 20 of
20, after mutants 29 and 101 were proved equivalent and replaced. The
testbench alone catches 29 of 30 (96.7%) and 19 of 20 (95.0%), which is
within the release bars (run 057). Two mutants survive it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Sign-off's change
     - Fault in ``proofs/mutants.py``
     - Killed by
   * - 19, all modules
     - ``rtl/clock_mux.sv`` line 18: ``test_mode`` stuck at 1 at pin B2 of
       ``u_rclk_mux.u_mux``, so sclk reaches the RCLK root in functional
       mode too
     - ``rclk-mux-sclk``
     - ``r1`` with sclk running: ``pcs_rx_data`` differs from word 24 on
   * - 104, control
     - ``rtl/rx_seq.sv`` line 233: ``slot_apply`` stuck at 0 in
       ``!slot_apply``, so a request is taken again in the cycle of its own
       apply
     - ``request-repeat``
     - ``ltap_pair``: words 50 and 51 of ``pcs_rx_data`` differ

The twelve runs cannot reach either one. The testbench holds sclk at 0
outside scan shift. Mutant 104 only shows when a second slot change meets
a requested apply, which by our reading of the RTL needs RCLK stopped and
restarted (run 041, not proved). Both tests run in the extra bench, which catches the two mutants
in the sign-off's own runs, and ``make check-mutant-cases`` runs them
again in the simulator. It builds a copy of the RTL with each fault and
requires each test to fail on its copy with a ``pcs_rx_data`` mismatch and
to pass on the RTL as it is. A fault has the effect of its mutation at the
ports of ``fte`` rather than its literal form: B2 tied high makes the
AND-OR cell pass ``rclk`` or ``sclk`` while ``test_mode`` is 0, as the
fault's ``rclk | sclk`` does.

At the release bars of release 1.3 the survivors were control mutants 96,
104, 109 and 110, and mutant 19. The old 110 is the present 104. The other
three were faults of the canceler (``offset-kept``, ``active-2`` and
``active-4``). In release 1.4 the canceler keeps its products and levels
in one generate block for each group of ten symbols, behind clock gates of
their own, and the draw, which starts from each expression's text, no
longer takes them. Numbers 96 and 109 now name other mutants, which the
testbench catches.

``make mutant-proofs`` compares a unit with a copy that holds one fault,
from a reset of 4 edges, with the unchanged units and faults that the
testbench catches as controls. On the RTL of release 1.4 (run 057, 3
threads, 34 minutes):

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
     - Result
     - Time (s)
   * - ``canceler-unchanged``
     - equivalent
     - equivalent
     - 12
   * - ``seq-unchanged``
     - equivalent
     - equivalent
     - 1
   * - ``offset-kept``
     - different
     - different
     - 2
   * - ``active-2``
     - equivalent
     - no answer within 900 s
     - 821
   * - ``active-4``
     - equivalent
     - no answer within 900 s
     - 824
   * - ``request-repeat``
     - different
     - different
     - 1
   * - ``threshold-kept``
     - different
     - different
     - 3
   * - ``offset-kept-open``, bounded to 8 cycles
     - different
     - different
     - 15
   * - ``offset-kept-settled-open``, 7 cycles
     - no difference
     - no difference
     - 11
   * - ``threshold-kept-settled-open``, 7 cycles
     - different
     - different
     - 10
   * - ``request-repeat-open``, 12 cycles
     - different
     - different
     - 0
   * - ``offset-kept-settled-frames``, 7 cycles
     - no difference
     - no difference
     - 56
   * - ``offset-kept-settled-once-frames``, 24 cycles
     - no difference
     - no difference
     - 59
   * - ``threshold-kept-settled-once-frames``, 8 cycles
     - different
     - different
     - 70

In run 057 the target failed with 12 of 14 cases as expected. ``active-2`` and
``active-4`` were proved equivalent on the RTL of release 1.3. On release
1.4 the products of each group load only through their gate, and the
checker found no relation between the registers of the two copies within
its budget. Neither mutant is in the draw of release 1.4, so no survivor
rests on these cases, but their equivalence with the present canceler is
not proved. ``offset-kept`` stands as before: different at the unit, and
without a difference in the bounded runs of its settled form.

The property checker was tried on both in run 061, as for the gate proofs:
the canceler and its mutated copy side by side, the gates as latches
turned into enables of the clock, and every output compared from the reset
on by PDR (``active-2-induction-open`` and ``active-4-induction-open`` in
``proofs/mutants.py``, run one at a time with ``make
build/mutant-proofs/CASE/status MUTANT_OPEN_WALL=600``). Neither got an
answer within 600 s. The miter holds both cancelers whole, since every
register reaches an output, and PDR was still in its fourth frame:

.. code-block:: text

   active-2: engine_0: Timing out on output 0 in frame 4 (retrying in next anytime pass).
   active-2: engine_0: 4 : 0 1 1 47 3578 ~317    3   795    120.96 sec  T/O =  0  PRV =  0
   active-4: engine_0: 4 : 0 1 1 57 4449 ~329    3   921    152.92 sec  T/O =  0  PRV =  0

The same form of case on ``offset-kept`` (``offset-kept-induction-open``)
finds its difference in ``error_sign`` in 101 s, as it must. Both mutants
therefore stay undecided on release 1.4. The locked tests that exercise
the products of a masked tap are ``r2`` and ``r4`` (slots replaced and
manual entries with enable 0). The three induction cases now stand in
the list of ``make mutant-proofs``, with the wall time of 900 s of the
other open cases. From a fresh clone of the release 1.5 commit (run 066)
the target ends 13 of 17 as expected in 3,975 s: ``active-2`` and
``active-4`` undecided by both checkers, and ``offset-kept-induction-open``
different in 36 s. PDR had reached its sixth frame on ``active-2`` and
its fifth on ``active-4``:

.. code-block:: text

   active-2-induction-open: engine_0: 6 : 0 1 1 71 748 1643 1801 ~428   0  1459   347.14 sec  T/O =  1  PRV =  0
   active-4-induction-open: engine_0: 5 : 0 1 1 77 817 3178 ~355        0  1008   355.46 sec  T/O =  1  PRV =  0

On release 1.6, whose RTL and proof cases are those of 1.5, the target
ends 13 of 17 again, in 4,128 s beside the release run (run 073), with the
same four cases undecided. On release 1.7, with the two property cases
below, it ends 15 of 19 in 1,951 s at 3 jobs beside the 888 ps release run
(run 077), the same four undecided. That run took the bad property case in
an earlier form, which failed on a supporting assertion; the two property
cases were then run again in the form given below, and the verdict taken
again on all 19 status files.

Survivor 94 of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's mutants group on release 1.7 leaves control mutant 94
alive: ``rtl/rx_canceler.sv`` line 195, ``'!refill'`` stuck at 1 in
``u_rx_canceler.g_sum[1].due``. A canceler with it adds the c of the
refill words, in which ``select_phase`` stands at 0, to the coefficient
sum of an enabled slot whose bin has phase 0. No test kills it, and none
can if it changes no output, so it gets a proof instead:
``proofs/rx_sums_refill.sv``, run by ``make mutant-proofs`` as two
property cases.

The proof top holds ``rx_seq`` and ``rx_canceler`` as ``fte`` connects
them, under one clock, and beside the canceler's sums a copy of their
logic with the fault, for every slot. It models the controller's
estimates as the capture loads them (``place_ctrl``, ESTIMATES) and a
window that holds every edge at which the controller can rank: from a
``rank_start`` with ``rank_ok`` and the lane enabled at that edge and the
one before, until the enable falls. The claim is that in the window the
estimates from the design's sums equal those from the sums with the
fault. Supporting assertions, proved with it, state which slots may hold
different sums (only enabled slots, in the refill and ahead of the select
stage in the first, clearing, sweep of epoch 0), that an estimate loaded
from such a sum is loaded again at the capture of epoch 0, and how the
sweep and phase counters of the sequencer and the select stage stand to
each other. The canceler's coefficients are cut free in the model, so the
claim holds for any coefficients, and the datapath that forms them stays
out. The one-clock model rests on the loop and control gates: they shut
only after the lane's enable has fallen, and with the enable low the
registers that the claim reads stand still after one edge. The model is
built with ``TAPS`` at 3, as the chip is.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
     - Result (run 077)
     - Time (s)
   * - ``refill-sums-property``, k-induction, depth 24
     - proved
     - proved
     - 47
   * - ``refill-sums-bad-property``, ``rank_ok`` forced to 1, bounded to
       30 cycles, the claim alone
     - failed
     - failed: at step 21 the window is open and slot 2's estimates differ
     - 6

With the datapath in the model, the same induction had not ended after 20
minutes (run 077), and the first form of the window, without the enable of
the edge before, was broken by a trace in which the enable fell for one
edge at the end of an epoch: ``rx_seq`` still raises ``rank_start`` with
``rank_ok`` then, and ``place_ctrl`` does not start, since its
``enable_q`` is 0.

Open items
----------

These stand open on release 1.7 (runs 076 and 077) and concern the
project's own checks and proofs rather than the chip:

- The sign-off's mutants group leaves survivor 94, ``'!refill'`` stuck at
  1 in the due term of a coefficient sum in ``rx_canceler``, which no
  test kills. The property case above proves that it changes no estimate
  that a ranking pass reads, on a model of two units with the coefficients
  cut free; the sign-off still counts it as a survivor. The bars of a
  release pass (the design's own bench catches 90% of the control
  mutants).

- ``make mutant-proofs`` ends 15 of 19 (1,951 s at 3 jobs, beside the
  888 ps release run, run 077): ``active-2`` and ``active-4`` and their
  induction cases get no answer from the equivalence checker or from the
  property checker on the gated canceler (runs 057 and 061). The two
  property cases of survivor 94 end as expected.
- Since the ranking pass sums each slot's coefficients, the
  ``rx_canceler`` case of the gate proofs ends undecided, with the sums
  patched into its golden. The checker finds the decision registers
  different once it fails to pair some registers by name. Taking only the
  ``rank_cfull`` snapshot out of both sides, with no sums, is enough to
  stop it pairing the registers, while the same case on the RTL before
  the change is proved in 79 s. ``rx_canceler_offsets`` still proves the
  canceler at its outputs (123 s), and the canceler's property cases and
  bad copies pass. ``place_ctrl`` took 474 s alone and 544 s in the whole
  target, over its old limit of 480 s, so its limit is now 600 s.
- The gate proofs take the strobes and pending flags from proof tops that
  build them as ``fte`` does, and the script compares those sections with
  ``fte`` as text; ``fte`` as a whole is not proved. ``make gate-proofs``
  took about 615 s in run 073, beside the 941 ps sign-off, against its
  budget of about 600 s.
- A sign-off run's RTL check takes 6 to 7 GB, its main process about 11
  GB and its timing audits 2.6 GB each. With two runs side by side and CI
  and the mutant proofs beside them on 47 GB, the 941 ps run was stopped
  for memory in run 073 and again in run 076. ``make signoff`` now runs
  the two configurations one after the other. In run 077, sampled every
  30 s, the 941 ps record run alone took up to 32.3 GB, and the 888 ps
  release run beside the mutant proofs and the hand-off checks up to 31.7
  GB. No target guards the memory of other work run beside it.
- The placed WNS at SS with ideal clocks is -366.3 ps at 888 ps (-167.6
  ps in release 1.5 at 941 ps), far from the placement stage's aim of 5%
  of the period. Placement repairs no timing and keeps 20 ps of slew in
  hand, and the repairs after the tree meet the clock.
- The flow's own drop estimate at placement has no limit.
- The port bench's ``slots_full`` rests on readings of the ranking pass
  that are argued in its section and held for seeds 1 to 24, not proved:
  every candidate takes the local side with ``pshift`` 0, and the partner
  slots, whose taps no far end applies in this bench, keep estimates above
  every candidate. It compares enable and delay, not coefficients or t,
  and runs two seeds with ``TAPS`` = 3 only.
- The sign-off's rtl check rests some compare points on random cycles; the
  flow's equivalence check proves the placed netlist in full.
- The trunk report covers rising edges in ``func`` at SS and FF only.
- The cell count lies far above the plan's 50,000 (run 000).
