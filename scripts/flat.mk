# IR sources and flat timing

FLAT_DIR := build/flat
FLAT_FAULTS := $(FLAT_DIR)/faults

.PHONY: ir-sources-build-check ir-sources-faults flat-views flat-timing flat-faults

# IR sources

# Hold the feed points to the top's floorplan database and the flow's bump sources
FLAT_BUMPS ?= build/flow/policy_mapper/power_sources.toml
FLAT_FLOORPLAN ?= build/flow/policy_mapper/results/2_floorplan.odb
ir-sources-build-check:
	python3 scripts/ir_sources.py --against $(FLAT_BUMPS) $(FLAT_FLOORPLAN)

# Plant a fault for each IR check and require that it fails with its message
ir-sources-faults:
	@rm -rf $(FLAT_FAULTS)/ir && mkdir -p $(FLAT_FAULTS)/ir/committed
	@echo "Fault: a committed bump point is dropped"
	cp signoff/policy_mapper.power.toml signoff/policy_slice.power.toml $(FLAT_FAULTS)/ir/committed/
	sed -i '5d' $(FLAT_FAULTS)/ir/committed/policy_mapper.power.toml
	! python3 scripts/ir_sources.py --check --out $(FLAT_FAULTS)/ir/committed > $(FLAT_FAULTS)/ir/committed.log
	cat $(FLAT_FAULTS)/ir/committed.log
	grep -q 'policy_mapper.power.toml differs from a fresh copy' $(FLAT_FAULTS)/ir/committed.log
	@echo "Fault: the top's M7 straps move by 50 nm against the built grid"
	mkdir -p $(FLAT_FAULTS)/ir/m7/flow/scripts $(FLAT_FAULTS)/ir/m7/flow/policy_mapper && cp flow/scripts/*.tcl $(FLAT_FAULTS)/ir/m7/flow/scripts/ \
	  && cp flow/policy_mapper/config.mk $(FLAT_FAULTS)/ir/m7/flow/policy_mapper/
	sed -i '/-layer M7 /s/\(-offset [0-9.]*\)/\15/' $(FLAT_FAULTS)/ir/m7/flow/scripts/top_pdn.tcl
	! python3 scripts/ir_sources.py --root $(FLAT_FAULTS)/ir/m7 --against $(FLAT_BUMPS) $(FLAT_FLOORPLAN) \
	  > $(FLAT_FAULTS)/ir/m7.log
	cat $(FLAT_FAULTS)/ir/m7.log
	grep -q 'slice landings VDD: .* [1-9][0-9]* missing' $(FLAT_FAULTS)/ir/m7.log
	@echo "Fault: the bump pairs widen by 1 um against the built grid"
	mkdir -p $(FLAT_FAULTS)/ir/pair/flow/scripts $(FLAT_FAULTS)/ir/pair/flow/policy_mapper && cp flow/scripts/*.tcl $(FLAT_FAULTS)/ir/pair/flow/scripts/ \
	  && cp flow/policy_mapper/config.mk $(FLAT_FAULTS)/ir/pair/flow/policy_mapper/
	sed -i 's/^set pair_offset .*/set pair_offset 4.0/' $(FLAT_FAULTS)/ir/pair/flow/scripts/top_pdn.tcl
	! python3 scripts/ir_sources.py --root $(FLAT_FAULTS)/ir/pair --against $(FLAT_BUMPS) $(FLAT_FLOORPLAN) \
	  > $(FLAT_FAULTS)/ir/pair.log
	cat $(FLAT_FAULTS)/ir/pair.log
	grep -q 'top bumps VDD: .* [1-9][0-9]* missing' $(FLAT_FAULTS)/ir/pair.log
	@echo "IR source faults: all three caught"

# Flat timing

