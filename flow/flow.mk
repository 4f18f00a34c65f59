# Implementation flow targets

FLOW_BUILD := build/flow
# Threads of every flow run, pinned so that runs repeat exactly
FLOW_THREADS := 8
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
OPENROAD_RUN = openroad -no_splash -threads $(FLOW_THREADS) -exit

# Cells kept out of synthesis and repair: the platform's list, and DFFHQx4,
# which has no scan twin. The platform overwrites DONT_USE_CELLS, so it goes
# on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Content keys: a stage is redone when the text of its inputs changes
flow_files_key = $(shell cat $(1) /dev/null | sha256sum | cut -c1-16)
flow_section = $(shell awk '/^\# (Design|Synthesis|Floorplan|Placement|Clock tree|Routing|Final|ECO)$$/ { section = substr($$0, 3) } section == "$(2)"' $(1) | sha256sum | cut -c1-16)
flow_key = $(shell echo '$(1)' | sha256sum | cut -c1-16)

# ORFS run of one level, with its build folders under build/flow
define flow_orfs
$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1) \
  RESULTS_DIR=$(CURDIR)/$(FLOW_BUILD)/$(1)/results \
  LOG_DIR=$(CURDIR)/$(FLOW_BUILD)/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/$(FLOW_BUILD)/$(1)/reports \
  OBJECTS_DIR=$(CURDIR)/$(FLOW_BUILD)/$(1)/objects \
  NUM_CORES=$(FLOW_THREADS) 'DONT_USE_CELLS=$(FLOW_DONT_USE)'
endef

# One of the project's scripts in a level's ORFS settings
# The settings in $(2) also go to the variables file, which holds the views'
# paths.
define flow_script
$(call flow_orfs,$(1)) $(2) vars > /dev/null
. $(FLOW_BUILD)/$(1)/objects/vars.sh && export SCRIPTS_DIR=$$FLOW_HOME/scripts && \
  $(2) $(OPENROAD_RUN) $(3) > $(FLOW_BUILD)/$(1)/logs/$(notdir $(basename $(3)))$(4).log 2>&1
endef

# ORFS steps of each stage
FLOW_SYNTH_STEPS := do-yosys-canonicalize do-yosys do-1_synth
FLOW_FLOORPLAN_STEPS := do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
FLOW_GPL_STEPS := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
FLOW_PLACE_STEPS := do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
FLOW_CTS_STEPS := do-4_1_cts do-4_cts
FLOW_GRT_STEPS := do-5_1_grt
FLOW_ROUTE_STEPS := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
FLOW_FINAL_STEPS := do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# GDS of a level's ECO database, merged as the flow's do-gds merges the final
# one (same cells' GDS, seal and layer map; the DEF stays in the results
# folder, where klayout.lyt finds its LEFs)
define flow_eco_gds
$(call flow_orfs,$(1)) $(2) do-klayout_tech do-klayout > /dev/null
. $(FLOW_BUILD)/$(1)/objects/vars.sh && export SCRIPTS_DIR=$$FLOW_HOME/scripts && \
  KLAYOUT_CMD=$$(command -v klayout) $$SCRIPTS_DIR/klayout.sh -zz -rd design_name=$$DESIGN_NAME \
  -rd in_def=$$RESULTS_DIR/7_eco.def -rd in_files="$$GDSOAS_FILES $$WRAPPED_GDSOAS" \
  -rd seal_file="$$SEAL_GDSOAS" -rd out_file=$$RESULTS_DIR/7_eco.gds \
  -rd tech_file=$$OBJECTS_DIR/klayout.lyt -rd layer_map=$$GDS_LAYER_MAP \
  -r $$UTILS_DIR/def2stream.py > $(FLOW_BUILD)/$(1)/logs/7_eco_gds.log 2>&1
test -s $(FLOW_BUILD)/$(1)/results/7_eco.gds
endef


# Targets of each level
include flow/slice.mk
include flow/top.mk
