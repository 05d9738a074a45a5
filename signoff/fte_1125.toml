include = "signoff/fte_1125.limits.toml"
design = "design.json"
patience = 4

[vars]
synth = "build/flow/synth/fte.v"
layout = "build/be/eco"

[files]
synth = "$synth"
def = "$layout/fte.def"
gds = "$layout/fte.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { LINE_PERIOD = "888" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# GRADE GOAL
# Power at the 1.125 GHz grade's workload: release 1.5's 135.10 mW with the
# register files' fixed 19.2 mW held and the rest scaled by 1125/1062.5 gives
# 141.9 mW, and 2% is allowed for what the faster closure adds (Backend,
# "The 1.125 GHz grade").
[[goal]]
figure = "power_mw"
max = 145.0

# POWER
[power]
# The bench runs RCLK at the design's first period unless told, so the
# workload names the grade's own.
workload = "test=workload +period_ns=0.888"
from_ns = "search_start_ns"
to_ns = "idle_end_ns"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rrst_n"]
to = ["u_rrst_sync.u_stage1", "u_rrst_sync.u_stage2", "u_rrst_mclk_sync.u_stage1", "u_rrst_mclk_sync.u_stage2"]
modes = ["func"]
reason = "the receive reset is released through a two-flop synchronizer in RCLK and in MCLK, for the far end of the handshakes"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_trst_sync.u_stage1", "u_trst_sync.u_stage2", "u_trst_mclk_sync.u_stage1", "u_trst_mclk_sync.u_stage2"]
modes = ["func"]
reason = "the transmit reset is released through a two-flop synchronizer in TCLK and in MCLK"

[[crossing]]
scheme = "reset"
from = ["mrst_n"]
to = ["u_mrst_sync.u_stage1", "u_mrst_sync.u_stage2", "u_mrst_rclk_sync.u_stage1", "u_mrst_rclk_sync.u_stage2", "u_mrst_tclk_sync.u_stage1", "u_mrst_tclk_sync.u_stage2"]
modes = ["func"]
reason = "the packet-side reset is released through a two-flop synchronizer in MCLK, and in RCLK and TCLK for the far ends"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_handshake.request", "u_config_handshake.acknowledge", "u_transmit_handshake.request", "u_transmit_handshake.acknowledge", "u_status_handshake.request", "u_status_handshake.acknowledge", "u_transmit_handshake.dst_data[51]"]
reason = "toggle request and acknowledge of each handshake, and the transmit-enabled flag, each taken by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_handshake.held", "u_transmit_handshake.held", "u_status_handshake.held"]
to = ["u_config_handshake.dst_data", "u_transmit_handshake.dst_data", "u_status_handshake.dst_data"]
reason = "held images, taken only after the synchronized toggle request shows that they have stopped changing"

# The check reaches a reset's registers around its synchronizer, through
# the gates of the test-mode bypass, and not through the synchronizer's
# asynchronous set, so each entry lists what that path reaches in the final
# netlist. On this layout no register is reached that way from trst_n, and a
# crossing from it would be reported.
[[crossing]]
scheme = "other"
from = ["rrst_n"]
to = ["u_rx_canceler.*", "u_rx_history.*", "u_rx_seq.*", "u_place_ctrl.*", "g_rx_tap*", "lane_drain",
      "level_pending", "loop_gate_enable", "corr_west_gate_enable", "corr_east_gate_enable", "control_gate_enable",
      "u_*_handshake.*_reset"]
modes = ["func"]
reason = "RCLK registers with a synchronous reset from the RCLK reset synchronizer, the gates that the reset opens, and the flops through which the handshake ends take their resets; the synchronizer's last stage is set from the port, so the assertion reaches them at their next edge, and the release comes two RCLK edges after the port rises; a gate's latch takes the enable only while the clock is low, and the reset is held for two edges at least"

[[crossing]]
scheme = "other"
from = ["mrst_n"]
to = ["u_cfg_regs.*", "u_pkt_port.*", "u_*_handshake.*_reset", "u_*_handshake.pending"]
modes = ["func"]
reason = "MCLK registers with a synchronous reset from the MCLK reset synchronizer, the gates that the reset opens, the flops through which the handshake ends take their resets, and the sources' pending flags, which a write sets and the registered reset sets one edge later; the port itself shuts pkt_in_ready, so a write in the cycle of the assertion may or may not be taken, which leaves the same states as a write just before or after it; the synchronizer's last stage is set from the port, so the assertion reaches them at their next edge, and the release comes two MCLK edges after the port rises; a gate's latch takes the enable only while the clock is low, and the reset is held for two edges at least"

[[crossing]]
scheme = "other"
from = ["rrst_n"]
to = ["g_bank*.u_corr_bank.u_bins.u_macro.ren_in", "g_bank*.u_corr_bank.u_bins.u_macro.wen_in"]
modes = ["func"]
reason = "the RCLK reset shuts the read and write enables of the correlator's register files; a word that the assertion corrupts is written again in the clearing sweep of the first epoch after the release, before any read of it is ranked or answered"

# EXTRA BENCH
# Tests of the testbench beyond its twelve runs, through a top that leaves
# the testbench as it is and only moves clocks that a test does not use. One
# entry is one build for the mutants and coverage groups. A mutant runs the
# list in order until one fails, so the long time-out run comes last.
#
# - r1 with sclk running in functional mode: each root keeps its own clock.
# - The LTAP pair: two LTAP writes that reach the lane three RCLK edges apart.
# - The slot read-back tests: an empty slot reads 0, after a reset and after
#   a search rise in the cycle of a pass apply.
# - The bin-read time-out: 2^20 MCLK cycles with RCLK held, too long for gate
#   simulation to repeat. RCLK and TCLK tick at 400 ns while RCLK is held,
#   since neither is used then, which takes the run from 17 s to 4 s.
[[extra_bench]]
top = "fte_clocks_tb"
files = ["tb/fte_tb_pkg.sv", "tb/fte_tb.sv", "tb/fte_clocks_tb.sv"]
plusargs = ["+test=r1 +sclk=running", "+test=ltap_pair", "+test=empty_slots", "+test=apply",
            "+test=timeout +held=slow"]

# The port bench drives fte without the testbench, from generators of its
# own, so that every simulator sends the same samples for a seed.
#
# - drop_count: a STATUS read taken in the cycle after a header that lost its
#   payload, for a write, a tap request and a bin read, counts that drop.
# - level_write: MEAN of an epoch in which LEVEL was written equals M(E) with
#   one A for each word, in eight epochs.
# - slots_full: seven echoes fill the six slots in order, strongest first,
#   local side before partner side, and the weakest is never placed; an
#   echo stronger than the weakest local slot's then replaces that slot, and
#   nothing else changes. Two seeds, about 6 s.
# - slot_kept: a slot placed on an echo of -1 LSB stays placed for 14 passes,
#   for four seeds whose coefficient reads near 0 at the start of some pass.
#   It takes about 20 s, so it comes last.
[[extra_bench]]
top = "fte_ports_tb"
files = ["tb/fte_ports_tb.sv"]
plusargs = ["+test=drop_count", "+test=level_write", "+test=slots_full", "+test=slot_kept"]
