module fir_stage
  import tsc_pkg::*;
#(
  parameter int SPACING = 4,
  parameter int SETS = 1,
  parameter int LOOKAHEAD = 1,
  parameter int TAIL = 1,
  localparam int FRAME_SAMPLES = 8 / SPACING,
  localparam int FRAME_BITS = FRAME_SAMPLES * SAMPLE_BITS,
  localparam int PAIR_BITS = 2 * SAMPLE_BITS
) (
  input  logic                  core_clk,
  input  logic                  rx_clk,
  input  logic                  shadow_clk,
  input  logic                  reset_n,
  input  logic [1:0]            lane_index,
  input  logic [FRAME_BITS-1:0] frame_data,
  input  logic                  frame_valid,
  input  logic [SETS-1:0]       shadow_write,
  input  logic [SET_BITS-1:0]   coef_data,
  input  logic                  coef_swap,
  output logic [PAIR_BITS-1:0]  out_data,
  output logic                  out_valid,
  output logic [PAIR_BITS-1:0]  window_tail
);

  localparam int HALF = TAPS / 2;
  localparam int BEHIND = (HALF * SPACING + 7) / 8;
  localparam int AHEAD = (7 + (TAPS - 1 - HALF) * SPACING) / 8;
  localparam int DEPTH = LOOKAHEAD + BEHIND;
  localparam int PRODUCT_BITS = SAMPLE_BITS + COEF_BITS;
  localparam int SUM_BITS = PRODUCT_BITS + $clog2(TAPS);
  localparam int ROUNDING = 1 << (FRAC_BITS - 1);
  localparam logic [SET_BITS-1:0] IDENTITY = SET_BITS'(UNITY) << (HALF * COEF_BITS);

  if (AHEAD > LOOKAHEAD) begin : g_lookahead_check
    $error("fir_stage: the window reaches %0d frames ahead, the pipeline allows %0d", AHEAD, LOOKAHEAD);
  end

  if (TAIL < 1 || TAIL > DEPTH) begin : g_tail_check
    $error("fir_stage: tail %0d is outside the window of %0d frames", TAIL, DEPTH);
  end

  // tap positions, counted in stream samples from the first sample of the output frame
  function automatic int tap_position(int lane, int out_index, int tap);
    return lane / SPACING + out_index * FRAME_SAMPLES / 2 + tap - HALF;
  endfunction

  function automatic int tap_frame(int lane, int out_index, int tap);
    int position;
    position = tap_position(lane, out_index, tap);
    if (position >= 0) begin
      return position / FRAME_SAMPLES;
    end
    return -((FRAME_SAMPLES - 1 - position) / FRAME_SAMPLES);
  endfunction

  // window entry 0 is the frame input, entry i the frame input of i cycles ago
  function automatic int tap_window(int lane, int out_index, int tap);
    return LOOKAHEAD - tap_frame(lane, out_index, tap);
  endfunction

  // a frame holds the own pair at the bottom, then the peers in rising lane order
  function automatic int tap_offset(int lane, int out_index, int tap);
    int slot;
    int sample;
    int owner;
    int rank;
    slot = tap_position(lane, out_index, tap) - tap_frame(lane, out_index, tap) * FRAME_SAMPLES;
    sample = lane % SPACING + slot * SPACING;
    owner = sample % 4;
    if (owner == lane) begin
      return (sample / 4) * SAMPLE_BITS;
    end
    rank = (owner < lane) ? owner / SPACING : owner / SPACING - 1;
    return PAIR_BITS + rank * PAIR_BITS + (sample / 4) * SAMPLE_BITS;
  endfunction

  // frame input
  logic [PAIR_BITS-1:0]  own_data;
  logic                  own_valid;
  logic [FRAME_BITS-1:0] frame_input;

  if (SPACING < 4) begin : g_own_delay
    // the peers pass the lane input register, so the own pair waits one cycle to meet them
    always_ff @(posedge rx_clk) begin
      own_data <= frame_data[PAIR_BITS-1:0];
    end

    always_ff @(posedge rx_clk) begin
      if (!reset_n) begin
        own_valid <= 1'b0;
      end else begin
        own_valid <= frame_valid;
      end
    end

    assign frame_input = {frame_data[FRAME_BITS-1:PAIR_BITS], own_data};
  end else begin : g_own_direct
    assign own_data = frame_data;
    assign own_valid = frame_valid;
    assign frame_input = own_data;
  end

  // window
  logic [FRAME_BITS-1:0] frame_window [1:DEPTH];
  logic [DEPTH:1]        valid_history;
  logic [DEPTH:0]        valid_span;

  always_ff @(posedge rx_clk) begin
    frame_window[1] <= frame_input;
    for (int entry = 2; entry <= DEPTH; entry++) begin
      frame_window[entry] <= frame_window[entry-1];
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!reset_n) begin
      valid_history <= '0;
    end else begin
      valid_history <= valid_span[DEPTH-1:0];
    end
  end

  assign valid_span = {valid_history, own_valid};
  assign window_tail = frame_window[TAIL][PAIR_BITS-1:0];

  // coefficients
  logic [SET_BITS-1:0] shadow [SETS];
  logic [SET_BITS-1:0] active [SETS];

  always_ff @(posedge shadow_clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (!reset_n) begin
        shadow[set] <= IDENTITY;
      end else if (shadow_write[set]) begin
        shadow[set] <= coef_data;
      end
    end
  end

  // coef_swap comes straight from the top, so it only drives the last mux in front of
  // each register. the top holds it low during reset.
  always_ff @(posedge core_clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (coef_swap) begin
        active[set] <= shadow[set];
      end else if (!reset_n) begin
        active[set] <= IDENTITY;
      end
    end
  end

  // tap samples, chosen by the lane position in the stream
  logic [SAMPLE_BITS-1:0] tap_samples [2][TAPS];
  logic [COEF_BITS-1:0]   tap_coefs [2][TAPS];

  for (genvar out_index = 0; out_index < 2; out_index++) begin : g_output
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      logic [SAMPLE_BITS-1:0] choices [4];

      for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        localparam int ENTRY = tap_window(lane, out_index, tap);
        localparam int OFFSET = tap_offset(lane, out_index, tap);

        if (ENTRY == 0) begin : g_input
          assign choices[lane] = frame_input[OFFSET +: SAMPLE_BITS];
        end else begin : g_history
          assign choices[lane] = frame_window[ENTRY][OFFSET +: SAMPLE_BITS];
        end
      end

      assign tap_samples[out_index][tap] = choices[lane_index];
      assign tap_coefs[out_index][tap] = active[(SETS > 1) ? out_index : 0][tap * COEF_BITS +: COEF_BITS];
    end
  end

  // products
  logic signed [PRODUCT_BITS-1:0] products [2][TAPS];
  logic                           product_valid;

  always_ff @(posedge rx_clk) begin
    for (int out_index = 0; out_index < 2; out_index++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        products[out_index][tap] <= $signed(tap_samples[out_index][tap]) * $signed(tap_coefs[out_index][tap]);
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= &valid_span[DEPTH:LOOKAHEAD-AHEAD];
    end
  end

  // sum, round and saturate
  logic [SAMPLE_BITS-1:0] results [2];

  for (genvar out_index = 0; out_index < 2; out_index++) begin : g_sum
    logic signed [SUM_BITS-1:0]              sum;
    logic [SUM_BITS-FRAC_BITS-SAMPLE_BITS:0] high_bits;
    logic                                    in_range;
    logic [SAMPLE_BITS-1:0]                  result;

    always_comb begin
      sum = SUM_BITS'(ROUNDING);
      for (int tap = 0; tap < TAPS; tap++) begin
        sum = sum + SUM_BITS'(products[out_index][tap]);
      end
    end

    assign high_bits = sum[SUM_BITS-1:FRAC_BITS+SAMPLE_BITS-1];
    assign in_range = (&high_bits) | ~(|high_bits);

    always_comb begin
      if (in_range) begin
        result = sum[FRAC_BITS +: SAMPLE_BITS];
      end else if (sum[SUM_BITS-1]) begin
        result = {1'b1, {(SAMPLE_BITS-1){1'b0}}};
      end else begin
        result = {1'b0, {(SAMPLE_BITS-1){1'b1}}};
      end
    end

    assign results[out_index] = result;
  end

  always_ff @(posedge rx_clk) begin
    if (!reset_n) begin
      out_data <= '0;
      out_valid <= 1'b0;
    end else begin
      out_data <= {results[1], results[0]};
      out_valid <= product_valid;
    end
  end

endmodule
