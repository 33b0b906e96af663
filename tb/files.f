rtl/tsc_pkg.sv
rtl/clock_buffer.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/sram_256x32.sv
rtl/sram_256x64.sv
rtl/sync_2ff.sv
rtl/sync_bus.sv
rtl/adc_capture.sv
rtl/cdc_fifo.sv
rtl/lane_align.sv
rtl/fir_stage.sv
rtl/lane_io.sv
rtl/tsc_lane.sv
rtl/align_control.sv
rtl/axi_regs.sv
rtl/capture_buffer.sv
rtl/clock_reset.sv
rtl/coef_table.sv
rtl/dac_passthrough.sv
rtl/lane_exchange.sv
rtl/output_stage.sv
rtl/skew_estimator.sv
rtl/sagunto_tsc.sv
tb/models/kit_cells.v
tb/models/fakeram_256x64.v
tb/models/fakeram7_256x32.v
tb/tsc_tb.sv
