Runs
====

One row per run that decided something. Up to run 010, timing is setup and
hold at the slow corner in functional mode with ideal clocks, after
placement. Run 020 is at placement after the clock tree, with estimated
wires. From run 021 on, it is the sign-off command's worst setup and hold
slack over both modes and the corners that it times (SS, TT and FF), on its
own extraction. Overflow is
global-route overflow in tracks: after repair in the routing stage for runs
021 to 023, and at the placement stage from run 024 on. Area is the cell
area that the flow reports: without the macros (1,634 um2) up to run 010,
and the design area with them from run 020 on. The DRC column is the
router's marker count.

.. list-table::
   :header-rows: 1

   * - Run
     - TAPS
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Decided
   * - 000
     - 3 to 5
     - synthesis
     -
     -
     -
     -
     -
     -
     - TAPS = 3
   * - 001
     - 4
     - global route
     - -793.4
     - -238,397
     - -5.8
     - 769
     - not run
     - 15,627
     - reset-to-ready false path, scan port bounds
   * - 002
     - 4
     - global placement, failed
     -
     -
     -
     -
     - not run
     -
     - no placement regions
   * - 003
     - 4
     - global route
     - -275.9
     - -28,628
     - 19.7
     - 451
     - not run
     - 16,176
     - clock gates move to their sinks
   * - 004
     - 4
     - global route
     - -270.5
     - -98,626
     - 10.8
     - 208,144
     - not run
     - 16,899
     - no bands, free placement
   * - 005
     - 4
     - synthesis
     -
     -
     -
     -
     - not run
     -
     - full-adder cells stay
   * - 006
     - 4
     - global route, drop
     - -313.4
     - -43,612
     - 19.7
     - 612
     - not run
     - 16,174
     - power grid rebuilt, supply pins joined after scan swap
   * - 007
     - 4
     - global route
     - -190.1
     - -33,181
     - 9.3
     - 621
     - not run
     - 16,136
     - no region for the correlator window
   * - 008
     - 3
     - global route, drop, early sign-off
     - -214.6
     - -21,401
     - 18.3
     - 949
     - not run
     - 13,909
     - first placement at TAPS = 3
   * - 009
     - 3
     - global route, drop, early sign-off
     - -130.7
     - -51,217
     - 19.1
     - 2,224
     - not run
     - 14,171
     - repair barred from the cells synthesis bars; reference placement
   * - 020
     - 3
     - clock tree and repair
     - +1.6
     - 0
     - +1.0
     -
     - not run
     - 16,431
     - register files get a clock buffer of their own
   * - 021
     - 3
     - detailed route, sign-off timing
     - +3.8
     - 0
     - +9.1
     - 2,018
     - 0
     - 16,486
     - repair again on global routes
   * - 022
     - 3
     - detailed route, GDS, sign-off timing
     - +18.9
     - 0
     - -60.7 (shift)
     - 1,021
     - 0
     - 16,412
     - SLVT clock tree; MCLK delayed to match in shift
   * - 023
     - 3
     - detailed route, GDS, sign-off timing
     - +11.2
     - 0
     - +8.6
     - 697
     - 0
     - 16,452
     - shift mode in the repairs; port buffers; trunk spacing rule
   * - 024
     - 3
     - GDS, full sign-off
     - -5.4
     - -5.4
     - +3.4
     - 2,524
     - 0
     - 16,551
     - ECO stage; macro grid; no scan_out value in the bench
   * - 025
     - 3
     - ECO, GDS, full sign-off
     - +25.9
     - 0
     - +8.5
     - 2,440
     - 0
     - 16,420
     - SIGNOFF PASS on commit 36bbf1c
   * - 026
     - 3
     - ECO, GDS, full sign-off
     - +22.9
     - 0
     - +5.4
     - 1,000
     - 0
     - 16,483
     - SIGNOFF PASS on commit 2ceeaed (RTL 58685b5)
   * - 027
     - 3
     - global route, placed timing with ideal clocks (scratch RTL)
     - -208.9
     - -69,880
     - +19.1
     - 3,382
     - not run
     - 14,371 (placed, no macros)
     - broadcast register stage not adopted
   * - 028
     - 3
     - global route (A), GDS (B), placed timing with ideal clocks (scratch)
     - -61.5 (B)
     - -489 (B)
     - +19.0
     - 3,373 (B)
     - 0 (B)
     - 14,511 (B, placed, no macros)
     - reset paths relax the synthesis clock; fixes not adopted (middle cut 81%)
   * - 029
     - 3
     - full sign-off of the layout of run 026
     - +22.9
     - 0
     - +5.4
     - 1,000
     - 0
     - 16,483
     - SIGNOFF PASS on commit 8153f69 with the last bench
   * - 030
     - 3
     - placed timing (four scratch copies), GDS, full sign-off
     - +27.1
     - 0
     - +10.6
     - 519
     - 0
     - 16,758
     - placed WNS -25.7 ps with pins by direction, slew margin and register
       copies; SIGNOFF PASS on commit 6166eff (RTL e3052d2)
   * - 031
     - 3
     - full sign-off of the layout of run 030
     - +27.1
     - 0
     - +10.6
     - 519
     - 0
     - 16,758
     - SIGNOFF PASS on commit 459ff1c with the checks for mutants 104 and 107
   * - 032
     - 3
     - bench test of the bin-read time-out
     -
     -
     -
     -
     -
     -
     - the time-out reached with the counter as built, as an own check and
       a sign-off extra bench
   * - 033
     - 3
     - unit proofs of the surviving mutants
     -
     -
     -
     -
     -
     -
     - 103 and 108 proved equivalent, 95 and 109 differ at their units
   * - 034
     - 3
     - trunk report on the layout of run 030
     -
     -
     -
     -
     -
     -
     - gate sites judged by the rule of run 003; TRUNK PASS
   * - 035
     - 3
     - hand-off views read back
     -
     -
     -
     -
     -
     -
     - views agree with the layout, output arcs lack the derate
   * - 036
     - 3
     - rebuild of run 030 with stage reports, worst paths
     - +27.1
     - 0
     - +10.6
     - 519
     - 0
     - 16,758
     - same layout at 6 threads; growth by stage and first tries for the
       thin margins
   * - 037
     - 3
     - clean rebuild from a fresh clone, sign-off, hand-off and release run
     - +27.1
     - 0
     - +10.6
     - 519
     - 0
     - 16,758
     - same layout as run 030 bit for bit; SIGNOFF PASS in make signoff and
       with the release bars on commit 09eadfe (release 1.0)
   * - 038
     - 3
     - bench test and bounded checks of the surviving mutants
     -
     -
     -
     -
     -
     -
     - 109 killed by the LTAP pair test; 95 bounded to 24 cycles with the
       reset held once
   * - 039
     - 3
     - hand-off views and a one-instance top routed across the abstract
     -
     -
     -
     -
     - 0 (top)
     -
     - abstract leaves M8 and M9 to the chip; 6 free M8 and 3,448 free M9
       tracks over the lane
   * - 040
     - 3
     - hand-off views rewritten on the layout of run 030
     - +27.1
     - 0
     - +10.6
     - 519
     - 0
     - 16,758
     - views hold the block's derate, shift views added; outputs agree with
       the block within 0.6 ps with nothing set on the instance
   * - 041
     - 3
     - local slots read back; monitor of requested applies
     -
     -
     -
     -
     -
     -
     - LSLOT reads delay 100 for an empty slot and a stale delay after a
       search rise at a pass apply; both listed as misses
   * - 042
     - 3
     - clean rebuild from a fresh clone, sign-off, hand-off and release run
     - +27.1
     - 0
     - +10.6
     - 519
     - 0
     - 16,758
     - same layout as run 030; SIGNOFF PASS in make signoff and with the
       release bars on commit 326d4ef (release 1.1); two own checks fail
   * - 043
     - 3
     - ECO 1 on the routed database of release 1.1, sign-off of both
     - +27.1
     - 0
     - +10.6
     - 519 (base)
     - 0
     - 16,764
     - empty local slots read 0; 69 cells added, 138 nets rerouted, frozen
       keep list unchanged; SIGNOFF PASS for ECO 1
   * - 044
     - 3
     - fresh clone, sign-off of the base and of ECO 1, hand-off and release
       run
     - +27.1
     - 0
     - +10.6
     - 519 (base)
     - 0
     - 16,764
     - release 1.2 on commit 7046047: SIGNOFF PASS for ECO 1 with the
       release bars and for the base; every own check passes on ECO 1
   * - 045
     - 3
     - sign-off of the RTL with ECO 1 folded in
     - +33.6
     - 0
     - +5.0
     -
     - 0
     - 16,846
     - baseline of release 1.3: 141.33 mW, 15,113.6 um2 of cells; sign-off
       fails only its record of release 1.2's figures
   * - 046
     - 3
     - power breakdown of run 045
     -
     -
     -
     -
     -
     -
     - the register files take 90.0 mW by function; 5,342 registers that
       seldom change take 4.75 mW, the placer's repair buffers 3.5 mW
   * - 047
     - 3
     - sign-off with gates from synthesis and no repair in global
       placement
     - +27.8
     - 0
     - +6.3
     -
     - 0
     - 16,611
     - 138.89 mW and 14,879.1 um2; the flow's equivalence check cannot
       prove the synthesized gates
   * - 048
     - 3
     - GDS, sizing and flavour recovery after the tree
     -
     -
     -
     -
     -
     - 16,636
     - the router took the recovery back; not kept
   * - 049
     - 3
     - sign-off with local gates in the RTL and no repair in global
       placement, stopped in its last timing audits
     - +24.7
     - 0
     - +8.5
     -
     - 0
     - 16,498
     - 137.54 mW and 14,765.4 um2; both recovery goals missed, the
       layout of release 1.3
   * - 050
     - 3
     - fresh clone, sign-off, hand-off and release run
     - +24.7
     - 0
     - +8.5
     - 392
     - 0
     - 16,498
     - release 1.3 on commit 4aefc1e: 137.54 mW, 14,765.4 um2; every group
       but the two recovery goals passes, with the release bars too
   * - 051
     - 3
     - synthesis at effort max and delay cells for hold repair, with
       partial sign-off (size, power, slack, electrical)
     - +30.6
     - 0
     - +9.7
     -
     - 0
     - 16,203
     - 136.70 mW and 14,470.5 um2, both goals still missed and listed in
       the pending list; kept
   * - 052
     - 3
     - fresh clone, sign-off, hand-off and release run
     - +30.6
     - 0
     - +9.7
     - 407
     - 0
     - 16,203
     - release 1.3 on commit cd367e1: SIGNOFF OPEN on the two listed
       goals, FAIL on them alone with the release bars
   * - 053
     - 3
     - synthesis and placement, the flow's equivalence proof and the
       sign-off's rtl and equiv groups on the placed netlist
     -
     -
     -
     -
     -
     -
     - ``rx_history`` stores its odd words complemented: 1,301 fewer
       inverters behind registers and 84.5 um2 less in the flat netlist,
       every check proves it; kept
   * - 054
     - 3
     - release 1.3's netlist with scan chains kept by clock gate, to the
       ECO stage, and the sign-off's power group
     - +19.6 (flow)
     -
     - +10.0 (flow)
     -
     -
     - 14,380.4 (cells)
     - hold cells 3,515 to 2,536 and power 136.70 to 135.93 mW; kept
   * - 055
     - 3
     - GDS from the RTL with both histories and the canceler's
       selected-decision pipeline stored in alternate polarity, the
       flow's and the sign-off's equivalence checks, partial sign-off
       (size, power, slack, electrical)
     - +24.3
     - 0
     - +9.0
     -
     - 0
     - 16,062
     - 14,329.5 um2 of cells (141 less) and 136.84 mW (0.14 more); the
       area goal is missed by 49.5 um2; kept
   * - 056
     - 3
     - three layouts of the candidate RTL (gates; gates and one history
       complemented; gates, three chains complemented and tie cells) to
       the ECO stage, and the sign-off's power group on each
     - +15.5 (flow, trial 3)
     -
     - +10.1 (flow, trial 3)
     -
     -
     - 14,287.3 (cells, trial 3)
     - the gates save 1.57 mW; complement storage saves 106 um2 at 0.36
       mW more; trial 3 is the candidate, 134.72 mW and 7.3 um2 above the
       area goal
   * - 057
     - 3
     - the sign-off's mutants group alone (without the release bars,
       which it refuses with ``--only``) and the mutant proofs on the RTL
       of release 1.4
     -
     -
     -
     -
     -
     -
     - the testbench alone catches 29 of 30 and 19 of 20, and the extra
       bench and ``check-mutant-cases`` kill both survivors (19 and 104);
       12 of 14 proofs, ``active-2`` and ``active-4`` without an answer
   * - 058
     - 3
     - the candidate with hold repair padding only the ends that miss its
       margin, to the ECO stage, and the sign-off's timing, power and
       size groups
     - +42.7
     - 0
     - +4.3
     -
     -
     - 14,223.5 (cells)
     - hold cells 2,589 to 1,282, cell area under the goal by 56.5 um2,
       134.66 mW; kept
   * - 059
     - 3
     - fresh clone, sign-off, hand-off and release run
     - +42.7
     - 0
     - +4.3
     -
     - 0
     - 14,223.5 (cells)
     - release 1.4 on commit 27257e1: SIGNOFF OPEN on the power goal,
       FAIL on it alone with the release bars; area goal met; gate proofs
       15 of 18
   * - 060
     - 3
     - gate proofs at the checker's fixed 3 threads, and CI alone on the
       inputs of release 1.4
     -
     -
     -
     -
     -
     -
     - gate proofs 16 of 18 (the two cases of the new gates undecided);
       CI passed in 531 s
   * - 061
     - 3
     - gate proofs of the gates opened by a source's load by the property
       checker, from reset and against the RTL with them held open
     -
     -
     -
     -
     -
     -
     - gate proofs 26 of 26 in 673 s (D15 closed); the budget of about
       600 s is missed by ``place_ctrl``; ``active-2`` and ``active-4``
       still undecided
   * - 062
     - 3
     - M8 in three bands, at placement, drop at run 059's power
     -
     -
     -
     -
     -
     -
     - 587 M8 tracks free in bands; drop 19.4 and 18.2 mV at placement
   * - 063
     - 3
     - as 062 with M6 pairs in the macro grid, at placement
     -
     -
     -
     -
     -
     -
     - failed: VSS of the mirrored register files cut off, 113 mV
   * - 064
     - 3
     - as 062 with six core M6 pairs over the register files, routed,
       the sign-off's layout, timing and size groups
     - +25.1
     - 0
     - +7.3
     - 333
     - 0
     - 14,271.2 (cells)
     - drop 4.8 and 5.2 mV, but 135.62 mW and RCLK 343.3 ps
   * - 065
     - 3
     - as 062 with three core M6 pairs over the register files, routed,
       the sign-off's layout, timing and size groups
     - +29.1
     - 0
     - +1.7
     - 404
     - 0
     - 14,238.4 (cells)
     - drop 7.6 and 7.2 mV, 135.10 mW, RCLK 327.4 ps; the grid of
       release 1.5
   * - 066
     - 3
     - fresh clone, sign-off, hand-off and release run; mutant proofs and
       CI beside it
     - +29.1
     - 0
     - +1.7
     -
     - 0
     - 14,238.4 (cells)
     - release 1.5 on commit 8f720da: SIGNOFF OPEN on the power goal,
       FAIL on it alone with the release bars; 587 free M8 tracks in
       bands; drop 1.09% and 1.02%; gate proofs 26 of 26, mutant proofs
       13 of 17; CI passed in 564 s
   * - 067
     - 3
     - no layout; run 066's layout timed at 888 ps
     - -23.9 (888 ps)
     - 
     - +1.7
     -
     - 0
     - 14,238.4 (cells)
     - 126 RCLK endpoints miss at 888 ps: 64 Vt, 48 logic depth, 12
       clock arrival, 2 other; the grade's plan starts from it
   * - 068
     - 3
     - no layout; run 066's layout timed again in shift at FF
     - +29.1
     - 0
     - +1.7
     -
     - 0
     - 14,238.4 (cells)
     - hold at ``scan_in[0]``: chain 0 starts at a late register 167 um
       from its pin, with no port buffer; a buffer at the pin is
       estimated at +15.1 ps
   * - 069
     - 3
     - ECO stage, two layouts at 888 ps; one signed off for timing
     - +20.4 (888 ps)
     - 0
     - +6.4
     -
     - 0
     - 14,354.0 and 14,296.4 (cells)
     - synthesis stays at 941 ps: at 888 ps it builds 103 um2 more logic
       for the same slack
   * - 070
     - 3
     - tree or global routes, five settings, all stopped
     -
     -
     -
     -
     -
     - 14,241.4 to 14,334.5 (cells, after the tree)
     - threshold swaps first, failing paths only, a negative aim, power
       recovery and synthesis for area: none saves area
   * - 071
     - 3
     - ECO stage or global routes, six settings
     - +16.0 (router, 888 ps)
     - 0
     - +6.9 (router)
     -
     - 0
     - 14,226.7 to 14,327.4 (cells)
     - no sizing to a larger outline and a placement slew margin of
       20 ps: 14,226.7 um2
   * - 072
     - 3
     - ECO stage, two layouts; sign-off slack, size and power at both
       rates
     - +15.5 (888 ps), +68.5 (941 ps)
     - 0
     - +7.3
     -
     - 0
     - 14,259.7 (cells)
     - pin buffers on 19 inputs; repair on the global routes stops at
       -20 ps; 140.82 mW at 888 ps and 135.74 mW at 941 ps; the layout
       of release 1.6
   * - 073
     - 3
     - fresh clone, sign-off of both configurations, hand-off and release
       runs; mutant proofs and CI beside it
     - +15.5 (888 ps), +68.5 (941 ps)
     - 0
     - +7.3
     -
     - 0
     - 14,259.7 (cells)
     - release 1.6 on commit d4eb4ae: ``fte_1125`` SIGNOFF PASS with the
       release bars; ``fte`` OPEN on the power goal (135.74 mW), FAIL on
       it alone with the bars; pins equal to 1.5; CI passed in 970 s
   * - 074
     - 3
     - crossing check alone on three layouts
     -
     -
     -
     -
     -
     -
     - one crossing entry for each reset: release 1.6 reports the six take
       qualifiers of the handshakes; the mended layout reports none
   * - 075
     - 3
     - port bench, a trial layout and two layouts of the mends; crossing,
       slack and size checks
     - +15.0 (router, 888 ps)
     - 0
     - +5.2 (router)
     -
     - 0
     - 14,355.7 (logic cells)
     - four faults at the ports mended, each test failing on release 1.6
       and passing on the mends at ``TAPS`` = 3 and 5; the image's clear
       sets its load strobe
   * - 076
     - 3
     - sign-off of both configurations, own checks, gate and mutant proofs
       and CI on commit 42af79a
     - +20.8 (888 ps)
     - 0
     - +6.8
     -
     - 0
     - 14,356 (cells)
     - release 1.7 on commit 42af79a: ``fte_1125`` SIGNOFF FAIL with the
       release bars on the record alone (wire length and excepted
       endpoints against 1.6's record); the 941 ps run stopped for memory
       after 22 groups; CI passed in 1,806 s
   * - 077
     - 3
     - sign-off of the layout of run 076 with its own record, alone at
       each rate; hand-off views; proof of survivor 94
     - +20.8 (888 ps), +73.8 (941 ps)
     - 0
     - +6.8
     -
     - 0
     - 14,356 (cells)
     - ``fte_1125`` SIGNOFF PASS with the release bars; ``fte`` SIGNOFF
       OPEN on the power and cell-area goals, FAIL on them alone with the
       release bars; hand-off views read back at
       both rates; survivor 94 changes no estimate that a pass reads;
       ``make signoff`` runs the rates in turn
   * - 078
     - 3
     - port bench test ``slots_full``, functional sign-off groups at both
       rates and CI on commit f26855b
     -
     -
     -
     -
     -
     -
     - ``slots_full`` passes on the RTL (seeds 1 to 24) and fails on the
       inverted replacement condition of the place step, which had
       passed every test of CI; CI passed in 1,024 s
