// model of the integrated clock gate, which the library gives no function for
module ICGx2_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open;

  always @*
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;

endmodule
