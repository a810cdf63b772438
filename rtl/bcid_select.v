// Phase selection unit
module bcid_select #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                rst,
  input  wire [20:0]         period,
  input  wire                period_write,
  input  wire [15:0]         minimum,
  output wire                scan_busy,
  output wire [LANES-1:0]    scan_read_start,
  output wire [7:0]          scan_read_addr,
  input  wire [LANES-1:0]    scan_read_done,
  input  wire [64*LANES-1:0] scan_read_data,
  output wire [LANES-1:0]    phase_write,
  output wire [4:0]          phase_channel,
  output wire [4:0]          phase_index
);

  localparam [4:0] LAST_CHANNEL = 5'd23;
  localparam [2:0] LANE_COUNT = LANES[2:0];
  localparam [2:0] LAST_LANE = LANE_COUNT - 3'd1;

  localparam IDLE    = 3'd0;
  localparam REQUEST = 3'd1;
  localparam WAIT    = 3'd2;
  localparam COMPARE = 3'd3;
  localparam DECIDE  = 3'd4;

  reg [20:0]      count_q;
  reg             scan_due_q;
  reg [2:0]       state_q;
  reg [2:0]       lane_q;
  reg [4:0]       channel_q;
  reg [2:0]       word_q;
  reg [1:0]       field_q;
  reg [63:0]      data_q;
  reg [15:0]      best_count_q;
  reg [4:0]       best_bin_q;
  reg [LANES-1:0] start_q;
  reg [7:0]       addr_q;
  reg [LANES-1:0] phase_write_q;
  reg [4:0]       phase_channel_q;
  reg [4:0]       phase_index_q;

  // Count the selection period
  wire [20:0] count_next = count_q + 21'd1;
  wire        period_end = (period != 21'd0) & (count_next >= period);

  always @(posedge clk) begin
    if (rst | period_write | period_end) begin
      count_q <= 21'd0;
    end else if (period != 21'd0) begin
      count_q <= count_next;
    end
  end

  // Remember a period end until its scan starts
  // Period ends during a scan merge into one further scan.
  wire scan_start = (state_q == IDLE) & scan_due_q;

  always @(posedge clk) begin
    if (rst) begin
      scan_due_q <= 1'b0;
    end else if (period_end) begin
      scan_due_q <= 1'b1;
    end else if (scan_start) begin
      scan_due_q <= 1'b0;
    end
  end

  // Select the returning lane
  wire        lane_done = |(scan_read_done & (1 << lane_q));
  wire [63:0] lane_data = scan_read_data[64*lane_q +: 64];

  // Compare counts in bin order
  // A strict compare keeps the lowest bin on a tie.
  wire        larger = (data_q[15:0] > best_count_q);
  wire        channel_last = (channel_q == LAST_CHANNEL);
  wire        lane_last = (lane_q == LAST_LANE);
  wire        phase_update = (best_count_q >= minimum) & (best_count_q != 16'd0);

  // Step the scan
  always @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      lane_q <= 3'd0;
      channel_q <= 5'd0;
      word_q <= 3'd0;
      field_q <= 2'd0;
      best_count_q <= 16'd0;
      best_bin_q <= 5'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (scan_due_q) begin
            state_q <= REQUEST;
            lane_q <= 3'd0;
            channel_q <= 5'd0;
            word_q <= 3'd0;
            best_count_q <= 16'd0;
            best_bin_q <= 5'd0;
          end
        end
        REQUEST: begin
          state_q <= WAIT;
        end
        WAIT: begin
          if (lane_done) begin
            state_q <= COMPARE;
            field_q <= 2'd0;
          end
        end
        COMPARE: begin
          if (larger) begin
            best_count_q <= data_q[15:0];
            best_bin_q <= {word_q, field_q};
          end
          field_q <= field_q + 2'd1;
          if (field_q == 2'd3) begin
            word_q <= word_q + 3'd1;
            state_q <= (word_q == 3'd7) ? DECIDE : REQUEST;
          end
        end
        DECIDE: begin
          best_count_q <= 16'd0;
          best_bin_q <= 5'd0;
          if (channel_last) begin
            channel_q <= 5'd0;
            lane_q <= lane_q + 3'd1;
          end else begin
            channel_q <= channel_q + 5'd1;
          end
          state_q <= (channel_last & lane_last) ? IDLE : REQUEST;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Hold the word and shift one count out per compare
  always @(posedge clk) begin
    if ((state_q == WAIT) & lane_done) begin
      data_q <= lane_data;
    end else if (state_q == COMPARE) begin
      data_q <= {16'd0, data_q[63:16]};
    end
  end

  // Issue word reads
  always @(posedge clk) begin
    if (rst) begin
      start_q <= {LANES{1'b0}};
    end else if (state_q == REQUEST) begin
      start_q <= 1 << lane_q;
    end else begin
      start_q <= {LANES{1'b0}};
    end
  end

  always @(posedge clk) begin
    if (state_q == REQUEST) begin
      addr_q <= {channel_q, word_q};
    end
  end

  // Write the fullest bin as the phase index
  always @(posedge clk) begin
    if (rst) begin
      phase_write_q <= {LANES{1'b0}};
    end else if ((state_q == DECIDE) & phase_update) begin
      phase_write_q <= 1 << lane_q;
    end else begin
      phase_write_q <= {LANES{1'b0}};
    end
  end

  always @(posedge clk) begin
    if (state_q == DECIDE) begin
      phase_channel_q <= channel_q;
      phase_index_q <= best_bin_q;
    end
  end

  assign scan_busy = (state_q != IDLE);
  assign scan_read_start = start_q;
  assign scan_read_addr = addr_q;
  assign phase_write = phase_write_q;
  assign phase_channel = phase_channel_q;
  assign phase_index = phase_index_q;

endmodule
