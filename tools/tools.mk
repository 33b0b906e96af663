# installed locations, for shells that do not set them
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

THREADS ?= 8
SYNTH_EFFORT ?= high
export TMPDIR := /tmp

SYNTHESIS_EXE := gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr
EQUIVALENCE_EXE := eqcheck
PICTURE_EXE := openroad

# synthesis
# $(1) top, $(2) output folder, $(3) sources, $(4) sdc,
# $(5) black boxes, $(6) macro liberty, $(7) macro lef
define run-synthesis
	mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SOURCES="$(3)" SYNTH_SDC=$(4) \
	SYNTH_BLACKBOXES="$(5)" SYNTH_MACRO_LIBS="$(6)" SYNTH_MACRO_LEFS="$(7)" \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTHESIS_EXE) --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042\|PROOF-001" $(2)/synth.log
endef

# layout (OpenROAD-flow-scripts)
# $(1) config, $(2) design name, $(3) work folder, $(4) make targets
# The netlist comes from our own synthesis, so the flow's synthesis outputs
# are marked up to date with -o.
define run-layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/$(1) WORK_HOME=$(3) FLOW_VARIANT=$(RUN) \
	  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) \
	  -o $(3)/results/asap7/$(2)/$(RUN)/1_2_yosys.v \
	  -o $(3)/results/asap7/$(2)/$(RUN)/1_2_yosys.sdc \
	  $(4)
endef

# a DEF beside every saved stage that lacks a newer one
# $(1) results folder
define write-defs
	for db in $(1)/*.odb; do \
	  def=$${db%.odb}.def; \
	  if [ ! -f $$def ] || [ $$db -nt $$def ]; then \
	    ODB_FILE=$$db DEF_FILE=$$def $(LAYOUT_EXE) -exit -no_init flow/scripts/write_def.tcl \
	      > $${db%.odb}.def.log 2>&1 || { tail $${db%.odb}.def.log; exit 1; }; \
	  fi; \
	done
endef

# a script in the layout tool, on one saved stage
# $(1) script, $(2) log, then environment words
define run-layout-script
	$(3) $(LAYOUT_EXE) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

# equivalence
# The checker refuses linked paths and inputs in its working folder, so it
# runs in the real folder with its inputs one level below.
# $(1) folder, $(2) top, $(3) golden, $(4) netlist, $(5) stages, $(6) clocks,
# $(7) liberty files, $(8) outputs left out on both sides (the scan outputs,
# which the layout stitches and the RTL ties low)
define run-equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(3) $(1)/in/reference.v
	cp $(3).boxes $(1)/in/reference.v.boxes
	cp $(4) $(1)/in/netlist.v
	$(if $(8),$(PYTHON) scripts/drop_ports.py --ports "$(8)" $(1)/in/reference.v $(1)/in/netlist.v)
	cp -r $(5) $(1)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(foreach lib,$(7),'$(lib)',)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(foreach clock,$(6),'$(clock)',)]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "ignored_cells: ['TAPCELL_ASAP7_75t_R']" \
	  "supply_pins: {VDD: 1, VSS: 0}" \
	  "budget_wall_s: 1800" \
	  "report_json: 'report.json'" \
	  | sed "s/,]/]/" > $(1)/job.yaml
	cd $(1) && $(EQUIVALENCE_EXE) --config job.yaml > equivalence.log 2>&1; \
	  status=$$?; tail -5 equivalence.log; exit $$status
endef

# pictures (the layout tool draws none)
# Labels, highlights and rulers are refused in batch mode, so the picture is
# drawn by the GUI, which needs no display with the offscreen platform.
# $(1) script, $(2) log, then environment words
define run-picture
	mkdir -p $(dir $(2))
	$(3) QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -gui -no_init -exit -threads $(THREADS) $(1) > $(2) 2>&1 \
	  || { tail -20 $(2); exit 1; }
endef

# simulation
# four-state, so every register starts unknown; $error ends the run with exit 1
# $(1) top, $(2) sources, $(3) plusargs, $(4) log
SIMULATION_EXE := poppy
SIMULATION_TIMEOUT ?= 600

define run-simulation
timeout $(SIMULATION_TIMEOUT) $(SIMULATION_EXE) sim --top $(1) --timescale 1ns/1ps --seed 1 --threads 1 $(2) $(3) > $(4) 2>&1
endef

# scan shift: scripts/scan_shift.py fills in {top}, {files} and {seed}. The
# cell models carry no time unit, so they take the testbench's.
SCAN_SIMULATION = timeout $(SIMULATION_TIMEOUT) $(SIMULATION_EXE) sim --top {top} -f {files} \
  --timescale 1ps/1ps --seed {seed} --threads $(THREADS)
