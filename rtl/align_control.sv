module align_control
  import tsc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          adc_rst_n,
  input  logic                          cfg_rst_n,
  input  logic                          tdd_rx_en,
  output logic                          rx_enable,
  input  logic [3:0][2*POINTER_BITS-1:0] wr_pointer,
  input  logic [3:0][1:0]               writer_running,
  input  logic [3:0][1:0]               fifo_overflow,
  input  logic [3:0][1:0]               fifo_underflow,
  output logic [3:0]                    status_clear,
  output logic                          read_load,
  output logic [POINTER_BITS-1:0]       read_pointer,
  output logic                          started,
  input  logic                          clear_toggle,
  input  logic [16:0]                   clear_mask,
  output logic [7:0]                    overflow,
  output logic [7:0]                    underflow,
  output logic                          align_error
);

  // the lane's pointer at the first read leads the sampled one by the offset,
  // extremes and read_load registers here and the lane's input, read pointer and
  // fifo output registers
  localparam int TRANSIT = 6;
  localparam int SPREAD_LIMIT = 2;

  // receive enable port register and retime
  logic rx_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_capture <= 1'b0;
      rx_enable <= 1'b0;
    end else begin
      rx_capture <= tdd_rx_en;
      rx_enable <= rx_capture;
    end
  end

  // channel n is local channel n / 4 of lane n mod 4
  logic [7:0][POINTER_BITS-1:0] channel_pointer;
  logic [7:0]                   channel_running;
  logic [7:0]                   channel_overflow;
  logic [7:0]                   channel_underflow;

  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      channel_pointer[channel] = wr_pointer[channel % 4][POINTER_BITS * (channel / 4) +: POINTER_BITS];
      channel_running[channel] = writer_running[channel % 4][channel / 4];
      channel_overflow[channel] = fifo_overflow[channel % 4][channel / 4];
      channel_underflow[channel] = fifo_underflow[channel % 4][channel / 4];
    end
  end

  // pointer sample
  logic [7:0][POINTER_BITS-1:0] pointer;
  logic [7:0]                   running;

  always_ff @(posedge clk) begin
    pointer <= channel_pointer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= '0;
    end else begin
      running <= channel_running;
    end
  end

  // offsets against channel 0, taken as signed 5-bit values
  logic [POINTER_BITS-1:0]        base;
  logic signed [POINTER_BITS-1:0] offset [1:7];

  always_ff @(posedge clk) begin
    base <= pointer[0];
    for (int channel = 1; channel < 8; channel++) begin
      offset[channel] <= pointer[channel] - pointer[0];
    end
  end

  // lowest and highest offset
  function automatic logic signed [POINTER_BITS-1:0] lower(
    logic signed [POINTER_BITS-1:0] first,
    logic signed [POINTER_BITS-1:0] second
  );
    return (second < first) ? second : first;
  endfunction

  function automatic logic signed [POINTER_BITS-1:0] higher(
    logic signed [POINTER_BITS-1:0] first,
    logic signed [POINTER_BITS-1:0] second
  );
    return (second > first) ? second : first;
  endfunction

  logic signed [POINTER_BITS-1:0] candidate [8];
  logic signed [POINTER_BITS-1:0] low_pair [4];
  logic signed [POINTER_BITS-1:0] high_pair [4];
  logic signed [POINTER_BITS-1:0] low_quad [2];
  logic signed [POINTER_BITS-1:0] high_quad [2];
  logic signed [POINTER_BITS-1:0] lowest;
  logic signed [POINTER_BITS-1:0] highest;
  logic [POINTER_BITS-1:0]        lowest_base;

  always_comb begin
    candidate[0] = '0;
    for (int channel = 1; channel < 8; channel++) begin
      candidate[channel] = offset[channel];
    end
    for (int pair = 0; pair < 4; pair++) begin
      low_pair[pair] = lower(candidate[2 * pair], candidate[2 * pair + 1]);
      high_pair[pair] = higher(candidate[2 * pair], candidate[2 * pair + 1]);
    end
    for (int quad = 0; quad < 2; quad++) begin
      low_quad[quad] = lower(low_pair[2 * quad], low_pair[2 * quad + 1]);
      high_quad[quad] = higher(high_pair[2 * quad], high_pair[2 * quad + 1]);
    end
  end

  always_ff @(posedge clk) begin
    lowest <= lower(low_quad[0], low_quad[1]);
    highest <= higher(high_quad[0], high_quad[1]);
    lowest_base <= base;
  end

  // start rule
  // after an adc reset the lanes' running flags fall some cycles after the top's
  // own synchronizer, so a start waits until every writer has been seen stopped
  logic       wait_stop;
  logic       ready;
  logic       trigger;
  logic [1:0] settle_count;
  logic       start_offset;
  logic       start_extremes;
  logic [5:0] spread;

  always_ff @(posedge clk) begin
    if (!adc_rst_n) begin
      wait_stop <= 1'b1;
    end else if (running == '0) begin
      wait_stop <= 1'b0;
    end
  end

  assign ready = (&running) && !wait_stop && !started && !start_offset && !start_extremes;
  assign trigger = ready && (settle_count == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n || !adc_rst_n || !ready) begin
      settle_count <= 2'd0;
    end else if (settle_count != 2'd3) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !adc_rst_n) begin
      start_offset <= 1'b0;
      start_extremes <= 1'b0;
      read_load <= 1'b0;
      started <= 1'b0;
    end else begin
      start_offset <= trigger;
      start_extremes <= start_offset;
      read_load <= start_extremes;
      if (start_extremes) begin
        started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_extremes) begin
      read_pointer <= lowest_base + POINTER_BITS'(lowest) + POINTER_BITS'(TRANSIT - FILL);
    end
  end

  assign spread = {highest[POINTER_BITS-1], highest} - {lowest[POINTER_BITS-1], lowest};

  // status, cleared by a write of ones
  logic        clear_seen;
  logic        clear_now;
  logic [7:0]  overflow_clear;
  logic [7:0]  underflow_clear;

  always_ff @(posedge clk) begin
    clear_seen <= clear_toggle;
  end

  assign clear_now = rst_n && cfg_rst_n && (clear_toggle != clear_seen);
  assign overflow_clear = clear_now ? clear_mask[7:0] : 8'h00;
  assign underflow_clear = clear_now ? clear_mask[15:8] : 8'h00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_error <= 1'b0;
    end else if (start_extremes && spread > 6'(SPREAD_LIMIT)) begin
      align_error <= 1'b1;
    end else if (clear_now && clear_mask[16]) begin
      align_error <= 1'b0;
    end
  end

  // the lanes' fill checks can start from unknown writer flags before the first
  // adc reset, so a core reset holds the fifo status clear until the next start
  logic status_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_hold <= 1'b1;
    end else if (read_load) begin
      status_hold <= 1'b0;
    end
  end

  // the lane flags are copied here and cleared in the lane as soon as they are
  // seen, so each bit of STATUS clears alone although a lane clears all four at once
  always_ff @(posedge clk) begin
    if (!rst_n || status_hold) begin
      overflow <= '0;
      underflow <= '0;
      status_clear <= '1;
    end else begin
      overflow <= (overflow & ~overflow_clear) | channel_overflow;
      underflow <= (underflow & ~underflow_clear) | channel_underflow;
      for (int lane = 0; lane < 4; lane++) begin
        status_clear[lane] <= |{fifo_overflow[lane], fifo_underflow[lane]};
      end
    end
  end

endmodule
