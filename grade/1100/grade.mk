# 1.1 GHz grade: every 1.0 GHz clock at 909 ps and cfg_clk at 1.818 ns, with
# the function of eco2's patched copy and release 1.1's outline, pins and
# floorplan at both levels. The grade builds from the same flow
# scripts and constraints in a layout variant of its own (g1100), whose
# settings stand in the levels' flow configurations, and reads the grade's
# constraint settings ahead of each level's own constraints.
G1100 := $(CURDIR)/build/g1100
G1100_RUN := g1100
G1100_SETTINGS := constraints/grade_1100.sdc
G1100_LANE_SDC := $(G1100)/tsc_lane.sdc
G1100_TOP_SDC := $(G1100)/sagunto_tsc.sdc
G1100_LANE_RESULTS := $(LANE)/results/asap7/tsc_lane/$(G1100_RUN)
G1100_LANE_REPORTS := $(LANE)/reports/asap7/tsc_lane/$(G1100_RUN)
G1100_LANE_ABSTRACT := $(LANE)/abstract_$(G1100_RUN)
G1100_TOP_SYNTH := $(TOP)/synth_$(G1100_RUN)
G1100_TOP_RESULTS := $(TOP)/results/asap7/sagunto_tsc/$(G1100_RUN)
G1100_TOP_REPORTS := $(TOP)/reports/asap7/sagunto_tsc/$(G1100_RUN)
G1100_TOP_LAYOUT = $(call run-layout,flow/sagunto_tsc/config.mk,sagunto_tsc,$(TOP),$(1) LANE_CLOCK_WINDOWS=$(G1100_WINDOWS) \
  LANE_ABSTRACT=$(G1100_LANE_ABSTRACT) LANE_GDS=$(G1100_ECO2_LANE_RESULTS)/6_final.gds)

.PHONY: g1100 g1100-src place-lane-1100 route-lane-1100 abstract-lane-1100 synth-top-1100
.PHONY: place-top-1100 route-top-1100 early-lane-1100 early-top-1100

g1100: route-top-1100

# constraints: the grade's settings, then the level's own
$(G1100)/%.sdc: $(G1100_SETTINGS) constraints/%.sdc
	mkdir -p $(@D)
	cat $^ > $@.part
	mv $@.part $@

# eco2's constraints follow the top's in eco2's reference synthesis, flat
# timing and the views, since the change is made after the layout's own
# stages
$(G1100)/sagunto_tsc.flat.sdc: $(G1100_SETTINGS) constraints/sagunto_tsc.flat.sdc $(ECO2_SDC)
	mkdir -p $(@D)
	cat $^ > $@.part
	mv $@.part $@

$(G1100)/eco2/sagunto_tsc.sdc: $(G1100_TOP_SDC) $(ECO2_SDC)
	mkdir -p $(@D)
	cat $^ > $@.part
	mv $@.part $@

$(G1100)/eco2/tsc_lane.sdc: $(G1100_LANE_SDC)
	mkdir -p $(@D)
	cp $< $@

# design files of both levels, with their inputs in eco2's patched copy and
# the clocks at the grade's period
g1100-src: $(G1100)/design.json $(G1100)/tsc_lane.json

$(G1100)/design.json: $(ECO2)/design.json scripts/grade_design.py
	mkdir -p $(@D)
	$(PYTHON) scripts/grade_design.py --design $< --period 0.909 -o $@

$(G1100)/tsc_lane.json: $(ECO2)/design.json designs/tsc_lane.json scripts/eco_design.py scripts/grade_design.py
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_design.py --design designs/tsc_lane.json --copy $(patsubst $(CURDIR)/%,%,$(ECO2_SRC)) \
	  -o $@.copy
	$(PYTHON) scripts/grade_design.py --design $@.copy --period 0.909 -o $@

