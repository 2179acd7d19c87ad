# FLOORPLAN AND PLACEMENT

FLOW_PARTITION_LEVELS := rrd_redirector rrd_ordering
FLOW_TOP_LEVEL := queich_rrd
FLOW_LEVELS := $(FLOW_PARTITION_LEVELS) $(FLOW_TOP_LEVEL)
FLOW_THREADS = $(LAYOUT_THREADS)
LAYOUT_DIR ?= build
SETTINGS ?= flow/settings
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_VIEWER ?= openroad
IMAGE_DIR ?= doc/images
IMAGE_SCALER ?= convert
flow_netlist = $(or $(NETLIST_$(1)),$(LAYOUT_DIR)/$(1)/synth.v)
flow_sdc = $(or $(SDC_$(1)),constraints/$(1).sdc)
flow_partitions = $(if $(filter $(FLOW_TOP_LEVEL),$(1)),$(FLOW_PARTITION_LEVELS))
VIEW_CORNERS := slow typical fast
flow_views = $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/$(1)/$(1)_$(corner).lib)
flow_abstracts = $(foreach p,$(call flow_partitions,$(1)),$(LAYOUT_DIR)/$(p)/$(p).lef $(call flow_views,$(p)))
FLOORPLAN_SCRIPTS := $(addprefix flow/,load.tcl floorplan.tcl pins.tcl scan_swap.tcl)
flow_floorplan_scripts = $(FLOORPLAN_SCRIPTS) $(if $(call flow_partitions,$(1)),flow/partitions.tcl flow/power_top.tcl,flow/macros.tcl flow/power_partition.tcl)

