# TOOLS
SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIMULATOR ?= poppy
EQUIV_TOOL ?= eqcheck
THREADS ?= 4
# Synthesis and layout results depend on the thread count, so both are pinned.
SYNTH_THREADS := 5
LAYOUT_THREADS := 5
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# LIBRARIES
# Slow corner, RVT first because the first file sets the units, then LVT and SLVT.
ASAP7 := $(FLOW_HOME)/platforms/asap7
NLDM := $(ASAP7)/lib/NLDM
std_libs = $(NLDM)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
  $(NLDM)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz
STD_LIBERTY := $(foreach vt,RVT LVT SLVT,$(call std_libs,$(vt)))
MACRO_LIBERTY := $(NLDM)/fakeregfile_64x64.lib $(NLDM)/fakeregfile_128x64.lib
STD_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF := $(ASAP7)/lef/fakeregfile_64x64.lef $(ASAP7)/lef/fakeregfile_128x64.lef
LEF_FILES := $(STD_LEF) $(MACRO_LEF)
export THREADS SYNTH_THREADS STD_LIBERTY MACRO_LIBERTY LEF_FILES

# SYNTHESIS
# $(call synthesize,TOP,SOURCES_LIST,SDC,NETLIST,REPORT_DIR,OPTIONS)
# OPTIONS are pairs: reset PORT, blackbox MODULE, lib FILE (a partition's view).
synthesize = mkdir -p $(5) && $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) $(6) \
  > $(5)/synth.log 2>&1 || { tail -20 $(5)/synth.log; false; }

# $(call count_cells,USAGE_REPORT,LEVEL,SUMMARY)
# The summary fails where SLVT cells pass a quarter of the standard cells.
count_cells = awk -v level=$(2) -f tools/cells.awk $(1) > $(3) || { cat $(3); false; }

# LAYOUT
# $(call LAYOUT_TOOL_RUN,SCRIPT,LOG), with the flow's variables in the environment.
LAYOUT_TOOL_RUN = $(LAYOUT_TOOL) -threads $(or $(LAYOUT_THREADS),$(THREADS)) -no_init -no_splash -exit -log $(2) $(1) > /dev/null \
  || { tail -30 $(2); false; }

# Hook files that bring the layout tool's own commands into the flow's stages.
LAYOUT_HOOKS := $(abspath tools/hooks)

# SIMULATION
# $(call simulate,FILE_LIST,TOP,SEED,LOG,PLUSARGS)
simulate = $(SIMULATOR) sim --threads $(THREADS) -f $(1) --top $(2) --seed $(3) $(5) > $(4) 2>&1 || { tail -30 $(4); false; }

# The netlist checks take this command and fill in {files} (the file list) and {top} (the testbench).
# Path delays and timing checks are off, since the cell models run at zero delay.
netlist_simulation = $(SIMULATOR) sim --threads $(THREADS) -nospecify --seed 1 -f {files} --top {top}

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder, so a job runs in
# the real folder with its inputs one folder below.
# The team's name for the equivalence target.
eqcheck: equiv
eqcheck-bad: equiv-bad
.PHONY: eqcheck eqcheck-bad

# $(call equiv_reference,TOP,SOURCES_LIST,REFERENCE,REMOVED_OUTPUTS)
equiv_reference = $(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(STD_LIBERTY) $(MACRO_LIBERTY)) \
  $(addprefix --remove-port ,$(4)) --findings $(3).findings -o $(3) $$(cat $(2)) > $(3).log 2>&1 \
  || { tail -20 $(3).log; false; }

# $(call equiv_prove,JOB_DIR,TOP,CLOCKS,HELD_INPUTS)
# JOB_DIR holds in/ref.v, in/ref.v.boxes, in/net.v and in/hints. HELD_INPUTS is a list of NAME:VALUE.
equiv_prove = { \
  echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: $(2)"; \
  echo "verilog_design2_top: $(2)"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach f,$(STD_LIBERTY) $(MACRO_LIBERTY),'$(f)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock_gates: as_enables"; \
  echo "clock: [$(subst $(space),$(comma) ,$(3))]"; \
  echo "constants: {$(subst :,: ,$(subst $(space),$(comma) ,$(strip $(4))))}"; \
  echo "hints: ['in/hints']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 1800"; \
  echo "report_json: report.json"; \
  echo "log_file: equiv.log"; \
  } > $(1)/job.yaml && cd $(1) && $(EQUIV_TOOL) --config job.yaml > verdict.txt 2>&1; \
  status=$$?; tail -1 $(1)/verdict.txt; exit $$status

# $(call equiv_expect_difference,JOB_DIR): runs a written job again and passes only on a found difference.
equiv_expect_difference = cd $(1) && { $(EQUIV_TOOL) --config job.yaml > verdict.txt 2>&1; status=$$?; \
  tail -1 verdict.txt; test $$status -eq 1; }

comma := ,
space := $(empty) $(empty)
