# Power, select and cell checks

# Inputs
# The routed run reads the final databases and the slice views beside them,
#   make power-report cells-report POWER_RUN=routed \
#     POWER_TOP_ODB=build/flow/policy_mapper/results/7_eco.odb \
#     POWER_SLICE_ODB=build/flow/policy_slice/results/7_eco.odb
# and extracts parasitics with OpenRCX unless POWER_TOP_SPEF and
# POWER_SLICE_SPEF name the ones that sign-off extracted.
POWER_RUN ?= placed
POWER_DIR := build/power
POWER_OUT := $(POWER_DIR)/$(POWER_RUN)
POWER_TOP_ODB ?= build/flow/policy_mapper/results/3_place.odb
POWER_SLICE_ODB ?= build/flow/policy_slice/results/3_place.odb
POWER_SLICE_VIEWS ?= build/flow/policy_slice/$(if $(filter routed,$(POWER_RUN)),abstract,placed_views)
POWER_TESTS := workload idle partial
POWER_CELLS := $(POWER_DIR)/models/asap7_cells.v

# Parasitics written beside the netlists unless given
POWER_PARASITICS := $(if $(filter routed,$(POWER_RUN)),extraction,placement)
ifeq ($(origin POWER_TOP_SPEF),undefined)
POWER_TOP_SPEF := $(POWER_OUT)/policy_mapper.spef
POWER_TOP_WRITE := $(POWER_TOP_SPEF)
endif
ifeq ($(origin POWER_SLICE_SPEF),undefined)
POWER_SLICE_SPEF := $(POWER_OUT)/policy_slice.spef
POWER_SLICE_WRITE := $(POWER_SLICE_SPEF)
endif
POWER_SPEF_LABEL := top $(if $(POWER_TOP_WRITE),$(POWER_PARASITICS),$(POWER_TOP_SPEF)) and slice \
  $(if $(POWER_SLICE_WRITE),$(POWER_PARASITICS),$(POWER_SLICE_SPEF)) parasitics
POWER_DATABASES := $(POWER_RUN) databases $(POWER_TOP_ODB) over $(POWER_SLICE_ODB)
POWER_LABEL ?= $(POWER_DATABASES), $(POWER_SPEF_LABEL)

POWER_OPENROAD := openroad -no_splash -threads 1 -exit
POWER_BAD := $(POWER_DIR)/bad

.PHONY: power-netlists power-sim power-report cells-report power-summary power-faults cells-faults power-clean

# Netlists and parasitics of both levels
power-netlists: $(POWER_OUT)/policy_slice.v $(POWER_OUT)/policy_mapper.v

$(POWER_OUT)/policy_slice.v: $(POWER_SLICE_ODB) scripts/power_netlist.tcl
	@mkdir -p $(@D)
	POWER_ODB=$< POWER_NETLIST=$@ POWER_PARASITICS=$(POWER_PARASITICS) $(if $(POWER_SLICE_WRITE),POWER_SPEF=$(POWER_SLICE_WRITE)) \
	  $(POWER_OPENROAD) scripts/power_netlist.tcl > $(POWER_OUT)/netlist_policy_slice.log 2>&1 \
	  || { tail -5 $(POWER_OUT)/netlist_policy_slice.log; exit 1; }
	@grep '^power_netlist' $(POWER_OUT)/netlist_policy_slice.log

$(POWER_OUT)/policy_mapper.v: $(POWER_TOP_ODB) scripts/power_netlist.tcl
	@mkdir -p $(@D)
	POWER_ODB=$< POWER_NETLIST=$@ POWER_PARASITICS=$(POWER_PARASITICS) $(if $(POWER_TOP_WRITE),POWER_SPEF=$(POWER_TOP_WRITE)) \
	  POWER_EXTRA_LIBS=$(POWER_SLICE_VIEWS)/policy_slice_typical.lib \
	  $(POWER_OPENROAD) scripts/power_netlist.tcl > $(POWER_OUT)/netlist_policy_mapper.log 2>&1 \
	  || { tail -5 $(POWER_OUT)/netlist_policy_mapper.log; exit 1; }
	@grep '^power_netlist' $(POWER_OUT)/netlist_policy_mapper.log

$(POWER_CELLS): scripts/power_models.sh
	scripts/power_models.sh $(@D)

# Netlist simulation of the three workloads
power-sim: $(POWER_OUT)/sim/done

$(POWER_OUT)/sim/done: $(POWER_OUT)/policy_slice.v $(POWER_OUT)/policy_mapper.v $(POWER_CELLS) \
    scripts/power_sim.sh scripts/power_vcd_cut.py tb/power_harness.sv \
    tb/policy_mapper_tb.sv tb/asap7_clock_gates.v
	@rm -f $@
	scripts/power_sim.sh $(POWER_CELLS) $(POWER_OUT)/policy_mapper.v \
	  $(POWER_OUT)/policy_slice.v $(POWER_OUT)/sim $(POWER_TESTS)
	@touch $@

