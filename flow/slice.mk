# Policy slice flow targets (included by flow/flow.mk)

# Policy slice
FLOW_SLICE := policy_slice
FLOW_SLICE_DIR := $(FLOW_BUILD)/$(FLOW_SLICE)
FLOW_SLICE_CONFIG := flow/$(FLOW_SLICE)/config.mk
FLOW_SLICE_RTL_LIST := $(firstword $(wildcard rtl/$(FLOW_SLICE).f) build/slice_rtl/READY)
FLOW_SLICE_RTL := $(shell cat $(FLOW_SLICE_RTL_LIST) 2>/dev/null)
FLOW_SLICE_SDC := $(addprefix constraints/$(FLOW_SLICE).,flow.sdc func.sdc common.sdc)

FLOW_SLICE_SYNTH_KEY := $(call flow_key,$(FLOW_DONT_USE) \
  $(call flow_files_key,$(FLOW_SLICE_RTL_LIST) $(FLOW_SLICE_RTL) $(FLOW_SLICE_SDC) flow/scripts/scan_swap.tcl) \
  $(call flow_section,$(FLOW_SLICE_CONFIG),Design) $(call flow_section,$(FLOW_SLICE_CONFIG),Synthesis))
FLOW_SLICE_FLOORPLAN_KEY := $(call flow_key,$(FLOW_SLICE_SYNTH_KEY) \
  $(call flow_files_key,flow/scripts/slice_outline.tcl flow/scripts/slice_floorplan.tcl flow/scripts/slice_pdn.tcl flow/scripts/slice_pdn_trim.tcl) \
  $(call flow_section,$(FLOW_SLICE_CONFIG),Floorplan))
FLOW_SLICE_GPL_KEY := $(call flow_key,$(FLOW_SLICE_FLOORPLAN_KEY) \
  $(call flow_files_key,flow/scripts/post_global_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/place_checks.tcl flow/scripts/connect_supplies.tcl) $(call flow_section,$(FLOW_SLICE_CONFIG),Placement))
FLOW_SLICE_CTS_KEY := $(call flow_key,$(FLOW_SLICE_GPL_KEY) \
  $(call flow_files_key,flow/scripts/slice_pre_cts.tcl flow/scripts/slice_post_cts.tcl flow/scripts/slice_summary.tcl flow/scripts/leaf_split.tcl) \
  $(call flow_section,$(FLOW_SLICE_CONFIG),Clock tree))
FLOW_SLICE_CLOCK_REPORT_KEY := $(call flow_key,$(FLOW_SLICE_CTS_KEY) $(call flow_files_key,flow/scripts/slice_clock_report.tcl))
FLOW_SLICE_ROUTE_KEY := $(call flow_key,$(FLOW_SLICE_CTS_KEY) \
  $(call flow_files_key,flow/scripts/slice_pre_global_route.tcl flow/scripts/slice_post_global_route.tcl) $(call flow_section,$(FLOW_SLICE_CONFIG),Routing))
FLOW_SLICE_FINAL_KEY := $(call flow_key,$(FLOW_SLICE_ROUTE_KEY) \
  $(call flow_files_key,flow/scripts/slice_final_report.tcl flow/scripts/save_image.tcl))
FLOW_SLICE_ECO_KEY := $(call flow_key,$(FLOW_SLICE_FINAL_KEY) \
  $(call flow_files_key,flow/scripts/eco.tcl flow/scripts/useful_skew.tcl) $(call flow_section,$(FLOW_SLICE_CONFIG),ECO))
FLOW_SLICE_ECO_VIEWS_KEY := $(call flow_key,$(FLOW_SLICE_ECO_KEY) $(call flow_files_key,flow/scripts/abstract.tcl))
FLOW_SLICE_ABSTRACT_KEY := $(call flow_key,$(FLOW_SLICE_FINAL_KEY) $(call flow_files_key,flow/scripts/abstract.tcl))
FLOW_SLICE_GLOBAL_VIEWS_KEY := $(call flow_key,$(FLOW_SLICE_ROUTE_KEY) $(call flow_files_key,flow/scripts/abstract.tcl))
FLOW_SLICE_PLACED_VIEWS_KEY := $(call flow_key,$(FLOW_SLICE_GPL_KEY) $(call flow_files_key,flow/scripts/abstract.tcl))

