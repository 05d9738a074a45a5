# LANE RATE
# The checks that time with the functional constraints or take the
# workload's power run at the period in LINE_PERIOD (ps), which the
# constraints read. Each rate's checks read that rate's sign-off run and
# keep their reports in a folder of the rate.
LINE_PERIOD ?= 888
export LINE_PERIOD
LINE_PERIODS := 941 888
RATE_SUFFIX_941 :=
RATE_SUFFIX_888 := _1125
ifneq ($(filter-out 941 888,$(LINE_PERIOD))$(words $(LINE_PERIOD)),1)
$(error LINE_PERIOD is '$(LINE_PERIOD)', not 941 or 888)
endif

# INPUTS
CHECK_WORK ?= build/checks
CHECK_RATE_WORK ?= $(CHECK_WORK)$(RATE_SUFFIX_$(LINE_PERIOD))
CHECK_SIGNOFF ?= build/signoff$(RATE_SUFFIX_$(LINE_PERIOD))
CHECK_NETLIST ?= build/be/eco/fte.v
CHECK_DEF ?= build/be/eco/fte.def
CHECK_SPEF ?= build/be/eco/fte.spef
CHECK_CTS_DEF ?= build/be/cts/fte.def
CHECK_SDC ?= constraints/func.sdc
CHECK_POWER_NETLIST ?= $(CHECK_NETLIST)
CHECK_DESIGN ?= design.json
CHECK_SPEF_SS ?= $(CHECK_SIGNOFF)/parasitics/SS.spef
CHECK_SPEF_FF ?= $(CHECK_SIGNOFF)/parasitics/FF.spef
CHECK_PLAN ?= build/flow/floorplan/plan.json
CHECK_GATES ?= build/flow/place/clock_gates.txt
CHECK_GATES_PLANNED ?= build/flow/place/clock_gates_planned.txt
CHECK_TRUNK_THREADS ?= 3
CHECK_BENCH_LIST ?= tb/bench.f
CHECK_XCHECK_LIST ?= tb/xcheck.f

# SIMULATOR
CHECK_THREADS ?= 2
CHECK_SIM = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
CHECK_SIM_NETLIST = $(CHECK_SIM) -nospecify -f {files} --top {top} --seed 1
CHECK_VERILATE = poppy verilate
CHECK_SEQ_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

XCHECK_SEEDS ?= 1 2 3 4
XCHECK_RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8

.PHONY: checks checks-once checks-rate check-xcheck check-slvt check-idle-power check-scan check-clock \
  check-clock-cts check-trunk check-cases check-handoff test-check-handoff check-timeout check-abstract test-check-abstract \
  check-ltap-pair check-apply check-apply-109 check-empty-slots apply-window check-scan-clock \
  check-mutant-cases check-slots-full

checks: checks-once checks-rate

# Run once: simulations and cell counts that no clock period or workload rate enters.
checks-once: check-xcheck check-slvt check-scan check-timeout check-ltap-pair check-apply check-empty-slots \
  check-scan-clock check-slots-full

checks-rate: check-idle-power check-clock check-trunk

# FOUR-STATE RESET CHECK
# Four-state runs find registers that no reset reaches. A clock gate whose
# enable is unknown passes an unknown edge, which four-state simulation
# takes as a clock, so a gate that stays shut in reset is only found from a
# random two-state start with the resets asserted at once. Several seeds are
# run because each one finds it only when the gate happens to start shut.
check-xcheck:
	@mkdir -p $(CHECK_WORK)/xcheck
	@status=0; \
	for seed in $(XCHECK_SEEDS); do \
	  log=$(CHECK_WORK)/xcheck/four_state_$$seed.log; \
	  timeout 900 $(CHECK_SIM) -f $(CHECK_XCHECK_LIST) --top fte_xcheck_tb --seed $$seed > $$log 2>&1; \
	  code=$$?; verdict=$$(tail -n 1 $$log); \
	  if [ $$code -ne 0 ] || ! echo "$$verdict" | grep -q '^XCHECK PASS'; then \
	    echo "four-state seed $$seed: FAIL (code $$code) $$verdict, see $$log"; status=1; \
	  else echo "four-state seed $$seed: $$verdict"; fi; \
	done; \
	for seed in $(XCHECK_RANDOM_SEEDS); do \
	  log=$(CHECK_WORK)/xcheck/random_start_$$seed.log; \
	  timeout 900 $(CHECK_SIM) -f $(CHECK_XCHECK_LIST) --top fte_xcheck_tb --seed $$seed \
	    --two-state=random:$$seed --two-state-module fte +power_up_ns=0 > $$log 2>&1; \
	  code=$$?; verdict=$$(tail -n 1 $$log); \
	  if [ $$code -ne 0 ] || ! echo "$$verdict" | grep -q '^XCHECK PASS'; then \
	    echo "random start $$seed: FAIL (code $$code) $$verdict, see $$log"; status=1; \
	  else echo "random start $$seed: $$verdict"; fi; \
	done; \
	exit $$status

