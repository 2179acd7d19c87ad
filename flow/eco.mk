# REFRESH LEAD ECO
# A scripted change on the frozen routed redirector. Its results stand apart from the frozen
# ones, in $(ECO_RESULTS), and the frozen database is never written.
ECO_LEVEL := rrd_redirector
ECO_RESULTS := $(LAYOUT_DIR)/eco/$(ECO_LEVEL)
ECO_START := $(LAYOUT_DIR)/$(ECO_LEVEL)/6_final
eco_env = $(call flow_env,$(ECO_LEVEL)) FLOW_RESULTS=$(abspath $(ECO_RESULTS))

$(ECO_RESULTS)/7_eco.odb $(ECO_RESULTS)/7_eco.def $(ECO_RESULTS)/7_eco.v $(ECO_RESULTS)/7_eco.spef &: \
  $(ECO_START).odb $(ECO_START).spef $(call stamp,flow/refresh_lead_eco.tcl flow/load.tcl) \
  $(call stamp,$(patsubst $(CURDIR)/%,%,$(wildcard $(LAYOUT_HOOKS)/routed_repair.tcl)))
	mkdir -p $(ECO_RESULTS)/logs
	$(eco_env) FLOW_INPUT=$(abspath $(ECO_START).odb) ECO_START_SPEF=$(abspath $(ECO_START).spef) $(routed_env); \
	  $(call LAYOUT_TOOL_RUN,$(abspath flow/refresh_lead_eco.tcl),$(ECO_RESULTS)/logs/7_eco.log)

$(ECO_RESULTS)/$(ECO_LEVEL).gds: $(ECO_RESULTS)/7_eco.def $(call stamp,scripts/def_to_gds.py)
	$(GDS_MERGE) --def $< --platform $(PLATFORM_DIR) --out $@ > $(ECO_RESULTS)/logs/7_gds.log 2>&1 \
	  || { tail -20 $(ECO_RESULTS)/logs/7_gds.log; false; }

$(ECO_RESULTS)/$(ECO_LEVEL).lef $(ECO_RESULTS)/$(ECO_LEVEL)_slow.lib &: $(ECO_RESULTS)/7_eco.odb $(ECO_RESULTS)/7_eco.spef $(call stamp,flow/eco_views.tcl flow/load.tcl)
	$(eco_env) FLOW_INPUT=$(abspath $<) ECO_SPEF=$(abspath $(ECO_RESULTS)/7_eco.spef) FLOW_CORNER=slow FLOW_CLOCK_TREE=1; \
	  $(call LAYOUT_TOOL_RUN,$(abspath flow/eco_views.tcl),$(ECO_RESULTS)/logs/7_views_slow.log)

$(foreach corner,typical fast,$(ECO_RESULTS)/$(ECO_LEVEL)_$(corner).lib): $(ECO_RESULTS)/$(ECO_LEVEL)_%.lib: $(ECO_RESULTS)/7_eco.odb $(ECO_RESULTS)/7_eco.spef $(call stamp,flow/eco_views.tcl flow/load.tcl)
	$(eco_env) FLOW_INPUT=$(abspath $<) ECO_SPEF=$(abspath $(ECO_RESULTS)/7_eco.spef) FLOW_CORNER=$* FLOW_CLOCK_TREE=1; \
	  $(call LAYOUT_TOOL_RUN,$(abspath flow/eco_views.tcl),$(ECO_RESULTS)/logs/7_views_$*.log)

eco-route: $(ECO_RESULTS)/7_eco.odb
eco-gds: $(ECO_RESULTS)/$(ECO_LEVEL).gds
eco-views: $(ECO_RESULTS)/$(ECO_LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_RESULTS)/$(ECO_LEVEL)_$(corner).lib)
.PHONY: eco-route eco-gds eco-views

