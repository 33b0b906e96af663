# eco2: the AXI port's valid and ready outputs held low by the configuration
# reset, and the lane's early flag kept through a core reset, as ECOs on
# release 1.2's routed lane and top (eco1's). The patch holds the RTL and test
# change and is applied to eco1's patched copy. Each ECO script runs on its
# level's routed database, and the flow's fill, final report and GDS follow
# in a layout variant of its own.
ECO2 := $(CURDIR)/build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCH := eco/eco2/eco2.patch
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL))
ECO2_SDC := constraints/sagunto_tsc_eco2.sdc
ECO2_RUN := eco2
ECO2_LANE_SYNTH := $(ECO2)/synth_lane
ECO2_LANE_RESULTS := $(LANE)/results/asap7/tsc_lane/$(ECO2_RUN)
ECO2_LANE_REPORTS := $(LANE)/reports/asap7/tsc_lane/$(ECO2_RUN)
ECO2_LANE_LOGS := $(LANE)/logs/asap7/tsc_lane/$(ECO2_RUN)
ECO2_LANE_ABSTRACT := $(LANE)/abstract_$(ECO2_RUN)
ECO2_SYNTH := $(ECO2)/synth
ECO2_RESULTS := $(TOP)/results/asap7/sagunto_tsc/$(ECO2_RUN)
ECO2_REPORTS := $(TOP)/reports/asap7/sagunto_tsc/$(ECO2_RUN)
ECO2_LOGS := $(TOP)/logs/asap7/sagunto_tsc/$(ECO2_RUN)
# the top takes the ECO'd lane; a trial may name release 1.1's, whose pins
# are the same
ECO2_TOP_LANE_ABSTRACT ?= $(ECO2_LANE_ABSTRACT)
ECO2_TOP_LANE_GDS ?= $(ECO2_LANE_RESULTS)/6_final.gds
# the ECO stages, also run by the 1.1 GHz grade's layouts ahead of their fill
ECO2_LANE_STAGE := run RUN_SCRIPT=$(CURDIR)/eco/eco2/eco2_lane.tcl RUN_LOG_NAME_STEM=5_6_eco2
ECO2_TOP_STAGE := run RUN_SCRIPT=$(CURDIR)/eco/eco2/eco2_top.tcl RUN_LOG_NAME_STEM=5_6_eco2 \
  ECO2_SDC=$(CURDIR)/$(ECO2_SDC)
ECO2_TOP_LAYOUT = $(call run-layout,flow/sagunto_tsc/config.mk,sagunto_tsc,$(TOP),$(1) \
  LANE_ABSTRACT=$(ECO2_TOP_LANE_ABSTRACT) LANE_GDS=$(ECO2_TOP_LANE_GDS))

.PHONY: eco2 eco2-src eco2-synth eco2-layout eco2-layout-lane eco2-abstract-lane eco2-signoff eco2-signoff-lane
.PHONY: eco2-checks eco2-scan-shift-lane eco2-scan-shift eco2-trunk-report eco2-flat-timing eco2-clock-report
.PHONY: eco2-reset-check eco2-check-floorplan eco2-slvt-check

eco2: eco2-layout

# patched copy: eco1's patch, then eco2's, and design files whose inputs
# point into it
eco2-src: $(ECO2)/design.json $(ECO2)/tsc_lane.json

$(eval $(call stamp-rule,eco2-src,$(ECO1_PATCH) $(ECO2_PATCH) scripts/eco_design.py \
  $(shell git ls-files $(ECO1_COPIED) 2>/dev/null)))
$(ECO2)/design.json: $(STAMPS)/eco2-src.sha256
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(ECO1_COPIED) $(ECO2_SRC)/
	patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $(ECO1_PATCH)
	patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $(ECO2_PATCH)
	$(PYTHON) scripts/eco_design.py --design $(ECO2_SRC)/design.json --copy $(patsubst $(CURDIR)/%,%,$(ECO2_SRC)) -o $@

$(ECO2)/tsc_lane.json: $(ECO2)/design.json designs/tsc_lane.json scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py --design designs/tsc_lane.json --copy $(patsubst $(CURDIR)/%,%,$(ECO2_SRC)) -o $@

# the patched RTL synthesized again, each level's reference for equivalence
eco2-synth: $(ECO2_LANE_SYNTH)/tsc_lane.v $(ECO2_SYNTH)/sagunto_tsc.v

$(ECO2_LANE_SYNTH)/tsc_lane.v: $(ECO2)/design.json tools/synth.tcl $(LANE_SDC)
	$(call run-synthesis,tsc_lane,$(ECO2_LANE_SYNTH),$(ECO2_RTL),$(LANE_SDC),,,)

