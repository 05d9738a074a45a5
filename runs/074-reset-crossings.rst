074 Reset crossings into the handshake images
=============================================

The crossing entry of scheme other named all three resets with no list of
registers, so it passed every crossing from them. Its reason covers
registers that a reset clears and gates that a reset opens. It does not
cover the images at the handshake ends (``held`` and ``dst_data``), which
no far reset clears and whose gates a reset shut in the take qualifier.

Each reset now has its own entry, with the registers of its domain that
have a synchronous reset and the gates that the reset opens, and the
correlator's register-file enables have an entry of their own. We ran the
crossing check alone (``signoff run ... --only crossings``) on three
netlists.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Entries
     - Result
   * - Release 1.6 layout
     - the single entry of release 1.6
     - pass, 3,432 crossings, 3,013 of them under the single entry
   * - Release 1.6 layout
     - one entry for each reset
     - fail, 6 crossings with no entry: the take qualifiers of the three
       handshakes, that is ``u_held_gate`` and ``u_data_gate`` of each
   * - Layout of the handshake mend (commit 3556245, flow at 6 threads)
     - one entry for each reset
     - no gate of a handshake is reached; 7 crossings with no entry, all
       into the new reset flops ``src_reset``, ``dst_reset`` and
       ``dst_data_reset``; no crossing of scheme other from ``trst_n``
   * - Layout of commit 28d0248 (all four mends)
     - the reset flops by name, no entry for ``trst_n``
     - fail: ``u_transmit_handshake.src_reset`` matches no crossing on this
       synthesis, and ``mrst_n`` reaches both sources' ``pending`` through
       ``pkt_in_ready``, which the port shuts by itself
   * - Same layout
     - ``u_*_handshake.*_reset`` and ``u_*_handshake.pending`` by pattern
     - pass, 10 of 10 items
   * - Layout of release 1.7 (commit a5b85b9)
     - as released
     - pass, 10 of 10 items (run 076)

Release 1.6 reports for the narrowed entries::

   fail unlisted/func: 6 crossings with no [[crossing]] entry
     from = ["trst_n"]; to = ["u_transmit_handshake.u_data_gate.u_icg.ENA"]
     from = ["mrst_n"]; to = ["u_config_handshake.u_held_gate.u_icg.ENA",
       "u_status_handshake.u_data_gate.u_icg.ENA", "u_transmit_handshake.u_held_gate.u_icg.ENA"]
     from = ["rrst_n"]; to = ["u_config_handshake.u_data_gate.u_icg.ENA",
       "u_status_handshake.u_held_gate.u_icg.ENA"]

The mend registers both resets of each handshake end on its own clock, and
the take qualifiers and gate enables take only the registered copies. The
image's clear, one edge after the reset, sets the load strobe as a take
does (run 075). ``trst_n`` has no entry of scheme other, since the check
reaches no register from it past its synchronizers, and a crossing from it
would be reported.

What the check does not see
---------------------------

The check follows each reset to its domain's registers through the gates
of the reset synchronizer's test-mode bypass, where synthesis leaves a
consensus term that the case analysis of ``test_mode`` does not hold off.
It does not follow the synchronizer's asynchronous set to its output. The
far copies of the resets, whose assertion was the reported hazard, are
therefore not visible to it, and which domains show crossings at all
depends on how synthesis maps each bypass: on the mend's layout no
crossing of scheme other starts at ``trst_n``. The far copies are covered
by the design alone: every input of a handshake end that a reset drives is
a flop of that end's clock.