# The top keeps its frozen database. Only its GDS is merged again, with the ECO'd redirector
# in all four places.
ECO_TOP_RESULTS := $(LAYOUT_DIR)/eco/$(FLOW_TOP_LEVEL)
$(ECO_TOP_RESULTS)/$(FLOW_TOP_LEVEL).gds: $(LAYOUT_DIR)/$(FLOW_TOP_LEVEL)/6_final.def $(call stamp,scripts/def_to_gds.py) \
  $(ECO_RESULTS)/$(ECO_LEVEL).gds $(ECO_RESULTS)/$(ECO_LEVEL).lef $(LAYOUT_DIR)/rrd_ordering/rrd_ordering.gds $(LAYOUT_DIR)/rrd_ordering/rrd_ordering.lef
	mkdir -p $(ECO_TOP_RESULTS)/logs
	$(GDS_MERGE) --def $< --platform $(PLATFORM_DIR) --out $@ \
	  --lef $(ECO_RESULTS)/$(ECO_LEVEL).lef --gds $(ECO_RESULTS)/$(ECO_LEVEL).gds \
	  --lef $(LAYOUT_DIR)/rrd_ordering/rrd_ordering.lef --gds $(LAYOUT_DIR)/rrd_ordering/rrd_ordering.gds \
	  > $(ECO_TOP_RESULTS)/logs/7_gds.log 2>&1 || { tail -20 $(ECO_TOP_RESULTS)/logs/7_gds.log; false; }

eco-top-gds: $(ECO_TOP_RESULTS)/$(FLOW_TOP_LEVEL).gds
eco-layouts: eco-gds eco-views eco-top-gds
.PHONY: eco-top-gds eco-layouts

# ECO MEASURES
# Changed instances and macro placements against the frozen database, and the partition
# view that the top's GDS holds in its four places.
ECO_CHECK_DIR := $(LAYOUT_DIR)/eco/checks
eco-share: $(ECO_RESULTS)/7_eco.def $(ECO_TOP_RESULTS)/$(FLOW_TOP_LEVEL).gds
	mkdir -p $(ECO_CHECK_DIR)
	$(PYTHON_EXE) scripts/eco_share.py --start $(ECO_START).def --eco $(ECO_RESULTS)/7_eco.def \
	  --top-def $(LAYOUT_DIR)/$(FLOW_TOP_LEVEL)/6_final.def --top-gds $(ECO_TOP_RESULTS)/$(FLOW_TOP_LEVEL).gds \
	  --partition-gds $(ECO_RESULTS)/$(ECO_LEVEL).gds --partition $(ECO_LEVEL) --report $(ECO_CHECK_DIR)/eco_share.txt

# The same measure on an ECO database with one SRAM moved by a site and a top GDS that holds
# the frozen redirector: it must fail on both, with exit code 1.
eco-share-bad: $(ECO_RESULTS)/7_eco.def $(LAYOUT_DIR)/$(FLOW_TOP_LEVEL)/$(FLOW_TOP_LEVEL).gds
	mkdir -p $(ECO_CHECK_DIR)
	sed '0,/\(fakeregfile_64x64 + FIXED ( \)\([0-9]*\)/s//\1999\2/' $(ECO_RESULTS)/7_eco.def > $(ECO_CHECK_DIR)/moved_macro.def
	$(PYTHON_EXE) scripts/eco_share.py --start $(ECO_START).def --eco $(ECO_CHECK_DIR)/moved_macro.def \
	  --top-def $(LAYOUT_DIR)/$(FLOW_TOP_LEVEL)/6_final.def --top-gds $(LAYOUT_DIR)/$(FLOW_TOP_LEVEL)/$(FLOW_TOP_LEVEL).gds \
	  --partition-gds $(ECO_RESULTS)/$(ECO_LEVEL).gds --partition $(ECO_LEVEL) --report $(ECO_CHECK_DIR)/eco_share_bad.txt \
	  > $(ECO_CHECK_DIR)/eco_share_bad.log; test $$? -eq 1
	grep -q 'macro fault: .* moved' $(ECO_CHECK_DIR)/eco_share_bad.log
	grep -q 'view fault: ' $(ECO_CHECK_DIR)/eco_share_bad.log
.PHONY: eco-share eco-share-bad

