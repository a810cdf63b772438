// Clock gate model
module scan_clock_gate (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_q;

  // Latch the enables while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_q <= ENA | SE;
  end

  assign GCLK = CLK & enable_q;

endmodule
