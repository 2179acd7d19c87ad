LEVELS := queich_rrd rrd_redirector rrd_ordering
PARTITIONS := rrd_redirector rrd_ordering

# SPEED GRADES
# make GRADE=g1000 works on the 1 GHz grade: its own design files, constraints and settings,
# results under build/g1000, and sign-off runs named LEVEL_g1000.
GRADES := g1000
GRADE ?=
BUILD := build$(if $(GRADE),/$(GRADE))
CONSTRAINTS := constraints$(if $(GRADE),/$(GRADE))
SETTINGS := flow/settings$(if $(GRADE),/$(GRADE))
RUN_SUFFIX := $(if $(GRADE),_$(GRADE))
LAYOUT_DIR := $(BUILD)
# Stamps follow only a source's content, so every grade shares them, and a grade's make does
# not redo the patched copy that the released levels read.
STAMP_DIR := build/stamps
IMAGE_DIR := doc/images$(if $(GRADE),/$(GRADE))

# A grade is a drop-in for the released tile: its floorplans take every pin from the released
# layouts, which make signoff-GRADE builds first.
ifdef GRADE
PIN_DEF_rrd_redirector := build/eco/rrd_redirector/7_eco.def
PIN_DEF_rrd_ordering := build/rrd_ordering/6_final.def
PIN_DEF_queich_rrd := build/queich_rrd/6_final.def
# The tile's views leave out the input drivers, which a view would count twice.
VIEW_SDC_queich_rrd := $(BUILD)/queich_rrd/view.func.sdc
endif

include tools/tools.mk

# The flow times scan_en as a signal, so that shift paths get hold repair.
$(foreach level,$(LEVELS),$(eval SDC_$(level) := $(CONSTRAINTS)/$(level).flow.sdc))
-include flow/flow.mk
-include eco/eco.mk
include tb/starvation.mk
include tb/directed.mk
-include flow/eco.mk

# DESIGN FILES
design_json = $(if $(GRADE),designs/$(1)_$(GRADE).json,$(if $(filter queich_rrd,$(1)),design.json,designs/$(1).json))
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(call design_json,$(1)) 2>/dev/null)

# The grade's descriptions are generated from the released ones and committed, since signoff
# reads them from the checkout. The redirector and the tile take the ECO's patched sources.
GRADE_PERIOD_g1000 := 1.0
grade_source = $(if $(filter queich_rrd,$(1)),design_eco.json,$(if $(filter rrd_redirector,$(1)),designs/rrd_redirector_eco.json,designs/$(1).json))
# The grade's tile runs the released bench's order test once more, after refresh and
# refresh_lead in the run that lists them (specification, *Mutants at the tile*). There it
# meets the third redirector's upper bank pick and the first tag picker's lowest request,
# which the bench's own runs miss at the grade.
GRADE_BENCH_EXTEND_queich_rrd_g1000 := '+test=refresh,refresh_lead' order
$(foreach grade,$(GRADES),$(foreach level,$(LEVELS),$(eval designs/$(level)_$(grade).json: $(call grade_source,$(level)) scripts/grade_design.py ; \
  python3 scripts/grade_design.py --design $$< --period $(GRADE_PERIOD_$(grade)) --constraints constraints/$(grade) \
  --choices rtl/$(grade)/rrd_grade_pkg.sv $$(if $$(GRADE_BENCH_EXTEND_$(level)_$(grade)),--bench-extend $$(GRADE_BENCH_EXTEND_$(level)_$(grade))) --out $$@)))
grade-designs: $(foreach grade,$(GRADES),$(foreach level,$(LEVELS),designs/$(level)_$(grade).json))
.PHONY: grade-designs

# SYNTHESIS
# The top is built with the partitions as black boxes, timed by their slow views where the
# flow has written them and by their RTL ports alone until then.
SYNTH_OPTIONS_rrd_redirector := reset rst_n
SYNTH_OPTIONS_rrd_ordering := reset rst_n
partition_views := $(wildcard $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_slow.lib))
SYNTH_OPTIONS_queich_rrd := $(foreach p,$(PARTITIONS),blackbox $(p)) $(foreach view,$(partition_views),lib $(view))

define synth_level
$(BUILD)/$(1)/synth.v: $(call stamp,$(call design_json,$(1)) $(call design_files,$(1)) $(CONSTRAINTS)/$(1).func.sdc tools/synth.tcl \
  $(if $(filter queich_rrd,$(1)),$(partition_views)))
	@test -n "$(call design_files,$(1))" || { echo "$(call design_json,$(1)) names no RTL files"; false; }
	mkdir -p $(BUILD)/$(1)/synth
	printf '%s\n' $(call design_files,$(1)) > $(BUILD)/$(1)/synth/sources.f
	$$(call synthesize,$(1),$(BUILD)/$(1)/synth/sources.f,$(CONSTRAINTS)/$(1).func.sdc,$$@,$(BUILD)/$(1)/synth,$(SYNTH_OPTIONS_$(1)))

$(BUILD)/$(1)/synth/cells.txt: $(BUILD)/$(1)/synth.v tools/cells.awk
	$$(call count_cells,$(BUILD)/$(1)/synth/usage.txt,$(1)$(RUN_SUFFIX),$$@)

synth-$(1): $(BUILD)/$(1)/synth.v
.PHONY: synth-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

synth: $(foreach level,$(LEVELS),synth-$(level))

cells: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/cells.txt)
	@cat $^

# A count with a third of its cells in SLVT: the summary must fail on it.
cells-bad:
	! awk -v level=cells_bad -f tools/cells.awk tests/cases/cells_slvt_over.counts

