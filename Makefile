include tools/tools.mk tools/equiv.mk
.DEFAULT_GOAL := all

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS
export FLOW_DIR := flow
export PLAN_DIR := build/flow/floorplan

# LANE RATE
# The word period in ps that the constraints read (Specification, "Lane
# rates"). One layout serves both rates and is built against the faster
# one; sign-off's configurations set it for each rate on their own.
export LINE_PERIOD ?= 888
# Synthesis aims at the slower rate: at 888 ps it built 103 um2 more logic
# that the layout kept (run 069), and the layout's repair closes 888 ps.
SYNTH_LINE_PERIOD ?= 941

LINE_PERIODS := 941 888

BUILD := build/flow
REPORTS := $(BUILD)/reports

# CLOCK TREE, ROUTING AND GDS
include flow/backend.mk
RTL := rtl/fte_pkg.sv $(filter-out rtl/fte_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/common.sdc constraints/func.sdc constraints/shift.sdc
PLACE_DENSITY := 0.60

# Top-level units, counted apart in a second synthesis that keeps them.
UNIT_MODULES := rx_front rx_history rx_tap_select rx_canceler rx_seq corr_shift corr_bank \
  place_ctrl tx_front tx_history tx_tap_select tx_fir pkt_port cfg_regs cdc_handshake
export UNIT_MODULES

.PHONY: gate-proofs all synth synth-units floorplan scan place netlist timing groute ir equiv early \
  check-floorplan test-check-floorplan check-constraints check-supply test-flow-checks picture \
  ci ci-model ci-signoff ci-flow ci-checks cts route final gds signoff clean mutant-proofs ir-layers FORCE

all: groute

# STAGE INPUTS
# Each stage keeps a hash of its inputs beside its output and runs again
# only when that hash changes. File dates play no part, so a build folder
# that outlives a checkout is reused as long as the contents agree.
define stage_hash
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^) | cut -c1-64; echo '$(TOOL_VERSIONS) $(LINE_PERIOD) $(1)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth: $(BUILD)/synth/fte.v

$(BUILD)/synth/inputs.sha256: $(RTL) $(SDC) $(SYNTH_SCRIPT) FORCE
	$(call stage_hash,$(SYNTH_LINE_PERIOD))

$(BUILD)/synth/fte.v: $(BUILD)/synth/inputs.sha256
	LINE_PERIOD=$(SYNTH_LINE_PERIOD) $(call synth_run,$(@D),constraints/func.sdc,flat)
	@grep -h "^cells\|^registers\|^area" $(@D)/synth_results.txt
	@sed -n 's/.*parameter int TAPS = \([0-9]*\).*/TAPS \1/p' rtl/fte_pkg.sv

synth-units: $(BUILD)/units/synth_cells_units.txt

$(BUILD)/units/synth_cells_units.txt: $(BUILD)/synth/inputs.sha256
	@mkdir -p $(@D)
	$(call synth_run,$(@D),constraints/func.sdc,units)
	@mkdir -p $(REPORTS)
	python3 flow/unit_cells.py $@ $(@D)/fte_units.v > $(REPORTS)/unit_cells.txt
	@cat $(REPORTS)/unit_cells.txt

# FLOORPLAN
floorplan: $(BUILD)/floorplan/floorplan.odb

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/fte.v flow/floorplan.py flow/common.tcl \
    flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/cell_report.tcl FORCE
	$(call stage_hash)

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha256
	python3 flow/floorplan.py --cells $(BUILD)/synth/synth_cells_flat.txt --netlist $(BUILD)/synth/fte.v \
	  --tcl $(@D)/plan.tcl --json $(@D)/plan.json
	NETLIST=$(BUILD)/synth/fte.v OUT_DIR=$(@D) $(call pnr_run,flow/floorplan.tcl,$(@D)/floorplan.log)

# SCAN SWAP
scan: $(BUILD)/scan/scan.odb

