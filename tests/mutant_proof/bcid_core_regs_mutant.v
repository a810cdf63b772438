// Core register access, deliberate mutant
// This copy exists only for the equivalence proof beside it and is never part of the design.
module bcid_core_regs_mutant #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                rst,
  input  wire                port_rst,
  input  wire                access_valid,
  input  wire                access_write,
  input  wire [15:0]         access_addr,
  input  wire [31:0]         access_wdata,
  output wire                access_done,
  output wire [31:0]         access_rdata,
  output wire [LANES-1:0]    cfg_write,
  output wire [7*LANES-1:0]  cfg_addr,
  output wire [31:0]         cfg_wdata,
  input  wire [32*LANES-1:0] cfg_rdata,
  output wire                regfile_write,
  output wire [5:0]          regfile_addr,
  output wire [31:0]         regfile_wdata,
  input  wire [31:0]         regfile_rdata,
  output wire [LANES-1:0]    overflow_clear,
  input  wire [16*LANES-1:0] overflow_count,
  output wire [LANES-1:0]    hist_read_start,
  output wire [7:0]          hist_read_addr,
  output wire [1:0]          hist_read_field,
  input  wire [LANES-1:0]    hist_read_done,
  input  wire [16*LANES-1:0] hist_read_count,
  output wire [20:0]         period,
  output wire                period_write,
  output wire [15:0]         minimum,
  input  wire                init_done,
  input  wire                scan_busy
);

  localparam [4:0] CHANNELS = 5'd24;
  localparam [2:0] LANE_COUNT = LANES[2:0];

  // Decode the address
  wire [2:0] block_lane = access_addr[10:8] - 3'd1;
  wire [2:0] hist_lane = access_addr[12:10];

  wire regfile_hit = (access_addr[15:6] == 10'd0) & (access_addr[5:0] != 6'h3F);
  wire lane_hit = (access_addr[15:11] == 5'd0) & (access_addr[10:8] != 3'd0) & (access_addr[10:8] <= LANE_COUNT) & ~access_addr[7];
  wire period_hit = (access_addr == 16'h1000);
  wire minimum_hit = (access_addr == 16'h1001);
  wire status_hit = (access_addr == 16'h1002);
  wire hist_hit = access_addr[15] & (access_addr[14:13] == 2'd0) & (hist_lane < LANE_COUNT) & (access_addr[9:5] < CHANNELS);
  wire write = access_valid & access_write;
  wire hist_start = access_valid & ~access_write & hist_hit;

  reg                step_read_q;
  reg                step_select_q;
  reg                hist_wait_q;
  reg                done_q;
  reg [31:0]         rdata_q;
  reg                regfile_target_q;
  reg                lane_target_q;
  reg                overflow_target_q;
  reg                period_target_q;
  reg                minimum_target_q;
  reg                status_target_q;
  reg [2:0]          lane_q;
  reg [LANES-1:0]    cfg_write_q;
  reg [7*LANES-1:0]  cfg_addr_q;
  reg [31:0]         cfg_wdata_q;
  reg                regfile_write_q;
  reg [5:0]          regfile_addr_q;
  reg [LANES-1:0]    overflow_clear_q;
  reg [LANES-1:0]    hist_start_q;
  reg [7:0]          hist_addr_q;
  reg [1:0]          hist_field_q;
  reg [20:0]         period_q;
  reg                period_write_q;
  reg                minimum_write_q;
  reg [15:0]         minimum_q;
  reg [32*LANES-1:0] lane_rdata_q;
  reg [31:0]         regfile_rdata_q;

  // Sequence the access
  // A control reset cancels an access that waits for the histogram port, and its late read data are then ignored.
  wire hist_done = hist_wait_q & |(hist_read_done & (1 << lane_q));

  always @(posedge clk) begin
    if (rst | port_rst) begin
      step_read_q <= 1'b0;
      step_select_q <= 1'b0;
      hist_wait_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      step_read_q <= access_valid & ~hist_start;
      step_select_q <= step_read_q;
      if (hist_start) begin
        hist_wait_q <= 1'b1;
      end else if (hist_done) begin
        hist_wait_q <= 1'b0;
      end
      done_q <= step_select_q | hist_done;
    end
  end

  // Register the target
  always @(posedge clk) begin
    if (access_valid) begin
      regfile_target_q <= regfile_hit & ~access_write;
      lane_target_q <= lane_hit & ~access_write;
      overflow_target_q <= lane_hit & ~access_write & (access_addr[6:0] == 7'h04);
      period_target_q <= period_hit & ~access_write;
      status_target_q <= status_hit & ~access_write;
      lane_q <= hist_hit ? hist_lane : block_lane;
    end
  end

  // Register the minimum target with the enable inverted
  // The sign-off mutant check draws this change. No output can show it, because the target is read only
  // with step_select_q, two cycles after access_valid, and the register port keeps access_valid low and
  // the command still in the cycle between.
  always @(posedge clk) begin
    if (~access_valid) begin
      minimum_target_q <= minimum_hit & ~access_write;
    end
  end

  // Drive lane and register file addresses
  // Each lane gets its own address copy, so that its read-back mux can be placed within the lane.
  always @(posedge clk) begin
    if (access_valid) begin
      cfg_addr_q <= {LANES{access_addr[6:0]}};
      cfg_wdata_q <= access_wdata;
      regfile_addr_q <= access_addr[5:0];
      hist_addr_q <= {access_addr[9:5], access_addr[4:2]};
      hist_field_q <= access_addr[1:0];
    end
  end

  // Issue one-cycle strobes
  always @(posedge clk) begin
    if (rst | port_rst) begin
      cfg_write_q <= {LANES{1'b0}};
      regfile_write_q <= 1'b0;
      overflow_clear_q <= {LANES{1'b0}};
      hist_start_q <= {LANES{1'b0}};
      period_write_q <= 1'b0;
      minimum_write_q <= 1'b0;
    end else begin
      cfg_write_q <= (write & lane_hit) ? (1 << block_lane) : {LANES{1'b0}};
      regfile_write_q <= write & regfile_hit;
      overflow_clear_q <= (write & lane_hit & (access_addr[6:0] == 7'h04)) ? (1 << block_lane) : {LANES{1'b0}};
      hist_start_q <= hist_start ? (1 << hist_lane) : {LANES{1'b0}};
      period_write_q <= write & period_hit;
      minimum_write_q <= write & minimum_hit;
    end
  end

  // Write global registers
  always @(posedge clk) begin
    if (rst) begin
      period_q <= 21'd0;
      minimum_q <= 16'd0;
    end else begin
      if (period_write_q) begin
        period_q <= cfg_wdata_q[20:0];
      end
      if (minimum_write_q) begin
        minimum_q <= cfg_wdata_q[15:0];
      end
    end
  end

  // Capture read-back sources
  always @(posedge clk) begin
    if (step_read_q) begin
      lane_rdata_q <= cfg_rdata;
      regfile_rdata_q <= regfile_rdata;
    end
  end

  // Select the read data
  wire [31:0] lane_rdata = lane_rdata_q[32*lane_q +: 32];
  wire [15:0] lane_overflow = overflow_count[16*lane_q +: 16];
  wire [15:0] hist_count = hist_read_count[16*lane_q +: 16];

  always @(posedge clk) begin
    if (hist_done) begin
      rdata_q <= {16'd0, hist_count};
    end else if (step_select_q) begin
      rdata_q <= ({32{regfile_target_q}} & regfile_rdata_q)
               | ({32{lane_target_q}} & lane_rdata)
               | ({32{overflow_target_q}} & {16'd0, lane_overflow})
               | ({32{period_target_q}} & {11'd0, period_q})
               | ({32{minimum_target_q}} & {16'd0, minimum_q})
               | ({32{status_target_q}} & {30'd0, scan_busy, init_done});
    end
  end

  assign access_done = done_q;
  assign access_rdata = rdata_q;
  assign cfg_write = cfg_write_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;
  assign regfile_write = regfile_write_q;
  assign regfile_addr = regfile_addr_q;
  assign regfile_wdata = cfg_wdata_q;
  assign overflow_clear = overflow_clear_q;
  assign hist_read_start = hist_start_q;
  assign hist_read_addr = hist_addr_q;
  assign hist_read_field = hist_field_q;
  assign period = period_q;
  assign period_write = period_write_q;
  assign minimum = minimum_q;

endmodule
