# Hand-off views

# Inputs
# The final databases and GDS of both levels, the slice's abstract views, and
# the parasitics and reports of the sign-off runs. The ECO stage is taken with
#   make handoff HANDOFF_STAGE=7_eco HANDOFF_SLICE_VIEWS=build/flow/policy_slice/eco_views \
#     HANDOFF_SLICE_RUN=... HANDOFF_TOP_RUN=...
# and another build's results with HANDOFF_FLOW and HANDOFF_SIGNOFF.
HANDOFF_FLOW ?= build/flow
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_STAGE ?= 6_final
HANDOFF_SLICE_STAGE ?= $(HANDOFF_STAGE)
HANDOFF_TOP_STAGE ?= $(HANDOFF_STAGE)
HANDOFF_SLICE_ODB ?= $(HANDOFF_FLOW)/policy_slice/results/$(HANDOFF_SLICE_STAGE).odb
HANDOFF_SLICE_GDS ?= $(HANDOFF_FLOW)/policy_slice/results/$(HANDOFF_SLICE_STAGE).gds
HANDOFF_TOP_ODB ?= $(HANDOFF_FLOW)/policy_mapper/results/$(HANDOFF_TOP_STAGE).odb
HANDOFF_TOP_GDS ?= $(HANDOFF_FLOW)/policy_mapper/results/$(HANDOFF_TOP_STAGE).gds
HANDOFF_SLICE_VIEWS ?= $(HANDOFF_FLOW)/policy_slice/abstract
HANDOFF_SLICE_RUN ?= $(HANDOFF_SIGNOFF)/policy_slice
HANDOFF_TOP_RUN ?= $(HANDOFF_SIGNOFF)/policy_mapper

# Power, SRAM select and IR reports of the three workloads (make workload-summary)
HANDOFF_WORKLOADS ?= build/workloads
HANDOFF_WORKLOAD_FILES := workload_power.rpt workload_selects.rpt workload_ir.rpt workload_summary.rpt

# Outputs
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_FAULTS := build/handoff_faults
HANDOFF_LEVELS := policy_mapper policy_slice
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_EXTRACTION_slow := SS
HANDOFF_EXTRACTION_typical := TT
HANDOFF_EXTRACTION_fast := FF
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)
HANDOFF_TIMEOUT := 1800
HANDOFF_OPENROAD := timeout $(HANDOFF_TIMEOUT) openroad -no_splash -threads 1 -exit

handoff_run_dir = $(if $(filter policy_slice,$(1)),$(HANDOFF_SLICE_RUN),$(HANDOFF_TOP_RUN))
handoff_database = $(if $(filter policy_slice,$(1)),$(HANDOFF_SLICE_ODB),$(HANDOFF_TOP_ODB))
handoff_liberty = $(HANDOFF_DIR)/lib/policy_slice_$(1).lib
handoff_spef = $(HANDOFF_DIR)/spef/$(1).$(HANDOFF_EXTRACTION_$(2)).spef
handoff_sdc = $(HANDOFF_DIR)/sdc/$(1).$(2).sdc
handoff_corner_pairs = $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(1))

HANDOFF_GDS := $(HANDOFF_DIR)/gds/policy_mapper.gds $(HANDOFF_DIR)/gds/policy_slice.gds
HANDOFF_LEF := $(HANDOFF_DIR)/lef/policy_slice.lef
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_liberty,$(corner)))
HANDOFF_NETLISTS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/netlist/$(level).v $(HANDOFF_DIR)/netlist/$(level).lvs.v)
HANDOFF_SPEF := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(level),$(corner))))
HANDOFF_SDC := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(level),$(mode))))
HANDOFF_REPORTS := $(addprefix $(HANDOFF_DIR)/workloads/,$(HANDOFF_WORKLOAD_FILES))
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) $(HANDOFF_SDC) \
  $(HANDOFF_REPORTS)