# CELL GROUPS
# Where the ordering partition's synthesized cells go, by the registers that each cell feeds.
cell-groups: $(BUILD)/rrd_ordering/synth.v scripts/cell_groups.py scripts/cell_groups_rrd_ordering.json
	python3 scripts/cell_groups.py $< --top rrd_ordering --groups scripts/cell_groups_rrd_ordering.json \
	  --liberty $(STD_LIBERTY) $(MACRO_LIBERTY) --json $(BUILD)/rrd_ordering/synth/cell_groups.json

# A netlist with a cell that the libraries do not hold: the attribution must fail on it.
cell-groups-bad:
	! python3 scripts/cell_groups.py tests/cases/cell_groups_unknown_cell.v --top rrd_ordering \
	  --groups scripts/cell_groups_rrd_ordering.json --liberty $(STD_LIBERTY) $(MACRO_LIBERTY)

# EQUIVALENCE
# The redirector's placed netlist against its RTL, in functional mode. The chains' outputs are
# taken off both sides, since the RTL ties them low.
EQUIV_DIR = $(abspath $(realpath build))/rrd_redirector/equiv
EQUIV_STAGE ?= 3_detail_place

equiv: build/rrd_redirector/$(EQUIV_STAGE).odb build/rrd_redirector/synth.v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call equiv_reference,rrd_redirector,build/rrd_redirector/synth/sources.f,$(EQUIV_DIR)/in/ref.v,scan_out)
	export PLATFORM_DIR=$(ASAP7) PLACED_DEF=$(abspath build/rrd_redirector/$(EQUIV_STAGE).def) \
	  NETLIST=$(EQUIV_DIR)/in/net.v DROP_PORTS=scan_out; \
	  $(call LAYOUT_TOOL_RUN,$(abspath scripts/placed_netlist.tcl),$(EQUIV_DIR)/netlist.log)
	cp -r build/rrd_redirector/synth/hints $(EQUIV_DIR)/in/hints
	$(call equiv_prove,$(EQUIV_DIR),rrd_redirector,clk,scan_en:0)

# The same job on a copy of the netlist with one AND gate turned into an OR: it must fail.
equiv-bad: equiv
	rm -rf $(EQUIV_DIR)_bad && cp -r $(EQUIV_DIR) $(EQUIV_DIR)_bad
	sed -i '0,/AND2x2_ASAP7_75t_R/s//OR2x2_ASAP7_75t_R/' $(EQUIV_DIR)_bad/in/net.v
	$(call equiv_expect_difference,$(EQUIV_DIR)_bad)

# NETLIST CHECKS
# Scan flush and four-state run on each level's final netlist. The top links in the partitions'
# netlists, so its chains run through every level.
FINAL_NETLIST_rrd_redirector ?= $(BUILD)/rrd_redirector/6_final.v
FINAL_NETLIST_rrd_ordering ?= $(BUILD)/rrd_ordering/6_final.v
FINAL_NETLIST_queich_rrd ?= $(BUILD)/queich_rrd/6_final.v
final_links = $(if $(filter queich_rrd,$(1)),$(foreach p,$(PARTITIONS),--link $(FINAL_NETLIST_$(p))))

define netlist_checks
scan-flush-$(1):
	python3 scripts/scan_flush.py --netlist $$(FINAL_NETLIST_$(1)) $$(call final_links,$(1)) \
	  --design $(call design_json,$(1)) --out $(BUILD)/scan/$(1)$$(NETLIST_CHECK_SUFFIX) --simulate '$$(netlist_simulation)'

xstate-$(1):
	python3 scripts/xstate_check.py --level $(1) --netlist $$(FINAL_NETLIST_$(1)) $$(call final_links,$(1)) \
	  --design $(call design_json,$(1)) --out $(BUILD)/xstate/$(1)$$(NETLIST_CHECK_SUFFIX) --simulate '$$(netlist_simulation)'

.PHONY: scan-flush-$(1) xstate-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call netlist_checks,$(level))))

scan-flush: $(foreach level,$(LEVELS),scan-flush-$(level))
xstate: $(foreach level,$(LEVELS),xstate-$(level))

# Faults put into the redirector's netlist, listed with the outcome each must give.
scan-flush-bad:
	python3 scripts/scan_mutate.py --cases tests/cases/scan_bad.txt --netlist $(FINAL_NETLIST_rrd_redirector) \
	  --out build/scan/bad -- python3 scripts/scan_flush.py --netlist {netlist} --design designs/rrd_redirector.json \
	  --out {out} --simulate '$(netlist_simulation)'

xstate-bad:
	python3 scripts/scan_mutate.py --cases tests/cases/xstate_bad.txt --netlist $(FINAL_NETLIST_rrd_redirector) \
	  --out build/xstate/bad -- python3 scripts/xstate_check.py --level rrd_redirector --netlist {netlist} \
	  --design designs/rrd_redirector.json --out {out} --simulate '$(netlist_simulation)'

# Placed netlists with the scan outputs kept, for running the checks before the final ones exist:
# make scan-flush PLACED_CHECK=1
$(BUILD)/scan/%.placed.v: $(BUILD)/%/3_detail_place.odb scripts/scan_placed_netlist.tcl
	mkdir -p $(BUILD)/scan
	export PLATFORM_DIR=$(ASAP7) PLACED_DEF=$(abspath $(BUILD)/$*/3_detail_place.def) NETLIST=$(abspath $@) DROP_PORTS= \
	  PARTITION_LEFS="$(if $(filter queich_rrd,$*),$(foreach p,$(PARTITIONS),$(abspath $(BUILD)/$(p)/$(p).lef)))" \
	  PLACED_NETLIST_SCRIPT=$(abspath scripts/placed_netlist.tcl); \
	  $(call LAYOUT_TOOL_RUN,$(abspath scripts/scan_placed_netlist.tcl),$(abspath $(BUILD)/scan/$*.netlist.log))