# BIN-READ TIME-OUT
# The bench's timeout test holds RCLK for 2^20 MCLK cycles (3.4 ms), too long
# for the sign-off runs, so it runs here and its own verdict decides.
check-timeout:
	@mkdir -p $(CHECK_WORK)/timeout
	@log=$(CHECK_WORK)/timeout/bench.log; \
	timeout 900 $(CHECK_SIM) -f $(CHECK_BENCH_LIST) --top fte_tb --seed 1 +test=timeout > $$log 2>&1; \
	code=$$?; verdict=$$(tail -n 1 $$log); \
	if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	  echo "bin-read time-out: FAIL (code $$code) $$verdict, see $$log"; exit 1; \
	fi; \
	grep '^NOTE.*answered with code' $$log; \
	echo "bin-read time-out: $$verdict"

# LTAP PAIR
# Two LTAP writes reach the lane three RCLK edges apart, the second in the
# cycle after the first is applied. Every word is compared with the model.
check-ltap-pair:
	@mkdir -p $(CHECK_WORK)/ltap_pair
	@log=$(CHECK_WORK)/ltap_pair/bench.log; \
	timeout 900 $(CHECK_SIM) -f $(CHECK_BENCH_LIST) --top fte_tb --seed 1 +test=ltap_pair > $$log 2>&1; \
	code=$$?; verdict=$$(tail -n 1 $$log); \
	if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	  grep -m 4 '^ERROR' $$log; \
	  echo "LTAP pair: FAIL (code $$code) $$verdict, see $$log"; exit 1; \
	fi; \
	grep '^SUMMARY.*receive words' $$log; \
	echo "LTAP pair: $$verdict"

# APPLY AGAINST A SEARCH RISE
# bench_verdict NAME LOG FILES TEST: one bench run of a test and its verdict
define bench_verdict
log=$(2); \
timeout 900 $(CHECK_SIM) -f $(3) --top fte_tb --seed 1 +test=$(4) > $$log 2>&1; \
code=$$?; verdict=$$(grep -a '^BENCH ' $$log | tail -n 1); \
grep '^ERROR' $$log | head -6; \
if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
  echo "$(1): FAIL (code $$code) $$verdict, see $$log"; exit 1; \
fi; \
echo "$(1): $$verdict"
endef

check-apply:
	@mkdir -p $(CHECK_WORK)/apply
	@$(call bench_verdict,search rise against an apply,$(CHECK_WORK)/apply/bench.log,$(CHECK_BENCH_LIST),apply)

# The same run with a copy of rx_seq that takes a request again in the
# cycle of its own apply (mutant 109 of release 1.2, 110 of 1.3 and 104 of
# 1.4). It is expected to pass, because the repeated apply puts the emptied
# slots' delay right.
check-apply-109:
	@mkdir -p $(CHECK_WORK)/apply
	@python3 proofs/mutants.py tree request-repeat --dir $(CHECK_WORK)/apply/mutants
	@$(call bench_verdict,search rise against an apply with the repeated request,$(CHECK_WORK)/apply/request-repeat.log,$(CHECK_WORK)/apply/mutants/request-repeat/bench.f,apply)

# SCAN CLOCK IN FUNCTIONAL MODE
# r1 with sclk running and test_mode at 0: every root must keep its own
# clock, and every word is compared with the model.
CLOCKS_BENCH = tb/fte_clocks_tb.sv

check-scan-clock:
	@mkdir -p $(CHECK_WORK)/scan_clock
	@log=$(CHECK_WORK)/scan_clock/bench.log; \
	timeout 900 $(CHECK_SIM) -f $(CHECK_BENCH_LIST) $(CLOCKS_BENCH) --top fte_clocks_tb --seed 1 \
	  +test=r1 +sclk=running > $$log 2>&1; \
	code=$$?; verdict=$$(grep -a '^BENCH ' $$log | tail -n 1); \
	if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	  grep -m 4 '^ERROR' $$log; \
	  echo "scan clock in functional mode: FAIL (code $$code) $$verdict, see $$log"; exit 1; \
	fi; \
	grep '^SUMMARY.*receive words' $$log; \
	echo "scan clock in functional mode: $$verdict"

# EMPTY SLOTS
# Every local slot after a reset must read enable 0, delay 0, coefficient 0.
check-empty-slots:
	@mkdir -p $(CHECK_WORK)/empty_slots
	@$(call bench_verdict,empty slots after a reset,$(CHECK_WORK)/empty_slots/bench.log,$(CHECK_BENCH_LIST),empty_slots)

# SLOTS FULL
# The port bench's slots_full test: seven echoes for the six slots, filled
# in order, and then a stronger echo that must replace the weakest local
# slot. The slots are read after every pass and compared by enable and delay.
PORTS_BENCH = tb/fte_ports_tb.sv

check-slots-full:
	@mkdir -p $(CHECK_WORK)/slots_full
	@log=$(CHECK_WORK)/slots_full/bench.log; \
	timeout 900 $(CHECK_SIM) -f $(CHECK_BENCH_LIST) $(PORTS_BENCH) --top fte_ports_tb --seed 1 \
	  +test=slots_full > $$log 2>&1; \
	code=$$?; verdict=$$(grep -a '^BENCH ' $$log | tail -n 1); \
	if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	  grep -m 4 '^ERROR' $$log; \
	  echo "slots full: FAIL (code $$code) $$verdict, see $$log"; exit 1; \
	fi; \
	grep '^NOTE.*replaced' $$log; \
	echo "slots full: $$verdict"