$(ECO2_SYNTH)/sagunto_tsc.v: $(ECO2)/design.json tools/synth.tcl $(ECO2)/constraints/sagunto_tsc.sdc \
  $(ECO2_TOP_LANE_ABSTRACT)/tsc_lane.lef
	$(call run-synthesis,sagunto_tsc,$(ECO2_SYNTH),$(ECO2_RTL),$(ECO2)/constraints/sagunto_tsc.sdc,tsc_lane,$(SRAM_LIBS) $(ECO2_TOP_LANE_ABSTRACT)/tsc_lane_slow.lib,$(SRAM_LEFS) $(ECO2_TOP_LANE_ABSTRACT)/tsc_lane.lef)

# the lane's ECO on release 1.1's routed lane, then fill, the final report
# and GDS, and the lane's abstract and timing views, a corner a run
eco2-layout-lane: $(ECO2_LANE_RESULTS)/6_final.gds

$(eval $(call stamp-rule,eco2-lane,eco/eco2/eco2_lane.tcl eco/eco2/eco2_common.tcl))
# $(1) the routed lane's results, $(2) the ECO's results, $(3) its reports,
# $(4) its logs
define eco2-lane-steps
	rm -rf $(2) $(3) $(4) && mkdir -p $(2)
	cp $(1)/5_route.odb $(2)/5_5_start.odb
	cp $(1)/5_route.sdc $(1)/1_2_yosys.v $(1)/1_2_yosys.sdc $(2)/
	$(call LANE_LAYOUT,$(ECO2_LANE_STAGE))
	cp $(2)/5_6_eco2.odb $(2)/5_route.odb
	$(call LANE_LAYOUT,do-finish)
	$(call LANE_LAYOUT,do-gds)
	cat $(3)/5_6_eco2.txt
endef

# $(1) the ECO's results, $(2) the abstract's folder
define eco2-lane-abstract
	mkdir -p $(2)
	$(foreach view,slow:SS typical:TT fast:FF,$(call run-layout-script,flow/scripts/write_abstract.tcl,$(2)/$(word 1,$(subst :, ,$(view))).log,RESULTS_DIR=$(1) ABSTRACT_DIR=$(2) VIEW=$(word 1,$(subst :, ,$(view))) LIB_FILES="$(call corner-libs,$(word 2,$(subst :, ,$(view))))");)
	cp $(1)/6_final.gds $(2)/tsc_lane.gds
endef

