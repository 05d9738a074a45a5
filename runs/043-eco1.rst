043 ECO 1: empty local slots read 0
===================================

Run 041 found that ``LSLOT`` reads an empty local slot as delay 100, and an
emptied slot with its old manual delay for an epoch where ``CTRL.search``
rises in the cycle of a pass's apply. *Ubrique-FTE specification*,
Placement controller, gives enable 0, delay 0 and coefficient 0. ECO 1
fixes it on the routed database of release 1.1, the layout of run 030,
which stays as it is. Everything below ran on commit c126d03 with the
documents of this run, in a build folder that held only this session's
base build.

Cause and patch
---------------

The slots in force that ``LSLOT`` shows are the canceler's registers
``tap_en``, ``tap_d`` and ``tap_cfull``. ``tap_d`` holds the clamped delay
that the select stage uses, which is 100 for a slot of delay 0 and is
loaded at an apply from the select delay of the cycle before. Both
symptoms are that register seen through the read-back while the slot's
enable is 0. The canceler needs ``tap_d`` as it is, because every apply
compares it with the select delay to find the slots that changed: zeroing
it for an empty slot would make each apply reload every empty slot and
change RCLK logic on the loop. The patch therefore sits in the read-back,
``cfg_regs``, where the MCLK side has 3.2 ns: a slot whose enable is 0
reads 0 in every field.

