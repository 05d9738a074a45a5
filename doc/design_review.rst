Ubrique-FTE design review
=========================

The architecture plan was reviewed once before design work began (findings R1
to R11), and the revised architecture a second time (cases X1 to X6). Every
finding comes with the concrete case that shows it. The fixes below are stated
as they now stand in *Ubrique-FTE specification* and *Ubrique-FTE interface*,
cited by section.

A finding is blocking when it stops the lane or the packet port, serious when
it gives wrong results in normal use, and minor when it shows only at an
edge case. Tests are runs of ``tb/fte_tb.sv`` selected by ``+test=NAME``.
Flow reports are those of the run records in ``runs/``. Every test named
here ran, and passed, in the bench group of the sign-off run 030, on the
RTL and, in the gatesim group, on the final netlist.

Review of the architecture plan
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bin 611 at symbol 0 needs decision age 711 + 50 and error-sign age
       661 + 50. The planned 600-symbol history served delays up to 500, so
       111 of 512 bins were wrong, and a transmit tap at 611 was wrong on
       symbols 0 to 10.
     - blocking
     - Histories of 16 decision words, 15 error-sign words and 14 transmit
       words, derived from 611 UI and all lags. An elaboration assertion in
       ``corr_shift`` checks the receive depths (Correlator).
     - ``r1``
   * - R2
     - Bins hold the residual, so once LMS cancels a placed echo its bin
       drops to noise and leaves the top set, while noise bins are placed in
       its stead.
     - serious
     - Slots are ranked by the echo estimate U_k, which adds to the
       residual, in bin units, the coefficients that the slot applied in
       the words of its bin during the epoch. Placement needs Uc > TH,
       and a slot is replaced only by a larger estimate (Ranking pass).
     - ``r2``
   * - R3
     - Separate read-only ranking sweeps left 256 cycles an epoch at
       ``TAPS`` = 4 in which no bank adds.
     - serious
     - One ranking pass on the reads of the clearing sweep, which return the
       previous epoch's final bins. All banks add in each cycle
       (Correlator, Ranking pass).
     - ``r3``, ``workload``
   * - R4
     - With a 12-word refill, a tap at 611 UI reaches a decision from before
       the enable in word 12, which left as valid.
     - minor
     - Refill of 13 words with all taps masked, and ``pcs_rx_valid`` from
       word 13 (Canceler, Loop timing).
     - ``r4``
   * - R5
     - Lane down and all gates off, ``rrst_n`` pulses. The synchronous
       resets do not reach the gated registers, and ``serdes_tx_data`` is not
       zeroed.
     - blocking
     - Each gate-enable register is forced on while its domain's reset is
       asserted, and the 16 ns reset minimum counts the two edges this takes
       (Resets).
     - ``r5`` (four-state, and ``pcs_rx_data`` after ``rrst_n`` free of the
       level that the closed gates kept), ``resets``
   * - R6
     - ``rrst_n`` alone clears the RCLK copy of lane-up. MCLK keeps its copy
       and does not send it again, so ``pcs_rx_valid`` stays 0 while a read
       says the lane is up. The same holds for ``trst_n``.
     - serious
     - When a far end leaves reset, the MCLK source sends its whole image
       again. A tap request lost to a reset is sent again (Resets).
     - ``r6``
   * - R7
     - An MCLK reset in mid-packet, with ``pkt_in_ready`` still 1, takes a
       word and loses it. A payload word is later decoded as a header and
       can execute a write.
     - serious
     - ``pkt_in_ready`` is 0 from the assertion of ``mrst_n``. A packet acts
       only when ``last`` comes at its header's length, and headers carry
       bit 31 and a start code (interface, Packet streams and Parsing).
     - ``r7``
   * - R8
     - The transmit gate enables crossed from RCLK with no synchronizer. At
       100 ppm about 2% of lane toggles broke setup or hold at the TCLK
       enable registers, and the two halves could start a word apart.
     - serious
     - The transmit enable travels in the transmit image, which now crosses
       from MCLK (see X1). One TCLK register feeds both gate-enable
       registers (Crossings, and *Ubrique-FTE clocking*, TCLK).
     - ``r8``, sign-off crossing check
   * - R9
     - A six-level rotator put 196 wires a tap across the middle of the
       strip, about 2,270 with the correlator, against 922 M6 tracks.
     - serious
     - Each tap select chooses the word inside each symbol slice and then
       rotates once by d mod 50, so at most 100 wires a tap cross any cut
       (Units). Lengthwise wires run on M4 and M6 under the track budget of
       *Ubrique-FTE floorplan*.
     - global-route report at the middle cut, runs 001 to 030 (M4 + M6 at
       62.1% of free tracks in run 030, with the receive and transmit buses
       on their own halves of the edges)
   * - R10
     - The select cycle was budgeted without skew or derate. Launch in one
       receive half and capture in the other left about 697 ps, and a
       rotator path could run 572 um.
     - serious
     - The whole receive loop is under one RCLK gate, so launch and capture
       share root, trunk and gate. The cycle is budgeted at 700 ps with one
       lengthwise crossing of at most 300 um (*Ubrique-FTE clocking*,
       Receive loop cycle).
     - placed timing at SS, loop select cycle with skew and removed
       pessimism per path (+94.9 ps in run 030; the decision cycle placed
       at -8.9 ps before repair), and sign-off timing
   * - R11
     - The cell estimate left out hold padding and the deeper histories.
       56,500 cells at ``TAPS`` = 4, plus 600 flops and 1,900 to 3,700 hold
       cells on the macro inputs, gives 59,000 to 61,000.
     - minor
     - Estimate now about 59,200 at ``TAPS`` = 4, and ``TAPS`` (3 to 5) is
       set from the first synthesis. Macro clock pins are clocked early
       before hold buffers are added (*Ubrique-FTE clocking*, Macro clock
       pins).
     - run 000 (first synthesis counts), hold-repair count of run 030
       (3,677 hold buffers, 47 ahead of macro inputs)