$(BUILD)/scan/inputs.sha256: $(BUILD)/floorplan/floorplan.odb flow/scan_swap.tcl flow/cell_report.tcl FORCE
	$(call stage_hash)

$(BUILD)/scan/scan.odb: $(BUILD)/scan/inputs.sha256
	IN_DIR=$(BUILD)/floorplan OUT_DIR=$(@D) $(call pnr_run,flow/scan_swap.tcl,$(@D)/scan.log)
	@cat $(@D)/scan_swap.txt | head -2

# GLOBAL PLACEMENT
place: $(BUILD)/place/placed.odb

$(BUILD)/place/inputs.sha256: $(BUILD)/scan/scan.odb constraints/func.sdc constraints/common.sdc \
    flow/place.tcl flow/clock_gates.tcl flow/scan_stitch.tcl flow/cell_report.tcl FORCE
	$(call stage_hash,$(PLACE_DENSITY))

$(BUILD)/place/placed.odb: $(BUILD)/place/inputs.sha256
	IN_DIR=$(BUILD)/scan OUT_DIR=$(@D) SDC=constraints/func.sdc PLACE_DENSITY=$(PLACE_DENSITY) \
	  $(call pnr_run,flow/place.tcl,$(@D)/place.log)
	@cat $(@D)/clock_gates.txt $(@D)/scan_chains.txt

# PLACED NETLIST
netlist: $(BUILD)/netlist/placed.v

$(BUILD)/netlist/inputs.sha256: $(BUILD)/place/placed.odb flow/write_netlist.tcl FORCE
	$(call stage_hash)

$(BUILD)/netlist/placed.v: $(BUILD)/netlist/inputs.sha256
	IN_DIR=$(BUILD)/place OUT_DIR=$(@D) $(call pnr_run,flow/write_netlist.tcl,$(@D)/write_netlist.log)

# PLACED TIMING
timing: $(REPORTS)/placed_summary.txt

$(BUILD)/timing/inputs.sha256: $(BUILD)/place/placed.odb constraints/func.sdc constraints/common.sdc \
    flow/report_place.tcl FORCE
	$(call stage_hash)

$(REPORTS)/placed_summary.txt: $(BUILD)/timing/inputs.sha256
	@mkdir -p $(REPORTS)
	IN_DIR=$(BUILD)/place OUT_DIR=$(REPORTS) SDC=constraints/func.sdc \
	  $(call pnr_run,flow/report_place.tcl,$(BUILD)/timing/timing.log)
	@cat $@

# GLOBAL ROUTE
groute: $(REPORTS)/groute_summary.txt

$(BUILD)/groute/inputs.sha256: $(BUILD)/place/placed.odb flow/groute.tcl flow/cut_usage.py FORCE
	$(call stage_hash)

$(REPORTS)/groute_summary.txt: $(BUILD)/groute/inputs.sha256 $(REPORTS)/placed_summary.txt
	IN_DIR=$(BUILD)/place OUT_DIR=$(BUILD)/groute SDC=constraints/func.sdc \
	  $(call pnr_run,flow/groute.tcl,$(BUILD)/groute/groute.log)
	python3 flow/cut_usage.py --plan $(PLAN_DIR)/plan.json --guides $(BUILD)/groute/route.guide \
	  --tracks $(BUILD)/groute/cut_tracks.txt --log $(BUILD)/groute/groute.log > $@
	@cat $@

# STATIC DROP ESTIMATE
ir: $(REPORTS)/ir_VDD.txt

$(BUILD)/ir/inputs.sha256: $(BUILD)/place/placed.odb flow/ir_check.tcl FORCE
	$(call stage_hash)

$(REPORTS)/ir_VDD.txt: $(BUILD)/ir/inputs.sha256
	@mkdir -p $(REPORTS)
	IN_DIR=$(BUILD)/place OUT_DIR=$(REPORTS) SDC=constraints/func.sdc CORNER=TT \
	  $(call pnr_run,flow/ir_check.tcl,$(BUILD)/ir/ir.log)
	@grep -h "Net\|Total power\|IR drop\|Percentage" $(REPORTS)/ir_VDD.txt $(REPORTS)/ir_VSS.txt

