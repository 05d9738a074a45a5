Ubrique-FTE specification
=========================

Ubrique-FTE is the floating-tap echo equalizer of one 100G PAM4 lane. It sits
between the SerDes analog lane and the PCS of a linear-drive-optics switch. In
the receive path it cancels up to ``TAPS`` echoes at 100 to 611 UI. In the
transmit path it applies up to ``TAPS`` taps that the link partner requested.
A correlator of 16 banks by 32 bins finds the echoes, and a placement
controller decides which echo is cancelled locally and which one the partner
pre-cancels. Configuration, status and tap requests travel as packets on a
32-bit stream. The block is one flat level, ``fte``, in ASAP7, and one
layout serves a lane at 1.0625 GHz and at 1.125 GHz (see Lane rates).

Ports, registers and packet formats are in the interface specification
(*Ubrique-FTE interface*). The reference model in ``model/`` implements every
rule below bit for bit.

Numbers and notation
--------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``TAPS``
     - 3 (3 to 5)
     - floating taps per direction, package parameter
   * - W
     - 50
     - symbols per word, one word per clock cycle each way
   * - d
     - 100 to 611
     - tap or bin delay in UI (symbols)
   * - A
     - register ``LEVEL``, default 32
     - receive level unit; the four levels are -3A, -A, +A, +3A
   * - s, S
     - register ``EPOCH``, s from 2 to 14, S = 2^s
     - sweeps in one correlator epoch

Symbol j of a word is bits [8j+7:8j] of the SerDes buses and bits [2j+1:2j]
of the PCS buses, symbol 0 first in time. Symbols are Gray coded:
00 = -3, 01 = -1, 11 = +1, 10 = +3. Samples and transmit levels are two's
complement. The absolute symbol index of symbol j of word w is i = 50w + j.

``sgn(v)`` is +1 for v >= 0 and -1 for v < 0. ``sign(v)`` is +1, 0 or -1.
``sat_n(v)`` clamps v to the n-bit two's complement range. ``>>>`` is an
arithmetic shift (floor).

Receive path
------------

Word numbering
~~~~~~~~~~~~~~

The receive path runs while the lane is enabled (``CTRL.rx_enable`` as held in
the RCLK domain). Word w = 0 is the word that ``serdes_rx_data`` presents at
the first RCLK edge at which the receive path is enabled, and each later edge
captures the next word. Disabling the lane, or an RCLK reset, ends the
numbering; the next enable starts again at w = 0.

Canceler
~~~~~~~~

For each symbol i of word w, with sample x_i, the canceler forms

.. code-block:: text

   y_i = x_i - sum over enabled local taps k of c_k(w) * a_(i - d_k(w))
   a_i = +3 if y_i >= 2A;  +1 if 0 <= y_i < 2A;  -1 if -2A <= y_i < 0;  -3 if y_i < -2A
   e_i = y_i - A * a_i

where c_k = cfull_k >>> 4 is the integer part of the tap's 12-bit coefficient
``cfull`` (4 fraction bits). y and e are held in 12 and 13 bits, which cannot
overflow for 8-bit samples, A up to 255 and five taps.

Words 0 to 12 are the refill: every tap is masked (y = x) because a tap at
611 UI would reach decisions from before the enable. The history depth and the
refill length follow from 611 UI: word 13, symbol 0, at d = 611 reaches
i = 650 - 611 = 39, the first word whose reach stays inside words w >= 0.

A tap's delay and coefficient change only between words, for all 50 symbols
at once. ``d_k(w)`` and ``c_k(w)`` are the values in force for word w.

Loop timing
~~~~~~~~~~~

Let t_w be the RCLK edge at which word w is captured in the input register.
The decisions of word w are registered at t_w + 2 and the history serves the
tap selects of word w + 2 at t_w + 3. This two-cycle loop is why the shortest
delay is 100 UI: symbol 49 of word w - 2 is the newest decision that word w
can use. ``pcs_rx_data`` carries the decisions of word w after edge
t_w + 4 (``RX_LATENCY``), within the PCS's budget of five cycles.
``pcs_rx_valid`` is 1 for words w >= 13 and 0 for refill words, while the lane
is disabled and while ``rrst_n`` acts. It is 0 from the first RCLK edge at
which the lane is disabled, so words still in the pipeline are dropped. Once
the lane is disabled, the receive clock gates close within eight RCLK cycles,
and from then on ``pcs_rx_data`` holds the word it last carried, because no
register of the receive path is clocked.