The budget review also noted that each back-to-back macro pair draws about
3.8 mA a rail, so the grid from the supply pins to the macros' M4 pins must
stay near 5 ohm a rail. *Ubrique-FTE floorplan* derives the grid from that.

Review of the revised architecture
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The transmit enable reached TCLK only through RCLK. Two linked lanes,
       each with its receive clock waiting for the other's transmitter,
       could hold each other down.
     - blocking
     - The transmit image (``tx_enable`` and the ``TXTAP`` set) crosses
       straight from MCLK to TCLK. An RCLK reset or a lost RCLK leaves the
       transmit path running (Crossings).
     - ``review`` (transmit comes up with RCLK stopped, and runs through
       ``rrst_n``), ``r6``
   * - X2
     - A bin read while the lane is down got no answer, and
       ``pkt_in_ready`` stayed 0 while it was outstanding, so the packet
       port was blocked until an MCLK reset.
     - blocking
     - Response code 1 at once from MCLK when ``CTRL.rx_enable`` is 0, code
       2 after 2^20 MCLK cycles without a reply, and a later reply is
       discarded by its tag (interface, Parsing).
     - ``review`` (lane down), and ``timeout`` in ``make check-timeout``
       (RCLK stopped, the write behind the read, the late reply). The
       time-out takes 3.4 ms of simulated time, so ``timeout`` is not among
       the twelve runs that gate simulation repeats. The sign-off command
       runs it as an extra bench for coverage and mutants (run 032).
   * - X3
     - The first ranking pass after an enable or a reset read power-up
       contents or a partial epoch from the macros, and could place taps on
       them.
     - serious
     - The clearing sweep of epoch 0 is never ranked (``rank_ok`` is 0)
       (Ranking pass).
     - ``review``, ``r3``
   * - X4
     - A coefficient was converted to bin units from the epoch length alone.
       A bin scales with the error magnitude too, so a placed tap and a free
       bin were compared wrongly whenever the residual error differed from
       the assumed one.
     - serious
     - M, from the mean abs(e) of the epoch, scales all comparisons: U_k,
       TH and MG (Ranking pass).
     - ``review``, ``r2``
   * - X5
     - After an MCLK reset the parser dropped words up to the next ``last``,
       so the first complete packet after each reset was discarded.
     - serious
     - Header bit 31 and a start code that no payload word can contain.
       After ``mrst_n`` the parser only hunts for the next header
       (interface, Parsing).
     - ``r7``
   * - X6
     - An echo one UI from a placed tap could not be placed, since bins
       next to a slot are excluded and the slot kept its delay.
     - serious
     - The Move step moves a slot to its free neighbour when that bin is
       larger by the margin MG, and the Free step frees slots below TH
       (Ranking pass).
     - ``review``

