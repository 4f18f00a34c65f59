# Policy mapper flow settings

# Design
export DESIGN_NAME = policy_mapper
export PLATFORM = asap7
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_RTL_LIST = $(firstword $(wildcard $(PROJECT_ROOT)/rtl/policy_mapper.f) $(PROJECT_ROOT)/build/top_rtl/READY)
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell cat $(TOP_RTL_LIST)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/policy_mapper.flow.sdc
export PROJECT_SDC = $(SDC_FILE)
export ASAP7_USE_VT = LVT RVT SLVT
SLICE_VIEWS = $(PROJECT_ROOT)/build/flow/policy_slice/abstract
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/policy_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/policy_slice_slow.lib
export GDS_ALLOW_EMPTY = fake.*
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/policy_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/policy_slice_fast.lib

# Synthesis
# The slice enters as a black box through its Liberty view.
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export POST_SYNTH_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/top_outline.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/scripts/top_floorplan.tcl
# The router's gcell width in this kit (15 M2 tracks of 0.038 um on average),
# by which the floorplan stands the slices' west edges; the post-route hook
# fails if the router's grid differs
export TOP_GCELL = 0.57
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/top_pdn.tcl
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/post_global_place.tcl
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/scripts/top_pre_resize.tcl
export PORT_REGISTER_PORTS = tm_result*
export SCAN_CHAINS = clk:32 clk:33 axi_clk:34
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/top_pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/connect_supplies.tcl

# Clock tree
# The tree builder's insertion delay balancing stays on: without it the
# clock gates' subtrees came 300 ps after the ungated registers.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/top_pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/top_post_cts.tcl
# The ungated registers' subtrees are set this far before the gated
# registers of their region on the tree's estimates, which read them 13 to
# 22 ps earlier than the routes do (R12; flow/scripts/top_post_cts.tcl)
export TOP_REGS_LEAD = 20
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 6

# Routing
# Slew, capacitance, setup and hold are repaired on the global routes: without
# it, run T12 read setup -473.9 ps on nets that only the routes showed (a
# write-data broadcast at 1.3 ns of slew), and T22 read -655.4 ps with 1,441
# pins over the slew limit. The repairs time the nets they change on
# placement estimates (flow/scripts/top_pre_global_route.tcl).
export SKIP_INCREMENTAL_REPAIR = 0
# Clock nets are routed on TOP_MIN_CLOCK_LAYER to M7, so that their
# horizontal runs take M6: with the platform's M4 to M7, the 140 um trunk net
# into the west region's head went on M4 in one global route and on M6 in
# another of the same tree (the clean build against T24): 149 ps of wire and
# a 449 ps slew at the head on M4, which put the west region's 4,858
# registers about 100 ps later and read setup -400.2 ps at SS. The platform
# sets the layers at the floorplan; the top's global-route hook sets them
# again (flow/scripts/top_pre_global_route.tcl).
export TOP_MIN_CLOCK_LAYER = M5
# With the edge strips fenced, 30 rounds left 31 overflows at the slices' west
# pin edges, and the count was still falling.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/top_pre_global_route.tcl
# Heads brought to a reference on the global routes, before the repairs
# (head:reference:corner; flow/scripts/clock_heads.tcl): T3's region to the
# clk registers' mean, then the slices and the registers to each other.
export TOP_CLOCK_HEADS = clk_register_east:clk:slow clk_slice_root:clk:slow clk_register_root:slices:slow
# Slew limit of the repairs on the global routes, 85% of the design's 320
# ps, since the route makes some nets slower than their global routes
# (flow/scripts/top_pre_global_route.tcl)
export TOP_GRT_SLEW_LIMIT = 272
# Useful skew on the global routes before the timing repair: a register
# whose data misses setup takes its clock later, at most TOP_SKEW_LIMIT ps
# after the mean arrival, within the specification's 55.6 ps for port
# registers. A register on a port path takes it at most TOP_SKEW_PORT_LIMIT
# ps after the mean there: its port budget and the port register skew bind
# its clock to the mean from both sides, the global routes read that window
# worse than the extracted wires, and the ECO stage sets it on the extracted
# wires (ECO_SWAP) (flow/scripts/top_pre_global_route.tcl).
export TOP_SKEW_CELL = BUFx2_ASAP7_75t_R
export TOP_SKEW_LIMIT = 40
export TOP_SKEW_PORT_LIMIT = 0
# Hold margin on the global routes of the endpoints that axi_clk launches
# into clk, the bridge's command registers behind the AXI slave: the route
# takes up to about 20 ps of hold from them, more than the repair's margin,
# so each such endpoint under 26 ps gets a delay cell
# (flow/scripts/top_pre_global_route.tcl)
export TOP_GRT_CROSS_HOLD_MARGIN = 26
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/top_post_global_route.tcl
# Forty rounds of detailed routing: R9 needed 46 of 64 rounds (about 130
# minutes) to come down to ten violations, and then 8 to 17 minutes a round on
# about one thread for the last four; the ECO stage's route takes what is left.
export DETAILED_ROUTE_END_ITERATION = 40
export OR_SEED = 1

