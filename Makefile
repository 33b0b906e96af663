include tools/tools.mk

RUN ?= base
BUILD := $(CURDIR)/build/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

RTL := rtl/tsc_pkg.sv $(filter-out rtl/tsc_pkg.sv,$(wildcard rtl/*.sv))

# cell views by corner (SS slow, TT typical, FF fast) and the cells' lef
corner-libs = $(foreach vt,RVT LVT SLVT, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call corner-libs,SS)
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# hooks that the layout flow does not track
PLACE_HOOKS := $(addprefix flow/scripts/,scan_swap.tcl pin_groups.tcl supply_check.tcl \
  scan_stitch.tcl global_place_stitch.tcl global_place_checks.tcl place_checks.tcl \
  detail_place_checks.tcl placed_report.tcl set_rc.tcl)
ROUTE_HOOKS := $(addprefix flow/scripts/,post_cts.tcl routed_report.tcl shift_hold.tcl vt_swap.tcl)

# threshold swap on the routed database, saved as 5_4_vt_swap and then
# copied over 5_route, which the fill and the final report read. The stage
# writes its database last, after its checks, so the copy fails if it stopped.
VT_SWAP := run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_swap.tcl RUN_LOG_NAME_STEM=5_4_vt_swap

# trim of the top's lane clock pins into their windows, on the routed
# database after the threshold swap, saved as 5_5_clock_trim and copied over
# 5_route in the same way
CLOCK_TRIM_PLAN := run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_trim.tcl RUN_LOG_NAME_STEM=5_5_clock_trim_plan \
  CLOCK_TRIM_STEP=plan
CLOCK_TRIM := run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_trim.tcl RUN_LOG_NAME_STEM=5_5_clock_trim \
  CLOCK_TRIM_STEP=apply

# content stamps
# The stages below depend on a checksum of their source files rather than on
# the files' dates, so a fresh checkout or a touched file redoes nothing. A
# stamp is rewritten only when a checksum changes, from a file of its own,
# since make signoff runs two builds side by side.
STAMPS := $(BUILD)/stamps

define stamp-rule
$(STAMPS)/$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX) && sha256sum $(2) > $$$$new && \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

.PHONY: FORCE
FORCE:

# lane
LANE := $(BUILD)/tsc_lane
LANE_SDC ?= constraints/tsc_lane.sdc
LANE_SYNTH := $(LANE)/synth
LANE_RESULTS := $(LANE)/results/asap7/tsc_lane/$(RUN)
LANE_REPORTS := $(LANE)/reports/asap7/tsc_lane/$(RUN)
LANE_CLOCKS := core_clk rx_clk shadow_clk adc0_clk adc1_clk
LANE_LAYOUT = $(call run-layout,flow/tsc_lane/config.mk,tsc_lane,$(LANE),$(1))

# top
TOP := $(BUILD)/sagunto_tsc
TOP_SDC ?= constraints/sagunto_tsc.sdc
TOP_SYNTH := $(TOP)/synth
TOP_RESULTS := $(TOP)/results/asap7/sagunto_tsc/$(RUN)
TOP_REPORTS := $(TOP)/reports/asap7/sagunto_tsc/$(RUN)
LANE_ABSTRACT := $(LANE)/abstract
TOP_LAYOUT = $(call run-layout,flow/sagunto_tsc/config.mk,sagunto_tsc,$(TOP),$(1) \
  LANE_ABSTRACT=$(LANE_ABSTRACT) LANE_GDS=$(LANE_RESULTS)/6_final.gds)

.PHONY: synth-lane place-lane route-lane abstract-lane equivalence-lane picture-lane early-lane
.PHONY: scan-shift-lane
.PHONY: synth-top place-top route-top picture-top early-top scan-shift-top trunk-report bump-sources
.PHONY: check-floorplan check-floorplan-lane check-floorplan-top cells slvt-check clean-flow signoff

# lane synthesis
synth-lane: $(LANE_SYNTH)/tsc_lane.v

$(eval $(call stamp-rule,lane-synth,$(RTL) $(LANE_SDC) tools/synth.tcl))
$(LANE_SYNTH)/tsc_lane.v: $(STAMPS)/lane-synth.sha256
	$(call run-synthesis,tsc_lane,$(LANE_SYNTH),$(RTL),$(LANE_SDC),,,)

# lane floorplan and placement
# A new netlist or new constraints start the flow again from its first stage.
# RESTART=floorplan or RESTART=place starts it from that stage.
$(LANE_RESULTS)/1_synth.odb: $(LANE_SYNTH)/tsc_lane.v $(STAMPS)/lane-synth.sha256
	mkdir -p $(LANE_RESULTS)
	cp -p $(LANE_SYNTH)/tsc_lane.v $(LANE_RESULTS)/1_2_yosys.v
	cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	$(call run-layout,flow/tsc_lane/config.mk,tsc_lane,$(LANE),do-1_synth)

place-lane: $(LANE_RESULTS)/1_synth.odb
	$(if $(RESTART),$(call run-layout,flow/tsc_lane/config.mk,tsc_lane,$(LANE),clean_$(RESTART)))
	$(call run-layout,flow/tsc_lane/config.mk,tsc_lane,$(LANE),place)
	$(call write-defs,$(LANE_RESULTS))
	$(PYTHON) scripts/count_cells.py --lef $(CELL_LEFS) -- $(LANE_RESULTS)/3_place.def | tee $(LANE_REPORTS)/placed_cells.txt
	grep -v "^ " $(LANE_REPORTS)/placed_timing.txt | head -12

# lane clock trees, routing, fill and GDS
route-lane: $(LANE_RESULTS)/6_final.gds

$(eval $(call stamp-rule,lane-route,$(ROUTE_HOOKS) constraints/tsc_lane.shift.sdc))
# $(1) results, $(2) reports
define route-lane-steps
	$(call LANE_LAYOUT,clean_cts clean_route clean_finish)
	$(call LANE_LAYOUT,route)
	$(call LANE_LAYOUT,$(VT_SWAP))
	cp $(1)/5_4_vt_swap.odb $(1)/5_route.odb
	$(call LANE_LAYOUT,finish)
	grep -v "^ " $(2)/routed_timing.txt | head -24
endef

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/3_place.odb $(STAMPS)/lane-route.sha256
	$(call route-lane-steps,$(LANE_RESULTS),$(LANE_REPORTS))

# abstract and GDS of the routed lane for the top, and a timing view for each
# corner, each written by a separate run, so that no corner sees another
abstract-lane: $(LANE_ABSTRACT)/tsc_lane.lef

$(eval $(call stamp-rule,lane-abstract,flow/scripts/write_abstract.tcl $(LANE_SDC)))
$(LANE_ABSTRACT)/tsc_lane.lef: $(LANE_RESULTS)/6_final.gds $(STAMPS)/lane-abstract.sha256
	mkdir -p $(LANE_ABSTRACT)
	$(call run-layout-script,flow/scripts/write_abstract.tcl,$(LANE_ABSTRACT)/slow.log,RESULTS_DIR=$(LANE_RESULTS) ABSTRACT_DIR=$(LANE_ABSTRACT) VIEW=slow LIB_FILES="$(SLOW_LIBS)")
	$(call run-layout-script,flow/scripts/write_abstract.tcl,$(LANE_ABSTRACT)/typical.log,RESULTS_DIR=$(LANE_RESULTS) ABSTRACT_DIR=$(LANE_ABSTRACT) VIEW=typical LIB_FILES="$(call corner-libs,TT)")
	$(call run-layout-script,flow/scripts/write_abstract.tcl,$(LANE_ABSTRACT)/fast.log,RESULTS_DIR=$(LANE_RESULTS) ABSTRACT_DIR=$(LANE_ABSTRACT) VIEW=fast LIB_FILES="$(call corner-libs,FF)")
	cp $(LANE_RESULTS)/6_final.gds $(LANE_ABSTRACT)/tsc_lane.gds

$(eval $(call stamp-rule,lane-place,flow/tsc_lane/config.mk $(PLACE_HOOKS) \
  flow/scripts/lane_pins.tcl flow/scripts/lane_grid.tcl flow/scripts/frozen_pins.tcl))
$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/1_synth.odb $(STAMPS)/lane-place.sha256
	$(MAKE) place-lane RESTART=floorplan

# the placed lane against its rtl
equivalence-lane: $(LANE_RESULTS)/3_place.odb
	$(call run-layout-script,flow/scripts/write_netlist.tcl,$(LANE_RESULTS)/write_netlist.log,RESULTS_DIR=$(LANE_RESULTS) NETLIST=$(LANE_RESULTS)/3_place.v)
	$(call run-equivalence,$(realpath build)/flow/tsc_lane/equivalence,tsc_lane,$(LANE_SYNTH)/reference.v,$(LANE_RESULTS)/3_place.v,$(LANE_SYNTH)/stages,$(LANE_CLOCKS),$(SLOW_LIBS),scan_out)

# scan shift through every chain of the routed lane, then through a copy with
# one chain broken, which must fail. SCAN_SIMULATION= runs it in Verilator.
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --liberty $(SLOW_LIBS) \
  --clock-gate-model tests/scan/clock_gate_cells.v --bench tests/scan/scan_shift_tb.sv \
  --threads $(THREADS) --simulator "$(SCAN_SIMULATION)"
LANE_SCAN_SHIFT = $(SCAN_SHIFT) --netlist $(LANE_RESULTS)/6_final.v --top tsc_lane \
  --chains "0 1 2 3" --clock core_clk rx_clk shadow_clk adc0_clk adc1_clk

scan-shift-lane: $(LANE_RESULTS)/6_final.gds
	$(LANE_SCAN_SHIFT) --work $(LANE)/scan_shift
	$(LANE_SCAN_SHIFT) --work $(LANE)/scan_shift_broken --broken

# the same at the top: its own four chains and the lanes' sixteen through it,
# with the routed lane's netlist for each lane
TOP_SCAN_SHIFT = $(SCAN_SHIFT) --netlist $(TOP_RESULTS)/6_final.v --top sagunto_tsc \
  --chains "$(shell seq 0 19)" --clock scan_clk --high test_mode \
  --model $(PLATFORM_DIR)/verilog/fakeram_256x64.v $(PLATFORM_DIR)/verilog/fakeram7_256x32.v \
  --block $(LANE_RESULTS)/6_final.v

scan-shift-top: $(TOP_RESULTS)/6_final.gds
	$(TOP_SCAN_SHIFT) --work $(TOP)/scan_shift
	$(TOP_SCAN_SHIFT) --work $(TOP)/scan_shift_broken --broken

picture-lane: $(LANE_RESULTS)/6_final.gds
	$(call run-picture,flow/scripts/picture.tcl,$(LANE_REPORTS)/picture.log,DEF_FILE=$(LANE_RESULTS)/6_final.def LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)" IMAGE=runs/tsc_lane_routed.png IMAGE_WIDTH=400)

early-lane: $(LANE_RESULTS)/3_place.odb
	signoff run signoff/tsc_lane.toml --early $(LANE_RESULTS)/3_place.def

# top synthesis, with the lane as a black box timed by the routed lane's view
# and the srams as macros
synth-top: $(TOP_SYNTH)/sagunto_tsc.v

$(eval $(call stamp-rule,top-synth,$(RTL) $(TOP_SDC) tools/synth.tcl))
$(TOP_SYNTH)/sagunto_tsc.v: $(STAMPS)/top-synth.sha256 $(LANE_ABSTRACT)/tsc_lane.lef
	$(call run-synthesis,sagunto_tsc,$(TOP_SYNTH),$(RTL),$(TOP_SDC),tsc_lane,$(SRAM_LIBS) $(LANE_ABSTRACT)/tsc_lane_slow.lib,$(SRAM_LEFS) $(LANE_ABSTRACT)/tsc_lane.lef)

$(TOP_RESULTS)/1_synth.odb: $(TOP_SYNTH)/sagunto_tsc.v $(STAMPS)/top-synth.sha256 $(LANE_ABSTRACT)/tsc_lane.lef
	mkdir -p $(TOP_RESULTS)
	cp -p $(TOP_SYNTH)/sagunto_tsc.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call TOP_LAYOUT,do-1_synth)

place-top: $(TOP_RESULTS)/1_synth.odb
	$(if $(RESTART),$(call TOP_LAYOUT,clean_$(RESTART)))
	$(call TOP_LAYOUT,place)
	$(call write-defs,$(TOP_RESULTS))
	$(PYTHON) scripts/count_cells.py --lef $(CELL_LEFS) $(SRAM_LEFS) $(LANE_ABSTRACT)/tsc_lane.lef -- $(TOP_RESULTS)/3_place.def | tee $(TOP_REPORTS)/placed_cells.txt
	grep -v "^ " $(TOP_REPORTS)/placed_timing.txt | head -12

$(eval $(call stamp-rule,top-place,flow/sagunto_tsc/config.mk $(PLACE_HOOKS) \
  $(addprefix flow/scripts/,top_pre_floorplan.tcl top_pins.tcl top_plan.tcl top_macros.tcl \
  top_channels.tcl top_grid.tcl top_regions.tcl frozen_pins.tcl)))
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/1_synth.odb $(STAMPS)/top-place.sha256
	$(MAKE) place-top RESTART=floorplan

# top clock trees, routing, fill and GDS
route-top: $(TOP_RESULTS)/6_final.gds

$(eval $(call stamp-rule,top-route,$(ROUTE_HOOKS) flow/scripts/top_pre_cts.tcl \
  flow/scripts/top_post_cts.tcl flow/scripts/top_input_hold.tcl constraints/sagunto_tsc.shift.sdc \
  flow/scripts/clock_trim.tcl flow/scripts/clock_arrival.tcl constraints/tsc_lane.arrival.tcl \
  flow/scripts/setup_eco.tcl))
# setup ECO on the routed top, after the clock trim, for a variant that asks
# for it
SETUP_ECO := run RUN_SCRIPT=$(CURDIR)/flow/scripts/setup_eco.tcl RUN_LOG_NAME_STEM=5_6_setup_eco

# $(1) name of the level's layout call, $(2) results, $(3) reports, $(4) 1
# for the setup ECO, $(5) 1 for eco2's change on the routed top
define route-top-steps
	$(call $(1),clean_cts clean_route clean_finish)
	$(call $(1),route)
	$(call $(1),$(VT_SWAP))
	$(call $(1),$(CLOCK_TRIM_PLAN))
	$(call $(1),$(CLOCK_TRIM))
	cp $(2)/5_5_clock_trim.odb $(2)/5_route.odb
	$(if $(4),$(call $(1),$(SETUP_ECO)))
	$(if $(4),cp $(2)/5_6_setup_eco.odb $(2)/5_route.odb)
	$(if $(5),cp $(2)/5_route.odb $(2)/5_5_start.odb)
	$(if $(5),$(call $(1),$(ECO2_TOP_STAGE)))
	$(if $(5),cp $(2)/5_6_eco2.odb $(2)/5_route.odb)
	$(if $(5),cp $(2)/5_6_eco2.sdc $(2)/5_route.sdc)
	$(call $(1),finish)
	grep -v "^ " $(3)/routed_timing.txt | head -24
endef

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/3_place.odb $(STAMPS)/top-route.sha256 $(LANE_RESULTS)/6_final.gds
	$(call route-top-steps,TOP_LAYOUT,$(TOP_RESULTS),$(TOP_REPORTS))

picture-top: $(TOP_RESULTS)/6_final.gds
	$(call run-picture,flow/scripts/picture.tcl,$(TOP_REPORTS)/picture.log,DEF_FILE=$(TOP_RESULTS)/6_final.def LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS) $(LANE_ABSTRACT)/tsc_lane.lef" IMAGE=runs/sagunto_tsc_routed.png IMAGE_WIDTH=1200)

# the supply bumps of the top's sign-off configuration, checked against the
# routed top
bump-sources: $(TOP_RESULTS)/6_final.gds
	$(call run-layout-script,flow/scripts/bump_sources.tcl,$(TOP_REPORTS)/bump_sources.log,RESULTS_DIR=$(TOP_RESULTS) OUTPUT=$(TOP_REPORTS)/bump_sources.toml)
	test "$$(grep -c -F -x -f $(TOP_REPORTS)/bump_sources.toml signoff/sagunto_tsc.common.toml)" -eq 2 \
	  || { echo "signoff/sagunto_tsc.common.toml: the bump sources differ from $(TOP_REPORTS)/bump_sources.toml"; exit 1; }

# trunk report: latency at each regional gate and skew in each region, each
# corner in a session of its own; it fails on a missed target
TRUNK_REPORT = $(call run-layout-script,flow/scripts/trunk_report.tcl,$(TOP_REPORTS)/trunk_$(1).log, \
  RESULTS_DIR=$(TOP_RESULTS) LANE_ABSTRACT=$(LANE_ABSTRACT) VIEW=$(1) REPORT=$(TOP_REPORTS)/trunk_$(1).txt \
  LIB_FILES="$(call corner-libs,$(2)) $(SRAM_LIBS) $(LANE_ABSTRACT)/tsc_lane_$(1).lib")

trunk-report: $(TOP_RESULTS)/6_final.gds
	$(call TRUNK_REPORT,slow,SS)
	$(call TRUNK_REPORT,fast,FF)
	cat $(TOP_REPORTS)/trunk_slow.txt $(TOP_REPORTS)/trunk_fast.txt
	grep -q "every target met" $(TOP_REPORTS)/trunk_slow.txt
	grep -q "every target met" $(TOP_REPORTS)/trunk_fast.txt

# hand-off views of both levels, and of eco1's top, from the routed databases: GDS, LEF,
# netlist, and for each corner the extracted parasitics, a timing view and
# the constraints of each mode as read. Every corner and mode is a session of
# its own. The lane keeps the LEF of abstract-lane.
VIEWS := $(CURDIR)/build/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
view-code = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
# A speed grade's functional constraints, with its settings first, stand in a
# folder of their own (VIEWS_FUNC_SDC_DIR).
VIEWS_FUNC_SDC_DIR ?= constraints
view-sdc = $(if $(filter shift,$(2)),constraints/$(1).shift.sdc,$(VIEWS_FUNC_SDC_DIR)/$(1).sdc)
LANE_VIEW_LIBS = $(call corner-libs,$(call view-code,$(1)))
TOP_VIEW_LIBS = $(call corner-libs,$(call view-code,$(1))) $(SRAM_LIBS) $(VIEWS_LANE_ABSTRACT)/tsc_lane_$(1).lib

# Both levels' views are written from sign-off's parasitics of the same
# layout, so make signoff comes first. The lane's timing views are written
# from its view constraints, which give core_clk, rx_clk and shadow_clk a
# clock each. The timing views of abstract-lane, which the top is built and
# signed off with, tie every arc of the three pins to core_clk.
# Another database of the top, such as an ECO, is written and checked in a
# folder of its own under build/views (VIEWS_TOP), from its results folder
# (VIEWS_TOP_RESULTS) and its sign-off outputs (VIEWS_SIGNOFF).
VIEWS_TOP ?= sagunto_tsc
VIEWS_TOP_RESULTS ?= $(TOP_RESULTS)
VIEWS_SIGNOFF ?= $(CURDIR)/build/signoff/sagunto_tsc
VIEWS_LANE ?= tsc_lane
VIEWS_LANE_SIGNOFF ?= $(CURDIR)/build/signoff/tsc_lane
# Another lane is named by its results (VIEWS_LANE_RESULTS) and abstract
# (VIEWS_LANE_ABSTRACT), never by LANE_RESULTS or LANE_ABSTRACT on the command
# line: those would reach the rules of release 1.1's levels too, and make would
# rebuild them, and the layouts that depend on them, with the other lane.
VIEWS_LANE_RESULTS ?= $(LANE_RESULTS)
VIEWS_LANE_ABSTRACT ?= $(LANE_ABSTRACT)
# $(1) sign-off folder, $(2) corner
signoff-spef = $(1)/parasitics/$(call view-code,$(2)).spef
LANE_VIEW_SDC ?= constraints/tsc_lane.views.sdc
LANE_VIEW_SPEF = $(call signoff-spef,$(VIEWS_LANE_SIGNOFF),$(1))
views-top-folder = $(if $(filter 1,$(words $(VIEWS_TOP))),,$(error VIEWS_TOP must name one folder under build/views))

# $(1) views folder, $(2) design, $(3) results, $(4) corner, $(5) mode, $(6) libraries,
# $(7) constraints for a timing view, $(8) sign-off's parasitics, or none for the layout tool's extraction,
# $(9) a LEF to hand over, or none to write one
WRITE_VIEW = $(call run-layout-script,flow/scripts/write_views.tcl,$(VIEWS)/$(1)/check/$(5)_$(4).log, \
  RESULTS_DIR=$(3) VIEWS_DIR=$(VIEWS)/$(1) DESIGN=$(2) VIEW=$(4) MODE=$(5) LIB_FILES="$(6)" \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules MODEL_SDC=$(7) SPEF=$(8) LEF=$(9))
# $(1) views folder, $(2) design, $(3) results, $(4) corner, $(5) mode, $(6) libraries
WRITE_CONSTRAINTS = $(call run-layout-script,flow/scripts/write_constraints.tcl,$(VIEWS)/$(1)/check/$(5)_$(4)_sdc.log, \
  RESULTS_DIR=$(3) SPEF=$(VIEWS)/$(1)/$(2)_$(4).spef SDC=$(call view-sdc,$(2),$(5)) \
  OUTPUT=$(VIEWS)/$(1)/$(2)_$(5)_$(4).sdc ARRIVALS=$(VIEWS)/$(1)/check/$(5)_$(4).arrivals LIB_FILES="$(6)")

.PHONY: views views-lane views-top views-check views-check-lane views-check-top

views: views-lane views-top
	status=0; \
	$(MAKE) views-check || status=1; \
	$(MAKE) views-eco1 || status=1; \
	$(MAKE) views-1100 || status=1; \
	exit $$status

views-lane: $(VIEWS_LANE_ABSTRACT)/tsc_lane.lef flow/scripts/write_views.tcl flow/scripts/write_constraints.tcl $(LANE_VIEW_SDC)
	rm -rf $(VIEWS)/$(VIEWS_LANE) && mkdir -p $(VIEWS)/$(VIEWS_LANE)/check
	cp $(VIEWS_LANE_RESULTS)/6_final.gds $(VIEWS)/$(VIEWS_LANE)/tsc_lane.gds
	cp $(VIEWS_LANE_RESULTS)/6_final.v $(VIEWS)/$(VIEWS_LANE)/tsc_lane.v
	$(foreach corner,$(VIEW_CORNERS),$(call WRITE_VIEW,$(VIEWS_LANE),tsc_lane,$(VIEWS_LANE_RESULTS),$(corner),func,$(call LANE_VIEW_LIBS,$(corner)),$(LANE_VIEW_SDC),$(call LANE_VIEW_SPEF,$(corner)),$(VIEWS_LANE_ABSTRACT)/tsc_lane.lef);)
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(call WRITE_CONSTRAINTS,$(VIEWS_LANE),tsc_lane,$(VIEWS_LANE_RESULTS),$(corner),$(mode),$(call LANE_VIEW_LIBS,$(corner)));))

views-top: $(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS_LANE_ABSTRACT)/tsc_lane.lef flow/scripts/write_views.tcl flow/scripts/write_constraints.tcl
	$(views-top-folder)
	rm -rf $(VIEWS)/$(VIEWS_TOP) && mkdir -p $(VIEWS)/$(VIEWS_TOP)/check
	cp $(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS)/$(VIEWS_TOP)/sagunto_tsc.gds
	cp $(VIEWS_TOP_RESULTS)/6_final.v $(VIEWS)/$(VIEWS_TOP)/sagunto_tsc.v
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(call WRITE_VIEW,$(VIEWS_TOP),sagunto_tsc,$(VIEWS_TOP_RESULTS),$(corner),$(mode),$(call TOP_VIEW_LIBS,$(corner)),$(call view-sdc,sagunto_tsc,$(mode)),$(call signoff-spef,$(VIEWS_SIGNOFF),$(corner)));))
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(call WRITE_CONSTRAINTS,$(VIEWS_TOP),sagunto_tsc,$(VIEWS_TOP_RESULTS),$(corner),$(mode),$(call TOP_VIEW_LIBS,$(corner)));))
	ls $(VIEWS)/$(VIEWS_TOP)

# Each level's timing views, instantiated alone and timed with the
# constraints as sign-off read them, against sign-off's port timing of the
# same layout. Sign-off's reference registers are timed on the routed level
# first, since the views' clock pins are ideal. The fast view handed over as
# the slow one must fail, and is tried first, so that a miss of the views does
# not skip it. The lane has timing views in func only. Both levels are
# checked even when the first fails.
VIEWS_TOLERANCE := 20
VIEWS_TOP_BROKEN ?= $(VIEWS)/$(if $(filter sagunto_tsc,$(VIEWS_TOP)),broken,$(VIEWS_TOP)_broken)
VIEWS_LANE_BROKEN := $(VIEWS)/$(VIEWS_LANE)_broken

# $(1) views folder, $(2) design, $(3) sign-off folder
COMPARE_VIEWS = $(PYTHON) scripts/compare_views.py --design $(2) --sta $(FLAT_STA) \
  --signoff $(3)/timing --arrivals $(VIEWS)/$(1)/check/signoff --tolerance $(VIEWS_TOLERANCE) \
  --reference $(VIEWS)/$(1)/check/routed

# $(1) views folder, $(2) design, $(3) results, $(4) sign-off folder, $(5) corner, $(6) mode, $(7) libraries
SIGNOFF_ARRIVALS = $(call run-layout-script,flow/scripts/write_constraints.tcl,$(VIEWS)/$(1)/check/signoff/$(6)_$(5).log, \
  RESULTS_DIR=$(3) SPEF=$(call signoff-spef,$(4),$(5)) SDC=$(call view-sdc,$(2),$(6)) \
  OUTPUT=$(VIEWS)/$(1)/check/signoff/$(6)_$(5).sdc ARRIVALS=$(VIEWS)/$(1)/check/signoff/$(6)_$(5).arrivals \
  REFERENCES=$(4)/timing/$(6)/$(call view-code,$(5))/effective.sdc LIB_FILES="$(7)")

# every port's worst path on the routed level, with sign-off's constraints
# and parasitics, since sign-off lists only each endpoint's worst path
# $(1) views folder, $(2) design, $(3) results, $(4) sign-off folder, $(5) corner, $(6) mode, $(7) libraries
PORT_SLACKS = $(call run-layout-script,flow/scripts/port_slacks.tcl,$(VIEWS)/$(1)/check/routed/$(6)_$(5).log, \
  RESULTS_DIR=$(3) SPEF=$(call signoff-spef,$(4),$(5)) \
  SDC=$(4)/timing/$(6)/$(call view-code,$(5))/effective.sdc \
  OUTPUT=$(VIEWS)/$(1)/check/routed/$(6)_$(5).slacks LIB_FILES="$(7)")

# $(1) views folder, $(2) design, $(3) results, $(4) sign-off folder, $(5) modes,
# $(6) name of the function that gives a corner's libraries, $(7) folder of the bad input
define CHECK_VIEWS
	rm -rf $(VIEWS)/$(1)/check/signoff $(VIEWS)/$(1)/check/routed && mkdir -p $(VIEWS)/$(1)/check/signoff $(VIEWS)/$(1)/check/routed
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(5),$(call SIGNOFF_ARRIVALS,$(1),$(2),$(3),$(4),$(corner),$(mode),$(call $(6),$(corner)));))
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(5),$(call PORT_SLACKS,$(1),$(2),$(3),$(4),$(corner),$(mode),$(call $(6),$(corner)));))
	rm -rf $(7) && mkdir -p $(7)/check
	cp $(VIEWS)/$(1)/$(2).v $(VIEWS)/$(1)/$(2)_func_slow.sdc $(7)/
	cp $(VIEWS)/$(1)/check/func_slow.arrivals $(7)/check/
	cp $(VIEWS)/$(1)/$(2)_fast.lib $(7)/$(2)_slow.lib
	if $(call COMPARE_VIEWS,$(1),$(2),$(4)) --views $(7) --work $(7)/check/compare \
	  --report $(7)/check/compare.txt --modes func --corner slow:SS $(call corner-libs,SS) \
	  > $(7)/check/compare.log 2>&1; then \
	  echo "views check: passed with the fast view as the slow one"; exit 1; \
	fi
	grep "^views against sign-off" $(7)/check/compare.txt | grep -v "every group within"
	echo "views check: the fast view as the slow one fails as it must"
	$(call COMPARE_VIEWS,$(1),$(2),$(4)) --views $(VIEWS)/$(1) --work $(VIEWS)/$(1)/check/compare \
	  --report $(VIEWS)/$(1)/check/compare.txt --modes $(5) \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner):$(call view-code,$(corner)) $(call corner-libs,$(call view-code,$(corner))))
endef

views-check:
	status=0; \
	$(MAKE) views-check-top || status=1; \
	$(MAKE) views-check-lane || status=1; \
	exit $$status

views-check-top:
	$(views-top-folder)
	$(call CHECK_VIEWS,$(VIEWS_TOP),sagunto_tsc,$(VIEWS_TOP_RESULTS),$(VIEWS_SIGNOFF),$(VIEW_MODES),TOP_VIEW_LIBS,$(VIEWS_TOP_BROKEN))

views-check-lane:
	$(call CHECK_VIEWS,$(VIEWS_LANE),tsc_lane,$(VIEWS_LANE_RESULTS),$(VIEWS_LANE_SIGNOFF),func,LANE_VIEW_LIBS,$(VIEWS_LANE_BROKEN))

# trunk plan: the gates, the trunk's branches with their buffers, and the
# latency at each gate and branch end, read from the routed top at the slow
# and fast corners, each in a session of its own, into doc/trunk_plan.rst
TRUNK_PLAN = $(call run-layout-script,flow/scripts/trunk_plan.tcl,$(TOP_REPORTS)/trunk_plan_$(1).log, \
  RESULTS_DIR=$(TOP_RESULTS) OUTPUT=$(TOP_REPORTS)/trunk_plan_$(1).txt \
  LIB_FILES="$(call corner-libs,$(2)) $(SRAM_LIBS) $(LANE_ABSTRACT)/tsc_lane_$(1).lib")

.PHONY: trunk-plan

trunk-plan: $(TOP_RESULTS)/6_final.gds
	$(call TRUNK_PLAN,slow,SS)
	$(call TRUNK_PLAN,fast,FF)
	$(PYTHON) scripts/trunk_plan.py --run $(RUN) --slow $(TOP_REPORTS)/trunk_plan_slow.txt \
	  --fast $(TOP_REPORTS)/trunk_plan_fast.txt --output doc/trunk_plan.rst

early-top: $(TOP_SYNTH)/sagunto_tsc.v
	signoff run signoff/sagunto_tsc.toml --early $(TOP_SYNTH)/sagunto_tsc.v

# whole sign-off: both levels from the RTL to GDS, then eco1 on the routed
# top, and beside them both levels of the 1.1 GHz grade, whose top takes its
# pins from release 1.1's routed top; the sign-off command on both lanes,
# then on the three tops side by side, and the project's own checks of scan,
# trunk, bumps, flat timing, reset, floorplan and thresholds on every top and
# lane. Each check runs even when one before it fails; the target fails if
# any did. SIGNOFF_FLAGS=--record writes the runs' figures into
# runs/signoff.csv, so it is only passed to the release lane's run, and the
# other levels' figures are compared with their committed rows.
SIGNOFF_CORES ?= $(THREADS)
SIGNOFF_GRADE_CORES ?= 7
SIGNOFF_LANE_CORES ?= 4
SIGNOFF_TOP_CORES ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := $(CURDIR)/build/signoff-logs
SIGNOFF_CHECKS := scan-shift-lane scan-shift-top trunk-report bump-sources flat-timing clock-report \
  reset-check check-floorplan slvt-check eco1-checks eco2-checks checks-1100

# $(1) log name, then the command, which runs in the background
in-background = { $(2); } > $(SIGNOFF_LOGS)/$(1).log 2>&1 & pids="$$pids $$!"
wait-all = for pid in $$pids; do wait $$pid || status=1; done; pids=""

signoff:
	date -u +"sign-off started %F %T UTC"
	$(MAKE) route-lane abstract-lane eco1-src eco2-src
	mkdir -p $(SIGNOFF_LOGS)
	status=0; pids=""; \
	$(call in-background,layout,$(MAKE) route-top eco1-layout eco2-layout-lane eco2-abstract-lane eco2-layout eco2-synth); \
	$(call in-background,layout_1100,$(MAKE) route-lane-1100 abstract-lane-1100 eco2-lane-1100 eco2-abstract-lane-1100 \
	  g1100-src THREADS=$(SIGNOFF_GRADE_CORES)); \
	$(wait-all); \
	tail -n 24 $(SIGNOFF_LOGS)/layout.log $(SIGNOFF_LOGS)/layout_1100.log; \
	test $$status -eq 0 || exit 1; \
	date -u +"release layouts, eco2 and grade lane done %F %T UTC"; \
	$(call in-background,layout_top_1100,$(MAKE) route-top-1100 $(G1100_ECO2_SYNTH)/sagunto_tsc.v \
	  THREADS=$(SIGNOFF_GRADE_CORES)); \
	$(call in-background,lanes,signoff run signoff/tsc_lane.toml -j $(SIGNOFF_LANE_CORES) $(SIGNOFF_FLAGS); \
	  signoff run signoff/tsc_lane_1100.toml -j $(SIGNOFF_LANE_CORES)); \
	$(call in-background,lane_eco2,signoff run signoff/tsc_lane_eco2.toml -j $(SIGNOFF_LANE_CORES)); \
	$(wait-all); \
	tail -n 24 $(SIGNOFF_LOGS)/layout_top_1100.log; cat $(SIGNOFF_LOGS)/lanes.log $(SIGNOFF_LOGS)/lane_eco2.log; \
	date -u +"grade top done, lanes signed off %F %T UTC"; \
	$(call in-background,sagunto_tsc,signoff run signoff/sagunto_tsc.toml -j $(SIGNOFF_TOP_CORES)); \
	$(call in-background,sagunto_tsc_eco1,signoff run signoff/sagunto_tsc_eco1.toml -j $(SIGNOFF_TOP_CORES)); \
	$(call in-background,sagunto_tsc_eco2,signoff run signoff/sagunto_tsc_eco2.toml -j $(SIGNOFF_TOP_CORES)); \
	$(call in-background,sagunto_tsc_1100,signoff run signoff/sagunto_tsc_1100.toml -j $(SIGNOFF_TOP_CORES)); \
	$(wait-all); \
	cat $(SIGNOFF_LOGS)/sagunto_tsc.log $(SIGNOFF_LOGS)/sagunto_tsc_eco1.log $(SIGNOFF_LOGS)/sagunto_tsc_eco2.log \
	  $(SIGNOFF_LOGS)/sagunto_tsc_1100.log; \
	date -u +"tops signed off %F %T UTC"; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check || { echo "project check $$check: FAIL"; status=1; }; \
	done; \
	date -u +"sign-off ended %F %T UTC"; \
	exit $$status

# floorplan and scan targets
check-floorplan: check-floorplan-lane check-floorplan-top

check-floorplan-lane: $(LANE_RESULTS)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --level tsc_lane --config flow/tsc_lane/config.mk \
	  --floorplan $(LANE_RESULTS)/2_floorplan.def --placed $(LANE_RESULTS)/3_place.def \
	  --lef $(CELL_LEFS) --chains 4 --self-test

check-floorplan-top: $(TOP_RESULTS)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --level sagunto_tsc --config flow/sagunto_tsc/config.mk \
	  --floorplan $(TOP_RESULTS)/2_floorplan.def --placed $(TOP_RESULTS)/3_place.def \
	  --lef $(CELL_LEFS) $(SRAM_LEFS) $(LANE_ABSTRACT)/tsc_lane.lef --chains 4 --self-test

# slvt share of each level's routed netlist, then a written case above the
# limit, which must fail
SLVT_LIMIT := 32

# the count's last lines; a pipe into tail would hide the count's failure
# $(1) the count's arguments, $(2) lines
slvt-count = out=$$(mktemp) && { $(PYTHON) scripts/count_cells.py $(1) > $$out || { cat $$out; rm -f $$out; exit 1; }; } \
  && tail -n $(2) $$out && rm -f $$out

slvt-check: $(TOP_RESULTS)/6_final.gds
	$(call slvt-count,--lef $(CELL_LEFS) --max-slvt $(SLVT_LIMIT) -- $(LANE_RESULTS)/6_final.v,2)
	$(call slvt-count,--lef $(CELL_LEFS) $(SRAM_LEFS) $(LANE_ABSTRACT)/tsc_lane.lef \
	  --max-slvt $(SLVT_LIMIT) -- $(TOP_RESULTS)/6_final.v,2)
	if $(PYTHON) scripts/count_cells.py --lef $(CELL_LEFS) --max-slvt $(SLVT_LIMIT) -- tests/cases/slvt_heavy.v \
	  > $(BUILD)/slvt_heavy.log 2>&1; then \
	  echo "slvt check: passed a netlist with 67% slvt"; exit 1; \
	fi
	echo "slvt check: the written case above the limit fails as it must"

# cells by level and unit
cells:
	$(PYTHON) scripts/count_cells.py --lef $(CELL_LEFS) -- $(LANE_SYNTH)/tsc_lane.v
	$(PYTHON) scripts/count_cells.py --lef $(CELL_LEFS) $(SRAM_LEFS) $(wildcard $(LANE_ABSTRACT)/tsc_lane.lef) -- $(TOP_SYNTH)/sagunto_tsc.v

clean-flow:
	rm -rf $(BUILD)/tsc_lane $(BUILD)/sagunto_tsc

# flat timing of the routed top with its four lanes, from the sign-off
# outputs of both levels: each mode and corner in a session of its own, then
# the clock figures of the functional sessions. A session that stops early
# leaves no result line, which fails its check.
FLAT := $(CURDIR)/build/flat
FLAT_SOURCE ?= $(CURDIR)/build/signoff
FLAT_STA ?= sta
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
# a speed grade's functional constraints read its settings first
FLAT_FUNC_SDC ?= constraints/sagunto_tsc.flat.sdc
FLAT_LANES := u_lane0 u_lane1 u_lane2 u_lane3
FLAT_SEQ_LIBS = $(foreach vt,RVT LVT SLVT,$(FLAT)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
flat-libs = $(call FLAT_SEQ_LIBS,$(1)) $(filter-out %_$(1)_nldm_220123.lib,$(call corner-libs,$(1))) $(SRAM_LIBS)
FLAT_INPUTS := $(FLAT_SOURCE)/tsc_lane/layout/final.v $(FLAT_SOURCE)/sagunto_tsc/layout/final.v \
  $(FLAT)/parasitics_SS.spef $(FLAT)/parasitics_FF.spef \
  $(LANE_ABSTRACT)/clock_pins_slow.txt $(LANE_ABSTRACT)/clock_pins_fast.txt
# the flat and trunk figures of core_clk must agree within this (ps)
CLOCK_AGREEMENT := 10

.PHONY: flat-timing clock-report flat-sessions

# The clock gates' clock-to-output arcs carry a condition on their enable,
# which drops the arc wherever case analysis fixes the enable low, and with it
# the clock behind the gate. The conditions are taken off those arcs alone.
$(FLAT)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	awk '/timing \(\) \{/ {combinational = 0} /timing_type : combinational/ {combinational = 1} \
	  /internal_power \(\) \{/ {combinational = 0} \
	  combinational && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ {sub(/when : .*/, "")} {print}' $< > $@

