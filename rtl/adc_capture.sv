module adc_capture
  import tsc_pkg::*;
#(
  localparam int ADDRESS_BITS = $clog2(FIFO_DEPTH)
) (
  input  logic                    adc_clk,
  input  logic                    adc_rst_n,
  input  logic [SAMPLE_BITS-1:0]  adc_data,
  input  logic                    adc_valid,
  output logic                    write_enable,
  output logic [ADDRESS_BITS-1:0] write_address,
  output logic [SAMPLE_BITS-1:0]  write_data,
  output logic [POINTER_BITS-1:0] write_gray,
  output logic                    running,
  output logic                    early
);

  localparam int STRETCH = 4;

  // reset synchronizer and stretch
  logic               reset_synced;
  logic [STRETCH-1:0] reset_stretch;
  logic               reset_n;

  sync_2ff u_reset_sync (
    .clk     (adc_clk),
    .rst_n   (1'b1),
    .data_in (adc_rst_n),
    .data_out(reset_synced)
  );

  always_ff @(posedge adc_clk) begin
    if (!reset_synced) begin
      reset_stretch <= '0;
    end else begin
      reset_stretch <= {reset_stretch[STRETCH-2:0], 1'b1};
    end
  end

  assign reset_n = reset_stretch[STRETCH-1];

  // capture registers
  logic valid_in;

  always_ff @(posedge adc_clk) begin
    write_data <= adc_data;
  end

  always_ff @(posedge adc_clk) begin
    if (!reset_n) begin
      valid_in <= 1'b0;
    end else begin
      valid_in <= adc_valid;
    end
  end

  // start on the rise of valid
  // valid_in holds its first word out of reset in the first cycle that settled is high.
  // a high word there makes the channel early and it never starts. a low one arms it.
  logic settled;
  logic armed;

  always_ff @(posedge adc_clk) begin
    if (!reset_n) begin
      settled <= 1'b0;
      armed <= 1'b0;
      early <= 1'b0;
      running <= 1'b0;
    end else begin
      settled <= 1'b1;
      if (settled && !valid_in && !early) begin
        armed <= 1'b1;
      end
      if (valid_in && !armed) begin
        early <= 1'b1;
      end
      if (armed && valid_in) begin
        running <= 1'b1;
      end
    end
  end

  assign write_enable = running | (armed & valid_in);

  // write pointer
  logic [POINTER_BITS-1:0] pointer;
  logic [POINTER_BITS-1:0] pointer_next;

  assign pointer_next = pointer + 1'b1;

  always_ff @(posedge adc_clk) begin
    if (!reset_n) begin
      pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      pointer <= pointer_next;
      write_gray <= pointer_next ^ (pointer_next >> 1);
    end
  end

  assign write_address = pointer[ADDRESS_BITS-1:0];

endmodule
