044 Release 1.2: ECO 1 from a fresh clone
=========================================

Release 1.2 is ECO 1 (run 043) on the routed layout of release 1.1. We
cloned commit 7046047 into an empty build folder under ``/var/cache`` and
ran, with 8 flow threads and 10 sign-off cores:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_CORES=10
   make handoff THREADS=8
   make check-handoff
   make test-check-handoff test-check-abstract test-eco1-equiv
   signoff run signoff/fte_eco1.toml --release -j 10 --out build/release_eco1

The run started at 00:17 UTC on 2026-12-24 and ran alone on the machine,
apart from the last five minutes of the CI run below.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - ``make signoff``: the base, synthesis to GDS
     - GDS written
     - 6.1 min
   * - ``make signoff``: ECO 1, patched copies to GDS
     - GDS written, edit proved equal before routing
     - 3.0 min
   * - ``make signoff``: ``signoff run signoff/fte.toml``
     - SIGNOFF PASS, 28 groups
     - 31.3 min
   * - ``make signoff``: ``signoff run signoff/fte_eco1.toml``
     - SIGNOFF PASS, 29 groups
     - 31.0 min
   * - ``make signoff``: the own checks on ECO 1
     - every check passes; the bad case on the base's netlist fails
     - 14.8 min
   * - ``make handoff``
     - five timing views, LEF, netlist, SPEF, SDC, from ECO 1
     - 48 s
   * - ``make check-handoff``
     - ABSTRACT CHECK PASS, HANDOFF CHECK PASS
     - 38 s
   * - ``make test-check-handoff test-check-abstract test-eco1-equiv``
     - all nine bad cases fail with their faults named
     - 134 s
   * - ``signoff run signoff/fte_eco1.toml --release``
     - SIGNOFF PASS, 29 groups, with the release bars
     - 26.8 min
   * - ``.ci/run`` (``make ci``) on 7046047, in a clone of its own
     - 5 passed, 0 failed
     - 21.6 min
   * - ``.ci/run`` again, on 9e69a77 (documents only after 7046047), alone
     - 5 passed, 0 failed
     - 18.9 min

The CI run started at 00:01, beside the sign-off of the base in run 043's
build, which it ended by taking memory (below), and the first minutes of
this run, so it took longer than it would alone. Its sign-off step took
13.1 minutes, 12.3 of them in the base's mutants group; the lock, design
and bench groups of ECO 1 took 42 s and its two read-back tests about a
minute. Alone on the machine after the release run, CI took 18.9 minutes,
11.1 of them in the sign-off step and 10.5 in the base's mutants group.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fte: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  frozen       10 of 10 items passed, 424 s
   PASS  mutants      2 of 2 items passed, 1316 s
   control: 80.0% by the design's own bench alone; survivors 95, 103, 108
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... synth_cells=90664 ... cell_area_um2=15031 ... power_mw=140.87 ... setup_slack_ns=0.027111 hold_slack_ns=0.010623 ...
   SIGNOFF PASS fte_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock group does not apply in a clone outside the project's own
checkout, as in run 042. Every figure of ``fte_eco1`` equals the one that
run 043 recorded, and ``record`` compared them (22 items).

Own checks on ECO 1
-------------------

.. code-block:: text

   XCHECK PASS at 4 four-state seeds and 8 random starts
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
   build/eco1/equiv_base: Verdict: NOT-EQUIVALENT (exit 1), a difference at the read data, as expected

Release bars
------------

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 277 s
   lines 97.208 % (at least 90), 1149 of 1182 covered
   branches 94.86 % (at least 90), 406 of 428 covered
   PASS  frozen       10 of 10 items passed, 342 s
   PASS  mutants      2 of 2 items passed, 1176 s
   control 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
   survivor 95 (control), survivor 103 (control), survivor 108 (control), survivor 109 (control)
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fte_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

At a release the command counts the design's own twelve bench runs only.
There the extra benches do not count, and 109 is listed as a survivor
again, as in run 042 (16 of 20 control mutants against the bar of 70%).
The release bars passed with ``signoff/pending`` holding only the base's
two rows, whose keys are the project's own.

Same layouts
------------

The base and ECO 1 of this run equal those that run 043 built in this
session's own build folder (``cmp``):

.. code-block:: text

   equal flow/place/placed.def
   equal be/cts/fte.def
   equal be/eco/fte.def
   equal be/eco/fte.v
   equal be/eco/fte.spef
   equal eco1/edit/fte.v
   equal eco1/final/fte.def
   equal eco1/final/fte.v
   equal eco1/final/fte.spef
   picture equal to run 030's

The files of run 030 itself are not on this machine. The base is shown to
be that layout in three ways. Its inputs, the RTL, constraints and flow
scripts of release 1.1, are unchanged since commit 326d4ef (in
``flow/backend.mk`` only the hand-off and picture rules changed), whose rebuild
in run 042 was ``cmp``-equal to run 030, and the tool versions are those
of ``tools/README.rst``. The picture of the base's DEF, drawn by
``flow/layout_picture.tcl``, is byte-equal to the picture of run 030
committed at 6003c04. And the base's sign-off figures equal those of run
042, which ``record`` compared (22 items), with setup +27.113 ps, hold
+10.623 ps and 140.87 mW.

What failed or went unchecked
-----------------------------

- Run 043's own sign-off of the base, started beside the CI run, lost its
  ``rtl`` check when the kernel ended its Yosys process for want of memory
  (47 GB on this machine), and we stopped the rest of that run. The base
  passed here, alone. Releases and sign-off runs are run one at a time.
- The layout of run 030 was built on an earlier machine, whose build
  folders are gone, so the base could not be compared with it byte for
  byte. The evidence that it is the same layout is given above.
- The GDS files were not compared.
