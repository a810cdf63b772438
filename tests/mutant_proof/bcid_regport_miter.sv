// Register port mutant miter
module bcid_regport_miter #(
  parameter LANES = 4,
  parameter COMMAND_HELD = 1,
  parameter COMPARE_ACCESS = 1,
  parameter REQUEST_HELD = 1
) (
  input  wire                ctl_clk,
  input  wire                ctl_rst_n,
  input  wire                test_mode,
  input  wire                reg_req,
  input  wire                reg_write,
  input  wire [15:0]         reg_addr,
  input  wire [31:0]         reg_wdata,
  input  wire                clk,
  input  wire                rst,
  input  wire                init_done,
  input  wire                scan_busy,
  input  wire [32*LANES-1:0] cfg_rdata,
  input  wire [31:0]         regfile_rdata,
  input  wire [16*LANES-1:0] overflow_count,
  input  wire [LANES-1:0]    hist_read_done,
  input  wire [16*LANES-1:0] hist_read_count
);

  wire        design_reg_ack;
  wire [31:0] design_reg_rdata;
  wire        design_access_valid;
  wire        design_access_write;
  wire [15:0] design_access_addr;
  wire [31:0] design_access_wdata;

  wire        mutant_reg_ack;
  wire [31:0] mutant_reg_rdata;
  wire        mutant_access_valid;
  wire        mutant_access_write;
  wire [15:0] mutant_access_addr;
  wire [31:0] mutant_access_wdata;

  wire        access_done;
  wire [31:0] access_rdata;
  wire        mutant_access_done;
  wire [31:0] mutant_access_rdata;

  wire [LANES-1:0]   design_cfg_write;
  wire [7*LANES-1:0] design_cfg_addr;
  wire [31:0]        design_cfg_wdata;
  wire               design_regfile_write;
  wire [5:0]         design_regfile_addr;
  wire [31:0]        design_regfile_wdata;
  wire [LANES-1:0]   design_overflow_clear;
  wire [LANES-1:0]   design_hist_read_start;
  wire [7:0]         design_hist_read_addr;
  wire [1:0]         design_hist_read_field;
  wire [20:0]        design_period;
  wire               design_period_write;
  wire [15:0]        design_minimum;

  wire [LANES-1:0]   mutant_cfg_write;
  wire [7*LANES-1:0] mutant_cfg_addr;
  wire [31:0]        mutant_cfg_wdata;
  wire               mutant_regfile_write;
  wire [5:0]         mutant_regfile_addr;
  wire [31:0]        mutant_regfile_wdata;
  wire [LANES-1:0]   mutant_overflow_clear;
  wire [LANES-1:0]   mutant_hist_read_start;
  wire [7:0]         mutant_hist_read_addr;
  wire [1:0]         mutant_hist_read_field;
  wire [20:0]        mutant_period;
  wire               mutant_period_write;
  wire [15:0]        mutant_minimum;

  // Control reset synchronizers, wired as in bcid
  // Free copies of the control reset could reset one side of the port without the other, so that an
  // acknowledge from before the reset answers the next request. Both copies therefore come from ctl_rst_n,
  // under the reset rules below. The core reset stays free, because it only delays the start of an access.
  wire ctl_rst;
  wire port_rst;

  bcid_reset_sync u_control_reset_sync (
    .clk       (ctl_clk),
    .rst_n_in  (ctl_rst_n),
    .test_mode (test_mode),
    .rst_out   (ctl_rst)
  );

  bcid_reset_sync u_port_reset_sync (
    .clk       (clk),
    .rst_n_in  (ctl_rst_n),
    .test_mode (test_mode),
    .rst_out   (port_rst)
  );

  // Design copy
  // The register ports are compared alone, because their access outputs and the pins are all that the
  // rest of bcid sees of them. One core registers instance, driven by the design copy, answers both: free
  // replies could acknowledge an access that was never made, and while the access outputs agree, a core
  // registers copy behind the mutant would receive the same inputs and give the same replies and outputs.
  bcid_regport u_design (
    .ctl_clk      (ctl_clk),
    .ctl_rst      (ctl_rst),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (design_reg_ack),
    .reg_rdata    (design_reg_rdata),
    .clk          (clk),
    .rst          (rst),
    .port_rst     (port_rst),
    .core_ready   (init_done),
    .access_valid (design_access_valid),
    .access_write (design_access_write),
    .access_addr  (design_access_addr),
    .access_wdata (design_access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  // Mutated copy
  bcid_regport_mutant u_mutant (
    .ctl_clk      (ctl_clk),
    .ctl_rst      (ctl_rst),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (mutant_reg_ack),
    .reg_rdata    (mutant_reg_rdata),
    .clk          (clk),
    .rst          (rst),
    .port_rst     (port_rst),
    .core_ready   (init_done),
    .access_valid (mutant_access_valid),
    .access_write (mutant_access_write),
    .access_addr  (mutant_access_addr),
    .access_wdata (mutant_access_wdata),
    .access_done  (mutant_access_done),
    .access_rdata (mutant_access_rdata)
  );

  // Core register access, wired as in bcid
  // The inputs that the rest of bcid drives are left free, so the result holds for any lane state.
  bcid_core_regs #(
    .LANES (LANES)
  ) u_core_regs (
    .clk             (clk),
    .rst             (rst),
    .port_rst        (port_rst),
    .access_valid    (design_access_valid),
    .access_write    (design_access_write),
    .access_addr     (design_access_addr),
    .access_wdata    (design_access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .cfg_write       (design_cfg_write),
    .cfg_addr        (design_cfg_addr),
    .cfg_wdata       (design_cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .regfile_write   (design_regfile_write),
    .regfile_addr    (design_regfile_addr),
    .regfile_wdata   (design_regfile_wdata),
    .regfile_rdata   (regfile_rdata),
    .overflow_clear  (design_overflow_clear),
    .overflow_count  (overflow_count),
    .hist_read_start (design_hist_read_start),
    .hist_read_addr  (design_hist_read_addr),
    .hist_read_field (design_hist_read_field),
    .hist_read_done  (hist_read_done),
    .hist_read_count (hist_read_count),
    .period          (design_period),
    .period_write    (design_period_write),
    .minimum         (design_minimum),
    .init_done       (init_done),
    .scan_busy       (scan_busy)
  );

  // Answer the mutated copy
  // A mutant that moves the access outputs outside an access gets its own core registers copy, and the
  // comparison moves to the outputs of the two copies, which are what the lanes see.
  generate
    if (COMPARE_ACCESS) begin : g_shared_core
      assign mutant_access_done = access_done;
      assign mutant_access_rdata = access_rdata;
    end else begin : g_mutant_core
      bcid_core_regs #(
        .LANES (LANES)
      ) u_mutant_core_regs (
        .clk             (clk),
        .rst             (rst),
        .port_rst        (port_rst),
        .access_valid    (mutant_access_valid),
        .access_write    (mutant_access_write),
        .access_addr     (mutant_access_addr),
        .access_wdata    (mutant_access_wdata),
        .access_done     (mutant_access_done),
        .access_rdata    (mutant_access_rdata),
        .cfg_write       (mutant_cfg_write),
        .cfg_addr        (mutant_cfg_addr),
        .cfg_wdata       (mutant_cfg_wdata),
        .cfg_rdata       (cfg_rdata),
        .regfile_write   (mutant_regfile_write),
        .regfile_addr    (mutant_regfile_addr),
        .regfile_wdata   (mutant_regfile_wdata),
        .regfile_rdata   (regfile_rdata),
        .overflow_clear  (mutant_overflow_clear),
        .overflow_count  (overflow_count),
        .hist_read_start (mutant_hist_read_start),
        .hist_read_addr  (mutant_hist_read_addr),
        .hist_read_field (mutant_hist_read_field),
        .hist_read_done  (hist_read_done),
        .hist_read_count (hist_read_count),
        .period          (mutant_period),
        .period_write    (mutant_period_write),
        .minimum         (mutant_minimum),
        .init_done       (init_done),
        .scan_busy       (scan_busy)
      );
    end
  endgenerate

  // Keep to the register port handshake
  // Interface, Ports: reg_write, reg_addr and reg_wdata are each "held while reg_req is 1".
  // Interface, Register port: "You raise reg_req with reg_write, reg_addr and reg_wdata valid, and hold
  // all four until reg_ack is 1." and "You may raise reg_req again once reg_ack is 0."
  // Each rule compares the pins as sampled at two successive ctl_clk edges, with reg_ack as it stood in
  // the cycle between them, so the master may drop or raise reg_req in the cycle in which reg_ack changes.
  always @(posedge ctl_clk) begin
    if (COMMAND_HELD && $past(reg_req) && reg_req) begin
      assume (reg_write == $past(reg_write));
      assume (reg_addr == $past(reg_addr));
      assume (reg_wdata == $past(reg_wdata));
    end
    if (REQUEST_HELD && $past(reg_req) && !design_reg_ack) begin
      assume (reg_req);
    end
    if (!$past(reg_req) && design_reg_ack) begin
      assume (!reg_req);
    end
  end

  // Keep both clocks running through each control reset
  // Interface, Ports: "rst_n and ctl_rst_n may change at any time, with their clocks running", and
  // ctl_rst_n must stay low "for at least four rising edges of ctl_clk and three of clk".
  // With only two rises of clk the acknowledge of an access made before the reset can reach the control
  // side after its reset and answer the next request.
  // An edge counts when the pin was low in the step before it, which is the value its flops sample.
  // The pin counts as high before the first step, so no reset at power-up is assumed.
  reg       ctl_clk_last;
  reg       clk_last;
  reg       ctl_reset_last;
  reg [2:0] ctl_reset_edges;
  reg [1:0] port_reset_edges;
  wire      ctl_reset_edge = ctl_clk & ~ctl_clk_last & ctl_reset_last;
  wire      port_reset_edge = clk & ~clk_last & ctl_reset_last;

  always @($global_clock) begin
    ctl_clk_last <= ctl_clk;
    clk_last <= clk;
    ctl_reset_last <= ~ctl_rst_n;
    if (ctl_rst_n) begin
      ctl_reset_edges <= 3'd0;
      port_reset_edges <= 2'd0;
    end else begin
      if (ctl_reset_edge && ctl_reset_edges != 3'd4) begin
        ctl_reset_edges <= ctl_reset_edges + 3'd1;
      end
      if (port_reset_edge && port_reset_edges != 2'd3) begin
        port_reset_edges <= port_reset_edges + 2'd1;
      end
    end
  end

  always @* begin
    if (ctl_reset_last && ctl_rst_n) begin
      assume (ctl_reset_edges + ctl_reset_edge >= 4);
      assume (port_reset_edges + port_reset_edge >= 3);
    end
  end

  // Hold test_mode still
  // Interface, Ports: test_mode is static.
  reg started;
  reg test_mode_last;

  always @($global_clock) begin
    started <= 1'b1;
    test_mode_last <= test_mode;
  end

  always @* begin
    if (started) begin
      assume (test_mode == test_mode_last);
    end
  end

  // Compare every output in every step
  always @* assert (design_reg_ack == mutant_reg_ack);
  always @* assert (design_reg_rdata == mutant_reg_rdata);

  generate
    if (COMPARE_ACCESS) begin : g_access_compare
      always @* assert (design_access_valid == mutant_access_valid);
      always @* assert (design_access_write == mutant_access_write);
      always @* assert (design_access_addr == mutant_access_addr);
      always @* assert (design_access_wdata == mutant_access_wdata);
    end else begin : g_core_compare
      always @* assert (design_cfg_write == mutant_cfg_write);
      always @* assert (design_cfg_addr == mutant_cfg_addr);
      always @* assert (design_cfg_wdata == mutant_cfg_wdata);
      always @* assert (design_regfile_write == mutant_regfile_write);
      always @* assert (design_regfile_addr == mutant_regfile_addr);
      always @* assert (design_regfile_wdata == mutant_regfile_wdata);
      always @* assert (design_overflow_clear == mutant_overflow_clear);
      always @* assert (design_hist_read_start == mutant_hist_read_start);
      always @* assert (design_hist_read_addr == mutant_hist_read_addr);
      always @* assert (design_hist_read_field == mutant_hist_read_field);
      always @* assert (design_period == mutant_period);
      always @* assert (design_period_write == mutant_period_write);
      always @* assert (design_minimum == mutant_minimum);
    end
  endgenerate

endmodule