HANDOFF_READBACK := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/readback_$(level)_$(mode).txt))
HANDOFF_CHECKS := $(HANDOFF_WORK)/gds.txt $(HANDOFF_READBACK)

HANDOFF_INPUTS := $(HANDOFF_SLICE_ODB) $(HANDOFF_SLICE_GDS) $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_GDS) \
  $(HANDOFF_SLICE_VIEWS)/policy_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/policy_slice_$(corner).lib) \
  $(foreach level,$(HANDOFF_LEVELS),$(call handoff_run_dir,$(level))/report.json \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_run_dir,$(level))/parasitics/$(HANDOFF_EXTRACTION_$(corner)).spef) \
    $(foreach mode,$(HANDOFF_MODES),constraints/$(level).$(mode).sdc)) \
  $(addprefix $(HANDOFF_WORKLOADS)/,$(HANDOFF_WORKLOAD_FILES)) runs/index.rst runs/signoff.csv

.PHONY: handoff handoff-views handoff-inputs handoff-fault handoff-faults handoff-clean

# Check the inputs first, so that a missing one is named before any session starts
handoff: handoff-inputs
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory handoff-views && \
	echo "Hand-off: views, checks and manifest done in $$(( $$(date +%s) - start )) s"

handoff-inputs:
	@$(HANDOFF_PYTHON) scripts/handoff.py inputs $(HANDOFF_INPUTS)

handoff-views: $(HANDOFF_DIR)/MANIFEST
	@cat $(HANDOFF_WORK)/clocks_policy_mapper.txt $(HANDOFF_WORK)/clocks_policy_slice.txt

# Copies of the views that the flow and sign-off wrote
handoff_copy = @mkdir -p $(@D) && cp $< $@.part && mv $@.part $@

$(HANDOFF_DIR)/gds/policy_mapper.gds: $(HANDOFF_TOP_GDS)
	$(handoff_copy)
$(HANDOFF_DIR)/gds/policy_slice.gds: $(HANDOFF_SLICE_GDS)
	$(handoff_copy)
$(HANDOFF_DIR)/lef/policy_slice.lef: $(HANDOFF_SLICE_VIEWS)/policy_slice.lef
	$(handoff_copy)
$(HANDOFF_DIR)/lib/%.lib: $(HANDOFF_SLICE_VIEWS)/%.lib
	$(handoff_copy)
$(HANDOFF_DIR)/spef/policy_mapper.%.spef: $(HANDOFF_TOP_RUN)/parasitics/%.spef
	$(handoff_copy)
$(HANDOFF_DIR)/spef/policy_slice.%.spef: $(HANDOFF_SLICE_RUN)/parasitics/%.spef
	$(handoff_copy)
$(HANDOFF_DIR)/workloads/%: $(HANDOFF_WORKLOADS)/%
	$(handoff_copy)

# Kit LEF and Liberty of each corner, as the slice's flow reads them
handoff_flow_list = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/policy_slice/config.mk \
  print-$(1) | sed -n 's/^$(1): //p' | tr ' ' '\n' | sed '/^$$/d; s|^|$(2) |'
$(HANDOFF_WORK)/kit.txt: flow/policy_slice/config.mk
	@mkdir -p $(@D)
	@{ $(call handoff_flow_list,TECH_LEF,lef); $(call handoff_flow_list,SC_LEF,lef); \
	  $(call handoff_flow_list,ADDITIONAL_LEFS,lef); $(call handoff_flow_list,SLOW_LIB_FILES,liberty slow); \
	  $(call handoff_flow_list,TC_NLDM_LIB_FILES,liberty typical); $(call handoff_flow_list,ADDITIONAL_LIBS,liberty typical); \
	  $(call handoff_flow_list,FAST_LIB_FILES,liberty fast); } > $@.part
	@for kind in lef 'liberty slow' 'liberty typical' 'liberty fast'; do \
	  grep -q "^$$kind " $@.part || { echo "Hand-off: FAIL, the flow settings give no $$kind files"; exit 1; }; done
	@mv $@.part $@

