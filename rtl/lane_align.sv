module lane_align
  import tsc_pkg::*;
#(
  parameter int RAW_DELAY = 8,
  localparam int ADDRESS_BITS = $clog2(FIFO_DEPTH),
  localparam int PAIR_BITS = 2 * SAMPLE_BITS
) (
  input  logic                      core_clk,
  input  logic                      rx_clk,
  input  logic                      reset_n,
  input  logic                      read_load,
  input  logic [POINTER_BITS-1:0]   read_pointer,
  input  logic                      rx_enable,
  input  logic                      status_clear,
  input  logic [2*POINTER_BITS-1:0] wr_pointer,
  input  logic [1:0]                writer_running,
  output logic                      read_enable,
  output logic [ADDRESS_BITS-1:0]   read_address,
  output logic                      frame_valid,
  output logic [1:0]                fifo_overflow,
  output logic [1:0]                fifo_underflow,
  input  logic [PAIR_BITS-1:0]      window_tail,
  output logic [PAIR_BITS-1:0]      raw_data
);

  // common read pointer
  logic [POINTER_BITS-1:0] pointer;
  logic                    started;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      pointer <= '0;
    end else if (read_load) begin
      pointer <= read_pointer;
    end else begin
      pointer <= pointer + 1'b1;
    end
  end

  // the read side stops once either writer stops, which is how an adc reset reaches it
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      started <= 1'b0;
    end else begin
      started <= (started | read_load) & (&writer_running);
    end
  end

  assign read_enable = started;
  assign read_address = pointer[ADDRESS_BITS-1:0];

  // carried valid of the frame in the fifo output registers
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= started & rx_enable;
    end
  end

  // fill check of every read
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic [POINTER_BITS-1:0] fill;
    logic                    checked;
    logic                    underflow;
    logic                    overflow;

    assign fill = wr_pointer[channel*POINTER_BITS +: POINTER_BITS] - pointer;
    assign checked = started & writer_running[channel];
    assign underflow = (fill == 5'd0) || (fill >= 5'd24);
    assign overflow = (fill >= 5'd14) && (fill <= 5'd23);

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        fifo_underflow[channel] <= 1'b0;
        fifo_overflow[channel] <= 1'b0;
      end else begin
        fifo_underflow[channel] <= (fifo_underflow[channel] & ~status_clear) | (checked & underflow);
        fifo_overflow[channel] <= (fifo_overflow[channel] & ~status_clear) | (checked & overflow);
      end
    end
  end

  // raw samples, continued from the stage 1 window to meet the stage 3 output
  logic [PAIR_BITS-1:0] raw_delay [1:RAW_DELAY-1];

  always_ff @(posedge rx_clk) begin
    raw_delay[1] <= window_tail;
    for (int stage = 2; stage < RAW_DELAY; stage++) begin
      raw_delay[stage] <= raw_delay[stage-1];
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!reset_n) begin
      raw_data <= '0;
    end else begin
      raw_data <= raw_delay[RAW_DELAY-1];
    end
  end

endmodule
