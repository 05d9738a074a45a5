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
     - Slots are ranked by the echo estimate U_k, which adds the
       coefficient in bin units to the residual. Placement needs Uc > TH,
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
