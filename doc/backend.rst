Ubrique-FTE back end
====================

The back end takes the placed database of the flow through the clock tree,
timing repair, routing, fill, an ECO stage and GDS. Each stage reads the
database of the stage before it and writes its own database and DEF under
``build/be/``:

.. list-table::
   :header-rows: 1

   * - Make target
     - Script
     - Writes
   * - ``cts``
     - ``flow/cts.tcl``
     - ``cts/tree.odb`` (tree only), ``cts/fte.odb`` and ``cts/fte.def``
       (tree and repair)
   * - ``route``
     - ``flow/route.tcl``
     - ``route/groute.odb``, ``route/route.odb`` and ``route/route.def``
   * - ``final``
     - ``flow/finish.tcl``
     - ``final/fte.odb``, ``fte.def``, ``fte.v`` and ``fte.spef``
   * - ``eco``
     - ``flow/eco.tcl``
     - ``eco/fte.odb``, ``fte.def``, ``fte.v``, ``fte.spef`` and
       ``eco_cells.txt``
   * - ``gds``
     - ``flow/gds.py``
     - ``eco/fte.gds``

Every stage loads the SS and FF libraries as two corners
(``flow/corners.tcl``), with the register file's typical view in both, and
repairs and reports at both, in functional and in shift mode. The tools that run each stage are listed in
``tools/README.rst``.

Clock tree
----------

The tree follows *Ubrique-FTE clocking*. The six clock gates stay at the
sites that placement gave them on the trunks, and the root multiplexers
where placement left them. The tree builder builds one tree for each clock
from its pin, with the gates as loads of the trunk and a local tree below
each gate. The register-file clock pins are taken off their nets before the
build and put back afterwards (see below).

We set the following:

* A skew bound of 40 ps. The limit is 80 ps across every register of a
  clock. The builder's own estimate of skew runs well below the extracted
  one: in run 022 it reported 14.9 ps for RCLK where the extracted tree
  spread by 62.6 ps. Half the limit for the builder left 17 ps in hand
  on RCLK in run 022, 1.8 ps in run 026 (78.2 ps) and 26.6 ps in run 030
  (53.4 ps).
* Clock wires estimated with the M5 values of the kit's RC table
  (19.3 ohm/um) in place of the platform's clock default (51.4 ohm/um).
  The nets above the leaf level are routed on M6 and M7 (11.9 and
  12.5 ohm/um), so the estimate is on the safe side.
* SLVT buffers (BUFx4 to BUFx24), no inverters, and no copies of the gates.
  With LVT buffers the extracted insertion through the gates was 367.7 ps on
  RCLK and 376.9 ps on TCLK (run 021), against the 350 ps budget. The
  buffers are about 500 cells, well inside the SLVT share.
* Double spacing on the trunk, from each clock pin through its multiplexer
  to each gate input. The plan asks for double width as well, but ASAP7's
  layers allow only the widths in their tables: in run 022 the router wrote
  all of the double-width trunk at the least width.

Placing the multiplexers beside their pins, as the plan draws them, was
tried in run 023 and dropped. The builder then put repeaters along the
whole trunk and its own estimate of the TCLK latency rose from 310 ps to
362 ps, which the insertion budget cannot take.

Register-file clock pins
~~~~~~~~~~~~~~~~~~~~~~~~

Each ``fakeregfile_32x46`` has two clock pins of 25 fF each. Hung straight
on the net one level above its bank's registers, as first tried (run 020),
16 macros added 50 fF each to a few upper nets of the correlator trees. One
leaf stage then took 223 ps, and scan paths into the bank registers missed
hold by up to 242 ps.

Each macro now gets a buffer of its own beside its clock pins, fed from the
net two levels above its nearest register. Its pins then see the clock
about one buffer delay before the registers, close to the 35 ps of the
plan (about 45 ps on bank 10 in run 023). In run 022, 112 of the 3,220 hold buffers stand ahead of the macro
inputs, against the 1,900 to 3,700 that review finding R11 in
*Ubrique-FTE design review* allowed for.

Scan shift
~~~~~~~~~~

In shift mode ``sclk`` reaches all three roots, so the crossings, the packet
port and the resets become paths of one clock. MCLK's own tree is short
(about 150 ps against about 300 ps for RCLK and TCLK), and in run 021 the
sign-off timing of shift mode failed hold by 168 ps on the transmit
crossing, removal on the ``mrst_n`` synchronizers and output hold on the
packet port. The script adds buffers at the MCLK root, one at a time, until
its mean register arrival is within 10 ps of the mean of RCLK and TCLK. In
run 022 that took 7 buffers and left 67 shift hold misses of up to 61 ps
at SS and 95 of up to 49 ps at FF, all on inputs into the TCLK tree, which
``sclk`` reaches last, and 8 removal misses on ``trst_n``.

From run 023 on, the repairs time shift mode as well, on scenes of its own
at SS and FF. ``scan_en`` is left free in both modes: the timer passes no
edge through a clock gate whose test enable is held at 1, and would leave
every gated register untimed in shift.

Timing repair
-------------

