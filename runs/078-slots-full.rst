078 Port bench test slots_full
==============================

A fault at the ports of release 1.7 passes every run of the sign-off's
benches: the place step's condition for replacing a slot inverted in
``rtl/place_ctrl.sv`` (fault ``replace-inverted`` in
``proofs/mutants.py``). With a free slot
found, it takes the index of the chosen side's weakest slot instead of the
lowest free one, and with every slot taken it replaces the weakest slot
only with a weaker candidate. The port bench gains ``slots_full``
(*Ubrique-FTE checks*, Port bench); the RTL, the layout and the figures of
release 1.7 are unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Result
   * - The twelve runs of ``fte_tb``, the five of ``fte_clocks_tb`` and
       ``drop_count``, ``level_write`` and ``slot_kept`` of the port bench,
       in the simulator at 941 ps
     - copy with ``replace-inverted``
     - all 20 pass
   * - ``slots_full`` in the simulator, seeds 1 to 24 (``+full_seed``)
     - RTL of release 1.7
     - all 24 pass; every pass's slots as expected up to that of epoch 10
   * - the same, seeds 1 to 24
     - copy with ``replace-inverted``
     - all 24 fail after the pass of epoch 3: the fourth echo in
       ``PSLOT[2]`` instead of ``PSLOT[0]``
   * - ``slots_full``, seeds 1 and 2
     - copy with ``replace-none``
     - both fail after the pass of epoch 8: ``LSLOT[2]`` not replaced by
       the new echo
   * - ``slots_full`` in Verilator
     - RTL
     - ``slots_full`` passes in 6.3 s at 941 ps and 5.7 s at 888 ps
   * - ``make -f tools/checks.mk check-mutant-cases``
     - RTL and copies with four faults
     - seven cases as expected, 26 s
   * - ``signoff run signoff/fte.toml --only design,bench,coverage,mutants -j 6``
     - the tree of commit 3668fdf with the test's watchdog at 4,500 ns a
       pass instead of 5,000, beside the next run
     - SIGNOFF PARTIAL, 4 groups passed; mutants 96.7% and 90.0% by the
       design's own bench, survivor 94 as before, 532 s
   * - ``signoff run signoff/fte_1125.toml --only design,bench,coverage,mutants -j 6``
     - commit f26855b, beside CI
     - SIGNOFF PARTIAL, 4 groups passed; coverage 97.3% and 94.7%, mutants
       as at 941 ps; ``slots_full`` passed its two reference runs, 565 s
   * - ``make ci`` (``.ci/run``) on a fresh clone
     - commit f26855b, ``SIGNOFF_CORES=4 THREADS=4``
     - 5 passed, 0 failed, 1,024 s; ``check-mutant-cases`` with the three
       ``slots_full`` cases as expected
   * - ``make ci`` (``.ci/run``) on a fresh clone
     - commit db81eba (comments and documents changed since f26855b)
     - 5 passed, 0 failed, 1,043 s

A first version sent echoes up to 2 LSB at ``LEVEL`` 40 with a new echo of
2.5 LSB. Its samples wrapped past 8 bits, the local coefficients did not
settle at the echoes, and six of seeds 3 to 18 failed on the RTL: at the
first placement, at the replacement or two passes after it. The echoes were scaled down to 1.5
LSB at ``LEVEL`` 32, where no sample wraps and every symbol is decided
right.

The sign-off's mutants group does not draw this fault. At the release
bars only the design's own bench counts, so the release runs of run 077
judged nothing that this change touches; they were not run again.
