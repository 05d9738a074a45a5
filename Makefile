include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS
export FLOW_DIR := flow
export PLAN_DIR := build/flow/floorplan

BUILD := build/flow
REPORTS := $(BUILD)/reports
RTL := rtl/fte_pkg.sv $(filter-out rtl/fte_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/common.sdc constraints/func.sdc constraints/shift.sdc
PLACE_DENSITY := 0.60

# Top-level units, counted apart in a second synthesis that keeps them.
UNIT_MODULES := rx_front rx_history rx_tap_select rx_canceler rx_seq corr_shift corr_bank \
  place_ctrl tx_front tx_history tx_tap_select tx_fir pkt_port cfg_regs cdc_handshake
export UNIT_MODULES

.PHONY: all synth synth-units floorplan scan place timing groute ir early check-floorplan \
  test-check-floorplan picture ci ci-flow clean FORCE

all: groute

# STAGE INPUTS
# Each stage keeps a hash of its inputs beside its output and runs again
# only when that hash changes. File dates play no part, so a build folder
# that outlives a checkout is reused as long as the contents agree.
define stage_hash
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^) | cut -c1-64; echo '$(TOOL_VERSIONS) $(1)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth: $(BUILD)/synth/fte.v

$(BUILD)/synth/inputs.sha256: $(RTL) $(SDC) $(SYNTH_SCRIPT) FORCE
	$(call stage_hash)

$(BUILD)/synth/fte.v: $(BUILD)/synth/inputs.sha256
	$(call synth_run,$(@D),constraints/func.sdc,flat)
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
    flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl FORCE
	$(call stage_hash)

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha256
	python3 flow/floorplan.py --cells $(BUILD)/synth/synth_cells_flat.txt --netlist $(BUILD)/synth/fte.v \
	  --tcl $(@D)/plan.tcl --json $(@D)/plan.json
	NETLIST=$(BUILD)/synth/fte.v OUT_DIR=$(@D) $(call pnr_run,flow/floorplan.tcl,$(@D)/floorplan.log)

# SCAN SWAP
scan: $(BUILD)/scan/scan.odb

$(BUILD)/scan/inputs.sha256: $(BUILD)/floorplan/floorplan.odb flow/scan_swap.tcl FORCE
	$(call stage_hash)

$(BUILD)/scan/scan.odb: $(BUILD)/scan/inputs.sha256
	IN_DIR=$(BUILD)/floorplan OUT_DIR=$(@D) $(call pnr_run,flow/scan_swap.tcl,$(@D)/scan.log)
	@cat $(@D)/scan_swap.txt | head -2

# GLOBAL PLACEMENT
place: $(BUILD)/place/placed.odb

$(BUILD)/place/inputs.sha256: $(BUILD)/scan/scan.odb constraints/func.sdc constraints/common.sdc \
    flow/place.tcl flow/clock_gates.tcl flow/scan_stitch.tcl FORCE
	$(call stage_hash,$(PLACE_DENSITY))

$(BUILD)/place/placed.odb: $(BUILD)/place/inputs.sha256
	IN_DIR=$(BUILD)/scan OUT_DIR=$(@D) SDC=constraints/func.sdc PLACE_DENSITY=$(PLACE_DENSITY) \
	  $(call pnr_run,flow/place.tcl,$(@D)/place.log)
	@cat $(@D)/clock_gates.txt $(@D)/scan_chains.txt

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

# CHECKS
# The sign-off command empties its output folder, so it gets one of its own.
early: $(BUILD)/place/placed.odb
	signoff run signoff/fte.toml --early $(BUILD)/place/placed.def --out build/signoff-early

check-floorplan: $(BUILD)/place/placed.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place/placed.def --flow flow

# The bad case holds a macro turned the wrong way, one in another's halo,
# pins on a short edge and on M4, a bus out of order and a routing layer
# above M7. Each must be named.
test-check-floorplan:
	@mkdir -p $(BUILD)
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan/bad.def \
	  --flow tests/cases/floorplan/bad_flow > $(BUILD)/check_floorplan_bad.txt
	@for fault in "stands N, its slot wants FN" "inside the halo" "on a short edge" "is on M4" \
	  "bit order" "above M7"; do \
	  grep -q "$$fault" $(BUILD)/check_floorplan_bad.txt || { echo "not reported: $$fault"; exit 1; }; \
	done
	@echo "floorplan check fails on the bad case, as it must"

# PICTURE
picture: doc/placement.png

doc/placement.png: $(BUILD)/place/placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/place/placed.def IMAGE=$@ RESOLUTION=0.6 \
	  $(PICTURE) flow/picture.tcl > $(BUILD)/picture.log 2>&1

ci-flow: groute check-floorplan test-check-floorplan early

ci: ci-flow

clean:
	rm -rf $(BUILD) build/signoff-early

FORCE:
