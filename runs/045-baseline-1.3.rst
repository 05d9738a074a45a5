045 Baseline of release 1.3: ECO 1 folded into the RTL
======================================================

ECO 1's change of ``cfg_regs`` (an empty ``LSLOT`` entry reads 0) is now in
``rtl/``, the testbench is the one of release 1.2 with ECO 1's test changes,
and the ECO stage is gone. This run takes the folded RTL through the flow
as it stands, with no other change, to a routed layout and its sign-off. It
is the baseline that every table of the power and area recovery compares
with. It ran on commit e60b625 in an empty build folder
(``make signoff THREADS=8 SIGNOFF_CORES=10``).

Result
------

Sign-off ended with 28 groups passed and one failed, ``record``:

.. code-block:: text

   FAIL  record       21 of 22 items passed, 0 s
           fail excepted_endpoints: 6651, recorded as 6649 (within 0.02)

``runs/signoff.csv`` still holds the figures of release 1.2, and the new
synthesis times two more endpoints under the exceptions of the crossings.
The figures are re-recorded at the release of 1.3, not here. Because the
sign-off command failed, ``make signoff`` stopped before the project's own
checks, and they were not run on this layout.

The layout differs from release 1.2's in every stage, because synthesis
maps the whole netlist again for the change of one line. The figures below
are the sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 044)
     - Baseline (run 045)
   * - Power at the workload (mW)
     - 140.87
     - 141.33
   * - Cell area (um2)
     - 15,031.5
     - 15,113.6
   * - Cells after synthesis
     - 90,664
     - 90,664
   * - Placed cells
     - 104,714
     - 105,397
   * - Setup WNS (ps)
     - +27.1
     - +33.6
   * - Hold WNS (ps)
     - +10.6
     - +5.0
   * - IR drop (%)
     - 2.74
     - 2.75
   * - Lines / branches covered (%)
     - 98.1 / 95.3
     - 98.1 / 95.3
   * - Control mutants killed (%)
     - 85
     - 85

The worst hold slack, +5.0 ps at FF, is 5.6 ps less than release 1.2's.
The flow's own estimate after its last stage read +6.0 ps.