Local tap tracking
~~~~~~~~~~~~~~~~~~

When ``CTRL.track`` is 1, every enabled local tap is tracked by sign-sign LMS
from word 13 on. For word w the step of tap k is

.. code-block:: text

   step_k(w) = sign( sum over j of sgn(e_(50w+j)) * a_(50w+j-d_k(w)) )

and ``cfull`` is saturated to 12 bits after each step. The step of word w
is in force from word w + 5 (``LMS_LAG``): c_k(m) includes the steps of words
up to m - 5. A step is only taken for words for which the tap had the same
delay; a tap newly placed or moved starts from its stated coefficient.
The steps of words taken before a disable are still applied, and ``LSLOT``
then shows the coefficient after them.

Correlator
~~~~~~~~~~

Bin n (0 to 511) of the correlator holds delay d = 100 + n. With n = 16k + b,
it lives in bank b, word k of that bank's 32x46 macro. Bits [22:0] of the
macro word hold ``acc_dec``, bits [45:23] hold ``acc_err``, both 23-bit two's
complement.

The correlator accumulates words w >= 13, at phase k = (w - 13) mod 32. Word w
is in sweep (w - 13) div 32 and epoch E = (w - 13) div (32 S). A new s takes
effect at the next epoch boundary. At phase k,
each bank b adds to bin n = 16k + b

.. code-block:: text

   C_dec(w, d) = sum over j of sgn(e_(50w+j)) * a_(50w+j-d)          (9 bits)
   C_err(w, d) = sum over j of sgn(e_(50w+j)) * sgn(e_(50w+j-d))     (7 bits)
   acc = C                   in the first sweep of an epoch (clearing sweep)
   acc = sat23(acc + C)      in every other sweep

so that every bin updates once in 32 cycles, and every bank adds in every
cycle. An epoch has at most 2^14 sweeps, so 150 x 2^14 stays below 2^22 and
saturation is only a guard. The decision history is 16 words deep and the
error-sign history 15 words deep at a correlator lag of one word: bin 611 of
symbol 0 needs decision age 711 + 50 and error-sign age 661 + 50 counted from
the newest symbol of the canceler's current word. An elaboration assertion in
``corr_shift`` checks both depths.

The same words give the error magnitude of epoch E:
``sum_abs(E)`` = sum over its words and symbols of abs(e_i), saturated to
40 bits, and ``M(E) = min(sum_abs(E) >> s, 65535)``, which is about 1600 times
the mean of abs(e).

Placement controller
--------------------

The controller keeps ``TAPS`` local slots (en, d, cfull) and ``TAPS`` partner
slots (en, d, t, with t a 6-bit two's complement coefficient in the partner's
transmit units). With ``CTRL.search`` = 0 the local slots follow the manual
registers ``LTAP`` and the partner slots are empty. A changed ``LTAP`` entry is
loaded, with its coefficient, on a word boundary at most 24 RCLK cycles after
it arrives in the RCLK domain, and pending LMS steps of that slot are dropped.
With ``search`` at 0, each enable loads every ``LTAP`` entry again,
coefficient included. While the lane is disabled, ``LSLOT`` keeps the slots
in force at the disable, so a changed ``LTAP`` entry reads back only after the
next enable. Manual taps are meant to be set before the lane is enabled. When
``search`` rises, all slots start empty.

Ranking pass
~~~~~~~~~~~~

The reads of the clearing sweep of epoch E + 1 return the final bins of epoch
E. The controller ranks them in that one pass, for E >= 0 only: the clearing
sweep of epoch 0 follows an enable or a reset and is never ranked, because the
macros then hold power-up contents or a partial epoch. A bin read by packet is
answered from the same pass (see the interface specification).

