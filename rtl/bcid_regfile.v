// Coefficient and boundary register file
module bcid_regfile #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                scan_en,
    input  wire                write,
    input  wire [5:0]          addr,
    // Coefficient words use bits 29:0 and boundaries bits 7:0, so the top bits are never stored.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]         wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0]         rdata,
    input  wire [5*LANES-1:0]  coef_index,
    output wire [30*LANES-1:0] coef_set,
    // The low bits of each boundary number are fixed by its step, so only the bits that the
    // earlier steps decided are decoded.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [25*LANES-1:0] bound_index,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [40*LANES-1:0] bound_value
);

  genvar word;
  genvar lane;
  genvar step;
  genvar choice;

  // Coefficient sets
  wire [29:0] coef_word [0:31];

  generate
    for (word = 0; word < 32; word = word + 1) begin : g_coef
      localparam [5:0] ADDRESS = word;
      wire       gated_clk;
      reg [29:0] value;

      bcid_clock_gate u_gate (
          .clk        (clk),
          .enable     (rst | (write & (addr == ADDRESS))),
          .test_enable(scan_en),
          .gated_clk  (gated_clk)
      );

      always @(posedge gated_clk) begin
        if (rst)
          value <= 30'd0;
        else
          value <= wdata[29:0];
      end

      assign coef_word[word] = value;
    end
  endgenerate

  // Ratio boundaries
  // Entry n - 1 holds boundary n, and entry 31 reads back as zero for the unused address 63.
  wire [7:0] bound_word [0:31];

  generate
    for (word = 0; word < 31; word = word + 1) begin : g_bound
      localparam [5:0] ADDRESS = 32 + word;
      wire      gated_clk;
      reg [7:0] value;

      bcid_clock_gate u_gate (
          .clk        (clk),
          .enable     (rst | (write & (addr == ADDRESS))),
          .test_enable(scan_en),
          .gated_clk  (gated_clk)
      );

      always @(posedge gated_clk) begin
        if (rst)
          value <= 8'd0;
        else
          value <= wdata[7:0];
      end

      assign bound_word[word] = value;
    end
  endgenerate

  assign bound_word[31] = 8'd0;

  // Read back
  assign rdata = addr[5] ? {24'd0, bound_word[addr[4:0]]} : {2'd0, coef_word[addr[4:0]]};

  // Coefficient read for every lane
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_coef_read
      assign coef_set[30*lane +: 30] = coef_word[coef_index[5*lane +: 5]];
    end
  endgenerate

  // Boundary reads
  // Step 1 always tests boundary 16.
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_first_step
      assign bound_value[40*lane +: 8] = bound_word[15];
    end
  endgenerate

  // Step k tests one of the 2^(k-1) boundaries n = (2j + 1) * 2^(5-k), chosen by the top k-1
  // bits of its boundary number.
  generate
    for (step = 2; step <= 5; step = step + 1) begin : g_step
      localparam CHOICES = 1 << (step - 1);
      localparam SPACING = 1 << (6 - step);
      localparam FIRST = 1 << (5 - step);
      wire [8*CHOICES-1:0] candidates;

      for (choice = 0; choice < CHOICES; choice = choice + 1) begin : g_candidate
        assign candidates[8*choice +: 8] = bound_word[choice*SPACING + FIRST - 1];
      end

      for (lane = 0; lane < LANES; lane = lane + 1) begin : g_read
        wire [step-2:0] select = bound_index[25*lane + 5*(step-1) + 4 -: step-1];
        assign bound_value[40*lane + 8*(step-1) +: 8] = candidates[8*select +: 8];
      end
    end
  endgenerate

endmodule
