# Policy mapper flow targets (included by flow/flow.mk)

# Policy mapper
FLOW_TOP := policy_mapper
FLOW_TOP_DIR := $(FLOW_BUILD)/$(FLOW_TOP)
FLOW_TOP_CONFIG := flow/$(FLOW_TOP)/config.mk
FLOW_TOP_RTL_LIST := $(firstword $(wildcard rtl/$(FLOW_TOP).f) build/top_rtl/READY)
FLOW_TOP_RTL := $(shell cat $(FLOW_TOP_RTL_LIST) 2>/dev/null)
FLOW_TOP_SDC := $(addprefix constraints/$(FLOW_TOP).,flow.sdc func.sdc common.sdc)

# The top's synthesis and placement run on the placed slice's views, and
# its clock tree and routing on the slice's views at global route, so that
# the top's flow runs beside the slice's route and ECO. Every stage sees one
# LEF, since the slice's pins and supply straps are set at its floorplan;
# the top's final report, ECO and sign-off read the routed and ECO'd
# slice. FLOW_TOP_PLACE_VIEWS = routed and FLOW_TOP_TREE_VIEWS = routed run
# the whole top on the routed slice's views instead.
FLOW_TOP_PLACE_VIEWS ?= placed
FLOW_TOP_PLACE_VIEWS_DIR := $(if $(filter placed,$(FLOW_TOP_PLACE_VIEWS)),placed_views,abstract)
FLOW_TOP_PLACE_VIEWS_STAMP := $(if $(filter placed,$(FLOW_TOP_PLACE_VIEWS)),placed_views.$(FLOW_SLICE_PLACED_VIEWS_KEY),abstract.$(FLOW_SLICE_ABSTRACT_KEY))
FLOW_TOP_PLACED_VIEWS := SLICE_VIEWS=$(CURDIR)/$(FLOW_SLICE_DIR)/$(FLOW_TOP_PLACE_VIEWS_DIR)
FLOW_TOP_TREE_VIEWS ?= global
FLOW_TOP_VIEWS_DIR := $(if $(filter global,$(FLOW_TOP_TREE_VIEWS)),global_views,abstract)
FLOW_TOP_VIEWS_STAMP := $(if $(filter global,$(FLOW_TOP_TREE_VIEWS)),global_views.$(FLOW_SLICE_GLOBAL_VIEWS_KEY),abstract.$(FLOW_SLICE_ABSTRACT_KEY))
FLOW_TOP_ROUTED_VIEWS := SLICE_VIEWS=$(CURDIR)/$(FLOW_SLICE_DIR)/$(FLOW_TOP_VIEWS_DIR)

FLOW_TOP_SYNTH_KEY := $(call flow_key,$(FLOW_DONT_USE) $(FLOW_TOP_PLACE_VIEWS_STAMP) \
  $(call flow_files_key,$(FLOW_TOP_RTL_LIST) $(FLOW_TOP_RTL) $(FLOW_TOP_SDC) flow/scripts/scan_swap.tcl) \
  $(call flow_section,$(FLOW_TOP_CONFIG),Design) $(call flow_section,$(FLOW_TOP_CONFIG),Synthesis))
FLOW_TOP_FLOORPLAN_KEY := $(call flow_key,$(FLOW_TOP_SYNTH_KEY) \
  $(call flow_files_key,flow/scripts/top_outline.tcl flow/scripts/top_floorplan.tcl flow/scripts/top_pdn.tcl) \
  $(call flow_section,$(FLOW_TOP_CONFIG),Floorplan))
FLOW_TOP_GPL_KEY := $(call flow_key,$(FLOW_TOP_FLOORPLAN_KEY) \
  $(call flow_files_key,flow/scripts/pre_global_place.tcl flow/scripts/post_global_place.tcl flow/scripts/port_registers.tcl flow/scripts/top_pre_resize.tcl flow/scripts/top_pre_detail_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/place_checks.tcl flow/scripts/connect_supplies.tcl) $(call flow_section,$(FLOW_TOP_CONFIG),Placement))
FLOW_TOP_CTS_KEY := $(call flow_key,$(FLOW_TOP_GPL_KEY) $(FLOW_TOP_VIEWS_STAMP) \
  $(call flow_files_key,flow/scripts/top_pre_cts.tcl flow/scripts/top_post_cts.tcl flow/scripts/top_trunk.tcl flow/scripts/slice_summary.tcl flow/scripts/leaf_split.tcl flow/scripts/hold_cells.tcl flow/scripts/clock_heads.tcl) \
  $(call flow_section,$(FLOW_TOP_CONFIG),Clock tree))
