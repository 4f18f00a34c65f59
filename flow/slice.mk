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
  $(call flow_files_key,flow/scripts/slice_outline.tcl flow/scripts/slice_floorplan.tcl flow/scripts/slice_pdn.tcl) \
  $(call flow_section,$(FLOW_SLICE_CONFIG),Floorplan))
FLOW_SLICE_GPL_KEY := $(call flow_key,$(FLOW_SLICE_FLOORPLAN_KEY) \
  $(call flow_files_key,flow/scripts/post_global_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/place_checks.tcl flow/scripts/connect_supplies.tcl) $(call flow_section,$(FLOW_SLICE_CONFIG),Placement))
FLOW_SLICE_ABSTRACT_KEY := $(call flow_key,$(FLOW_SLICE_GPL_KEY) $(call flow_files_key,flow/scripts/abstract.tcl))

.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-abstract slice-report slice-check

slice-synth: $(FLOW_SLICE_DIR)/stamps/synth.$(FLOW_SLICE_SYNTH_KEY)
slice-floorplan: $(FLOW_SLICE_DIR)/stamps/floorplan.$(FLOW_SLICE_FLOORPLAN_KEY)
slice-gpl: $(FLOW_SLICE_DIR)/stamps/gpl.$(FLOW_SLICE_GPL_KEY)
slice-place: $(FLOW_SLICE_DIR)/stamps/place.$(FLOW_SLICE_GPL_KEY)
slice-abstract: $(FLOW_SLICE_DIR)/stamps/abstract.$(FLOW_SLICE_ABSTRACT_KEY)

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

# Each corner's view is written in a session of its own, so the fast view
# never takes the slow corner's clock-to-output
$(FLOW_SLICE_DIR)/stamps/abstract.$(FLOW_SLICE_ABSTRACT_KEY): $(FLOW_SLICE_DIR)/stamps/place.$(FLOW_SLICE_GPL_KEY)
	@rm -f $(@D)/abstract.*
	$(call flow_script,$(FLOW_SLICE),ABSTRACT_CORNER=slow ABSTRACT_DIR=$(FLOW_SLICE_DIR)/abstract,flow/scripts/abstract.tcl,_slow)
	$(call flow_script,$(FLOW_SLICE),ABSTRACT_CORNER=fast ABSTRACT_DIR=$(FLOW_SLICE_DIR)/abstract,flow/scripts/abstract.tcl,_fast)
	$(call flow_script,$(FLOW_SLICE),ABSTRACT_CORNER=typical ABSTRACT_DIR=$(FLOW_SLICE_DIR)/abstract,flow/scripts/abstract.tcl,_typical)
	@touch $@

# Worst paths and congestion of the placed slice
slice-report: $(FLOW_SLICE_DIR)/stamps/place.$(FLOW_SLICE_GPL_KEY)
	$(call flow_script,$(FLOW_SLICE),,flow/scripts/placed_report.tcl)

# Floorplan and scan targets of the placed slice
slice-check: $(FLOW_SLICE_DIR)/stamps/gpl.$(FLOW_SLICE_GPL_KEY)
	CHECK_ODB=$(FLOW_SLICE_DIR)/results/3_3_place_gp.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl

