// Reset synchronizer
module bcid_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_out
);

  reg first_q;
  reg second_q;

  // Sample the raw reset
  // The flops have no asynchronous reset, so assertion also waits two edges.
  always @(posedge clk) begin
    first_q <= rst_n_in;
    second_q <= first_q;
  end

  // Bypass in test mode so that the tester drives reset
  assign rst_out = test_mode ? ~rst_n_in : ~second_q;

endmodule