# one SPEF of the whole design for each corner, the lanes' nets renamed under
# their instances and joined with the top's at the lane pins
$(FLAT)/parasitics_%.spef: scripts/join_spef.py $(FLAT_SOURCE)/sagunto_tsc/parasitics/%.spef \
  $(FLAT_SOURCE)/tsc_lane/parasitics/%.spef
	mkdir -p $(FLAT)
	$(PYTHON) scripts/join_spef.py --top $(word 2,$^) --block $(word 3,$^) --instances $(FLAT_LANES) -o $@.part
	mv $@.part $@

$(FLAT)/%.log: scripts/flat_timing.tcl $(call FLAT_SEQ_LIBS,SS) $(call FLAT_SEQ_LIBS,FF) $(FLAT_INPUTS) \
  constraints/sagunto_tsc.sdc constraints/sagunto_tsc.flat.sdc constraints/sagunto_tsc.shift.sdc $(FLAT_FUNC_SDC)
	mkdir -p $(FLAT)
	echo "source scripts/flat_timing.tcl" | \
	FLAT_LANE=$(FLAT_SOURCE)/tsc_lane FLAT_TOP=$(FLAT_SOURCE)/sagunto_tsc \
	FLAT_SPEF=$(FLAT)/parasitics_$(if $(filter %_slow,$*),SS,FF).spef \
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	FLAT_SDC=$(if $(filter shift_%,$*),constraints/sagunto_tsc.shift.sdc,$(FLAT_FUNC_SDC)) \
	FLAT_LIBS="$(call flat-libs,$(if $(filter %_slow,$*),SS,FF))" FLAT_OUT=$(FLAT) \
	FLAT_CLOCK_PINS=$(LANE_ABSTRACT)/clock_pins_$(word 2,$(subst _, ,$*)).txt \
	$(FLAT_STA) -no_splash -threads 1 > $@ 2>&1 || true

