module sagunto_tsc
  import tsc_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         adc0_clk,
  input  logic         adc1_clk,
  input  logic         adc2_clk,
  input  logic         adc3_clk,
  input  logic         adc4_clk,
  input  logic         adc5_clk,
  input  logic         adc6_clk,
  input  logic         adc7_clk,
  input  logic         adc_rst_n,
  input  logic         s_axi_aresetn,
  output logic         cfg_clk_out,
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  // the top's own chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,
  input  logic [11:0]  adc0_data,
  input  logic         adc0_valid,
  input  logic [11:0]  adc1_data,
  input  logic         adc1_valid,
  input  logic [11:0]  adc2_data,
  input  logic         adc2_valid,
  input  logic [11:0]  adc3_data,
  input  logic         adc3_valid,
  input  logic [11:0]  adc4_data,
  input  logic         adc4_valid,
  input  logic [11:0]  adc5_data,
  input  logic         adc5_valid,
  input  logic [11:0]  adc6_data,
  input  logic         adc6_valid,
  input  logic [11:0]  adc7_data,
  input  logic         adc7_valid,
  output logic [95:0]  dout_data,
  output logic         dout_valid,
  input  logic         tdd_rx_en,
  input  logic [255:0] dac_in,
  output logic [255:0] dac_out,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready
);

  // clocks and resets
  logic       core_clock;
  logic       rx_clock;
  logic       estimator_clock;
  logic       capture_clock;
  logic [3:0] shadow_clock;
  logic       cfg_clock;
  logic [7:0] adc_clock;
  logic       tx_clock;
  logic       lane_rst_n;
  logic       unit_rst_n;
  logic       adc_core_rst_n;
  logic       cfg_rst_n;
  logic       passthrough_rst_n;
  logic       estimator_request;
  logic       capture_request;

  // lane ports
  logic [3:0][2*POINTER_BITS-1:0] wr_pointer;
  logic [3:0][1:0]                writer_running;
  logic [3:0][1:0]                fifo_overflow;
  logic [3:0][1:0]                fifo_underflow;
  logic [3:0][1:0]                valid_early;
  logic [3:0]                     status_clear;
  logic [3:0][23:0]               s1_data;
  logic [3:0][23:0]               s1_peer;
  logic [3:0][23:0]               s2_data;
  logic [3:0][71:0]               s2_peers;
  logic [3:0][23:0]               s3_data;
  logic [3:0]                     s3_valid;
  logic [3:0][23:0]               raw_data;

  // read side
  logic                    rx_enable;
  logic                    read_load;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    started;
  logic                    frame_valid;

  // coefficients
  logic [SET_BITS-1:0] coef_data;
  logic [1:0]          coef_select;
  logic [3:0]          coef_write;
  logic                coef_swap;

  // configuration
  logic [7:0]       coef_index;
  logic [95:0]      coef_word;
  logic             table_write_toggle;
  logic             table_write_ack;
  logic             table_read_toggle;
  logic             table_read_ack;
  logic [31:0]      table_read_data;
  logic             load_toggle;
  logic [7:0]       load_base;
  logic             swap_toggle;
  logic [1:0]       window_lane;
  logic [7:0]       window_word;
  logic [1:0]       window_slice;
  logic             capture_toggle;
  logic             capture_read_toggle;
  logic             capture_read_ack;
  logic [31:0]      capture_read_data;
  logic [4:0]       estimate_length;
  logic             estimate_source;
  logic             estimate_toggle;
  logic [7:0][39:0] accumulator;
  logic             clear_toggle;
  logic [16:0]      clear_mask;

  // status
  logic [31:0] status;
  logic [7:0]  overflow;
  logic [7:0]  underflow;
  logic        align_error;
  logic        load_busy;
  logic        swap_pending;
  logic        capture_busy;
  logic        capture_done;
  logic        estimator_busy;
  logic        estimator_done;

  clock_reset u_clock_reset (
    .core_clk         (core_clk),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .adc_clk          ({adc7_clk, adc6_clk, adc5_clk, adc4_clk, adc3_clk, adc2_clk, adc1_clk, adc0_clk}),
    .tx_clk           (tx_clk),
    .core_rst_n       (core_rst_n),
    .adc_rst_n        (adc_rst_n),
    .s_axi_aresetn    (s_axi_aresetn),
    .tx_rst_n         (tx_rst_n),
    .rx_enable        (rx_enable),
    .estimator_request(estimator_request),
    .capture_request  (capture_request),
    .coef_write       (coef_write),
    .core_clock       (core_clock),
    .rx_clock         (rx_clock),
    .estimator_clock  (estimator_clock),
    .capture_clock    (capture_clock),
    .shadow_clock     (shadow_clock),
    .cfg_clock        (cfg_clock),
    .adc_clock        (adc_clock),
    .tx_clock         (tx_clock),
    .lane_rst_n       (lane_rst_n),
    .unit_rst_n       (unit_rst_n),
    .adc_core_rst_n   (adc_core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .passthrough_rst_n(passthrough_rst_n)
  );

  assign cfg_clk_out = cfg_clock;

  // lanes
  tsc_lane u_lane0 (
    .core_clk      (core_clock),
    .rx_clk        (rx_clock),
    .shadow_clk    (shadow_clock[0]),
    .adc0_clk      (adc_clock[0]),
    .adc1_clk      (adc_clock[4]),
    .adc0_data     (adc0_data),
    .adc1_data     (adc4_data),
    .adc0_valid    (adc0_valid),
    .adc1_valid    (adc4_valid),
    .adc_rst_n     (adc_rst_n),
    .core_rst_n    (lane_rst_n),
    .lane_index    (2'd0),
    .rx_enable     (rx_enable),
    .read_load     (read_load),
    .read_pointer  (read_pointer),
    .wr_pointer    (wr_pointer[0]),
    .writer_running(writer_running[0]),
    .fifo_overflow (fifo_overflow[0]),
    .fifo_underflow(fifo_underflow[0]),
    .valid_early   (valid_early[0]),
    .status_clear  (status_clear[0]),
    .coef_write    (coef_write[0]),
    .coef_select   (coef_select),
    .coef_data     (coef_data),
    .coef_swap     (coef_swap),
    .s1_data       (s1_data[0]),
    .s1_peer       (s1_peer[0]),
    .s2_data       (s2_data[0]),
    .s2_peers      (s2_peers[0]),
    .s3_data       (s3_data[0]),
    .s3_valid      (s3_valid[0]),
    .raw_data      (raw_data[0]),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .scan_en       (scan_en)
  );

  tsc_lane u_lane1 (
    .core_clk      (core_clock),
    .rx_clk        (rx_clock),
    .shadow_clk    (shadow_clock[1]),
    .adc0_clk      (adc_clock[1]),
    .adc1_clk      (adc_clock[5]),
    .adc0_data     (adc1_data),
    .adc1_data     (adc5_data),
    .adc0_valid    (adc1_valid),
    .adc1_valid    (adc5_valid),
    .adc_rst_n     (adc_rst_n),
    .core_rst_n    (lane_rst_n),
    .lane_index    (2'd1),
    .rx_enable     (rx_enable),
    .read_load     (read_load),
    .read_pointer  (read_pointer),
    .wr_pointer    (wr_pointer[1]),
    .writer_running(writer_running[1]),
    .fifo_overflow (fifo_overflow[1]),
    .fifo_underflow(fifo_underflow[1]),
    .valid_early   (valid_early[1]),
    .status_clear  (status_clear[1]),
    .coef_write    (coef_write[1]),
    .coef_select   (coef_select),
    .coef_data     (coef_data),
    .coef_swap     (coef_swap),
    .s1_data       (s1_data[1]),
    .s1_peer       (s1_peer[1]),
    .s2_data       (s2_data[1]),
    .s2_peers      (s2_peers[1]),
    .s3_data       (s3_data[1]),
    .s3_valid      (s3_valid[1]),
    .raw_data      (raw_data[1]),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .scan_en       (scan_en)
  );

  tsc_lane u_lane2 (
    .core_clk      (core_clock),
    .rx_clk        (rx_clock),
    .shadow_clk    (shadow_clock[2]),
    .adc0_clk      (adc_clock[2]),
    .adc1_clk      (adc_clock[6]),
    .adc0_data     (adc2_data),
    .adc1_data     (adc6_data),
    .adc0_valid    (adc2_valid),
    .adc1_valid    (adc6_valid),
    .adc_rst_n     (adc_rst_n),
    .core_rst_n    (lane_rst_n),
    .lane_index    (2'd2),
    .rx_enable     (rx_enable),
    .read_load     (read_load),
    .read_pointer  (read_pointer),
    .wr_pointer    (wr_pointer[2]),
    .writer_running(writer_running[2]),
    .fifo_overflow (fifo_overflow[2]),
    .fifo_underflow(fifo_underflow[2]),
    .valid_early   (valid_early[2]),
    .status_clear  (status_clear[2]),
    .coef_write    (coef_write[2]),
    .coef_select   (coef_select),
    .coef_data     (coef_data),
    .coef_swap     (coef_swap),
    .s1_data       (s1_data[2]),
    .s1_peer       (s1_peer[2]),
    .s2_data       (s2_data[2]),
    .s2_peers      (s2_peers[2]),
    .s3_data       (s3_data[2]),
    .s3_valid      (s3_valid[2]),
    .raw_data      (raw_data[2]),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .scan_en       (scan_en)
  );

  tsc_lane u_lane3 (
    .core_clk      (core_clock),
    .rx_clk        (rx_clock),
    .shadow_clk    (shadow_clock[3]),
    .adc0_clk      (adc_clock[3]),
    .adc1_clk      (adc_clock[7]),
    .adc0_data     (adc3_data),
    .adc1_data     (adc7_data),
    .adc0_valid    (adc3_valid),
    .adc1_valid    (adc7_valid),
    .adc_rst_n     (adc_rst_n),
    .core_rst_n    (lane_rst_n),
    .lane_index    (2'd3),
    .rx_enable     (rx_enable),
    .read_load     (read_load),
    .read_pointer  (read_pointer),
    .wr_pointer    (wr_pointer[3]),
    .writer_running(writer_running[3]),
    .fifo_overflow (fifo_overflow[3]),
    .fifo_underflow(fifo_underflow[3]),
    .valid_early   (valid_early[3]),
    .status_clear  (status_clear[3]),
    .coef_write    (coef_write[3]),
    .coef_select   (coef_select),
    .coef_data     (coef_data),
    .coef_swap     (coef_swap),
    .s1_data       (s1_data[3]),
    .s1_peer       (s1_peer[3]),
    .s2_data       (s2_data[3]),
    .s2_peers      (s2_peers[3]),
    .s3_data       (s3_data[3]),
    .s3_valid      (s3_valid[3]),
    .raw_data      (raw_data[3]),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .scan_en       (scan_en)
  );

  assign scan_out[19:16] = 4'b0000;

  lane_exchange u_exchange (
    .s1_data (s1_data),
    .s2_data (s2_data),
    .s1_peer (s1_peer),
    .s2_peers(s2_peers)
  );

  // read side and receive enable
  align_control u_align (
    .clk           (core_clock),
    .rst_n         (unit_rst_n),
    .adc_rst_n     (adc_core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .tdd_rx_en     (tdd_rx_en),
    .rx_enable     (rx_enable),
    .wr_pointer    (wr_pointer),
    .writer_running(writer_running),
    .fifo_overflow (fifo_overflow),
    .fifo_underflow(fifo_underflow),
    .status_clear  (status_clear),
    .read_load     (read_load),
    .read_pointer  (read_pointer),
    .started       (started),
    .clear_toggle  (clear_toggle),
    .clear_mask    (clear_mask),
    .overflow      (overflow),
    .underflow     (underflow),
    .align_error   (align_error)
  );

  // output
  assign frame_valid = (&s3_valid) && started;

  output_stage u_output (
    .clk        (core_clock),
    .rst_n      (unit_rst_n),
    .s3_data    (s3_data),
    .frame_valid(frame_valid),
    .dout_data  (dout_data),
    .dout_valid (dout_valid)
  );

  // coefficient table and load engine
  coef_table u_coef_table (
    .clk               (core_clock),
    .rst_n             (unit_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .table_write_toggle(table_write_toggle),
    .table_write_ack   (table_write_ack),
    .coef_index        (coef_index),
    .coef_word         (coef_word),
    .table_read_toggle (table_read_toggle),
    .table_read_ack    (table_read_ack),
    .window_word       (window_word),
    .window_slice      (window_slice),
    .table_read_data   (table_read_data),
    .load_toggle       (load_toggle),
    .load_base         (load_base),
    .swap_toggle       (swap_toggle),
    .coef_data         (coef_data),
    .coef_select       (coef_select),
    .coef_write        (coef_write),
    .coef_swap         (coef_swap),
    .load_busy         (load_busy),
    .swap_pending      (swap_pending)
  );

  // capture and estimator
  capture_buffer u_capture (
    .clk                (capture_clock),
    .rst_n              (unit_rst_n),
    .cfg_rst_n          (cfg_rst_n),
    .capture_toggle     (capture_toggle),
    .capture_read_toggle(capture_read_toggle),
    .capture_read_ack   (capture_read_ack),
    .window_lane        (window_lane),
    .window_word        (window_word),
    .window_slice       (window_slice),
    .capture_read_data  (capture_read_data),
    .frame_valid        (frame_valid),
    .raw_data           (raw_data),
    .s3_data            (s3_data),
    .busy               (capture_busy),
    .done               (capture_done),
    .clock_request      (capture_request)
  );

  skew_estimator u_estimator (
    .clk          (estimator_clock),
    .rst_n        (unit_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .start_toggle (estimate_toggle),
    .length       (estimate_length),
    .source       (estimate_source),
    .frame_valid  (frame_valid),
    .raw_data     (raw_data),
    .s3_data      (s3_data),
    .accumulator  (accumulator),
    .busy         (estimator_busy),
    .done         (estimator_done),
    .clock_request(estimator_request)
  );

  // register file
  assign status = {
    estimator_done,
    estimator_busy,
    capture_done,
    capture_busy,
    swap_pending,
    load_busy,
    started,
    align_error,
    valid_early[3][1],
    valid_early[2][1],
    valid_early[1][1],
    valid_early[0][1],
    valid_early[3][0],
    valid_early[2][0],
    valid_early[1][0],
    valid_early[0][0],
    underflow,
    overflow
  };

  axi_regs u_axi (
    .clk                (cfg_clock),
    .rst_n              (cfg_rst_n),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .coef_index         (coef_index),
    .coef_word          (coef_word),
    .table_write_toggle (table_write_toggle),
    .table_write_ack    (table_write_ack),
    .table_read_toggle  (table_read_toggle),
    .table_read_ack     (table_read_ack),
    .table_read_data    (table_read_data),
    .load_toggle        (load_toggle),
    .load_base          (load_base),
    .swap_toggle        (swap_toggle),
    .window_lane        (window_lane),
    .window_word        (window_word),
    .window_slice       (window_slice),
    .capture_toggle     (capture_toggle),
    .capture_read_toggle(capture_read_toggle),
    .capture_read_ack   (capture_read_ack),
    .capture_read_data  (capture_read_data),
    .estimate_length    (estimate_length),
    .estimate_source    (estimate_source),
    .estimate_toggle    (estimate_toggle),
    .accumulator        (accumulator),
    .status             (status),
    .clear_toggle       (clear_toggle),
    .clear_mask         (clear_mask)
  );

  // pass-through
  dac_passthrough u_passthrough (
    .clk    (tx_clock),
    .rst_n  (passthrough_rst_n),
    .dac_in (dac_in),
    .dac_out(dac_out)
  );

endmodule