# lane
# synthesis at 909 ps gives 3.7% more cell area than the lane's band holds,
# so the grade's lane starts from the 1.0 GHz grade's netlist. eco2's change
# is made on its routed database in a variant of its own, as on release
# 1.1's lane, and the top is built with the lane's views from before it, so
# that its layout stays the one that closed the grade.
$(eval $(call stamp-rule,g1100-lane-sdc,$(G1100_SETTINGS) $(LANE_SDC)))
$(G1100_LANE_RESULTS)/1_synth.odb: private RUN := $(G1100_RUN)
$(G1100_LANE_RESULTS)/1_synth.odb: $(LANE_SYNTH)/tsc_lane.v $(STAMPS)/lane-synth.sha256 $(STAMPS)/g1100-lane-sdc.sha256 \
  $(G1100_LANE_SDC)
	mkdir -p $(@D)
	cp -p $(LANE_SYNTH)/tsc_lane.v $(@D)/1_2_yosys.v
	cp $(G1100_LANE_SDC) $(@D)/1_2_yosys.sdc
	$(call LANE_LAYOUT,do-1_synth)

place-lane-1100: private RUN := $(G1100_RUN)
place-lane-1100: $(G1100_LANE_RESULTS)/1_synth.odb
	$(if $(RESTART),$(call LANE_LAYOUT,clean_$(RESTART)))
	$(call LANE_LAYOUT,place)
	$(call write-defs,$(G1100_LANE_RESULTS))
	$(PYTHON) scripts/count_cells.py --lef $(CELL_LEFS) -- $(G1100_LANE_RESULTS)/3_place.def \
	  | tee $(G1100_LANE_REPORTS)/placed_cells.txt
	grep -v "^ " $(G1100_LANE_REPORTS)/placed_timing.txt | head -12

# the pins stay where the released lane has them
$(G1100_LANE_RESULTS)/3_place.odb: $(G1100_LANE_RESULTS)/1_synth.odb $(STAMPS)/lane-place.sha256 $(LANE_RESULTS)/6_final.gds
	$(MAKE) place-lane-1100 RESTART=floorplan

route-lane-1100: $(G1100_LANE_RESULTS)/6_final.gds

$(G1100_LANE_RESULTS)/6_final.gds: private RUN := $(G1100_RUN)
$(G1100_LANE_RESULTS)/6_final.gds: $(G1100_LANE_RESULTS)/3_place.odb $(STAMPS)/lane-route.sha256
	$(call route-lane-steps,$(G1100_LANE_RESULTS),$(G1100_LANE_REPORTS))

abstract-lane-1100: $(G1100_LANE_ABSTRACT)/tsc_lane.lef

$(G1100_LANE_ABSTRACT)/tsc_lane.lef: $(G1100_LANE_RESULTS)/6_final.gds $(STAMPS)/lane-abstract.sha256
	mkdir -p $(@D)
	$(foreach view,slow:SS typical:TT fast:FF,$(call run-layout-script,flow/scripts/write_abstract.tcl,$(@D)/$(word 1,$(subst :, ,$(view))).log,RESULTS_DIR=$(G1100_LANE_RESULTS) ABSTRACT_DIR=$(@D) VIEW=$(word 1,$(subst :, ,$(view))) LIB_FILES="$(call corner-libs,$(word 2,$(subst :, ,$(view))))");)
	cp $(G1100_LANE_RESULTS)/6_final.gds $(@D)/tsc_lane.gds

# the lane that the grade delivers: eco2's change on the routed lane, and its
# abstract and timing views
G1100_ECO2_RUN := g1100_eco2
G1100_ECO2_LANE_RESULTS := $(LANE)/results/asap7/tsc_lane/$(G1100_ECO2_RUN)
G1100_ECO2_LANE_REPORTS := $(LANE)/reports/asap7/tsc_lane/$(G1100_ECO2_RUN)
G1100_ECO2_LANE_LOGS := $(LANE)/logs/asap7/tsc_lane/$(G1100_ECO2_RUN)
G1100_ECO2_LANE_ABSTRACT := $(LANE)/abstract_$(G1100_ECO2_RUN)

.PHONY: eco2-lane-1100 eco2-abstract-lane-1100

eco2-lane-1100: $(G1100_ECO2_LANE_RESULTS)/6_final.gds

$(G1100_ECO2_LANE_RESULTS)/6_final.gds: private RUN := $(G1100_ECO2_RUN)
$(G1100_ECO2_LANE_RESULTS)/6_final.gds: $(G1100_LANE_RESULTS)/6_final.gds $(STAMPS)/eco2-lane.sha256
	$(call eco2-lane-steps,$(G1100_LANE_RESULTS),$(G1100_ECO2_LANE_RESULTS),$(G1100_ECO2_LANE_REPORTS),$(G1100_ECO2_LANE_LOGS))