# SLOTS AROUND A REQUESTED APPLY
# Every bench run with proofs/apply_window.sv bound into fte. The bench's own
# verdict is not judged here, only the window line and the exit code.
WINDOW_TESTS ?= workload r1 r2 r3 r4 r5 r6 r7 r8 resets review packets apply

apply-window:
	@mkdir -p $(CHECK_WORK)/apply_window
	@status=0; \
	for test in $(WINDOW_TESTS); do \
	  log=$(CHECK_WORK)/apply_window/$$test.log; \
	  timeout 900 $(CHECK_SIM) -f $(CHECK_BENCH_LIST) proofs/apply_window.sv --top fte_tb --seed 1 \
	    +test=$$test > $$log 2>&1; \
	  code=$$?; line=$$(grep -a '^APPLY WINDOW: [0-9]' $$log); \
	  if [ $$code -ne 0 ] || [ -z "$$line" ] || ! echo "$$line" | grep -q ' 0 with a slot change'; then \
	    echo "$$test: FAIL (code $$code) $$line, see $$log"; status=1; \
	  else echo "$$test: $$line"; fi; \
	done; \
	exit $$status

# SLVT SHARE
check-slvt:
	python3 scripts/slvt_share.py $(CHECK_NETLIST)

# IDLE POWER
# The workload runs with RCLK and TCLK at the rate's period.
check-idle-power:
	python3 scripts/idle_power.py $(CHECK_POWER_NETLIST) --verilate '$(CHECK_VERILATE)' \
	  --design $(CHECK_DESIGN) --spef '$(CHECK_SPEF)' --sdc $(CHECK_SDC) --period-ps $(LINE_PERIOD) \
	  --work $(CHECK_RATE_WORK)/idle_power

# SCAN SHIFT
check-scan:
	python3 scripts/scan_shift.py $(CHECK_NETLIST) --simulator '$(CHECK_SIM_NETLIST)' \
	  --work $(CHECK_WORK)/scan_shift

# CLOCK INSERTION AND SKEW
check-clock:
	@mkdir -p $(CHECK_RATE_WORK)
	CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$(CHECK_SDC) CHECK_SPEF=$(CHECK_SPEF) \
	  CHECK_TABLE=$(CHECK_RATE_WORK)/clock_insertion.txt \
	  timeout 1800 openroad -no_init -exit scripts/clock_insertion.tcl

check-clock-cts:
	@mkdir -p $(CHECK_RATE_WORK)
	CHECK_DEF=$(CHECK_CTS_DEF) CHECK_SDC=$(CHECK_SDC) CHECK_SPEF= \
	  CHECK_TABLE=$(CHECK_RATE_WORK)/clock_insertion_cts.txt \
	  timeout 1800 openroad -no_init -exit scripts/clock_insertion.tcl

# ROUTED CLOCK TRUNKS
# One corner a timing session: with both loaded, a gate's clock pin could
# take the slow corner's arrival at the fast one. SS gives the arrivals and
# the setup of the enables, FF their hold.
TRUNK_WORK = $(CHECK_RATE_WORK)/trunk

# trunk_session CORNER SPEF
define trunk_session
log=$(TRUNK_WORK)/$(1).log; \
CHECK_CORNER=$(1) CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$(CHECK_SDC) CHECK_SPEF=$(2) CHECK_OUT=$(TRUNK_WORK)/$(1).txt \
  timeout 1800 laypnr -threads $(CHECK_TRUNK_THREADS) -no_splash -exit scripts/trunk_report.tcl > $$log 2>&1 || \
  { code=$$?; grep -h 'TRUNK FAIL' $$log; echo "TRUNK FAIL: the $(1) session ended with code $$code, see $$log"; \
  exit 1; }
endef

check-trunk:
	@mkdir -p $(TRUNK_WORK)
	@rm -f $(TRUNK_WORK)/SS.txt $(TRUNK_WORK)/FF.txt $(CHECK_RATE_WORK)/trunk_report.txt
	@$(call trunk_session,SS,$(CHECK_SPEF_SS))
	@$(call trunk_session,FF,$(CHECK_SPEF_FF))
	python3 scripts/trunk_report.py --ss $(TRUNK_WORK)/SS.txt --ff $(TRUNK_WORK)/FF.txt --def $(CHECK_DEF) \
	  --plan $(CHECK_PLAN) --gates $(CHECK_GATES) --planned $(CHECK_GATES_PLANNED) \
	  --report $(CHECK_RATE_WORK)/trunk_report.txt

# BAD INPUTS
# Every case below must make its check fail, and the control cases must
# pass, or this target fails.
CASES = tests/cases
CASE_LOGS = $(CHECK_WORK)/cases

