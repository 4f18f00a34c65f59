# Power and static IR of each workload

# Inputs
# The routed run reads the netlists, parasitics and simulations of the power
# run (POWER_RUN=routed, see scripts/power.mk) and makes them when they are
# missing. WORKLOAD_SOURCE can name another run's folder instead, which is then
# only read.
WORKLOAD_DIR := build/workloads
WORKLOAD_SOURCE ?= $(POWER_OUT)
WORKLOAD_TOP_SPEF ?= $(POWER_TOP_SPEF:$(POWER_OUT)/%=$(WORKLOAD_SOURCE)/%)
WORKLOAD_SLICE_SPEF ?= $(POWER_SLICE_SPEF:$(POWER_OUT)/%=$(WORKLOAD_SOURCE)/%)
WORKLOAD_LABEL ?= $(POWER_DATABASES), simulations and parasitics of $(WORKLOAD_SOURCE)
WORKLOAD_POWER := $(WORKLOAD_DIR)/power
WORKLOAD_IR := $(WORKLOAD_DIR)/ir
WORKLOAD_BAD := $(WORKLOAD_DIR)/bad
WORKLOAD_TESTS := workload idle partial
WORKLOAD_LIMITS := $(wildcard signoff/*.limits.toml signoff/*.power.toml)
WORKLOAD_SRAM_VIEWS := build/sram_views
WORKLOAD_SRAM_LIBS := $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeregfile_128x64,$(WORKLOAD_SRAM_VIEWS)/$(macro).lib)
WORKLOAD_OPENROAD := openroad -no_splash -threads 1 -exit

.PHONY: workload-power ir-workloads workload-summary workload-faults workload-clean

# Power of each workload, with every cell's share
workload-power: $(WORKLOAD_DIR)/inputs.done

$(WORKLOAD_POWER)/power_%.log: $(WORKLOAD_SOURCE)/sim/done scripts/power_report.tcl
	@mkdir -p $(@D)
	@echo "workload_power: $* from $(WORKLOAD_SOURCE)/sim/$*.vcd"
	POWER_TOP_NETLIST=$(WORKLOAD_SOURCE)/policy_mapper.v POWER_SLICE_NETLIST=$(WORKLOAD_SOURCE)/policy_slice.v \
	  POWER_TOP_SPEF=$(WORKLOAD_TOP_SPEF) POWER_SLICE_SPEF=$(WORKLOAD_SLICE_SPEF) \
	  POWER_VCD=$(WORKLOAD_SOURCE)/sim/$*.vcd POWER_SCOPE=power_harness/bench/dut \
	  POWER_INSTANCES=$(@D)/instances_$*.txt \
	  timeout 3600 sta -no_splash -threads 1 -exit scripts/power_report.tcl > $@.part 2>&1 \
	  || { tail -5 $@.part; exit 1; }
	@grep -E '^(POWER (total|macro)|vcd|unannotated)' $@.part
	@mv $@.part $@

# Level powers, feed points and the power reports
$(WORKLOAD_DIR)/inputs.done: $(foreach test,$(WORKLOAD_TESTS),$(WORKLOAD_POWER)/power_$(test).log) \
    scripts/workload_power.py scripts/power_check.py scripts/ir_sources.py $(WORKLOAD_LIMITS)
	@rm -f $@
	python3 scripts/workload_power.py prepare --label "$(WORKLOAD_LABEL)" --out $(WORKLOAD_DIR) \
	  --power-dir $(WORKLOAD_POWER) --sim-dir $(WORKLOAD_SOURCE)/sim
	@touch $@

# Grid analysis of each level, every workload and 1.25 times full load
ir-workloads: $(WORKLOAD_IR)/policy_mapper.log $(WORKLOAD_IR)/policy_slice.log

$(WORKLOAD_SRAM_LIBS) &: scripts/sram_views.py
	$(MAKE) --no-print-directory sram-views

$(WORKLOAD_IR)/policy_mapper.log: $(WORKLOAD_DIR)/inputs.done $(POWER_TOP_ODB) $(WORKLOAD_SRAM_LIBS) scripts/workload_ir.tcl
	WORKLOAD_SRAM_VIEWS=$(WORKLOAD_SRAM_VIEWS) WORKLOAD_ODB=$(POWER_TOP_ODB) WORKLOAD_LEVEL=policy_mapper WORKLOAD_IR_DIR=$(WORKLOAD_IR) \
	  timeout 7200 $(WORKLOAD_OPENROAD) scripts/workload_ir.tcl > $@.part 2>&1 || { tail -5 $@.part; exit 1; }
	@grep -E '^(workload_ir: policy|Percentage drop)' $@.part
	@mv $@.part $@

$(WORKLOAD_IR)/policy_slice.log: $(WORKLOAD_DIR)/inputs.done $(POWER_SLICE_ODB) $(WORKLOAD_SRAM_LIBS) scripts/workload_ir.tcl
	WORKLOAD_SRAM_VIEWS=$(WORKLOAD_SRAM_VIEWS) WORKLOAD_ODB=$(POWER_SLICE_ODB) WORKLOAD_LEVEL=policy_slice WORKLOAD_IR_DIR=$(WORKLOAD_IR) \
	  timeout 3600 $(WORKLOAD_OPENROAD) scripts/workload_ir.tcl > $@.part 2>&1 || { tail -5 $@.part; exit 1; }
	@grep -E '^(workload_ir: policy|Percentage drop)' $@.part
	@mv $@.part $@

# Ratios, selects and the sum of the levels' drops
workload-summary: ir-workloads
	python3 scripts/workload_power.py check --label "$(WORKLOAD_LABEL)" --out $(WORKLOAD_DIR)

# Planted faults, each of which must fail the check for its own reason
# The idle run is given the full-load activity, the slice draws three times
# its power, the top's analysis is missing, and the slice's ends halfway.
workload-faults: ir-workloads
	@rm -rf $(WORKLOAD_BAD)
	@mkdir -p $(WORKLOAD_BAD)/missing $(WORKLOAD_BAD)/truncated $(WORKLOAD_BAD)/sum/ir
	python3 scripts/workload_power.py prepare --label "planted: full-load activity as idle" --out $(WORKLOAD_BAD)/ratio \
	  --power-dir $(WORKLOAD_POWER) --sim-dir $(WORKLOAD_SOURCE)/sim --as idle=workload
	! python3 scripts/workload_power.py check --label "planted: full-load activity as idle" --out $(WORKLOAD_BAD)/ratio \
	  --ir-dir $(WORKLOAD_IR)
	grep -q '^FAIL idle/full' $(WORKLOAD_BAD)/ratio/workload_summary.rpt
	python3 scripts/workload_power.py prepare --label "planted: slice at three times its power" --out $(WORKLOAD_BAD)/sum \
	  --power-dir $(WORKLOAD_POWER) --sim-dir $(WORKLOAD_SOURCE)/sim --scale policy_slice=3
	ln -sf $(abspath $(WORKLOAD_IR)/policy_mapper.log $(wildcard $(WORKLOAD_IR)/policy_mapper_*.voltage.csv)) $(WORKLOAD_BAD)/sum/ir
	WORKLOAD_SRAM_VIEWS=$(WORKLOAD_SRAM_VIEWS) WORKLOAD_ODB=$(POWER_SLICE_ODB) WORKLOAD_LEVEL=policy_slice \
	  WORKLOAD_IR_DIR=$(WORKLOAD_BAD)/sum/ir timeout 3600 $(WORKLOAD_OPENROAD) scripts/workload_ir.tcl \
	  > $(WORKLOAD_BAD)/sum/ir/policy_slice.log 2>&1
	! python3 scripts/workload_power.py check --label "planted: slice at three times its power" --out $(WORKLOAD_BAD)/sum
	grep -q '^FAIL VDD sum' $(WORKLOAD_BAD)/sum/workload_summary.rpt
	cp $(WORKLOAD_DIR)/power.json $(WORKLOAD_DIR)/workload_*.rpt $(WORKLOAD_BAD)/missing
	ln -sf $(abspath $(filter-out %/policy_mapper.log,$(wildcard $(WORKLOAD_IR)/*.log $(WORKLOAD_IR)/*.csv))) \
	  $(WORKLOAD_BAD)/missing
	! python3 scripts/workload_power.py check --label "planted: no analysis of the top" --out $(WORKLOAD_BAD)/missing \
	  --ir-dir $(WORKLOAD_BAD)/missing
	grep -q 'could not run.*policy_mapper.log is missing' $(WORKLOAD_BAD)/missing/workload_summary.rpt
	cp $(WORKLOAD_DIR)/power.json $(WORKLOAD_DIR)/workload_*.rpt $(WORKLOAD_BAD)/truncated
	ln -sf $(abspath $(filter-out %/policy_slice.log,$(wildcard $(WORKLOAD_IR)/*.log $(WORKLOAD_IR)/*.csv))) \
	  $(WORKLOAD_BAD)/truncated
	sed '/^workload_ir: solving policy_slice partial VDD/,$$d' $(WORKLOAD_IR)/policy_slice.log \
	  > $(WORKLOAD_BAD)/truncated/policy_slice.log
	! python3 scripts/workload_power.py check --label "planted: slice analysis cut short" --out $(WORKLOAD_BAD)/truncated \
	  --ir-dir $(WORKLOAD_BAD)/truncated
	grep -q 'could not run.*did not finish' $(WORKLOAD_BAD)/truncated/workload_summary.rpt
	@echo "workload-faults: every planted fault failed its check"

workload-clean:
	rm -rf $(WORKLOAD_DIR)
