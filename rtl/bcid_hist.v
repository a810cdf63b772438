// Histogram updater
module bcid_hist (
  input  wire        clk,
  input  wire        rst,
  input  wire        test_mode,
  input  wire        init_active,
  input  wire [7:0]  init_addr,
  input  wire        pulse_valid,
  input  wire [4:0]  pulse_channel,
  input  wire [4:0]  pulse_bin,
  input  wire        overflow_clear,
  output wire [15:0] overflow_count,
  input  wire        read_cancel,
  input  wire        port_read_start,
  input  wire [7:0]  port_read_addr,
  input  wire [1:0]  port_read_field,
  output wire        port_read_done,
  output wire [15:0] port_read_count,
  input  wire        scan_read_start,
  input  wire [7:0]  scan_read_addr,
  output wire        scan_read_done,
  output wire [63:0] scan_read_data
);

  localparam DEPTH = 16;

  // Pulse queue
  reg [9:0] fifo_entry [0:DEPTH-1];
  reg [3:0] write_pointer;
  reg [3:0] read_pointer;
  reg [4:0] fifo_count;

  // Pending requests
  reg       port_pending_q;
  reg [7:0] port_addr_q;
  reg [1:0] port_field_q;
  reg       scan_pending_q;
  reg [7:0] scan_addr_q;

  // RAM operation registers
  reg       ram_enable_q;
  reg       ram_write_q;
  reg [7:0] ram_addr_q;
  reg       increment_q;
  reg [3:0] field_select_q;
  reg       update_read_q;
  reg       port_read_q;
  reg       scan_read_q;

  // Read data capture
  reg        port_capture_q;
  reg        port_done_q;
  reg [15:0] port_count_q;
  reg        scan_capture_q;
  reg        scan_done_q;
  reg [63:0] scan_data_q;

  reg [15:0] overflow_q;

  wire [63:0] ram_read_data;
  wire [63:0] ram_write_data;

  // Arbitrate the idle port
  // The second half of a locked pair always follows its read, so no other access can reach the word in between.
  wire [9:0] fifo_head = fifo_entry[read_pointer];
  wire       fifo_empty = (fifo_count == 5'd0);
  wire       fifo_full = (fifo_count == DEPTH);
  wire       pair_second = update_read_q | scan_read_q;
  wire       port_free = ~pair_second & ~init_active;
  wire       issue_update = port_free & ~fifo_empty;
  wire       issue_port = port_free & fifo_empty & port_pending_q;
  wire       issue_scan = port_free & fifo_empty & ~port_pending_q & scan_pending_q;

  // Accept a pulse unless the queue stays full
  wire push = pulse_valid & (~fifo_full | issue_update);
  wire lost = pulse_valid & ~push;

  // Store pulses
  always @(posedge clk) begin
    if (push) begin
      fifo_entry[write_pointer] <= {pulse_channel, pulse_bin};
    end
  end

  // Track queue pointers
  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fifo_count <= 5'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (issue_update) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (push & ~issue_update) begin
        fifo_count <= fifo_count + 5'd1;
      end else if (issue_update & ~push) begin
        fifo_count <= fifo_count - 5'd1;
      end
    end
  end

  // Count lost pulses
  // A clear and a lost pulse in the same cycle leave the counter at zero.
  always @(posedge clk) begin
    if (rst | overflow_clear) begin
      overflow_q <= 16'd0;
    end else if (lost & (overflow_q != 16'hFFFF)) begin
      overflow_q <= overflow_q + 16'd1;
    end
  end

  // Hold register-port request
  always @(posedge clk) begin
    if (rst | read_cancel) begin
      port_pending_q <= 1'b0;
    end else if (port_read_start) begin
      port_pending_q <= 1'b1;
    end else if (issue_port) begin
      port_pending_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (port_read_start) begin
      port_addr_q <= port_read_addr;
      port_field_q <= port_read_field;
    end
  end

  // Hold selection request
  always @(posedge clk) begin
    if (rst) begin
      scan_pending_q <= 1'b0;
    end else if (scan_read_start) begin
      scan_pending_q <= 1'b1;
    end else if (issue_scan) begin
      scan_pending_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (scan_read_start) begin
      scan_addr_q <= scan_read_addr;
    end
  end

  // Register the next RAM operation
  always @(posedge clk) begin
    if (rst) begin
      ram_enable_q <= 1'b0;
      ram_write_q <= 1'b0;
      increment_q <= 1'b0;
      update_read_q <= 1'b0;
      port_read_q <= 1'b0;
      scan_read_q <= 1'b0;
    end else begin
      ram_enable_q <= init_active | pair_second | issue_update | issue_port | issue_scan;
      ram_write_q <= init_active | pair_second;
      increment_q <= update_read_q;
      update_read_q <= issue_update;
      port_read_q <= issue_port;
      scan_read_q <= issue_scan;
    end
  end

  always @(posedge clk) begin
    if (init_active) begin
      ram_addr_q <= init_addr;
    end else if (issue_update) begin
      ram_addr_q <= {fifo_head[9:5], fifo_head[4:2]};
    end else if (issue_port) begin
      ram_addr_q <= port_addr_q;
    end else if (issue_scan) begin
      ram_addr_q <= scan_addr_q;
    end
  end

  always @(posedge clk) begin
    if (issue_update) begin
      field_select_q <= 4'b0001 << fifo_head[1:0];
    end
  end

  bcid_hist_ram u_hist_ram (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (ram_enable_q),
    .write_enable (ram_write_q),
    .addr         (ram_addr_q),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // Increment the selected count
  // The read data arrive late in the cycle, so every field is incremented in parallel and the registered field select only picks one.
  genvar field;
  generate
    for (field = 0; field < 4; field = field + 1) begin : g_field
      wire [15:0] count = ram_read_data[16*field +: 16];
      wire        saturated = &count;
      wire [15:0] next_count = saturated ? count : count + 16'd1;
      wire [15:0] update = field_select_q[field] ? next_count : count;
      assign ram_write_data[16*field +: 16] = increment_q ? update : 16'd0;
    end
  endgenerate

  // Capture register-port read data
  always @(posedge clk) begin
    if (rst | read_cancel) begin
      port_capture_q <= 1'b0;
      port_done_q <= 1'b0;
    end else begin
      port_capture_q <= port_read_q;
      port_done_q <= port_capture_q;
    end
  end

  always @(posedge clk) begin
    if (port_capture_q) begin
      port_count_q <= ram_read_data[16*port_field_q +: 16];
    end
  end

  // Capture selection read data
  always @(posedge clk) begin
    if (rst) begin
      scan_capture_q <= 1'b0;
      scan_done_q <= 1'b0;
    end else begin
      scan_capture_q <= scan_read_q;
      scan_done_q <= scan_capture_q;
    end
  end

  always @(posedge clk) begin
    if (scan_capture_q) begin
      scan_data_q <= ram_read_data;
    end
  end

  assign overflow_count = overflow_q;
  assign port_read_done = port_done_q;
  assign port_read_count = port_count_q;
  assign scan_read_done = scan_done_q;
  assign scan_read_data = scan_data_q;

endmodule