define expect
	@mkdir -p $(CASE_LOGS); \
	log=$(CASE_LOGS)/$(2).log; \
	if ( $(3) ) > $$log 2>&1; then result=pass; else result=fail; fi; \
	verdict=$$(grep -E 'PASS|FAIL' $$log | head -n 1); \
	[ -n "$$verdict" ] || verdict=$$(tail -n 1 $$log); \
	if [ $$result = $(1) ]; then echo "$(2): $$result as expected: $$verdict"; \
	else echo "$(2): $$result, expected $(1), see $$log"; exit 1; fi
endef

XCHECK_STUB = $(CHECK_SIM) rtl/reset_sync.sv rtl/clock_gate.sv $(1) tb/fte_xcheck_tb.sv \
  -v $(CHECK_SEQ_MODELS) --top fte_xcheck_tb --seed 1
CLOCK_CASE = CHECK_DEF=$(CASES)/clock_insertion/$(1) CHECK_SDC=$(CASES)/clock_insertion/$(2) \
  CHECK_SPEF= CHECK_TABLE=$(CASE_LOGS)/clock_$(1)_$(2).txt \
  timeout 600 openroad -no_init -exit scripts/clock_insertion.tcl
SCAN_CASE = python3 scripts/scan_shift.py $(CASES)/scan_shift/$(1) --work $(CASE_LOGS)/$(3) \
  --simulator '$(2)' --timeout 20
TRUNK_CASE = python3 scripts/trunk_report.py --ss $(CASES)/trunk_report/$(1) --ff $(CASES)/trunk_report/$(2) \
  --def $(CASES)/trunk_report/trunk.def --plan $(CASES)/trunk_report/plan.json \
  --gates $(CASES)/trunk_report/$(3) --planned $(CASES)/trunk_report/gates_planned.txt \
  --report $(CASE_LOGS)/trunk_$(4).txt
TRUNK_RUN = $(MAKE) --no-print-directory -f tools/checks.mk check-trunk CHECK_RATE_WORK=$(CASE_LOGS)/trunk_$(1) $(2)
TRUNK_INPUTS = CHECK_DEF=$(CASES)/clock_insertion/$(1) CHECK_SDC=$(CASES)/clock_insertion/small.sdc \
  CHECK_SPEF_SS=$(CASES)/trunk_report/$(2) CHECK_SPEF_FF=$(CASES)/trunk_report/small.spef
POWER_CASE = python3 scripts/idle_power.py --judge $(CASES)/idle_power/$(1)
POWER_RUN = python3 scripts/idle_power.py $(CASES)/scan_shift/two_chains.v --verilate '$(1)' \
  --work $(CASE_LOGS)/$(2) --timeout 10

# SURVIVING MUTANTS
# The two mutants that outlive the twelve sign-off runs at the release bars
# (19 and 104 of release 1.4), each in a copy of the RTL, against the test
# that kills it, and the inverted replacement condition of the place step,
# which every other bench run passes, against slots_full, with a fault that
# never replaces a slot, which only the replacement part of that test can
# show. The same tests on the unchanged RTL come first as controls.
check-mutant-cases:
	$(call expect,pass,ltap_pair_unchanged,$(MAKE) --no-print-directory -f tools/checks.mk check-ltap-pair \
	  CHECK_WORK=$(CASE_LOGS)/ltap_pair_unchanged)
	$(call expect,pass,scan_clock_unchanged,$(MAKE) --no-print-directory -f tools/checks.mk check-scan-clock \
	  CHECK_WORK=$(CASE_LOGS)/scan_clock_unchanged)
	$(call expect,pass,slots_full_unchanged,$(MAKE) --no-print-directory -f tools/checks.mk check-slots-full \
	  CHECK_WORK=$(CASE_LOGS)/slots_full_unchanged)
	@python3 proofs/mutants.py tree request-repeat rclk-mux-sclk replace-inverted replace-none --dir $(CASE_LOGS)/mutants
	$(call expect,fail,ltap_pair_request_repeat,$(MAKE) --no-print-directory -f tools/checks.mk check-ltap-pair \
	  CHECK_BENCH_LIST=$(CASE_LOGS)/mutants/request-repeat/bench.f CHECK_WORK=$(CASE_LOGS)/ltap_pair_request_repeat)
	@grep -q "ERROR .*pcs_rx_data word" $(CASE_LOGS)/ltap_pair_request_repeat.log || \
	  { echo "not reported: pcs_rx_data against the model"; exit 1; }
	$(call expect,fail,scan_clock_rclk_mux,$(MAKE) --no-print-directory -f tools/checks.mk check-scan-clock \
	  CHECK_BENCH_LIST=$(CASE_LOGS)/mutants/rclk-mux-sclk/bench.f CHECK_WORK=$(CASE_LOGS)/scan_clock_rclk_mux)
	@grep -q "ERROR .*pcs_rx_data" $(CASE_LOGS)/scan_clock_rclk_mux.log || \
	  { echo "not reported: pcs_rx_data against the model"; exit 1; }
	$(call expect,fail,slots_full_replace_inverted,$(MAKE) --no-print-directory -f tools/checks.mk check-slots-full \
	  CHECK_BENCH_LIST=$(CASE_LOGS)/mutants/replace-inverted/bench.f CHECK_WORK=$(CASE_LOGS)/slots_full_replace_inverted)
	@grep -q "ERROR .*after the pass of epoch 3 the slots read" $(CASE_LOGS)/slots_full_replace_inverted.log || \
	  { echo "not reported: the partner slot of the fourth echo"; exit 1; }
	$(call expect,fail,slots_full_replace_none,$(MAKE) --no-print-directory -f tools/checks.mk check-slots-full \
	  CHECK_BENCH_LIST=$(CASE_LOGS)/mutants/replace-none/bench.f CHECK_WORK=$(CASE_LOGS)/slots_full_replace_none)
	@grep -q "ERROR .*after the pass of epoch 8 the slots read" $(CASE_LOGS)/slots_full_replace_none.log || \
	  { echo "not reported: the replacement by the new echo"; exit 1; }