ifdef PLACED_CHECK
$(foreach level,$(LEVELS),$(eval FINAL_NETLIST_$(level) := $(BUILD)/scan/$(level).placed.v))
$(foreach level,$(LEVELS),$(eval scan-flush-$(level) xstate-$(level): $(foreach l,$(LEVELS),$(BUILD)/scan/$(l).placed.v)))
scan-flush-bad xstate-bad: $(BUILD)/scan/rrd_redirector.placed.v
endif

.PHONY: scan-flush xstate scan-flush-bad xstate-bad

# LAYOUT CHECKS
# Targets that sign-off does not measure, on the final layout. LAYOUT_CHECK_STAGE=3_detail_place
# and CLOCK_PARASITICS=estimate run them on an earlier stage. ASAP7 has one RC set, so the flow
# writes one SPEF for every corner; CLOCK_SPEF_<level> can name another, with % for the corner.
LAYOUT_CHECK_DIR := $(LAYOUT_DIR)/layout_checks
LAYOUT_CHECK_STAGE ?= 6_final
CLOCK_PARASITICS ?= spef
SIGNOFF_DIR ?= build/signoff
layout_check_def = $(or $(LAYOUT_CHECK_DEF_$(1)),$(LAYOUT_DIR)/$(1)/$(LAYOUT_CHECK_STAGE).def)
clock_odb = $(or $(CLOCK_ODB_$(1)),$(LAYOUT_DIR)/$(1)/$(LAYOUT_CHECK_STAGE).odb)
clock_spef = $(or $(CLOCK_SPEF_$(1)),$(LAYOUT_DIR)/$(1)/$(LAYOUT_CHECK_STAGE).spef)

define layout_check_level
check-layout-$(1): $(call layout_check_def,$(1)) $(foreach p,$(call flow_partitions,$(1)),$(LAYOUT_DIR)/$(p)/$(p).lef) \
  scripts/check_layout.py scripts/check_floorplan.py
	mkdir -p $(LAYOUT_CHECK_DIR)
	python3 scripts/check_layout.py --settings $(SETTINGS)/$(1).tcl --def $(call layout_check_def,$(1)) --platform $(PLATFORM_DIR) \
	  $(foreach p,$(call flow_partitions,$(1)),--lef $(LAYOUT_DIR)/$(p)/$(p).lef) > $(LAYOUT_CHECK_DIR)/$(1).txt; \
	  status=$$$$?; cat $(LAYOUT_CHECK_DIR)/$(1).txt; exit $$$$status

# One corner a session. The top's table adds each partition's own insertion from the partition's table.
$(LAYOUT_CHECK_DIR)/$(1)/clock_tree_%.txt: $(call clock_odb,$(1)) $(if $(filter estimate,$(CLOCK_PARASITICS)),,$(call clock_spef,$(1))) \
  scripts/clock_tree_report.tcl flow/load.tcl \
  $(foreach p,$(call flow_partitions,$(1)),$(LAYOUT_CHECK_DIR)/$(p)/clock_tree_%.txt)
	mkdir -p $$(@D)
	$(call flow_env,$(1)) FLOW_INPUT=$(abspath $(call clock_odb,$(1))) FLOW_CORNER=$$* FLOW_CLOCK_TREE=1 \
	  FLOW_SDC=$(abspath $(CONSTRAINTS)/$(1).func.sdc) \
	  CLOCK_SPEF=$(if $(filter estimate,$(CLOCK_PARASITICS)),estimate,$(subst %,$$*,$(abspath $(call clock_spef,$(1))))) \
	  CLOCK_TABLE_DIR=$(abspath $(LAYOUT_CHECK_DIR)); \
	  $$(call LAYOUT_TOOL_RUN,$(abspath scripts/clock_tree_report.tcl),$$(@D)/clock_tree_$$*.log)

clock-report-$(1): $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_CHECK_DIR)/$(1)/clock_tree_$(corner).txt)
	cat $$^

.PHONY: check-layout-$(1) clock-report-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call layout_check_level,$(level))))

check-layout: $(foreach level,$(LEVELS),check-layout-$(level))
clock-report: $(foreach level,$(LEVELS),clock-report-$(level))

# Worst slack by path class at a stage (PATH_STAGE, placement by default; a routed stage reads
# its extracted parasitics).
PATH_STAGE ?= 3_detail_place
PATH_CLASS_DIR := $(LAYOUT_DIR)/path_classes
define path_class_level
path-classes-$(1): $(LAYOUT_DIR)/$(1)/$(PATH_STAGE).odb scripts/worst_paths.tcl scripts/path_classes.py scripts/path_classes.json
	mkdir -p $(PATH_CLASS_DIR)
	$(call flow_env,$(1)) FLOW_INPUT=$(abspath $(LAYOUT_DIR)/$(1)/$(PATH_STAGE).odb) FLOW_SDC=$(abspath $(CONSTRAINTS)/$(1).func.sdc) \
	  PATHS_OUT=$(abspath $(PATH_CLASS_DIR)/$(1)_$(PATH_STAGE).paths) PATHS_SLACK_MAX=200 \
	  $$(if $$(filter 6_final,$(PATH_STAGE)),FLOW_CLOCK_TREE=1 PATHS_SPEF=$(abspath $(LAYOUT_DIR)/$(1)/6_final.spef)); \
	  $$(call LAYOUT_TOOL_RUN,$(abspath scripts/worst_paths.tcl),$(PATH_CLASS_DIR)/$(1)_$(PATH_STAGE).log)
	python3 scripts/path_classes.py $(PATH_CLASS_DIR)/$(1)_$(PATH_STAGE).paths --level $(1) --classes scripts/path_classes.json \
	  > $(PATH_CLASS_DIR)/$(1)_$(PATH_STAGE).txt
	cat $(PATH_CLASS_DIR)/$(1)_$(PATH_STAGE).txt
