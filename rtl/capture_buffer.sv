module capture_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_rst_n,
  input  logic             capture_toggle,
  input  logic             capture_read_toggle,
  output logic             capture_read_ack,
  input  logic [1:0]       window_lane,
  input  logic [7:0]       window_word,
  input  logic [1:0]       window_slice,
  output logic [31:0]      capture_read_data,
  input  logic             frame_valid,
  input  logic [3:0][23:0] raw_data,
  input  logic [3:0][23:0] s3_data,
  output logic             busy,
  output logic             done,
  output logic             clock_request
);

  localparam int FRAMES = 512;

  // start command
  logic enabled;
  logic start_seen;
  logic start_now;

  assign enabled = rst_n && cfg_rst_n;

  always_ff @(posedge clk) begin
    start_seen <= capture_toggle;
  end

  assign start_now = enabled && (capture_toggle != start_seen);

  // frame registers, taken every cycle
  logic [3:0][47:0] frame;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      frame[lane] <= {s3_data[lane], raw_data[lane]};
    end
  end

  // frame count
  logic [8:0] frame_count;
  logic       take;
  logic       write_next;

  assign take = busy && frame_valid;
  assign write_next = take && frame_count[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      frame_count <= '0;
    end else if (start_now) begin
      busy <= 1'b1;
      done <= 1'b0;
      frame_count <= '0;
    end else if (take) begin
      frame_count <= frame_count + 9'd1;
      if (frame_count == 9'(FRAMES - 1)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // earlier frame of each word
  logic             first_held;
  logic [3:0][47:0] holding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_held <= 1'b0;
    end else begin
      first_held <= take && !frame_count[0];
    end
  end

  always_ff @(posedge clk) begin
    if (first_held) begin
      holding <= frame;
    end
  end

  // AXI reads, which give way to a write
  logic read_seen;
  logic read_pending;
  logic read_now;
  logic issue_read;
  logic access_read;

  assign read_pending = enabled && (capture_read_toggle != read_seen);
  assign read_now = read_pending && !write_next;

  // sram port registers
  logic [3:0] sram_enable;
  logic       sram_write;
  logic [7:0] sram_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        sram_enable[lane] <= write_next || (read_now && window_lane == 2'(lane));
      end
      sram_write <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_next) begin
      sram_address <= frame_count[8:1];
    end else if (read_now) begin
      sram_address <= window_word;
    end
  end

  // sram pairs, one above each lane
  logic [3:0][95:0] write_word;
  logic [3:0][95:0] read_word;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_word[lane] = {frame[lane], holding[lane]};
    end
  end

  sram_256x64 u_lane0_low (
    .clk       (clk),
    .enable    (sram_enable[0]),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(write_word[0][63:0]),
    .read_data (read_word[0][63:0])
  );

  sram_256x32 u_lane0_high (
    .clk       (clk),
    .enable    (sram_enable[0]),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(write_word[0][95:64]),
    .read_data (read_word[0][95:64])
  );

  sram_256x64 u_lane1_low (
    .clk       (clk),
    .enable    (sram_enable[1]),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(write_word[1][63:0]),
    .read_data (read_word[1][63:0])
  );

  sram_256x32 u_lane1_high (
    .clk       (clk),
    .enable    (sram_enable[1]),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(write_word[1][95:64]),
    .read_data (read_word[1][95:64])
  );

  sram_256x64 u_lane2_low (
    .clk       (clk),
    .enable    (sram_enable[2]),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(write_word[2][63:0]),
    .read_data (read_word[2][63:0])
  );

  sram_256x32 u_lane2_high (
    .clk       (clk),
    .enable    (sram_enable[2]),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(write_word[2][95:64]),
    .read_data (read_word[2][95:64])
  );

  sram_256x64 u_lane3_low (
    .clk       (clk),
    .enable    (sram_enable[3]),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(write_word[3][63:0]),
    .read_data (read_word[3][63:0])
  );

  sram_256x32 u_lane3_high (
    .clk       (clk),
    .enable    (sram_enable[3]),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(write_word[3][95:64]),
    .read_data (read_word[3][95:64])
  );

  // read return
  // a core reset puts an issued read back to pending, so the AXI read completes
  // after the reset instead of hanging
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_read <= 1'b0;
      access_read <= 1'b0;
    end else begin
      issue_read <= read_now;
      access_read <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      read_seen <= capture_read_toggle;
    end else if (!rst_n) begin
      read_seen <= capture_read_ack;
    end else if (read_now) begin
      read_seen <= capture_read_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (access_read) begin
      case (window_slice)
        2'd0: capture_read_data <= read_word[window_lane][31:0];
        2'd1: capture_read_data <= read_word[window_lane][63:32];
        default: capture_read_data <= read_word[window_lane][95:64];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      capture_read_ack <= capture_read_toggle;
    end else if (rst_n && access_read) begin
      capture_read_ack <= read_seen;
    end
  end

  assign clock_request = busy || issue_read || access_read || (capture_toggle != start_seen)
                         || (capture_read_toggle != read_seen);

endmodule