After the tree the constraints of both modes are read again with
``clock_tree_built`` set, so that the port budgets count from the mean
clock arrival. Repair runs for design rules, then setup, then hold with a
margin of 10 ps. The hold
uncertainty of 8 ps is in the constraints already. The margin covers the
step from estimated to extracted wires. In run 021 the worst hold slack
was +10.0 ps on the repaired global routes and +9.8 ps extracted, and the
router's extraction read +6.1 ps in run 022.

Hold repair pads only the ends that miss the margin. By default the
router's repair also pads ends that meet it narrowly, and on global routes
that took 1,097 cells to lift 18 ends from +5.9 to +10 ps, while the paths
through those cells held 40 to 150 ps on the final layout. Without it the
hold cells fall from 2,589 to 1,282 and the cell area by about 64 um2, and
the sign-off reads +4.3 ps of hold where it read +9.7 (run 058). A margin
of 15 ps on the global routes gave 1,578 cells and +3.2 ps, no better.

Placement estimates read the long reset and broadcast nets too short. In
run 021 the worst setup slack went from +7.6 ps on the placement to
-183.1 ps on the global routes, on the ``rrst_n`` bound into the
controller. Setup and hold are therefore repaired again on the global
routes before detailed routing, and the routes of the changed nets are
updated.

Routing
-------

Signals use M2 to M7. M1 holds the cells' pins and rails, M8 and M9 the
supply straps, and sign-off allows no signal above M7. Clock nets that reach
no register pin use M6 and M7, and the leaf nets use the signal layers.
The global router keeps a quarter of every layer back for pin access, as
the placement stage does. Its overflow is counted against that reduced
capacity. Every overflowing edge still has free tracks, and the detailed
router has finished without markers in every run so far.

Fill is plain filler cells in every gap. Decap cells carry metal that can
come too close to wires that are already routed.

Threshold-voltage ECO
---------------------

The last setup misses are closed on the routed database by swapping the
threshold voltage of cells on the late paths. A regular or low-Vt logic
cell or register on a path with less than 15 ps of setup slack at a slow
scene takes the SLVT cell of the same name, which has the same outline
and pins, so no cell moves and no wire changes. The router's extraction
stands for the new netlist. Clock gates, register files and cells that
drive a clock net stay as they are. After each swap the hold slack of
every path through the cell's outputs and into its inputs is timed at the
fast scenes, and a swap that takes it under 5 ps is taken back. The stage
runs up to eight rounds and lists every swap in ``eco_cells.txt``.

The 15 ps margin covers the gap between the router's extraction and the
sign-off command's. In run 024 the router read +0.3 ps of setup where
sign-off read -5.4 ps on one input path.

Functional ECO
--------------

Release 1.2 changed the read-back of empty local slots as ECO 1, a script
on the routed database of release 1.1 with its own sign-off
configuration, which held ports, pins, outline, clock tree, placement and
M8 and M9 as they were (run 043). Its stage and patch stay in commit
7046047, from which release 1.2 still builds in a clone (run 044). From
release 1.3 on the change is part of the RTL, and the flow builds it from
synthesis like every other line (run 045).

Power and area recovery
-----------------------

Release 1.2 draws 140.87 mW at the workload and has 15,031.5 um2 of
standard cells. The baseline of 1.3, the same RTL with ECO 1 folded in,
draws 141.33 mW in 15,113.6 um2 (run 045). The targets of 1.3 are at most
133.9 mW and 14,280 um2. The register files take 90.0 mW by their clock
pins and fixed power, which the correlator's read and write in every
search cycle set, so the 7 mW come from the 51.4 mW of the standard
cells. Run 046 gives the breakdown that the plan below starts from.

.. list-table:: Recovery plan, with the estimates of run 046
   :header-rows: 1

   * - Step
     - Figure it should move
     - Estimate
     - Target at risk
   * - Clock gates from synthesis in front of registers that share a load
       enable, at least 8 bits a gate, test enable on ``scan_en``
     - register clock-pin power, clock tree leaves, enable multiplexers
     - -1.0 mW, -110 um2 (994 bits of the placement controller in a trial
       synthesis, 135 gates)
     - RCLK skew and insertion through two gates, hold at FF, the trunk
       report
   * - No netlist repair during global placement; repair after placement,
       after the tree and after global routing stays
     - repair buffers, hold buffers
     - -0.5 mW, -160 um2 (trial layout)
     - setup slack, SLVT share (timing repair swaps more cells to faster
       flavours)
   * - Clock gates in the RTL for the handshake images, whose data crosses
       clocks under an exception, so that synthesis leaves their
       multiplexers
     - register clock-pin power (799 bits, 0.63 mW at the registers)
     - -0.8 mW
     - the crossing check's qualified scheme, the resets of both ends
   * - Clock gates in the RTL for registers that load an unchanged value
       in most cycles (canceler products, offsets and thresholds; transmit
       tap codes), opened only when the value would change
     - register clock-pin power (2,237 such bits take 2.2 mW)
     - -1.5 mW, +100 um2 of compare logic
     - cell area, setup on the new enables, mutants in the new logic
   * - Inverters behind registers, taken into the logic they feed
     - 11,000 inverters, 2.95 mW, 507 um2
     - only those before enable multiplexers go with the gates above;
       4,830 sit between registers, where the stored value is needed as
       it is
     - none beyond the gates
   * - Hold buffers at their cause (port paths, scan paths at FF)
     - 3,689 hold buffers, 1.0 mW, 318 um2
     - -0.3 mW, -100 um2
     - hold WNS (+5.0 ps in run 045), port budgets
   * - Sizing and threshold recovery on paths with slack
     - leakage (2.2 mW), internal power of oversized cells
     - -0.3 mW
     - setup WNS; the SLVT share stays under 28%