.PHONY: path-classes-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call path_class_level,$(level))))

# A paths file with a line of four fields: the classes must refuse it.
path-classes-bad:
	! python3 scripts/path_classes.py tests/cases/paths_bad.txt --level rrd_ordering --classes scripts/path_classes.json

# The top's static IR drop and the worst partition's must add up to at most 3% on each rail.
check-ir: $(SIGNOFF_DIR)/queich_rrd$(RUN_SUFFIX)/report.json $(foreach p,$(PARTITIONS),$(SIGNOFF_DIR)/$(p)$(RUN_SUFFIX)/report.json) scripts/check_ir_budget.py
	mkdir -p $(LAYOUT_CHECK_DIR)
	python3 scripts/check_ir_budget.py --top $(SIGNOFF_DIR)/queich_rrd$(RUN_SUFFIX)/report.json \
	  $(foreach p,$(PARTITIONS),--partition $(SIGNOFF_DIR)/$(p)$(RUN_SUFFIX)/report.json) > $(LAYOUT_CHECK_DIR)/ir_budget.txt; \
	  status=$$?; cat $(LAYOUT_CHECK_DIR)/ir_budget.txt; exit $$status

# A redirector with 17% utilization, SLVT cells at 40% and a settings file at 60%; a top with an
# 11.1 um channel (its 12.9 um strip to the core edge is listed, not judged); an IR budget over by its redirector and
# one without an IR section. Each must fail, on exactly these findings.
check-layout-bad:
	mkdir -p $(LAYOUT_CHECK_DIR)
	python3 scripts/check_layout.py --settings tests/cases/layout_bad/rrd_redirector.tcl --def tests/cases/layout_bad/rrd_redirector.def \
	  --platform $(PLATFORM_DIR) > $(LAYOUT_CHECK_DIR)/bad_partition.txt; test $$? -eq 1
	grep -q 'settings: utilization 0.60, target 0.56' $(LAYOUT_CHECK_DIR)/bad_partition.txt
	grep -q 'utilization 17.1% outside 53 to 70%' $(LAYOUT_CHECK_DIR)/bad_partition.txt
	grep -q 'SLVT share 40.0% over 25%' $(LAYOUT_CHECK_DIR)/bad_partition.txt
	python3 scripts/check_layout.py --settings flow/settings/queich_rrd.tcl --def tests/cases/layout_bad/queich_rrd.def \
	  --lef tests/cases/layout_bad/partitions.lef --platform $(PLATFORM_DIR) > $(LAYOUT_CHECK_DIR)/bad_top.txt; test $$? -eq 1
	grep -q 'channel between u_redirector_1 and u_redirector_2 is 11.136 um' $(LAYOUT_CHECK_DIR)/bad_top.txt
	grep -q 'edge_channel_u_redirector_0_west_um.*12.920' $(LAYOUT_CHECK_DIR)/bad_top.txt
	test $$(grep -c '^FAIL' $(LAYOUT_CHECK_DIR)/bad_top.txt) -eq 2
	python3 scripts/check_ir_budget.py --top tests/cases/layout_ir/queich_rrd.json --partition tests/cases/layout_ir/rrd_redirector.json \
	  --partition tests/cases/layout_ir/rrd_ordering.json > $(LAYOUT_CHECK_DIR)/bad_ir.txt; test $$? -eq 1
	grep -q 'VDD: top 2.410% and tests/cases/layout_ir/rrd_redirector.json 0.720% add up to 3.130%' $(LAYOUT_CHECK_DIR)/bad_ir.txt
	! grep -q '^FAIL VSS' $(LAYOUT_CHECK_DIR)/bad_ir.txt
	python3 scripts/check_ir_budget.py --top tests/cases/layout_ir/queich_rrd.json --partition tests/cases/layout_ir/rrd_redirector.json \
	  --partition tests/cases/layout_ir/rrd_ordering_no_ir.json > $(LAYOUT_CHECK_DIR)/bad_ir_missing.txt; test $$? -eq 2
	grep -q 'rrd_ordering_no_ir.json has no ir section' $(LAYOUT_CHECK_DIR)/bad_ir_missing.txt

# The placed redirector has no clock tree yet, so the report must refuse it.
clock-report-bad: $(LAYOUT_DIR)/rrd_redirector/3_detail_place.odb
	mkdir -p $(LAYOUT_CHECK_DIR)/clock_bad
	! ( $(call flow_env,rrd_redirector) FLOW_INPUT=$(abspath $<) FLOW_CORNER=slow FLOW_SDC=$(abspath constraints/rrd_redirector.func.sdc) \
	  CLOCK_SPEF=estimate CLOCK_TABLE_DIR=$(abspath $(LAYOUT_CHECK_DIR)/clock_bad); \
	  $(call LAYOUT_TOOL_RUN,$(abspath scripts/clock_tree_report.tcl),$(LAYOUT_CHECK_DIR)/clock_bad/report.log) ) > /dev/null
	grep -q 'clock clk has no built tree' $(LAYOUT_CHECK_DIR)/clock_bad/report.log

.PHONY: check-layout clock-report check-ir check-layout-bad clock-report-bad

