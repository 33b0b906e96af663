# eco1: the coefficient swap held to the gap between receive slots, as an
# ECO on release 1.1's routed top. The patch holds the RTL and test change
# and is applied to a copy of the tree. The ECO script runs on the top's
# routed database after the clock trim, and the flow's fill, final report
# and GDS follow in a layout variant of its own.
ECO1 := $(CURDIR)/build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCH := eco/eco1/eco1.patch
ECO1_COPIED := rtl tb model tests design.json
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(RTL))
ECO1_SYNTH := $(ECO1)/synth
ECO1_RESULTS := $(TOP)/results/asap7/sagunto_tsc/eco1
ECO1_REPORTS := $(TOP)/reports/asap7/sagunto_tsc/eco1
ECO1_LOGS := $(TOP)/logs/asap7/sagunto_tsc/eco1

.PHONY: eco1 eco1-src eco1-synth eco1-layout eco1-signoff eco1-checks eco1-picture
.PHONY: eco1-scan-shift eco1-trunk-report eco1-flat-timing eco1-clock-report eco1-reset-check
.PHONY: eco1-check-floorplan eco1-slvt-check eco1-swap-paths eco1-wires

eco1: eco1-layout

# patched copy, and a design file whose inputs point into it
eco1-src: $(ECO1)/design.json

$(eval $(call stamp-rule,eco1-src,$(ECO1_PATCH) scripts/eco_design.py $(shell git ls-files $(ECO1_COPIED) 2>/dev/null)))
$(ECO1)/design.json: $(STAMPS)/eco1-src.sha256
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $(ECO1_PATCH)
	$(PYTHON) scripts/eco_design.py --design $(ECO1_SRC)/design.json --copy $(patsubst $(CURDIR)/%,%,$(ECO1_SRC)) -o $@

# the patched RTL synthesized again, the reference for equivalence
eco1-synth: $(ECO1_SYNTH)/sagunto_tsc.v

$(ECO1_SYNTH)/sagunto_tsc.v: $(ECO1)/design.json tools/synth.tcl $(TOP_SDC) $(LANE_ABSTRACT)/tsc_lane.lef
	$(call run-synthesis,sagunto_tsc,$(ECO1_SYNTH),$(ECO1_RTL),$(TOP_SDC),tsc_lane,$(SRAM_LIBS) $(LANE_ABSTRACT)/tsc_lane_slow.lib,$(SRAM_LEFS) $(LANE_ABSTRACT)/tsc_lane.lef)

# the ECO on release 1.1's routed top, then fill, the final report and GDS
eco1-layout: $(ECO1_RESULTS)/6_final.gds

$(eval $(call stamp-rule,eco1-layout,eco/eco1/eco1.tcl))
$(ECO1_RESULTS)/6_final.gds: private RUN := eco1
$(ECO1_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.gds $(ECO1_SYNTH)/sagunto_tsc.v $(STAMPS)/eco1-layout.sha256
	rm -rf $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS) && mkdir -p $(ECO1_RESULTS)
	cp $(TOP_RESULTS)/5_route.odb $(ECO1_RESULTS)/5_5_start.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(ECO1_RESULTS)/
	$(call TOP_LAYOUT,run RUN_SCRIPT=$(CURDIR)/eco/eco1/eco1.tcl RUN_LOG_NAME_STEM=5_6_eco1)
	cp $(ECO1_RESULTS)/5_6_eco1.odb $(ECO1_RESULTS)/5_route.odb
	$(call TOP_LAYOUT,do-finish)
	$(call TOP_LAYOUT,do-gds)
	cat $(ECO1_REPORTS)/5_6_eco1.txt

# project checks on the ECO'd top, with the release top's recipes pointed at
# the eco1 layout; the prerequisites name the eco1 files only, so no check
# can start a layout run
ECO1_FLAT := $(ECO1)/flat
ECO1_FLAT_SOURCE := $(ECO1)/flat_source
ECO1_SIGNOFF := $(CURDIR)/build/signoff/sagunto_tsc_eco1
ECO1_CHECKS := eco1-wires eco1-scan-shift eco1-trunk-report eco1-flat-timing eco1-clock-report eco1-swap-paths \
  eco1-reset-check eco1-check-floorplan eco1-slvt-check

eco1-checks:
	status=0; \
	for check in $(ECO1_CHECKS); do \
	  $(MAKE) $$check || { echo "project check $$check: FAIL"; status=1; }; \
	done; \
	exit $$status

eco1-scan-shift: private TOP_RESULTS := $(ECO1_RESULTS)
eco1-scan-shift: $(ECO1_RESULTS)/6_final.gds
	$(TOP_SCAN_SHIFT) --work $(ECO1)/scan_shift
	$(TOP_SCAN_SHIFT) --work $(ECO1)/scan_shift_broken --broken

