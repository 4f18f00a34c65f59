# Implementation flow targets

FLOW_BUILD := build/flow
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
OPENROAD_RUN = openroad -no_splash -threads 4 -exit

# Cells kept out of synthesis and repair: the platform's list, and DFFHQx4,
# which has no scan twin. The platform overwrites DONT_USE_CELLS, so it goes
# on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Content keys: a stage is redone when the text of its inputs changes
flow_files_key = $(shell cat $(1) /dev/null | sha256sum | cut -c1-16)
flow_section = $(shell awk '/^\# (Design|Synthesis|Floorplan|Placement|Clock tree|Routing)$$/ { section = substr($$0, 3) } section == "$(2)"' $(1) | sha256sum | cut -c1-16)
flow_key = $(shell echo '$(1)' | sha256sum | cut -c1-16)

# ORFS run of one level, with its build folders under build/flow
define flow_orfs
$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1) \
  RESULTS_DIR=$(CURDIR)/$(FLOW_BUILD)/$(1)/results \
  LOG_DIR=$(CURDIR)/$(FLOW_BUILD)/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/$(FLOW_BUILD)/$(1)/reports \
  OBJECTS_DIR=$(CURDIR)/$(FLOW_BUILD)/$(1)/objects \
  NUM_CORES=4 'DONT_USE_CELLS=$(FLOW_DONT_USE)'
endef

# One of the project's scripts in a level's ORFS settings
define flow_script
$(call flow_orfs,$(1)) vars > /dev/null
. $(FLOW_BUILD)/$(1)/objects/vars.sh && export SCRIPTS_DIR=$$FLOW_HOME/scripts && \
  $(2) $(OPENROAD_RUN) $(3) > $(FLOW_BUILD)/$(1)/logs/$(notdir $(basename $(3)))$(4).log 2>&1
endef

# ORFS steps of each stage
FLOW_SYNTH_STEPS := do-yosys-canonicalize do-yosys do-1_synth
FLOW_FLOORPLAN_STEPS := do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
FLOW_GPL_STEPS := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
FLOW_PLACE_STEPS := do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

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

# Policy mapper
FLOW_TOP := policy_mapper
FLOW_TOP_DIR := $(FLOW_BUILD)/$(FLOW_TOP)
FLOW_TOP_CONFIG := flow/$(FLOW_TOP)/config.mk
FLOW_TOP_RTL_LIST := $(firstword $(wildcard rtl/$(FLOW_TOP).f) build/top_rtl/READY)
FLOW_TOP_RTL := $(shell cat $(FLOW_TOP_RTL_LIST) 2>/dev/null)
FLOW_TOP_SDC := $(addprefix constraints/$(FLOW_TOP).,flow.sdc func.sdc common.sdc)

FLOW_TOP_SYNTH_KEY := $(call flow_key,$(FLOW_DONT_USE) $(FLOW_SLICE_ABSTRACT_KEY) \
  $(call flow_files_key,$(FLOW_TOP_RTL_LIST) $(FLOW_TOP_RTL) $(FLOW_TOP_SDC) flow/scripts/scan_swap.tcl) \
  $(call flow_section,$(FLOW_TOP_CONFIG),Design) $(call flow_section,$(FLOW_TOP_CONFIG),Synthesis))
FLOW_TOP_FLOORPLAN_KEY := $(call flow_key,$(FLOW_TOP_SYNTH_KEY) \
  $(call flow_files_key,flow/scripts/top_outline.tcl flow/scripts/top_floorplan.tcl flow/scripts/top_pdn.tcl) \
  $(call flow_section,$(FLOW_TOP_CONFIG),Floorplan))
FLOW_TOP_GPL_KEY := $(call flow_key,$(FLOW_TOP_FLOORPLAN_KEY) \
  $(call flow_files_key,flow/scripts/pre_global_place.tcl flow/scripts/post_global_place.tcl flow/scripts/port_registers.tcl flow/scripts/scan_stitch.tcl flow/scripts/place_checks.tcl flow/scripts/connect_supplies.tcl) $(call flow_section,$(FLOW_TOP_CONFIG),Placement))

.PHONY: top-synth top-floorplan top-gpl top-place top-report top-check top-bumps

top-synth: $(FLOW_TOP_DIR)/stamps/synth.$(FLOW_TOP_SYNTH_KEY)
top-floorplan: $(FLOW_TOP_DIR)/stamps/floorplan.$(FLOW_TOP_FLOORPLAN_KEY)
top-gpl: $(FLOW_TOP_DIR)/stamps/gpl.$(FLOW_TOP_GPL_KEY)
top-place: $(FLOW_TOP_DIR)/stamps/place.$(FLOW_TOP_GPL_KEY)

$(FLOW_TOP_DIR)/stamps/synth.$(FLOW_TOP_SYNTH_KEY): $(FLOW_SLICE_DIR)/stamps/abstract.$(FLOW_SLICE_ABSTRACT_KEY)
	@mkdir -p $(@D) && rm -f $(@D)/synth.*
	$(call flow_orfs,$(FLOW_TOP)) $(FLOW_SYNTH_STEPS)
	@touch $@

$(FLOW_TOP_DIR)/stamps/floorplan.$(FLOW_TOP_FLOORPLAN_KEY): $(FLOW_TOP_DIR)/stamps/synth.$(FLOW_TOP_SYNTH_KEY)
	@rm -f $(@D)/floorplan.*
	$(call flow_orfs,$(FLOW_TOP)) $(FLOW_FLOORPLAN_STEPS)
	@touch $@

$(FLOW_TOP_DIR)/stamps/gpl.$(FLOW_TOP_GPL_KEY): $(FLOW_TOP_DIR)/stamps/floorplan.$(FLOW_TOP_FLOORPLAN_KEY)
	@rm -f $(@D)/gpl.*
	$(call flow_orfs,$(FLOW_TOP)) $(FLOW_GPL_STEPS)
	@touch $@

$(FLOW_TOP_DIR)/stamps/place.$(FLOW_TOP_GPL_KEY): $(FLOW_TOP_DIR)/stamps/gpl.$(FLOW_TOP_GPL_KEY)
	@rm -f $(@D)/place.*
	$(call flow_orfs,$(FLOW_TOP)) $(FLOW_PLACE_STEPS)
	IMAGE_ODB=$(FLOW_TOP_DIR)/results/3_place.odb IMAGE_PNG=$(FLOW_TOP_DIR)/$(FLOW_TOP)_placed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/scripts/save_image.tcl > $(FLOW_TOP_DIR)/logs/image.log 2>&1
	@touch $@

# Worst paths and congestion of the placed top
top-report: $(FLOW_TOP_DIR)/stamps/place.$(FLOW_TOP_GPL_KEY)
	$(call flow_script,$(FLOW_TOP),,flow/scripts/placed_report.tcl)

# Floorplan and scan targets of the placed top
top-check: $(FLOW_TOP_DIR)/stamps/gpl.$(FLOW_TOP_GPL_KEY)
	CHECK_ODB=$(FLOW_TOP_DIR)/results/3_3_place_gp.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Supply bumps as the sign-off's power sources
top-bumps: $(FLOW_TOP_DIR)/stamps/floorplan.$(FLOW_TOP_FLOORPLAN_KEY)
	BUMP_ODB=$(FLOW_TOP_DIR)/results/2_floorplan.odb BUMP_TOML=$(FLOW_TOP_DIR)/power_sources.toml \
	  $(OPENROAD_RUN) flow/scripts/bump_sources.tcl