# EQUIVALENCE
# The placed netlist, scan chains stitched, against the RTL. The scan outputs
# are tied off in the RTL, so they are taken off both sides.
equiv: $(BUILD)/equiv/proved.txt

$(BUILD)/equiv/inputs.sha256: $(RTL) $(BUILD)/synth/fte.v $(BUILD)/netlist/placed.v \
    scripts/drop_outputs.py tools/equiv.mk FORCE
	$(call stage_hash,$(EQUIV_VERSION) $(EQUIV_WALL))

$(BUILD)/equiv/proved.txt: $(BUILD)/equiv/inputs.sha256
	@rm -f $@
	$(call equiv_reference,$(@D)/ref.v,$(@D)/reference.log)
	python3 scripts/drop_outputs.py $(BUILD)/netlist/placed.v $(@D)/net.v --top fte --port scan_out
	$(call equiv_run)
	@$(call equiv_verdict,$@)

# GATE PROOFS
# Every unit whose RTL changed for power stores at each edge what the same
# unit of release 1.3 stored, or its complement where the unit lists the
# register as stored inverted, and each bad copy must differ. Units behind
# new gates that their sources' strobes open are proved with the gates held
# open against release 1.3 by the equivalence checker. The rest of their
# proof is the property checker's (GATE_PROPERTIES), inside proof tops that
# build the strobes as fte does: from reset, each gated register equals its
# load while its gate is shut (_gates), each gate opens whenever a source
# of its registers has changed (_strobes), and with the first claim the
# RTL with those gates held open loads the same value into every register
# (_open). The equivalence checker could not decide the first and last of
# these (run 060). The canceler's offsets follow its thresholds one edge
# later than in release 1.3, and rx_canceler_offsets proves that change at
# the outputs, since register pairing found no answer for it. The target
# took 673 s at THREADS=3 in run 061, against about 600 s, of which the
# checker's place_ctrl and its bad copy took 402 to 497 s over two runs.
GATE_UNITS := cdc_handshake rx_tap_select rx_canceler rx_canceler_offsets place_ctrl rx_history tx_history \
  tx_tap_set
GATE_PROPERTIES := rx_canceler_gates rx_canceler_strobes rx_canceler_open \
  tx_tap_set_gates tx_tap_set_strobes tx_tap_set_open
GATE_TOPS := proofs/rx_canceler_level.sv proofs/tx_tap_set.sv
GATE_PATCHES := proofs/coefficient_sums.patch proofs/handshake_resets.patch
GATE_PROPERTY_TOPS := proofs/rx_canceler_gates.sv proofs/tx_tap_set_gates.sv proofs/clock_gate_latch.sv
GATE_DIR := build/gate-proofs
GATE_PROPERTY_CASES := $(GATE_PROPERTIES) $(GATE_PROPERTIES:%=%-bad)

# The property cases run beside the equivalence checker, which takes
# GATE_THREADS cores, one at a time by default so that both take 4 cores.
# The property side then lowers the two transmit candidates (57 s each in
# run 061), which the checker takes last.
GATE_PROPERTY_JOBS ?= 1
GATE_LOWERED_AHEAD := tx_tap_set tx_tap_set-bad
GATE_CASES := $(filter-out $(GATE_LOWERED_AHEAD),$(GATE_UNITS) $(GATE_UNITS:%=%-bad)) $(GATE_LOWERED_AHEAD)

