// Mutant equivalence miter
module bcid_regs_miter #(
  parameter LANES = 4
) (
  input  wire                   ctl_clk,
  input  wire                   ctl_rst,
  input  wire                   reg_req,
  input  wire                   reg_write,
  input  wire [15:0]            reg_addr,
  input  wire [31:0]            reg_wdata,
  input  wire                   clk,
  input  wire                   rst,
  input  wire                   port_rst,
  input  wire                   init_done,
  input  wire                   scan_busy,
  input  wire [32*LANES-1:0]    cfg_rdata,
  input  wire [31:0]            regfile_rdata,
  input  wire [16*LANES-1:0]    overflow_count,
  input  wire [LANES-1:0]       hist_read_done,
  input  wire [16*LANES-1:0]    hist_read_count
);

  wire                   design_reg_ack;
  wire [31:0]            design_reg_rdata;
  wire                   design_access_valid;
  wire                   design_access_write;
  wire [15:0]            design_access_addr;
  wire [31:0]            design_access_wdata;
  wire                   design_access_done;
  wire [31:0]            design_access_rdata;
  wire [LANES-1:0]       design_cfg_write;
  wire [7*LANES-1:0]     design_cfg_addr;
  wire [31:0]            design_cfg_wdata;
  wire                   design_regfile_write;
  wire [5:0]             design_regfile_addr;
  wire [31:0]            design_regfile_wdata;
  wire [LANES-1:0]       design_overflow_clear;
  wire [LANES-1:0]       design_hist_read_start;
  wire [7:0]             design_hist_read_addr;
  wire [1:0]             design_hist_read_field;
  wire [20:0]            design_period;
  wire                   design_period_write;
  wire [15:0]            design_minimum;

  wire                   mutant_reg_ack;
  wire [31:0]            mutant_reg_rdata;
  wire                   mutant_access_valid;
  wire                   mutant_access_write;
  wire [15:0]            mutant_access_addr;
  wire [31:0]            mutant_access_wdata;
  wire                   mutant_access_done;
  wire [31:0]            mutant_access_rdata;
  wire [LANES-1:0]       mutant_cfg_write;
  wire [7*LANES-1:0]     mutant_cfg_addr;
  wire [31:0]            mutant_cfg_wdata;
  wire                   mutant_regfile_write;
  wire [5:0]             mutant_regfile_addr;
  wire [31:0]            mutant_regfile_wdata;
  wire [LANES-1:0]       mutant_overflow_clear;
  wire [LANES-1:0]       mutant_hist_read_start;
  wire [7:0]             mutant_hist_read_addr;
  wire [1:0]             mutant_hist_read_field;
  wire [20:0]            mutant_period;
  wire                   mutant_period_write;
  wire [15:0]            mutant_minimum;

  // Design copy
  // The inputs that the rest of bcid drives are left free, so the result holds wherever the pair sits.
  // The mutated register reaches nothing outside the pair except through its outputs.
  bcid_regs_pair #(
    .LANES  (LANES),
    .MUTANT (0)
  ) u_design (
    .ctl_clk         (ctl_clk),
    .ctl_rst         (ctl_rst),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .clk             (clk),
    .rst             (rst),
    .port_rst        (port_rst),
    .init_done       (init_done),
    .scan_busy       (scan_busy),
    .cfg_rdata       (cfg_rdata),
    .regfile_rdata   (regfile_rdata),
    .overflow_count  (overflow_count),
    .hist_read_done  (hist_read_done),
    .hist_read_count (hist_read_count),
    .reg_ack         (design_reg_ack),
    .reg_rdata       (design_reg_rdata),
    .access_valid    (design_access_valid),
    .access_write    (design_access_write),
    .access_addr     (design_access_addr),
    .access_wdata    (design_access_wdata),
    .access_done     (design_access_done),
    .access_rdata    (design_access_rdata),
    .cfg_write       (design_cfg_write),
    .cfg_addr        (design_cfg_addr),
    .cfg_wdata       (design_cfg_wdata),
    .regfile_write   (design_regfile_write),
    .regfile_addr    (design_regfile_addr),
    .regfile_wdata   (design_regfile_wdata),
    .overflow_clear  (design_overflow_clear),
    .hist_read_start (design_hist_read_start),
    .hist_read_addr  (design_hist_read_addr),
    .hist_read_field (design_hist_read_field),
    .period          (design_period),
    .period_write    (design_period_write),
    .minimum         (design_minimum)
  );

  // Mutated copy
  bcid_regs_pair #(
    .LANES  (LANES),
    .MUTANT (1)
  ) u_mutant (
    .ctl_clk         (ctl_clk),
    .ctl_rst         (ctl_rst),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .clk             (clk),
    .rst             (rst),
    .port_rst        (port_rst),
    .init_done       (init_done),
    .scan_busy       (scan_busy),
    .cfg_rdata       (cfg_rdata),
    .regfile_rdata   (regfile_rdata),
    .overflow_count  (overflow_count),
    .hist_read_done  (hist_read_done),
    .hist_read_count (hist_read_count),
    .reg_ack         (mutant_reg_ack),
    .reg_rdata       (mutant_reg_rdata),
    .access_valid    (mutant_access_valid),
    .access_write    (mutant_access_write),
    .access_addr     (mutant_access_addr),
    .access_wdata    (mutant_access_wdata),
    .access_done     (mutant_access_done),
    .access_rdata    (mutant_access_rdata),
    .cfg_write       (mutant_cfg_write),
    .cfg_addr        (mutant_cfg_addr),
    .cfg_wdata       (mutant_cfg_wdata),
    .regfile_write   (mutant_regfile_write),
    .regfile_addr    (mutant_regfile_addr),
    .regfile_wdata   (mutant_regfile_wdata),
    .overflow_clear  (mutant_overflow_clear),
    .hist_read_start (mutant_hist_read_start),
    .hist_read_addr  (mutant_hist_read_addr),
    .hist_read_field (mutant_hist_read_field),
    .period          (mutant_period),
    .period_write    (mutant_period_write),
    .minimum         (mutant_minimum)
  );

  // Compare every output in every step
  always @* assert (design_reg_ack == mutant_reg_ack);
  always @* assert (design_reg_rdata == mutant_reg_rdata);
  always @* assert (design_access_valid == mutant_access_valid);
  always @* assert (design_access_write == mutant_access_write);
  always @* assert (design_access_addr == mutant_access_addr);
  always @* assert (design_access_wdata == mutant_access_wdata);
  always @* assert (design_access_done == mutant_access_done);
  always @* assert (design_access_rdata == mutant_access_rdata);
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

endmodule