flat-sessions: $(FLAT_SESSIONS:%=$(FLAT)/%.log)

# two sessions at a time, each on one thread
FLAT_JOBS ?= 2

flat-timing:
	$(MAKE) -j $(FLAT_JOBS) flat-sessions
	status=0; \
	for session in $(FLAT_SESSIONS); do \
	  cat $(FLAT)/timing_$$session.txt || status=1; \
	  grep -q "^timing result: PASS" $(FLAT)/timing_$$session.txt || { echo "$$session: no pass"; status=1; }; \
	done; \
	exit $$status

# The clock figures of both functional sessions with the clock paths of each
# level's earliest and latest sinks, then the flat figures against the trunk
# report's on the same layout.
clock-report: $(FLAT)/func_slow.log $(FLAT)/func_fast.log
	status=0; \
	for corner in slow fast; do \
	  cat $(FLAT)/clock_$$corner.txt $(FLAT)/clock_paths_$$corner.txt || status=1; \
	  grep -q "^clock result: PASS" $(FLAT)/clock_$$corner.txt || { echo "$$corner: no pass"; status=1; }; \
	  $(PYTHON) scripts/clock_agreement.py --flat $(FLAT)/clock_$$corner.txt \
	    --trunk $(TOP_REPORTS)/trunk_$$corner.txt --tolerance $(CLOCK_AGREEMENT) || status=1; \
	done; \
	exit $$status