check-cases: check-mutant-cases
	$(call expect,pass,xcheck_gate_forced,$(call XCHECK_STUB,$(CASES)/xcheck/gate_forced.sv))
	$(call expect,fail,xcheck_no_reset,$(call XCHECK_STUB,$(CASES)/xcheck/no_reset.sv))
	$(call expect,fail,xcheck_gate_off,$(call XCHECK_STUB,$(CASES)/xcheck/gate_off.sv))
	$(call expect,fail,xcheck_gate_off_random,$(call XCHECK_STUB,$(CASES)/xcheck/gate_off.sv) \
	  --two-state=random:1 --two-state-module fte +power_up_ns=0)
	$(call expect,fail,xcheck_missing_file,$(call XCHECK_STUB,$(CASES)/xcheck/missing.sv))
	$(call expect,pass,slvt_within_limit,python3 scripts/slvt_share.py $(CASES)/slvt_share/within_limit.v)
	$(call expect,fail,slvt_over_limit,python3 scripts/slvt_share.py $(CASES)/slvt_share/over_limit.v)
	$(call expect,fail,slvt_empty,python3 scripts/slvt_share.py $(CASES)/slvt_share/empty.v)
	$(call expect,fail,slvt_garbled,python3 scripts/slvt_share.py $(CASES)/slvt_share/garbled.v)
	$(call expect,fail,slvt_truncated,python3 scripts/slvt_share.py $(CASES)/slvt_share/truncated.v)
	$(call expect,fail,slvt_unknown_cell,python3 scripts/slvt_share.py $(CASES)/slvt_share/unknown_cell.v)
	$(call expect,fail,slvt_missing,python3 scripts/slvt_share.py $(CASES)/slvt_share/missing.v)
	$(call expect,pass,scan_two_chains,$(call SCAN_CASE,two_chains.v,$(CHECK_SIM_NETLIST),scan_two_chains))
	$(call expect,fail,scan_broken,$(call SCAN_CASE,broken.v,$(CHECK_SIM_NETLIST),scan_broken))
	$(call expect,fail,scan_forked,$(call SCAN_CASE,forked.v,$(CHECK_SIM_NETLIST),scan_forked))
	$(call expect,fail,scan_crossed,$(call SCAN_CASE,crossed.v,$(CHECK_SIM_NETLIST),scan_crossed))
	$(call expect,fail,scan_truncated,$(call SCAN_CASE,truncated.v,$(CHECK_SIM_NETLIST),scan_truncated))
	$(call expect,fail,scan_enable_tied,$(call SCAN_CASE,scan_enable_tied.v,$(CHECK_SIM_NETLIST),scan_enable_tied))
	$(call expect,fail,scan_gate_closed,$(call SCAN_CASE,gate_closed.v,$(CHECK_SIM_NETLIST),scan_gate_closed))
	$(call expect,fail,scan_simulator_crash,$(call SCAN_CASE,two_chains.v,false {files},scan_simulator_crash))
	$(call expect,fail,scan_simulator_hang,$(call SCAN_CASE,two_chains.v,sh -c "sleep 600" {files},scan_simulator_hang))
	$(call expect,fail,scan_unread_line,$(call SCAN_CASE,two_chains.v,echo SCAN chain 0: garbled {files},scan_unread_line))
	$(call expect,pass,clock_small,$(call CLOCK_CASE,small.def,small.sdc))
	$(call expect,fail,clock_late_source,$(call CLOCK_CASE,small.def,late_source.sdc))
	$(call expect,fail,clock_no_tclk,$(call CLOCK_CASE,small.def,no_tclk.sdc))
	$(call expect,fail,clock_truncated,$(call CLOCK_CASE,truncated.def,small.sdc))
	$(call expect,fail,clock_missing,$(call CLOCK_CASE,missing.def,small.sdc))
	$(call expect,pass,trunk_as_planned,$(call TRUNK_CASE,ss.txt,ff.txt,gates.txt,as_planned))
	$(call expect,fail,trunk_gate_moved,$(call TRUNK_CASE,ss_gate_moved.txt,ff.txt,gates_moved.txt,gate_moved))
	$(call expect,fail,trunk_ff_truncated,$(call TRUNK_CASE,ss.txt,ff_truncated.txt,gates.txt,ff_truncated))
	$(call expect,fail,trunk_no_enable,$(call TRUNK_CASE,ss_no_enable.txt,ff.txt,gates.txt,no_enable))
	$(call expect,fail,trunk_missing_gates,$(call TRUNK_CASE,ss.txt,ff.txt,missing.txt,missing_gates))
	$(call expect,pass,trunk_local_gates,$(call TRUNK_CASE,ss_local.txt,ff_local.txt,gates.txt,local_gates))
	$(call expect,fail,trunk_local_setup,$(call TRUNK_CASE,ss_local_setup.txt,ff_local.txt,gates.txt,local_setup))
	$(call expect,fail,trunk_local_hold,$(call TRUNK_CASE,ss_local.txt,ff_local_hold.txt,gates.txt,local_hold))
	$(call expect,fail,trunk_local_loose,$(call TRUNK_CASE,ss_local_loose.txt,ff_local.txt,gates.txt,local_loose))
	$(call expect,fail,trunk_truncated_def,$(call TRUNK_RUN,truncated_def,$(call TRUNK_INPUTS,truncated.def,small.spef)))
	$(call expect,fail,trunk_missing_spef,$(call TRUNK_RUN,missing_spef,$(call TRUNK_INPUTS,small.def,missing.spef)))
	$(call expect,pass,power_within_limit,$(call POWER_CASE,within_limit))
	$(call expect,fail,power_over_limit,$(call POWER_CASE,over_limit))
	$(call expect,fail,power_missing_group,$(call POWER_CASE,missing_group))
	$(call expect,fail,power_low_annotation,$(call POWER_CASE,low_annotation))
	$(call expect,fail,power_bench_failed,$(call POWER_CASE,bench_failed))
	$(call expect,fail,power_missing_report,$(call POWER_CASE,missing_report))
	$(call expect,fail,power_garbled_annotation,$(call POWER_CASE,garbled_annotation))
	$(call expect,fail,power_build_crash,$(call POWER_RUN,false,power_build_crash))
	$(call expect,fail,power_build_hang,$(call POWER_RUN,sh -c "sleep 600",power_build_hang))