.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-cts slice-grt slice-route slice-final \
  slice-eco slice-eco-views slice-abstract slice-placed-views slice-global-views slice-report slice-check

slice-synth: $(FLOW_SLICE_DIR)/stamps/synth.$(FLOW_SLICE_SYNTH_KEY)
slice-floorplan: $(FLOW_SLICE_DIR)/stamps/floorplan.$(FLOW_SLICE_FLOORPLAN_KEY)
slice-gpl: $(FLOW_SLICE_DIR)/stamps/gpl.$(FLOW_SLICE_GPL_KEY)
slice-place: $(FLOW_SLICE_DIR)/stamps/place.$(FLOW_SLICE_GPL_KEY)
slice-cts: $(FLOW_SLICE_DIR)/stamps/cts.$(FLOW_SLICE_CTS_KEY) $(FLOW_SLICE_DIR)/stamps/clock_report.$(FLOW_SLICE_CLOCK_REPORT_KEY)
slice-grt: $(FLOW_SLICE_DIR)/stamps/grt.$(FLOW_SLICE_ROUTE_KEY)
slice-route: $(FLOW_SLICE_DIR)/stamps/route.$(FLOW_SLICE_ROUTE_KEY)
slice-final: $(FLOW_SLICE_DIR)/stamps/final.$(FLOW_SLICE_FINAL_KEY)
slice-eco: $(FLOW_SLICE_DIR)/stamps/eco.$(FLOW_SLICE_ECO_KEY)
slice-eco-views: $(FLOW_SLICE_DIR)/stamps/eco_views.$(FLOW_SLICE_ECO_VIEWS_KEY)
slice-abstract: $(FLOW_SLICE_DIR)/stamps/abstract.$(FLOW_SLICE_ABSTRACT_KEY)
slice-placed-views: $(FLOW_SLICE_DIR)/stamps/placed_views.$(FLOW_SLICE_PLACED_VIEWS_KEY)
slice-global-views: $(FLOW_SLICE_DIR)/stamps/global_views.$(FLOW_SLICE_GLOBAL_VIEWS_KEY)

$(FLOW_SLICE_DIR)/stamps/synth.$(FLOW_SLICE_SYNTH_KEY):
	@mkdir -p $(@D) && rm -f $(@D)/synth.*
	$(call flow_orfs,$(FLOW_SLICE)) $(FLOW_SYNTH_STEPS)
	@touch $@

$(FLOW_SLICE_DIR)/stamps/floorplan.$(FLOW_SLICE_FLOORPLAN_KEY): $(FLOW_SLICE_DIR)/stamps/synth.$(FLOW_SLICE_SYNTH_KEY)
	@rm -f $(@D)/floorplan.*
	$(call flow_orfs,$(FLOW_SLICE)) $(FLOW_FLOORPLAN_STEPS)
	@touch $@

$(FLOW_SLICE_DIR)/stamps/gpl.$(FLOW_SLICE_GPL_KEY): $(FLOW_SLICE_DIR)/stamps/floorplan.$(FLOW_SLICE_FLOORPLAN_KEY)
	@rm -f $(@D)/gpl.*
	$(call flow_orfs,$(FLOW_SLICE)) $(FLOW_GPL_STEPS)
	@touch $@

$(FLOW_SLICE_DIR)/stamps/place.$(FLOW_SLICE_GPL_KEY): $(FLOW_SLICE_DIR)/stamps/gpl.$(FLOW_SLICE_GPL_KEY)
	@rm -f $(@D)/place.*
	$(call flow_orfs,$(FLOW_SLICE)) $(FLOW_PLACE_STEPS)
	IMAGE_ODB=$(FLOW_SLICE_DIR)/results/3_place.odb IMAGE_PNG=$(FLOW_SLICE_DIR)/$(FLOW_SLICE)_placed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/scripts/save_image.tcl > $(FLOW_SLICE_DIR)/logs/image.log 2>&1
	@touch $@

$(FLOW_SLICE_DIR)/stamps/cts.$(FLOW_SLICE_CTS_KEY): $(FLOW_SLICE_DIR)/stamps/place.$(FLOW_SLICE_GPL_KEY)
	@rm -f $(@D)/cts.*
	$(call flow_orfs,$(FLOW_SLICE)) $(FLOW_CTS_STEPS)
	@touch $@

