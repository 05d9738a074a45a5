# ECO 1: EMPTY LOCAL SLOTS READ 0
# The patch of the RTL and testbench is applied to copies under ECO1. The
# routed database of the base, the output of its last stage, is the start
# and stays untouched.
ECO1 := build/eco1
ECO1_RTL := $(patsubst rtl/%,$(ECO1)/rtl/%,$(RTL))
ECO1_BENCH := $(ECO1)/bench.f
ECO1_NETLIST := $(ECO1)/final/fte.v
SIGNOFF_ECO1 = signoff run signoff/fte_eco1.toml $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

# The own checks of the released design, run on ECO 1.
ECO1_CHECKS = $(CHECKS) CHECK_WORK=$(ECO1)/checks CHECK_NETLIST=$(ECO1_NETLIST) \
  CHECK_DEF=$(ECO1)/final/fte.def CHECK_SPEF=$(ECO1)/final/fte.spef \
  CHECK_SPEF_SS=$(ECO1)/signoff/parasitics/SS.spef CHECK_SPEF_FF=$(ECO1)/signoff/parasitics/FF.spef \
  CHECK_DESIGN=$(ECO1)/design.json CHECK_BENCH_LIST=$(ECO1_BENCH) CHECK_XCHECK_LIST=$(ECO1)/xcheck.f \
  CHECK_GATE_PACKAGE=$(ECO1)/rtl/fte_pkg.sv CHECK_GATE_BENCH='$(ECO1)/tb/fte_tb_pkg.sv $(ECO1)/tb/fte_tb.sv'

.PHONY: eco1-sources eco1-synth eco1-edit eco1-equiv eco1-route eco1-final eco1-gds eco1-signoff \
  eco1-checks

# PATCHED SOURCES
eco1-sources: $(ECO1)/design.json

$(ECO1)/sources.sha256: $(RTL) $(wildcard tb/*.sv tb/*.f tb/models/*.sv) design.json \
    eco/rtl.patch eco/tb.patch scripts/eco_design.py FORCE
	$(call stage_hash)

$(ECO1)/design.json: $(ECO1)/sources.sha256
	rm -rf $(ECO1)/rtl $(ECO1)/tb
	cp -r rtl tb $(ECO1)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO1) < eco/rtl.patch
	patch -p1 -s --no-backup-if-mismatch -d $(ECO1) < eco/tb.patch
	sed -e 's|^rtl/|$(ECO1)/rtl/|' -e 's|^tb/|$(ECO1)/tb/|' tb/bench.f > $(ECO1_BENCH)
	sed -e 's|^rtl/|$(ECO1)/rtl/|' -e 's|^tb/|$(ECO1)/tb/|' tb/xcheck.f > $(ECO1)/xcheck.f
	python3 scripts/eco_design.py design.json $(ECO1) > $@

$(ECO1_RTL) $(ECO1_BENCH): $(ECO1)/design.json ;

# SYNTHESIS OF THE PATCHED RTL
# The count against the base's synthesis sets the ECO's goals.
eco1-synth: $(ECO1)/synth/fte.v

$(ECO1)/synth/inputs.sha256: $(ECO1_RTL) $(SDC) $(SYNTH_SCRIPT) FORCE
	$(call stage_hash)

$(ECO1)/synth/fte.v: $(ECO1)/synth/inputs.sha256 $(BUILD)/synth/fte.v scripts/netlist_count.py
	$(call synth_files,$(@D),constraints/func.sdc,flat,$(ECO1_RTL))
	python3 scripts/netlist_count.py $(BUILD)/synth/fte.v $@ > $(@D)/patch_count.txt
	@cat $(@D)/patch_count.txt

# EDIT
# New gates at free sites beside their loads, every start cell held, and
# new global routes for the nets whose pins change.
eco1-edit: $(ECO1)/edit/fte.v

$(ECO1)/edit/inputs.sha256: $(BACKEND)/eco/fte.def $(ECO1)/synth/fte.v $(MODES) constraints/common.sdc \
    flow/corners.tcl flow/cell_report.tcl eco/edit.tcl $(PNR_HOOKS) FORCE
	$(call stage_hash)

$(ECO1)/edit/fte.v: $(ECO1)/edit/inputs.sha256
	IN_DIR=$(BACKEND)/eco OUT_DIR=$(@D) SDC='$(MODES)' PNR_HOOKS=$(PNR_HOOKS) \
	  $(call pnr_run,eco/edit.tcl,$(@D)/edit.log)
	@grep "^eco:" $(@D)/edit.log

# EQUIVALENCE OF THE EDITED NETLIST
# Proved before any routing, against the synthesized patched RTL.
eco1-equiv: $(ECO1)/equiv/proved.txt

$(ECO1)/equiv/inputs.sha256: $(ECO1)/synth/fte.v $(ECO1)/edit/fte.v scripts/drop_outputs.py \
    tools/equiv.mk FORCE
	$(call stage_hash,$(EQUIV_VERSION) $(EQUIV_WALL))

$(ECO1)/equiv/proved.txt: $(ECO1)/equiv/inputs.sha256
	@rm -f $@
	python3 scripts/drop_outputs.py $(ECO1)/synth/fte.v $(@D)/golden.v --top fte --port scan_out
	python3 scripts/drop_outputs.py $(ECO1)/edit/fte.v $(@D)/net.v --top fte --port scan_out
	@$(call eco_equiv_run,$(ECO1))

# DETAILED ROUTE
eco1-route: $(ECO1)/route/route.odb

$(ECO1)/route/inputs.sha256: $(ECO1)/edit/fte.v $(ECO1)/equiv/proved.txt flow/corners.tcl \
    flow/cell_report.tcl eco/route.tcl $(PNR_HOOKS) FORCE
	$(call stage_hash)

$(ECO1)/route/route.odb: $(ECO1)/route/inputs.sha256
	IN_DIR=$(ECO1)/edit OUT_DIR=$(@D) SDC='$(MODES)' PNR_HOOKS=$(PNR_HOOKS) \
	  $(call pnr_run,eco/route.tcl,$(@D)/route.log)

# FILL, FINAL DATABASE, NETLIST AND PARASITICS
# The base's own finishing stage.
eco1-final: $(ECO1)/final/fte.def

$(ECO1)/final/inputs.sha256: $(ECO1)/route/route.odb $(MODES) constraints/common.sdc flow/corners.tcl \
    flow/finish.tcl flow/cell_report.tcl $(PNR_HOOKS) FORCE
	$(call stage_hash)

$(ECO1)/final/fte.def: $(ECO1)/final/inputs.sha256
	IN_DIR=$(ECO1)/route OUT_DIR=$(@D) SDC='$(MODES)' PNR_HOOKS=$(PNR_HOOKS) \
	  $(call pnr_run,flow/finish.tcl,$(@D)/finish.log)
	@cat $(@D)/summary.txt

# GDS
eco1-gds: $(ECO1)/final/fte.gds

$(ECO1)/gds/inputs.sha256: $(ECO1)/final/fte.def flow/gds.py FORCE
	$(call stage_hash)

$(ECO1)/final/fte.gds: $(ECO1)/gds/inputs.sha256
	python3 flow/gds.py --def $(ECO1)/final/fte.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach file,$(CELL_LEF),--lef $(file)) $(foreach file,$(CELL_GDS),--gds $(file)) \
	  --allow-empty 'fakeregfile_.*' --out $@

# SIGN-OFF OF ECO 1
eco1-signoff: $(ECO1)/final/fte.gds
	$(SIGNOFF_ECO1) --out $(ECO1)/signoff | tee $(ECO1)/signoff.log

# OWN CHECKS ON ECO 1
eco1-checks: $(ECO1)/final/fte.gds
	@$(ECO1_CHECKS) -k checks check-gate-slots

# BAD CASE OF THE PROOF
# The base's routed netlist, without the gates, must not be proved equal
# to the patched RTL, and the verdict must name a difference at the read
# data.
.PHONY: test-eco1-equiv

test-eco1-equiv: $(ECO1)/synth/fte.v $(BACKEND)/eco/fte.def
	@rm -rf $(ECO1)/equiv_base && mkdir -p $(ECO1)/equiv_base/equiv
	python3 scripts/drop_outputs.py $(ECO1)/synth/fte.v $(ECO1)/equiv_base/equiv/golden.v --top fte --port scan_out
	python3 scripts/drop_outputs.py $(BACKEND)/eco/fte.v $(ECO1)/equiv_base/equiv/net.v --top fte --port scan_out
	@$(call eco_equiv_difference,$(ECO1)/equiv_base)

# WORST PATHS OF ECO 1
# Every clock's worst paths at SS and FF in both modes, on the sign-off
# parasitics, and the worst path through the new gates.
.PHONY: eco1-paths

eco1-paths:
	@$(MAKE) --no-print-directory worst-paths PATHS_DEF=$(ECO1)/final/fte.def \
	  PATHS_SPEF_DIR=$(ECO1)/signoff/parasitics PATHS_OUT=$(ECO1)/paths \
	  PATHS_SESSIONS='func:SS func:FF shift:SS shift:FF' PATHS_THROUGH='eco1_*'
