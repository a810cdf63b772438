// Histogram RAM wrapper
module bcid_hist_ram (
  input  wire        clk,
  input  wire        test_mode,
  input  wire        enable,
  input  wire        write_enable,
  input  wire [7:0]  addr,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);

  // Hold the macro idle during test
  wire chip_enable = enable & ~test_mode;
  wire macro_write = write_enable & ~test_mode;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (macro_write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