gate-proofs:
	@status=0; mkdir -p $(GATE_DIR); \
	  $(MAKE) --no-print-directory -j1 $(GATE_CASES:%=$(GATE_DIR)/%/status) & equiv=$$!; \
	  $(MAKE) --no-print-directory -j$(GATE_PROPERTY_JOBS) $(GATE_PROPERTY_CASES:%=$(GATE_DIR)/%/status) || status=1; \
	  $(MAKE) --no-print-directory -j1 $(GATE_LOWERED_AHEAD:%=$(GATE_DIR)/%/prepared) || status=1; \
	  wait $$equiv || status=1; \
	  python3 proofs/gate_proofs.py verdict $(GATE_CASES) $(GATE_PROPERTY_CASES) --dir $(GATE_DIR) || status=1; \
	  exit $$status

# Both sides may reach the same case, so its preparation holds a lock.
.SECONDARY: $(GATE_CASES:%=$(GATE_DIR)/%/prepared)

$(GATE_DIR)/%/prepared: $(RTL) $(GATE_TOPS) $(GATE_PATCHES) proofs/gate_proofs.py scripts/unit_reference.py
	mkdir -p $(GATE_DIR) && flock $(GATE_DIR)/.$*.lock sh -c '[ -f $@ ] && [ -z "$$(find $^ -newer $@)" ] || { \
	  python3 proofs/gate_proofs.py prepare $(patsubst %-bad,%,$*) $(if $(filter %-bad,$*),--bad) --dir $(GATE_DIR) && \
	  touch $@; }'

$(GATE_DIR)/%/status: $(GATE_DIR)/%/prepared tools/equiv.mk
	$(call gate_reference,$(@D))
	@$(call gate_equiv,$(@D))

# A property case keeps 0 when every claim is proved, 1 when one fails, 124
# when it outlives its limit (wall.txt) and 2 for anything else.
$(GATE_PROPERTY_CASES:%=$(GATE_DIR)/%/status): $(GATE_DIR)/%/status: $(RTL) $(GATE_TOPS) $(GATE_PROPERTY_TOPS) \
  proofs/gate_proofs.py
	python3 proofs/gate_proofs.py prepare-property $(patsubst %-bad,%,$*) $(if $(filter %-bad,$*),--bad) \
	  --dir $(GATE_DIR)
	@start=$$(date +%s); code=0; \
	  (cd $(@D) && timeout $$(cat wall.txt) sby -f proof.sby) > $(@D)/proof.log 2>&1 || code=$$?; \
	  echo $$(( $$(date +%s) - start )) > $(@D)/seconds; \
	  if [ $$code -eq 124 ]; then echo 124; \
	  else case "$$(cut -d' ' -f1 $(@D)/proof/status 2>/dev/null)" in PASS) echo 0 ;; FAIL) echo 1 ;; *) echo 2 ;; esac; \
	  fi > $@; \
	  echo "$*: $$(sed -n 's/^.*summary: //p' $(@D)/proof.log | grep -v Elapsed | head -2 | tr '\n' ' ')"

# MUTANT PROOFS
# The faults that the sign-off's mutants group left alive in the canceler
# and the sequencer at release 1.3, each against its own unit from reset,
# with the unchanged units and a fault that the bench catches as controls.
# Release 1.4 draws none of the canceler's faults, and active-2 and active-4
# get no answer on its gated canceler (run 057). The induction cases take
# the gated canceler to the property checker, which finds offset-kept's
# difference and gets no answer on active-2 and active-4 either (run 061).
# The property cases prove that the sign-off's survivor 94 of release 1.7
# changes no estimate that a ranking pass reads, with a bad case that must
# fail (run 077).
# Cases are named by fault (proofs/mutants.py). The verdict fails on any case that ends
# otherwise than expected, and on one left without an answer.
MUTANT_CASES := canceler-unchanged seq-unchanged offset-kept active-2 active-4 request-repeat threshold-kept \
  offset-kept-open offset-kept-settled-open threshold-kept-settled-open request-repeat-open \
  offset-kept-settled-frames offset-kept-settled-once-frames threshold-kept-settled-once-frames \
  active-2-induction-open active-4-induction-open offset-kept-induction-open \
  refill-sums-property refill-sums-bad-property