# Netlists of each level, for timing and for LVS
define handoff_netlist_rule
$(HANDOFF_DIR)/netlist/$(1).v $(HANDOFF_DIR)/netlist/$(1).lvs.v &: $(call handoff_database,$(1)) scripts/handoff_netlist.tcl
	@mkdir -p $(HANDOFF_DIR)/netlist $(HANDOFF_WORK)
	@HANDOFF_DATABASE=$(call handoff_database,$(1)) HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/$(1).v \
	  HANDOFF_LVS_NETLIST=$(HANDOFF_DIR)/netlist/$(1).lvs.v \
	  $(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl > $(HANDOFF_WORK)/netlist_$(1).log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/netlist_$(1).log; rm -f $(HANDOFF_DIR)/netlist/$(1).v $(HANDOFF_DIR)/netlist/$(1).lvs.v; exit 1; }
	@grep '^Hand-off' $(HANDOFF_WORK)/netlist_$(1).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_netlist_rule,$(level))))

# Constraints of each level and mode as read on the final database
# The project's constraints place the port budgets at the mean clock arrival,
# which needs the built tree and its parasitics. The written copy names the
# reference registers, so it reads without the sign-off's helper.
define handoff_sdc_rule
$(call handoff_sdc,$(1),$(2)): $(call handoff_database,$(1)) constraints/$(1).$(2).sdc $(wildcard constraints/$(1).common.sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner))) \
  $(if $(filter policy_mapper,$(1)),$(HANDOFF_LIBERTY)) $(HANDOFF_WORK)/kit.txt scripts/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_DIR)/sdc
	@echo "Hand-off: writing $$@"
	@HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_KIT=$(HANDOFF_WORK)/kit.txt HANDOFF_DATABASE=$(call handoff_database,$(1)) \
	  HANDOFF_VIEW_LIBERTY="$(if $(filter policy_mapper,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(call handoff_liberty,$(corner))))" \
	  HANDOFF_SPEF="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(call handoff_spef,$(1),$(corner)))" \
	  HANDOFF_SDC=$$@.part $(if $(filter func,$(2)),HANDOFF_CLOCKS=$(HANDOFF_WORK)/clocks_$(1).txt) \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/sdc_$(1)_$(2).log; rm -f $$@.part; exit 1; }
	@mv $$@.part $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

# Read each level and mode back in a fresh session
# The top reads the slice through its hand-off LEF and Liberty, the slice its
# own netlist and SPEF.
define handoff_readback_rule
$(HANDOFF_WORK)/readback_$(1)_$(2).txt: $(HANDOFF_DIR)/netlist/$(1).v $(call handoff_sdc,$(1),$(2)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner))) \
  $(if $(filter policy_mapper,$(1)),$(HANDOFF_LEF) $(HANDOFF_LIBERTY)) $(HANDOFF_WORK)/kit.txt scripts/handoff_readback.tcl
	@echo "Hand-off: reading back $(1) in $(2)"
	@$$(call handoff_readback,$(1),$(2),$(HANDOFF_DIR)/netlist/$(1).v,$(call handoff_sdc,$(1),$(2)),$(call handoff_spef,$(1),slow),$$@,$(HANDOFF_DIR)/lib) \
	  || { tail -3 $(HANDOFF_WORK)/readback_$(1)_$(2).log; exit 1; }
endef