# Insertion delay, spread and SRAM clock arrivals of the built tree
$(FLOW_SLICE_DIR)/stamps/clock_report.$(FLOW_SLICE_CLOCK_REPORT_KEY): $(FLOW_SLICE_DIR)/stamps/cts.$(FLOW_SLICE_CTS_KEY)
	@rm -f $(@D)/clock_report.*
	$(call flow_script,$(FLOW_SLICE),,flow/scripts/slice_clock_report.tcl)
	@touch $@

# Global route is judged before detailed routing starts
$(FLOW_SLICE_DIR)/stamps/grt.$(FLOW_SLICE_ROUTE_KEY): $(FLOW_SLICE_DIR)/stamps/cts.$(FLOW_SLICE_CTS_KEY)
	@rm -f $(@D)/grt.*
	$(call flow_orfs,$(FLOW_SLICE)) $(FLOW_GRT_STEPS)
	@touch $@

$(FLOW_SLICE_DIR)/stamps/route.$(FLOW_SLICE_ROUTE_KEY): $(FLOW_SLICE_DIR)/stamps/grt.$(FLOW_SLICE_ROUTE_KEY)
	@rm -f $(@D)/route.*
	$(call flow_orfs,$(FLOW_SLICE)) $(FLOW_ROUTE_STEPS)
	@touch $@

$(FLOW_SLICE_DIR)/stamps/final.$(FLOW_SLICE_FINAL_KEY): $(FLOW_SLICE_DIR)/stamps/route.$(FLOW_SLICE_ROUTE_KEY)
	@rm -f $(@D)/final.*
	$(call flow_orfs,$(FLOW_SLICE)) $(FLOW_FINAL_STEPS)
	IMAGE_ODB=$(FLOW_SLICE_DIR)/results/6_final.odb IMAGE_PNG=$(FLOW_SLICE_DIR)/$(FLOW_SLICE)_routed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/scripts/save_image.tcl > $(FLOW_SLICE_DIR)/logs/image_routed.log 2>&1
	@touch $@

# ECO: repair what the routed slice still misses on its extracted wires and
# route only the changed nets, from 6_final into 7_eco (odb, v, def, sdc, spef,
# gds), which sign-off reads. Every run starts again from 6_final; its summary
# is reports/7_eco.txt and its logs logs/eco.log and logs/7_eco_*.
$(FLOW_SLICE_DIR)/stamps/eco.$(FLOW_SLICE_ECO_KEY): $(FLOW_SLICE_DIR)/stamps/final.$(FLOW_SLICE_FINAL_KEY)
	@rm -f $(@D)/eco.*
	$(call flow_script,$(FLOW_SLICE),,flow/scripts/eco.tcl)
	$(call flow_eco_gds,$(FLOW_SLICE),)
	@touch $@

# Views of the ECO'd slice, for the top's ECO and for sign-off, written by the
# routed views' script from 7_eco through links named as it reads them
# (eco_db/6_final.odb and .spef), one session a corner. The top's flow keeps
# the views of 6_final, so a slice ECO reruns no stage of the top's flow.
$(FLOW_SLICE_DIR)/stamps/eco_views.$(FLOW_SLICE_ECO_VIEWS_KEY): $(FLOW_SLICE_DIR)/stamps/eco.$(FLOW_SLICE_ECO_KEY)
	@rm -f $(@D)/eco_views.*
	mkdir -p $(FLOW_SLICE_DIR)/eco_db
	ln -sf ../results/7_eco.odb $(FLOW_SLICE_DIR)/eco_db/6_final.odb
	ln -sf ../results/7_eco.spef $(FLOW_SLICE_DIR)/eco_db/6_final.spef
	$(call flow_eco_view,slow)
	$(call flow_eco_view,fast)
	$(call flow_eco_view,typical)
	@touch $@

