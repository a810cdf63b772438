// Per-channel filter state
module bcid_channel_state (
    input  wire       clk,
    input  wire       rst,
    input  wire       scan_en,
    input  wire [4:0] read_channel,
    output wire       read_filled,
    output wire [7:0] read_high_1,
    output wire       read_rising,
    output wire [4:0] read_phase_1,
    input  wire       write,
    input  wire [4:0] write_channel,
    input  wire [7:0] write_high_1,
    input  wire       write_rising,
    input  wire [4:0] write_phase_1
);

  localparam CHANNELS = 24;

  genvar channel;

  // State words
  // Fields: filled, upper bits of f[m-1], f[m-1] > f[m-2], phase index of the last visit.
  wire [14:0] state_word [0:CHANNELS-1];

  generate
    for (channel = 0; channel < CHANNELS; channel = channel + 1) begin : g_channel
      localparam [4:0] INDEX = channel;
      wire       gated_clk;
      reg [14:0] value;

      bcid_clock_gate u_gate (
          .clk        (clk),
          .enable     (rst | (write & (write_channel == INDEX))),
          .test_enable(scan_en),
          .gated_clk  (gated_clk)
      );

      always @(posedge gated_clk) begin
        if (rst)
          value <= 15'd0;
        else
          value <= {1'b1, write_high_1, write_rising, write_phase_1};
      end

      assign state_word[channel] = value;
    end
  endgenerate

  // State of the sample's channel
  assign {read_filled, read_high_1, read_rising, read_phase_1} = state_word[read_channel];

endmodule