eco2-abstract-lane-1100: $(G1100_ECO2_LANE_ABSTRACT)/tsc_lane.lef

$(G1100_ECO2_LANE_ABSTRACT)/tsc_lane.lef: $(G1100_ECO2_LANE_RESULTS)/6_final.gds $(STAMPS)/lane-abstract.sha256
	$(call eco2-lane-abstract,$(G1100_ECO2_LANE_RESULTS),$(@D))

early-lane-1100: $(G1100_LANE_RESULTS)/3_place.odb $(G1100)/tsc_lane.json $(ECO2_LANE_SYNTH)/tsc_lane.v
	signoff run signoff/tsc_lane_1100.toml --early $(G1100_LANE_RESULTS)/3_place.def

# the lane clock pin windows at the top, moved by the grade's lane latencies
G1100_WINDOWS := $(G1100)/tsc_lane.arrival.tcl

$(G1100_WINDOWS): constraints/tsc_lane.arrival.tcl scripts/lane_windows.py $(LANE_ABSTRACT)/tsc_lane.lef \
  $(G1100_LANE_ABSTRACT)/tsc_lane.lef
	mkdir -p $(@D)
	$(PYTHON) scripts/lane_windows.py --windows constraints/tsc_lane.arrival.tcl --released $(LANE_ABSTRACT) \
	  --rebuilt $(G1100_LANE_ABSTRACT) -o $@

# top
# synthesized at the grade's period from eco1's patched copy, with the grade's
# lane as a black box timed by its view; eco2's change is made on the routed
# database after the setup ECO, as on eco1's top, so that the layout stays
# the one that closed the grade
synth-top-1100: $(G1100_TOP_SYNTH)/sagunto_tsc.v

$(eval $(call stamp-rule,g1100-top-synth,$(G1100_SETTINGS) $(TOP_SDC) tools/synth.tcl))
$(G1100_TOP_SYNTH)/sagunto_tsc.v: $(ECO1)/design.json $(STAMPS)/g1100-top-synth.sha256 $(G1100_TOP_SDC) \
  $(G1100_LANE_ABSTRACT)/tsc_lane.lef
	$(call run-synthesis,sagunto_tsc,$(G1100_TOP_SYNTH),$(ECO1_RTL),$(G1100_TOP_SDC),tsc_lane,$(SRAM_LIBS) $(G1100_LANE_ABSTRACT)/tsc_lane_slow.lib,$(SRAM_LEFS) $(G1100_LANE_ABSTRACT)/tsc_lane.lef)

$(G1100_TOP_RESULTS)/1_synth.odb: private RUN := $(G1100_RUN)
$(G1100_TOP_RESULTS)/1_synth.odb: $(G1100_TOP_SYNTH)/sagunto_tsc.v $(G1100_TOP_SDC)
	mkdir -p $(@D)
	cp -p $(G1100_TOP_SYNTH)/sagunto_tsc.v $(@D)/1_2_yosys.v
	cp $(G1100_TOP_SDC) $(@D)/1_2_yosys.sdc
	$(call G1100_TOP_LAYOUT,do-1_synth)

place-top-1100: private RUN := $(G1100_RUN)
place-top-1100: $(G1100_TOP_RESULTS)/1_synth.odb
	$(if $(RESTART),$(call G1100_TOP_LAYOUT,clean_$(RESTART)))
	$(call G1100_TOP_LAYOUT,place)
	$(call write-defs,$(G1100_TOP_RESULTS))
	$(PYTHON) scripts/count_cells.py --lef $(CELL_LEFS) $(SRAM_LEFS) $(G1100_LANE_ABSTRACT)/tsc_lane.lef \
	  -- $(G1100_TOP_RESULTS)/3_place.def | tee $(G1100_TOP_REPORTS)/placed_cells.txt
	grep -v "^ " $(G1100_TOP_REPORTS)/placed_timing.txt | head -12

$(G1100_TOP_RESULTS)/3_place.odb: $(G1100_TOP_RESULTS)/1_synth.odb $(STAMPS)/top-place.sha256 $(TOP_RESULTS)/6_final.gds
	$(MAKE) place-top-1100 RESTART=floorplan