FLOW_TOP_CLOCK_REPORT_KEY := $(call flow_key,$(FLOW_TOP_CTS_KEY) $(call flow_files_key,flow/scripts/top_clock_report.tcl flow/scripts/clock_heads.tcl))
FLOW_TOP_ROUTE_KEY := $(call flow_key,$(FLOW_TOP_CTS_KEY) \
  $(call flow_files_key,flow/scripts/top_pre_global_route.tcl flow/scripts/top_post_global_route.tcl flow/scripts/hold_cells.tcl flow/scripts/clock_heads.tcl flow/scripts/useful_skew.tcl) $(call flow_section,$(FLOW_TOP_CONFIG),Routing))
FLOW_TOP_FINAL_KEY := $(call flow_key,$(FLOW_TOP_ROUTE_KEY) $(FLOW_SLICE_FINAL_KEY) \
  $(call flow_files_key,flow/scripts/top_pre_final_report.tcl flow/scripts/slice_final_report.tcl flow/scripts/save_image.tcl) $(call flow_section,$(FLOW_TOP_CONFIG),Final))
FLOW_TOP_ECO_KEY := $(call flow_key,$(FLOW_TOP_FINAL_KEY) $(FLOW_SLICE_ECO_VIEWS_KEY) \
  $(call flow_files_key,flow/scripts/eco.tcl flow/scripts/eco_swap.tcl flow/scripts/useful_skew.tcl flow/scripts/clock_heads.tcl) $(call flow_section,$(FLOW_TOP_CONFIG),ECO))
# The top's ECO times the slices by the views of the ECO'd slice and merges
# its GDS
FLOW_TOP_ECO_VIEWS := SLICE_VIEWS=$(CURDIR)/$(FLOW_SLICE_DIR)/eco_views \
  ADDITIONAL_GDS=$(CURDIR)/$(FLOW_SLICE_DIR)/results/7_eco.gds

.PHONY: top-synth top-floorplan top-gpl top-place top-cts top-grt top-route top-final top-eco top-report top-check top-bumps

top-synth: $(FLOW_TOP_DIR)/stamps/synth.$(FLOW_TOP_SYNTH_KEY)
top-floorplan: $(FLOW_TOP_DIR)/stamps/floorplan.$(FLOW_TOP_FLOORPLAN_KEY)
top-gpl: $(FLOW_TOP_DIR)/stamps/gpl.$(FLOW_TOP_GPL_KEY)
top-place: $(FLOW_TOP_DIR)/stamps/place.$(FLOW_TOP_GPL_KEY)
top-cts: $(FLOW_TOP_DIR)/stamps/cts.$(FLOW_TOP_CTS_KEY) $(FLOW_TOP_DIR)/stamps/clock_report.$(FLOW_TOP_CLOCK_REPORT_KEY)
top-grt: $(FLOW_TOP_DIR)/stamps/grt.$(FLOW_TOP_ROUTE_KEY)
top-route: $(FLOW_TOP_DIR)/stamps/route.$(FLOW_TOP_ROUTE_KEY)
top-final: $(FLOW_TOP_DIR)/stamps/final.$(FLOW_TOP_FINAL_KEY)
top-eco: $(FLOW_TOP_DIR)/stamps/eco.$(FLOW_TOP_ECO_KEY)

$(FLOW_TOP_DIR)/stamps/synth.$(FLOW_TOP_SYNTH_KEY): $(FLOW_SLICE_DIR)/stamps/$(FLOW_TOP_PLACE_VIEWS_STAMP)
	@mkdir -p $(@D) && rm -f $(@D)/synth.*
	$(call flow_orfs,$(FLOW_TOP)) $(FLOW_TOP_PLACED_VIEWS) $(FLOW_SYNTH_STEPS)
	@touch $@

$(FLOW_TOP_DIR)/stamps/floorplan.$(FLOW_TOP_FLOORPLAN_KEY): $(FLOW_TOP_DIR)/stamps/synth.$(FLOW_TOP_SYNTH_KEY)
	@rm -f $(@D)/floorplan.*
	$(call flow_orfs,$(FLOW_TOP)) $(FLOW_TOP_PLACED_VIEWS) $(FLOW_FLOORPLAN_STEPS)
	@touch $@

$(FLOW_TOP_DIR)/stamps/gpl.$(FLOW_TOP_GPL_KEY): $(FLOW_TOP_DIR)/stamps/floorplan.$(FLOW_TOP_FLOORPLAN_KEY)
	@rm -f $(@D)/gpl.*
	$(call flow_orfs,$(FLOW_TOP)) $(FLOW_TOP_PLACED_VIEWS) $(FLOW_GPL_STEPS)
	@touch $@

$(FLOW_TOP_DIR)/stamps/place.$(FLOW_TOP_GPL_KEY): $(FLOW_TOP_DIR)/stamps/gpl.$(FLOW_TOP_GPL_KEY)
	@rm -f $(@D)/place.*
	$(call flow_orfs,$(FLOW_TOP)) $(FLOW_TOP_PLACED_VIEWS) $(FLOW_PLACE_STEPS)
	IMAGE_ODB=$(FLOW_TOP_DIR)/results/3_place.odb IMAGE_PNG=$(FLOW_TOP_DIR)/$(FLOW_TOP)_placed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/scripts/save_image.tcl > $(FLOW_TOP_DIR)/logs/image.log 2>&1
	@touch $@

