037 Clean rebuild and release 1.0
=================================

Commit 09eadfe holds every input of release 1.0: the RTL frozen with its
outline, the bench with the time-out test as an extra bench, the trunk
report, the hand-off read-back and the flow's stage reports. We cloned it
into an empty folder, linked ``build`` to an empty folder, and ran in turn:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_CORES=9
   make handoff THREADS=8
   make check-handoff
   signoff run signoff/fte.toml --release -j 9 --out build/release

The run started at 14:57 UTC on 2026-12-23. The CI run (``.ci/run``, empty
home folder, 4 sign-off cores) ran beside it in a second clone of the same
commit.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - ``make signoff``: synthesis to GDS
     - GDS written
     - 5.6 min
   * - ``make signoff``: ``signoff run signoff/fte.toml``
     - SIGNOFF PASS, 28 groups
     - 30.9 min
   * - ``make signoff``: the own checks (``make checks``)
     - every check passes
     - 12.1 min
   * - ``make handoff``
     - views written, one session a corner
     - 20 s
   * - ``make check-handoff``
     - HANDOFF CHECK PASS
     - 20 s
   * - ``signoff run signoff/fte.toml --release``
     - SIGNOFF PASS, 28 groups, with the release bars
     - 34.0 min
   * - ``.ci/run`` (``make ci``), beside the above
     - 5 passed, 0 failed
     - 17.8 min

Same layout
-----------

The rebuild gave the layout of run 030 bit for bit. The placed DEF, the DEF
after the clock tree, and the final DEF, netlist and SPEF after the ECO stage
are equal to those of run 030 (``cmp``), and so are the hand-off LEF, the
three Liberty views, the netlist and the SPEF. Every figure of the sign-off
command equals that of runs 030 and 031, except coverage, which now counts
the extra bench, and the record group compared them with ``runs/signoff.csv``
and passed.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 130 s
   PASS  gatesim      24 of 24 items passed, 624 s
   PASS  slack        45 of 45 items passed, 652 s
   PASS  ir           2 of 2 items passed, 907 s
   PASS  mutants      2 of 2 items passed, 1183 s
   PASS  sdc          25 of 25 items passed, 1854 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fte: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 030 and 031
     - Run 037
   * - Setup slack, worst (func SS)
     - +27.1 ps
     - +27.1 ps
   * - Hold slack, worst (FF, both modes)
     - +10.6 ps
     - +10.6 ps
   * - IR drop, VDD / VSS
     - 2.74% / 2.59%
     - 2.74% / 2.59%
   * - Power at the workload
     - 140.9 mW
     - 140.9 mW
   * - Die area (goal at most 28,411 um2)
     - 28,411 um2
     - 28,411 um2, goal met
   * - Coverage, lines / branches
     - 97.2% / 94.8%
     - 97.7% / 95.1% with the extra bench
   * - Mutants, all / control
     - 30 of 30 / 16 of 20
     - 30 of 30 / 16 of 20
   * - Placed cells
     - 104,645
     - 104,645

The lock group does not apply in a fresh clone, because the locked limits
lie outside the repository. It ran in the working copy on commit ce28d0f,
which added the outline goal, and passed (2 of 2 items).

Own checks
----------

.. code-block:: text

   XCHECK PASS, 4 four-state seeds and 8 random starts
   SLVT PASS: 12.16% of 104645 cells (limit 28%)
   POWER PASS: idle at 6.29% of full search
   SCAN PASS: 16 chains, 14517 flops, 1964 shift cycles
   CLOCK PASS: rclk and tclk within 350.0 ps insertion and 80.0 ps skew
   rclk   all (skew, insertion)    253.6     306.9      53.4     322.3
   tclk   all (skew, insertion)    233.5     255.9      22.4     268.7
   TRUNK PASS: rclk insertion 321.2 ps, skew 52.7 ps; tclk insertion 269.2 ps, skew 21.8 ps (limits 350, 80); 4 gated rclk regions (at least 4); 6 of 6 enables met; 6 of 6 gate sites within 31 um
   bin-read time-out: BENCH PASS
   GDS top cells: fte
   GDS bounding box: (0.000, 0.000) to (373.140, 76.140) um
   HANDOFF CHECK PASS

Release run
-----------

The release run judged the same build with the release bars, under which
the extra bench counts for neither coverage nor mutants. Every group passed,
and nothing stood open or was listed as pending.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 159 s
   PASS  gatesim      24 of 24 items passed, 865 s
   PASS  slack        45 of 45 items passed, 909 s
   PASS  ir           2 of 2 items passed, 1089 s
   PASS  rtl          7 of 7 items passed, 1153 s
           note: not a full proof: 353 of 46604 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1183 s
           note: survivor 95 (control): rtl/rx_canceler.sv:179: 'offset_triple_neg[g] <= '0' inverted
           note: survivor 109 (control): rtl/rx_seq.sv:233: u_rx_seq.slot_apply stuck at 0 in '!slot_apply'
   PASS  sdc          25 of 25 items passed, 2018 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fte: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The command still lists four survivors, 103 and 108 among them, because its
own proof of a mutant runs out of time at this size. Run 033 proved those
two equivalent at their unit. The rtl group rests 353 compare points in the
correlator banks on random simulation rather than a proof, as in every
earlier sign-off.

The whole sequence took 83.3 min (4,999 s) and ended at 16:20 UTC.

Not run
-------

``make mutant-proofs`` and ``make worst-paths`` are not part of
``make signoff``, and were not repeated here. Their figures are those of
runs 033 and 036, on the same RTL and layout.
