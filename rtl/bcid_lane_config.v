// Lane registers and error counters
module bcid_lane_config (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        cfg_write,
    input  wire [6:0]  cfg_addr,
    // No lane register is wider than 16 bits.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] cfg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0] cfg_rdata,
    input  wire        sel_write,
    input  wire [4:0]  sel_channel,
    input  wire [4:0]  sel_phase,
    input  wire        parity_error,
    input  wire        channel_error,
    input  wire [4:0]  read_channel,
    output wire [9:0]  pedestal,
    output wire [4:0]  phase,
    output reg  [15:0] threshold,
    output reg  [3:0]  shift
);

  localparam CHANNELS = 24;

  genvar channel;

  reg [15:0] parity_count;
  reg [15:0] channel_count;

  // Decode the lane block
  wire threshold_write = cfg_write & (cfg_addr == 7'h00);
  wire shift_write = cfg_write & (cfg_addr == 7'h01);
  wire parity_clear = cfg_write & (cfg_addr == 7'h02);
  wire channel_clear = cfg_write & (cfg_addr == 7'h03);

  // Filter settings
  always @(posedge clk) begin
    if (rst)
      threshold <= 16'd0;
    else if (threshold_write)
      threshold <= cfg_wdata[15:0];
  end

  always @(posedge clk) begin
    if (rst)
      shift <= 4'd0;
    else if (shift_write)
      shift <= cfg_wdata[3:0];
  end

  // Error counters
  // A write clears a counter even when an error arrives in the same cycle.
  always @(posedge clk) begin
    if (rst | parity_clear)
      parity_count <= 16'd0;
    else if (parity_error & ~&parity_count)
      parity_count <= parity_count + 16'd1;
  end

  always @(posedge clk) begin
    if (rst | channel_clear)
      channel_count <= 16'd0;
    else if (channel_error & ~&channel_count)
      channel_count <= channel_count + 16'd1;
  end

  // Pedestals and phase indices per channel
  wire [9:0] pedestal_word [0:CHANNELS-1];
  wire [4:0] phase_word [0:CHANNELS-1];

  generate
    for (channel = 0; channel < CHANNELS; channel = channel + 1) begin : g_channel
      localparam [4:0] INDEX = channel;
      wire      pedestal_write = cfg_write & (cfg_addr == {2'b01, INDEX});
      wire      phase_write = cfg_write & (cfg_addr == {2'b10, INDEX});
      wire      phase_select = sel_write & (sel_channel == INDEX);
      wire      pedestal_clk;
      wire      phase_clk;
      reg [9:0] pedestal_value;
      reg [4:0] phase_value;

      bcid_clock_gate u_pedestal_gate (
          .clk        (clk),
          .enable     (rst | pedestal_write),
          .test_enable(scan_en),
          .gated_clk  (pedestal_clk)
      );

      always @(posedge pedestal_clk) begin
        if (rst)
          pedestal_value <= 10'd0;
        else
          pedestal_value <= cfg_wdata[9:0];
      end

      bcid_clock_gate u_phase_gate (
          .clk        (clk),
          .enable     (rst | phase_write | phase_select),
          .test_enable(scan_en),
          .gated_clk  (phase_clk)
      );

      // Let a register write beat a selection update of the same channel
      always @(posedge phase_clk) begin
        if (rst)
          phase_value <= 5'd0;
        else if (phase_write)
          phase_value <= cfg_wdata[4:0];
        else
          phase_value <= sel_phase;
      end

      assign pedestal_word[channel] = pedestal_value;
      assign phase_word[channel] = phase_value;
    end
  endgenerate

  // Values of the sample's channel
  assign pedestal = pedestal_word[read_channel];
  assign phase = phase_word[read_channel];

  // Read back
  wire known_channel = cfg_addr[4:0] < 5'd24;

  always @(*) begin
    cfg_rdata = 32'd0;
    case (cfg_addr[6:5])
      2'b00: begin
        case (cfg_addr[4:0])
          5'h00: cfg_rdata = {16'd0, threshold};
          5'h01: cfg_rdata = {28'd0, shift};
          5'h02: cfg_rdata = {16'd0, parity_count};
          5'h03: cfg_rdata = {16'd0, channel_count};
          default: cfg_rdata = 32'd0;
        endcase
      end
      2'b01: begin
        if (known_channel)
          cfg_rdata = {22'd0, pedestal_word[cfg_addr[4:0]]};
      end
      2'b10: begin
        if (known_channel)
          cfg_rdata = {27'd0, phase_word[cfg_addr[4:0]]};
      end
      default: cfg_rdata = 32'd0;
    endcase
  end

endmodule