Findings after release
----------------------

The finding below came from the search for mutant 109 after release 1.1
(run 041). Its tests ran and passed in the sign-off of ECO 1 (run 043), on
the patched RTL and on the ECO's routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - ``LSLOT`` of an empty local slot read delay 100 where the
       specification gives 0. Where ``CTRL.search`` rose in the cycle of a
       pass's apply, the emptied slots read their old manual delay for an
       epoch. The receive words were right in both cases.
     - minor
     - ECO 1: the register read-back gives 0 in every field of a slot whose
       enable is 0 (interface, Registers).
     - ``empty_slots``, ``apply``, ``r4`` (manual entries with enable 0),
       and ``make check-gate-slots`` on the netlist

Review of the local clock gates
-------------------------------

Before the first layout with local clock gates, the clocking plan's section
Local clock gates and the recovery plan of *Ubrique-FTE back end* were
reviewed against the requirements alone, case by case (C1 to C12 on the
gates as built, C13 to C16 on gates opened only by a change of value, a
step that was then not taken). The fixes below stand in *Ubrique-FTE
clocking*, Local clock gates.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The rule "the reset is part of the enable" is wrong where the load
       has priority over the reset: a gate opened by the reset clears a
       register that the RTL keeps while its enable is 0.
     - serious
     - A gate opens exactly when its registers may change. The RTL gates
       are all on registers whose reset has priority, with the same reset
       net in the enable.
     - ``make gate-proofs`` against the units of release 1.2; the copies
       without the reset term differ
   * - C2
     - A register at the latest leaf behind an unbalanced local gate
       arrives about 50 ps late, over the 350 ps insertion, and skew
       grows by as much.
     - serious
     - The gate's delay comes out of the local tree below the regional
       gate.
     - trunk report and clock check of runs 047 and 049
   * - C3
     - A source reset in mid-transfer would leave ``held`` at its old
       value behind its gate where a reset of ``held`` clears it.
     - serious
     - ``held`` has no reset, before and after; its gate opens on its load
       alone, as its multiplexer did.
     - ``make gate-proofs`` (``cdc_handshake``), ``resets``
   * - C4
     - 135 gates of at least 8 bits cannot hold 994 bits, and the trial's
       earliest arrival is not comparable with the plan's figures.
     - minor
     - Sets are split over gates by drive; figures are now those of the
       trunk report on the sign-off's extraction.
     - run 047
   * - C5
     - An enable with little estimated slack fails setup at its gate,
       which sees the clock about 50 ps early and needs about 45 ps more
       setup than a register.
     - serious
     - About 100 ps of estimated slack is asked of an enable; every local
       enable is timed at its own clock pin.
     - trunk report (local gates), sign-off slack
   * - C6
     - Paths into registers behind a gate lose the multiplexer's delay and
       may miss hold.
     - minor
     - Hold repair at both corners in every stage, as for other paths.
     - sign-off slack at FF
   * - C7
     - A four-state model of a gate with an unknown enable may pass or
       block an edge, so RTL and netlist runs can differ.
     - minor
     - Every RTL gate on a register with a reset is open in reset; the
       four-state check runs on the RTL and the sign-off runs the bench on
       the netlist.
     - ``make check-xcheck``, sign-off gatesim
   * - C8
     - The handshake's qualifier moves from the data multiplexer to the
       gate enable.
     - minor
     - The sign-off's qualified scheme takes a clock gate whose enable
       follows from the listed synchronizer.
     - sign-off crossings
   * - C9
     - A proof of the netlist against the gated RTL cannot see a wrong
       enable in that RTL.
     - serious
     - Each gated unit is proved against its RTL of release 1.2.
     - ``make gate-proofs``
   * - C10
     - The flow's timer passes no edge through a gate whose test enable
       is held at 1, so shift paths through local gates are timed by the
       sign-off alone, and a gate whose test enable missed ``scan_en`` but
       whose enable happens to be 1 would pass the shift simulation.
     - minor
     - Every RTL gate takes ``scan_en`` through ``clock_gate``, and the
       floorplan check holds every gate's test enable on ``scan_en``,
       through buffers only, in the placed DEF.
     - sign-off slack in shift, ``make check-scan``,
       ``make check-floorplan``
   * - C11
     - One ``ICGx1`` meets the clock slew limit at about 12 register pins.
     - minor
     - The RTL gates are ``ICGx2``, and the tree builder buffers below
       them.
     - sign-off electrical
   * - C12
     - The site rule of the trunk report has no site for a local gate.
     - minor
     - Local gates are listed and timed, and have no site.
     - ``make check-trunk``
   * - C13
     - A gate opened only when D differs from Q keeps an unknown register
       unknown in a four-state run.
     - serious
     - Step not taken.
     - none
   * - C14
     - Such an enable is the data path, a compare and the gate's setup:
       a late one keeps the old value.
     - serious
     - Step not taken.
     - none
   * - C15
     - The compare must see the exact D on one clock.
     - serious
     - Step not taken.
     - none
   * - C16
     - The compare costs at least 293 um2 of XOR gates for 2,237 bits,
       and a forced enable is a mutant that no test kills.
     - minor
     - Step not taken.
     - none

