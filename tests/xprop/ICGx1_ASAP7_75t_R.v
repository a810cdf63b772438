// Clock gate cell model
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_q;

  // Follow the enables while the clock is low
  // An unknown clock makes the latch unknown unless the enables already match what it holds.
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0)
      enable_q = ENA | SE;
    else if (CLK !== 1'b1 && enable_q !== (ENA | SE))
      enable_q = 1'bx;
  end

  assign GCLK = CLK & enable_q;

endmodule