eco1-trunk-report: private TOP_RESULTS := $(ECO1_RESULTS)
eco1-trunk-report: private TOP_REPORTS := $(ECO1_REPORTS)
eco1-trunk-report: $(ECO1_RESULTS)/6_final.gds
	$(call TRUNK_REPORT,slow,SS)
	$(call TRUNK_REPORT,fast,FF)
	cat $(ECO1_REPORTS)/trunk_slow.txt $(ECO1_REPORTS)/trunk_fast.txt
	grep -q "every target met" $(ECO1_REPORTS)/trunk_slow.txt
	grep -q "every target met" $(ECO1_REPORTS)/trunk_fast.txt

# flat timing reads both levels' sign-off outputs under the names of the
# levels, so the ECO'd top's stand under sagunto_tsc in a folder of links
$(ECO1_FLAT_SOURCE)/sagunto_tsc/layout/final.v: $(ECO1_SIGNOFF)/layout/final.v
	rm -rf $(ECO1_FLAT_SOURCE) && mkdir -p $(ECO1_FLAT_SOURCE)
	ln -s $(CURDIR)/build/signoff/tsc_lane $(ECO1_FLAT_SOURCE)/tsc_lane
	ln -s $(ECO1_SIGNOFF) $(ECO1_FLAT_SOURCE)/sagunto_tsc

eco1-flat-timing: $(ECO1_FLAT_SOURCE)/sagunto_tsc/layout/final.v
	$(MAKE) flat-timing FLAT=$(ECO1_FLAT) FLAT_SOURCE=$(ECO1_FLAT_SOURCE)

eco1-clock-report: $(ECO1_FLAT_SOURCE)/sagunto_tsc/layout/final.v
	$(MAKE) clock-report FLAT=$(ECO1_FLAT) FLAT_SOURCE=$(ECO1_FLAT_SOURCE) TOP_REPORTS=$(ECO1_REPORTS)

# the swap strobe's paths into each lane, release 1.1 against eco1
eco1-swap-paths: $(ECO1_FLAT_SOURCE)/sagunto_tsc/layout/final.v
	$(PYTHON) scripts/swap_paths.py --self-test --before $(FLAT) --after $(ECO1_FLAT) \
	  --output $(ECO1_REPORTS)/swap_paths.txt

eco1-reset-check: $(ECO1)/design.json
	$(MAKE) reset-check RTL="$(ECO1_RTL)" RESET_BUILD=$(ECO1)/reset4 RESET_TB=$(ECO1_SRC)/tests/reset/reset_tb.sv \
	  RESET_AXI_REGS=$(ECO1_SRC)/rtl/axi_regs.sv

eco1-check-floorplan: $(ECO1_RESULTS)/6_final.gds
	$(PYTHON) scripts/check_floorplan.py --level sagunto_tsc --config flow/sagunto_tsc/config.mk \
	  --floorplan $(TOP_RESULTS)/2_floorplan.def --placed $(ECO1_RESULTS)/6_final.def \
	  --lef $(CELL_LEFS) $(SRAM_LEFS) $(LANE_ABSTRACT)/tsc_lane.lef --chains 4 --self-test

eco1-slvt-check: $(ECO1_RESULTS)/6_final.gds
	$(call slvt-count,--lef $(CELL_LEFS) $(SRAM_LEFS) $(LANE_ABSTRACT)/tsc_lane.lef \
	  --max-slvt $(SLVT_LIMIT) -- $(ECO1_RESULTS)/6_final.v,2)

# sign-off of the ECO'd top, from the project's root
eco1-signoff: $(ECO1_RESULTS)/6_final.gds
	signoff run signoff/sagunto_tsc_eco1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# the layers of every net that the ECO routed again
eco1-wires: $(ECO1_RESULTS)/6_final.gds
	$(PYTHON) scripts/eco_wires.py --self-test --final $(ECO1_RESULTS)/6_final.def \
	  --start $(TOP_RESULTS)/6_final.def --record $(ECO1_REPORTS)/5_6_eco1.txt \
	  --output $(ECO1_REPORTS)/eco1_wires.txt

# the routed top with the ECO's cells marked, whole and close up
eco1-picture: $(ECO1_RESULTS)/6_final.gds
	$(call run-picture,flow/scripts/eco_picture.tcl,$(ECO1_REPORTS)/picture.log,DEF_FILE=$(ECO1_RESULTS)/6_final.def \
	  LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS) $(LANE_ABSTRACT)/tsc_lane.lef" \
	  IMAGE=runs/sagunto_tsc_eco1.png ZOOM_IMAGE=runs/sagunto_tsc_eco1_cells.png IMAGE_WIDTH=1200 ECO_PREFIX=eco1_ \
	  ECO_REGISTERS='u_axi.swap_in_gap$$_SDFFE_PP0P_ u_coef_table.swap_gap_bound$$_DFFE_PP_' ECO_CELLS=77)

# hand-off views of the ECO'd top, written from its sign-off's parasitics and
# compared with its sign-off, as for release 1.1's top
.PHONY: views-eco1
views-eco1: $(ECO1_RESULTS)/6_final.gds
	$(MAKE) views-top views-check-top VIEWS_TOP=sagunto_tsc_eco1 VIEWS_TOP_RESULTS=$(ECO1_RESULTS) \
	  VIEWS_SIGNOFF=$(ECO1_SIGNOFF)
