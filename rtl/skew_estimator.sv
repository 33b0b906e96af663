module skew_estimator
  import tsc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_rst_n,
  input  logic             start_toggle,
  input  logic [4:0]       length,
  input  logic             source,
  input  logic             frame_valid,
  input  logic [3:0][23:0] raw_data,
  input  logic [3:0][23:0] s3_data,
  output logic [7:0][39:0] accumulator,
  output logic             busy,
  output logic             done,
  output logic             clock_request
);

  localparam int PRODUCT_BITS = 2 * SAMPLE_BITS;
  localparam int SUM_BITS = 40;
  localparam int COUNT_BITS = 16;

  typedef enum logic [2:0] {
    IDLE,
    ARM,
    PRIME,
    COLLECT,
    FINISH
  } state_t;

  state_t state;

  // start command
  logic enabled;
  logic start_seen;
  logic start_now;

  assign enabled = rst_n && cfg_rst_n;

  always_ff @(posedge clk) begin
    start_seen <= start_toggle;
  end

  assign start_now = enabled && (start_toggle != start_seen);

  // length and source are copied at the start
  logic [4:0]            length_clamped;
  logic                  source_q;
  logic [COUNT_BITS-1:0] last_count;

  always_comb begin
    if (length < 5'd4) begin
      length_clamped = 5'd4;
    end else if (length > 5'd16) begin
      length_clamped = 5'd16;
    end else begin
      length_clamped = length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_q <= 1'b0;
      last_count <= '0;
    end else if (start_now) begin
      source_q <= source;
      last_count <= COUNT_BITS'((17'd1 << length_clamped) - 17'd1);
    end
  end

  // input registers
  // sample n of a frame is in lane n mod 4, local channel n / 4
  logic signed [SAMPLE_BITS-1:0] sample [8];
  logic signed [SAMPLE_BITS-1:0] previous_last;
  logic                          sample_valid;
  logic                          previous_valid;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (source_q) begin
        sample[index] <= s3_data[index % 4][SAMPLE_BITS * (index / 4) +: SAMPLE_BITS];
      end else begin
        sample[index] <= raw_data[index % 4][SAMPLE_BITS * (index / 4) +: SAMPLE_BITS];
      end
    end
    previous_last <= sample[7];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      sample_valid <= frame_valid;
      previous_valid <= sample_valid;
    end
  end

  // frame count
  // ARM and PRIME refill the input registers after the start, so the first frame
  // taken sees a previous frame of the chosen source
  logic                  take;
  logic [COUNT_BITS-1:0] frame_count;

  assign take = (state == COLLECT) && sample_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      frame_count <= '0;
      done <= 1'b0;
    end else if (start_now) begin
      state <= ARM;
      frame_count <= '0;
      done <= 1'b0;
    end else begin
      case (state)
        ARM: state <= PRIME;
        PRIME: state <= COLLECT;
        COLLECT: begin
          if (take) begin
            frame_count <= frame_count + COUNT_BITS'(1);
            if (frame_count == last_count) begin
              state <= FINISH;
            end
          end
        end
        FINISH: begin
          state <= IDLE;
          done <= 1'b1;
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign busy = (state != IDLE);

  // products of neighbouring samples
  // product 7 pairs sample 7 of the previous frame with sample 0
  logic signed [PRODUCT_BITS-1:0] product [8];
  logic                           product_take;
  logic                           wrap_take;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 7; index++) begin
      product[index] <= sample[index] * sample[index + 1];
    end
    product[7] <= previous_last * sample[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_now) begin
      product_take <= 1'b0;
      wrap_take <= 1'b0;
    end else begin
      product_take <= take;
      wrap_take <= take && previous_valid;
    end
  end

  // accumulators
  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (!rst_n || start_now) begin
        accumulator[index] <= '0;
      end else if (index < 7 ? product_take : wrap_take) begin
        accumulator[index] <= accumulator[index] + {{(SUM_BITS - PRODUCT_BITS){product[index][PRODUCT_BITS-1]}}, product[index]};
      end
    end
  end

  assign clock_request = busy || (start_toggle != start_seen);

endmodule