# One read-back session: level, mode, netlist, SDC, slow SPEF, summary, folder of the slice Liberty
# The typical and fast SPEF stand beside the slow one. The session's log
# goes beside the summary.
handoff_readback = READBACK_LEVEL=$(1) READBACK_MODE=$(2) HANDOFF_KIT=$(HANDOFF_WORK)/kit.txt \
  READBACK_NETLIST=$(3) READBACK_SDC=$(4) READBACK_LEF="$(if $(filter policy_mapper,$(1)),$(HANDOFF_LEF))" \
  READBACK_LIBERTY="$(if $(filter policy_mapper,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(7)/policy_slice_$(corner).lib))" \
  READBACK_SPEF="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(subst .SS.spef,.$(HANDOFF_EXTRACTION_$(corner)).spef,$(5)))" \
  READBACK_SUMMARY=$(6) $(HANDOFF_OPENROAD) scripts/handoff_readback.tcl > $(basename $(6)).log 2>&1; \
  status=$$?; grep '^Read-back' $(basename $(6)).log; [ $$status -eq 0 ] && grep -qx 'result PASS' $(6)
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_readback_rule,$(level),$(mode)))))

# GDS of both levels, with the slice merged into the top
$(HANDOFF_WORK)/gds.txt: $(HANDOFF_GDS) scripts/handoff.py
	@mkdir -p $(@D)
	@$(HANDOFF_PYTHON) scripts/handoff.py gds --top $(HANDOFF_DIR)/gds/policy_mapper.gds \
	  --slice $(HANDOFF_DIR)/gds/policy_slice.gds --summary $@.part
	@mv $@.part $@

# Manifest: folder, summaries
# Each view is listed with its sources and the kind of its link to them, by
# which its sign-off run is found.
handoff_manifest = $(HANDOFF_PYTHON) scripts/handoff.py manifest --dir $(1) \
  --index runs/index.rst --record runs/signoff.csv \
  $(foreach level,$(HANDOFF_LEVELS),--run $(level) $(call handoff_run_dir,$(level))) \
  --view gds/policy_mapper.gds $(HANDOFF_TOP_GDS) policy_mapper copy \
  --view gds/policy_slice.gds $(HANDOFF_SLICE_GDS) policy_slice copy \
  --view lef/policy_slice.lef $(HANDOFF_SLICE_VIEWS)/policy_slice.lef policy_slice copy \
  $(foreach corner,$(HANDOFF_CORNERS),--view lib/policy_slice_$(corner).lib $(HANDOFF_SLICE_VIEWS)/policy_slice_$(corner).lib policy_slice copy) \
  $(foreach level,$(HANDOFF_LEVELS), \
    --view netlist/$(level).v $(call handoff_database,$(level)) $(level) derived \
    --view netlist/$(level).lvs.v $(call handoff_database,$(level)) $(level) derived \
    $(foreach corner,$(HANDOFF_CORNERS),--view spef/$(level).$(HANDOFF_EXTRACTION_$(corner)).spef \
      $(call handoff_run_dir,$(level))/parasitics/$(HANDOFF_EXTRACTION_$(corner)).spef $(level) extracted) \
    $(foreach mode,$(HANDOFF_MODES),--view sdc/$(level).$(mode).sdc \
      constraints/$(level).$(mode).sdc,$(call handoff_database,$(level)) $(level) derived)) \
  $(foreach file,$(HANDOFF_WORKLOAD_FILES),--view workloads/$(file) $(HANDOFF_WORKLOADS)/$(file) policy_mapper report) \
  $(foreach summary,$(2),--summary $(summary))

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) runs/index.rst runs/signoff.csv scripts/handoff.py
	@rm -f $@
	@$(call handoff_manifest,$(HANDOFF_DIR),$(HANDOFF_CHECKS))

# Leave one view out of a copy of the hand-off, so that its manifest fails
# The copy is linked, not rebuilt, and the manifest is the step that must find
# the gap.
handoff-fault: $(HANDOFF_DIR)/MANIFEST
	@echo "Fault: the slice's fast Liberty is left out of a copy of the hand-off"
	@rm -rf $(HANDOFF_FAULTS)/missing_view && mkdir -p $(HANDOFF_FAULTS)
	cp -al $(HANDOFF_DIR) $(HANDOFF_FAULTS)/missing_view
	rm $(HANDOFF_FAULTS)/missing_view/MANIFEST $(HANDOFF_FAULTS)/missing_view/lib/policy_slice_fast.lib
	@$(call handoff_manifest,$(HANDOFF_FAULTS)/missing_view,$(HANDOFF_CHECKS))