# A stage is redone when the content of an input changes, not its date: stages depend on a
# stamp of each source file, which is rewritten only when the file's checksum changes.
STAMP_DIR ?= $(LAYOUT_DIR)/stamps
stamp = $(patsubst %,$(STAMP_DIR)/%.sha256,$(1))
$(STAMP_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.$$$$ && { cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@; }
FORCE:
.PHONY: FORCE

# The layout tool is run through tools/tools.mk, which must define LAYOUT_TOOL_RUN taking
# the stage script and the log file, with the FLOW_* variables in the environment.
LAYOUT_TOOL_RUN ?= $(error LAYOUT_TOOL_RUN is not defined: tools/tools.mk must provide the layout tool's run macro)

flow_env = export FLOW_LEVEL=$(1) FLOW_DIR=$(abspath flow) FLOW_SETTINGS=$(abspath $(SETTINGS)/$(1).tcl) FLOW_RESULTS=$(abspath $(LAYOUT_DIR)/$(1)) \
  FLOW_ROOT=$(abspath $(LAYOUT_DIR)) FLOW_NETLIST=$(abspath $(call flow_netlist,$(1))) \
  FLOW_SDC=$(abspath $(call flow_sdc,$(1))) FLOW_PARTITIONS="$(call flow_partitions,$(1))" \
  FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(if $(LAYOUT_HOOKS),FLOW_HOOKS=$(LAYOUT_HOOKS))
# From the clock tree on, stages repair the slow and the fast corner together.
routed_env = FLOW_CORNERS="slow fast" FLOW_CLOCK_TREE=1
GDS_MERGE ?= $(PYTHON_EXE) scripts/def_to_gds.py

define flow_level
$(LAYOUT_DIR)/$(1)/1_floorplan.odb: $(call stamp,$(call flow_floorplan_scripts,$(1)) flow/load.tcl $(SETTINGS)/$(1).tcl $(call flow_netlist,$(1)) $(call flow_sdc,$(1))) $(call flow_abstracts,$(1)) \
  $(if $(PIN_DEF_$(1)),$(call stamp,$(PIN_DEF_$(1)))) $(call stamp,$(patsubst $(CURDIR)/%,%,$(wildcard $(LAYOUT_HOOKS)/optimization.tcl)))
	mkdir -p $$(@D)/logs
	$(call flow_env,$(1)) FLOW_INPUT=netlist $(if $(PIN_DEF_$(1)),FLOW_PIN_DEF=$(abspath $(PIN_DEF_$(1)))); \
	  $$(call LAYOUT_TOOL_RUN,$(abspath flow/floorplan.tcl),$$(@D)/logs/1_floorplan.log)

$(LAYOUT_DIR)/$(1)/2_global_place.odb: $(LAYOUT_DIR)/$(1)/1_floorplan.odb $(call stamp,flow/global_place.tcl flow/scan_stitch.tcl)
	$(call flow_env,$(1)) FLOW_INPUT=$$(abspath $$<); $$(call LAYOUT_TOOL_RUN,$(abspath flow/global_place.tcl),$$(@D)/logs/2_global_place.log)

$(LAYOUT_DIR)/$(1)/3_detail_place.odb: $(LAYOUT_DIR)/$(1)/2_global_place.odb $(call stamp,flow/detail_place.tcl flow/vt_share.tcl)
	$(call flow_env,$(1)) FLOW_INPUT=$$(abspath $$<); $$(call LAYOUT_TOOL_RUN,$(abspath flow/detail_place.tcl),$$(@D)/logs/3_detail_place.log)

$(LAYOUT_DIR)/$(1)/4_cts.odb: $(LAYOUT_DIR)/$(1)/3_detail_place.odb $(call stamp,flow/cts.tcl flow/vt_share.tcl)
	$(call flow_env,$(1)) FLOW_INPUT=$$(abspath $$<) FLOW_CORNERS="slow fast"; $$(call LAYOUT_TOOL_RUN,$(abspath flow/cts.tcl),$$(@D)/logs/4_cts.log)

$(LAYOUT_DIR)/$(1)/5_global_route.odb: $(LAYOUT_DIR)/$(1)/4_cts.odb $(call stamp,flow/global_route.tcl flow/vt_share.tcl)
	$(call flow_env,$(1)) FLOW_INPUT=$$(abspath $$<) $(routed_env); $$(call LAYOUT_TOOL_RUN,$(abspath flow/global_route.tcl),$$(@D)/logs/5_global_route.log)

$(LAYOUT_DIR)/$(1)/6_detail_route.odb: $(LAYOUT_DIR)/$(1)/5_global_route.odb $(call stamp,flow/detail_route.tcl)
	$(call flow_env,$(1)) FLOW_INPUT=$$(abspath $$<) $(routed_env); $$(call LAYOUT_TOOL_RUN,$(abspath flow/detail_route.tcl),$$(@D)/logs/6_detail_route.log)

# The last violations are repaired on the routed database, which then gives the final views.
$(LAYOUT_DIR)/$(1)/6_final.odb $(LAYOUT_DIR)/$(1)/6_final.def $(LAYOUT_DIR)/$(1)/6_final.v $(LAYOUT_DIR)/$(1)/6_final.spef &: \
  $(LAYOUT_DIR)/$(1)/6_detail_route.odb $(call stamp,flow/eco.tcl) $(call stamp,$(patsubst $(CURDIR)/%,%,$(wildcard $(LAYOUT_HOOKS)/routed_repair.tcl)))
	$(call flow_env,$(1)) FLOW_INPUT=$$(abspath $$<) $(routed_env); $$(call LAYOUT_TOOL_RUN,$(abspath flow/eco.tcl),$$(@D)/logs/6_eco.log)

$(LAYOUT_DIR)/$(1)/$(1).gds: $(LAYOUT_DIR)/$(1)/6_final.def $(call stamp,scripts/def_to_gds.py) $(foreach p,$(call flow_partitions,$(1)),$(LAYOUT_DIR)/$(p)/$(p).gds)
	$(GDS_MERGE) --def $$< --platform $(PLATFORM_DIR) --out $$@ $(foreach p,$(call flow_partitions,$(1)),--lef $(LAYOUT_DIR)/$(p)/$(p).lef --gds $(LAYOUT_DIR)/$(p)/$(p).gds) \
	  > $$(@D)/logs/7_gds.log 2>&1 || { tail -20 $$(@D)/logs/7_gds.log; false; }

# Each corner's view is written in a session of its own, and the LEF with the slow view.
$(LAYOUT_DIR)/$(1)/$(1).lef $(LAYOUT_DIR)/$(1)/$(1)_slow.lib &: $(LAYOUT_DIR)/$(1)/6_final.odb $(LAYOUT_DIR)/$(1)/6_final.spef $(call stamp,flow/abstract.tcl flow/load.tcl) $(VIEW_SDC_$(1))
	$(call flow_env,$(1)) FLOW_INPUT=$$(abspath $$<) FLOW_CORNER=slow FLOW_CLOCK_TREE=1 $(if $(VIEW_SDC_$(1)),FLOW_SDC=$(abspath $(VIEW_SDC_$(1)))); \
	  $$(call LAYOUT_TOOL_RUN,$(abspath flow/abstract.tcl),$$(@D)/logs/7_abstract_slow.log)

$(foreach corner,typical fast,$(LAYOUT_DIR)/$(1)/$(1)_$(corner).lib): $(LAYOUT_DIR)/$(1)/$(1)_%.lib: $(LAYOUT_DIR)/$(1)/6_final.odb $(LAYOUT_DIR)/$(1)/6_final.spef $(call stamp,flow/abstract.tcl flow/load.tcl) $(VIEW_SDC_$(1))
	$(call flow_env,$(1)) FLOW_INPUT=$$(abspath $$<) FLOW_CORNER=$$* FLOW_CLOCK_TREE=1 $(if $(VIEW_SDC_$(1)),FLOW_SDC=$(abspath $(VIEW_SDC_$(1)))); \
	  $$(call LAYOUT_TOOL_RUN,$(abspath flow/abstract.tcl),$$(@D)/logs/7_abstract_$$*.log)

abstract-$(1): $(LAYOUT_DIR)/$(1)/$(1).lef $(call flow_views,$(1))

$(IMAGE_DIR)/$(1)_placed.png: $(LAYOUT_DIR)/$(1)/3_detail_place.odb $(call stamp,flow/image.tcl)
	$(call flow_env,$(1)) FLOW_IMAGE=$(abspath $(LAYOUT_DIR)/$(1))/placed_full.png FLOW_IMAGE_STAGE=3_detail_place QT_QPA_PLATFORM=offscreen; \
	  $(LAYOUT_VIEWER) -no_init -no_splash -exit $(abspath flow/image.tcl) > $(LAYOUT_DIR)/$(1)/logs/image.log 2>&1
	$(IMAGE_SCALER) $(LAYOUT_DIR)/$(1)/placed_full.png -resize 640x -colors 64 $$@

$(IMAGE_DIR)/$(1)_routed.png: $(LAYOUT_DIR)/$(1)/6_final.odb $(call stamp,flow/image.tcl)
	$(call flow_env,$(1)) FLOW_IMAGE=$(abspath $(LAYOUT_DIR)/$(1))/routed_full.png FLOW_IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen; \
	  $(LAYOUT_VIEWER) -no_init -no_splash -exit $(abspath flow/image.tcl) > $(LAYOUT_DIR)/$(1)/logs/image_routed.log 2>&1
	$(IMAGE_SCALER) $(LAYOUT_DIR)/$(1)/routed_full.png -resize 640x -colors 64 $$@

floorplan-$(1): $(LAYOUT_DIR)/$(1)/1_floorplan.odb
place-$(1): $(LAYOUT_DIR)/$(1)/3_detail_place.odb
cts-$(1): $(LAYOUT_DIR)/$(1)/4_cts.odb
global-route-$(1): $(LAYOUT_DIR)/$(1)/5_global_route.odb
route-$(1): $(LAYOUT_DIR)/$(1)/6_final.odb
gds-$(1): $(LAYOUT_DIR)/$(1)/$(1).gds
check-floorplan-$(1): $(LAYOUT_DIR)/$(1)/3_detail_place.odb
	python3 scripts/check_floorplan.py --settings $(SETTINGS)/$(1).tcl --def $(LAYOUT_DIR)/$(1)/3_detail_place.def \
	  --floorplan $(LAYOUT_DIR)/$(1)/1_floorplan.def --platform $(PLATFORM_DIR) $(foreach p,$(call flow_partitions,$(1)),--lef $(LAYOUT_DIR)/$(p)/$(p).lef)
.PHONY: floorplan-$(1) place-$(1) cts-$(1) global-route-$(1) route-$(1) gds-$(1) check-floorplan-$(1) abstract-$(1)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

floorplan: $(foreach level,$(FLOW_LEVELS),floorplan-$(level))
place: $(foreach level,$(FLOW_LEVELS),place-$(level))
layout-images: $(foreach level,$(FLOW_LEVELS),$(IMAGE_DIR)/$(level)_placed.png $(IMAGE_DIR)/$(level)_routed.png)
check-floorplan: $(foreach level,$(FLOW_LEVELS),check-floorplan-$(level))

# A redirector with its west macro turned outward, a command pin on the north edge and one
# chain entered through a single inverter. The check must fail on all three, with exit code 1
# (a finding, not a read error), and pass the chain entered through an inverter pair.
check-floorplan-bad:
	python3 scripts/check_floorplan.py --settings flow/settings/rrd_redirector.tcl \
	  --def tests/cases/floorplan_bad/rrd_redirector.def --platform $(PLATFORM_DIR) > $(LAYOUT_DIR)/floorplan_bad.txt; \
	  test $$? -eq 1
	grep -q 'its pins must face east' $(LAYOUT_DIR)/floorplan_bad.txt
	grep -q 'cmd_valid on the top edge' $(LAYOUT_DIR)/floorplan_bad.txt
	grep -q 'chain 2 breaks after 0 flops' $(LAYOUT_DIR)/floorplan_bad.txt
	! grep -q 'chain 3 ' $(LAYOUT_DIR)/floorplan_bad.txt

.PHONY: floorplan place layout-images check-floorplan check-floorplan-bad