MUTANT_DIR := build/mutant-proofs
MUTANT_OPEN_WALL ?= 900
MUTANT_INPUTS := rtl/fte_pkg.sv rtl/clock_gate.sv rtl/rx_canceler.sv rtl/rx_seq.sv proofs/mutants.py \
  proofs/rx_canceler_seen.sv proofs/clock_gate_cell.sv proofs/clock_gate_latch.sv proofs/rx_sums_refill.sv

mutant-proofs: $(MUTANT_CASES:%=$(MUTANT_DIR)/%/status)
	python3 proofs/mutants.py verdict $(MUTANT_CASES) --dir $(MUTANT_DIR)

$(MUTANT_DIR)/%/status: $(MUTANT_INPUTS) tools/equiv.mk
	python3 proofs/mutants.py prepare $* --dir $(MUTANT_DIR)
	$(call mutant_reference,$(@D))
	@$(call mutant_equiv,$(@D))

# The open-tool miters keep their status as 0 for a pass, 1 for a failed
# assertion and 2 for anything else, a time-out included.
$(MUTANT_DIR)/%-open/status: $(MUTANT_INPUTS)
	python3 proofs/mutants.py prepare $*-open --dir $(MUTANT_DIR)
	@start=$$(date +%s); \
	  (cd $(@D)/open && timeout $(MUTANT_OPEN_WALL) sby -f proof.sby) > $(@D)/open.log 2>&1 || true; \
	  echo $$(( $$(date +%s) - start )) > $(@D)/seconds; \
	  case "$$(cat $(@D)/open/proof/status 2>/dev/null | cut -d' ' -f1)" in \
	    PASS) echo 0 ;; FAIL) echo 1 ;; *) echo 2 ;; esac > $@; \
	  echo "$*-open: $$(tail -1 $(@D)/open.log)"

# The property cases keep 0 when the claim is proved, 1 when it fails and 2
# for anything else, a time-out included.
$(MUTANT_DIR)/%-property/status: $(MUTANT_INPUTS)
	python3 proofs/mutants.py prepare $*-property --dir $(MUTANT_DIR)
	@start=$$(date +%s); \
	  (cd $(@D) && timeout $(MUTANT_OPEN_WALL) sby -f proof.sby) > $(@D)/proof.log 2>&1 || true; \
	  echo $$(( $$(date +%s) - start )) > $(@D)/seconds; \
	  case "$$(cat $(@D)/proof/status 2>/dev/null | cut -d' ' -f1)" in \
	    PASS) echo 0 ;; FAIL) echo 1 ;; *) echo 2 ;; esac > $@; \
	  echo "$*-property: $$(tail -1 $(@D)/proof.log)"

# The unrolled cases run the same miter through Yosys and ABC and keep 0 for
# no difference in their cycles, 1 for one found and 2 for anything else.
$(MUTANT_DIR)/%-frames/status: $(MUTANT_INPUTS)
	python3 proofs/mutants.py prepare $*-frames --dir $(MUTANT_DIR)
	@start=$$(date +%s); \
	  (cd $(@D)/open && timeout $(MUTANT_OPEN_WALL) yosys -q -l model.log -s proof.ys && \
	    TMPDIR=/tmp timeout $(MUTANT_OPEN_WALL) yosys-abc -f proof.abc) > $(@D)/open.log 2>&1 || true; \
	  echo $$(( $$(date +%s) - start )) > $(@D)/seconds; \
	  if grep -q '^UNSATISFIABLE' $(@D)/open.log; then echo 0; \
	  elif grep -q '^SATISFIABLE' $(@D)/open.log; then echo 1; else echo 2; fi > $@; \
	  echo "$*-frames: $$(grep -E '^(UN)?SATISFIABLE' $(@D)/open.log | tail -1)"

# CHECKS
# The sign-off command empties its output folder, so every run gets one of
# its own. SIGNOFF_CORES, where set, limits the cores it takes, and
# SIGNOFF_FLAGS adds options such as --record.
SIGNOFF_CORES ?=
SIGNOFF_FLAGS ?=
SIGNOFF_RUN = signoff run $(1) $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES)) $(SIGNOFF_FLAGS)
SIGNOFF = $(call SIGNOFF_RUN,signoff/fte.toml)

