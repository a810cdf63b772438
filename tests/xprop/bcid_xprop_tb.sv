// Four-state reset check
`timescale 1ns / 1ps

module bcid_xprop_tb #(
  parameter int LANES = 3
);

  localparam int CHANNELS = 24;
  localparam int CROSSING_CYCLES = 26;
  localparam int RESET_EDGES = 3;
  localparam int ACK_TIMEOUT = 200;
  localparam int REPORT_LIMIT = 10;
  localparam logic [15:0] STATUS_ADDRESS = 16'h1002;
  localparam logic [15:0] PARITY_COUNT_ADDRESS = 16'h0102;
  localparam logic [15:0] CHANNEL_COUNT_ADDRESS = 16'h0103;
  localparam logic [15:0] HISTOGRAM_ADDRESS = 16'h801F;

  // Centre tap of 16 in coefficient set 0, so that f[m] = 16 s[m-2]
  localparam logic [31:0] COEFFICIENTS = 32'h0001_0000;

  // Clocks
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;

  always #0.4705 clk = ~clk;

  initial begin
    #3.217;
    forever #5.0 ctl_clk = ~ctl_clk;
  end

  // Ports, unknown wherever the interface ignores them
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic [LANES-1:0] in_valid = '0;
  logic [5*LANES-1:0] in_channel = 'x;
  logic [10*LANES-1:0] in_sample = 'x;
  logic [LANES-1:0] in_parity = 'x;
  logic [LANES-1:0] in_crossing = 'x;
  logic reg_req = 1'b0;
  logic reg_write = 1'bx;
  logic [15:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = 'x;
  wire [LANES-1:0] out_valid;
  wire [5*LANES-1:0] out_channel;
  wire [LANES-1:0] out_crossing;
  wire [LANES-1:0] out_tag;
  wire [10*LANES-1:0] out_energy;
  wire [5*LANES-1:0] out_phase;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [8:0] scan_out;

  bcid #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_channel   (in_channel),
    .in_sample    (in_sample),
    .in_parity    (in_parity),
    .in_crossing  (in_crossing),
    .out_valid    (out_valid),
    .out_channel  (out_channel),
    .out_crossing (out_crossing),
    .out_tag      (out_tag),
    .out_energy   (out_energy),
    .out_phase    (out_phase),
    .ctl_clk      (ctl_clk),
    .ctl_rst_n    (ctl_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Start checking once each reset has acted
  // A synchronized reset takes two edges to arrive and one more to clear the output registers.
  int core_reset_edges = 0;
  int control_reset_edges = 0;
  bit core_checking = 1'b0;
  bit control_checking = 1'b0;

  always @(posedge clk) begin
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges >= RESET_EDGES) core_checking <= 1'b1;
  end

  always @(posedge ctl_clk) begin
    control_reset_edges <= ctl_rst_n ? 0 : control_reset_edges + 1;
    if (control_reset_edges >= RESET_EDGES) control_checking <= 1'b1;
  end

  // Check every output in every cycle
  // An XOR reduction is x when any bit is x or z. It stands in for $isunknown, which Icarus 13
  // gets wrong on a concatenation.
  int failures = 0;
  int core_cycles = 0;
  int control_cycles = 0;
  int results = 0;
  int tags = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) $display("XPROP FAIL: %0t: %s", $realtime, message);
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      core_cycles++;
      if (^{out_valid, out_channel, out_crossing, out_tag, out_energy, out_phase, scan_out} === 1'bx)
        fail($sformatf("unknown result port: valid %b channel %b crossing %b tag %b energy %b phase %b scan_out %b",
                       out_valid, out_channel, out_crossing, out_tag, out_energy, out_phase, scan_out));
      for (int lane = 0; lane < LANES; lane++) begin
        if (out_valid[lane] === 1'b1) results++;
        if (out_tag[lane] === 1'b1) tags++;
      end
    end
  end

  always @(negedge ctl_clk) begin
    if (control_checking) begin
      control_cycles++;
      if (^{reg_ack, reg_rdata} === 1'bx) fail($sformatf("unknown register port: reg_ack %b reg_rdata %h", reg_ack, reg_rdata));
    end
  end

  // Register access
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] value);
    int waited = 0;
    @(negedge ctl_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge ctl_clk);
      waited++;
    end
    value = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    while (reg_ack !== 1'b0 && waited < 2 * ACK_TIMEOUT) begin
      @(negedge ctl_clk);
      waited++;
    end
    if (waited >= ACK_TIMEOUT) fail($sformatf("handshake for address %04h did not complete", address));
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    access(1'b0, address, 'x, value);
    $display("%0t: read %04h gave %h", $realtime, address, value);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    access(1'b1, address, data, value);
    $display("%0t: wrote %04h with %h", $realtime, address, data);
  endtask

  // Drive every channel once per crossing, a pulse every fourth crossing
  // One sample of lane 0 has an unknown channel index and one of lane 1 a parity error.
  task automatic traffic(input int crossings);
    logic [9:0] sample;
    for (int crossing = 0; crossing < crossings; crossing++) begin
      for (int position = 0; position < CROSSING_CYCLES; position++) begin
        @(negedge clk);
        for (int lane = 0; lane < LANES; lane++) begin
          if (position < CHANNELS) begin
            sample = ((crossing + position + lane) % 4 == 0) ? 10'd300 : 10'd20;
            in_valid[lane] = 1'b1;
            in_channel[5*lane +: 5] = 5'(position);
            in_sample[10*lane +: 10] = sample;
            in_parity[lane] = ~^sample;
            in_crossing[lane] = (position == 0);
          end else begin
            in_valid[lane] = 1'b0;
            in_channel[5*lane +: 5] = 'x;
            in_sample[10*lane +: 10] = 'x;
            in_parity[lane] = 1'bx;
            in_crossing[lane] = 1'bx;
          end
        end
        if (crossing == 3 && position == 5) in_channel[4:0] = 5'd27;
        if (crossing == 3 && position == 7) in_parity[1] = ~in_parity[1];
      end
    end
    @(negedge clk);
    in_valid = '0;
    in_channel = 'x;
    in_sample = 'x;
    in_parity = 'x;
    in_crossing = 'x;
  endtask

  // Run
  initial begin
    logic [31:0] value;
    $timeformat(-9, 1, " ns", 10);

    // Reset both domains with their clocks running
    $display("%0t: both resets asserted", $realtime);
    repeat (6) @(negedge ctl_clk);
    ctl_rst_n = 1'b1;
    $display("%0t: control reset released", $realtime);
    @(negedge clk);
    rst_n = 1'b1;
    $display("%0t: core reset released", $realtime);

    // Wait for the sweep and set up a filter
    read(STATUS_ADDRESS, value);
    write(16'h0000, COEFFICIENTS);

    // Run traffic with register reads alongside
    $display("%0t: traffic with register reads", $realtime);
    fork
      traffic(16);
      begin
        read(16'h0000, value);
        if (value !== COEFFICIENTS) fail($sformatf("coefficient set 0 reads %h", value));
        read(PARITY_COUNT_ADDRESS + 16'h0100, value);
        read(CHANNEL_COUNT_ADDRESS, value);
        read(HISTOGRAM_ADDRESS, value);
      end
    join

    // Reset the core alone in mid traffic
    $display("%0t: core reset alone in traffic", $realtime);
    fork
      traffic(4);
      begin
        repeat (40) @(negedge clk);
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    read(STATUS_ADDRESS, value);

    // Reset the control domain alone
    $display("%0t: control reset alone", $realtime);
    @(negedge ctl_clk);
    ctl_rst_n = 1'b0;
    repeat (4) @(negedge ctl_clk);
    ctl_rst_n = 1'b1;
    read(HISTOGRAM_ADDRESS, value);

    // Report
    if (results == 0 || tags == 0) fail($sformatf("traffic gave %0d results and %0d tags", results, tags));
    $display("xprop: %0d clk and %0d ctl_clk cycles checked, %0d results with %0d tags", core_cycles, control_cycles, results, tags);
    if (failures == 0) $display("XPROP PASS");
    else $display("XPROP FAIL: %0d unknown outputs or failed checks", failures);
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000;
    fail("watchdog");
    $display("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
