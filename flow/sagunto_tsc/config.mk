export DESIGN_NAME = sagunto_tsc
export DESIGN_NICKNAME = sagunto_tsc
export PLATFORM = asap7

FLOW_SCRIPTS := $(dir $(DESIGN_CONFIG))../scripts
KIT := $(FLOW_HOME)/platforms/asap7

# libraries, srams and the routed lane's views
# The srams have a typical view only, so every figure that rests on them is an
# estimate. Synthesis and placement time the slow corner, and from the clock
# tree on the fast corner is timed too, for hold. Flops take the first
# threshold only, so that every clock pin sees one. Synthesis uses no slvt,
# and the threshold swap after routing takes back to lvt what repair put on
# paths that met.
export LANE_ABSTRACT ?= $(dir $(DESIGN_CONFIG))../../build/flow/tsc_lane/abstract
LANE_GDS ?= $(dir $(DESIGN_CONFIG))../../build/flow/tsc_lane/results/asap7/tsc_lane/base/6_final.gds
SRAM_LIBS = $(KIT)/lib/NLDM/fakeram_256x64.lib $(KIT)/lib/NLDM/fakeram7_256x32.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_ABSTRACT)/tsc_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_ABSTRACT)/tsc_lane_fast.lib
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl
export ASAP7_USE_VT = RVT LVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
  DFFLQ* DFFASRHQN* DHL* DLL* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
export ADDITIONAL_LEFS = $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram7_256x32.lef \
  $(LANE_ABSTRACT)/tsc_lane.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(LANE_ABSTRACT)/tsc_lane_slow.lib
export ADDITIONAL_GDS = $(LANE_GDS)

# floorplan
# The outline is the one frozen with the RTL, from a utilization of 52%.
export DIE_AREA = 0 0 437.912 175.152
export CORE_AREA = 1.08 1.08 436.806 174.07
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_pre_floorplan.tcl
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
# check_setup findings that stand: cfg_clk_out carries a forwarded clock and
# has no output delay. The top's own four scan chains are stitched by
# location after global placement.
export CHECK_SETUP_ALLOWED = cfg_clk_out
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/top_regions.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SCAN_CHAIN_BITS = 16 17 18 19
export SCAN_CHAIN_LIMIT = 1100
export SCAN_CHAIN_INNER = u_clock_reset.u_mux_tx.u_cell u_clock_reset.u_mux_adc* u_clock_reset.u_mux_core.u_cell
export SCAN_CHAIN_LAST = u_clock_reset.cfg_divider*
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place_checks.tcl

# clock tree
# The srams leave the tree while it is built and join the register tree
# after. Port budgets count from the tree's mean arrival, so timing is
# repaired after the constraints are read again with the tree in place.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_pre_cts.tcl
export CTS_ARGS = -repair_clock_nets -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 20

# routing and finish
# The shift mode's hold repair that the lane gets before its fill is left
# out here. At the top it put 1,772 buffers on functional paths, whose
# setup it cannot see in that mode, and the functional setup slack fell
# from -269 to -533 ps. Only the inputs that miss hold in shift, the raw
# resets and the pass-through, get delay buffers on their own wires. Their
# margin is wider than the functional one, because sign-off's extraction
# read 11 ps less hold slack at the fast corner on these paths than the
# flow's.
export SHIFT_SDC = $(dir $(DESIGN_CONFIG))../../constraints/sagunto_tsc.shift.sdc
# The scan inputs under the lanes join them: in shift their wires are too
# short for the lanes' hold at the fast corner, where the lanes' registers
# are clocked after the top's mean arrival. Their functional setup has about
# 73 ps at the slow corner, so their margin is 10 ps, which two buffers meet.
# tdd_rx_en and s_axi_wdata[26] missed shift hold by 1 ps at sign-off at the
# fast corner, so they join too, with the other AXI inputs. Their functional
# setup has over 150 ps to spare.
export INPUT_HOLD_PORTS = core_rst_n adc_rst_n s_axi_* tx_rst_n dac_in* scan_in* tdd_rx_en
export INPUT_HOLD_MARGIN = 25
export INPUT_HOLD_SCAN_MARGIN = 10
export PRE_FILLCELL_TCL = $(FLOW_SCRIPTS)/top_input_hold.tcl
# The supply drop is judged at sign-off, against the bumps, so the flow's own
# analysis, which cannot take M8 and M9, is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export SKIP_REPORT_METRICS = 1
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/routed_report.tcl

# threshold swap
export VT_SWAP_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export VT_SWAP_SHIFT_SDC = $(dir $(DESIGN_CONFIG))../../constraints/sagunto_tsc.shift.sdc

# 1.1 GHz grade
# The grade's make rules pass the views of its own lane and the lane clock
# pin windows derived from that lane. Its pins stay where the released
# layout has them.
ifeq ($(FLOW_VARIANT),g1100)
export LANE_CLOCK_WINDOWS
export FROZEN_PINS_DEF = $(dir $(DESIGN_CONFIG))../../build/flow/sagunto_tsc/results/asap7/sagunto_tsc/base/6_final.def
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/frozen_pins.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/frozen_pins.tcl
# In shift the pass-through's second stage is clocked before the scan clock's
# mean arrival, and with the grade's trunk its outputs missed hold by up to
# 31 ps at the slow corner. They take delay buffers beside their pins, from
# the 75 ps or more of functional setup that each keeps at 909 ps.
export OUTPUT_HOLD_PORTS = dac_out*
# tdd_rx_en keeps 329 ps at 909 ps, and four shift hold buffers left it 28 ps
# short, so it takes the scan inputs' margin.
export INPUT_HOLD_SCAN_PORTS = scan_in* tdd_rx_en
# The lanes' branch came 10 to 15 ps before the core_clk windows, and the
# trim could not move those pins without pushing shadow_clk out of its
# window, so the trunk's aim is taken from the core_clk window. The branch's
# delay comes in steps of about 30 ps, so its pins then lie up to 13 ps
# after their windows, which the trim cannot take back.
export LANE_WINDOW_AIM = 1
# One delay buffer took the lanes' branch about 17 ps past the aim, so a
# remainder of about half a step takes a faster buffer.
export TRUNK_HALF_STEP_REGIONS = lane_core
export TRUNK_HALF_STEP_MASTER = BUFx12f_ASAP7_75t_R
# The setup ECO after the clock trim takes out functional hold buffers where
# an endpoint misses setup and hold leaves room in both modes. A buffer
# not on the fast hold path counts at 15 ps.
export SETUP_ECO_MARGIN = 5
export SETUP_ECO_HOLD_MARGIN = 10
export SETUP_ECO_FAST_DELAY = 15
endif
