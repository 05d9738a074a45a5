075 Four faults at the ports of release 1.6
===========================================

Release 1.6 failed four cases on legal input, at ``TAPS`` = 3 and 5. Each
was mended at its cause, and each of the first three has a test in the
port bench ``fte_ports_tb`` (an extra bench of both sign-off
configurations). The fourth is a crossing fault, which simulation cannot
show: its test is the crossing check with the narrowed reset entries (run
074).

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Test
   * - A STATUS read that ends a dropped packet misses that drop
     - ``pkt_port`` counted the drop at the edge that took the read's
       header, and the response took the count from before that edge
     - ``pkt_port`` gives ``cfg_regs`` the count plus one (saturated) while a
       payload is expected
     - ``drop_count``: a write, tap request and bin read header of length 1,
       each followed by a STATUS read
   * - A LEVEL write: the last word sliced with the old A got its error
       with the new A
     - thresholds and error offsets loaded from ``level`` at the same edge
     - the offsets take A one edge later, from one gated copy of the level
     - ``level_write``: eight epochs with a LEVEL write at word 20 to 100;
       MEAN must equal M(E) with one A a word
   * - The Free step freed a slot that cancels an echo well above TH
     - V_k added a snapshot of cfull at the pass's first word, which can
       read 0 while c = -1 was applied all epoch
     - V_k counts Q_k, the sum of the applied c over the words added to
       the slot's bin (specification, model and RTL)
     - ``slot_kept``: one echo of -1 LSB, noise 0.7 LSB rms, seeds 4, 6, 7
       and 10, 14 passes; a placed slot must stay
   * - A reset's assertion reached the far end's image gate
     - the take qualifiers of ``cdc_handshake`` took the resets, whose
       assertion is asynchronous
     - each handshake end registers its resets on its own clock; the
       image's clear comes with its load strobe
     - the crossing check with one entry a reset (run 074)

Before and after
----------------

Each test was run in the simulator and in Verilator, at 0.941 and
0.888 ns, at ``TAPS`` = 3 and, on a copy of the RTL, at ``TAPS`` = 5.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.6
     - Mended RTL
   * - ``drop_count``
     - fails 3 of 3 cases: ``dropped reads 1, expected 2``
     - passes
   * - ``level_write``
     - fails 8 of 8 trials, for example MEAN 0xa27b against 0xa111, equal
       to the sum with word 211 sliced at A = 20 and its error formed with
       A = 53
     - passes
   * - ``slot_kept``
     - fails: six frees over the four seeds, for example seed 7 at pass 11
       with ``rank_cfull`` = 0, C_dec = -14, M = 992, U = 13,888 against
       TH = 1,999,872; of seeds 1 to 32, 20 freed the slot at least once
     - passes; all 32 seeds keep the slot on a patched copy
   * - crossing check, narrowed entries
     - six take-qualifier gates reported with no entry
     - no gate of a handshake reported

``slot_kept`` takes 16 to 25 s in Verilator, the other two under 2 s.

Found on the way
----------------

- The register-by-register gate proof of the canceler against release 1.3
  could not be decided once the offsets moved; the checker paired
  threshold registers across groups. The canceler keeps that case with its
  offsets read from the level as in 1.3, and a new case proves the
  canceler as it is at its outputs against 1.3 given the same change.
- With the reset flops in the handshakes, an image was cleared one edge
  after the reset ended when the reset lasted one edge, with no load
  strobe, and the canceler's level gate missed the clear. The gate
  proofs' tops allow such resets, though the specification asks for
  16 ns. The clear now sets ``dst_load`` like a take.
- The check follows resets only through the test-mode bypass gates of the
  reset synchronizers, so the far copies are not visible to it (run 074).
