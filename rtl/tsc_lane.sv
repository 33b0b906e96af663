module tsc_lane
  import tsc_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rx_clk,
  input  logic                    shadow_clk,
  input  logic                    adc0_clk,
  input  logic                    adc1_clk,
  input  logic [SAMPLE_BITS-1:0]  adc0_data,
  input  logic [SAMPLE_BITS-1:0]  adc1_data,
  input  logic                    adc0_valid,
  input  logic                    adc1_valid,
  input  logic                    adc_rst_n,
  input  logic                    core_rst_n,
  input  logic [1:0]              lane_index,
  input  logic                    rx_enable,
  input  logic                    read_load,
  input  logic [POINTER_BITS-1:0] read_pointer,
  output logic [9:0]              wr_pointer,
  output logic [1:0]              writer_running,
  output logic [1:0]              fifo_overflow,
  output logic [1:0]              fifo_underflow,
  output logic [1:0]              valid_early,
  input  logic                    status_clear,
  input  logic                    coef_write,
  input  logic [1:0]              coef_select,
  input  logic [SET_BITS-1:0]     coef_data,
  input  logic                    coef_swap,
  output logic [23:0]             s1_data,
  input  logic [23:0]             s1_peer,
  output logic [23:0]             s2_data,
  input  logic [71:0]             s2_peers,
  output logic [23:0]             s3_data,
  output logic                    s3_valid,
  output logic [23:0]             raw_data,
  // scan chains are stitched in layout, so scan_out stays tied low here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,
  input  logic                    scan_en
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int ADDRESS_BITS = $clog2(FIFO_DEPTH);

  // lane input registers
  logic                    reset_n;
  logic [1:0]              lane_index_q;
  logic                    rx_enable_q;
  logic                    read_load_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic                    status_clear_q;
  logic                    coef_write_q;
  logic [1:0]              coef_select_q;
  logic [SET_BITS-1:0]     coef_data_q;
  logic [23:0]             s1_peer_q;
  logic [71:0]             s2_peers_q;

  lane_io u_io (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_index    (lane_index),
    .rx_enable     (rx_enable),
    .read_load     (read_load),
    .read_pointer  (read_pointer),
    .status_clear  (status_clear),
    .coef_write    (coef_write),
    .coef_select   (coef_select),
    .coef_data     (coef_data),
    .s1_peer       (s1_peer),
    .s2_peers      (s2_peers),
    .reset_n       (reset_n),
    .lane_index_q  (lane_index_q),
    .rx_enable_q   (rx_enable_q),
    .read_load_q   (read_load_q),
    .read_pointer_q(read_pointer_q),
    .status_clear_q(status_clear_q),
    .coef_write_q  (coef_write_q),
    .coef_select_q (coef_select_q),
    .coef_data_q   (coef_data_q),
    .s1_peer_q     (s1_peer_q),
    .s2_peers_q    (s2_peers_q)
  );

  // capture and fifos
  logic [SAMPLE_BITS-1:0]  adc_data [2];
  logic [1:0]              adc_valid;
  logic [1:0]              adc_clk;
  logic                    read_enable;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [SAMPLE_BITS-1:0]  fifo_data [2];

  assign adc_clk = {adc1_clk, adc0_clk};
  assign adc_data[0] = adc0_data;
  assign adc_data[1] = adc1_data;
  assign adc_valid = {adc1_valid, adc0_valid};

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic                    write_enable;
    logic [ADDRESS_BITS-1:0] write_address;
    logic [SAMPLE_BITS-1:0]  write_data;
    logic [POINTER_BITS-1:0] write_gray;
    logic                    write_running;
    logic                    write_early;

    adc_capture u_capture (
      .adc_clk      (adc_clk[channel]),
      .adc_rst_n    (adc_rst_n),
      .adc_data     (adc_data[channel]),
      .adc_valid    (adc_valid[channel]),
      .write_enable (write_enable),
      .write_address(write_address),
      .write_data   (write_data),
      .write_gray   (write_gray),
      .running      (write_running),
      .early        (write_early)
    );

    cdc_fifo u_fifo (
      .write_clk    (adc_clk[channel]),
      .write_enable (write_enable),
      .write_address(write_address),
      .write_data   (write_data),
      .write_gray   (write_gray),
      .write_running(write_running),
      .write_early  (write_early),
      .read_clk     (core_clk),
      .read_reset_n (reset_n),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (fifo_data[channel]),
      .write_pointer(wr_pointer[channel*POINTER_BITS +: POINTER_BITS]),
      .running      (writer_running[channel]),
      .early        (valid_early[channel])
    );
  end

  // read side
  logic              frame_valid;
  logic [23:0]       stage1_tail;

  lane_align #(
    .RAW_DELAY(8)
  ) u_align (
    .core_clk      (core_clk),
    .rx_clk        (rx_clk),
    .reset_n       (reset_n),
    .read_load     (read_load_q),
    .read_pointer  (read_pointer_q),
    .rx_enable     (rx_enable_q),
    .status_clear  (status_clear_q),
    .wr_pointer    (wr_pointer),
    .writer_running(writer_running),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .frame_valid   (frame_valid),
    .fifo_overflow (fifo_overflow),
    .fifo_underflow(fifo_underflow),
    .window_tail   (stage1_tail),
    .raw_data      (raw_data)
  );

  // correction cascade
  logic [3:0] shadow_write;
  logic       stage1_valid;
  logic       stage2_valid;

  assign shadow_write = coef_write_q ? (4'b0001 << coef_select_q) : 4'b0000;

  // the stage 1 window already delays the raw frames by four cycles, so raw_data is
  // taken from its fourth entry and delayed by eight more
  fir_stage #(
    .SPACING  (4),
    .SETS     (2),
    .LOOKAHEAD(2),
    .TAIL     (4)
  ) u_stage1 (
    .core_clk    (core_clk),
    .rx_clk      (rx_clk),
    .shadow_clk  (shadow_clk),
    .reset_n     (reset_n),
    .lane_index  (lane_index_q),
    .frame_data  ({fifo_data[1], fifo_data[0]}),
    .frame_valid (frame_valid),
    .shadow_write(shadow_write[1:0]),
    .coef_data   (coef_data_q),
    .coef_swap   (coef_swap),
    .out_data    (s1_data),
    .out_valid   (stage1_valid),
    .window_tail (stage1_tail)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  fir_stage #(
    .SPACING  (2),
    .SETS     (1),
    .LOOKAHEAD(1)
  ) u_stage2 (
    .core_clk    (core_clk),
    .rx_clk      (rx_clk),
    .shadow_clk  (shadow_clk),
    .reset_n     (reset_n),
    .lane_index  (lane_index_q),
    .frame_data  ({s1_peer_q, s1_data}),
    .frame_valid (stage1_valid),
    .shadow_write(shadow_write[2]),
    .coef_data   (coef_data_q),
    .coef_swap   (coef_swap),
    .out_data    (s2_data),
    .out_valid   (stage2_valid),
    .window_tail ()
  );

  fir_stage #(
    .SPACING  (1),
    .SETS     (1),
    .LOOKAHEAD(1)
  ) u_stage3 (
    .core_clk    (core_clk),
    .rx_clk      (rx_clk),
    .shadow_clk  (shadow_clk),
    .reset_n     (reset_n),
    .lane_index  (lane_index_q),
    .frame_data  ({s2_peers_q, s2_data}),
    .frame_valid (stage2_valid),
    .shadow_write(shadow_write[3]),
    .coef_data   (coef_data_q),
    .coef_swap   (coef_swap),
    .out_data    (s3_data),
    .out_valid   (s3_valid),
    .window_tail ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign scan_out = '0;

endmodule
