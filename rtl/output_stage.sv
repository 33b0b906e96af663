module output_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][23:0] s3_data,
  input  logic             frame_valid,
  output logic [95:0]      dout_data,
  output logic             dout_valid
);

  // sample n of the frame comes from lane n mod 4
  logic [95:0] frame;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      frame[12 * lane +: 12] = s3_data[lane][11:0];
      frame[12 * (lane + 4) +: 12] = s3_data[lane][23:12];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !frame_valid) begin
      dout_data <= '0;
    end else begin
      dout_data <= frame;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dout_valid <= 1'b0;
    end else begin
      dout_valid <= frame_valid;
    end
  end

endmodule