route-top-1100: $(G1100_TOP_RESULTS)/6_final.gds

$(G1100_TOP_RESULTS)/6_final.gds: private RUN := $(G1100_RUN)
$(G1100_TOP_RESULTS)/6_final.gds: $(G1100_TOP_RESULTS)/3_place.odb $(STAMPS)/top-route.sha256 \
  $(G1100_LANE_RESULTS)/6_final.gds $(G1100_ECO2_LANE_RESULTS)/6_final.gds $(G1100_WINDOWS) $(STAMPS)/eco2-top.sha256
	$(call route-top-steps,G1100_TOP_LAYOUT,$(G1100_TOP_RESULTS),$(G1100_TOP_REPORTS),1,1)

early-top-1100: $(G1100_ECO2_SYNTH)/sagunto_tsc.v $(G1100)/design.json
	signoff run signoff/sagunto_tsc_1100.toml --early $(G1100_ECO2_SYNTH)/sagunto_tsc.v

# eco2's patched copy synthesized at the grade's period with the grade's lane,
# the top's reference for equivalence
G1100_ECO2_SYNTH := $(ECO2)/synth_$(G1100_RUN)

$(G1100_ECO2_SYNTH)/sagunto_tsc.v: $(ECO2)/design.json $(STAMPS)/g1100-top-synth.sha256 $(G1100)/eco2/sagunto_tsc.sdc \
  $(G1100_ECO2_LANE_ABSTRACT)/tsc_lane.lef
	$(call run-synthesis,sagunto_tsc,$(G1100_ECO2_SYNTH),$(ECO2_RTL),$(G1100)/eco2/sagunto_tsc.sdc,tsc_lane,$(SRAM_LIBS) $(G1100_ECO2_LANE_ABSTRACT)/tsc_lane_slow.lib,$(SRAM_LEFS) $(G1100_ECO2_LANE_ABSTRACT)/tsc_lane.lef)

# sign-off of both levels of the grade, the lane first, since the top's
# levels check reads the lane's run
G1100_SIGNOFF := $(CURDIR)/build/signoff
G1100_CHECKS := scan-shift-lane-1100 scan-shift-top-1100 trunk-report-1100 flat-timing-1100 clock-report-1100 \
  swap-paths-1100 reset-check-1100 check-floorplan-1100 slvt-check-1100

.PHONY: signoff-1100 signoff-lane-1100 signoff-top-1100 checks-1100 $(G1100_CHECKS)

signoff-1100:
	$(MAKE) route-lane-1100 abstract-lane-1100 eco2-lane-1100 eco2-abstract-lane-1100 route-top-1100 g1100-src \
	  $(ECO2_LANE_SYNTH)/tsc_lane.v \
	  $(G1100_ECO2_SYNTH)/sagunto_tsc.v
	status=0; \
	$(MAKE) signoff-lane-1100 || status=1; \
	$(MAKE) signoff-top-1100 || status=1; \
	$(MAKE) checks-1100 || status=1; \
	exit $$status

signoff-lane-1100: $(G1100_ECO2_LANE_RESULTS)/6_final.gds $(G1100)/tsc_lane.json $(ECO2_LANE_SYNTH)/tsc_lane.v
	signoff run signoff/tsc_lane_1100.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top-1100: $(G1100_TOP_RESULTS)/6_final.gds $(G1100)/design.json $(G1100_ECO2_SYNTH)/sagunto_tsc.v
	signoff run signoff/sagunto_tsc_1100.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

