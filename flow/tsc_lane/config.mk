export DESIGN_NAME = tsc_lane
export DESIGN_NICKNAME = tsc_lane
export PLATFORM = asap7

FLOW_SCRIPTS := $(dir $(DESIGN_CONFIG))../scripts

# libraries
# Synthesis and placement time the slow corner. From the clock tree on, the
# fast corner is timed too, for hold. Flops take the first threshold only, so
# that every clock pin sees one. Synthesis uses no slvt. Repair may, but it
# sizes all cells together and so puts slvt on paths that met, which the
# threshold swap after routing takes back to lvt.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl
export ASAP7_USE_VT = RVT LVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
  DFFLQ* DFFASRHQN* DHL* DLL* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL

# floorplan
# The outline is the one frozen with the RTL, which a utilization of 56%
# gave from the synthesized area at the freeze. Synthesis without slvt adds
# about 3% of area, so the utilization is now the figure that follows.
export DIE_AREA = 0 0 103.242 77.972
export CORE_AREA = 1.08 1.08 102.114 76.68
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/lane_pins.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/lane_grid.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/supply_check.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# placement
# The four scan chains are stitched by location after global placement.
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SCAN_CHAIN_BITS = 0 1 2 3
export SCAN_CHAIN_LIMIT = 1100
export SCAN_CHAIN_INNER = adc0_clk adc1_clk
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place_checks.tcl

# clock tree
# Port budgets count from the tree's mean arrival, so timing is repaired
# after the constraints are read again with the tree in place. The lane's
# timing view gives its clock pins a least period from the worst path
# without the clock's common path credit, about 60 ps above what the lane's
# own timing needs, so setup is repaired to a margin of 45 ps.
export CTS_ARGS = -repair_clock_nets -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 45

# routing and finish
# Before the fill, hold is repaired once more under the shift constraints.
export SHIFT_SDC = $(dir $(DESIGN_CONFIG))../../constraints/tsc_lane.shift.sdc
export SHIFT_HOLD_MARGIN = 10
export PRE_FILLCELL_TCL = $(FLOW_SCRIPTS)/shift_hold.tcl
export SKIP_REPORT_METRICS = 1
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/routed_report.tcl

# threshold swap
# The lane keeps its repair margin, and the swap may not raise the least
# period of any clock pin in the lane's timing view.
export VT_SWAP_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export VT_SWAP_VIEW = 1
export VT_SWAP_SHIFT_SDC = $(SHIFT_SDC)

# 1.1 GHz grade
# The grade keeps the netlist, grid and outline of the 1.0 GHz grade, whose
# utilization is already at the top of its band, and its pins where the
# released layout has them. Its flops take lvt, whose cells have the rvt
# footprints, so that they launch and capture sooner. Setup is repaired to a
# margin of 65 ps, since at 45 ps the routed lane kept +29 ps and its view
# asked 914 ps at core_clk, and the threshold swap keeps the view 15 ps under
# the period. Shift mode's hold repair keeps the port buffers as they are:
# with a port's 274 ps, a hold cell in place of one, driving the port's wire,
# took 120 ps.
ifeq ($(FLOW_VARIANT),g1100)
export SCAN_FLOP_THRESHOLD = L
export SETUP_SLACK_MARGIN = 65
export FROZEN_PINS_DEF = $(dir $(DESIGN_CONFIG))../../build/flow/tsc_lane/results/asap7/tsc_lane/base/6_final.def
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/frozen_pins.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/frozen_pins.tcl
export SHIFT_HOLD_KEEP = input*
export VT_SWAP_VIEW_MARGIN = 15
endif
