// Bunch-crossing identification block
module bcid #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire [LANES-1:0]    in_valid,
  input  wire [5*LANES-1:0]  in_channel,
  input  wire [10*LANES-1:0] in_sample,
  input  wire [LANES-1:0]    in_parity,
  input  wire [LANES-1:0]    in_crossing,
  output wire [LANES-1:0]    out_valid,
  output wire [5*LANES-1:0]  out_channel,
  output wire [LANES-1:0]    out_crossing,
  output wire [LANES-1:0]    out_tag,
  output wire [10*LANES-1:0] out_energy,
  output wire [5*LANES-1:0]  out_phase,
  input  wire                ctl_clk,
  input  wire                ctl_rst_n,
  input  wire                reg_req,
  input  wire                reg_write,
  input  wire [15:0]         reg_addr,
  input  wire [31:0]         reg_wdata,
  output wire                reg_ack,
  output wire [31:0]         reg_rdata,
  input  wire                test_mode,
  input  wire                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [8:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [8:0]          scan_out
);

  // Reset synchronizers
  wire rst;
  wire ctl_rst;
  wire port_rst;

  bcid_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_out   (rst)
  );

  bcid_reset_sync u_control_reset_sync (
    .clk       (ctl_clk),
    .rst_n_in  (ctl_rst_n),
    .test_mode (test_mode),
    .rst_out   (ctl_rst)
  );

  // Bring the control reset into the core
  // It clears the core side of the register port, so that a control reset alone ends a pending access.
  bcid_reset_sync u_port_reset_sync (
    .clk       (clk),
    .rst_n_in  (ctl_rst_n),
    .test_mode (test_mode),
    .rst_out   (port_rst)
  );

  // Initialization sweep
  wire       init_active;
  wire [7:0] init_addr;
  wire       init_done;

  bcid_init u_init (
    .clk         (clk),
    .rst         (rst),
    .init_active (init_active),
    .init_addr   (init_addr),
    .init_done   (init_done)
  );

  // Register port
  wire        access_valid;
  wire        access_write;
  wire [15:0] access_addr;
  wire [31:0] access_wdata;
  wire        access_done;
  wire [31:0] access_rdata;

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

  // Core registers
  wire [LANES-1:0]    cfg_write;
  wire [7*LANES-1:0]  cfg_addr;
  wire [31:0]         cfg_wdata;
  wire [32*LANES-1:0] cfg_rdata;
  wire                regfile_write;
  wire [5:0]          regfile_addr;
  wire [31:0]         regfile_wdata;
  wire [31:0]         regfile_rdata;
  wire [LANES-1:0]    overflow_clear;
  wire [16*LANES-1:0] overflow_count;
  wire [LANES-1:0]    hist_read_start;
  wire [7:0]          hist_read_addr;
  wire [1:0]          hist_read_field;
  wire [LANES-1:0]    hist_read_done;
  wire [16*LANES-1:0] hist_read_count;
  wire [20:0]         period;
  wire                period_write;
  wire [15:0]         minimum;
  wire                scan_busy;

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

  // Selection unit
  wire [LANES-1:0]    scan_read_start;
  wire [7:0]          scan_read_addr;
  wire [LANES-1:0]    scan_read_done;
  wire [64*LANES-1:0] scan_read_data;
  wire [LANES-1:0]    phase_write;
  wire [4:0]          phase_channel;
  wire [4:0]          phase_index;

  bcid_select #(
    .LANES (LANES)
  ) u_select (
    .clk             (clk),
    .rst             (rst),
    .period          (period),
    .period_write    (period_write),
    .minimum         (minimum),
    .scan_busy       (scan_busy),
    .scan_read_start (scan_read_start),
    .scan_read_addr  (scan_read_addr),
    .scan_read_done  (scan_read_done),
    .scan_read_data  (scan_read_data),
    .phase_write     (phase_write),
    .phase_channel   (phase_channel),
    .phase_index     (phase_index)
  );

  // Register file
  wire [5*LANES-1:0]  coef_index;
  wire [30*LANES-1:0] coef_set;
  wire [25*LANES-1:0] bound_index;
  wire [40*LANES-1:0] bound_value;

  bcid_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .write       (regfile_write),
    .addr        (regfile_addr),
    .wdata       (regfile_wdata),
    .rdata       (regfile_rdata),
    .coef_index  (coef_index),
    .coef_set    (coef_set),
    .bound_index (bound_index),
    .bound_value (bound_value)
  );

  // Lanes and histograms
  genvar i;
  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_lane
      wire       pulse_valid;
      wire [4:0] pulse_channel;
      wire [4:0] pulse_bin;

      bcid_lane u_lane (
        .clk           (clk),
        .rst           (rst),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .init_active   (init_active),
        .init_addr     (init_addr),
        .in_valid      (in_valid[i]),
        .in_channel    (in_channel[5*i +: 5]),
        .in_sample     (in_sample[10*i +: 10]),
        .in_parity     (in_parity[i]),
        .in_crossing   (in_crossing[i]),
        .out_valid     (out_valid[i]),
        .out_channel   (out_channel[5*i +: 5]),
        .out_crossing  (out_crossing[i]),
        .out_tag       (out_tag[i]),
        .out_energy    (out_energy[10*i +: 10]),
        .out_phase     (out_phase[5*i +: 5]),
        .cfg_write     (cfg_write[i]),
        .cfg_addr      (cfg_addr[7*i +: 7]),
        .cfg_wdata     (cfg_wdata),
        .cfg_rdata     (cfg_rdata[32*i +: 32]),
        .sel_write     (phase_write[i]),
        .sel_channel   (phase_channel),
        .sel_phase     (phase_index),
        .coef_index    (coef_index[5*i +: 5]),
        .coef_set      (coef_set[30*i +: 30]),
        .bound_index   (bound_index[25*i +: 25]),
        .bound_value   (bound_value[40*i +: 40]),
        .pulse_valid   (pulse_valid),
        .pulse_channel (pulse_channel),
        .pulse_bin     (pulse_bin)
      );

      bcid_hist u_hist (
        .clk             (clk),
        .rst             (rst),
        .test_mode       (test_mode),
        .init_active     (init_active),
        .init_addr       (init_addr),
        .pulse_valid     (pulse_valid),
        .pulse_channel   (pulse_channel),
        .pulse_bin       (pulse_bin),
        .overflow_clear  (overflow_clear[i]),
        .overflow_count  (overflow_count[16*i +: 16]),
        .read_cancel     (port_rst),
        .port_read_start (hist_read_start[i]),
        .port_read_addr  (hist_read_addr),
        .port_read_field (hist_read_field),
        .port_read_done  (hist_read_done[i]),
        .port_read_count (hist_read_count[16*i +: 16]),
        .scan_read_start (scan_read_start[i]),
        .scan_read_addr  (scan_read_addr),
        .scan_read_done  (scan_read_done[i]),
        .scan_read_data  (scan_read_data[64*i +: 64])
      );
    end
  endgenerate

  // Leave scan outputs to the flow
  assign scan_out = 9'd0;

endmodule
