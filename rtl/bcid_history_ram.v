// History RAM wrapper
module bcid_history_ram (
  input  wire        clk,
  input  wire        test_mode,
  input  wire        read_enable,
  input  wire [5:0]  read_addr,
  output wire [63:0] read_data,
  input  wire        write_enable,
  input  wire [5:0]  write_addr,
  input  wire [63:0] write_data
);

  // Hold the macro idle during test
  wire macro_read = read_enable & ~test_mode;
  wire macro_write = write_enable & ~test_mode;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_write),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