# Plant a fault for every other check and require that each fails for its reason
# The fault folders hold hard links to the hand-off's files, so they are
# removed first: a file written through a link would damage the hand-off.
HANDOFF_FAULT_SLICE := $(HANDOFF_FAULTS)/policy_slice
handoff-faults: $(HANDOFF_DIR)/MANIFEST
	@rm -rf $(HANDOFF_FAULT_SLICE) $(HANDOFF_FAULTS)/liberty $(HANDOFF_FAULTS)/fast && mkdir -p $(HANDOFF_FAULT_SLICE)
	@echo "Fault: the workload reports are missing"
	! $(MAKE) --no-print-directory handoff-inputs HANDOFF_WORKLOADS=$(HANDOFF_FAULTS)/no_workloads \
	  > $(HANDOFF_FAULTS)/inputs.log 2>&1
	grep 'FAIL, input $(HANDOFF_FAULTS)/no_workloads/workload_[a-z]*.rpt is missing' $(HANDOFF_FAULTS)/inputs.log
	@echo "Fault: the slice's GDS stands in for the top's"
	! $(HANDOFF_PYTHON) scripts/handoff.py gds --top $(HANDOFF_DIR)/gds/policy_slice.gds \
	  --slice $(HANDOFF_DIR)/gds/policy_slice.gds --summary $(HANDOFF_FAULTS)/gds.txt > $(HANDOFF_FAULTS)/gds.log
	grep 'FAIL, .* has the top cells \[.policy_slice.\], not policy_mapper' $(HANDOFF_FAULTS)/gds.log
	@echo "Fault: a view differs from its source, and a database that no sign-off run read"
	! $(subst $(HANDOFF_SLICE_RUN),$(HANDOFF_TOP_RUN),$(call handoff_manifest,$(HANDOFF_DIR),)) \
	  > $(HANDOFF_FAULTS)/run.log
	grep 'FAIL, netlist/policy_slice.v: no sign-off run read' $(HANDOFF_FAULTS)/run.log
	grep 'FAIL, spef/policy_slice.SS.spef differs from its source' $(HANDOFF_FAULTS)/run.log
	@echo "Fault: a cell of the slice netlist has no view"
	sed 's/^ SDFHx1_ASAP7_75t_L /SDFHx9_ASAP7_75t_L /' $(HANDOFF_DIR)/netlist/policy_slice.v > $(HANDOFF_FAULT_SLICE)/cell.v
	! ( $(call handoff_readback,policy_slice,func,$(HANDOFF_FAULT_SLICE)/cell.v,$(call handoff_sdc,policy_slice,func),$(call handoff_spef,policy_slice,slow),$(HANDOFF_FAULT_SLICE)/cell.txt,$(HANDOFF_DIR)/lib) )
	grep 'FAIL, .*link_design policy_slice stopped: .*SDFHx9_ASAP7_75t_L not found' $(HANDOFF_FAULT_SLICE)/cell.log
	@echo "Fault: a constraint names a port that the slice does not have"
	sed 's/get_ports {cfg_req_valid}/get_ports {cfg_req_ready}/' $(call handoff_sdc,policy_slice,func) > $(HANDOFF_FAULT_SLICE)/port.sdc
	! ( $(call handoff_readback,policy_slice,func,$(HANDOFF_DIR)/netlist/policy_slice.v,$(HANDOFF_FAULT_SLICE)/port.sdc,$(call handoff_spef,policy_slice,slow),$(HANDOFF_FAULT_SLICE)/port.txt,$(HANDOFF_DIR)/lib) )
	grep "FAIL, .*port.sdc gave [0-9]* warnings, the first: .*port 'cfg_req_ready' not found" $(HANDOFF_FAULT_SLICE)/port.log
	@echo "Fault: the slice's slow SPEF is cut in half"
	ln -f $(HANDOFF_DIR)/spef/policy_slice.TT.spef $(HANDOFF_DIR)/spef/policy_slice.FF.spef $(HANDOFF_FAULT_SLICE)/
	head -c $$(( $$(stat -c %s $(HANDOFF_DIR)/spef/policy_slice.SS.spef) / 2 )) $(HANDOFF_DIR)/spef/policy_slice.SS.spef \
	  > $(HANDOFF_FAULT_SLICE)/policy_slice.SS.spef
	! ( $(call handoff_readback,policy_slice,func,$(HANDOFF_DIR)/netlist/policy_slice.v,$(call handoff_sdc,policy_slice,func),$(HANDOFF_FAULT_SLICE)/policy_slice.SS.spef,$(HANDOFF_FAULT_SLICE)/spef.txt,$(HANDOFF_DIR)/lib) )
	grep 'FAIL, .*policy_slice.SS.spef' $(HANDOFF_FAULT_SLICE)/spef.log
	@echo "Fault: the slice's slow SPEF leaves out its first net"
	mkdir -p $(HANDOFF_FAULT_SLICE)/net
	ln -f $(HANDOFF_DIR)/spef/policy_slice.TT.spef $(HANDOFF_DIR)/spef/policy_slice.FF.spef $(HANDOFF_FAULT_SLICE)/net/
	awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
	  $(HANDOFF_DIR)/spef/policy_slice.SS.spef > $(HANDOFF_FAULT_SLICE)/net/policy_slice.SS.spef
	! ( $(call handoff_readback,policy_slice,func,$(HANDOFF_DIR)/netlist/policy_slice.v,$(call handoff_sdc,policy_slice,func),$(HANDOFF_FAULT_SLICE)/net/policy_slice.SS.spef,$(HANDOFF_FAULT_SLICE)/net.txt,$(HANDOFF_DIR)/lib) )
	grep 'FAIL, .*drives a loaded net that .*policy_slice.SS.spef does not annotate' $(HANDOFF_FAULT_SLICE)/net.log
	@echo "Fault: the slice's Liberty names another cell at every corner"
	mkdir -p $(HANDOFF_FAULTS)/liberty
	for corner in $(HANDOFF_CORNERS); do \
	  sed 's/cell ("policy_slice")/cell ("policy_slice_spare")/' $(call handoff_liberty,$$corner) \
	    > $(HANDOFF_FAULTS)/liberty/policy_slice_$$corner.lib; done
	! ( $(call handoff_readback,policy_mapper,func,$(HANDOFF_DIR)/netlist/policy_mapper.v,$(call handoff_sdc,policy_mapper,func),$(call handoff_spef,policy_mapper,slow),$(HANDOFF_FAULTS)/liberty.txt,$(HANDOFF_FAULTS)/liberty) )
	grep 'FAIL, .*link_design policy_mapper gave .*LEF master policy_slice has no liberty cell' $(HANDOFF_FAULTS)/liberty.log
	@echo "Fault: the slice's fast Liberty alone names another cell"
	mkdir -p $(HANDOFF_FAULTS)/fast
	ln -f $(call handoff_liberty,slow) $(call handoff_liberty,typical) $(HANDOFF_FAULTS)/fast/
	ln -f $(HANDOFF_FAULTS)/liberty/policy_slice_fast.lib $(HANDOFF_FAULTS)/fast/
	! ( $(call handoff_readback,policy_mapper,func,$(HANDOFF_DIR)/netlist/policy_mapper.v,$(call handoff_sdc,policy_mapper,func),$(call handoff_spef,policy_mapper,slow),$(HANDOFF_FAULTS)/fast.txt,$(HANDOFF_FAULTS)/fast) )
	grep 'FAIL, .*link_design policy_mapper stopped: .*policy_slice for corner fast.* not found' $(HANDOFF_FAULTS)/fast.log
	@echo "handoff-faults: every planted fault failed its check"

handoff-clean:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) $(HANDOFF_FAULTS)