# Each lane rate has a configuration of its own, a folder for its run and
# the period that its functional mode reads (configuration:folder:period).
SIGNOFF_RATES := signoff/fte.toml:build/signoff:941 signoff/fte_1125.toml:build/signoff_1125:888

# The early run of each rate holds that rate's constraints to its limits on
# the placed design, beside its folder (build/signoff-early and so on).
early: $(BUILD)/place/placed.odb
	@status=0; \
	for rate in $(SIGNOFF_RATES); do \
	  IFS=: read -r config out period <<< "$$rate"; \
	  $(call SIGNOFF_RUN,$$config) --early $(BUILD)/place/placed.def --out $$out-early || status=1; \
	done; \
	exit $$status

check-floorplan: $(BUILD)/place/placed.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place/placed.def --flow flow

# The bad case holds a macro turned the wrong way, one in another's halo,
# pins on a short edge and on M4, a bus out of order and a routing layer
# above M7. The second holds three clock gates, whose test enables come
# from scan_en through a buffer and a hold buffer, from a TIELO cell and
# from scan_en through an inverter. Each fault must be named, and the first
# gate must not be.
test-check-floorplan:
	@mkdir -p $(BUILD)
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan/bad.def \
	  --flow tests/cases/floorplan/bad_flow > $(BUILD)/check_floorplan_bad.txt
	@for fault in "stands N, its slot wants FN" "inside the halo" "on a short edge" "is on M4" \
	  "bit order" "above M7"; do \
	  grep -q "$$fault" $(BUILD)/check_floorplan_bad.txt || { echo "not reported: $$fault"; exit 1; }; \
	done
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan/gate_tied.def \
	  --flow flow > $(BUILD)/check_floorplan_gate_tied.txt
	@for fault in "clock gate u_gate_tied is on net tied_low" "clock gate u_gate_inverted is on net scan_en_inverted"; do \
	  grep -q "$$fault" $(BUILD)/check_floorplan_gate_tied.txt || { echo "not reported: $$fault"; exit 1; }; \
	done
	@! grep -q "u_gate_held" $(BUILD)/check_floorplan_gate_tied.txt || { echo "u_gate_held reported"; exit 1; }
	@echo "floorplan check fails on the bad cases, as it must"

# The router only warns where an SDC object matches nothing or where a cell
# has a supply pin on no net, so these checks fail on those lines.
STAGE_LOGS = $(BUILD)/place/place.log $(BUILD)/timing/timing.log $(BUILD)/groute/groute.log \
  $(BUILD)/ir/ir.log
IR_REPORTS = $(REPORTS)/ir_VDD.txt $(REPORTS)/ir_VSS.txt

# report_free PATTERN FILES
define report_free
for file in $(2); do [ -s $$file ] || { echo "$$file is missing or empty"; exit 1; }; done; \
! grep -HE '$(1)' $(2)
endef

check-constraints: $(REPORTS)/groute_summary.txt $(REPORTS)/ir_VDD.txt
	@$(call report_free,$(UNMATCHED_CONSTRAINT),$(STAGE_LOGS))
	@echo "every constraint matches in the logs of $(words $(STAGE_LOGS)) stages"

check-supply: $(REPORTS)/ir_VDD.txt
	@$(call report_free,$(UNCONNECTED_SUPPLY),$(IR_REPORTS) $(BUILD)/ir/ir.log)
	@echo "every supply pin is on its net and on the grid"

# The bad case is the placed design with one cell's VDD pin off its net, read
# with an SDC that names a port and a pin that do not exist. The drop stage
# still passes on it, and both checks must fail.
FLOW_BAD := $(BUILD)/flow_checks_bad