The register files and the inverters between registers stay as they are.
The gates opened only on a change of value were dropped after the review
of the local gates (*Ubrique-FTE design review*, C13 to C16), which found
that their compare logic alone would cost about 300 um2 and that a register
without a reset would stay unknown behind one in a four-state run.

Three attempts were made, each with its run record:

.. list-table:: Recovery attempts, sign-off figures
   :header-rows: 1

   * - Run
     - Steps
     - Power (mW)
     - Cell area (um2)
     - Result
   * - 045
     - baseline
     - 141.33
     - 15,113.6
     -
   * - 047
     - gates from synthesis (994 bits of ``place_ctrl``), no repair in
       global placement
     - 138.89
     - 14,879.1
     - signs off, but the flow's equivalence check cannot prove the
       synthesized gates
   * - 048
     - 047 and sizing and flavour recovery after the tree
     - not measured
     - 16,636 (router)
     - the router took the recovery back for want of slack
   * - 049
     - gates in the RTL (handshake images, receive tap codes, the ranked
       coefficients, the controller's windows and estimates), no repair in
       global placement
     - 137.54
     - 14,765.4
     - the first release 1.3 layout (run 050)
   * - 051
     - 049 with synthesis at effort max and the delay cells for hold
       repair
     - 136.70
     - 14,470.5
     - the release 1.3 layout (run 052)

A fourth attempt (run 051) took the two figures that the flow and not the
RTL sets: synthesis at effort max builds 200 um2 less logic than at medium,
and hold repair with the platform's delay cells pads the same paths in
3,515 cells, 228 um2 and 0.44 mW, where buffers took 3,684 cells, 313.5 um2
and 0.94 mW. A smaller slew margin in placement saved little once the
timing repair after the tree had run, and was not kept.

Run 051 saves 4.6 mW and 643 um2 against the baseline, and 4.2 mW and
561 um2 against release 1.2. Both targets are missed: power by 2.8 mW and
cell area by 190 um2. The two goals are listed in the testbench's pending
list with these figures, so the sign-off's verdict is OPEN on them, and the
release bars, under which nothing may be open, fail on them. What limits
them:

* About 3,200 registers that seldom change load every cycle without an
  enable in the RTL (the canceler's products, offsets and thresholds, the
  transmit tap codes and coefficients), and take 2.2 mW. Gating them needs
  a compare in front of each, which the review turned down.
* The register files' 90 mW and the 9,300 registers that change in most
  cycles (16 mW) are set by the function.
* The inverters behind registers (2.4 mW, 450 um2 in run 051): of the
  10,352 in the netlist synthesized at medium effort, 5,110 drive
  register data pins, where the stored value is needed as it is, and
  3,565 drive logic that also reads the QN pin itself; 1,159 drive logic
  alone, and synthesis did not take them into it.
* Cell area is mostly logic (7,768 um2) and registers (5,301 um2). The
  buffers that repair, hold and the ports add are 765 um2 in run 051.

Plan of release 1.4
~~~~~~~~~~~~~~~~~~~

Release 1.4 takes the causes that release 1.3 left, on the same outline,
macro places, grid and pins. It starts from the breakdown of run 052's own
power table (``scripts/power_breakdown.py --activity``):

.. code-block:: text

   kind                         cells   area um2  internal switching  leakage  total mW
   macro                           16     1634.3    68.413     0.355    2.062    70.830
   register                     14538     5300.8    16.499     2.992    0.016    19.507
   clock gate                      18        5.0     0.012     0.011    0.000     0.022
   clock tree                     649      145.1     2.820     4.233    0.025     7.078
   inverter behind register      9735      449.7     0.350     2.036    0.010     2.396
   hold buffer                   3515      228.0     0.181     0.261    0.000     0.442
   repair buffer                 5550      481.0     0.564     3.034    0.016     3.614
   port buffer                    753       56.4     0.140     0.505    0.000     0.645
   logic                        61941     7767.9     5.627     7.220    0.117    12.964
   macro fixed power               16                                            19.200
   total                        97553    14470.5                                 136.697

   class                     form            bits  total mW
   busy                      no enable       9259    16.145
   quiet                     enable          2051     1.095
   quiet                     no enable       3169     2.224

The hold cells of run 052 fall into four classes by the pin they pad:
1,324 on scan paths (shift at FF), 1,049 behind input ports, 625 on
crossing ends and 329 at register-file inputs (``scripts/hold_buffers.py``).

.. list-table:: Recovery plan of release 1.4, with estimates from run 052
   :header-rows: 1

   * - Step
     - Figure it should move
     - Estimate
     - Target at risk
   * - Alternate stages of the histories and pipelines store the
       complement of their RTL value, so that each stage's QN drives the
       next stage's D without an inverter
     - inverters behind registers (9,735, 2.40 mW, 449.7 um2), of which
       about 5,100 drive register data pins
     - -0.8 mW, -180 um2 (4,000 inverters at run 052's mean of 0.046 um2
       and 0.25 uW, less the load that moves to the QN pins)
     - the sign-off's rtl and equiv checks and the flow's equivalence
       check, which must prove the netlist with no new retimed row; the
       readers of a stored complement may need inverters of their own
   * - Local gates opened by the load strobe of the registers' own source,
       delayed to their stage: the canceler's products (``single``,
       ``triple``, ``active``) behind the tap registers, its offsets and
       thresholds behind the level, and the transmit tap set behind the
       transmit image (``coef_held``, ``remainder_held``, the held codes of
       the tap selects and the coefficients and products of the FIR), each
       opened in the first cycle after each reset as well
     - quiet registers without an enable (3,169 bits, 2.22 mW) and the
       clock tree (7.08 mW)
     - -1.1 mW at the registers and -0.3 mW in the tree for about 1,300
       bits (0.8 uW of clock-pin power a quiet bit, and its share of the
       leaves), +15 um2 of gates and strobe registers
     - RCLK and TCLK insertion and skew through two levels of gates, hold at
       FF on the new enables, the trunk report, the gate proofs
   * - Scan chains ordered by the clock tree's leaves after the tree is
       built, so that the registers of each chain link share their leaf and
       gate
     - hold cells on scan paths (1,324)
     - -0.1 mW, -50 um2 (most of the scan class)
     - scan shift, the chain checks, hold at FF in shift
   * - Hold cells behind input ports and at the register files stay: the
       interface's minimum input delay of 0 and the register files' hold
       set them
     - none
     - none
     - none