# HAND-OFF
# The views that chip integration takes, one folder a level, from the ECO'd tile: the ECO'd
# redirector, the frozen ordering partition and the frozen top merged with the ECO'd
# redirector. SPEF comes at each corner from the sign-off runs, which extract them.
HANDOFF_DIR := $(LAYOUT_DIR)/handoff
handoff_spef = $(foreach code,SS TT FF,$(SIGNOFF_DIR)/$(2)/parasitics/$(code).spef)
handoff_views = $(1)/$(2).gds $(1)/$(2).lef $(foreach corner,$(VIEW_CORNERS),$(1)/$(2)_$(corner).lib)

define handoff_level
handoff-$(1): $(call handoff_views,$(2),$(1)) $(3) $(call handoff_spef,$(1),$(4))
	rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(call handoff_views,$(2),$(1)) $(CONSTRAINTS)/$(1).func.sdc $(CONSTRAINTS)/$(1).shift.sdc $(HANDOFF_DIR)/$(1)/
	cp $(3) $(HANDOFF_DIR)/$(1)/$(1).v
	$$(foreach code,SS TT FF,cp $(SIGNOFF_DIR)/$(4)/parasitics/$$(code).spef $(HANDOFF_DIR)/$(1)/$(1)_$$(code).spef &&) true
.PHONY: handoff-$(1)
endef
ifdef GRADE
# A grade's views, one folder a level under build/handoff/GRADE, with its flat timing reports
# and sign-off reports.
HANDOFF_DIR := build/handoff/$(GRADE)
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level),$(LAYOUT_DIR)/$(level),$(LAYOUT_DIR)/$(level)/6_final.v,$(level)$(RUN_SUFFIX))))

$(VIEW_SDC_queich_rrd): $(CONSTRAINTS)/queich_rrd.func.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