# Each corner's view is written in a session of its own, so the fast view
# never takes the slow corner's clock-to-output. The routed views serve the
# top from its clock tree on and at sign-off.
$(FLOW_SLICE_DIR)/stamps/abstract.$(FLOW_SLICE_ABSTRACT_KEY): $(FLOW_SLICE_DIR)/stamps/final.$(FLOW_SLICE_FINAL_KEY)
	@rm -f $(@D)/abstract.*
	$(call flow_script,$(FLOW_SLICE),ABSTRACT_STAGE=routed ABSTRACT_CORNER=slow ABSTRACT_DIR=$(FLOW_SLICE_DIR)/abstract,flow/scripts/abstract.tcl,_routed_slow)
	$(call flow_script,$(FLOW_SLICE),ABSTRACT_STAGE=routed ABSTRACT_CORNER=fast ABSTRACT_DIR=$(FLOW_SLICE_DIR)/abstract,flow/scripts/abstract.tcl,_routed_fast)
	$(call flow_script,$(FLOW_SLICE),ABSTRACT_STAGE=routed ABSTRACT_CORNER=typical ABSTRACT_DIR=$(FLOW_SLICE_DIR)/abstract,flow/scripts/abstract.tcl,_routed_typical)
	@touch $@

# Views at global route, for a top whose clock tree starts before the slice
# is routed
$(FLOW_SLICE_DIR)/stamps/global_views.$(FLOW_SLICE_GLOBAL_VIEWS_KEY): $(FLOW_SLICE_DIR)/stamps/grt.$(FLOW_SLICE_ROUTE_KEY)
	@rm -f $(@D)/global_views.*
	$(call flow_script,$(FLOW_SLICE),ABSTRACT_STAGE=global ABSTRACT_CORNER=slow ABSTRACT_DIR=$(FLOW_SLICE_DIR)/global_views,flow/scripts/abstract.tcl,_global_slow)
	$(call flow_script,$(FLOW_SLICE),ABSTRACT_STAGE=global ABSTRACT_CORNER=fast ABSTRACT_DIR=$(FLOW_SLICE_DIR)/global_views,flow/scripts/abstract.tcl,_global_fast)
	$(call flow_script,$(FLOW_SLICE),ABSTRACT_STAGE=global ABSTRACT_CORNER=typical ABSTRACT_DIR=$(FLOW_SLICE_DIR)/global_views,flow/scripts/abstract.tcl,_global_typical)
	@touch $@

# The placed views carry the top through synthesis and placement, so that the
# top's early stages do not wait for the routed slice
$(FLOW_SLICE_DIR)/stamps/placed_views.$(FLOW_SLICE_PLACED_VIEWS_KEY): $(FLOW_SLICE_DIR)/stamps/place.$(FLOW_SLICE_GPL_KEY)
	@rm -f $(@D)/placed_views.*
	$(call flow_script,$(FLOW_SLICE),ABSTRACT_STAGE=placed ABSTRACT_CORNER=slow ABSTRACT_DIR=$(FLOW_SLICE_DIR)/placed_views,flow/scripts/abstract.tcl,_placed_slow)
	$(call flow_script,$(FLOW_SLICE),ABSTRACT_STAGE=placed ABSTRACT_CORNER=fast ABSTRACT_DIR=$(FLOW_SLICE_DIR)/placed_views,flow/scripts/abstract.tcl,_placed_fast)
	$(call flow_script,$(FLOW_SLICE),ABSTRACT_STAGE=placed ABSTRACT_CORNER=typical ABSTRACT_DIR=$(FLOW_SLICE_DIR)/placed_views,flow/scripts/abstract.tcl,_placed_typical)
	@touch $@

# Worst paths and congestion of the placed slice
slice-report: $(FLOW_SLICE_DIR)/stamps/place.$(FLOW_SLICE_GPL_KEY)
	$(call flow_script,$(FLOW_SLICE),,flow/scripts/placed_report.tcl)

# Floorplan and scan targets of the placed slice
slice-check: $(FLOW_SLICE_DIR)/stamps/gpl.$(FLOW_SLICE_GPL_KEY)
	CHECK_ODB=$(FLOW_SLICE_DIR)/results/3_3_place_gp.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl


# One corner's view of the ECO'd slice
define flow_eco_view
$(call flow_orfs,$(FLOW_SLICE)) vars > /dev/null
. $(FLOW_SLICE_DIR)/objects/vars.sh && export SCRIPTS_DIR=$$FLOW_HOME/scripts && \
  RESULTS_DIR=$(CURDIR)/$(FLOW_SLICE_DIR)/eco_db ABSTRACT_STAGE=routed ABSTRACT_CORNER=$(1) \
  ABSTRACT_DIR=$(FLOW_SLICE_DIR)/eco_views $(OPENROAD_RUN) flow/scripts/abstract.tcl \
  > $(FLOW_SLICE_DIR)/logs/abstract_eco_$(1).log 2>&1
endef
