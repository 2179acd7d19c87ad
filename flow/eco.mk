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
	$(eco_env) FLOW_INPUT=$(abspath $<) FLOW_CORNER=slow FLOW_CLOCK_TREE=1; \
	  $(call LAYOUT_TOOL_RUN,$(abspath flow/eco_views.tcl),$(ECO_RESULTS)/logs/7_views_slow.log)

$(foreach corner,typical fast,$(ECO_RESULTS)/$(ECO_LEVEL)_$(corner).lib): $(ECO_RESULTS)/$(ECO_LEVEL)_%.lib: $(ECO_RESULTS)/7_eco.odb $(ECO_RESULTS)/7_eco.spef $(call stamp,flow/eco_views.tcl flow/load.tcl)
	$(eco_env) FLOW_INPUT=$(abspath $<) FLOW_CORNER=$* FLOW_CLOCK_TREE=1; \
	  $(call LAYOUT_TOOL_RUN,$(abspath flow/eco_views.tcl),$(ECO_RESULTS)/logs/7_views_$*.log)

eco-route: $(ECO_RESULTS)/7_eco.odb
eco-gds: $(ECO_RESULTS)/$(ECO_LEVEL).gds
eco-views: $(ECO_RESULTS)/$(ECO_LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_RESULTS)/$(ECO_LEVEL)_$(corner).lib)
.PHONY: eco-route eco-gds eco-views
