module lane_io
  import tsc_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic [1:0]              lane_index,
  input  logic                    rx_enable,
  input  logic                    read_load,
  input  logic [POINTER_BITS-1:0] read_pointer,
  input  logic                    status_clear,
  input  logic                    coef_write,
  input  logic [1:0]              coef_select,
  input  logic [SET_BITS-1:0]     coef_data,
  input  logic [23:0]             s1_peer,
  input  logic [71:0]             s2_peers,
  output logic                    reset_n,
  output logic [1:0]              lane_index_q,
  output logic                    rx_enable_q,
  output logic                    read_load_q,
  output logic [POINTER_BITS-1:0] read_pointer_q,
  output logic                    status_clear_q,
  output logic                    coef_write_q,
  output logic [1:0]              coef_select_q,
  output logic [SET_BITS-1:0]     coef_data_q,
  output logic [23:0]             s1_peer_q,
  output logic [71:0]             s2_peers_q
);

  // the reset register is one stage of the top's equal-depth reset pipeline
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // control inputs
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      lane_index_q <= '0;
      rx_enable_q <= 1'b0;
      read_load_q <= 1'b0;
      status_clear_q <= 1'b0;
      coef_write_q <= 1'b0;
    end else begin
      lane_index_q <= lane_index;
      rx_enable_q <= rx_enable;
      read_load_q <= read_load;
      status_clear_q <= status_clear;
      coef_write_q <= coef_write;
    end
  end

  // data inputs
  always_ff @(posedge core_clk) begin
    read_pointer_q <= read_pointer;
    coef_select_q <= coef_select;
    coef_data_q <= coef_data;
    s1_peer_q <= s1_peer;
    s2_peers_q <= s2_peers;
  end

endmodule
