{
  "top": "tsc_lane",
  "files": [
    "rtl/tsc_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_bus.sv",
    "rtl/adc_capture.sv",
    "rtl/cdc_fifo.sv",
    "rtl/lane_align.sv",
    "rtl/fir_stage.sv",
    "rtl/lane_io.sv",
    "rtl/tsc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "shadow_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "adc0_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "adc1_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tsc_tb",
    "files": [
      "rtl/clock_buffer.sv",
      "rtl/clock_gate.sv",
      "rtl/clock_mux.sv",
      "rtl/sram_256x32.sv",
      "rtl/sram_256x64.sv",
      "rtl/align_control.sv",
      "rtl/axi_regs.sv",
      "rtl/capture_buffer.sv",
      "rtl/clock_reset.sv",
      "rtl/coef_table.sv",
      "rtl/dac_passthrough.sv",
      "rtl/lane_exchange.sv",
      "rtl/output_stage.sv",
      "rtl/skew_estimator.sv",
      "rtl/sagunto_tsc.sv",
      "tb/tsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1",
      "+test=pulses +seed=2",
      "+test=tdd",
      "+test=coef",
      "+test=estimator",
      "+test=capture",
      "+test=axi",
      "+test=passthrough",
      "+test=fifo_start +seed=3",
      "+test=fifo_start +seed=4",
      "+test=fifo_bad +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tsc_lane/config.mk",
    "sdc": [
      "constraints/tsc_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Timing Mismatch Calibration for Multiple-Channel TI-ADC"
    ]
  }
}
