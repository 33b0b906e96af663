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

# lane
LANE := $(BUILD)/tsc_lane
LANE_SDC ?= constraints/tsc_lane.sdc
LANE_SYNTH := $(LANE)/synth
LANE_RESULTS := $(LANE)/results/asap7/tsc_lane/$(RUN)
LANE_REPORTS := $(LANE)/reports/asap7/tsc_lane/$(RUN)
LANE_CLOCKS := core_clk rx_clk shadow_clk adc0_clk adc1_clk

# top
TOP := $(BUILD)/sagunto_tsc
TOP_SDC ?= constraints/sagunto_tsc.sdc
TOP_SYNTH := $(TOP)/synth
TOP_RESULTS := $(TOP)/results/asap7/sagunto_tsc/$(RUN)
TOP_REPORTS := $(TOP)/reports/asap7/sagunto_tsc/$(RUN)
LANE_ABSTRACT := $(LANE)/abstract

.PHONY: synth-lane place-lane abstract-lane equivalence-lane picture-lane early-lane
.PHONY: synth-top place-top picture-top early-top
.PHONY: check-floorplan check-floorplan-lane check-floorplan-top cells clean-flow

# lane synthesis
synth-lane: $(LANE_SYNTH)/tsc_lane.v

$(LANE_SYNTH)/tsc_lane.v: $(RTL) $(LANE_SDC) tools/synth.tcl
	$(call run-synthesis,tsc_lane,$(LANE_SYNTH),$(RTL),$(LANE_SDC),,,)

# lane floorplan and placement
# A new netlist or new constraints start the flow again from its first stage.
# RESTART=floorplan or RESTART=place starts it from that stage.
$(LANE_RESULTS)/1_synth.odb: $(LANE_SYNTH)/tsc_lane.v $(LANE_SDC)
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

# abstract of the placed lane for the top, and a timing view for each corner,
# each written by a separate run, so that no corner sees another
abstract-lane: $(LANE_ABSTRACT)/tsc_lane.lef

$(LANE_ABSTRACT)/tsc_lane.lef: $(LANE_RESULTS)/3_place.odb flow/scripts/write_abstract.tcl
	mkdir -p $(LANE_ABSTRACT)
	$(call run-layout-script,flow/scripts/write_abstract.tcl,$(LANE_ABSTRACT)/slow.log,RESULTS_DIR=$(LANE_RESULTS) ABSTRACT_DIR=$(LANE_ABSTRACT) VIEW=slow LIB_FILES="$(SLOW_LIBS)")
	$(call run-layout-script,flow/scripts/write_abstract.tcl,$(LANE_ABSTRACT)/typical.log,RESULTS_DIR=$(LANE_RESULTS) ABSTRACT_DIR=$(LANE_ABSTRACT) VIEW=typical LIB_FILES="$(call corner-libs,TT)")
	$(call run-layout-script,flow/scripts/write_abstract.tcl,$(LANE_ABSTRACT)/fast.log,RESULTS_DIR=$(LANE_RESULTS) ABSTRACT_DIR=$(LANE_ABSTRACT) VIEW=fast LIB_FILES="$(call corner-libs,FF)")

$(LANE_RESULTS)/3_place.odb:
	$(MAKE) place-lane

# the placed lane against its rtl
equivalence-lane: $(LANE_RESULTS)/3_place.odb
	$(call run-layout-script,flow/scripts/write_netlist.tcl,$(LANE_RESULTS)/write_netlist.log,RESULTS_DIR=$(LANE_RESULTS) NETLIST=$(LANE_RESULTS)/3_place.v)
	$(call run-equivalence,$(realpath build)/flow/tsc_lane/equivalence,tsc_lane,$(LANE_SYNTH)/reference.v,$(LANE_RESULTS)/3_place.v,$(LANE_SYNTH)/stages,$(LANE_CLOCKS),$(SLOW_LIBS))

picture-lane: $(LANE_RESULTS)/3_place.odb
	$(call run-picture,flow/scripts/picture.tcl,$(LANE_REPORTS)/picture.log,DEF_FILE=$(LANE_RESULTS)/3_place.def LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)" IMAGE=runs/tsc_lane_placed.png IMAGE_WIDTH=400)