# Power of each workload at the typical corner
$(POWER_OUT)/power_%.log: $(POWER_OUT)/sim/done scripts/power_report.tcl
	@echo "power_report: $* from $(POWER_OUT)/sim/$*.vcd"
	POWER_TOP_NETLIST=$(POWER_OUT)/policy_mapper.v POWER_SLICE_NETLIST=$(POWER_OUT)/policy_slice.v \
	  POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_SLICE_SPEF=$(POWER_SLICE_SPEF) \
	  POWER_VCD=$(POWER_OUT)/sim/$*.vcd POWER_SCOPE=power_harness/bench/dut \
	  timeout 3600 sta -no_splash -threads 1 -exit scripts/power_report.tcl > $@.part 2>&1 \
	  || { tail -5 $@.part; exit 1; }
	@grep -E '^(power_report|POWER|vcd|unannotated)' $@.part
	@mv $@.part $@

# Both checks run, and the target fails when either fails
power-report: $(foreach test,$(POWER_TESTS),$(POWER_OUT)/power_$(test).log)
	status=0; \
	python3 scripts/power_check.py power --label "$(POWER_LABEL)" --summary $(POWER_OUT)/power_summary.txt \
	  $(foreach test,$(POWER_TESTS),--$(test)-report $(POWER_OUT)/power_$(test).log --$(test)-log $(POWER_OUT)/sim/$(test).log) \
	  || status=1; \
	python3 scripts/power_check.py selects --label "$(POWER_LABEL)" --summary $(POWER_OUT)/selects_summary.txt \
	  --workload-log $(POWER_OUT)/sim/workload.log --idle-log $(POWER_OUT)/sim/idle.log || status=1; \
	exit $$status

# SLVT share, gated flops, utilization and channels
$(POWER_OUT)/cells_policy_slice.log: $(POWER_SLICE_ODB) scripts/cells_report.tcl
	@mkdir -p $(@D)
	CELLS_ODB=$< $(POWER_OPENROAD) scripts/cells_report.tcl > $@.part 2>&1 || { tail -5 $@.part; exit 1; }
	@mv $@.part $@

$(POWER_OUT)/cells_policy_mapper.log: $(POWER_TOP_ODB) scripts/cells_report.tcl
	@mkdir -p $(@D)
	CELLS_ODB=$< $(POWER_OPENROAD) scripts/cells_report.tcl > $@.part 2>&1 || { tail -5 $@.part; exit 1; }
	@mv $@.part $@

cells-report: $(POWER_OUT)/cells_policy_slice.log $(POWER_OUT)/cells_policy_mapper.log scripts/cells_check.py
	python3 scripts/cells_check.py --label "$(POWER_DATABASES)" --summary $(POWER_OUT)/cells_summary.txt \
	  --slice-report $(POWER_OUT)/cells_policy_slice.log --top-report $(POWER_OUT)/cells_policy_mapper.log

# One summary of the run, after power-report and cells-report
power-summary:
	cat $(POWER_OUT)/power_summary.txt $(POWER_OUT)/selects_summary.txt $(POWER_OUT)/cells_summary.txt \
	  > $(POWER_OUT)/summary.txt
	@cat $(POWER_OUT)/summary.txt

# Planted faults, each of which must fail its check for its own reason
# The idle run is given the full-load activity, the idle select count the
# full-load log, and the full-load log a select of a disabled bank.
power-faults: $(foreach test,$(POWER_TESTS),$(POWER_OUT)/power_$(test).log)
	@mkdir -p $(POWER_BAD)
	! python3 scripts/power_check.py power --label "planted: full-load activity as idle" \
	  --summary $(POWER_BAD)/power_ratio.txt \
	  --workload-report $(POWER_OUT)/power_workload.log --workload-log $(POWER_OUT)/sim/workload.log \
	  --idle-report $(POWER_OUT)/power_workload.log --idle-log $(POWER_OUT)/sim/workload.log \
	  --partial-report $(POWER_OUT)/power_partial.log --partial-log $(POWER_OUT)/sim/partial.log
	grep -q '^FAIL idle/full' $(POWER_BAD)/power_ratio.txt
	! python3 scripts/power_check.py selects --label "planted: full-load log as idle" \
	  --summary $(POWER_BAD)/selects_idle.txt \
	  --workload-log $(POWER_OUT)/sim/workload.log --idle-log $(POWER_OUT)/sim/workload.log
	grep -q '^FAIL idle' $(POWER_BAD)/selects_idle.txt
	python3 scripts/power_check.py plant --workload-log $(POWER_OUT)/sim/workload.log \
	  --plant-log $(POWER_BAD)/workload_masked.log
	! python3 scripts/power_check.py selects --label "planted: disabled bank selected" \
	  --summary $(POWER_BAD)/selects_masked.txt \
	  --workload-log $(POWER_BAD)/workload_masked.log --idle-log $(POWER_OUT)/sim/idle.log
	grep -q '^FAIL workload' $(POWER_BAD)/selects_masked.txt
	! python3 scripts/power_check.py power --label "planted: missing idle report" \
	  --summary $(POWER_BAD)/power_missing.txt \
	  --workload-report $(POWER_OUT)/power_workload.log --workload-log $(POWER_OUT)/sim/workload.log \
	  --idle-report $(POWER_BAD)/none.log --idle-log $(POWER_OUT)/sim/idle.log \
	  --partial-report $(POWER_OUT)/power_partial.log --partial-log $(POWER_OUT)/sim/partial.log
	grep -q 'could not run' $(POWER_BAD)/power_missing.txt
	@echo "power-faults: every planted fault failed its check"

