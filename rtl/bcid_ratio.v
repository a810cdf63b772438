// Pulse phase search
module bcid_ratio (
    input  wire        clk,
    input  wire        rst,
    input  wire        tag_valid,
    input  wire [4:0]  tag_channel,
    input  wire        tag_pileup,
    input  wire [9:0]  sample_a,
    input  wire [9:0]  sample_b,
    output wire [24:0] bound_index,
    input  wire [39:0] bound_value,
    output wire        pulse_valid,
    output wire [4:0]  pulse_channel,
    output wire [4:0]  pulse_bin
);

  genvar step;

  // Pulse entry
  // Replace a = b = 0 by a = b = 1 so that an empty pair still gives a defined bin.
  wire       empty = (sample_a == 10'd0) & (sample_b == 10'd0);
  wire [9:0] a = empty ? 10'd1 : sample_a;
  wire [9:0] b = empty ? 10'd1 : sample_b;

  // Read stages, step k in field k-1
  reg  [4:0]  read_valid;
  reg  [24:0] read_channel;
  reg  [49:0] read_b;
  reg  [54:0] read_total;
  reg  [24:0] read_bin;
  (* keep *) reg [39:0] bound_q;

  // Compare stages, step k in field k-1
  reg  [4:0]  test_valid;
  reg  [24:0] test_channel;
  reg  [39:0] test_b;
  reg  [43:0] test_total;
  reg  [24:0] test_bin;

  // Step inputs, from the entry or the previous step
  wire [4:0]  step_valid   = {test_valid[3:0], tag_valid & ~tag_pileup};
  wire [24:0] step_channel = {test_channel[19:0], tag_channel};
  wire [49:0] step_b       = {test_b, b};
  wire [54:0] step_total   = {test_total, {1'b0, a} + {1'b0, b}};
  wire [24:0] step_bin     = {test_bin[19:0], 5'd0};

  generate
    for (step = 0; step < 5; step = step + 1) begin : g_step
      localparam [4:0] HALF = 5'd16 >> step;
      wire [18:0] product = bound_q[8*step +: 8] * read_total[11*step +: 11];
      wire        above = {1'b0, read_b[10*step +: 10], 8'd0} >= product;

      // Ask for the boundary halfway into the remaining range
      assign bound_index[5*step +: 5] = step_bin[5*step +: 5] | HALF;

      // Read the boundary
      always @(posedge clk) begin
        if (rst)
          read_valid[step] <= 1'b0;
        else
          read_valid[step] <= step_valid[step];
        read_channel[5*step +: 5] <= step_channel[5*step +: 5];
        read_b[10*step +: 10] <= step_b[10*step +: 10];
        read_total[11*step +: 11] <= step_total[11*step +: 11];
        read_bin[5*step +: 5] <= step_bin[5*step +: 5];
        bound_q[8*step +: 8] <= bound_value[8*step +: 8];
      end

      // Test 256 b >= B (a + b)
      always @(posedge clk) begin
        if (rst)
          test_valid[step] <= 1'b0;
        else
          test_valid[step] <= read_valid[step];
        test_channel[5*step +: 5] <= read_channel[5*step +: 5];
        test_bin[5*step +: 5] <= above ? (read_bin[5*step +: 5] | HALF) : read_bin[5*step +: 5];
      end

      // Carry the pair to the next step
      if (step < 4) begin : g_carry
        always @(posedge clk) begin
          test_b[10*step +: 10] <= read_b[10*step +: 10];
          test_total[11*step +: 11] <= read_total[11*step +: 11];
        end
      end
    end
  endgenerate

  // Accepted pulse
  assign pulse_valid = test_valid[4];
  assign pulse_channel = test_channel[24:20];
  assign pulse_bin = test_bin[24:20];

endmodule