early-lane: $(LANE_RESULTS)/3_place.odb
	signoff run signoff/tsc_lane.toml --early $(LANE_RESULTS)/3_place.def

# top synthesis, with the lane as a black box timed by the placed lane's view
# and the srams as macros
synth-top: $(TOP_SYNTH)/sagunto_tsc.v

$(TOP_SYNTH)/sagunto_tsc.v: $(RTL) $(TOP_SDC) tools/synth.tcl $(LANE_ABSTRACT)/tsc_lane.lef
	$(call run-synthesis,sagunto_tsc,$(TOP_SYNTH),$(RTL),$(TOP_SDC),tsc_lane,$(SRAM_LIBS) $(LANE_ABSTRACT)/tsc_lane_slow.lib,$(SRAM_LEFS) $(LANE_ABSTRACT)/tsc_lane.lef)

$(TOP_RESULTS)/1_synth.odb: $(TOP_SYNTH)/sagunto_tsc.v $(TOP_SDC) $(LANE_ABSTRACT)/tsc_lane.lef
	mkdir -p $(TOP_RESULTS)
	cp -p $(TOP_SYNTH)/sagunto_tsc.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call run-layout,flow/sagunto_tsc/config.mk,sagunto_tsc,$(TOP),do-1_synth LANE_ABSTRACT=$(LANE_ABSTRACT))

place-top: $(TOP_RESULTS)/1_synth.odb
	$(if $(RESTART),$(call run-layout,flow/sagunto_tsc/config.mk,sagunto_tsc,$(TOP),clean_$(RESTART) LANE_ABSTRACT=$(LANE_ABSTRACT)))
	$(call run-layout,flow/sagunto_tsc/config.mk,sagunto_tsc,$(TOP),place LANE_ABSTRACT=$(LANE_ABSTRACT))
	$(call write-defs,$(TOP_RESULTS))
	$(PYTHON) scripts/count_cells.py --lef $(CELL_LEFS) $(SRAM_LEFS) $(LANE_ABSTRACT)/tsc_lane.lef -- $(TOP_RESULTS)/3_place.def | tee $(TOP_REPORTS)/placed_cells.txt
	grep -v "^ " $(TOP_REPORTS)/placed_timing.txt | head -12

$(TOP_RESULTS)/3_place.odb:
	$(MAKE) place-top

picture-top: $(TOP_RESULTS)/3_place.odb
	$(call run-picture,flow/scripts/picture.tcl,$(TOP_REPORTS)/picture.log,DEF_FILE=$(TOP_RESULTS)/3_place.def LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS) $(LANE_ABSTRACT)/tsc_lane.lef" IMAGE=runs/sagunto_tsc_placed.png IMAGE_WIDTH=1600)

early-top: $(TOP_SYNTH)/sagunto_tsc.v
	signoff run signoff/sagunto_tsc.toml --early $(TOP_SYNTH)/sagunto_tsc.v

# floorplan and scan targets
check-floorplan: check-floorplan-lane check-floorplan-top

check-floorplan-lane: $(LANE_RESULTS)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --level tsc_lane --config flow/tsc_lane/config.mk \
	  --floorplan $(LANE_RESULTS)/2_floorplan.def --placed $(LANE_RESULTS)/3_place.def \
	  --lef $(CELL_LEFS) --self-test

check-floorplan-top: $(TOP_RESULTS)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --level sagunto_tsc --config flow/sagunto_tsc/config.mk \
	  --floorplan $(TOP_RESULTS)/2_floorplan.def --placed $(TOP_RESULTS)/3_place.def \
	  --lef $(CELL_LEFS) $(SRAM_LEFS) $(LANE_ABSTRACT)/tsc_lane.lef --self-test

# cells by level and unit
cells:
	$(PYTHON) scripts/count_cells.py --lef $(CELL_LEFS) -- $(LANE_SYNTH)/tsc_lane.v
	$(PYTHON) scripts/count_cells.py --lef $(CELL_LEFS) $(SRAM_LEFS) $(wildcard $(LANE_ABSTRACT)/tsc_lane.lef) -- $(TOP_SYNTH)/sagunto_tsc.v

clean-flow:
	rm -rf $(BUILD)/tsc_lane $(BUILD)/sagunto_tsc
