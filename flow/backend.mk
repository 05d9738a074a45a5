BACKEND := build/be
PNR_HOOKS ?= tools/pnr_hooks.tcl
MODES = constraints/func.sdc constraints/shift.sdc
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef

.PHONY: cts route final eco gds handoff

# CLOCK TREE AND TIMING REPAIR
cts: $(BACKEND)/cts/fte.odb

$(BACKEND)/cts/inputs.sha256: $(BUILD)/place/placed.odb $(MODES) constraints/common.sdc \
    flow/corners.tcl flow/cts.tcl flow/cell_report.tcl $(PNR_HOOKS) FORCE
	$(call stage_hash)

$(BACKEND)/cts/fte.odb: $(BACKEND)/cts/inputs.sha256
	IN_DIR=$(BUILD)/place OUT_DIR=$(@D) SDC='$(MODES)' PNR_HOOKS=$(PNR_HOOKS) \
	  $(call pnr_run,flow/cts.tcl,$(@D)/cts.log)
	@cat $(@D)/summary.txt

# ROUTING
route: $(BACKEND)/route/route.odb

$(BACKEND)/route/inputs.sha256: $(BACKEND)/cts/fte.odb $(MODES) constraints/common.sdc flow/corners.tcl \
    flow/route.tcl flow/cell_report.tcl $(PNR_HOOKS) FORCE
	$(call stage_hash)

$(BACKEND)/route/route.odb: $(BACKEND)/route/inputs.sha256
	IN_DIR=$(BACKEND)/cts OUT_DIR=$(@D) SDC='$(MODES)' PNR_HOOKS=$(PNR_HOOKS) \
	  $(call pnr_run,flow/route.tcl,$(@D)/route.log)
	@cat $(@D)/groute_summary.txt

# FILL, FINAL DATABASE, NETLIST AND PARASITICS
final: $(BACKEND)/final/fte.def

$(BACKEND)/final/inputs.sha256: $(BACKEND)/route/route.odb $(MODES) constraints/common.sdc flow/corners.tcl \
    flow/finish.tcl flow/cell_report.tcl $(PNR_HOOKS) FORCE
	$(call stage_hash)

$(BACKEND)/final/fte.def: $(BACKEND)/final/inputs.sha256
	IN_DIR=$(BACKEND)/route OUT_DIR=$(@D) SDC='$(MODES)' PNR_HOOKS=$(PNR_HOOKS) \
	  $(call pnr_run,flow/finish.tcl,$(@D)/finish.log)
	@cat $(@D)/summary.txt

# ECO: THRESHOLD-VOLTAGE SWAPS ON THE ROUTED DATABASE
# Setup is aimed past zero by the gap seen between the router's extraction
# and the sign-off extraction; hold is kept at the repair margin.
ECO_SETUP_MARGIN ?= 15
ECO_HOLD_MARGIN ?= 5
ECO_SLVT_STOP ?= 27

eco: $(BACKEND)/eco/fte.def

$(BACKEND)/eco/inputs.sha256: $(BACKEND)/final/fte.def $(MODES) constraints/common.sdc flow/corners.tcl \
    flow/eco.tcl flow/cell_report.tcl $(PNR_HOOKS) FORCE
	$(call stage_hash,$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLVT_STOP))

$(BACKEND)/eco/fte.def: $(BACKEND)/eco/inputs.sha256
	IN_DIR=$(BACKEND)/final OUT_DIR=$(@D) SDC='$(MODES)' PNR_HOOKS=$(PNR_HOOKS) \
	  SETUP_MARGIN=$(ECO_SETUP_MARGIN) HOLD_MARGIN=$(ECO_HOLD_MARGIN) SLVT_STOP=$(ECO_SLVT_STOP) \
	  $(call pnr_run,flow/eco.tcl,$(@D)/eco.log)
	@cat $(@D)/summary.txt

# GDS
gds: $(BACKEND)/eco/fte.gds

