042 Clean rebuild and release 1.1
=================================

Commit 326d4ef holds every input of release 1.1: the layout's inputs of
release 1.0, unchanged, the timing views with the block's derate and the
shift views (run 040), the abstract for a chip that routes over the lane
(run 039), the bench tests ``ltap_pair`` (run 038), ``empty_slots`` and
``apply`` (run 041), and their checks. We cloned it into an empty folder,
linked ``build`` to an empty folder, and ran in turn:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_CORES=9
   make handoff THREADS=8
   make check-handoff
   make test-check-handoff test-check-abstract
   signoff run signoff/fte.toml --release -j 9 --out build/release

The run started at 20:50 UTC on 2026-12-23. The CI run (``.ci/run``, empty
home folder, 4 sign-off cores) ran beside it in a second clone of the same
commit, so both took longer than they would alone.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - ``make signoff``: synthesis to GDS
     - GDS written
     - 7.7 min
   * - ``make signoff``: ``signoff run signoff/fte.toml``
     - SIGNOFF PASS, 28 groups
     - 44.7 min
   * - ``make signoff``: the own checks (``make -k checks``)
     - every check passes except ``check-apply`` and ``check-empty-slots``
     - 15.9 min
   * - ``make handoff``
     - five timing views, LEF, netlist, SPEF, SDC
     - 55 s
   * - ``make check-handoff``
     - ABSTRACT CHECK PASS, HANDOFF CHECK PASS
     - 50 s
   * - ``make test-check-handoff test-check-abstract``
     - all eight bad cases fail with their faults named
     - 58 s
   * - ``signoff run signoff/fte.toml --release``
     - SIGNOFF PASS, 28 groups, with the release bars
     - 38.4 min
   * - ``.ci/run`` (``make ci``), beside the above
     - 5 passed, 0 failed
     - 26.3 min

Same layout
-----------

The rebuild gave the layout of run 030. The placed DEF, the DEF after the
clock tree, and the final DEF, netlist and SPEF after the ECO stage are
equal to those of run 037, which equal those of run 030 (``cmp``). The two
GDS files differ in their header's date only: KLayout's layout comparison
finds both equal, 267 cells each. The five timing views, the LEF, the
netlist and the SPEF of the hand-off are equal to those of run 040.

.. code-block:: text

   SIGNOFF PASS fte: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.027113 hold_slack_ns=0.010623 ... power_mw=140.87 die_area_um2=28411
   PASS  coverage     3 of 3 items passed, 429 s
   PASS  mutants      2 of 2 items passed, 1738 s
   control: 85 % (at least 70), 17 of 20 caught
   survivor 95 (control), survivor 103 (control), survivor 108 (control)
   PASS  ir           2 of 2 items passed, 1547 s
   drop/VDD: 2.7394 % (at most 3), 19.2 mV

Every figure of the command equals that of run 037 except the mutants
group, which now catches 109 by the extra bench ``ltap_pair`` (17 of 20
control mutants, 16 in run 037). 103 and 108 are proved equivalent at their
unit (run 033), and 95 is bounded (run 038).

Own checks
----------

.. code-block:: text

   SLVT PASS: 12.16% of 104645 cells (limit 28%)
   POWER PASS: idle at 6.29% of full search
   SCAN PASS: 16 chains, 14517 flops, 1964 shift cycles
   CLOCK PASS: rclk and tclk within 350.0 ps insertion and 80.0 ps skew
   TRUNK PASS: rclk insertion 321.2 ps, skew 52.7 ps; tclk insertion 269.2 ps, skew 21.8 ps (limits 350, 80); 4 gated rclk regions (at least 4); 6 of 6 enables met; 6 of 6 gate sites within 31 um
   bin-read time-out: BENCH PASS
   LTAP pair: BENCH PASS
   search rise against an apply: FAIL (code 0) BENCH FAIL, see build/checks/apply/bench.log
   empty slots after a reset: FAIL (code 0) BENCH FAIL, see build/checks/empty_slots/bench.log

The four-state checks passed at every seed and random start. The two
failures are the read-back findings of run 041, which stand in
``signoff/pending``. Because ``make signoff`` now runs the checks with
``-k``, every other check ran and passed, and the target ended with an
error, as it must while a check fails.

Hand-off
--------

.. code-block:: text

   detailed route: 0 markers
   DRC check: 0 markers
   ABSTRACT CHECK PASS
   func_SS: rclk insertion 229.2 to 305.4 ps in the view, 229.2 to 305.4 in the block
   HANDOFF CHECK PASS

Release bars
------------

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 189 s
   PASS  mutants      2 of 2 items passed, 1514 s
   survivor 95 (control), survivor 103 (control), survivor 108 (control), survivor 109 (control)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fte: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

At a release the command counts the design's own twelve bench runs only,
so the extra benches do not count there and 109 is listed as a survivor
again (16 of 20 control mutants, 80% against the bar of 70%). The release
bars passed with ``signoff/pending`` holding the two rows of run 041. Those
rows carry keys of the project's own checks, which the command does not
judge, so its verdict says nothing about them. The design is therefore not
signed off as a whole: the command passes, and two of the project's own
checks fail.

Not checked
-----------

- The GDS was compared as a layout, not byte for byte.
- The hand-off netlist and SDC files were checked for presence only, as in
  run 035.