$(FLOW_TOP_DIR)/stamps/cts.$(FLOW_TOP_CTS_KEY): $(FLOW_TOP_DIR)/stamps/place.$(FLOW_TOP_GPL_KEY) \
  $(FLOW_SLICE_DIR)/stamps/$(FLOW_TOP_VIEWS_STAMP)
	@rm -f $(@D)/cts.*
	$(call flow_orfs,$(FLOW_TOP)) $(FLOW_TOP_ROUTED_VIEWS) $(FLOW_CTS_STEPS)
	@touch $@

# Insertion delay and skew of the top's registers and of each slice
$(FLOW_TOP_DIR)/stamps/clock_report.$(FLOW_TOP_CLOCK_REPORT_KEY): $(FLOW_TOP_DIR)/stamps/cts.$(FLOW_TOP_CTS_KEY)
	@rm -f $(@D)/clock_report.*
	$(call flow_script,$(FLOW_TOP),$(FLOW_TOP_ROUTED_VIEWS),flow/scripts/top_clock_report.tcl)
	@touch $@

# Global route is judged before detailed routing starts
$(FLOW_TOP_DIR)/stamps/grt.$(FLOW_TOP_ROUTE_KEY): $(FLOW_TOP_DIR)/stamps/cts.$(FLOW_TOP_CTS_KEY)
	@rm -f $(@D)/grt.*
	$(call flow_orfs,$(FLOW_TOP)) $(FLOW_TOP_ROUTED_VIEWS) $(FLOW_GRT_STEPS)
	@touch $@

$(FLOW_TOP_DIR)/stamps/route.$(FLOW_TOP_ROUTE_KEY): $(FLOW_TOP_DIR)/stamps/grt.$(FLOW_TOP_ROUTE_KEY)
	@rm -f $(@D)/route.*
	$(call flow_orfs,$(FLOW_TOP)) $(FLOW_TOP_ROUTED_VIEWS) $(FLOW_ROUTE_STEPS)
	@touch $@

$(FLOW_TOP_DIR)/stamps/final.$(FLOW_TOP_FINAL_KEY): $(FLOW_TOP_DIR)/stamps/route.$(FLOW_TOP_ROUTE_KEY) \
  $(FLOW_SLICE_DIR)/stamps/final.$(FLOW_SLICE_FINAL_KEY)
	@rm -f $(@D)/final.*
	$(call flow_orfs,$(FLOW_TOP)) $(FLOW_TOP_ROUTED_VIEWS) $(FLOW_FINAL_STEPS)
	IMAGE_ODB=$(FLOW_TOP_DIR)/results/6_final.odb IMAGE_PNG=$(FLOW_TOP_DIR)/$(FLOW_TOP)_routed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/scripts/save_image.tcl > $(FLOW_TOP_DIR)/logs/image_routed.log 2>&1
	@touch $@

# ECO of the top, as the slice's: 6_final into 7_eco, which sign-off reads
$(FLOW_TOP_DIR)/stamps/eco.$(FLOW_TOP_ECO_KEY): $(FLOW_TOP_DIR)/stamps/final.$(FLOW_TOP_FINAL_KEY) \
  $(FLOW_SLICE_DIR)/stamps/eco_views.$(FLOW_SLICE_ECO_VIEWS_KEY)
	@rm -f $(@D)/eco.*
	$(call flow_script,$(FLOW_TOP),$(FLOW_TOP_ECO_VIEWS),flow/scripts/eco.tcl)
	$(call flow_eco_gds,$(FLOW_TOP),$(FLOW_TOP_ECO_VIEWS))
	@touch $@

# Worst paths and congestion of the placed top
top-report: $(FLOW_TOP_DIR)/stamps/place.$(FLOW_TOP_GPL_KEY)
	$(call flow_script,$(FLOW_TOP),$(FLOW_TOP_PLACED_VIEWS),flow/scripts/placed_report.tcl)

# Floorplan and scan targets of the placed top
top-check: $(FLOW_TOP_DIR)/stamps/gpl.$(FLOW_TOP_GPL_KEY)
	CHECK_ODB=$(FLOW_TOP_DIR)/results/3_3_place_gp.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Supply bumps as the sign-off's power sources
top-bumps: $(FLOW_TOP_DIR)/stamps/floorplan.$(FLOW_TOP_FLOORPLAN_KEY)
	BUMP_ODB=$(FLOW_TOP_DIR)/results/2_floorplan.odb BUMP_TOML=$(FLOW_TOP_DIR)/power_sources.toml \
	  $(OPENROAD_RUN) flow/scripts/bump_sources.tcl
