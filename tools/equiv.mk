# EQUIVALENCE
EQUIV_VERSION := $(shell eqcheck --version 2>&1 | head -1)
EQUIV_WALL ?= 900

# The libraries are those that synthesis reads, slow corner, every Vt.
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(firstword \
  $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# equiv_reference OUT LOG: the RTL as word-level cells, without scan_out
equiv_reference = gatesyn ref --top fte $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(THREADS) \
  --remove-port scan_out --findings $(basename $(1)).findings -o $(1) $(RTL) > $(2) 2>&1

# The job runs in the real build folder, not through the build link, and
# every input lies one level below it. With four clocks the rule on pulses
# at clocks and clears must be off, so glitches and crossings are not judged
# here. test_mode and scan_en are held at 0 as in functional mode, and the
# macros are compared at their pins.
equiv_empty :=
equiv_comma := ,
equiv_quote = $(subst $(equiv_empty) $(equiv_empty),$(equiv_comma) ,$(patsubst %,'%',$(1)))

define EQUIV_JOB
input_paths:
  - ['equiv/ref.v', 'equiv/ref.v.boxes']
  - ['equiv/net.v', 'equiv/ref.v.boxes']
verilog_design1_top: 'fte'
verilog_design2_top: 'fte'
liberty_files: [$(call equiv_quote,$(EQUIV_LIBS))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['rclk', 'tclk', 'mclk', 'sclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['synth/stages']
budget_wall_s: $(EQUIV_WALL)
threads: $(THREADS)
report_json: 'equiv/report.json'
log_file: 'equiv/eqcheck.log'
endef
export EQUIV_JOB

# equiv_run: writes the job and proves it from the build folder. Only exit 0
# is a proof: 1 is a difference, 2 no answer within the budget.
define equiv_run
printf '%s\n' "$$EQUIV_JOB" > $(BUILD)/equiv/job.yaml
status=0; (cd "$$(realpath $(BUILD))" && eqcheck --config equiv/job.yaml) > $(BUILD)/equiv/eqcheck.out 2>&1 || status=$$?; \
  sed -n 's/^.*\(Verdict: \)/\1/p' $(BUILD)/equiv/eqcheck.out; \
  [ $$status -eq 0 ] || echo "equivalence not proved: exit $$status, see $(BUILD)/equiv/eqcheck.out"; \
  exit $$status
endef

# equiv_verdict OUT: the verdict line of a proof
equiv_verdict = grep -h "Verdict: EQUIVALENT" $(BUILD)/equiv/eqcheck.out | sed "s/^.*\] //" > $(1)