Every RTL step is proved against the RTL of release 1.3 at its unit
(``make gate-proofs``), where each register stores what release 1.3
stored at every edge, or its complement where the register is listed as
stored inverted. New local gates are reviewed before the build (*Ubrique-FTE
design review*, Review of the release 1.4 gates).

The inverters between registers are not set by the function after all. A
register that stores the complement of its value takes the inverted output
of the register before it as it is, so alternate stages of a chain can do
without them. Runs 053 and 055 store alternate stages of ``rx_history``
and ``tx_history`` and the middle stage of the canceler's selected-decision
pipeline complemented. The flat netlist falls from 13,684.7 to 13,523.7
um2 and from 10,345 to 7,287 inverters behind registers, and every
equivalence check of the flow and of the sign-off proves it. Laid out, it
has 14,329.5 um2 of cells, 141.0 um2 less than release 1.3 and 49.5 um2
above the goal, and draws 136.84 mW: the inverters take 0.82 mW less, but
the clock tree, the registers' own switching and the repair buffers take
1.20 mW more (run 055).

Results of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Each step was laid out on its own or added to the steps before it, to the
ECO stage, and judged by the sign-off's power group (runs 054 to 058).

.. list-table:: Steps of release 1.4, estimate against measurement
   :header-rows: 1

   * - Step
     - Estimate
     - Measured
     - Run
   * - Scan chains by clock gate
     - -0.1 mW, -50 um2
     - -0.77 mW, -90.1 um2, hold cells 3,515 to 2,536
     - 054, on release 1.3's netlist
   * - Gates opened by a source's load (1,271 bits, 20 gates)
     - -1.4 mW, +15 um2
     - -1.57 mW, +13.1 um2
     - 056, trial 1 against run 054
   * - Registers stored in complement, with tie cells for the write masks
     - -0.8 mW, -180 um2
     - +0.36 mW, -106.2 um2
     - 056, trial 3 against trial 1
   * - Hold repair at the ends that miss only
     - not planned
     - -0.06 mW, -63.8 um2, hold cells 2,589 to 1,282
     - 058

The complement storage missed its estimate because the inverter behind a
history register also drove the history's readers. Without it the
register's own output drives them, so its switching power rises and repair
buffers its long nets (run 056). It stays in the release for its area.

The power goal is missed by 0.76 mW. What is left is the register files
(90.1 mW with their fixed power), the registers that change in most cycles
and the logic behind them, all set by the function, and a clock tree that
the new gates already trimmed (6.51 mW, from 7.08). The quiet registers
that still load every cycle without an enable, about 1,900 bits, would each
need a gate opened by a compare, which the review of release 1.3's gates
turned down (C13 to C16).

GDS
---

``flow/gds.py`` streams the DEF of the ECO stage with KLayout and the platform's
``asap7.lyt``, which maps pins to datatype 251 and labels to datatype 2.
The technology's LEF paths are relative and would drop every via, so the
script gives them in full. Every standard cell stays an instance of the
kit's GDS. The register files have no layout in the kit and stay empty
cells of their own name.

Closure by violation class
--------------------------

Run 024 (*First complete sign-off run*) was the first to put the whole
sign-off command, both modes and every group, on a routed layout. Of the
layout classes it failed setup at one input path, one entry of the
crossing list and the IR drop at the register files. All three were fixed
in run 025 (*Macro grid, ECO stage and second sign-off run*), and every
full sign-off since has passed, up to run 030 (*Placed timing within 5% of
the period*) and its re-run 031 (*Sign-off of the final commit*) on the
same layout. Gate-level simulation and the record row failed in run 024 as
well. They concern the bench and the figures file rather than the layout,
and are left to that run's record.

The table gives each class as run 024 left it, its cause and fix, and the
figure of runs 030 and 031. Figures marked (031) are not in the run
records and are read from the report that the sign-off command wrote in
run 031.

