// Initialization sweep
module bcid_init (
  input  wire       clk,
  input  wire       rst,
  output wire       init_active,
  output wire [7:0] init_addr,
  output wire       init_done
);

  reg       active_q;
  reg [7:0] addr_q;

  // Sweep every RAM word once after reset
  // The sweep flag is set during reset, so lanes and RAM ports stay held off from the first cycle.
  always @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b1;
      addr_q <= 8'd0;
    end else if (active_q) begin
      addr_q <= addr_q + 8'd1;
      if (addr_q == 8'hFF) begin
        active_q <= 1'b0;
      end
    end
  end

  assign init_active = active_q;
  assign init_addr = addr_q;
  assign init_done = ~active_q;

endmodule