# Pick the run: placed (3_place.odb, estimated wires, ideal clocks) or routed
# (7_eco.odb with the ECO's extracted 7_eco.spef, propagated clocks)
FLAT_RUN ?= placed
FLAT_RUN_DIR = $(FLAT_DIR)/$(FLAT_RUN)
FLAT_STAGE_placed := 3_place
FLAT_STAGE_routed := 7_eco
FLAT_CLOCKS_placed := ideal
FLAT_CLOCKS_routed := propagated
FLAT_STAGE = $(FLAT_STAGE_$(FLAT_RUN))
FLAT_CLOCKS = $(FLAT_CLOCKS_$(FLAT_RUN))
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_LIMITS_TOP := signoff/policy_mapper.limits.toml
FLAT_LIMITS_SLICE := signoff/policy_slice.limits.toml

# Keep within three threads, since the flow runs beside these sessions
FLAT_THREADS := 3
FLAT_TIMEOUT := 1800

# Inputs of each level
flat_database = $(FLOW_BUILD)/$(1)/results/$(FLAT_STAGE).odb
flat_netlist = $(FLAT_RUN_DIR)/$(1).v
flat_spef = $(if $(filter routed,$(FLAT_RUN)),$(FLOW_BUILD)/$(1)/results/7_eco.spef,$(FLAT_RUN_DIR)/$(1).spef)

# Liberty of each corner, as the slice's flow reads it: the kit's cells of
# every Vt, then the SRAMs
flat_flow_list = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/policy_slice/config.mk print-$(1) | sed -n 's/^$(1): //p')
FLAT_LIBERTY_slow = $(call flat_flow_list,SLOW_LIB_FILES)
FLAT_LIBERTY_fast = $(call flat_flow_list,FAST_LIB_FILES)

# Check the run's name
flat_check_run = case "$(FLAT_RUN)" in placed|routed) ;; \
  *) echo "Flat timing: FAIL, FLAT_RUN is '$(FLAT_RUN)', not placed or routed"; exit 1;; esac

# Netlist of a level, and its wires estimated at placement
define flat_views_rule
$(call flat_netlist,$(1)): $(wildcard $(call flat_database,$(1))) scripts/flat_views.tcl
	@$$(flat_check_run)
	@test -s $(call flat_database,$(1)) || { echo "Flat views: FAIL, $(call flat_database,$(1)) is missing"; exit 1; }
	mkdir -p $(FLAT_RUN_DIR)
	@FLAT_LIBERTY="$$(FLAT_LIBERTY_slow)" FLAT_DATABASE=$(call flat_database,$(1)) FLAT_NETLIST=$$@ \
	  $(if $(filter placed,$(FLAT_RUN)),FLAT_SPEF=$(call flat_spef,$(1)) FLAT_RC_TCL=$(FLOW_HOME)/platforms/asap7/setRC.tcl) \
	  openroad -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_views.tcl 2>&1 \
	  | tee $(FLAT_RUN_DIR)/$(1).log | grep --line-buffered '^Flat views'; \
	  [ $$$${PIPESTATUS[0]} -eq 0 ] && [ -s $$@ ] || { tail -n 5 $(FLAT_RUN_DIR)/$(1).log; rm -f $$@; exit 1; }
endef
$(foreach level,policy_mapper policy_slice,$(eval $(call flat_views_rule,$(level))))

flat-views: $(call flat_netlist,policy_mapper) $(call flat_netlist,policy_slice)

# One sta session: mode, corner, output folder, top limits, slice limits, slice
# SPEF, and settings of the session's own (optional)
# The status file is written even when sta fails or times out, and the summary judges it.
define flat_session
	@echo "Flat timing: $(1) at the $(2) corner, into $(3)"
	@rm -rf $(3) && mkdir -p $(3)
	@start=$$(date +%s); \
	if python3 scripts/flat_limits.py $(1) --top $(4) --slice $(5) > $(3)/limits.txt 2> $(3)/sta.log; then \
	  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_OUT=$(3) FLAT_LIMITS=$(3)/limits.txt \
	    FLAT_TOP_NETLIST=$(call flat_netlist,policy_mapper) FLAT_SLICE_NETLIST=$(call flat_netlist,policy_slice) \
	    FLAT_TOP_SPEF=$(call flat_spef,policy_mapper) FLAT_SLICE_SPEF=$(6) FLAT_LIBERTY="$(FLAT_LIBERTY_$(2))" $(7) \
	    timeout $(FLAT_TIMEOUT) sta -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl 2>&1 \
	    | tee $(3)/sta.log | grep --line-buffered '^Flat timing'; \
	  code=$${PIPESTATUS[0]}; \
	else \
	  cat $(3)/limits.txt; code=1; \
	fi; \
	echo "exit $$code wall_s $$(( $$(date +%s) - start ))" > $(3)/status