$(ECO2_LANE_RESULTS)/6_final.gds: private RUN := $(ECO2_RUN)
$(ECO2_LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.gds $(ECO2_LANE_SYNTH)/tsc_lane.v $(STAMPS)/eco2-lane.sha256
	$(call eco2-lane-steps,$(LANE_RESULTS),$(ECO2_LANE_RESULTS),$(ECO2_LANE_REPORTS),$(ECO2_LANE_LOGS))

eco2-abstract-lane: $(ECO2_LANE_ABSTRACT)/tsc_lane.lef

$(ECO2_LANE_ABSTRACT)/tsc_lane.lef: $(ECO2_LANE_RESULTS)/6_final.gds $(STAMPS)/lane-abstract.sha256
	$(call eco2-lane-abstract,$(ECO2_LANE_RESULTS),$(@D))

# the top's ECO on eco1's routed top, with the ECO'd lane, then fill, the
# final report and GDS. The script reads the change's constraints after the
# start's and writes both for the stages that follow.
eco2-layout: $(ECO2_RESULTS)/6_final.gds

$(eval $(call stamp-rule,eco2-top,eco/eco2/eco2_top.tcl eco/eco2/eco2_common.tcl $(ECO2_SDC)))
$(ECO2_RESULTS)/6_final.gds: private RUN := $(ECO2_RUN)
$(ECO2_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.gds $(ECO2_TOP_LANE_ABSTRACT)/tsc_lane.lef $(ECO2_SYNTH)/sagunto_tsc.v \
  $(STAMPS)/eco2-top.sha256
	rm -rf $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS) && mkdir -p $(ECO2_RESULTS)
	cp $(ECO1_RESULTS)/5_route.odb $(ECO2_RESULTS)/5_5_start.odb
	cp $(ECO1_RESULTS)/5_route.sdc $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_2_yosys.sdc $(ECO2_RESULTS)/
	$(call ECO2_TOP_LAYOUT,$(ECO2_TOP_STAGE))
	cp $(ECO2_RESULTS)/5_6_eco2.odb $(ECO2_RESULTS)/5_route.odb
	cp $(ECO2_RESULTS)/5_6_eco2.sdc $(ECO2_RESULTS)/5_route.sdc
	$(call ECO2_TOP_LAYOUT,do-finish)
	$(call ECO2_TOP_LAYOUT,do-gds)
	cat $(ECO2_REPORTS)/5_6_eco2.txt

# sign-off of both ECO'd levels from the project's root, the lane first,
# since the top's levels check reads the lane's run
eco2-signoff-lane: $(ECO2_LANE_RESULTS)/6_final.gds $(ECO2)/tsc_lane.json $(ECO2_LANE_SYNTH)/tsc_lane.v
	signoff run signoff/tsc_lane_eco2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

eco2-signoff: $(ECO2_RESULTS)/6_final.gds $(ECO2)/design.json
	signoff run signoff/sagunto_tsc_eco2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# project checks on both ECO'd levels, with the release recipes pointed at
# the eco2 layouts; the prerequisites name the eco2 files only, so no check
# can start a layout run
ECO2_FLAT := $(ECO2)/flat
ECO2_FLAT_SOURCE := $(ECO2)/flat_source
ECO2_SIGNOFF := $(CURDIR)/build/signoff
ECO2_CHECKS := eco2-scan-shift-lane eco2-scan-shift eco2-trunk-report eco2-flat-timing eco2-clock-report \
  eco2-reset-check eco2-check-floorplan eco2-slvt-check

eco2-checks:
	status=0; \
	for check in $(ECO2_CHECKS); do \
	  $(MAKE) $$check || { echo "project check $$check: FAIL"; status=1; }; \
	done; \
	exit $$status

eco2-scan-shift-lane: private LANE_RESULTS := $(ECO2_LANE_RESULTS)
eco2-scan-shift-lane: $(ECO2_LANE_RESULTS)/6_final.gds
	$(LANE_SCAN_SHIFT) --work $(ECO2)/scan_shift_lane
	$(LANE_SCAN_SHIFT) --work $(ECO2)/scan_shift_lane_broken --broken

eco2-scan-shift: private TOP_RESULTS := $(ECO2_RESULTS)
eco2-scan-shift: private LANE_RESULTS := $(ECO2_LANE_RESULTS)
eco2-scan-shift: $(ECO2_RESULTS)/6_final.gds
	$(TOP_SCAN_SHIFT) --work $(ECO2)/scan_shift
	$(TOP_SCAN_SHIFT) --work $(ECO2)/scan_shift_broken --broken

eco2-trunk-report: private TOP_RESULTS := $(ECO2_RESULTS)
eco2-trunk-report: private TOP_REPORTS := $(ECO2_REPORTS)
eco2-trunk-report: private LANE_ABSTRACT := $(ECO2_LANE_ABSTRACT)
eco2-trunk-report: $(ECO2_RESULTS)/6_final.gds
	$(call TRUNK_REPORT,slow,SS)
	$(call TRUNK_REPORT,fast,FF)
	cat $(ECO2_REPORTS)/trunk_slow.txt $(ECO2_REPORTS)/trunk_fast.txt
	grep -q "every target met" $(ECO2_REPORTS)/trunk_slow.txt
	grep -q "every target met" $(ECO2_REPORTS)/trunk_fast.txt

# the change's constraints after the top's, for the reference synthesis,
# flat timing and the views
$(ECO2)/sagunto_tsc.flat.sdc: constraints/sagunto_tsc.flat.sdc $(ECO2_SDC)
	mkdir -p $(@D)
	cat $^ > $@.part
	mv $@.part $@

$(ECO2)/constraints/sagunto_tsc.sdc: $(TOP_SDC) $(ECO2_SDC)
	mkdir -p $(@D)
	cat $^ > $@.part
	mv $@.part $@

$(ECO2)/constraints/tsc_lane.sdc: $(LANE_SDC)
	mkdir -p $(@D)
	cp $< $@

# flat timing reads both levels' sign-off outputs under the names of the
# levels, so the ECO'd levels' stand under them in a folder of links
ECO2_FLAT_MAKE = $(MAKE) FLAT=$(ECO2_FLAT) FLAT_SOURCE=$(ECO2_FLAT_SOURCE) \
  FLAT_FUNC_SDC=$(ECO2)/sagunto_tsc.flat.sdc LANE_ABSTRACT=$(ECO2_LANE_ABSTRACT)

$(ECO2_FLAT_SOURCE)/sagunto_tsc/layout/final.v: $(ECO2_SIGNOFF)/sagunto_tsc_eco2/layout/final.v \
  $(ECO2_SIGNOFF)/tsc_lane_eco2/layout/final.v
	rm -rf $(ECO2_FLAT_SOURCE) && mkdir -p $(ECO2_FLAT_SOURCE)
	ln -s $(ECO2_SIGNOFF)/tsc_lane_eco2 $(ECO2_FLAT_SOURCE)/tsc_lane
	ln -s $(ECO2_SIGNOFF)/sagunto_tsc_eco2 $(ECO2_FLAT_SOURCE)/sagunto_tsc

eco2-flat-timing: $(ECO2_FLAT_SOURCE)/sagunto_tsc/layout/final.v $(ECO2)/sagunto_tsc.flat.sdc
	$(ECO2_FLAT_MAKE) flat-timing

eco2-clock-report: $(ECO2_FLAT_SOURCE)/sagunto_tsc/layout/final.v $(ECO2)/sagunto_tsc.flat.sdc
	$(ECO2_FLAT_MAKE) clock-report TOP_REPORTS=$(ECO2_REPORTS)

eco2-reset-check: $(ECO2)/design.json
	$(MAKE) reset-check RTL="$(ECO2_RTL)" RESET_BUILD=$(ECO2)/reset4 RESET_TB=$(ECO2_SRC)/tests/reset/reset_tb.sv \
	  RESET_AXI_REGS=$(ECO2_SRC)/rtl/axi_regs.sv

# both levels are checked even when the first fails
eco2-check-floorplan: $(ECO2_LANE_RESULTS)/6_final.gds $(ECO2_RESULTS)/6_final.gds
	status=0; \
	$(PYTHON) scripts/check_floorplan.py --level tsc_lane --config flow/tsc_lane/config.mk \
	  --floorplan $(LANE_RESULTS)/2_floorplan.def --placed $(ECO2_LANE_RESULTS)/6_final.def \
	  --lef $(CELL_LEFS) --chains 4 --self-test || status=1; \
	$(PYTHON) scripts/check_floorplan.py --level sagunto_tsc --config flow/sagunto_tsc/config.mk \
	  --floorplan $(TOP_RESULTS)/2_floorplan.def --placed $(ECO2_RESULTS)/6_final.def \
	  --lef $(CELL_LEFS) $(SRAM_LEFS) $(ECO2_LANE_ABSTRACT)/tsc_lane.lef --chains 4 --self-test || status=1; \
	exit $$status

# slvt share of each level and of the whole design, with its four lanes
eco2-slvt-check: $(ECO2_RESULTS)/6_final.gds
	$(call slvt-count,--lef $(CELL_LEFS) --max-slvt $(SLVT_LIMIT) -- $(ECO2_LANE_RESULTS)/6_final.v,2)
	$(call slvt-count,--lef $(CELL_LEFS) $(SRAM_LEFS) $(ECO2_LANE_ABSTRACT)/tsc_lane.lef \
	  --max-slvt $(SLVT_LIMIT) --block 4 $(ECO2_LANE_RESULTS)/6_final.v -- $(ECO2_RESULTS)/6_final.v,3)

# hand-off views of both ECO'd levels, written from their sign-off
# parasitics and compared with their sign-off, as for release 1.2
.PHONY: views-eco2

views-eco2: $(ECO2)/constraints/tsc_lane.sdc $(ECO2)/constraints/sagunto_tsc.sdc
	$(MAKE) views-lane views-check-lane views-top views-check-top VIEWS_FUNC_SDC_DIR=$(ECO2)/constraints \
	  VIEWS_LANE=tsc_lane_eco2 VIEWS_LANE_RESULTS=$(ECO2_LANE_RESULTS) VIEWS_LANE_ABSTRACT=$(ECO2_LANE_ABSTRACT) \
	  VIEWS_LANE_SIGNOFF=$(ECO2_SIGNOFF)/tsc_lane_eco2 \
	  VIEWS_TOP=sagunto_tsc_eco2 VIEWS_TOP_RESULTS=$(ECO2_RESULTS) VIEWS_SIGNOFF=$(ECO2_SIGNOFF)/sagunto_tsc_eco2

# the routed top with the ECO's cells marked, whole and close up
.PHONY: eco2-picture

eco2-picture: $(ECO2_RESULTS)/6_final.gds
	$(call run-picture,flow/scripts/eco_picture.tcl,$(ECO2_REPORTS)/picture.log,DEF_FILE=$(ECO2_RESULTS)/6_final.def \
	  LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS) $(ECO2_LANE_ABSTRACT)/tsc_lane.lef" \
	  IMAGE=runs/sagunto_tsc_eco2.png ZOOM_IMAGE=runs/sagunto_tsc_eco2_cells.png IMAGE_WIDTH=1200 ECO_PREFIX=eco2_ \
	  ECO_REGISTERS= ECO_CELLS=7)
