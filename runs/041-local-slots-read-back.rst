041 Local slots read back, and requested applies at running clocks
==================================================================

Run 038 killed mutant 109 with the ``ltap_pair`` test, which stops RCLK to
bring two slot changes within four edges. Alongside it we asked whether the
case can happen with the clocks running, and where else the repeated apply
of 109 shows at the ports. That search found two places where the RTL as
built reads the local slots back otherwise than the specification says. The
RTL did not change.

Requested applies with the clocks running
-----------------------------------------

The repeat of 109 takes the controller's outputs of its own cycle, so it
changes nothing while the slots hold from two cycles before a requested
apply to two cycles after it. By our reading of ``place_ctrl`` and ``fte``,
the slots change with the lane on only in the cycle in which a configuration
image arrives in RCLK, or during a pass. The configuration handshake loads an
image only after the acknowledge of the one before has crossed two MCLK
flops and the new request two RCLK flops, so two images are about nine RCLK
edges apart at the specified clocks, and the case needs two within five.
No request can be raised while a pass runs, because ``LTAP`` is ignored with
``search`` at 1. This is a reading, not a proof: a bounded check of two
copies of ``fte`` (2 x 14,538 registers, a requested apply about 40 RCLK
edges after a reset) was out of reach.

As a check of that reading in simulation, ``proofs/apply_window.sv`` is
bound into ``fte`` and fails when the slots or ``lslot_load`` change within
two cycles of a requested apply. ``make apply-window`` (20 s):

.. code-block:: text

   r4: APPLY WINDOW: 56 requested applies, 0 with a slot change around them, 0 pass applies that met a request
   resets: APPLY WINDOW: 53 requested applies, 0 with a slot change around them, 0 pass applies that met a request
   apply: APPLY WINDOW: 31 requested applies, 0 with a slot change around them, 2 pass applies that met a request

In all, 179 requested applies over the twelve sign-off runs and ``apply``,
none with a change around it. With a scratch ``place_ctrl`` that compares
``LTAP`` against a cleared copy of the delays, r4 failed the monitor at all
of its 1,209 requested applies.

A search rise against a pass's apply
------------------------------------

The repeat of 109 also follows a pass's apply that meets a request not yet
seen. That happens when ``CTRL.search`` rises in exactly the cycle in which
``rx_seq`` decides the apply: the controller has emptied the slots, the
apply takes enable 0 and coefficient 0 with the select delay of the cycle
before, and clears the request. In the RTL as built nothing applies again
until the next pass, so ``LSLOT`` reads the old manual delay for an epoch.
The mutant applies once more two edges later and reads delay 100.

The testbench test ``apply`` raises search 16 times against three manual
taps (237, 611 and 350), swept over the apply word, and reads every
``LSLOT`` 64 words after it against the reading after the reset. Every
receive word is compared with the model, and the case is made so that the
decisions do not depend on the word at which the toggles take effect.

.. code-block:: text

   ERROR 2029.880 ns [apply] LSLOT[1] after the search rise of attempt 3 (word 1884, apply word 1901) reads en 0 d 611 cfull 0x000, expected en 0 d 100 cfull 0x000
   ERROR 6349.880 ns [apply] LSLOT[0] after the search rise of attempt 12 (word 6493, apply word 6509) reads en 0 d 237 cfull 0x000, expected en 0 d 100 cfull 0x000
   SUMMARY apply: 6 errors; 8233 receive words, 0 transmit words and 0 bins compared
   BENCH FAIL

.. list-table::
   :header-rows: 1

   * - Design
     - Seed
     - Attempts that met the apply
     - Verdict
   * - RTL as built
     - 1
     - 3 and 12
     - BENCH FAIL, 6 errors
   * - RTL as built
     - 2 and 3
     - 5, 12 and 14
     - BENCH FAIL, 9 errors each
   * - mutant 109 (``make check-apply-109``)
     - 1
     - none fail
     - BENCH PASS

All 8,233 receive words equal the model in every run, so the receive path
is not affected: an emptied slot adds nothing whatever its delay. The test
does not kill 109, since it fails on the design as built.

Empty slots
-----------

The specification (Placement controller) gives a freed or empty slot as
enable 0, delay 0 and coefficient 0, and ``LSLOT[k]`` shows the local slot
in force (*Ubrique-FTE interface*, Registers). No test had read an empty
slot's delay. The new test ``empty_slots`` reads every ``LSLOT`` after a
reset:

.. code-block:: text

   ERROR 49.080 ns [empty_slots] LSLOT[0] after the reset reads en 0 d 100 cfull 0x000, expected 0
   SUMMARY empty_slots: 3 errors; 0 receive words, 0 transmit words and 0 bins compared
   BENCH FAIL

With a scratch ``cfg_regs`` that reads the delay field as 0 while the
slot's enable is 0, the same test passed, so the check can pass. The same
scratch change would also make ``apply`` pass, because the stale delay
stands only in disabled slots.

Findings
--------

- ``LSLOT`` of an empty local slot reads delay 100, not 0.
- Where ``CTRL.search`` rises in the cycle of a pass's apply, the emptied
  slots read their old manual delay, with enable and coefficient 0, until
  the next pass.

Both are read-back faults of disabled slots. The canceler's output and every
decision stay as the model gives them. Correcting them changes the RTL and
so the layout, which this release keeps, so both stay as listed misses in
``signoff/pending`` (``check-empty-slots`` and ``check-apply``) and in the
README. The tests run in ``make checks``. They are not extra benches of the
sign-off, since a bench that fails on the design as built gives the coverage
and mutants groups no reference run, and the sign-off's bench of the same
build failed at attempt 3 in the same way.

Not checked
-----------

- No bounded check or proof of ``fte`` backs the reading that two slot
  changes cannot meet a requested apply with the clocks running.
- The 16-word lead of ``apply`` was measured with a scratch trace of
  ``pass_due`` that is not kept.
- The partner slots (``PSLOT``) of an empty slot were not read.
