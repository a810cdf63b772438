// Register port and core access pair
module bcid_regs_pair #(
  parameter LANES = 4,
  parameter MUTANT = 0
) (
  input  wire                ctl_clk,
  input  wire                ctl_rst,
  input  wire                reg_req,
  input  wire                reg_write,
  input  wire [15:0]         reg_addr,
  input  wire [31:0]         reg_wdata,
  output wire                reg_ack,
  output wire [31:0]         reg_rdata,
  input  wire                clk,
  input  wire                rst,
  input  wire                port_rst,
  input  wire                init_done,
  input  wire                scan_busy,
  output wire                access_valid,
  output wire                access_write,
  output wire [15:0]         access_addr,
  output wire [31:0]         access_wdata,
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
  output wire [15:0]         minimum
);

  // Register port, wired as in bcid
  bcid_regport u_regport (
    .ctl_clk      (ctl_clk),
    .ctl_rst      (ctl_rst),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst          (rst),
    .port_rst     (port_rst),
    .core_ready   (init_done),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  // Core register access, as designed or mutated
  generate
    if (MUTANT) begin : g_mutant
      bcid_core_regs_mutant #(
        .LANES (LANES)
      ) u_core_regs (
        .clk             (clk),
        .rst             (rst),
        .port_rst        (port_rst),
        .access_valid    (access_valid),
        .access_write    (access_write),
        .access_addr     (access_addr),
        .access_wdata    (access_wdata),
        .access_done     (access_done),
        .access_rdata    (access_rdata),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_rdata       (cfg_rdata),
        .regfile_write   (regfile_write),
        .regfile_addr    (regfile_addr),
        .regfile_wdata   (regfile_wdata),
        .regfile_rdata   (regfile_rdata),
        .overflow_clear  (overflow_clear),
        .overflow_count  (overflow_count),
        .hist_read_start (hist_read_start),
        .hist_read_addr  (hist_read_addr),
        .hist_read_field (hist_read_field),
        .hist_read_done  (hist_read_done),
        .hist_read_count (hist_read_count),
        .period          (period),
        .period_write    (period_write),
        .minimum         (minimum),
        .init_done       (init_done),
        .scan_busy       (scan_busy)
      );
    end else begin : g_design
      bcid_core_regs #(
        .LANES (LANES)
      ) u_core_regs (
        .clk             (clk),
        .rst             (rst),
        .port_rst        (port_rst),
        .access_valid    (access_valid),
        .access_write    (access_write),
        .access_addr     (access_addr),
        .access_wdata    (access_wdata),
        .access_done     (access_done),
        .access_rdata    (access_rdata),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_rdata       (cfg_rdata),
        .regfile_write   (regfile_write),
        .regfile_addr    (regfile_addr),
        .regfile_wdata   (regfile_wdata),
        .regfile_rdata   (regfile_rdata),
        .overflow_clear  (overflow_clear),
        .overflow_count  (overflow_count),
        .hist_read_start (hist_read_start),
        .hist_read_addr  (hist_read_addr),
        .hist_read_field (hist_read_field),
        .hist_read_done  (hist_read_done),
        .hist_read_count (hist_read_count),
        .period          (period),
        .period_write    (period_write),
        .minimum         (minimum),
        .init_done       (init_done),
        .scan_busy       (scan_busy)
      );
    end
  endgenerate

endmodule
