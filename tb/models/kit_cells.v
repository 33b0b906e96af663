/* verilator lint_off DECLFILENAME */

module INVx2_ASAP7_75t_R (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule

module BUFx4_ASAP7_75t_R (
  input  wire A,
  output wire Y
);

  assign Y = A;

endmodule

module AO22x2_ASAP7_75t_R (
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2,
  output wire Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

// the latch is open while CLK is low, so the enable is taken before the rising edge
module ICGx2_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
