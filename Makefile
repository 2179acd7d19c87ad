LEVELS := queich_rrd rrd_redirector rrd_ordering
PARTITIONS := rrd_redirector rrd_ordering

include tools/tools.mk

# The flow times scan_en as a signal, so that shift paths get hold repair.
$(foreach level,$(LEVELS),$(eval SDC_$(level) := constraints/$(level).flow.sdc))
-include flow/flow.mk

# DESIGN FILES
design_json = $(if $(filter queich_rrd,$(1)),design.json,designs/$(1).json)
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(call design_json,$(1)) 2>/dev/null)

# SYNTHESIS
# The top is built with the partitions as black boxes, timed by their slow views where the
# flow has written them and by their RTL ports alone until then.
SYNTH_OPTIONS_rrd_redirector := reset rst_n
SYNTH_OPTIONS_rrd_ordering := reset rst_n
partition_views := $(wildcard $(foreach p,$(PARTITIONS),build/$(p)/$(p)_slow.lib))
SYNTH_OPTIONS_queich_rrd := $(foreach p,$(PARTITIONS),blackbox $(p)) $(foreach view,$(partition_views),lib $(view))

define synth_level
build/$(1)/synth.v: $(call stamp,$(call design_json,$(1)) $(call design_files,$(1)) constraints/$(1).func.sdc tools/synth.tcl \
  $(if $(filter queich_rrd,$(1)),$(partition_views)))
	@test -n "$(call design_files,$(1))" || { echo "$(call design_json,$(1)) names no RTL files"; false; }
	mkdir -p build/$(1)/synth
	printf '%s\n' $(call design_files,$(1)) > build/$(1)/synth/sources.f
	$$(call synthesize,$(1),build/$(1)/synth/sources.f,constraints/$(1).func.sdc,$$@,build/$(1)/synth,$(SYNTH_OPTIONS_$(1)))

build/$(1)/synth/cells.txt: build/$(1)/synth.v tools/cells.awk
	$$(call count_cells,build/$(1)/synth/usage.txt,$(1),$$@)

synth-$(1): build/$(1)/synth.v
.PHONY: synth-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

synth: $(foreach level,$(LEVELS),synth-$(level))

cells: $(foreach level,$(LEVELS),build/$(level)/synth/cells.txt)
	@cat $^

# A count with a third of its cells in SLVT: the summary must fail on it.
cells-bad:
	! awk -v level=cells_bad -f tools/cells.awk tests/cases/cells_slvt_over.counts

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

# SIGN-OFF
early-rrd_redirector: build/rrd_redirector/3_detail_place.odb
	signoff run signoff/rrd_redirector.toml --early build/rrd_redirector/3_detail_place.def

early-rrd_ordering: build/rrd_ordering/synth.v
	signoff run signoff/rrd_ordering.toml --early $<

early-queich_rrd: build/queich_rrd/synth.v
	signoff run signoff/queich_rrd.toml --early $<

early: $(foreach level,$(LEVELS),early-$(level))

$(foreach level,$(LEVELS),$(eval bench-$(level): ; signoff run signoff/$(level).toml --only lock,design,bench,mutants))

bench: $(foreach level,$(LEVELS),bench-$(level))

# MODELS
model:
	formal/murphi/run.sh

# The picker proof, and the same proof failing on a cascade with an off-by-one
picker:
	formal/picker/run.sh

picker-bad: picker
	! formal/picker/run.sh tests/cases/picker_cascade_off_by_one.sv

# CI
ci: bench picker picker-bad synth cells cells-bad check-floorplan-rrd_redirector check-floorplan-bad equiv equiv-bad early

.DEFAULT_GOAL := synth

.PHONY: synth cells cells-bad equiv equiv-bad early bench model picker picker-bad ci \
  $(foreach level,$(LEVELS),early-$(level) bench-$(level))
