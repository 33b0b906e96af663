module cdc_fifo
  import tsc_pkg::*;
#(
  localparam int ADDRESS_BITS = $clog2(FIFO_DEPTH)
) (
  input  logic                    write_clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [SAMPLE_BITS-1:0]  write_data,
  input  logic [POINTER_BITS-1:0] write_gray,
  input  logic                    write_running,
  input  logic                    write_early,
  input  logic                    read_clk,
  input  logic                    read_reset_n,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [SAMPLE_BITS-1:0]  read_data,
  output logic [POINTER_BITS-1:0] write_pointer,
  output logic                    running,
  output logic                    early
);

  // storage
  logic [SAMPLE_BITS-1:0] storage [FIFO_DEPTH];

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      storage[write_address] <= write_data;
    end
  end

  // the start rule keeps the read pointer behind the synchronized write pointer, so the
  // word read here was written at least two core cycles earlier and is stable. a word is
  // taken only while the read side runs, which needs both writers seen running.
  always_ff @(posedge read_clk) begin
    if (read_enable) begin
      read_data <= storage[read_address];
    end
  end

  // write pointer into the read clock
  logic [POINTER_BITS-1:0] gray_synced;
  logic [POINTER_BITS-1:0] binary;

  sync_bus #(
    .WIDTH(POINTER_BITS)
  ) u_pointer_sync (
    .clk     (read_clk),
    .data_in (write_gray),
    .data_out(gray_synced)
  );

  always_comb begin
    binary = gray_synced;
    for (int shift = 1; shift < POINTER_BITS; shift++) begin
      binary = binary ^ (gray_synced >> shift);
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= binary;
    end
  end

  // writer flags
  sync_2ff u_running_sync (
    .clk     (read_clk),
    .rst_n   (read_reset_n),
    .data_in (write_running),
    .data_out(running)
  );

  sync_2ff u_early_sync (
    .clk     (read_clk),
    .rst_n   (read_reset_n),
    .data_in (write_early),
    .data_out(early)
  );

endmodule
