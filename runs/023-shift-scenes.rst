023 Shift mode in the repairs, spacing rule on the trunk
========================================================

Run 022 left 67 shift-mode hold misses on inputs into the TCLK tree and
four scan inputs without a port buffer. This run, on the same placed
database and through the make targets ``cts``, ``route`` and ``final``
(11 minutes 46 seconds at 6 threads), changed three things:

- The repairs time shift mode too, on scenes ``shift_ss`` and ``shift_ff``
  beside ``ss`` and ``ff``, with ``scan_en`` free in both modes.
- Every input whose net has no buffer gets one in the clock stage (73
  ports, among them the four scan inputs).
- The trunk rule is double spacing alone. With double width too, the router
  had written every trunk wire at the least width (``TAPER``); now 1 um of
  the 13 trunk nets is.

A first try of this run also placed the root multiplexers beside their
pins. The builder then repeated the whole trunk and its own TCLK estimate
rose from 300.6 - 310.0 ps to 357.2 - 362.1 ps, so that change was taken
back before the run went on.

.. code-block:: text

   tree builder's estimate   rclk 264.9 - 280.2 ps, skew 15.2 ps
                             tclk 300.6 - 310.0 ps, skew 9.3 ps
   mclk: 7 delay buffers, mean arrival 301.0 ps against 301.3 ps
   hold repair at the placement: 1308 endpoints, -79.9 ps, 2582 + 46 hold buffers
   overflow after repair: 697 tracks on 695 gcell edges, every one with free tracks
   detailed route: 0 violations
   rclk   all (skew, insertion)    248.0     313.4      65.4     329.1
   tclk   all (skew, insertion)    278.1     328.0      49.9     344.4
   CLOCK PASS: rclk and tclk within 350.0 ps insertion and 80.0 ps skew

Hold now meets in all four scenes after extraction (+9.0 ps), at the cost
of about 520 more hold buffers than run 022. Setup misses by 8.5 ps at SS
on one write path into a register file:

.. code-block:: text

   g_bank[10].u_corr_bank.agreements_held[0]$_DFF_P_/QN -> g_bank[10].u_corr_bank.u_bins.u_macro/wdata_in[41]
     launch clock at the register        308.65
     capture clock at the macro (wclk)  1204.87   (one period later)
     72.56 1200.25 ^ macro_clock14488/Y (BUFx6f_ASAP7_75t_SL)
     -8.46   slack (VIOLATED)

The macro of bank 10 sees the clock about 45 ps before its bank's
registers, against about 35 ps in the plan, and its write data comes
through a 23-bit adder chain. The macro buffer drives a long wire from the
correlator root, 73 ps. The early clock is what keeps the hold buffers
ahead of the macro inputs down to 49.

Sign-off timing (``--only timing``) reads that path as met and passes
every slack item, both modes and all three corners:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1140 s
   PASS  parasitics   3 of 3 items passed, 1147 s
   PASS  slack        45 of 45 items passed, 1151 s
   PASS  corners      11 of 11 items passed, 1152 s

   worst slack      setup      hold
   func  SS      +11.2 ps   +20.2 ps
   func  FF     +198.6 ps    +8.6 ps
   shift SS     +632.1 ps   +20.2 ps
   shift FF     +789.7 ps    +8.6 ps

The clocks, sdc, constrained and exceptions checks of that run were still
running when this record was written. The GDS was streamed
(``build/be/final/fte.gds``, 280 cells) but not run through the decks.

.. list-table::
   :header-rows: 1

   * - Figure
     - 022
     - 023
   * - Setup WNS / TNS, router's extraction
     - +3.9 / 0 ps (functional only)
     - -8.5 / -134.6 ps
   * - Hold WNS, router's extraction
     - +6.1 ps (functional only)
     - +9.0 ps
   * - Setup WNS, sign-off, func SS / FF
     - +18.9 / +224.6 ps
     - +11.2 / +198.6 ps
   * - Hold WNS, sign-off, func SS / FF
     - +25.7 / +7.6 ps
     - +20.2 / +8.6 ps
   * - Hold WNS, sign-off, shift SS / FF
     - -60.7 / -49.5 ps
     - +20.2 / +8.6 ps
   * - RCLK insertion / skew
     - 330.2 / 62.6 ps
     - 329.1 / 65.4 ps
   * - TCLK insertion / skew
     - 339.7 / 41.7 ps
     - 344.4 / 49.9 ps
   * - Overflow at global route
     - 1,021
     - 697
   * - Router markers
     - 0
     - 0
   * - Cell area
     - 16,412 um2
     - 16,452 um2
   * - Wire length
     - 907,332 um
     - 916,586 um
   * - Hold buffers
     - 3,220 (112 ahead of macros)
     - 3,741 (49 ahead of macros)