Everything below is computed from epoch E's bins, ``M = M(E)`` and the slots as
they were during the pass. Products are exact integers. N and the partner
term take the s in force when the pass starts, which is that of epoch E + 1,
while M(E) and Q_k follow epoch E's own S. A write of
``thr_mult``, ``margin``, ``pshift`` or ``search`` while a pass is computed
may take effect in that pass, in whole or in part, or from the next.

.. code-block:: text

   N      = NOISE[s], the noise level round(sqrt(250 * 2^s)) of one bin
   TH     = thr_mult * N * M                      (placement threshold)
   MG     = margin * N * M                        (neighbour replacement margin)
   local slot k:    V_k = 16 * 15916 * Q_k  +  C_dec[d_k] * M
   partner slot k:  V_k = -t_k * A * 7958 * 2^s  +  C_dec[d_k] * M
   U_k = abs(V_k)                                 (echo estimate, scaled by M)

Q_k is the cancellation that local slot k gave during epoch E. It is the sum of
c_k(w) over the words w of epoch E that were added to bin d_k (one word in each
sweep, at the bin's phase), counting only the words from the one at which the
slot was last loaded (placed, moved, or set by ``LTAP`` or a ``search`` edge).
A slot placed in sweep 3 of epoch E thus counts S - 3 words, and Q_k fits in 22
bits.

NOISE[s] for s = 2 to 14 is 32, 45, 63, 89, 126, 179, 253, 358, 506, 716,
1012, 1431, 2024. The constants 15916 and 7958 convert a coefficient to bin
units. An echo of r LSB that nothing cancels gives an expected bin value of
50 S x 5 x r x 2/(pi m) = 159.15 S r / m for a mean error magnitude m (the
error is taken as Gaussian). M is 1600 m, so C_dec x M is about 254,650 S r,
or 16 x 15916 for each LSB and sweep. A local tap leaves r - c_k in each word
that it covers, and the term 16 x 15916 x Q_k adds back what the tap took out,
so V_k estimates the whole echo however well the tap cancels it. With c_k held
for a whole epoch, 16 Q_k equals cfull_k x 2^s. A partner coefficient t moves
our sample by t A / 32, which gives 7958 x t A x 2^s.

Steps, in this order:

1. **Free.** Every enabled slot with U_k < TH is freed.
2. **Move.** For every slot still enabled, in the order local 0 to TAPS-1,
   partner 0 to TAPS-1: of its neighbours d_k - 1 and d_k + 1 that lie in 100
   to 611 and hold no enabled slot at that point of the pass (after Free and
   after earlier moves), take the one with the larger abs(C_dec)
   (the lower delay on a tie). If abs(C_dec) * M > U_k + MG, the slot moves
   to that delay with coefficient 0.
3. **Place.** The candidate is the bin with the largest abs(C_dec) (lowest
   delay on a tie) that holds no slot and lies next to no slot, as the slots
   were during the pass. It is placed if Uc = abs(C_dec) * M > TH.
   The side is chosen by the residual error covariance that each choice
   predicts: local cancellation leaves the decision-error correlation at that
   lag, R_local = 5 * abs(C_err); partner cancellation leaves the 6-bit
   quantisation and tracking residual, R_partner = abs(C_dec) >> pshift.
   The side is partner if R_partner < R_local, else local. The lowest free
   slot of that side is taken, else the lowest free slot of the other side,
   else the side's slot with the smallest U_k is replaced if Uc > U_k
   (lowest index on a tie). A placed slot starts with coefficient 0.
   A freed slot's old delay still blocks its neighbours in this pass, so an
   echo that has moved by one UI is placed one epoch after its old tap is
   freed.
4. **Track partner taps.** Every enabled partner slot that was not placed or
   moved in this pass steps t by -1 if C_dec[d] > N, by +1 if C_dec[d] < -N,
   and saturates to [-32, 31].

The slots during the pass are those in force for word 13 + 32 S (E + 1), the
first word of the pass. The new slots are in force for the canceler from word
13 + 32 S (E + 1) + 96, the first word of sweep 3 of epoch E + 1 (S >= 4, so
sweep 3 exists). A local slot that keeps its delay keeps the coefficient that
LMS has reached; a placed or moved slot starts at 0. A freed or empty slot
reads as enable 0, delay 0 and coefficient 0. ``EPOCHS`` counts every pass with
``rank_ok``, with or without ``search``, and ``EPOCHS``, ``MEAN`` and the
partner slots change at the same word as the local slots. A bin read is
answered from the next pass with ``rank_ok``. The partner slots are published
to the packet port at the same time. Acquiring 2 TAPS echoes therefore takes 2
TAPS epochs.

Transmit path
-------------

The transmit path runs on TCLK while ``CTRL.tx_enable`` is 1 as held in the
TCLK domain. Transmit word v = 0 is the ``pcs_tx_data`` word captured at the
first enabled TCLK edge. For symbol i of word v,

.. code-block:: text

   level(-3, -1, +1, +3) = -96, -32, +32, +96
   out_i = level(a_i) + sat6( sum over enabled transmit taps k of t_k * a_(i - d_k) )

Words 0 to 12 are a refill in which the taps are masked. ``serdes_tx_data``
carries out of word v after edge t_v + 4 (``TX_LATENCY``) and is all zero while
the transmit path is disabled or ``trst_n`` acts. The transmit tap set and the
enable come from MCLK in one image (see Crossings) and change on a word
boundary.

Clocks, crossings and resets
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - rclk
     - 0.941 ns or 0.888 ns, by lane rate
     - receive path, correlator, controller
   * - tclk
     - as rclk, asynchronous to it (+-100 ppm)
     - transmit path
   * - mclk
     - 3.2 ns, asynchronous
     - packet port and registers
   * - sclk
     - 5.0 ns
     - every register, in scan shift only

Lane rates
~~~~~~~~~~

The same die serves lanes at two rates, so one layout must sign off at
both. A word is 50 symbols, so RCLK and TCLK run at the baud rate over 50.
The periods are rounded down to the picosecond.

.. list-table::
   :header-rows: 1

   * - Grade
     - Bit rate
     - Baud rate
     - RCLK and TCLK period
     - Sign-off configuration
   * - 1.0625 GHz
     - 106.25 Gb/s
     - 53.125 GBd
     - 941 ps
     - ``fte``
   * - 1.125 GHz
     - 112.5 Gb/s
     - 56.25 GBd
     - 888 ps
     - ``fte_1125``

The functional mode takes the period from its variable ``LINE_PERIOD`` (941
or 888), and the layout is built against 888 ps. Mode and clock names are
the same at both rates. The testbench takes the RCLK period as the plusarg
``period_ns``, TCLK follows it with its ppm offset, and the power workload
runs at the period of the grade under test.

The port budgets stay in picoseconds at both rates (380 ps at the SerDes
edge, 470 ps at the PCS edge and 1.6 ns on the packet port), because the
SerDes and the PCS keep their own delays. They count from the mean clock
arrival at the port registers, so the logic behind an RCLK or TCLK port has
53 ps less at 888 ps (*Ubrique-FTE clocking*, Budgets at 888 ps).

Everything in this specification is counted in cycles and symbols, so the
function is the same at both rates. Sample to decision stays at
``RX_LATENCY`` cycles, within the PCS's five, and the echo loop stays at
two RCLK cycles. In time, the tap range of 100 to 611 UI covers 1.78 to
10.86 ns at 56.25 GBd against 1.88 to 11.50 ns at 53.125 GBd.

In the two sets of limits only the RCLK and TCLK period and the longest
maximum delay, which equals it, differ. Two more figures differ with them:
the port registers must stand within 5% of the period of the mean arrival
(47.05 ps and 44.4 ps), and the power goal is 133.9 mW at 1.0625 GHz and
145.0 mW at 1.125 GHz, each at its own workload (*Ubrique-FTE back end*,
The 1.125 GHz grade). These are the same at both rates:

* MCLK, SCLK and the +-100 ppm between RCLK and TCLK
* the clock uncertainties, the derates and the corners
* the insertion and skew limits of RCLK and TCLK
* the outline, the IR-drop limit and the load taken for each register file
* the routing layers and the throughput of one word per cycle each way
* the minimum reset length

Crossings
~~~~~~~~~

Each crossing is a held data register with a toggle request, a two-flop
synchronizer and a toggle acknowledge back. The source loads a new image
only when the previous one has been acknowledged.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Content
     - Sent when
   * - mclk
     - rclk
     - configuration image (CTRL, LEVEL, EPOCH, LTAP, bin read request)
     - a write, a bin read, or the far end leaving reset
   * - mclk
     - tclk
     - transmit image (tx_enable and the TXTAP set)
     - a write, a partner tap request, or the far end leaving reset
   * - rclk
     - mclk
     - status image (slots, epoch count, M, lane state, bin reply)
     - continuously, a new image as soon as the last is acknowledged

The transmit image goes straight from MCLK to TCLK, so transmit traffic never
waits for RCLK. An RCLK reset or a loss of the recovered clock leaves the
transmit path running with the set it holds.

Resets
~~~~~~

Each reset is asynchronous, active low, and released through a two-flop
synchronizer in its own domain. Registers other than the synchronizers have
synchronous resets. Each handshake end is reset by its own domain's reset and
by a synchronized copy of the other domain's, so no stale toggle survives.
Each end takes both through one flop of its own clock, so a reset's
asynchronous assertion never reaches a take or an image gate between edges;
an image is cleared one edge later than the other registers of its domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves running
   * - ``rrst_n``
     - receive path, correlator sequencing, controller slots, RCLK ends of the
       MCLK handshakes; ``pcs_rx_valid`` is 0
     - transmit path, packet port and registers
   * - ``trst_n``
     - transmit path and its image; ``serdes_tx_data`` is 0
     - receive path, packet port and registers
   * - ``mrst_n``
     - registers to their defaults, parser, output queue, MCLK handshake
       ends; ``pkt_in_ready`` is 0 from the assertion itself
     - nothing else directly; the defaults disable the lane and the transmit
       path once the images arrive

When a far end leaves reset, the MCLK source sends its whole image again, so
the state in force matches what reads back. The MCLK side sends a tap request
to the partner whenever a partner slot differs from the copy it last sent, so
a request lost to a reset is sent again. Because ``mrst_n`` clears that copy,
every enabled partner slot is then sent again.

Every reset must be held low for at least 16 ns with all clocks running. That
covers two edges of the slowest clock that a reset must reach (MCLK at 3.2 ns)
for the far-end synchronizers, plus the two edges that a clock gate needs:
every gate-enable register is forced on while its domain's reset is asserted,
so the synchronous resets reach the registers behind closed gates. No port
accepts a transfer while the logic behind it is in reset.

Once ``rrst_n`` has been held for its minimum length, ``pcs_rx_data`` in every
later cycle depends only on ``serdes_rx_data`` since the assertion and on the
MCLK registers, never on the state before the reset. With the lane down, the
loop gate passes one edge after the release and then closes again, so
``pcs_rx_data`` holds a word sliced with A = 0 during the reset, with
``pcs_rx_valid`` at 0.

Modes
-----

``func`` holds ``test_mode`` and ``scan_en`` at 0. ``shift`` holds both at 1;
``sclk`` then clocks every register through a clock multiplexer at each root,
and the scan chains shift between ``scan_in`` and ``scan_out``. Reset
synchronizers are bypassed in test mode and kept off the chains. With
``test_mode`` at 1 and ``scan_en`` at 0 (capture), the registers take their
functional inputs on ``sclk``, and a reset input reaches its registers
without the synchronizer's two edges.

Units
-----

One module per file in ``rtl/``. The unit boundaries below are fixed so that
the units can be built and tested apart.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``rx_front``
     - rclk (loop gate)
     - sample input register and staging to the canceler
   * - ``rx_history``
     - rclk (loop gate)
     - decision history of 16 words and error-sign history of 15 words
   * - ``rx_tap_select`` (x TAPS)
     - rclk (loop gate)
     - the 50 decisions at delay d for the word two cycles ahead: a word
       choice inside each symbol slice, then one rotation by d mod 50
   * - ``rx_canceler``
     - rclk (loop gate)
     - products, sum, slicer, error, per-tap LMS, tap registers and their
       coefficient sums, abs(e) sum
   * - ``rx_seq``
     - rclk (ungated)
     - word count, refill, correlator phase, sweep and epoch counters, the
       rank and apply strobes
   * - ``corr_shift``
     - rclk (correlator gates)
     - shared coarse shift of both histories by 16k for the 16 banks, with
       one copy of the window registers for each half
   * - ``corr_bank`` (x 16)
     - rclk (west or east gate)
     - the two correlations of one word, accumulate, macro behind
       ``regfile_32x46``
   * - ``place_ctrl``
     - rclk (controller gate)
     - ranking, placement, partner tracking, bin capture
   * - ``tx_front``, ``tx_history``, ``tx_tap_select`` (x TAPS), ``tx_fir``
     - tclk (west and east gates)
     - symbol input, 14-word history, window select, correction and output
   * - ``pkt_port``, ``cfg_regs``
     - mclk
     - packet parse and build, registers
   * - ``cdc_handshake``, ``sync_2ff``, ``reset_sync``, ``clock_gate``,
       ``clock_mux``, ``regfile_32x46``
     - all
     - wrappers: toggle handshake, synchronizer, reset synchronizer,
       integrated clock gate, scan clock multiplexer, macro

Controller interface
~~~~~~~~~~~~~~~~~~~~

``rx_seq``, the canceler and the correlator deliver one ranking pass per
epoch:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``rank_start``
     - 1
     - one cycle before the first bin of a pass; ``rank_ok``, ``rank_epoch``
       and ``rank_mean`` are valid with it
   * - ``rank_ok``
     - 1
     - 0 for the clearing sweep of epoch 0, which is only cleared
   * - ``rank_epoch``
     - 16
     - E, the epoch whose final bins the pass reads
   * - ``rank_mean``
     - 16
     - M(E)
   * - ``rank_valid``, ``rank_phase``
     - 1, 5
     - for 32 cycles after ``rank_start``: phase k of the bins
   * - ``rank_bins``
     - 16 x 46
     - macro word k of banks 0 to 15, bank b at [46b+45:46b]
   * - ``sum_capture``
     - 1
     - from ``rx_seq``, while the first word of an epoch is in the
       canceler's select stage, five cycles before ``rank_start``
   * - ``coefficient_sum``
     - TAPS x 22
     - from ``rx_canceler``, Q_k of each local slot, which the controller
       takes at the edge that ends ``sum_capture``, before any word of the
       new epoch is added
   * - ``slot_apply``
     - 1
     - from ``rx_seq``, at least 56 cycles after the last ``rank_valid``;
       the canceler takes the controller's slot outputs for the word of
       sweep 3, phase 0. With ``search`` at 0 only a request of the
       controller raises it.
   * - ``pass_apply``
     - 1
     - from ``rx_seq``, at the apply word of every pass, with or without
       ``search``; the controller counts a ranked pass into ``EPOCHS`` and
       takes its M on it

``place_ctrl`` holds ``lslot_en``, ``lslot_d``, ``lslot_cfull`` and
``lslot_load`` (load the coefficient, per slot) stable from the end of its
computation until ``slot_apply``. The partner slots and the bin reply go
to the status image on ``slot_apply``, and the epoch count and M on
``pass_apply``.

RTL freeze
----------

The RTL is frozen at commit 93c5d49 with ``TAPS`` = 3. Synthesis of the
frozen RTL gives 86,956 cells (13,808 registers) and 12,329 um2 of standard
cells, and the outline that 50% utilization gives for it, with the 16
macros, is fixed from then on:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 373.14 x 76.14 um (die_area_um2 = 28,410.9)
   * - Core
     - 372.06 x 75.06 um, 278 rows of 6,890 sites
   * - Macros
     - 16 ``fakeregfile_32x46`` in 8 back-to-back pairs on the north edge

From the freeze on, an RTL change needs a reason from a report, a review
or a failing test. One change has been made since, for a failing test:
commit 58685b5 counts every ranking pass into ``EPOCHS`` and ``MEAN`` with
or without ``search``. Synthesis of that RTL gives 87,017 cells (13,809
registers, 12,310 um2), and the outline above is kept.

A second change came from the placed paths of run 030, which missed by up
to 48 ps where one register drove a wire across half the strip. Each group
of ten symbols in ``rx_canceler`` now has its own copy of the tap products,
the slicer thresholds and the error offsets, and ``corr_shift`` has a copy
of its window registers for the east banks, under the east gate. No
function changes. With the reset inputs also left out of synthesis timing
(run 030), synthesis gives 90,599 cells (14,538 registers, 14,096 um2), and
the outline above is kept.

A third change, for the failing tests ``empty_slots`` and ``apply`` of run
041, was ECO 1 of release 1.2 (run 043), a patch to a copy of the RTL of
release 1.1: ``cfg_regs`` reads an ``LSLOT`` entry whose enable is 0 as 0.
Release 1.3 takes it into ``rtl/`` (run 045), and synthesis gives 90,664
cells (14,538 registers).

A fourth change, for power, follows the breakdown of run 046: local clock
gates in front of registers that load only now and then (*Ubrique-FTE
clocking*, Local clock gates). Every register keeps its value at every
edge, which ``make gate-proofs`` proves for each changed unit against the
RTL of release 1.2. No function changes, and the outline is kept.

A fifth change, for area, follows the inverter counts of run 053. The
register cells have only an inverted output, so a register that stores the
value of the one before it needs an inverter between them. Alternate
stages of the decision and error-sign histories (``rx_history``), of the
transmit history (``tx_history``) and the middle stage of the canceler's
selected-decision pipeline (``selected_staged_n``) hold the complement of
their value, and each stage takes the inverted output of the one before it
as it is. The ports of every unit carry the true values, and no reset was
added or removed. ``make gate-proofs`` proves each changed unit against
the RTL of release 1.3 register by register, with the complemented
registers listed. No function changes, and the outline is kept.

A sixth change, for power, follows the breakdown of run 052: 20 local
clock gates in front of 1,271 register bits that load at every edge a
function of registers that seldom change, each opened by its sources' load
strobe (*Ubrique-FTE clocking*, Gates opened by a source's load). The
units without the new gates are proved against release 1.3 register by
register. The gates themselves, with the strobes and pending flags of
``fte``, left the equivalence checker undecided, and the property checker
proves them from reset (run 061): every register behind a shut gate holds
what its sources would load, every gate opens when a source has changed,
and the RTL with the gates held open loads the same into every register
(*Ubrique-FTE checks*, Gate proofs). No function changes at the ports, and the outline
is kept.

A seventh change mends the estimate of a local slot for a fault found on
release 1.6 at ``TAPS`` = 3 and 5. The estimate took ``cfull`` at the first
word of the pass, which near a step of c can read almost 0 while the slot
cancelled 1 LSB through the whole epoch, so a slot that cancelled an echo of
about 1 LSB exactly could be freed. Each slot of the canceler now sums the c
that it applied in the words of its bin, behind a clock gate of its own (Q_k
in Ranking pass), and the controller takes the sums at the start of each
pass. Synthesis gives 82,955 cells (14,599 registers, 13,614 um2) against
82,243 (14,562 registers, 13,565 um2) without it. With the units kept apart,
``rx_canceler`` grows by 830 cells (85 um2) and ``place_ctrl`` by 49 (5 um2).
The outline above is kept.

An eighth change mends two faults of release 1.6 at the ports. A register
read of ``STATUS`` whose header cuts short the payload of the packet before
it now counts that drop, as packets take effect in order of arrival:
``pkt_port`` gives ``cfg_regs`` the count one higher while a payload is
expected. In ``rx_canceler`` the error offsets take A one edge after the
slicer thresholds, from one copy of the level for all groups
(``offset_level``), so that the error of every word is formed with the A
that sliced it. ``make gate-proofs`` proves the new gate and the canceler
at its outputs against release 1.3 with the same change (*Ubrique-FTE
checks*, Changed units). Synthesis gives 82,103 cells (14,575 registers,
13,555 um2), the ports of ``fte`` are unchanged, and the outline is kept.
