// Two-flop synchronizer
module bcid_sync (
  input  wire clk,
  input  wire rst,
  input  wire d,
  output wire q
);

  reg first_q;
  reg second_q;

  always @(posedge clk) begin
    if (rst) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= d;
      second_q <= first_q;
    end
  end

  assign q = second_q;

endmodule