# HAND-OFF VIEWS
# Each corner's views are read back in a router session of its own, at a
# top that instantiates fte once, and held against the routed DEF. The
# views serve both lane rates, so they are read back at each rate, with the
# functional constraints of that rate.
CHECK_HANDOFF ?= build/handoff
CHECK_HANDOFF_DEF ?= build/be/eco/fte.def
CHECK_ROUTER = laypnr -threads $(CHECK_THREADS) -no_splash -exit
HANDOFF_CHECK = python3 scripts/check_handoff.py --def $(CHECK_HANDOFF_DEF) --router '$(CHECK_ROUTER)' \
  $(if $(PLATFORM_DIR),--platform $(PLATFORM_DIR))

check-handoff: check-abstract
	@status=0; \
	$(foreach period,$(LINE_PERIODS),$(HANDOFF_CHECK) --views $(CHECK_HANDOFF) --period $(period) \
	  --work $(CHECK_WORK)$(RATE_SUFFIX_$(period))/handoff || status=1;) \
	exit $$status

# The bad cases take the views above: a LEF without scan_en and with
# pcs_tx_data[5] on the south edge, a folder without the typical view,
# parasitics cut off after 50,000 nets, the fast view in place of the slow
# one, the model writer's own views, without the block's derate, in place
# of the slow functional and the fast shift view, and the constraints of
# 941 ps handed off as those of 888 ps, and constraints that still need
# LINE_PERIOD. They need the routed views, so they stay out of
# check-cases. The last two run at 888 ps, the others at LINE_PERIOD.
CHECK_HANDOFF_MODEL ?= build/handoff_model
HANDOFF_CASES = $(CHECK_WORK)/handoff_cases
HANDOFF_VIEWS = fte.gds fte.v $(LINE_PERIODS:%=func_%.sdc) shift.sdc common.sdc instance.sdc fte_SS.lib \
  fte_FF.lib fte_shift_SS.lib fte_shift_FF.lib
HANDOFF_CASE = $(HANDOFF_CHECK) --period $(LINE_PERIOD)