.. list-table::
   :header-rows: 1
   :widths: 14 22 24 20 20

   * - Class
     - Run 024
     - Cause
     - Fix
     - Runs 030 and 031
   * - Setup
     - 1 of 28,485 endpoints, -5.4 ps (func SS)
     - Sign-off extraction reads about 6 ps below the router's (+0.3 ps)
     - ECO stage, SLVT swaps on paths under 15 ps (run 025)
     - None, +27.1 ps (func SS)
   * - Hold
     - None, +3.4 ps
     - Not violated from run 024 on
     - None needed
     - None, +10.6 ps (FF)
   * - Port budgets
     - The setup miss is an input path (``pcs_tx_data[41]``), no other
       port item failed, figures not recorded
     - As for setup
     - As for setup (run 025)
     - Outputs +184.4 ps setup and +39.7 ps hold, port registers within
       4.6 ps of the mean arrival, limit 47.05 ps (031)
   * - Slew
     - None, figure not recorded
     - Not violated from run 024 on
     - None needed
     - None, 218.5 of 320 ps (SS), clock pins 25.9 of 60 ps (TT) (031)
   * - Capacitance and fanout
     - None, figure not recorded
     - Not violated from run 024 on
     - None needed
     - None, 10.3 of 23.0 fF (FF), no fanout limit is set (031)
   * - Crossings
     - 1 of 8 items, ``trst_n`` in ``other/rrst_n`` matched no crossing
     - The entry named ``trst_n`` too, and no TCLK register is left to it
     - ``trst_n`` taken out of the entry (run 025)
     - 8 of 8 items, 3,284 crossings, none unlisted (031)
   * - IR drop
     - 2 of 2 rails, VDD 4.25% (29.8 mV), VSS 3.94% (27.6 mV)
     - Each macro's 5.66 mW (4.46 mW of Liberty power and the 1.2 mW of
       the limits) enters one node of its middle M4 rail, behind single V4
       cuts
     - Six pairs of 0.216 um M5 straps a macro, double cuts (run 025)
     - VDD 2.74% (19.2 mV), VSS 2.59% (18.1 mV)
   * - DRC and LVS
     - None, 0 router markers, both groups passed
     - Not violated from run 024 on
     - None needed
     - 0 router markers, 0 judged DRC markers, no LVS short or open in
       113,013 nets (031)
   * - Clock insertion and skew
     - Own check not run, clocks group passed
     - Not violated from run 025 on, closest in run 026 (RCLK 346.7 /
       78.2 ps)
     - None needed
     - RCLK 322.3 / 53.4 ps, TCLK 268.7 / 22.4 ps, limits 350 / 80 ps

The clean DRC and LVS rows cover less than the whole die. The DRC deck ran
on 61 of the die's 304 windows and does not judge 87,530 markers in 15
rules that stock blocks break too. The kit has no LVS deck, so metal and
vias were traced to the cells' pins and no device was extracted, and the
register files, which have no layout, count as their LEF pins. The
crossing search covers functional mode only.

Results
-------

Run 050, release 1.3, is the current layout, and the figures of run 030,
the layout of releases 1.0 to 1.2, stand beside it. Slacks are those of the
sign-off command (its own extraction, each mode and corner in a session of
its own), and the clock figures those of the clock check at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030
     - Run 050
   * - Setup WNS, worst of both modes and the SS, TT and FF corners
     - +27.1 ps (func SS)
     - +24.7 ps (func SS)
   * - Hold WNS, worst of both modes and the SS, TT and FF corners
     - +10.6 ps (FF)
     - +8.5 ps (shift FF)
   * - RCLK insertion / skew
     - 322.3 / 53.4 ps
     - 320.4 / 56.8 ps
   * - TCLK insertion / skew
     - 268.7 / 22.4 ps
     - 265.6 / 23.5 ps
   * - Global-route overflow after placement
     - 519 tracks
     - 392 tracks
   * - Router markers
     - 0
     - 0
   * - Wire length, sign-off
     - 827,897 um
     - 779,719 um
   * - Cell area, router's design area / sign-off
     - 16,758 um2 / 15,025 um2
     - 16,498 um2 / 14,765 um2
   * - Utilization, sign-off
     - 60.0%
     - 59.1%
   * - Hold buffers
     - 3,677
     - 3,684
   * - ECO swaps
     - 45
     - 0

The sign-off counts no macro, fill, decap or tap in the cell area. In run
030 the router's own extraction in the final stage read +7.6 ps of setup
and +10.7 ps of hold, and +15.4 ps and +10.7 ps after the ECO stage; in run
050 it read +16.7 ps and +10.1 ps after the ECO stage.

``make worst-paths`` times a routed layout in one session for each mode and
corner, with ``scripts/worst_paths.tcl``, and splits each of the worst
paths into clock, cells and wire. Run 036 lists the worst paths of run 030
and what would be tried first for each thin margin. Its OpenROAD sessions
read sign-off's +27.1 ps and +10.6 ps on the same paths.

Growth by stage
---------------