test-flow-checks: $(BUILD)/place/placed.odb
	@mkdir -p $(FLOW_BAD)
	IN_DIR=$(BUILD)/place OUT_DIR=$(FLOW_BAD) \
	  $(call pnr_run,tests/cases/flow_checks/cut_supply.tcl,$(FLOW_BAD)/cut_supply.log)
	IN_DIR=$(FLOW_BAD) OUT_DIR=$(FLOW_BAD) SDC=tests/cases/flow_checks/unmatched.sdc CORNER=TT \
	  $(call pnr_run,flow/ir_check.tcl,$(FLOW_BAD)/ir.log)
	@! ($(call report_free,$(UNMATCHED_CONSTRAINT),$(FLOW_BAD)/ir.log)) > $(FLOW_BAD)/constraints.txt
	@! ($(call report_free,$(UNCONNECTED_SUPPLY),$(FLOW_BAD)/ir_VDD.txt)) > $(FLOW_BAD)/supply.txt
	@for fault in no_such_port no_such_flop; do \
	  grep -q "$$fault" $(FLOW_BAD)/constraints.txt || { echo "not reported: $$fault"; exit 1; }; \
	done
	@grep -q "$$(cat $(FLOW_BAD)/cut_instance.txt)" $(FLOW_BAD)/supply.txt || \
	  { echo "not reported: $$(cat $(FLOW_BAD)/cut_instance.txt)"; exit 1; }
	@echo "constraint and supply checks fail on the bad case, as they must"

# PICTURE
picture: doc/placement.png

doc/placement.png: $(BUILD)/place/placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/place/placed.def IMAGE=$@ RESOLUTION=0.6 \
	  $(PICTURE) flow/picture.tcl > $(BUILD)/picture.log 2>&1

# DROP BY LAYER
# The sign-off's layout and instance power, solved again layer by layer.
IR_LAYERS_FROM ?= build/signoff
ir-layers:
	@mkdir -p build/ir_layers
	QT_QPA_PLATFORM=offscreen LAYOUT=$(IR_LAYERS_FROM)/layout/final.odb POWER=$(IR_LAYERS_FROM)/power/instances.tsv \
	  OUT_DIR=build/ir_layers $(PICTURE) scripts/ir_layers.tcl > build/ir_layers/ir_layers.log 2>&1
	@grep -h "Percentage" build/ir_layers/ir_layers.log
	@cat build/ir_layers/ir_layers.txt

# OWN CHECKS
# The targets of tools/checks.mk are written for the plain shell, without
# -e and pipefail, so they run in a make of their own. A check of one rate
# runs at LINE_PERIOD and reads the sign-off folder of that rate.
CHECK_TARGETS := checks checks-once checks-rate check-xcheck check-slvt check-idle-power check-scan check-clock \
  check-trunk check-handoff check-clock-cts check-cases test-check-handoff check-timeout check-abstract \
  test-check-abstract check-ltap-pair check-apply check-apply-109 check-empty-slots apply-window check-scan-clock \
  check-slots-full
CHECKS = $(MAKE) --no-print-directory -f tools/checks.mk

.PHONY: $(CHECK_TARGETS)

$(CHECK_TARGETS):
	@$(CHECKS) $@