test-check-handoff:
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)/bad_lef $(HANDOFF_CASES)/no_typical
	@for view in $(HANDOFF_VIEWS) fte.spef; do \
	  ln -s $(abspath $(CHECK_HANDOFF))/$$view $(HANDOFF_CASES)/bad_lef/$$view; \
	  ln -s $(abspath $(CHECK_HANDOFF))/$$view $(HANDOFF_CASES)/no_typical/$$view; \
	done
	@ln -s $(abspath $(CHECK_HANDOFF))/fte.lef $(HANDOFF_CASES)/no_typical/fte.lef
	@mkdir -p $(HANDOFF_CASES)/short_spef
	@for view in $(HANDOFF_VIEWS) fte_TT.lib fte.lef; do \
	  ln -s $(abspath $(CHECK_HANDOFF))/$$view $(HANDOFF_CASES)/short_spef/$$view; \
	done
	awk '/^\*D_NET/ { nets++ } nets < 50000' $(CHECK_HANDOFF)/fte.spef > $(HANDOFF_CASES)/short_spef/fte.spef
	@mkdir -p $(HANDOFF_CASES)/swapped_corner
	@for view in $(filter-out fte_SS.lib,$(HANDOFF_VIEWS)) fte.lef fte.spef; do \
	  ln -s $(abspath $(CHECK_HANDOFF))/$$view $(HANDOFF_CASES)/swapped_corner/$$view; \
	done
	@ln -s $(abspath $(CHECK_HANDOFF))/fte_FF.lib $(HANDOFF_CASES)/swapped_corner/fte_SS.lib
	@mkdir -p $(HANDOFF_CASES)/underated
	@for view in $(filter-out fte_SS.lib fte_shift_FF.lib,$(HANDOFF_VIEWS)) fte.lef fte.spef; do \
	  ln -s $(abspath $(CHECK_HANDOFF))/$$view $(HANDOFF_CASES)/underated/$$view; \
	done
	@for view in fte_SS.lib fte_shift_FF.lib; do \
	  test -s $(CHECK_HANDOFF_MODEL)/$$view || { echo "no model view $(CHECK_HANDOFF_MODEL)/$$view"; exit 1; }; \
	  ln -s $(abspath $(CHECK_HANDOFF_MODEL))/$$view $(HANDOFF_CASES)/underated/$$view; \
	done
	@mkdir -p $(HANDOFF_CASES)/wrong_period $(HANDOFF_CASES)/unset_period
	@for view in $(filter-out func_888.sdc,$(HANDOFF_VIEWS)) fte.lef fte.spef; do \
	  ln -s $(abspath $(CHECK_HANDOFF))/$$view $(HANDOFF_CASES)/wrong_period/$$view; \
	  ln -s $(abspath $(CHECK_HANDOFF))/$$view $(HANDOFF_CASES)/unset_period/$$view; \
	done
	@ln -s $(abspath $(CHECK_HANDOFF))/func_941.sdc $(HANDOFF_CASES)/wrong_period/func_888.sdc
	@ln -s $(abspath constraints/func.sdc) $(HANDOFF_CASES)/unset_period/func_888.sdc
	python3 $(CASES)/handoff/bad_lef.py $(CHECK_HANDOFF)/fte.lef $(HANDOFF_CASES)/bad_lef/fte.lef
	$(call expect,fail,handoff_bad_lef,$(HANDOFF_CASE) --views $(HANDOFF_CASES)/bad_lef --corners SS \
	  --shift-corners --no-block-timing --work $(HANDOFF_CASES)/bad_lef_work)
	@for fault in "DEF pin scan_en is missing from the LEF" "pcs_tx_data\[5\] is on side \['south'\]" \
	  "Liberty pin scan_en has no LEF pin"; do \
	  grep -q "$$fault" $(CASE_LOGS)/handoff_bad_lef.log || { echo "not reported: $$fault"; exit 1; }; \
	done
	$(call expect,fail,handoff_no_typical,$(HANDOFF_CASE) --views $(HANDOFF_CASES)/no_typical \
	  --no-block-timing --work $(HANDOFF_CASES)/no_typical_work)
	@grep -q "fte_TT.lib is missing" $(CASE_LOGS)/handoff_no_typical.log || { echo "not reported: fte_TT.lib"; exit 1; }
	$(call expect,fail,handoff_short_spef,$(HANDOFF_CASE) --views $(HANDOFF_CASES)/short_spef --corners TT --shift-corners \
	  --work $(HANDOFF_CASES)/short_spef_work)
	@grep -q "drivers with loads but no parasitics" $(CASE_LOGS)/handoff_short_spef.log || \
	  { echo "not reported: drivers without parasitics"; exit 1; }
	$(call expect,fail,handoff_swapped_corner,$(HANDOFF_CASE) --views $(HANDOFF_CASES)/swapped_corner \
	  --corners SS --shift-corners --work $(HANDOFF_CASES)/swapped_corner_work)
	@grep -q "serdes_rx_data\[0\] max slack is .* through the view" $(CASE_LOGS)/handoff_swapped_corner.log || \
	  { echo "not reported: serdes_rx_data[0] against the block"; exit 1; }
	$(call expect,fail,handoff_underated,$(HANDOFF_CASE) --views $(HANDOFF_CASES)/underated \
	  --corners SS --shift-corners FF --work $(HANDOFF_CASES)/underated_work)
	@for fault in "func_SS: serdes_tx_data\[0\] max slack is .* through the view" \
	  "func_SS: the view holds an arc from mrst_n to pkt_in_ready" \
	  "shift_FF: scan_out\[0\] max slack is .* through the view" \
	  "shift_FF: sclk insertion differs between the view and the block"; do \
	  grep -q "$$fault" $(CASE_LOGS)/handoff_underated.log || { echo "not reported: $$fault"; exit 1; }; \
	done
	$(call expect,fail,handoff_wrong_period,$(HANDOFF_CHECK) --period 888 --views $(HANDOFF_CASES)/wrong_period \
	  --corners SS --shift-corners --work $(HANDOFF_CASES)/wrong_period_work)
	@grep -q "func_SS: serdes_rx_data\[0\] max slack is .* through the view" $(CASE_LOGS)/handoff_wrong_period.log || \
	  { echo "not reported: serdes_rx_data[0] at 941 ps in the block"; exit 1; }
	$(call expect,fail,handoff_unset_period,$(HANDOFF_CHECK) --period 888 --views $(HANDOFF_CASES)/unset_period \
	  --corners SS --shift-corners --work $(HANDOFF_CASES)/unset_period_work)
	@grep -q "LINE_PERIOD must be 941 or 888" $(HANDOFF_CASES)/unset_period_work/block_func_SS.log || \
	  { echo "not reported: constraints that need LINE_PERIOD"; exit 1; }