Every layout step writes the count and area of its instances by kind to
``cells*.txt`` beside its database (``flow/cell_report.tcl``). Logic cells
are all instances except the 16 register files (1,634.3 um2), the 3,357 taps
and end caps (97.9 um2) and, from the final stage on, the 385,162 fillers
(10,724.7 um2). Synthesis counts the register files among its 90,599 cells
and gives each its Liberty area of 82.4 um2, so its 14,096.2 um2 holds
1,318.6 um2 of macros. The figures below are from run 036, which rebuilt the
layout of run 030 with these reports and got the same DEF at every stage.

.. list-table:: Logic cells and cell area after each step (run 036, layout of run 030)
   :header-rows: 1

   * - Step
     - Logic cells
     - Cell area (um2)
     - What the step added or changed
   * - Synthesis
     - 90,583
     - 12,777.6
     -
   * - Scan swap
     - 90,583
     - 13,835.9
     - 14,517 flops replaced by scan flops (+1,058.3 um2)
   * - Global placement
     - 99,046
     - 14,465.2
     - 1,076 port buffers, and 7,387 cells from the design-rule repair
       inside timing-driven placement
   * - Placement repair
     - 100,745
     - 14,564.9
     - 863 buffers on slew and capacitance, 836 buffers behind tie cells,
       477 cells resized
   * - Clock tree
     - 101,358
     - 14,721.5
     - 581 tree buffers, 16 register-file clock buffers, 6 MCLK delay
       buffers and 10 input buffers
   * - Repair after the tree
     - 100,732
     - 14,692.0
     - 1,522 buffers removed and 866 inserted, 18,780 cells resized (14,487
       of them to another threshold voltage)
   * - Hold repair after the tree
     - 102,943
     - 14,875.6
     - 2,211 hold buffers, 26 cells resized
   * - Routing repair, design rules and setup
     - 103,201
     - 14,882.2
     - 37 buffers on design rules, then 394 buffers removed, 603 inserted
       and 22 hold buffers, 26,688 cells resized
   * - Routing repair, hold
     - 104,645
     - 15,025.5
     - 1,444 hold buffers, 1,055 cells resized
   * - ECO
     - 104,645
     - 15,025.5
     - 45 cells swapped to SLVT, each with the same outline

The second routing row is counted after detailed routing, and fill adds no
logic cell. The final 15,025.5 um2, with the macros and taps, is the 16,758
um2 of the flow's summary. From synthesis to the routed netlist the logic
cells grew by 15.5% and their area by 17.6%. Scan took 1,058 um2, placement
729 um2 and the tree 157 um2, and the hold buffers take 324.5 um2 in all.

Hold buffers
~~~~~~~~~~~~

Hold repair names its buffers ``hold*``. From run 051 on it may also use
the platform's delay cells, HB1xp67 to HB4xp67, which every other step of
the flow still leaves out; in run 051 they are 3,499 of its 3,515 cells.
``scripts/hold_buffers.py`` reads a
DEF, follows each hold buffer forward through any further buffers to the
pins that it reaches, and classes it by those pins, in this order:

* macro input, a pin of a ``fakeregfile_32x46``;
* crossing, a data, set or reset pin of a synchronizer's first stage or of
  a handshake's ``held`` or ``dst_data`` register;
* scan path, an SI pin or a ``scan_out`` port;
* other.

.. list-table:: Hold buffers in the final netlist of run 030 (run 036)
   :header-rows: 1

   * - Class
     - After the tree
     - Added in routing repair
     - Final
   * - Macro inputs
     - 33
     - 15
     - 48
   * - Crossings
     - 29
     - 11
     - 40
   * - Scan paths
     - 605
     - 628
     - 1,233
   * - Other
     - 1,542
     - 814
     - 2,356
   * - Total
     - 2,209
     - 1,468
     - 3,677

Three of the 2,212 buffers of hold repair after the tree are gone from the
final netlist. The flow's own count of 47 buffers ahead of the macros walks
back from each macro pin through hold buffers alone, and the 48th reaches
the ``waddr_in[1]`` pins of all 16 macros through a repair buffer.

Most of the others sit on port paths, whose minimum delays of 0 count from
the mean clock arrival. 1,979 have an input port behind them through buffers
alone, among them the 1,694 ahead of the receive capture registers
(``u_rx_front.captured``, from ``serdes_rx_data``) and the 266 ahead of the
transmit symbol registers (``u_tx_front``, from ``pcs_tx_data``). Another
160 drive the ``serdes_tx_data`` outputs, all of them from routing repair,
and 217 lie between registers inside the block. Fifteen buffers reach pins
of two classes and are counted in the first.

The 1.125 GHz grade
-------------------

The same die carries lanes at 106.25 Gb/s and at 112.5 Gb/s, so one
layout must sign off with RCLK and TCLK at 941 ps (``signoff/fte.toml``)
and at 888 ps (``signoff/fte_1125.toml``). The constraints take the
period from the mode variable ``LINE_PERIOD``, which each configuration
sets. The flow builds the layout against 888 ps, and every stage's input
hash holds the period.

Power goal of the grade
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 draws 135.10 mW at the workload (run 066). Of that, the 16
register files take 19.2 mW of fixed power (1.2 mW each, the load that the
limits give them), which does not follow the clock. The other 115.9 mW
is switching in the cells, the register files' clock pins and the clock
tree, plus leakage, and is scaled with the clock:

.. code-block:: text

   19.2 + 115.9 x 1125 / 1062.5 = 19.2 + 122.7 = 141.9 mW

Scaling the leakage with the clock overstates it slightly. The faster
closure adds SLVT cells, sized cells and hold buffers, for which 2% is
allowed: 141.9 x 1.02 = 144.8 mW, rounded to a goal of 145.0 mW at the
grade's workload. The bench runs RCLK at 0.941 and 0.888 ns, a ratio of
1.0597 against the 1.0588 of the nominal rates, which gives 142.0 mW and
144.9 mW with the allowance, still under the goal. The goal of the
1.0625 GHz configuration stays 133.9 mW,
which release 1.5 already missed, and it stays in the pending list with
the new layout's figure.

Timing plan at 888 ps
~~~~~~~~~~~~~~~~~~~~~

Release 1.5's layout at 888 ps (run 067) misses setup at SS on 126
endpoints by up to 23.9 ps, all of them on RCLK in the canceler, the
correlator banks' input and the placement controller. TCLK, the ports, the
crossings and the gate enables keep their margins, and hold does not move
on that fixed layout. By class, 64 endpoints have over 30% of their delay
in LVT or RVT cells, 48 are deep (20 cells or more, mostly SLVT), 12 see
their capture clock over 20 ps before the launch clock, 2 fall in none of
these, and none is long by wire. The worst echo loop path is of the Vt
class: eleven of its cells and its capture register are LVT or RVT.

Release 1.5 has 14,238.4 um2 of cells against the goal of 14,280 um2, so
the grade has 41.6 um2 for sizing, buffers and hold buffers together.
Threshold swaps keep a cell's outline, and the SLVT share is 15.87% of the
28% limit. The plan therefore closes the grade by thresholds first, in the
stages that already repair timing, and keeps the RTL, the floorplan, the
supply grid and the tree's settings of release 1.5:

.. list-table::
   :header-rows: 1

   * - Step
     - What changes
     - What it costs
   * - Synthesis
     - Stays at 941 ps (``SYNTH_LINE_PERIOD``, in the stage's hash). At
       888 ps it built 103 um2 more logic, and the layout kept 57.6 um2 of
       it at the same slack (run 069)
     - nothing against release 1.5
   * - Placement
     - Times against 888 ps. Its design-rule repair keeps 20 ps of slew in
       hand instead of 50 ps, and leaves the rest to the timing repair
       (run 071)
     - slew on long nets until the tree's repair
   * - Repair after the tree and on the global routes
     - Aims at 888 ps, and sizes no cell to a larger outline, so that it
       meets the clock by threshold swaps and buffers (run 071)
     - SLVT share, leakage, hold buffers
   * - ECO stage
     - SLVT swaps on the routed database until every slow scene has 15 ps
       at the router's extraction against 888 ps, as in release 1.5. A
       swap that takes a path through the cell under 5 ps of hold at a
       fast scene is taken back. Swaps stop at an SLVT share of 27%, so
       that what is left shows as a setup miss
     - leakage, SLVT share
   * - Clock tree
     - The tree is built again on the new placement with release 1.5's
       settings. No useful skew is planned: the trial layouts closed the
       clock class without it (runs 069 and 071)
     - none
   * - Hold
     - Margins as in release 1.5. Inputs whose only load is a repair
       buffer get a buffer at their pin, which moves the scan-in hold
       margin at its cause (run 068)
     - 10 buffers

If the ECO stops at its share with setup still missed, the fallback is a
second round of the router's repair on the routed database with sizing
allowed, judged against the area goal.

The budgets that the grade tightens are in *Ubrique-FTE clocking*
(Budgets at 888 ps). On release 1.5's layout at 888 ps the figures were:

.. list-table:: Release 1.5's layout against 888 ps, SS (run 067)
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - Worst echo loop path, ``u_rx_canceler.decision[25]`` to
       ``group_sum[2][10]``
     - -23.1
   * - Worst path, ``u_place_ctrl.pair_mag[140]`` to ``half_err[43]``
     - -23.9
   * - Enable of the gate nearest the root in clock arrival,
       ``u_loop_gate``, at its own clock pin (86.5 ps)
     - +407.2
   * - Worst local gate enable, ``u_transmit_handshake.u_data_gate``, from
       the port ``trst_n`` under the reset's bound of one period
     - +170.3
   * - Worst PCS output, ``pcs_rx_data[95]``, 470 ps outside
     - +119.3
   * - Worst PCS input, into ``u_tx_front``, 470 ps outside
     - +69.8
   * - Worst SerDes output and input
     - +186.9, +205.2
   * - Worst crossing bound (one period, from ``LINE_PERIOD``), MCLK to
       RCLK
     - +582.1

Limits that hold at both rates: insertion 350 ps and skew 80 ps on RCLK and
TCLK through every gate, the port registers within 5% of the period of the
mean arrival (44.4 ps at 888 ps), the SLVT share 28%, the idle ratio 15%,
the drop 3% a rail at each rate's workload, and the cell-area goal of
14,280 um2 of the 1.0625 GHz configuration. The idle ratio is worst at
941 ps, where the workload switches least against the same leakage.

An RTL change is the last step. It needs a path report that shows that no
physical means fits the path, a proof against release 1.5 register for
register, and, where it moves registers, a design review before it is
built, the gate proofs again, the echo loop at two RCLK cycles and sample
to decision within five.

Closure at 888 ps
~~~~~~~~~~~~~~~~~

The layout was built against 888 ps from placement on, and every class of
run 067 was closed in the stages that already repair timing. No RTL change
was needed, and no useful skew was added.

.. list-table::
   :header-rows: 1

   * - Class (run 067)
     - What closed it
     - Runs
   * - Vt, 64 endpoints
     - The repair after the tree meets 888 ps mostly by threshold swaps,
       since it may not size a cell to a larger outline (70,090 swaps,
       433 cells sized up), and the ECO stage swaps 795 more cells on the
       routed database
     - 071, 072
   * - Logic depth, 48 endpoints
     - Sizing within the outline and buffers in the same repairs. The ECO
       stage's last endpoint under its aim had no cell left to swap
     - 071, 072
   * - Clock arrival, 12 endpoints
     - Nothing of its own: the new tree and the repairs met these
       endpoints in every trial layout
     - 069, 071
   * - Wire
     - None in run 067
     -

What cost the most was cell area, not slack. Synthesis at 888 ps, repair
moves chosen by threshold, a negative aim, power recovery and synthesis
for area all failed to bring the layout under 14,280 um2 (runs 069 and
070). Three changes did: sizing to no larger outline, a placement slew
margin of 20 ps in place of 50 ps, whose buffers the timing repair after
the tree would have sized anyway (run 071), and setup repair on the
global routes stopped at -20 ps, since the global routes read 8 to 49 ps
below the detailed routes (run 072). Between trials with nearly the same
settings the routed area moved by up to 60 um2, so the margin under the
goal, not the exact figure, is what a setting was judged by.

Results of release 1.6
~~~~~~~~~~~~~~~~~~~~~~

One layout, judged by both configurations in run 073:

.. list-table:: Sign-off of release 1.6 (run 073) beside release 1.5 (run 066)
   :header-rows: 1

   * - Figure
     - 1.5 at 941 ps
     - 1.6 at 941 ps
     - 1.6 at 888 ps
   * - Setup, hold (ps)
     - +29.1, +1.7
     - +68.5, +7.3
     - +15.5, +7.3
   * - Power at the workload (mW)
     - 135.10
     - 135.74
     - 140.82
   * - Of it, clock tree and leakage (mW)
     - 6.72, 2.25
     - 7.16, 2.28
     - 7.47, 2.28
   * - Cell area (um2)
     - 14,238.4
     - 14,259.7
     - 14,259.7
   * - SLVT share
     - 15.87%
     - 19.91%
     - 19.91%
   * - Drop, VDD and VSS
     - 1.09%, 1.02%
     - 1.09%, 1.02%
     - 1.13%, 1.06%
   * - Idle ratio
     - 6.05%
     - 6.39%
     - 6.10%

The threshold swaps cost little leakage at the typical corner that power is
judged at (0.03 mW). The power rises at 941 ps by 0.64 mW, 0.44 mW of it in
the clock tree, whose RCLK insertion grew from 327.4 to 344.1 ps and skew
from 57.3 to 74.9 ps on the new placement. At 888 ps the power stays 4.2 mW
under the grade's goal, and the goal's derivation (141.9 mW before its
allowance) was 1.1 mW above the result.

The worst hold is +7.3 ps, on shift paths between registers at FF. The 16
scan inputs, with their buffers at the pins, hold +15.7 ps and more in
shift at FF, and ``scan_in[0]`` +42.2 ps, against +1.7 ps in release 1.5
(run 068).

Results of release 1.7
~~~~~~~~~~~~~~~~~~~~~~

The layout of the four mends at the ports (run 076) keeps the outline,
pins, macro places and grid, and is built against 888 ps as before. The
mends add 62.6 um2 at synthesis (13,564.7 to 13,627.3 um2 at 941 ps), and
the repair after the tree spent 360 um2 where a trial layout of nearly the
same synthesis spent 282 (run 075), so the cell area reached 14,356 um2,
76 um2 over the goal at 941 ps.

.. list-table:: Sign-off of release 1.7 at 888 ps (runs 076 and 077) beside release 1.6 (run 073)
   :header-rows: 1

   * - Figure
     - 1.6 at 888 ps
     - 1.7 at 888 ps
   * - Setup, hold (ps)
     - +15.5, +7.3
     - +20.8, +6.8
   * - Power at the workload (mW)
     - 140.82
     - 140.10
   * - Cell area (um2)
     - 14,259.7
     - 14,356
   * - SLVT share
     - 19.91%
     - 21.80%
   * - RCLK insertion, skew at SS (ps)
     - 344.1, 74.9
     - 337.5, 61.9
   * - Drop, VDD and VSS
     - 1.13%, 1.06%
     - 1.13%, 1.06%
   * - Idle ratio
     - 6.10%
     - 6.33%

The 941 ps run of run 076 stopped for memory before its figures. Run 077
signed the same layout off alone at both rates: at 888 ps SIGNOFF PASS
with the release bars, with the figures above; at 941 ps SIGNOFF OPEN on
the goals, with setup +73.8 ps, hold +6.8 ps, 135.05 mW (goal 133.9; 2.30
mW of it leakage, 6.60 mW clock) and 14,356 um2 (goal 14,280).

