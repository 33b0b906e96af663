module dac_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] dac_in,
  output logic [255:0] dac_out
);

  logic [255:0] first_stage;
  logic [255:0] second_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= '0;
      second_stage <= '0;
    end else begin
      first_stage <= dac_in;
      second_stage <= first_stage;
    end
  end

  assign dac_out = second_stage;

endmodule
