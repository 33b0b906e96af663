export DESIGN_NAME = sagunto_tsc
export DESIGN_NICKNAME = sagunto_tsc
export PLATFORM = asap7

FLOW_SCRIPTS := $(dir $(DESIGN_CONFIG))../scripts
KIT := $(FLOW_HOME)/platforms/asap7

# libraries, srams and the placed lane's views
# The srams have a typical view only, so every figure that rests on them is an
# estimate. The slow corner is the only one timed up to placement. Flops take
# the first threshold only, so that every clock pin sees one.
LANE_ABSTRACT ?= $(dir $(DESIGN_CONFIG))../../build/flow/tsc_lane/abstract
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
  DFFLQ* DFFASRHQN* DHL* DLL* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
export ADDITIONAL_LEFS = $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram7_256x32.lef \
  $(LANE_ABSTRACT)/tsc_lane.lef
export ADDITIONAL_LIBS = $(KIT)/lib/NLDM/fakeram_256x64.lib $(KIT)/lib/NLDM/fakeram7_256x32.lib \
  $(LANE_ABSTRACT)/tsc_lane_slow.lib

# floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.397
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/top_channels.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_grid.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/supply_check.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
# check_setup findings that stand for now. The lanes' scan outputs are
# constant until the chains are stitched, so their timing view has no arc to
# them. cfg_clk_out carries a forwarded clock and has no output delay.
export CHECK_SETUP_ALLOWED = scan_out* cfg_clk_out
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/top_regions.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_checks.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place_checks.tcl