Review of the release 1.4 gates
-------------------------------

Before the layouts of release 1.4, its gates opened by a source's load
(*Ubrique-FTE clocking*, Gates opened by a source's load) and the recovery
plan (*Ubrique-FTE back end*, Plan of release 1.4) were reviewed against
the specification alone, case by case: the first edge after each reset,
scan shift and capture through the new gates, each enable at its own
gate's clock at SS and FF, insertion and skew through two levels of gates,
a take while a regional gate is closed, the LMS carries, applies and
refills. Findings D1, D3, D4, D6 to D8, D10, D13, D14, D16, D18 and D20
found the case working as documented and are not listed. The rows below
are the faults and the cases that the documents left open, with what was
done.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D2
     - A pending flag is set by the reset and cleared at every edge that
       the regional gate passes. Both happen at every edge of a reset, and
       if the clear won, the offsets would keep 0 after ``rrst_n`` until
       the next image.
     - minor
     - None needed: the reset term stands outside the clear in
       ``fte``. The clocking plan now says that the reset wins.
     - locked tests ``r4``, ``r5``, ``r6``, ``r8`` and ``resets``; the
       proofs of the level strobe as ``fte`` builds it
       (``rx_canceler_gates``, ``rx_canceler_strobes``), in which a flag
       without its reset term fails (run 061)
   * - D5
     - With a reset shorter than the specified minimum and the transmit
       path off, the last transmit stages stay unknown until the path is
       enabled, against the plan's "however short the reset".
     - minor
     - The claim is bounded to the specified minimum reset, as in
       release 1.3.
     - ``check-xcheck`` (four-state, resets of the specified length)
   * - D9
     - 1,271 bits sit two gates deep, and their shift hold is first seen
       at sign-off.
     - minor
     - The flow times shift with ``scan_en`` free, so these paths get
       hold repair, and the scan chains keep each gate's registers
       together (run 054).
     - sign-off, slack, shift mode at SS, TT and FF; ``check-scan``
   * - D11
     - An enable from the earliest RCLK tap leaf can reach a local gate
       whose registers sit at the latest leaf with no skew in hand, so
       hold at FF on the enable rests on repair.
     - minor
     - Hold repair covers the gate's enable pin like any data pin.
     - sign-off, slack at FF; trunk report (each local gate's enable at
       its own clock pin)
   * - D12
     - No figure showed RCLK insertion and skew through a regional and a
       local gate, and RCLK had about 27 ps left in run 034.
     - serious
     - Measured on each layout of release 1.4.
     - ``check-clock``: RCLK 340.5 ps and 66.0 ps, TCLK 283.7 ps and
       33.1 ps in the release run of 1.4 (run 059)
   * - D15
     - The pending flags and the strobes' OR sit in ``fte``, which no
       gate proof reaches, so a flag cleared by the wrong enable would
       pass every unit proof.
     - serious
     - Closed in run 061. Proof tops build the strobes and flags as
       ``fte`` does, with their sections compared to those of ``fte``.
       The property checker proves from reset that each of the 20 gates is
       open at every edge at which a source of its registers has changed,
       that each gated register holds what it would load while its gate is
       shut, and that the RTL with these gates held open loads the same
       value into every register. A flag without its reset term fails
       (*Ubrique-FTE checks*, Gates opened by a source's load).
     - ``rx_canceler_strobes``, ``tx_tap_set_strobes``, the ``_gates``
       and ``_open`` cases of ``gate-proofs``; locked tests ``r4``,
       ``r5``, ``r6``, ``r8`` and ``resets`` (canceler), ``r1``, ``r2``,
       ``r4``, ``r6``, ``r8`` and ``resets`` (transmit tap set)
   * - D17
     - If a tap move were an apply together with a coefficient load, a
       slot freed by a ranking pass or an LTAP entry with enable 0 would
       keep its old products.
     - serious
     - None needed: a move is an apply at which the slot's enable,
       delay or coefficient load changes (``changed`` in the canceler),
       so freeing a slot opens the product gate.
     - locked tests ``r2`` and ``r4`` (slots replaced and manual entries
       with enable 0); ``rx_canceler_gates`` and ``rx_canceler_strobes``
       (run 061)
   * - D19
     - If ``active_moved`` sat behind the FIR's own gate, a change of
       ``active[2]`` at the end of a refill would be missed and the FIR
       would apply no taps.
     - serious
     - None needed: ``active_moved`` is clocked by the half clock,
       ahead of the FIR's gate.
     - locked tests ``r1``, ``r2``, ``r4``, ``r6``, ``r8`` and
       ``resets``; ``tx_tap_set_gates`` and ``tx_tap_set_strobes`` (run
       061)
   * - D21
     - On the plan's own figures release 1.4 misses both goals (about
       135.3 mW and 14,294.5 um2), and the saving a quiet bit is 0.70 uW,
       not 0.8.
     - minor
     - The layouts measure it (runs 056 and 058, and the release run).
     - ``tb/pending``, power row
   * - D22
     - The lists of ungated loads leave out the new flags, and the gate
       and bit counts hold at ``TAPS`` = 3 only.
     - minor
     - Both added to *Ubrique-FTE clocking*.
     - trunk report, ungated tap registers

Review of the supply grid of release 1.5
----------------------------------------

Before the release run of release 1.5, the grid plan (*Ubrique-FTE
floorplan*, Power grid, with ``flow/pdn.tcl`` and ``flow/floorplan.py``)
was reviewed against the specification and the floorplan alone, case by
case, by hand calculation on a resistance model of the straps and the
technology LEF: the drop from the nearest M9 feed to the worst register
file's M4 rail and to the farthest cell row, the current through the
narrowest via stack of each rail, a chip bus of 32 wires along the row on
the new M8 bands, and the straps against the macro halos, the register
files' pins and the clock trunks. Findings G7 (the bus fits either band:
260 and 327 tracks, at the 1.0 um spacing that the LEF's table gives to a
1.6 um strap), G9 (the trunks on M6 at y = 38.07 um stand 3.2 and 6.4 um
from the nearest M6 straps, and no via array lands on them) and G18 (the
budget's arithmetic) found the case working as documented and are not
listed. The rows below are the faults and the open questions, with what
was done. Where the hand model and the sign-off's solver disagree, the
sign-off's ``ir`` group on the routed layout decides.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The worst register file, 8.0 mA a rail injected at the middle of
       its middle M4 rail, drops 41 to 45 mV in the hand model against
       21 mV, 27 mV of it in the M4 to M5 cut at the node, taken as one
       11.8 ohm bar at each rail crossing as the LEF's via rule draws it.
     - serious
     - None needed: the layout has two cuts at every crossing of a macro
       strap and a rail (``via4_5_216_96_2_1``, 2,113 arrays in the
       placed DEF of run 064), and the current spreads over the six pairs
       of macro straps. The sign-off's solver reads 7.6 mV on VDD and
       7.2 mV on VSS on the routed layout of run 065, the grid released.
     - sign-off ``ir`` group, run 065 and the release run
   * - G2
     - The plan's "about 4 mV" from the injection node to the nearest
       macro straps is 9 to 30 mV in the hand model, depending on the
       cuts taken.
     - minor
     - The plan now gives the measured step between M6 and the M4 rail
       instead: 3.3 mV in release 1.4 and 1.3 mV with the M6 pairs over
       the register files (run 065), from ``scripts/ir_layers.tcl``.
     - ``make ir-layers`` on the release run
   * - G3
     - The plan's measured drops do not fit a load injected at one node
       of each register file's rail.
     - question
     - The sign-off's voltage table lists one node a register file and
       rail. The by-layer study solves the same layout and load and
       equals the sign-off's worst drop to 0.01 mV, so its layer split
       stands for the sign-off's. The hand model's single bar at each
       crossing explains most of the gap (G1).
     - ``make ir-layers``
   * - G4
     - The budget for the logic takes an M7 span of 28.2 um, the gap
       between the pairs, where the same-net feeds stand 32.4 um apart,
       and leaves out the via arrays from V5 to V8: 13.2 to 15.2 mV, not
       11.4.
     - minor
     - The budget now takes 32.4 um (7.7 mV on M7) and states the arrays
       above M5 apart. The total stays within 21 mV at three times the
       mean density.
     - *Ubrique-FTE floorplan*, Drop budget
   * - G5
     - At the west end the first M9 and M7 straps stand 20 and 11 um in,
       and at the east end the last VSS M7 and M9 straps of their pairs
       fall outside the core, so M8 and M6 are fed from one side there.
       At three times the mean density the hand model gives 20 to
       22.4 mV at the ends.
     - minor
     - Stands: M7 and M9 keep the places of release 1.4, because the
       signal pins are placed clear of the M7 straps. The ends hold the
       limit at the workload's power; the sign-off's worst bins lie at
       the register files, not the ends. The plan states the ends.
     - sign-off ``ir`` group, run 065 and the release run
   * - G6
     - The macro's M4 to M5 cut carries about 30 times the current per
       cut of a V6 array, and the plan gives no current per cut.
     - note
     - The kit's technology LEF states no current density limit, and the
       sign-off does not judge it. ``ir/VDD.current.csv`` of each sign-off
       run holds every segment's current for a later check.
     - not checked; listed in the README
   * - G8
     - The plan does not say what the chip must keep off over a lane.
     - minor
     - The integration notes list the supply pins by layer and place and
       the free bands, and ask the chip to keep its M8 off the strap
       slots and to feed on the M9 pins.
     - ``make check-abstract``
   * - G10
     - The macro-grid VDD M5 strap lies over the M4 pin column of every
       unmirrored register file, and core M5 straps fall in 12 of the 16
       pin-side halos, so those pins can be reached on M4 only.
     - question
     - None needed: unchanged since release 1.2, and the router reaches
       every register file pin with no marker.
     - sign-off ``routing`` and ``drc`` groups
   * - G11
     - The plan does not say whether the core M5 straps stop at the
       macros; if not, they would short the macro straps of the other
       net.
     - question
     - The grid generator stops the core M5 straps at the macros' halo
       (y = 57.52 um in run 064), and only the macro straps stand on M5
       over the register files. The grid check finds each net in one
       piece and the router finds no short.
     - sign-off ``grid`` and ``routing`` groups
   * - G12
     - ``flow/floorplan.py`` takes a strap's offset as the lower edge of a
       pair when it keeps the pins off the M5 and M7 straps, while the
       grid generator centres the first strap on it. Under the grid's
       rule 127 M5 pins and 11 M7 pins, ``rclk`` among them, stand under
       a strap's column.
     - minor
     - Stands: the pins keep their places of release 1.2. The M5 straps
       start at y = 0.528 um and the VDD M7 straps at 1.94 um, above the
       pins at the south edge (0 to 0.24 um), and every strap ends at
       least 0.2 um short of the north edge's pins, so no pin touches a
       strap, and the router leaves each pin in the gap.
     - sign-off ``routing`` group (opens and shorts)
   * - G13
     - The new M6 pairs take M6 tracks over the register file row, where
       global routing was already crowded.
     - minor
     - Judged at global route before routing, and the trials compared by
       overflow, wire length, clock insertion and power (runs 064 and
       065).
     - runs 064 and 065
   * - G14
     - The script's comment gives three extra M6 pairs where the text and
       script give six, one of them on a core pair (run 064's grid).
     - minor
     - Comment and text agree with the grid that was built.
     - ``flow/pdn.tcl``
   * - G15
     - The macro's VDD strap on its centre line only touches the line.
     - note
     - None needed: the step from the macro straps to the node is in
       the measured drop.
     - sign-off ``ir`` group
   * - G16
     - A cut pitch of 0.078 um between M6 and M8 is the LEF's default and
       changes nothing, and 0.114 um between M8 and M9 takes the array
       from 272 to 196 cuts.
     - note
     - Kept: the default V8 array broke the GDS merge's wire check
       before release 1.2, and the V8 drop is under 0.3 mV.
     - sign-off ``drc`` group
   * - G17
     - The plan leaves out the M4 sheet resistance, the V5 array between
       a 0.216 um M5 strap and an M6 strap, and the M8 track offset.
     - minor
     - Added: M4 is 0.487 ohm a square, the V5 arrays are 8 by 3 cuts
       (``VIA56_8_3``) and M8's first track lies at 0.116 um.
     - *Ubrique-FTE floorplan*, Drop budget

Review of the timing plan of the 1.125 GHz grade
------------------------------------------------

Before the layout of release 1.6 was built for release, the timing plan of
the grade (*Ubrique-FTE back end*, The 1.125 GHz grade, as first written)
was reviewed against the specification and the clocking document alone,
with no reports or tools, by working concrete cases through the three
documents: the worst echo loop path of release 1.5 at 888 ps, the enable of
the gate nearest the root at its own clock pin, a PCS output at 470 ps, the
crossing bounds, and the SLVT share with its leakage against the idle ratio
and the power at both rates. Findings T2 (the loop gate's enable holds by
about 400 ps, and breaks only if its register leaves the gate's side), T3
(the PCS output's arithmetic agrees with the plan's figure) and T4 (the
crossing bounds follow the period, and the two-flop latency argument
stands) found the case working as documented. The rows below are the
faults and open questions, with what was done.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The worst echo loop path (-23.1 ps at 888 ps) has no shown means of
       closing: its class is not given, useful skew and RTL changes are
       excluded, and sizing is bounded by an area headroom that the plan
       does not give.
     - serious
     - The plan gives its class (Vt: eleven cells and the capture register
       LVT or RVT) and the area headroom. The trial layouts met 888 ps in
       the repairs and the ECO stage (runs 069 and 071), and the grade's
       sign-off times every endpoint at 888 ps.
     - sign-off ``slack`` of ``fte_1125``, runs 072 and 073
   * - T5
     - No projection or stop rule for the SLVT share, and no fallback when
       it is reached.
     - serious
     - The plan gives release 1.5's share (15.87%) and the trials' (19.8
       to 24.7%). The ECO stage stops its swaps at 27% and logs the
       share; the fallback is a second repair with sizing, judged against
       the area goal.
     - ``make check-slvt``, ``build/be/eco/eco.log``
   * - T6
     - The idle ratio after the swaps is not estimated. It is worst at
       941 ps, where the workload switches least against the same
       leakage.
     - minor
     - The idle ratio is measured at both rates on the routed layout.
     - ``check-idle-power`` at 941 and 888 ps, run 073
   * - T7
     - The power goal scales leakage with the clock and gives no leakage
       estimate for the 2% allowance. The bench's periods give a ratio of
       1.0597, not 1.0588.
     - minor
     - The derivation gives both ratios (144.8 and 144.9 mW, both under
       the goal). The power at both rates is measured on the trial and
       release layouts.
     - sign-off ``power`` of both configurations, runs 072 and 073
   * - T8
     - The ECO's swaps come after the last hold repair, so hold could fail
       after them. The cause of the scan-in margin is not stated.
     - minor
     - The ECO takes back a swap that brings a path through the cell under
       5 ps of hold at a fast scene (already so in release 1.5), and the
       plan says so. The scan inputs get a buffer at their pin (run 068).
     - sign-off hold at FF in both modes, run 073
   * - T9
     - The plan calls the tree unchanged, but a new placement gives a new
       tree, so run 067's clock figures are only priors.
     - minor
     - The plan now says that the tree is built again with release 1.5's
       settings. Insertion, skew and the gates are measured on the new
       layout.
     - ``check-clock`` and ``check-trunk`` at both rates, run 073
   * - T10
     - The classes add to 124 of 126 endpoints.
     - minor
     - Two endpoints fall in no class; the plan lists them.
     - run 067
   * - T11
     - The area headroom is not given.
     - minor
     - The plan gives release 1.5's 14,238.4 um2 and the 41.6 um2 left.
     - sign-off ``size`` and the goal of ``fte``, run 073
   * - T12
     - No drop figure at the grade's workload, whose cell current is about
       1.085 times release 1.5's.
     - minor
     - The sign-off's ``ir`` group of ``fte_1125`` solves the drop at the
       grade's workload, on the same grid.
     - sign-off ``ir`` of ``fte_1125``, run 073
   * - T13
     - The RTL fallback names a proof register for register, which cannot
       cover moved registers, and does not bind the loop to two cycles or
       the latency to five.
     - minor
     - The plan now requires the gate proofs again and both conditions.
       No RTL change was made.
     - not needed
   * - T14
     - The clocking document says that no layout was timed at 888 ps,
       while the plan cites runs 067 to 071.
     - minor
     - The clocking document points to the back end's results for the
       as-built figures at 888 ps.
     - documents
   * - T15
     - The specification lists only the period and the longest bound as
       differing between the rates, but the port-register window (5% of
       the period) and the power figures differ too.
     - minor
     - Lane rates lists them.
     - documents
   * - T16
     - The worst local enable is a path from the port ``trst_n``, whose
       figure is a bound of one period on an asynchronous input, not a
       synchronous margin at the gate.
     - minor
     - The plan names the start and the bound.
     - documents
   * - T17
     - The plan does not say how synthesis keeps 941 ps while the build is
       at 888 ps.
     - minor
     - ``SYNTH_LINE_PERIOD`` (941) sets it and is in the synthesis stage's
       hash.
     - ``Makefile``