# THE TILE'S VIEWS
# The chip places the tile 48 times, so the top gets a LEF and a Liberty view per corner too,
# written from its frozen database with the ECO'd redirector's views below it (FLOW_ROOT) and
# from its functional constraints without the input drivers, which a view would count twice.
$(LAYOUT_DIR)/eco/rrd_ordering:
	mkdir -p $(@D) && ln -sfn $(abspath $(LAYOUT_DIR)/rrd_ordering) $@

$(ECO_TOP_RESULTS)/view.func.sdc: constraints/$(FLOW_TOP_LEVEL).func.sdc
	mkdir -p $(@D)/logs
	sed '/^set_driving_cell/d' $< > $@

eco_top_view_inputs = $(LAYOUT_DIR)/$(FLOW_TOP_LEVEL)/6_final.odb $(LAYOUT_DIR)/$(FLOW_TOP_LEVEL)/6_final.spef \
  $(ECO_TOP_RESULTS)/view.func.sdc $(LAYOUT_DIR)/eco/rrd_ordering $(ECO_RESULTS)/$(ECO_LEVEL)_%.lib \
  $(call stamp,flow/eco_views.tcl flow/load.tcl)
eco_top_view_env = $(call flow_env,$(FLOW_TOP_LEVEL)) FLOW_RESULTS=$(abspath $(ECO_TOP_RESULTS)) \
  FLOW_ROOT=$(abspath $(LAYOUT_DIR)/eco) FLOW_SDC=$(abspath $(ECO_TOP_RESULTS)/view.func.sdc) \
  FLOW_INPUT=$(abspath $(LAYOUT_DIR)/$(FLOW_TOP_LEVEL)/6_final.odb) \
  ECO_SPEF=$(abspath $(LAYOUT_DIR)/$(FLOW_TOP_LEVEL)/6_final.spef) FLOW_CLOCK_TREE=1

$(ECO_TOP_RESULTS)/$(FLOW_TOP_LEVEL).lef $(ECO_TOP_RESULTS)/$(FLOW_TOP_LEVEL)_slow.lib &: $(subst %,slow,$(eco_top_view_inputs))
	$(eco_top_view_env) FLOW_CORNER=slow; \
	  $(call LAYOUT_TOOL_RUN,$(abspath flow/eco_views.tcl),$(ECO_TOP_RESULTS)/logs/7_views_slow.log)

$(ECO_TOP_RESULTS)/$(FLOW_TOP_LEVEL)_typical.lib: $(subst %,typical,$(eco_top_view_inputs))
	$(eco_top_view_env) FLOW_CORNER=typical; \
	  $(call LAYOUT_TOOL_RUN,$(abspath flow/eco_views.tcl),$(ECO_TOP_RESULTS)/logs/7_views_typical.log)

$(ECO_TOP_RESULTS)/$(FLOW_TOP_LEVEL)_fast.lib: $(subst %,fast,$(eco_top_view_inputs))
	$(eco_top_view_env) FLOW_CORNER=fast; \
	  $(call LAYOUT_TOOL_RUN,$(abspath flow/eco_views.tcl),$(ECO_TOP_RESULTS)/logs/7_views_fast.log)

eco-top-views: $(ECO_TOP_RESULTS)/$(FLOW_TOP_LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_TOP_RESULTS)/$(FLOW_TOP_LEVEL)_$(corner).lib)
.PHONY: eco-top-views

# PICTURE
$(IMAGE_DIR)/$(ECO_LEVEL)_eco_routed.png: $(ECO_RESULTS)/7_eco.def $(call stamp,flow/image.tcl)
	$(eco_env) FLOW_IMAGE=$(abspath $(ECO_RESULTS))/routed_full.png FLOW_IMAGE_STAGE=7_eco QT_QPA_PLATFORM=offscreen; \
	  $(LAYOUT_VIEWER) -no_init -no_splash -exit $(abspath flow/image.tcl) > $(ECO_RESULTS)/logs/image.log 2>&1
	$(IMAGE_SCALER) $(ECO_RESULTS)/routed_full.png -resize 640x -colors 64 $@

eco-image: $(IMAGE_DIR)/$(ECO_LEVEL)_eco_routed.png
.PHONY: eco-image