endef

# Summary of the sessions in a folder: folder, modes, corners, record
define flat_summary
python3 scripts/flat_summary.py --out $(1) --modes '$(2)' --corners '$(3)' --record $(4) \
  --title 'Flat timing, $(FLAT_RUN)' --inputs '$(FLAT_INPUTS_$(FLAT_RUN))' \
  --views '$(foreach level,policy_mapper policy_slice,$(call flat_netlist,$(level)):$(call flat_database,$(level)))'
endef

FLAT_INPUTS_placed := Both levels were read together in sta: the netlists that openroad wrote from \
  build/flow/policy_mapper/results/3_place.odb and build/flow/policy_slice/results/3_place.odb, the top SPEF, \
  and the slice SPEF once for each of u_slice0 to u_slice7 (read_spef -path). Both SPEF files are the \
  estimates of estimate_parasitics -placement. No clock tree is built at placement, so the clocks are ideal \
  and these figures show only that the check runs. Each mode and corner had its own sta session, with the \
  top constraints of the mode and the Liberty of the corner.
FLAT_INPUTS_routed := Both levels were read together in sta: the netlists that openroad wrote from \
  build/flow/policy_mapper/results/7_eco.odb and build/flow/policy_slice/results/7_eco.odb, the top \
  7_eco.spef, and the slice 7_eco.spef once for each of u_slice0 to u_slice7 (read_spef -path). \
  Clocks are propagated through the built trees. Each mode and corner had its own sta session, with the \
  top constraints of the mode and the Liberty of the corner.

flat-timing: flat-views
	@$(flat_check_run)
	@if [ -z "$(strip $(FLAT_LIBERTY_slow))" ] || [ -z "$(strip $(FLAT_LIBERTY_fast))" ]; then \
	  echo "Flat timing: FAIL, no Liberty lists from the flow settings"; exit 1; fi
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner),$(FLAT_RUN_DIR)/timing/$(mode)_$(corner),$(FLAT_LIMITS_TOP),$(FLAT_LIMITS_SLICE),$(call flat_spef,policy_slice))))
	$(call flat_summary,$(FLAT_RUN_DIR)/timing,$(FLAT_MODES),$(FLAT_CORNERS),$(FLAT_RUN_DIR)/flat_timing.rst)

# The budgets' register latencies keep the slices' flops: the session must stop
define flat_budgets_fault
	@echo "Fault: the port budgets' register latencies keep the slices' flops"
	$(call flat_session,shift,fast,$(FLAT_FAULT_DIR)/budgets/shift_fast,$(FLAT_LIMITS_TOP),$(FLAT_LIMITS_SLICE),$(call flat_spef,policy_slice),FLAT_SLICE_PINS='^no_slice/')
	@! $(call flat_summary,$(FLAT_FAULT_DIR)/budgets,shift,fast,$(FLAT_FAULT_DIR)/budgets.rst) > $(FLAT_FAULT_DIR)/budgets.log
	grep 'left out 0 slice pins' $(FLAT_FAULT_DIR)/budgets/shift_fast/sta.log
endef