$(BACKEND)/gds/inputs.sha256: $(BACKEND)/eco/fte.def flow/gds.py FORCE
	$(call stage_hash)

$(BACKEND)/eco/fte.gds: $(BACKEND)/gds/inputs.sha256
	python3 flow/gds.py --def $(BACKEND)/eco/fte.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach file,$(CELL_LEF),--lef $(file)) $(foreach file,$(CELL_GDS),--gds $(file)) \
	  --allow-empty 'fakeregfile_.*' --out $@

# PICTURE OF THE ROUTED BLOCK
doc/layout.png: $(BACKEND)/eco/fte.def flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=0.4 \
	  $(PICTURE) flow/layout_picture.tcl > $(BACKEND)/layout_picture.log 2>&1

# HAND-OFF VIEWS
# Timing views of both modes, shift at the slow and fast corners only, of
# the released layout. The model writer's own views stay in the
# model folder.
#
# One set of views serves both lane rates. The views are written at
# LINE_PERIOD, and at 941 and 888 ps the functional views of release 1.5
# differed only in the last digit of the minimum period arcs (under 0.0001
# ps). The functional constraints go out once for each rate, as
# func_<period>.sdc with the period written in, so that a chip reads them
# without LINE_PERIOD. instance.sdc and shift.sdc hold no period.
HANDOFF := build/handoff
HANDOFF_FROM := $(BACKEND)/eco
HANDOFF_MODEL := build/handoff_model
HANDOFF_TIMING := func:SS func:TT func:FF shift:SS shift:FF

handoff: $(HANDOFF)/fte.gds

$(HANDOFF)/inputs.sha256: $(HANDOFF_FROM)/fte.gds $(HANDOFF_FROM)/fte.def constraints/func.sdc \
    constraints/shift.sdc constraints/common.sdc constraints/instance.sdc flow/handoff.tcl \
    scripts/derate_view.py scripts/abstract_lef.py FORCE
	$(call stage_hash)

$(HANDOFF)/fte.gds: $(HANDOFF)/inputs.sha256
	@find $(@D) -mindepth 1 ! -name inputs.sha256 -delete
	@rm -rf $(HANDOFF_MODEL) && mkdir -p $(HANDOFF_MODEL)
	@for view in $(HANDOFF_TIMING); do \
	  mode=$${view%:*}; corner=$${view#*:}; \
	  name=fte_$$corner; [ $$mode = func ] || name=fte_$${mode}_$$corner; \
	  echo "timing view $$mode $$corner"; \
	  IN_DIR=$(HANDOFF_FROM) OUT_DIR=$(@D) MODEL_DIR=$(HANDOFF_MODEL) MODE=$$mode CORNER=$$corner \
	    $(call pnr_run,flow/handoff.tcl,$(@D)/handoff_$${mode}_$$corner.log) || exit 1; \
	  python3 scripts/derate_view.py $(HANDOFF_MODEL)/$$name.lib $(@D)/$$name.lib \
	    --derate constraints/common.sdc --mode constraints/$$mode.sdc || exit 1; \
	done
	cp $(HANDOFF_FROM)/fte.v $(HANDOFF_FROM)/fte.spef $(@D)/
	cp constraints/shift.sdc constraints/common.sdc constraints/instance.sdc $(@D)/
	@for period in $(LINE_PERIODS); do \
	  { echo "# Written by make handoff from constraints/func.sdc at LINE_PERIOD $$period (ps)."; \
	    sed -e '/^if .*::env(LINE_PERIOD)/,/^}/d' -e "s/^set line_period .*/set line_period $$period/" \
	      constraints/func.sdc; } > $(@D)/func_$$period.sdc; \
	  grep -q "^set line_period $$period$$" $(@D)/func_$$period.sdc || \
	    { echo "func_$$period.sdc: the period is not written in"; exit 1; }; \
	done
	cp $(HANDOFF_FROM)/fte.gds $@