.. code-block:: text

   -        read_data = {lslot_en[k], 4'b0, lslot_d[k], 4'b0, lslot_cfull[k]};
   +        read_data = lslot_en[k] ? {1'b1, 4'b0, lslot_d[k], 4'b0, lslot_cfull[k]} : '0;

The two symptoms need only the delay masked. The coefficient is masked too
because a manual ``LTAP`` entry written with enable 0 leaves an empty slot
that held its coefficient (80 in ``r4``). The testbench patch
(``eco/tb.patch``) makes ``apply`` expect 0 where the base's test took the
reading after the reset, and adds to ``r4`` a read of each manual entry
written with enable 0. With a scratch RTL that masked only the delay,
``r4`` failed there: ``read of 0x32 gave 0x00000500, expected 0x00000000``.

On the patched copy, ``empty_slots``, ``apply``, the twelve sign-off runs,
``timeout`` and ``ltap_pair`` passed, and so did the four-state check (4
seeds and 8 random starts).

Synthesis count
---------------

``make eco1-synth`` synthesizes the patched RTL with the base's script and
counts it against the base's synthesis (``scripts/netlist_count.py``):

.. code-block:: text

   cells: base 90599, patched 90680, difference +81
   by cell type and flavour: 2790 more, 2709 fewer
   by function: 968 more, 887 fewer
   registers: base 14538, patched 14538, 0 new names, 0 gone

Area went from 14,096 to 14,114 um2. Synthesis maps the whole netlist
again, so many cells change their flavour or form for a change of one line,
and the count by type says little about the patch itself. The net growth
of 81 cells and the unchanged registers do. The ECO makes the same function
with one OR2 for each of the 66 held delay and coefficient bits (the held
registers have only QN, so QN OR the inverted enable gives the inverted
masked bit) and one buffer for each of the three held enables. From that
count the configuration sets its goals: at most 81 cells added, none
removed, and at most 138 nets rerouted, the nets whose pins change (66
held bits, 66 gate outputs, 3 enables and 3 buffer outputs).

The ECO stage
-------------

The stage reads ``build/be/eco/fte.odb``, the output of the base's last
stage, and writes each step into its own folder under ``build/eco1``.

.. code-block:: text

   eco: 69 cells added, 109 load pins moved, 138 nets changed
   eco: 3520 placement blockages under wires near the patch
   max displacement            6.9 u
   eco: 0 new cells under a wire of another net
   Verdict: EQUIVALENT (exit 0): ... mode replace ... scan_en=0, test_mode=0 ...; boxes, compared at their pins alone: 16
   eco: 8908 nets held around 138 changed nets
   [INFO DRT-0199]   Number of violations = 17.   (then 1, 0)
   router markers 0

The edited netlist was proved equal to the synthesized patched RTL in under
a minute, before any detailed routing. ``make test-eco1-equiv`` runs the same job on
the base's routed netlist, which must not prove; it ended with a difference
at ``pkt_out_data[0]`` in one run and at ``u_pkt_port.response_payload[0]``
in another.

Two tries came before this one, judged by the nets that the router changed
outside the 138:

.. list-table::
   :header-rows: 1

   * - Try
     - Nets rerouted
     - Other nets moved
   * - gates at their loads, plain incremental route
     - 146
     - 8, each next to a new gate, with M2 and M3 wires moved aside
   * - sites under other nets' M1 and M2 wires blocked while legalising
     - 143
     - 5, next to the read-back cells whose input pins changed nets
   * - also every other net within 10 um held as a special net
     - 138
     - none

Sign-off
--------

``signoff run signoff/fte_eco1.toml --record`` (30.3 min with 10 cores)
gave:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 251 s
   PASS  frozen       10 of 10 items passed, 330 s
   PASS  coverage     3 of 3 items passed, 361 s
   PASS  lvs          7 of 7 items passed, 516 s
   PASS  slack        45 of 45 items passed, 638 s
   PASS  drc          3 of 3 items passed, 1006 s
   PASS  ir           2 of 2 items passed, 1100 s
   PASS  mutants      2 of 2 items passed, 1252 s
   PASS  rtl          7 of 7 items passed, 1279 s
   PASS  goals        6 of 6 items passed, 0 s
   cells_added=69 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=138
   SIGNOFF PASS fte_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every item of ``frozen`` read 0 changes: ports, pins, pin order, outline,
clock tree, placement, and the layers M8, M9, V7 and V8. Beyond the keep
list, we compared the DEFs ourselves: no start cell other than fill moved
or changed its master, and of 385,162 fill cells 438 gave way and 240 new
ones fill the gaps. Not held: the netlist and the wires of M1 to M7 and V1
to V6, which the patch changes by design.

Coverage is 98.1% of lines and 95.3% of branches (97.2% and 94.9% from the
twelve bench runs alone), and the mutants group catches 80% of control
mutants from the twelve runs alone, with 95, 103 and 108 surviving as in
run 042. ``record`` wrote the figures of ``fte_eco1`` into
``runs/signoff.csv`` for the first time.

.. list-table:: Against run 042
   :header-rows: 1

   * - Figure
     - Run 042 (base)
     - ECO 1
   * - Setup slack, worst of both modes and corners
     - +27.11 ps
     - +27.11 ps
   * - Hold slack
     - +10.62 ps
     - +10.62 ps
   * - IR drop VDD, VSS
     - 2.74%, 2.59%
     - 2.74%, 2.59%
   * - Power at the workload
     - 140.87 mW
     - 140.87 mW
   * - Logic cells routed
     - 104,645
     - 104,714
   * - Cell area
     - 15,025.5 um2
     - 15,031 um2
   * - Wire length
     - 827,897 um
     - 828,260 um
   * - Router markers, sign-off DRC
     - 0, pass
     - 0, pass

Worst paths
-----------

``make eco1-paths`` times each mode at SS and FF on the sign-off
parasitics, one corner a session, with the router's timer, which reads
setup about 6 ps lower than sign-off (run 036). Worst by clock:

.. list-table::
   :header-rows: 1

   * - Session
     - RCLK
     - TCLK
     - MCLK
     - SCLK
   * - func SS, setup
     - +24.1 ps
     - +20.9 ps
     - +172.6 ps
     -
   * - func FF, hold
     - +10.6 ps
     - +11.2 ps
     - +13.1 ps
     -
   * - shift SS, setup
     -
     -
     -
     - +547.1 ps
   * - shift FF, hold
     -
     -
     -
     - +10.6 ps

The MCLK read path through the new gates:

.. code-block:: text

   func SS setup: worst through eco1_*:   2488.90 u_status_handshake.dst_data[222]$_DFFE_PP_/QN u_pkt_port.response_payload[10]$_DFFE_PP_/D
   func SS hold:  worst through eco1_*:    169.11 u_status_handshake.dst_data[206]$_DFFE_PP_/QN u_pkt_port.response_payload[22]$_DFFE_PP_/D
   func FF hold:  worst through eco1_*:     75.78 u_status_handshake.dst_data[214]$_DFFE_PP_/QN u_pkt_port.response_payload[20]$_DFFE_PP_/D

Own checks on ECO 1
-------------------

.. code-block:: text

   four-state: 4 seeds and 8 random starts, XCHECK PASS each
   SLVT PASS: 12.15% of 104714 cells (limit 28%)
   POWER PASS: idle at 6.29% of full search
   SCAN PASS: 16 chains, 14517 flops, 1964 shift cycles
   CLOCK PASS: rclk and tclk within 350.0 ps insertion and 80.0 ps skew
   TRUNK PASS: rclk insertion 321.2 ps, skew 52.8 ps; tclk insertion 269.5 ps, skew 21.8 ps (limits 350, 80); 4 gated rclk regions (at least 4); 6 of 6 enables met; 6 of 6 gate sites within 31 um
   bin-read time-out: BENCH PASS
   LTAP pair: BENCH PASS
   search rise against an apply: BENCH PASS
   empty slots after a reset: BENCH PASS
   empty slots on the netlist: BENCH PASS
   search rise against an apply on the netlist: BENCH PASS
   gate slots on the base netlist: fail as expected

The hand-off views were written from ECO 1 and read back (``ABSTRACT
CHECK PASS``, ``HANDOFF CHECK PASS``), and every bad case of both checks
failed as expected.

What failed or went unchecked
-----------------------------

- The first gate-level read-back run reported a failure although the bench
  passed: its verdict was taken from the log's last line, which was a
  simulator warning. The verdict is now the last ``BENCH`` line.
- The first bad case of the proof expected a plain difference (exit 1); the
  checker ended it once with exit 2, a difference under a guessed pairing
  of registers. The case now passes only on a verdict that names the read
  data.
- The gate-level runs use the kit's cell models without timing.
- The held nets are held only within 10 um of the changed nets' pins; the
  router moved nothing farther out in this run, which the net count shows,
  but nothing prevents it in general.
