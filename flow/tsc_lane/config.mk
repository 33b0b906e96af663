export DESIGN_NAME = tsc_lane
export DESIGN_NICKNAME = tsc_lane
export PLATFORM = asap7

FLOW_SCRIPTS := $(dir $(DESIGN_CONFIG))../scripts

# libraries
# The slow corner is the only one timed up to placement. Flops take the
# first threshold only, so that every clock pin sees one.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
  DFFLQ* DFFASRHQN* DHL* DLL* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL

# floorplan
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 0.75
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/lane_pins.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/lane_grid.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/supply_check.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# placement
# The scan chains are to be stitched by location after the first global
# placement, in POST_GLOBAL_PLACE_SKIP_IO_TCL.
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_checks.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place_checks.tcl