# ABSTRACT AT A TOP THAT ROUTES OVER IT
# The free M8 and M9 tracks over the block are counted in bands of at least
# 16, and the LEF is placed once at a top whose chip bus of 32 nets crosses
# the block west to east on the M8 bands, whose other nets cross on M9 and
# whose grid joins the block's supply pins; the router must route them with
# no marker. The bad cases are the LEF that obstructs the whole outline, as
# release 1.0 had it, the LEF with its M7 obstruction taken out, one whose
# M8 straps leave gaps of 10 or 11 tracks only, and a missing LEF. The
# control case keeps the M8 straps of the LEF only over y 0.5 to 10 and
# 56 to 76 um.
ABSTRACT_CHECK = python3 scripts/check_abstract.py --def $(CHECK_HANDOFF_DEF) --router '$(CHECK_ROUTER)' \
  $(if $(PLATFORM_DIR),--platform $(PLATFORM_DIR))
ABSTRACT_CASES = $(CHECK_WORK)/abstract_cases

check-abstract:
	$(ABSTRACT_CHECK) --lef $(CHECK_HANDOFF)/fte.lef --work $(CHECK_WORK)/abstract

test-check-abstract:
	@rm -rf $(ABSTRACT_CASES) && mkdir -p $(ABSTRACT_CASES)
	python3 $(CASES)/abstract/drop_obstruction.py $(CHECK_HANDOFF)/fte.lef M7 $(ABSTRACT_CASES)/no_m7.lef
	python3 $(CASES)/abstract/m8_straps.py $(CHECK_HANDOFF)/fte.lef $(ABSTRACT_CASES)/narrow_gaps.lef pitch 4.46 1.9 1.6
	python3 $(CASES)/abstract/m8_straps.py $(CHECK_HANDOFF)/fte.lef $(ABSTRACT_CASES)/band_plan.lef keep 0.5:10 56:76
	$(call expect,pass,abstract_band_plan,$(ABSTRACT_CHECK) --lef $(ABSTRACT_CASES)/band_plan.lef \
	  --work $(ABSTRACT_CASES)/band_plan)
	$(call expect,fail,abstract_whole_outline,$(ABSTRACT_CHECK) --lef $(CHECK_HANDOFF)/fte_occupied.lef \
	  --work $(ABSTRACT_CASES)/whole_outline)
	@for fault in "OBS on M8 over" "OBS on M9 over" "M8 has 0 free tracks in bands of at least 16" \
	  "M9 has 0 free tracks in bands of at least 16"; do \
	  grep -q "$$fault" $(CASE_LOGS)/abstract_whole_outline.log || { echo "not reported: $$fault"; exit 1; }; \
	done
	$(call expect,fail,abstract_no_m7,$(ABSTRACT_CHECK) --lef $(ABSTRACT_CASES)/no_m7.lef --work $(ABSTRACT_CASES)/no_m7)
	@for fault in "M7 is not obstructed over the outline" "runs on \['M7'\] over the block"; do \
	  grep -q "$$fault" $(CASE_LOGS)/abstract_no_m7.log || { echo "not reported: $$fault"; exit 1; }; \
	done
	$(call expect,fail,abstract_narrow_gaps,$(ABSTRACT_CHECK) --lef $(ABSTRACT_CASES)/narrow_gaps.lef \
	  --work $(ABSTRACT_CASES)/narrow_gaps)
	@for fault in "M8 has 0 free tracks in bands of at least 16" "the M8 bands take 0 of the 32 nets"; do \
	  grep -q "$$fault" $(CASE_LOGS)/abstract_narrow_gaps.log || { echo "not reported: $$fault"; exit 1; }; \
	done
	@grep -q "narrow, not counted" $(CASE_LOGS)/abstract_narrow_gaps.log || { echo "not reported: narrow bands"; exit 1; }
	$(call expect,fail,abstract_missing,$(ABSTRACT_CHECK) --lef $(ABSTRACT_CASES)/missing.lef \
	  --work $(ABSTRACT_CASES)/missing)
	@grep -q "missing.lef is missing" $(CASE_LOGS)/abstract_missing.log || { echo "not reported: missing LEF"; exit 1; }
