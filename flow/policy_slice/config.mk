# Policy slice flow settings

# Design
export DESIGN_NAME = policy_slice
export PLATFORM = asap7
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_RTL_LIST = $(firstword $(wildcard $(PROJECT_ROOT)/rtl/policy_slice.f) $(PROJECT_ROOT)/build/slice_rtl/READY)
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell cat $(SLICE_RTL_LIST)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/policy_slice.flow.sdc
export PROJECT_SDC = $(SDC_FILE)
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# Map at the slow corner with all three Vt flavours and without the stock adder
# cells; ABC then maps for delay. The SLVT share is checked after each run.
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export POST_SYNTH_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/slice_outline.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/scripts/slice_floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/slice_pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/scripts/slice_pdn_trim.tcl
export MAX_ROUTING_LAYER = M6

# Placement
# Repair slew to 80% of the limit: sign-off of the routed slice (run V9) read
# 33 data pins up to 0.347 ns against 0.32 ns on nets that the repair on the
# global routes and every repair before it had left within the limit
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/post_global_place.tcl
export SCAN_CHAINS = clk:0 clk:1 clk:2 clk:3
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/connect_supplies.tcl

# Clock tree
# Timing is repaired in POST_CTS_TCL, after the SRAM clock pins are back on the
# tree and the port budgets are taken from its mean arrival.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/slice_pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/slice_post_cts.tcl
export SETUP_SLACK_MARGIN = 10
# Flat timing reads hold inside a slice 4 to 6 ps worse than the slice alone,
# and sign-off of the routed slice (run V9) read hold at the descriptor inputs
# 14 ps worse than the flow's repair had left it (-8.1 ps against its margin
# of 6), as the routed tree moved the mean arrival that the port budgets
# follow
export HOLD_SLACK_MARGIN = 15

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/slice_pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/slice_post_global_route.tcl
export OR_SEED = 1

# Final
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/slice_final_report.tcl
# ECO
# make slice-eco repairs the routed slice on its extracted wires
# (flow/scripts/eco.tcl) and writes the best of up to three rounds. Clock
# slew is judged at the typical corner against sign-off's 60 ps, hold
# buffers are budgeted at 1% of the cells, and setup is repaired to 25 ps,
# since a round's placement estimates read setup up to 26 ps better than
# its route.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ECO_ROUNDS = 3
export ECO_SETUP_MARGIN = 25
export ECO_CLOCK_SLEW = 60
export ECO_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export ECO_DELAY_CELL = BUFx2_ASAP7_75t_R
export ECO_HOLD_BUFFER_PERCENT = 1
# A register whose data misses setup takes its clock later, at most 40 ps
# after the mean arrival, while its own outputs keep the setup margin and
# its data the hold margin. E20's three rounds without it ended at -2.9 ps
# on five of the policer's age registers, whose outputs keep 560 ps.
export ECO_SKEW_CELL = BUFx2_ASAP7_75t_R
export ECO_SKEW_LIMIT = 40
# Port registers more than 45 ps before the mean arrival get a clock
# buffer of their own, against sign-off's 55.6 ps
export ECO_PORT_SKEW = 45
# The changed nets are routed with every other wire in place but not held:
# held as special nets, they left M2 shorts at new hold buffers' pins
export ECO_HOLD_WIRES = 0