# SIGN-OFF
# From a clean checkout to GDS, the sign-off of both modes at each lane
# rate, the project's own checks of the routed design and the proofs of the
# gated units. The two rates' sign-off runs go side by side, each with
# SIGNOFF_CORES, since most of a run's time is in single-threaded timing
# sessions of about 2.4 GB each. Their RTL checks take 6 to 7 GB each at
# the start: beside CI and the mutant proofs on 47 GB, the kernel stopped
# one run for memory (run 073). The rate's checks read that rate's
# sign-off folder, so they wait for both runs. Each part runs whatever the
# one before it gave, and the target fails if any did.
# The rates' runs go one after the other: one alone took up to 32.3 GB
# (the 941 ps record run of run 077, sampled every 30 s), and two side by
# side were stopped for memory on a machine of 47 GB (runs 073 and 076).
# The recipe calls make, so make runs it even with -n; a dry run therefore
# stops at its first line and starts no sign-off run (run 077).
signoff: gds
	@if [ -n "$(findstring n,$(firstword -$(MAKEFLAGS)))" ]; then \
	  echo "dry run: no sign-off run is started"; exit 0; \
	fi; \
	status=0; \
	for rate in $(SIGNOFF_RATES); do \
	  IFS=: read -r config out period <<< "$$rate"; \
	  $(call SIGNOFF_RUN,$$config) --out $$out > $$out.log 2>&1 || status=1; \
	  cat $$out.log; \
	done; \
	$(CHECKS) -k checks-once || status=1; \
	for rate in $(SIGNOFF_RATES); do \
	  IFS=: read -r config out period <<< "$$rate"; \
	  $(CHECKS) -k checks-rate LINE_PERIOD=$$period CHECK_SIGNOFF=$$out || status=1; \
	done; \
	$(MAKE) --no-print-directory gate-proofs || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Two chains run side by side, because neither needs the other: the model
# tests with the sign-off groups, and the flow through global placement
# with the proof of its netlist and the own checks. Each leaves cores idle
# for minutes in its serial parts (the mutants group's reference runs and
# last survivors, synthesis, the early run's second wave), which the other
# fills, so CI takes SIGNOFF_CORES + THREADS cores at most. A chain stops at
# its first failed step, and every line it prints starts with its name. The
# checks of a routed design (idle power, clock insertion) wait for the back
# end.
CI_SIGNOFF_STEPS := ci-model ci-signoff
CI_FLOW_STEPS := ci-flow equiv ci-checks

# ci_chain NAME STEPS: the steps in order, and the count that passed in
# build/ci/NAME.passed
define ci_chain
( passed=0; \
  for step in $(2); do \
    echo "=== $$step"; start=$$(date +%s); \
    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
    else result=failed; fi; \
    echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
    [ $$result = passed ] || break; \
  done; \
  echo $$passed > build/ci/$(1).passed ) 2>&1 | sed -u 's/^/$(1): /'
endef

ci:
	@mkdir -p build/ci && rm -f build/ci/signoff.passed build/ci/flow.passed
	@start=$$(date +%s); \
	$(call ci_chain,signoff,$(CI_SIGNOFF_STEPS)) & \
	$(call ci_chain,flow,$(CI_FLOW_STEPS)); \
	wait || true; \
	passed=0; failed=0; \
	for chain in signoff:$(words $(CI_SIGNOFF_STEPS)) flow:$(words $(CI_FLOW_STEPS)); do \
	  done_steps=$$(cat build/ci/$${chain%:*}.passed 2>/dev/null || echo 0); \
	  passed=$$((passed + done_steps)); \
	  [ "$$done_steps" -eq "$${chain#*:}" ] || failed=$$((failed + 1)); \
	done; \
	echo "=== ci in $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-model:
	python3 model/test_model.py

# Coverage belongs to CI from the RTL freeze on. The verdict must be
# SIGNOFF PARTIAL, and no check may fail or stand open.
ci-signoff:
	@mkdir -p build/ci
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/ci/signoff | tee build/ci/signoff.log
	@grep -q "^SIGNOFF PARTIAL" build/ci/signoff.log || { echo "verdict is not SIGNOFF PARTIAL"; exit 1; }
	@! grep -E "^(FAIL|OPEN|ERROR)" build/ci/signoff.log

ci-flow: groute ir check-floorplan test-check-floorplan check-constraints check-supply \
  test-flow-checks early

ci-checks: $(BUILD)/netlist/placed.v
	@$(CHECKS) check-xcheck check-slvt check-scan check-cases check-timeout check-ltap-pair check-scan-clock \
	  CHECK_NETLIST=$<

clean:
	rm -rf $(BUILD) build/be build/signoff-early build/signoff_1125-early build/ci build/checks build/checks_1125

FORCE:
