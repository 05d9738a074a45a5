# TOOLS
THREADS ?= 8
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -threads $(THREADS) -no_splash -exit
PICTURE = openroad -gui -exit

# Versions go into every stage's input hash, so a new tool reruns the flow.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1) $(shell laypnr --version 2>&1 | head -1)

# The four tools of the flow come with the machine, and none can be fetched.
TOOL_COMMANDS := gatesyn laypnr eqcheck poppy

.PHONY: tools-present
tools-present:
	@for tool in $(TOOL_COMMANDS); do \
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