# More SLVT cells in the slice, the top's clock gates bypassed, and a slice
# moved to widen the centre channel
cells-faults: $(POWER_OUT)/cells_policy_slice.log $(POWER_OUT)/cells_policy_mapper.log
	@mkdir -p $(POWER_BAD)
	CELLS_FAULT=slvt CELLS_ODB=$(POWER_SLICE_ODB) CELLS_BAD_ODB=$(POWER_BAD)/slvt.odb \
	  $(POWER_OPENROAD) scripts/cells_plant.tcl > $(POWER_BAD)/plant_slvt.log 2>&1
	CELLS_FAULT=ungated CELLS_ODB=$(POWER_TOP_ODB) CELLS_BAD_ODB=$(POWER_BAD)/ungated.odb \
	  $(POWER_OPENROAD) scripts/cells_plant.tcl > $(POWER_BAD)/plant_ungated.log 2>&1
	CELLS_FAULT=channel CELLS_ODB=$(POWER_TOP_ODB) CELLS_BAD_ODB=$(POWER_BAD)/channel.odb \
	  $(POWER_OPENROAD) scripts/cells_plant.tcl > $(POWER_BAD)/plant_channel.log 2>&1
	@grep -h '^cells_plant' $(POWER_BAD)/plant_slvt.log $(POWER_BAD)/plant_ungated.log $(POWER_BAD)/plant_channel.log
	CELLS_ODB=$(POWER_BAD)/slvt.odb CELLS_SYNTH_ODB=$(dir $(POWER_SLICE_ODB))1_synth.odb \
	  $(POWER_OPENROAD) scripts/cells_report.tcl > $(POWER_BAD)/cells_slvt.log 2>&1
	CELLS_ODB=$(POWER_BAD)/ungated.odb $(POWER_OPENROAD) scripts/cells_report.tcl > $(POWER_BAD)/cells_ungated.log 2>&1
	CELLS_ODB=$(POWER_BAD)/channel.odb $(POWER_OPENROAD) scripts/cells_report.tcl > $(POWER_BAD)/cells_channel.log 2>&1
	! python3 scripts/cells_check.py --label "planted: SLVT" --summary $(POWER_BAD)/cells_slvt.txt \
	  --slice-report $(POWER_BAD)/cells_slvt.log --top-report $(POWER_OUT)/cells_policy_mapper.log
	grep -q '^FAIL policy_slice SLVT' $(POWER_BAD)/cells_slvt.txt
	! python3 scripts/cells_check.py --label "planted: gates bypassed" --summary $(POWER_BAD)/cells_ungated.txt \
	  --slice-report $(POWER_OUT)/cells_policy_slice.log --top-report $(POWER_BAD)/cells_ungated.log
	grep -q '^FAIL flops behind clock gates' $(POWER_BAD)/cells_ungated.txt
	! python3 scripts/cells_check.py --label "planted: wide channel" --summary $(POWER_BAD)/cells_channel.txt \
	  --slice-report $(POWER_OUT)/cells_policy_slice.log --top-report $(POWER_BAD)/cells_channel.log
	grep -q '^FAIL 4 channels' $(POWER_BAD)/cells_channel.txt
	! python3 scripts/cells_check.py --label "planted: missing report" --summary $(POWER_BAD)/cells_missing.txt \
	  --slice-report $(POWER_BAD)/none.log --top-report $(POWER_OUT)/cells_policy_mapper.log
	grep -q 'could not run' $(POWER_BAD)/cells_missing.txt
	@echo "cells-faults: every planted fault failed its check"

power-clean:
	rm -rf $(POWER_OUT) $(POWER_BAD)