# Final
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/flow/policy_slice/results/6_final.gds
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/top_pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/slice_final_report.tcl
# ECO
# As the slice's (make top-eco), with the ECO'd slice's views. The stage
# judges the routed top on its extracted wires and writes it as 7_eco, which
# sign-off reads. Its threshold-voltage swaps (ECO_SWAP,
# flow/scripts/eco_swap.tcl) change no wire, so they need no route: they
# bring the port registers within ECO_SWAP_PORT_SKEW ps of their clock's
# mean, balance the setup and hold of the endpoints that miss one of them,
# and make the drivers of nets over a slew limit faster. It runs no round: a
# round's detailed route works over the whole die, about an hour on the top,
# and the flow repairs slew, capacitance, setup and hold on the global routes
# instead. The settings below the swaps' serve a round.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/policy_slice_typical.lib
export ECO_SWAP = 1
# 45 ps of the specification's 55.6 ps for port registers
export ECO_SWAP_PORT_SKEW = 45
# A swap keeps each corner's worst setup and hold slack at 2 ps or at its
# value before the swap, whichever is lower
export ECO_SWAP_FLOOR = 2
export ECO_SWAP_MINUTES = 40
# The design's slew limit
export ECO_SWAP_SLEW_LIMIT = 320
# Setup margin at the slices' inputs: the slice's timing view read the
# bridge's write data into a slice's configuration request met where both
# levels timed flat missed it by 15.7 ps
export ECO_SWAP_BLOCK_MARGIN = 20
export ECO_ROUNDS = 0
# Setup to 20 ps, since a round reads the changed nets on placement
# estimates
export ECO_SETUP_MARGIN = 20
export ECO_HOLD_WIRES = 0
export ECO_CLOCK_SLEW = 60
export ECO_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export ECO_DELAY_CELL = BUFx2_ASAP7_75t_R
export ECO_HOLD_BUFFER_PERCENT = 2
# The regional heads again on the extracted wires
export ECO_CLOCK_HEADS = $(TOP_CLOCK_HEADS)
# A load that misses setup behind hold buffers moves up their chain, and a
# register whose data misses setup takes its clock later, at most 40 ps
# after the mean arrival
export ECO_HOLD_TAPS = 1
export ECO_SKEW_CELL = BUFx2_ASAP7_75t_R
export ECO_SKEW_LIMIT = 40
# Loads more than 10 um from a driver that keeps its size (a hold buffer or
# a scan flop) get a buffer beside it when they are over the slew limit
export ECO_SLEW_BUFFER = BUFx6f_ASAP7_75t_R
export ECO_SLEW_FAR = 10
# Routing violations that a round's route leaves are reported, not fatal,
# and such a round is never kept as the stage's output
export ECO_ROUTE_VIOLATIONS_FAIL = 0
# ECO_ROUTE_REPAIR = 1 routes the nets of the route stage's own violations
# again, every other net held, before any round. Its route walks the whole
# die, about an hour on the top, so it is off.
export ECO_ROUTE_REPAIR = 0
# Keep the database that each round's route starts from
export ECO_WRITE_ROUTE_INPUT = 1
