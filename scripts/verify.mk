# Reset and scan simulations

VERIFY_DIR := build/verify
VERIFY_CELLS := $(VERIFY_DIR)/cells/asap7_cells.v
ASAP7_LIBERTY = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_TT_nldm_2*.lib*))
ASAP7_CELL_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef)
RESET_TOP_NETLIST ?= build/flow/policy_mapper/results/1_2_yosys.v
RESET_SLICE_NETLIST ?= build/flow/policy_slice/results/1_2_yosys.v
SCAN_TOP_NETLIST ?= build/flow/policy_mapper/results/7_eco.v
SCAN_SLICE_NETLIST ?= build/flow/policy_slice/results/7_eco.v

.PHONY: verify reset-x reset-x-rtl reset-x-netlist reset-x-faults reset-x-rtl-fault reset-x-response-fault scan-shift scan-shift-fault verify-cells

verify: reset-x scan-shift

# Generate the cell models from the kit's Liberty
# Tap, filler and decap cells have no Liberty view and no signal pins, so
# they get empty modules from the kit's LEF.
verify-cells: $(VERIFY_CELLS)

$(VERIFY_CELLS):
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@test $(words $(ASAP7_LIBERTY)) -eq 15 || { echo "expected 15 TT Liberty files, found $(words $(ASAP7_LIBERTY))"; exit 1; }
	mkdir -p $(dir $@)
	yosys -q -l $(dir $@)yosys.log -p '$(foreach lib,$(ASAP7_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp'
	awk '/^MACRO / { name = $$2 } /CLASS CORE (WELLTAP|SPACER)/ { print "module " name " ();\nendmodule\n" }' \
	  $(ASAP7_CELL_LEFS) >> $@.tmp
	mv $@.tmp $@

# Check that no control output is unknown after reset
reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	python3 scripts/reset_x.py rtl --out $(VERIFY_DIR)/reset_x_rtl

reset-x-netlist: $(VERIFY_CELLS)
	python3 scripts/reset_x.py netlist --top $(RESET_TOP_NETLIST) --slice $(RESET_SLICE_NETLIST) \
	  --cells $(VERIFY_CELLS) --out $(VERIFY_DIR)/reset_x_netlist

# Plant a lost reset in a copy of each and require the check to fail
# The RTL's run needs no cell models, so CI runs it alone (reset-x-rtl-fault).
reset-x-rtl-fault:
	! python3 scripts/reset_x.py rtl --plant --out $(VERIFY_DIR)/reset_x_rtl_fault
	@echo "reset-x-rtl-fault: the planted fault was caught"

# Keep the slices' response valid through a core reset in an RTL copy that
# starts every flop on the path at 0, so that only the check of the slices'
# responses in reset can see it
reset-x-response-fault:
	! python3 scripts/reset_x.py rtl --plant-response --out $(VERIFY_DIR)/reset_x_response_fault
	@echo "reset-x-response-fault: the planted fault was caught"

reset-x-faults: reset-x-rtl-fault reset-x-response-fault $(VERIFY_CELLS)
	! python3 scripts/reset_x.py netlist --plant --top $(RESET_TOP_NETLIST) --slice $(RESET_SLICE_NETLIST) \
	  --cells $(VERIFY_CELLS) --out $(VERIFY_DIR)/reset_x_netlist_fault
	@echo "reset-x-faults: the three planted faults were caught"

# Flush every scan chain of the top with the slices under it
scan-shift: $(VERIFY_CELLS)
	python3 scripts/scan_shift.py --top $(SCAN_TOP_NETLIST) --slice $(SCAN_SLICE_NETLIST) \
	  --cells $(VERIFY_CELLS) --out $(VERIFY_DIR)/scan_shift

# Tie one scan enable low in a copy of the slice and require the check to fail
scan-shift-fault: $(VERIFY_CELLS)
	! python3 scripts/scan_shift.py --plant --top $(SCAN_TOP_NETLIST) --slice $(SCAN_SLICE_NETLIST) \
	  --cells $(VERIFY_CELLS) --out $(VERIFY_DIR)/scan_shift_fault
	@echo "scan-shift-fault: the planted fault was caught"

# Two-cycle read of the slice configuration engine and two-cycle collection of
# the slices' read data in the bridge, judged in the top's bench
.PHONY: read-hold read-hold-fault bridge-read-fault
read-hold:
	python3 scripts/read_hold.py --out $(VERIFY_DIR)/read_hold

# Load the read data register one cycle after the request in a copy, and
# require the check to fail
read-hold-fault:
	! python3 scripts/read_hold.py --plant --out $(VERIFY_DIR)/read_hold_fault
	@echo "read-hold-fault: the planted fault was caught"

# Take the slices' read data at the edge of their answer in a copy of the
# bridge, and require the check to fail
bridge-read-fault:
	! python3 scripts/read_hold.py --plant-bridge --out $(VERIFY_DIR)/bridge_read_fault
	@echo "bridge-read-fault: the planted fault was caught"
