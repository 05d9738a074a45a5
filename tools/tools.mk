# TOOLS
THREADS ?= 8
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -threads $(THREADS) -no_splash -exit
PICTURE = openroad -gui -exit

# Versions go into every stage's input hash, so a new tool reruns the flow.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1) $(shell laypnr --version 2>&1 | head -1)

# The four tools of the flow come with the machine, and none can be fetched.
# The proofs of gate-proofs and mutant-proofs also take the open property
# checker and its solvers.
TOOL_COMMANDS := gatesyn laypnr eqcheck poppy
PROOF_COMMANDS := yosys yosys-abc yosys-smtbmc yices-smt2 sby

.PHONY: tools-present
tools-present:
	@for tool in $(TOOL_COMMANDS) $(PROOF_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# synth_run OUT_DIR SDC MODE: a flat netlist, or cell counts by unit
synth_run = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(RTL) > $(1)/synth_$(3).log 2>&1

# pnr_run SCRIPT LOG
pnr_run = $(PNR) $(1) > $(2) 2>&1

# ROUTER MESSAGES
# Lines of a stage log for an SDC object that matches nothing, and of the
# drop report for a cell whose supply pin is on no net or off the grid.
UNMATCHED_CONSTRAINT := \[WARNING STA-[0-9]+\] .*( not found\.| does nothing: )
UNCONNECTED_SUPPLY := \[(WARNING|ERROR) PSM-(0038|0039|0069|9092)\]

# WORST PATHS
# A timing session for each mode and corner of PATHS_SESSIONS, one corner
# loaded in each, on a routed layout and the parasitics of that corner.
# PATHS_TIMER can name OpenROAD's openroad, which sign-off uses, in place of
# laypnr. On the layout of run 030 laypnr read 6.2 ps less setup slack at SS
# than openroad and sign-off (run 036). In shift, openroad passes no clock
# through a gate with the kit's sequential Liberty, and needs copies whose
# gate arcs have no when condition in PATHS_SEQ_DIR; laypnr does not.
PATHS_DEF ?= build/be/eco/fte.def
PATHS_SPEF_DIR ?= build/signoff/parasitics
PATHS_OUT ?= build/paths
PATHS_SESSIONS ?= func:SS func:FF shift:FF
PATHS_THREADS ?= 3
PATHS_TIMER ?= laypnr -threads $(PATHS_THREADS) -no_splash -exit
PATHS_SEQ_DIR ?=
PATHS_THROUGH ?=

.PHONY: worst-paths
worst-paths:
	@mkdir -p $(PATHS_OUT)
	@for session in $(PATHS_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; name=$(PATHS_OUT)/$${mode}_$$corner; \
	  PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(PATHS_SPEF_DIR)/$$corner.spef PATHS_SDC=constraints/$$mode.sdc \
	    PATHS_CORNER=$$corner PATHS_REPORT=$$name PATHS_SEQ_DIR=$(PATHS_SEQ_DIR) PATHS_THROUGH='$(PATHS_THROUGH)' \
	    timeout 1800 $(PATHS_TIMER) scripts/worst_paths.tcl > $$name.log 2>&1 || \
	    { tail -n 3 $$name.log; echo "timing session $$name failed, see $$name.log"; exit 1; }; \
	  grep "worst slack" $$name.log; \
	  for side in setup hold; do \
	    python3 scripts/path_breakdown.py $$name.$$side.rpt > $$name.$$side.paths.txt || exit 1; \
	  done; \
	done
