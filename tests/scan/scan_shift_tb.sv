// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 9,
  parameter int LONGEST = 1
);

  localparam int SECTION = LONGEST + 1;
  localparam int PATTERN = 2 * SECTION;
  localparam int CYCLES = PATTERN + LONGEST;
  localparam int REPORT_LIMIT = 3;

  // Drive both clocks at 10 ns
  // ctl_clk rises half a period after clk, so that a chain that passes from a clk flop to a ctl_clk flop loses a cycle there.
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;

  always #5 clk = ~clk;

  initial begin
    #5;
    forever #5 ctl_clk = ~ctl_clk;
  end

  // Hold shift mode
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  bcid dut (
    .clk       (clk),
    .ctl_clk   (ctl_clk),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Make the pattern
  // Alternating bits come first, then zeros with a single one, whose place differs from chain to chain.
  // A flop too many or too few also flips a chain's inversion, which alternating bits alone would hide.
  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < SECTION)
      return 1'((cycle + chain) % 2);
    if (cycle < PATTERN)
      return 1'(cycle - SECTION == SECTION / 2 + chain);
    return 1'b0;
  endfunction

  // Read the chains
  int length [CHAINS];
  int inverts [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    string chain_file;
    int handle;
    int index;
    int chain_length;
    int chain_inverts;
    int count;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan_shift: no +chains= file given");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    handle = $fopen(chain_file, "r");
    count = 0;
    while (handle != 0 && $fscanf(handle, "%d %d %d", index, chain_length, chain_inverts) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        length[index] = chain_length;
        inverts[index] = chain_inverts;
        count++;
      end
    end
    if (count != CHAINS) begin
      $display("scan_shift: %0d chains in %s, expected %0d", count, chain_file, CHAINS);
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    // Shift and compare
    // Each cycle samples and drives the ports between the ctl_clk edge and the next clk edge.
    $display("scan_shift: shifting %0d cycles of a %0d-bit pattern into %0d chains", CYCLES, PATTERN, CHAINS);
    #12.5;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        logic expected;

        sent = cycle - length[chain];
        if (sent >= 0 && sent < PATTERN) begin
          expected = pattern_bit(chain, sent) ^ 1'(inverts[chain]);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < REPORT_LIMIT)
              $display("scan_shift: chain %0d cycle %0d: scan_out is %b, expected %b (pattern bit %0d)",
                       chain, cycle, scan_out[chain], expected, sent);
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      if (cycle % 1000 == 999)
        $display("scan_shift: %0d cycles shifted", cycle + 1);
      #10;
    end

    // Report each chain
    count = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %0s, %0d bits checked, %0d wrong",
               chain, length[chain], inverts[chain] ? "inverting" : "not inverting", checked[chain], errors[chain]);
      if (errors[chain] > 0 || checked[chain] != PATTERN)
        count++;
    end
    if (count == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", count, CHAINS);
    $finish;
  end

endmodule