# Plant faults in the flat timing and require that each fails with its message
FLAT_FAULT_DIR = $(FLAT_FAULTS)/timing_$(FLAT_RUN)
flat-faults: flat-views
	@$(flat_check_run)
	@rm -rf $(FLAT_FAULT_DIR) && mkdir -p $(FLAT_FAULT_DIR)
	@echo "Fault: the slice SPEF is missing"
	$(call flat_session,shift,fast,$(FLAT_FAULT_DIR)/missing/shift_fast,$(FLAT_LIMITS_TOP),$(FLAT_LIMITS_SLICE),$(FLAT_FAULT_DIR)/missing.spef)
	@! $(call flat_summary,$(FLAT_FAULT_DIR)/missing,shift,fast,$(FLAT_FAULT_DIR)/missing.rst) > $(FLAT_FAULT_DIR)/missing.log
	grep 'Flat timing: FAIL\|sta exited' $(FLAT_FAULT_DIR)/missing.log
	grep -q 'missing.spef is missing or empty' $(FLAT_FAULT_DIR)/missing.log
	@echo "Fault: the slice limits ask 10.5 ns of setup uncertainty in shift, against the 30 ps read"
	$(call flat_session,shift,fast,$(FLAT_FAULT_DIR)/control/shift_fast,$(FLAT_LIMITS_TOP),$(FLAT_LIMITS_SLICE),$(call flat_spef,policy_slice))
	sed '/^name = "\*"/,/^uncertainty_ns/s/^uncertainty_ns = .*/uncertainty_ns = [0.008, 10.5]/' \
	  $(FLAT_LIMITS_SLICE) > $(FLAT_FAULT_DIR)/policy_slice.limits.toml
	grep -q '^uncertainty_ns = \[0.008, 10.5\]' $(FLAT_FAULT_DIR)/policy_slice.limits.toml
	$(call flat_session,shift,fast,$(FLAT_FAULT_DIR)/limit/shift_fast,$(FLAT_LIMITS_TOP),$(FLAT_FAULT_DIR)/policy_slice.limits.toml,$(call flat_spef,policy_slice))
	@! $(call flat_summary,$(FLAT_FAULT_DIR)/limit,shift,fast,$(FLAT_FAULT_DIR)/limit.rst) > $(FLAT_FAULT_DIR)/limit.log
	grep 'Flat timing: FAIL\|setup WNS' $(FLAT_FAULT_DIR)/limit.log
	grep -q 'shift at fast: setup WNS -' $(FLAT_FAULT_DIR)/limit.log
	@# Require the slack inside the slices to drop by exactly the missing 10,470 ps
	control=$$(awk '$$1 == "setup" && $$2 == "inside_slice" {print $$8}' $(FLAT_FAULT_DIR)/control/shift_fast/figures.txt); \
	planted=$$(awk '$$1 == "setup" && $$2 == "inside_slice" {print $$8}' $(FLAT_FAULT_DIR)/limit/shift_fast/figures.txt); \
	echo "Setup WNS inside a slice: $$control ps with the committed limits, $$planted ps with the planted one"; \
	awk -v control="$$control" -v planted="$$planted" \
	  'BEGIN { difference = control - planted; exit !(control != "" && planted != "" && difference > 10469.8 && difference < 10470.2) }'
	@echo "Fault: a figure of the control session is garbled"
	cp -r $(FLAT_FAULT_DIR)/control $(FLAT_FAULT_DIR)/garbled
	sed -i '0,/wns_ps \([-0-9.]*\)/s//wns_ps \1ps/' $(FLAT_FAULT_DIR)/garbled/shift_fast/figures.txt
	@! $(call flat_summary,$(FLAT_FAULT_DIR)/garbled,shift,fast,$(FLAT_FAULT_DIR)/garbled.rst) > $(FLAT_FAULT_DIR)/garbled.log
	grep -q "can't be parsed" $(FLAT_FAULT_DIR)/garbled.log
	grep "can't be parsed" $(FLAT_FAULT_DIR)/garbled.log
	@echo "Fault: the hold section of the control session is missing"
	cp -r $(FLAT_FAULT_DIR)/control $(FLAT_FAULT_DIR)/cut
	sed -i '/^hold all /d' $(FLAT_FAULT_DIR)/cut/shift_fast/figures.txt
	@! $(call flat_summary,$(FLAT_FAULT_DIR)/cut,shift,fast,$(FLAT_FAULT_DIR)/cut.rst) > $(FLAT_FAULT_DIR)/cut.log
	grep 'section for all is missing' $(FLAT_FAULT_DIR)/cut.log
	@# With ideal clocks (FLAT_RUN=placed) the budgets take no register latency
	$(if $(filter routed,$(FLAT_RUN)),$(flat_budgets_fault))
	@echo "Flat timing faults: all $(if $(filter routed,$(FLAT_RUN)),five,four) caught"