checks-1100:
	status=0; \
	for check in $(G1100_CHECKS); do \
	  $(MAKE) $$check || { echo "project check $$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# project checks on the grade, with the release recipes pointed at the
# grade's layouts; the prerequisites name the grade's files only
scan-shift-lane-1100: private LANE_RESULTS := $(G1100_ECO2_LANE_RESULTS)
scan-shift-lane-1100: $(G1100_ECO2_LANE_RESULTS)/6_final.gds
	$(LANE_SCAN_SHIFT) --work $(G1100)/scan_shift_lane
	$(LANE_SCAN_SHIFT) --work $(G1100)/scan_shift_lane_broken --broken

scan-shift-top-1100: private TOP_RESULTS := $(G1100_TOP_RESULTS)
scan-shift-top-1100: private LANE_RESULTS := $(G1100_ECO2_LANE_RESULTS)
scan-shift-top-1100: $(G1100_TOP_RESULTS)/6_final.gds
	$(TOP_SCAN_SHIFT) --work $(G1100)/scan_shift_top
	$(TOP_SCAN_SHIFT) --work $(G1100)/scan_shift_top_broken --broken

trunk-report-1100: private TOP_RESULTS := $(G1100_TOP_RESULTS)
trunk-report-1100: private TOP_REPORTS := $(G1100_TOP_REPORTS)
trunk-report-1100: private LANE_ABSTRACT := $(G1100_ECO2_LANE_ABSTRACT)
trunk-report-1100: export LANE_CLOCK_WINDOWS := $(G1100_WINDOWS)
trunk-report-1100: $(G1100_TOP_RESULTS)/6_final.gds $(G1100_WINDOWS)
	$(call TRUNK_REPORT,slow,SS)
	$(call TRUNK_REPORT,fast,FF)
	cat $(G1100_TOP_REPORTS)/trunk_slow.txt $(G1100_TOP_REPORTS)/trunk_fast.txt
	grep -q "every target met" $(G1100_TOP_REPORTS)/trunk_slow.txt
	grep -q "every target met" $(G1100_TOP_REPORTS)/trunk_fast.txt

# flat timing reads both levels' sign-off outputs under the names of the
# levels, so the grade's stand under them in a folder of links
G1100_FLAT := $(G1100)/flat
G1100_FLAT_SOURCE := $(G1100)/flat_source
G1100_FLAT_MAKE = $(MAKE) FLAT=$(G1100_FLAT) FLAT_SOURCE=$(G1100_FLAT_SOURCE) \
  FLAT_FUNC_SDC=$(G1100)/sagunto_tsc.flat.sdc LANE_ABSTRACT=$(G1100_ECO2_LANE_ABSTRACT)

$(G1100_FLAT_SOURCE)/sagunto_tsc/layout/final.v: $(G1100_SIGNOFF)/sagunto_tsc_1100/layout/final.v \
  $(G1100_SIGNOFF)/tsc_lane_1100/layout/final.v
	rm -rf $(G1100_FLAT_SOURCE) && mkdir -p $(G1100_FLAT_SOURCE)
	ln -s $(G1100_SIGNOFF)/tsc_lane_1100 $(G1100_FLAT_SOURCE)/tsc_lane
	ln -s $(G1100_SIGNOFF)/sagunto_tsc_1100 $(G1100_FLAT_SOURCE)/sagunto_tsc

flat-timing-1100: $(G1100_FLAT_SOURCE)/sagunto_tsc/layout/final.v $(G1100)/sagunto_tsc.flat.sdc
	$(G1100_FLAT_MAKE) flat-timing

clock-report-1100: $(G1100_FLAT_SOURCE)/sagunto_tsc/layout/final.v $(G1100)/sagunto_tsc.flat.sdc
	$(G1100_FLAT_MAKE) clock-report TOP_REPORTS=$(G1100_TOP_REPORTS)

# the swap strobe's least setup and hold into each lane, against eco1 at
# 1.0 GHz
swap-paths-1100: $(G1100_FLAT_SOURCE)/sagunto_tsc/layout/final.v
	$(PYTHON) scripts/swap_paths.py --self-test --before $(ECO1_FLAT) --after $(G1100_FLAT) \
	  --output $(G1100_TOP_REPORTS)/swap_paths.txt

# the grade's RTL is eco2's patched copy
reset-check-1100: $(ECO2)/design.json
	$(MAKE) reset-check RTL="$(ECO2_RTL)" RESET_BUILD=$(G1100)/reset4 RESET_TB=$(ECO2_SRC)/tests/reset/reset_tb.sv \
	  RESET_AXI_REGS=$(ECO2_SRC)/rtl/axi_regs.sv

# both levels are checked even when the lane's check fails
check-floorplan-1100: $(G1100_LANE_RESULTS)/3_place.odb $(G1100_TOP_RESULTS)/3_place.odb
	status=0; \
	$(PYTHON) scripts/check_floorplan.py --level tsc_lane --config flow/tsc_lane/config.mk \
	  --floorplan $(G1100_LANE_RESULTS)/2_floorplan.def --placed $(G1100_LANE_RESULTS)/3_place.def \
	  --lef $(CELL_LEFS) --chains 4 --self-test || status=1; \
	$(PYTHON) scripts/check_floorplan.py --level sagunto_tsc --config flow/sagunto_tsc/config.mk \
	  --floorplan $(G1100_TOP_RESULTS)/2_floorplan.def --placed $(G1100_TOP_RESULTS)/3_place.def \
	  --lef $(CELL_LEFS) $(SRAM_LEFS) $(G1100_LANE_ABSTRACT)/tsc_lane.lef --chains 4 --self-test || status=1; \
	exit $$status

# slvt share of each level and of the whole design, with its four lanes
slvt-check-1100: $(G1100_TOP_RESULTS)/6_final.gds
	$(call slvt-count,--lef $(CELL_LEFS) --max-slvt $(SLVT_LIMIT) -- $(G1100_ECO2_LANE_RESULTS)/6_final.v,2)
	$(call slvt-count,--lef $(CELL_LEFS) $(SRAM_LEFS) $(G1100_ECO2_LANE_ABSTRACT)/tsc_lane.lef \
	  --max-slvt $(SLVT_LIMIT) --block 4 $(G1100_ECO2_LANE_RESULTS)/6_final.v -- $(G1100_TOP_RESULTS)/6_final.v,3)

# hand-off views of both levels of the grade, written from the grade's
# sign-off parasitics and compared with its sign-off, as for release 1.2
.PHONY: views-1100 trunk-plan-1100

views-1100: $(G1100)/eco2/tsc_lane.sdc $(G1100)/tsc_lane.views.sdc $(G1100)/eco2/sagunto_tsc.sdc
	$(MAKE) views-lane views-check-lane views-top views-check-top VIEWS_FUNC_SDC_DIR=$(G1100)/eco2 \
	  VIEWS_LANE=tsc_lane_1100 VIEWS_LANE_RESULTS=$(G1100_ECO2_LANE_RESULTS) VIEWS_LANE_ABSTRACT=$(G1100_ECO2_LANE_ABSTRACT) \
	  LANE_VIEW_SDC=$(G1100)/tsc_lane.views.sdc VIEWS_LANE_SIGNOFF=$(G1100_SIGNOFF)/tsc_lane_1100 \
	  VIEWS_TOP=sagunto_tsc_1100 VIEWS_TOP_RESULTS=$(G1100_TOP_RESULTS) VIEWS_SIGNOFF=$(G1100_SIGNOFF)/sagunto_tsc_1100

# the trunk plan of the grade's routed top
trunk-plan-1100: private TOP_RESULTS := $(G1100_TOP_RESULTS)
trunk-plan-1100: private TOP_REPORTS := $(G1100_TOP_REPORTS)
trunk-plan-1100: private LANE_ABSTRACT := $(G1100_ECO2_LANE_ABSTRACT)
trunk-plan-1100: $(G1100_TOP_RESULTS)/6_final.gds
	$(call TRUNK_PLAN,slow,SS)
	$(call TRUNK_PLAN,fast,FF)
	$(PYTHON) scripts/trunk_plan.py --run $(G1100_RUN) --slow $(G1100_TOP_REPORTS)/trunk_plan_slow.txt \
	  --fast $(G1100_TOP_REPORTS)/trunk_plan_fast.txt --output doc/trunk_plan_1100.rst \
	  --title "Clock trunk plan, 1.1 GHz grade" --target "make trunk-plan-1100"

.PHONY: picture-top-1100

picture-top-1100: $(G1100_TOP_RESULTS)/6_final.gds
	$(call run-picture,flow/scripts/picture.tcl,$(G1100_TOP_REPORTS)/picture.log,DEF_FILE=$(G1100_TOP_RESULTS)/6_final.def LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS) $(G1100_LANE_ABSTRACT)/tsc_lane.lef" IMAGE=runs/sagunto_tsc_1100_routed.png IMAGE_WIDTH=1200)