handoff-reports:
	rm -rf $(HANDOFF_DIR)/flat_timing $(HANDOFF_DIR)/signoff
	mkdir -p $(HANDOFF_DIR)/flat_timing $(HANDOFF_DIR)/signoff
	cp $(FLAT_DIR)/*_summary.txt $(FLAT_DIR)/*.rpt $(HANDOFF_DIR)/flat_timing/
	for level in $(LEVELS); do cp $(SIGNOFF_DIR)/$${level}$(RUN_SUFFIX)/report.json $(HANDOFF_DIR)/signoff/$${level}$(RUN_SUFFIX).json; done

handoff: $(foreach level,$(LEVELS),handoff-$(level)) handoff-reports
else
$(eval $(call handoff_level,rrd_redirector,$(ECO_RESULTS),$(ECO_RESULTS)/7_eco.v,rrd_redirector_eco))
$(eval $(call handoff_level,rrd_ordering,$(LAYOUT_DIR)/rrd_ordering,$(LAYOUT_DIR)/rrd_ordering/6_final.v,rrd_ordering))
$(eval $(call handoff_level,queich_rrd,$(ECO_TOP_RESULTS),$(LAYOUT_DIR)/queich_rrd/6_final.v,queich_rrd_eco))

# The ECO database, the flat timing reports of the ECO'd tile and the sign-off reports.
handoff-reports: $(ECO_RESULTS)/7_eco.odb $(ECO_RESULTS)/7_eco.def
	rm -rf $(HANDOFF_DIR)/eco $(HANDOFF_DIR)/flat_timing $(HANDOFF_DIR)/signoff
	mkdir -p $(HANDOFF_DIR)/eco $(HANDOFF_DIR)/flat_timing $(HANDOFF_DIR)/signoff
	cp $(ECO_RESULTS)/7_eco.odb $(ECO_RESULTS)/7_eco.def $(ECO_CHECK_DIR)/eco_share.txt $(HANDOFF_DIR)/eco/
	cp $(LAYOUT_DIR)/flat_eco/*_summary.txt $(LAYOUT_DIR)/flat_eco/*.rpt $(HANDOFF_DIR)/flat_timing/
	for run in rrd_redirector_eco rrd_ordering queich_rrd_eco; do cp $(SIGNOFF_DIR)/$$run/report.json $(HANDOFF_DIR)/signoff/$$run.json; done

# Each target's hand-off can be gathered alone, in the checkout whose build ran it.
handoff-product: $(foreach level,$(LEVELS),handoff-$(level)) handoff-reports
$(foreach grade,$(GRADES),$(eval handoff-$(grade): ; $$(MAKE) GRADE=$(grade) handoff))
handoff: handoff-product $(foreach grade,$(GRADES),handoff-$(grade))
.PHONY: handoff-product $(foreach grade,$(GRADES),handoff-$(grade))
endif
.PHONY: handoff-reports

# FLAT TIMING
# The whole tile from every level's final netlist and extracted parasitics, as sign-off wrote
# them, in both modes at the slow and fast corners, one session each. The mode's own
# constraints come first, then the SRAM derate that only flat runs read, at every grade.
FLAT_DIR ?= $(LAYOUT_DIR)/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_INSTANCES := u_redirector_0:rrd_redirector u_redirector_1:rrd_redirector u_redirector_2:rrd_redirector \
  u_redirector_3:rrd_redirector u_ordering:rrd_ordering
FLAT_LEVELS := top $(foreach pair,$(FLAT_INSTANCES),$(word 1,$(subst :, ,$(pair))))
FLAT_SRAM_SDC := constraints/queich_rrd.flat.sdc
flat_code = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
# A level's netlist and parasitics come from its sign-off run, FLAT_RUN_<level> naming another.
flat_source = $(SIGNOFF_DIR)/$(or $(FLAT_RUN_$(1)),$(1)$(RUN_SUFFIX))
flat_netlists = $(foreach level,$(PARTITIONS) queich_rrd,$(call flat_source,$(level))/layout/final.v)
flat_spefs = $(foreach level,$(PARTITIONS) queich_rrd,$(call flat_source,$(level))/parasitics/$(call flat_code,$(1)).spef)

define flat_run
$(FLAT_DIR)/$(1)_$(2)_summary.txt: scripts/flat_timing.tcl $(CONSTRAINTS)/queich_rrd.$(1).sdc $(FLAT_SRAM_SDC) $(flat_netlists) \
  $(call flat_spefs,$(2))
	mkdir -p $(FLAT_DIR)
	export FLAT_TOP=queich_rrd FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	  FLAT_SDC="$(abspath $(CONSTRAINTS)/queich_rrd.$(1).sdc $(FLAT_SRAM_SDC))" \
	  FLAT_NETLISTS="$(abspath $(flat_netlists))" \
	  FLAT_TOP_SPEF=$(abspath $(call flat_source,queich_rrd)/parasitics/$(call flat_code,$(2)).spef) \
	  FLAT_INSTANCE_SPEF="$(foreach pair,$(FLAT_INSTANCES),$(word 1,$(subst :, ,$(pair))) $(abspath $(call flat_source,$(word 2,$(subst :, ,$(pair))))/parasitics/$(call flat_code,$(2)).spef))" \
	  FLAT_REPORT=$(abspath $(FLAT_DIR)) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(THREADS); \
	  $$(call LAYOUT_TOOL_RUN,$(abspath scripts/flat_timing.tcl),$(FLAT_DIR)/$(1)_$(2).log)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

# Every level's worst setup and hold slack, in each mode and at each corner, must be at least 0.
flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner)_summary.txt))
	python3 scripts/check_flat_timing.py $(foreach level,$(FLAT_LEVELS),--level $(level)) $^

# A summary with one hold slack of -20 ps and one without the ordering partition's figures:
# the check must fail on the first with exit code 1 and on the second with 2.
flat-timing-bad:
	python3 scripts/check_flat_timing.py $(foreach level,$(FLAT_LEVELS),--level $(level)) \
	  tests/cases/flat_negative_summary.txt; test $$? -eq 1
	python3 scripts/check_flat_timing.py $(foreach level,$(FLAT_LEVELS),--level $(level)) \
	  tests/cases/flat_missing_summary.txt; test $$? -eq 2

# SIGN-OFF
# The grade's levels are judged from their netlists, since CI does not place them.
early-rrd_redirector: $(BUILD)/rrd_redirector/$(if $(GRADE),synth.v,3_detail_place.odb)
	signoff run signoff/rrd_redirector$(RUN_SUFFIX).toml --early $(if $(GRADE),$<,$(BUILD)/rrd_redirector/3_detail_place.def)

early-rrd_ordering: $(BUILD)/rrd_ordering/synth.v
	signoff run signoff/rrd_ordering$(RUN_SUFFIX).toml --early $<

early-queich_rrd: $(BUILD)/queich_rrd/synth.v
	signoff run signoff/queich_rrd$(RUN_SUFFIX).toml --early $<

early: $(foreach level,$(LEVELS),early-$(level))

$(foreach level,$(LEVELS),$(eval bench-$(level): ; signoff run signoff/$(level)$(RUN_SUFFIX).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/$(level)$(RUN_SUFFIX).bench))

# A whole run at each level, the partitions first, since the top's run reads theirs. Each run
# leaves its verdict in LEVEL.status, and make signoff goes on to the project's own checks
# whatever it was, then fails if anything did. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
define signoff_level
signoff-$(1): $(or $(SIGNOFF_INPUTS_$(1)),$(LAYOUT_DIR)/$(1)/$(1).gds) $(if $(filter queich_rrd%,$(1)),signoff/queich_rrd$(RUN_SUFFIX).power.toml)
	mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/$(1)$(RUN_SUFFIX).toml $(SIGNOFF_FLAGS) > $(SIGNOFF_DIR)/$(1)$(RUN_SUFFIX).log 2>&1; echo $$$$? > $(SIGNOFF_DIR)/$(1)$(RUN_SUFFIX).status
	tail -1 $(SIGNOFF_DIR)/$(1)$(RUN_SUFFIX).log
	test "$$$$(cat $(SIGNOFF_DIR)/$(1)$(RUN_SUFFIX).status)" = 0
.PHONY: signoff-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_level,$(level))))

# THE REFRESH LEAD ECO
# Sign-off of the ECO'd redirector, then of the top with it in all four places, then the
# project's own measures on the ECO'd netlists. The top's run reads the redirector's ECO run.
SIGNOFF_INPUTS_rrd_redirector_eco := $(ECO_RESULTS)/$(ECO_LEVEL).gds $(ECO_RESULTS)/7_eco.def $(ECO_SYNTH)/synth.v \
  designs/rrd_redirector_eco.json eco-source
SIGNOFF_INPUTS_queich_rrd_eco := $(ECO_TOP_RESULTS)/$(FLOW_TOP_LEVEL).gds eco-views design_eco.json eco-source
$(foreach run,rrd_redirector_eco queich_rrd_eco,$(eval $(call signoff_level,$(run))))

flat-timing-eco:
	$(MAKE) flat-timing FLAT_DIR=$(LAYOUT_DIR)/flat_eco FLAT_RUN_rrd_redirector=rrd_redirector_eco FLAT_RUN_queich_rrd=queich_rrd_eco

scan-flush-eco xstate-eco: %-eco: $(ECO_RESULTS)/7_eco.v
	$(MAKE) $*-rrd_redirector $*-queich_rrd FINAL_NETLIST_rrd_redirector=$< NETLIST_CHECK_SUFFIX=_eco

.PHONY: flat-timing-eco scan-flush-eco xstate-eco

# The top's supply feed points follow its routed grid; the generated file is committed.
signoff/queich_rrd$(RUN_SUFFIX).power.toml: $(LAYOUT_DIR)/queich_rrd/6_final.def scripts/power_sources.py
	python3 scripts/power_sources.py --def $< --out $@

# The layouts come first, the partitions side by side under make -jN, then the top in a make
# of its own: the top's synthesis reads the partitions' views only where they exist when make
# starts, and without them its netlist is not the one the layout is built from. The signoff
# runs then follow one at a time, and the ECO's steps after the frozen design's.
partition-layouts: $(foreach p,$(PARTITIONS),$(LAYOUT_DIR)/$(p)/$(p).gds abstract-$(p))
layouts: $(foreach level,$(LEVELS),$(LAYOUT_DIR)/$(level)/$(level).gds) signoff/queich_rrd$(RUN_SUFFIX).power.toml
.PHONY: partition-layouts layouts

SIGNOFF_STEPS := partition-layouts layouts signoff-rrd_redirector signoff-rrd_ordering signoff-queich_rrd \
  check-layout clock-report check-ir scan-flush xstate flat-timing
ECO_SIGNOFF_STEPS := eco-layouts signoff-rrd_redirector_eco signoff-queich_rrd_eco eco-share scan-flush-eco \
  xstate-eco flat-timing-eco
signoff:
	status=0; for step in $(SIGNOFF_STEPS) $(ECO_SIGNOFF_STEPS); do $(MAKE) $$step || { echo "make signoff: $$step failed"; status=1; }; done; exit $$status

bench: $(foreach level,$(LEVELS),bench-$(level))

# A grade's whole runs, after the released layouts that its floorplans and freeze read, then
# the project's own checks on the grade.
GRADE_SIGNOFF_STEPS := partition-layouts layouts signoff-rrd_redirector signoff-rrd_ordering signoff-queich_rrd \
  check-layout clock-report check-ir scan-flush xstate flat-timing
$(foreach grade,$(GRADES),$(eval signoff-$(grade): ; \
  $$(MAKE) partition-layouts && $$(MAKE) layouts && $$(MAKE) eco-layouts || exit 1; \
  status=0; for step in $$(GRADE_SIGNOFF_STEPS); do $$(MAKE) GRADE=$(grade) $$$$step || { echo "make signoff-$(grade): $$$$step failed"; status=1; }; done; exit $$$$status))
.PHONY: $(foreach grade,$(GRADES),signoff-$(grade))

# MODELS
model:
	formal/murphi/run.sh

# The reworked ordering partition against release 1.0, whose partition files come from git,
# renamed. Both take the same inputs, and every output is compared in every cycle.
# LOCKSTEP_GRADE=g1000 runs the grade's RTL, with its package in place of the product's. The
# release takes its offer and pickers from git too. Otherwise its offer would be the current
# file, which follows the grade's package and would read a mutated picker copy.
LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_RELEASE ?= a26922c
LOCKSTEP_SEED ?= 1
LOCKSTEP_GRADE ?=
ifneq ($(filter-out $(GRADES),$(LOCKSTEP_GRADE)),)
$(error LOCKSTEP_GRADE must be empty or one of: $(GRADES))
endif
lockstep_package := rtl/$(if $(LOCKSTEP_GRADE),$(LOCKSTEP_GRADE)/)rrd_grade_pkg.sv
lockstep_release_modules := rrd_ordering rrd_ordering_head rrd_ordering_offer rrd_lsb_pick rrd_lsb_pick_cascade
lockstep_rename := $(foreach m,$(lockstep_release_modules),-e 's/\<$(m)\>/$(m)_release_1_0/g')
lockstep_files = rtl/rrd_pkg.sv $(lockstep_package) rtl/rrd_lsb_pick_isolate.sv rtl/rrd_lsb_pick_cascade.sv \
  rtl/rrd_lsb_pick_prefix.sv rtl/rrd_lsb_pick.sv sim/fakeregfile_128x64.v rtl/rrd_sram_128x64.sv \
  rtl/rrd_ordering_offer.sv rtl/rrd_ordering_head.sv $(1) \
  $(foreach m,$(lockstep_release_modules),$(LOCKSTEP_DIR)/release/$(m).sv) tb/rrd_ordering_lockstep_tb.sv

# The release's picks stay in the cascade form whatever the grade.
define lockstep_release
rm -rf $(LOCKSTEP_DIR)/release && mkdir -p $(LOCKSTEP_DIR)/release
for m in $(lockstep_release_modules); do \
  git show $(LOCKSTEP_RELEASE):rtl/$$m.sv > $(LOCKSTEP_DIR)/release/$$m.sv || exit 1; \
  sed -i $(lockstep_rename) $(LOCKSTEP_DIR)/release/$$m.sv; \
  grep -q "^module $${m}_release_1_0\>" $(LOCKSTEP_DIR)/release/$$m.sv || { echo "$$m: not renamed"; exit 1; }; \
done
! grep -n 'rrd_grade_pkg\|PREFIX\|rrd_lsb_pick_prefix' $(LOCKSTEP_DIR)/release/*.sv
endef

ordering-lockstep:
	$(lockstep_release)
	printf '%s\n' $(call lockstep_files,rtl/rrd_ordering.sv) > $(LOCKSTEP_DIR)/files.f
	$(call simulate,$(LOCKSTEP_DIR)/files.f,rrd_ordering_lockstep_tb,$(LOCKSTEP_SEED),$(LOCKSTEP_DIR)/lockstep.log,+seed=$(LOCKSTEP_SEED))
	grep '^LOCKSTEP' $(LOCKSTEP_DIR)/lockstep.log
	grep -q '^LOCKSTEP PASS' $(LOCKSTEP_DIR)/lockstep.log

# The same bench on a copy of the reworked RTL whose tail clear ignores late links: it must fail.
ordering-lockstep-bad:
	$(lockstep_release)
	mkdir -p $(LOCKSTEP_DIR)/bad
	sed 's/ && !retire_hit\[[01]\]//' rtl/rrd_ordering.sv > $(LOCKSTEP_DIR)/bad/rrd_ordering.sv
	! cmp -s rtl/rrd_ordering.sv $(LOCKSTEP_DIR)/bad/rrd_ordering.sv
	printf '%s\n' $(call lockstep_files,$(LOCKSTEP_DIR)/bad/rrd_ordering.sv) > $(LOCKSTEP_DIR)/bad/files.f
	! ( $(call simulate,$(LOCKSTEP_DIR)/bad/files.f,rrd_ordering_lockstep_tb,$(LOCKSTEP_SEED),$(LOCKSTEP_DIR)/bad/lockstep.log,+seed=$(LOCKSTEP_SEED)) ) > /dev/null
	grep '^ERROR\|^LOCKSTEP' $(LOCKSTEP_DIR)/bad/lockstep.log
	grep -q '^LOCKSTEP FAIL' $(LOCKSTEP_DIR)/bad/lockstep.log

# The survivors of sign-off's mutant draws in the reworked partition, each in a copy of its
# RTL without the partition's assertions, through the lockstep bench: each must make the bench
# fail. The product runs the survivors of release 1.1's record run, LOCKSTEP_GRADE=g1000 those
# of the grade's ordering level. The failing case runs the copy with no mutant, which must
# survive.
LOCKSTEP_MUTANTS_product := ordering-19 ordering-93 ordering-94 top-3 top-29
LOCKSTEP_MUTANTS_g1000 := ordering-g1000-7 ordering-g1000-93 ordering-g1000-96 ordering-g1000-102
LOCKSTEP_MUTANTS ?= $(LOCKSTEP_MUTANTS_$(or $(LOCKSTEP_GRADE),product))
define lockstep_mutant_runs
$(lockstep_release)
rm -rf $(LOCKSTEP_DIR)/mutants
python3 scripts/lockstep_mutants.py $(LOCKSTEP_DIR)/mutants $(1) -- $(call lockstep_files,rtl/rrd_ordering.sv)
status=0; for m in $(1); do \
  log=$(LOCKSTEP_DIR)/mutants/$$m/lockstep.log; \
  if ( $(call simulate,$(LOCKSTEP_DIR)/mutants/$$m/files.f,rrd_ordering_lockstep_tb,$(LOCKSTEP_SEED),$$log,+seed=$(LOCKSTEP_SEED)) ) > /dev/null; then \
    echo "$$m: survived"; status=1; \
  elif grep -q '^LOCKSTEP FAIL' $$log; then \
    echo "$$m: caught, $$(grep -m1 '^ERROR cycle' $$log)"; \
  else \
    echo "$$m: no verdict, the bench did not finish"; tail -5 $$log; status=1; \
  fi; \
done; exit $$status
endef

ordering-lockstep-mutants:
	$(call lockstep_mutant_runs,$(LOCKSTEP_MUTANTS))

ordering-lockstep-mutants-bad:
	mkdir -p $(LOCKSTEP_DIR)
	! $(MAKE) --no-print-directory ordering-lockstep-mutants LOCKSTEP_MUTANTS=none \
	  LOCKSTEP_DIR=$(LOCKSTEP_DIR)/bad_mutants > $(LOCKSTEP_DIR)/mutants_bad.log 2>&1
	grep '^none: survived' $(LOCKSTEP_DIR)/mutants_bad.log

.PHONY: ordering-lockstep ordering-lockstep-bad ordering-lockstep-mutants ordering-lockstep-mutants-bad

# The picker proof, and the same proof failing on a cascade with an off-by-one
picker:
	formal/picker/run.sh

picker-bad: picker
	! formal/picker/run.sh tests/cases/picker_cascade_off_by_one.sv
	! formal/picker/run.sh rtl/rrd_lsb_pick_cascade.sv tests/cases/picker_prefix_short_span.sv

# CI
# The netlist checks' failing cases, on the placed redirector where CI has no final netlist
netlist-checks-bad: $(BUILD)/scan/rrd_redirector.placed.v
	$(MAKE) scan-flush-bad xstate-bad FINAL_NETLIST_rrd_redirector=$<

# The grade's synthesis, cell counts and early sign-off at each grade level
ci-grades: eco-source
	for grade in $(GRADES); do $(MAKE) GRADE=$$grade synth cells early || exit 1; done

# The benches' mutant runs go last and one level at a time: a mutant's equivalence proof has
# a CPU-time limit, and on a loaded machine proofs that finish alone are left undecided.
ci: ci-checks
	$(MAKE) -j1 bench bench-eco

ci-checks: ci-grades redirector-starvation redirector-starvation-bad directed directed-bad picker picker-bad path-classes-bad synth cells cells-bad cell-groups-bad check-floorplan-rrd_redirector check-floorplan-bad equiv equiv-bad early \
  check-layout-bad netlist-checks-bad flat-timing-bad

.DEFAULT_GOAL := synth

.PHONY: ci-grades ci-checks handoff netlist-checks-bad signoff flat-timing flat-timing-bad synth cells cells-bad cell-groups cell-groups-bad equiv equiv-bad early bench model picker picker-bad ci \
  $(foreach level,$(LEVELS),early-$(level) bench-$(level))
