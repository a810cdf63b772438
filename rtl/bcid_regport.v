// Register port and clock crossing
module bcid_regport (
  input  wire        ctl_clk,
  input  wire        ctl_rst,
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [15:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,
  input  wire        clk,
  input  wire        rst,
  input  wire        port_rst,
  input  wire        core_ready,
  output wire        access_valid,
  output wire        access_write,
  output wire [15:0] access_addr,
  output wire [31:0] access_wdata,
  input  wire        access_done,
  input  wire [31:0] access_rdata
);

  // Pin registers
  reg        req_pin_q;
  reg        write_pin_q;
  reg [15:0] addr_pin_q;
  reg [31:0] wdata_pin_q;

  // Control-side handshake
  reg        request_q;
  reg        hold_write_q;
  reg [15:0] hold_addr_q;
  reg [31:0] hold_wdata_q;
  reg        reg_ack_q;
  reg [31:0] reg_rdata_q;
  wire       ack_sync;

  // Core-side handshake
  wire       request_sync;
  reg        busy_q;
  reg        valid_q;
  reg        command_write_q;
  reg [15:0] command_addr_q;
  reg [31:0] command_wdata_q;
  reg        ack_q;
  reg [31:0] rdata_q;

  // Register the port inputs
  always @(posedge ctl_clk) begin
    if (ctl_rst) begin
      req_pin_q <= 1'b0;
    end else begin
      req_pin_q <= reg_req;
    end
  end

  always @(posedge ctl_clk) begin
    write_pin_q <= reg_write;
    addr_pin_q <= reg_addr;
    wdata_pin_q <= reg_wdata;
  end

  // Accept a request once the previous one has ended
  wire accept = req_pin_q & ~request_q & ~ack_sync & ~reg_ack_q;

  always @(posedge ctl_clk) begin
    if (ctl_rst) begin
      request_q <= 1'b0;
    end else if (accept) begin
      request_q <= 1'b1;
    end else if (~req_pin_q) begin
      request_q <= 1'b0;
    end
  end

  // Hold the command for the core
  // These registers have no reset, so an access the core has already started completes with the values presented.
  always @(posedge ctl_clk) begin
    if (accept) begin
      hold_write_q <= write_pin_q;
      hold_addr_q <= addr_pin_q;
      hold_wdata_q <= wdata_pin_q;
    end
  end

  // Synchronize the request into the core
  bcid_sync u_request_sync (
    .clk (clk),
    .rst (port_rst),
    .d   (request_q),
    .q   (request_sync)
  );

  // Start an access in the core
  // A core reset or the initialization sweep only delays the start, and the acknowledge guards against a second start.
  wire start = request_sync & ~busy_q & ~ack_q & ~rst & core_ready;

  always @(posedge clk) begin
    if (port_rst | rst) begin
      busy_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      valid_q <= start;
      if (start) begin
        busy_q <= 1'b1;
      end else if (access_done) begin
        busy_q <= 1'b0;
      end
    end
  end

  // Capture the held command
  // The enable follows the synchronized request, and the control side keeps the command still until the acknowledge falls.
  always @(posedge clk) begin
    if (start) begin
      command_write_q <= hold_write_q;
      command_addr_q <= hold_addr_q;
      command_wdata_q <= hold_wdata_q;
    end
  end

  // Raise the acknowledge with the read data
  // Only the control reset clears these, so a raised acknowledge survives a core reset until the request falls.
  always @(posedge clk) begin
    if (port_rst) begin
      ack_q <= 1'b0;
    end else if (access_done) begin
      ack_q <= 1'b1;
    end else if (~request_sync) begin
      ack_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (port_rst) begin
      rdata_q <= 32'd0;
    end else if (access_done) begin
      rdata_q <= access_rdata;
    end
  end

  // Synchronize the acknowledge back
  bcid_sync u_ack_sync (
    .clk (ctl_clk),
    .rst (ctl_rst),
    .d   (ack_q),
    .q   (ack_sync)
  );

  // Drive the port outputs
  // Read data are held in the core while its acknowledge is high, so they are captured on the rising synchronized acknowledge.
  always @(posedge ctl_clk) begin
    if (ctl_rst) begin
      reg_ack_q <= 1'b0;
    end else begin
      reg_ack_q <= ack_sync;
    end
  end

  always @(posedge ctl_clk) begin
    if (ctl_rst) begin
      reg_rdata_q <= 32'd0;
    end else if (ack_sync & ~reg_ack_q) begin
      reg_rdata_q <= rdata_q;
    end
  end

  assign reg_ack = reg_ack_q;
  assign reg_rdata = reg_rdata_q;
  assign access_valid = valid_q;
  assign access_write = command_write_q;
  assign access_addr = command_addr_q;
  assign access_wdata = command_wdata_q;

endmodule
