# Policy mapper build

SHELL := /bin/bash
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include scripts/verify.mk
include scripts/power.mk
include scripts/workload.mk
include scripts/flat.mk
include scripts/handoff.mk

.PHONY: all cases check-cases bench ci signoff early-slice early-top floorplan-check ir-sources ir-sources-check sram-views

all: slice-place top-place

# Regenerate the bench's vectors from the reference model
cases:
	python3 model/gen_cases.py

# Fail when the committed vectors differ from the model's
check-cases:
	python3 model/gen_cases.py --check

# Run the bench on the RTL at both levels
bench:
	signoff run signoff/policy_mapper.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_policy_mapper
	signoff run signoff/policy_slice.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_policy_slice

# Constraints and taps before routing
early-slice: slice-gpl
	signoff run signoff/policy_slice.toml --early $(FLOW_SLICE_DIR)/results/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early_policy_slice

early-top: top-synth
	signoff run signoff/policy_mapper.toml --early $(FLOW_TOP_DIR)/results/1_2_yosys.v --out $(SIGNOFF_OUT)/early_policy_mapper

# Hold the placed slice and the flow settings to the floorplan and scan targets
floorplan-check: slice-check

# Write the IR feed points of both levels from the floorplan and grid settings
ir-sources:
	python3 scripts/ir_sources.py

# Fail when the committed IR feed points differ from fresh ones
ir-sources-check:
	python3 scripts/ir_sources.py --check

# SRAM timing views for sign-off, without power of their own
# Sign-off adds each SRAM's power from the specification (macro_mw) to what its
# Liberty gives; with these views the specification's figure is all it counts.
SRAM_VIEWS := build/sram_views
SRAM_LIBRARIES := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x64.lib fakeram7_128x64.lib fakeregfile_128x64.lib)
sram-views:
	python3 scripts/sram_views.py $(SRAM_VIEWS) $(SRAM_LIBRARIES)

# Build both levels to GDS, sign them off and run the project's own checks
signoff:
	scripts/signoff.sh

# Everything that CI runs on a landing
ci:
	scripts/ci.sh