# four-state reset check
# Every register starts unknown, each reset is pulsed for its minimum length,
# and the ports must then be known. The copy of the register file without the
# write response's reset must fail, or the check proves nothing.
RESET_BUILD := $(CURDIR)/build/reset4/check
RESET_TB ?= tests/reset/reset_tb.sv
RESET_AXI_REGS ?= rtl/axi_regs.sv
RESET_SOURCES = $(RTL) $(wildcard tb/models/*.v) $(RESET_TB)
RESET_BROKEN := $(RESET_BUILD)/broken/axi_regs.sv

.PHONY: reset-check coverage

reset-check:
	rm -rf $(RESET_BUILD) && mkdir -p $(RESET_BUILD)/broken
	status=0; \
	for run in apart reverse together; do \
	  if $(call run-simulation,reset_tb,$(RESET_SOURCES),+order=$$run +status_flags,$(RESET_BUILD)/$$run.log) \
	    && grep -q "^RESET PASS order $$run" $(RESET_BUILD)/$$run.log; then \
	    echo "reset $$run: pass"; \
	  else \
	    echo "reset $$run: FAIL"; tail -20 $(RESET_BUILD)/$$run.log; status=1; \
	  fi; \
	done; \
	exit $$status
	sed "/^      s_axi_bvalid <= 1'b0;$$/d" $(RESET_AXI_REGS) > $(RESET_BROKEN)
	test "$$(diff $(RESET_AXI_REGS) $(RESET_BROKEN) | grep -c '^<')" -eq 1
	if $(call run-simulation,reset_tb,$(subst $(RESET_AXI_REGS),$(RESET_BROKEN),$(RESET_SOURCES)),+order=together +status_flags,$(RESET_BUILD)/broken.log); then \
	  echo "reset broken: passed without the bvalid reset"; exit 1; \
	fi
	grep -q "^RESET FAIL .*write response unknown" $(RESET_BUILD)/broken.log
	echo "reset broken: fails as it must"

# line and branch coverage of every bench run, for each level
COVERAGE_LEVELS ?= top:sagunto_tsc lane:tsc_lane
COVERAGE_JOBS ?= 4

coverage:
	mkdir -p build/signoff
	status=0; \
	for level in $(COVERAGE_LEVELS); do \
	  out=build/signoff/coverage-$${level%%:*}; \
	  signoff run signoff/$${level#*:}.toml --only coverage --out $$out -j $(COVERAGE_JOBS) \
	    > $$out.log 2>&1; \
	  cat $$out.log; \
	  grep -q "^PASS  *coverage" $$out.log || status=1; \
	done; \
	exit $$status

# continuous integration
# The model's tests, sign-off's function checks of both levels, the lock,
# design and bench of eco1's and eco2's patched copies (eco2's lane: lock and
# design), the lock and design of the 1.1 GHz grade's levels, the lane through
# placement with its equivalence check and early sign-off at both grades, the
# top's early sign-off on its synthesized netlist, the floorplan check and the
# four-state reset check of release 1.1 and of eco2.
CI_OUT := build/signoff/ci
CI_JOBS ?= 8

.PHONY: ci test-model function-top function-lane function-eco1 function-eco2 function-1100

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

function-top:
	signoff run signoff/sagunto_tsc.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)-top -j $(CI_JOBS)

function-lane:
	signoff run signoff/tsc_lane.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)-lane -j $(CI_JOBS)

function-eco1: eco1-src
	signoff run signoff/sagunto_tsc_eco1.toml --only lock,design,bench --out $(CI_OUT)-eco1 -j $(CI_JOBS)

function-eco2: eco2-src
	signoff run signoff/tsc_lane_eco2.toml --only lock,design --out $(CI_OUT)-lane-eco2 -j $(CI_JOBS)
	signoff run signoff/sagunto_tsc_eco2.toml --only lock,design,bench --out $(CI_OUT)-eco2 -j $(CI_JOBS)

# The grade's top is early signed off on its synthesized netlist only in
# make signoff-1100, since that netlist needs the grade's routed lane.
function-1100: g1100-src
	signoff run signoff/tsc_lane_1100.toml --only lock,design --out $(CI_OUT)-lane-1100 -j $(CI_JOBS)
	signoff run signoff/sagunto_tsc_1100.toml --only lock,design --out $(CI_OUT)-top-1100 -j $(CI_JOBS)

ci: test-model function-top function-lane function-eco1 function-eco2 function-1100 place-lane equivalence-lane \
  early-lane early-top place-lane-1100 early-lane-1100 check-floorplan reset-check eco2-reset-check

# ECOs on the released top
include eco/eco1/eco1.mk
include eco/eco2/eco2.mk
include grade/1100/grade.mk
