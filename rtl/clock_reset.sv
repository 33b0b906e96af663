module clock_reset (
  input  logic       core_clk,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] adc_clk,
  input  logic       tx_clk,
  input  logic       core_rst_n,
  input  logic       adc_rst_n,
  input  logic       s_axi_aresetn,
  input  logic       tx_rst_n,
  input  logic       rx_enable,
  input  logic       estimator_request,
  input  logic       capture_request,
  input  logic [3:0] coef_write,
  output logic       core_clock,
  output logic       rx_clock,
  output logic       estimator_clock,
  output logic       capture_clock,
  output logic [3:0] shadow_clock,
  output logic       cfg_clock,
  output logic [7:0] adc_clock,
  output logic       tx_clock,
  output logic       lane_rst_n,
  output logic       unit_rst_n,
  output logic       adc_core_rst_n,
  output logic       cfg_rst_n,
  output logic       passthrough_rst_n
);

  localparam int DRAIN_CYCLES = 16;

  // core root
  logic root_clock;

  clock_mux u_mux_core (
    .clk_func   (core_clk),
    .clk_test   (scan_clk),
    .select_test(test_mode),
    .clk_out    (root_clock)
  );

  // core reset synchronizer and stretch
  logic       core_synced_n;
  logic [1:0] stretch_count;
  logic       reset_stretched;

  sync_2ff u_sync_core (
    .clk     (root_clock),
    .rst_n   (1'b1),
    .data_in (core_rst_n),
    .data_out(core_synced_n)
  );

  always_ff @(posedge root_clock) begin
    if (!core_synced_n) begin
      stretch_count <= 2'd3;
    end else if (stretch_count != 2'd0) begin
      stretch_count <= stretch_count - 2'd1;
    end
  end

  always_ff @(posedge root_clock) begin
    reset_stretched <= !core_synced_n || (stretch_count != 2'd0);
  end

  // configuration clock
  logic cfg_divider;

  always_ff @(posedge root_clock) begin
    if (reset_stretched) begin
      cfg_divider <= 1'b0;
    end else begin
      cfg_divider <= !cfg_divider;
    end
  end

  clock_mux u_mux_cfg (
    .clk_func   (cfg_divider),
    .clk_test   (scan_clk),
    .select_test(test_mode),
    .clk_out    (cfg_clock)
  );

  // configuration reset
  // the core reset does not clear cfg_rst_n. it holds the register file until four
  // cfg_clk edges have passed with the divider running, so a configuration reset
  // released together with the core reset still acts.
  logic       axi_synced_n;
  logic       cfg_edge;
  logic [1:0] cfg_edge_count;

  sync_2ff u_sync_axi (
    .clk     (root_clock),
    .rst_n   (1'b1),
    .data_in (s_axi_aresetn),
    .data_out(axi_synced_n)
  );

  assign cfg_edge = !reset_stretched && !cfg_divider;

  always_ff @(posedge root_clock) begin
    if (!axi_synced_n || reset_stretched) begin
      cfg_edge_count <= 2'd0;
    end else if (!cfg_rst_n && cfg_edge) begin
      cfg_edge_count <= cfg_edge_count + 2'd1;
    end
  end

  always_ff @(posedge root_clock) begin
    if (!axi_synced_n) begin
      cfg_rst_n <= 1'b0;
    end else if (cfg_edge && cfg_edge_count == 2'd3) begin
      cfg_rst_n <= 1'b1;
    end
  end

  // ungated trunk
  clock_buffer u_buffer_ungated (
    .clk_in (root_clock),
    .clk_out(core_clock)
  );

  // reset pipeline
  // lane_rst_n feeds the lanes, whose input register makes the second stage, so
  // the lanes and the top's units leave reset on the same edge.
  always_ff @(posedge core_clock) begin
    lane_rst_n <= !reset_stretched;
    unit_rst_n <= lane_rst_n;
  end

  // adc reset as seen by the read side
  sync_2ff u_sync_adc (
    .clk     (core_clock),
    .rst_n   (1'b1),
    .data_in (adc_rst_n),
    .data_out(adc_core_rst_n)
  );

  // gate enables
  // each enable register takes its unit's demand for the next edge, or the reset at
  // the lane port, so the gated registers see every cycle of their own reset.
  logic [3:0] drain_count;
  logic       root_enable;
  logic       estimator_enable;
  logic       capture_enable;
  logic [3:0] shadow_enable;

  always_ff @(posedge core_clock) begin
    if (!unit_rst_n) begin
      drain_count <= '0;
    end else if (rx_enable) begin
      drain_count <= 4'(DRAIN_CYCLES - 1);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 4'd1;
    end
  end

  always_ff @(posedge core_clock) begin
    root_enable <= rx_enable || (drain_count != '0) || !lane_rst_n;
    estimator_enable <= estimator_request || !lane_rst_n || !cfg_rst_n;
    capture_enable <= capture_request || !lane_rst_n || !cfg_rst_n;
    shadow_enable <= coef_write | {4{!lane_rst_n}};
  end

  // gate hub
  clock_gate u_gate_root (
    .clk_in     (root_clock),
    .enable     (root_enable),
    .test_enable(scan_en),
    .clk_out    (rx_clock)
  );

  clock_gate u_gate_estimator (
    .clk_in     (root_clock),
    .enable     (estimator_enable),
    .test_enable(scan_en),
    .clk_out    (estimator_clock)
  );

  clock_gate u_gate_capture (
    .clk_in     (root_clock),
    .enable     (capture_enable),
    .test_enable(scan_en),
    .clk_out    (capture_clock)
  );

  clock_gate u_gate_shadow0 (
    .clk_in     (root_clock),
    .enable     (shadow_enable[0]),
    .test_enable(scan_en),
    .clk_out    (shadow_clock[0])
  );

  clock_gate u_gate_shadow1 (
    .clk_in     (root_clock),
    .enable     (shadow_enable[1]),
    .test_enable(scan_en),
    .clk_out    (shadow_clock[1])
  );

  clock_gate u_gate_shadow2 (
    .clk_in     (root_clock),
    .enable     (shadow_enable[2]),
    .test_enable(scan_en),
    .clk_out    (shadow_clock[2])
  );

  clock_gate u_gate_shadow3 (
    .clk_in     (root_clock),
    .enable     (shadow_enable[3]),
    .test_enable(scan_en),
    .clk_out    (shadow_clock[3])
  );

  // converter clocks
  // in test mode the adc muxes pass the core clock, so each lane's adc pins take
  // the scan clock from that lane's core branch. straight from the scan pin the
  // adc registers were clocked up to 330 ps ahead of the core registers, and
  // shift missed hold from each fifo's storage into its read side.
  clock_mux u_mux_adc0 (
    .clk_func   (adc_clk[0]),
    .clk_test   (core_clock),
    .select_test(test_mode),
    .clk_out    (adc_clock[0])
  );

  clock_mux u_mux_adc1 (
    .clk_func   (adc_clk[1]),
    .clk_test   (core_clock),
    .select_test(test_mode),
    .clk_out    (adc_clock[1])
  );

  clock_mux u_mux_adc2 (
    .clk_func   (adc_clk[2]),
    .clk_test   (core_clock),
    .select_test(test_mode),
    .clk_out    (adc_clock[2])
  );

  clock_mux u_mux_adc3 (
    .clk_func   (adc_clk[3]),
    .clk_test   (core_clock),
    .select_test(test_mode),
    .clk_out    (adc_clock[3])
  );

  clock_mux u_mux_adc4 (
    .clk_func   (adc_clk[4]),
    .clk_test   (core_clock),
    .select_test(test_mode),
    .clk_out    (adc_clock[4])
  );

  clock_mux u_mux_adc5 (
    .clk_func   (adc_clk[5]),
    .clk_test   (core_clock),
    .select_test(test_mode),
    .clk_out    (adc_clock[5])
  );

  clock_mux u_mux_adc6 (
    .clk_func   (adc_clk[6]),
    .clk_test   (core_clock),
    .select_test(test_mode),
    .clk_out    (adc_clock[6])
  );

  clock_mux u_mux_adc7 (
    .clk_func   (adc_clk[7]),
    .clk_test   (core_clock),
    .select_test(test_mode),
    .clk_out    (adc_clock[7])
  );

  // transmit clock and reset
  logic       tx_synced_n;
  logic [1:0] tx_stretch_count;

  clock_mux u_mux_tx (
    .clk_func   (tx_clk),
    .clk_test   (scan_clk),
    .select_test(test_mode),
    .clk_out    (tx_clock)
  );

  sync_2ff u_sync_tx (
    .clk     (tx_clock),
    .rst_n   (1'b1),
    .data_in (tx_rst_n),
    .data_out(tx_synced_n)
  );

  always_ff @(posedge tx_clock) begin
    if (!tx_synced_n) begin
      tx_stretch_count <= 2'd3;
    end else if (tx_stretch_count != 2'd0) begin
      tx_stretch_count <= tx_stretch_count - 2'd1;
    end
  end

  always_ff @(posedge tx_clock) begin
    passthrough_rst_n <= tx_synced_n && (tx_stretch_count == 2'd0);
  end

endmodule
