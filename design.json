{
  "top": "sagunto_tsc",
  "files": [
    "rtl/tsc_pkg.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_bus.sv",
    "rtl/adc_capture.sv",
    "rtl/cdc_fifo.sv",
    "rtl/lane_align.sv",
    "rtl/fir_stage.sv",
    "rtl/lane_io.sv",
    "rtl/tsc_lane.sv",
    "rtl/align_control.sv",
    "rtl/axi_regs.sv",
    "rtl/capture_buffer.sv",
    "rtl/clock_reset.sv",
    "rtl/coef_table.sv",
    "rtl/dac_passthrough.sv",
    "rtl/lane_exchange.sv",
    "rtl/output_stage.sv",
    "rtl/skew_estimator.sv",
    "rtl/sagunto_tsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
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
    },
    {
      "port": "adc2_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "adc3_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "adc4_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "adc5_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "adc6_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "adc7_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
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
    },
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tsc_tb",
    "files": [
      "tb/tsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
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
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "tsc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sagunto_tsc/config.mk",
    "sdc": [
      "constraints/sagunto_tsc.sdc"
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
