// Freeport-BCID testbench
`timescale 1ns / 1ps

module bcid_tb;

  localparam int LANES = 4;
  localparam int CHANNELS = 24;
  localparam int LANE_BITS = 36;
  localparam int LINE_BITS = LANES * LANE_BITS;
  localparam int STIMULUS_DEPTH = 8192;
  localparam int PROGRAM_DEPTH = 2048;
  localparam int SWEEP_CYCLES = 256;
  localparam int LATENCY_LIMIT = 9;
  localparam int DROP_WINDOW = 16;
  localparam int DRAIN_CYCLES = 40;
  localparam int ACK_TIMEOUT = 5000;
  localparam int POLL_LIMIT = 1000;
  localparam int FAILURE_LIMIT = 20;
  localparam logic [15:0] LANE_BASE = 16'h0100;
  localparam logic [15:0] HISTOGRAM_BASE = 16'h8000;

  // Program operations, as model/gen_cases.py writes them
  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_READ_EITHER = 3;
  localparam int OP_READ_AT_MOST = 4;
  localparam int OP_POLL = 5;
  localparam int OP_TRAFFIC = 6;
  localparam int OP_SYNC = 7;
  localparam int OP_IDLE = 8;
  localparam int OP_WAIT_TRAFFIC = 9;
  localparam int OP_CORE_RESET = 10;
  localparam int OP_CONTROL_RESET = 11;
  localparam int OP_REQUEST = 12;
  localparam int OP_RELEASE = 13;
  localparam int OP_COMPLETE = 14;
  localparam int OP_ACK_WAIT = 15;
  localparam int OP_PHASE_FREE = 16;
  localparam int OP_CONSERVE = 17;
  localparam int OP_CONTROL_IDLE = 18;
  localparam int OP_NOTE = 19;
  localparam int OP_WATCHDOG = 20;
  localparam int OP_TEST_MODE = 21;
  localparam int OP_LANE_COUNT = 22;

  typedef struct packed {
    longint     capture;
    logic       droppable;
    logic       unchecked;
    logic [4:0] channel;
    logic       crossing;
    logic       tag;
    logic [9:0] energy;
    logic [4:0] phase;
  } expected_t;

  typedef struct {
    int first;
    int count;
    int repeats;
    int number;
  } segment_t;

  typedef enum {
    MASTER_IDLE,
    MASTER_WAIT_ACK,
    MASTER_HOLD,
    MASTER_WAIT_DROP
  } master_state_t;

  // Clocks
  real period_ns = 0.941;
  real control_period_ns = 10.0;
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  always #(period_ns / 2.0) clk = ~clk;

  // Start the control clock at an odd offset, because the domains are asynchronous
  initial begin
    #3.217;
    forever #(control_period_ns / 2.0) ctl_clk = ~ctl_clk;
  end

  // Design
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic [LANES-1:0] in_valid = '0;
  logic [5*LANES-1:0] in_channel = '0;
  logic [10*LANES-1:0] in_sample = '0;
  logic [LANES-1:0] in_parity = '0;
  logic [LANES-1:0] in_crossing = '0;
  logic [LANES-1:0] out_valid;
  logic [5*LANES-1:0] out_channel;
  logic [LANES-1:0] out_crossing;
  logic [LANES-1:0] out_tag;
  logic [10*LANES-1:0] out_energy;
  logic [5*LANES-1:0] out_phase;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  bcid dut (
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

  // Failures
  string test_name;
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL: %0t: %s", $realtime, message);
    if (failures >= FAILURE_LIMIT) finish_run();
  endtask

  // Clock edges
  longint edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  // Traffic
  logic [LINE_BITS-1:0] stimulus [STIMULUS_DEPTH];
  segment_t segment_queue [$];
  segment_t segment;
  bit traffic_active = 1'b0;
  int traffic_position = 0;
  int traffic_segment = -1;
  int segments_queued = 0;

  // Size the queue array to a power of two
  // With Verilator 5.046, a push or pop on a queue taken from a bounds-checked array of any other
  // size acts on a copy, and the expected results would be lost.
  expected_t expected_queue [1 << $clog2(LANES)][$];

  longint accepted [LANES];
  longint delivered [LANES];
  longint dropped [LANES];
  int largest_latency = 0;

  task automatic drive_lane(input int lane, input logic [LANE_BITS-1:0] word);
    expected_t entry;
    in_valid[lane] = word[34];
    in_channel[5*lane +: 5] = word[34] ? word[33:29] : 5'($urandom);
    in_sample[10*lane +: 10] = word[34] ? word[28:19] : 10'($urandom);
    in_parity[lane] = word[34] ? word[18] : 1'($urandom);
    in_crossing[lane] = word[34] ? word[17] : 1'($urandom);
    if (word[35]) begin
      entry.capture = edge_count + 1;
      entry.droppable = word[0];
      entry.unchecked = test_mode;
      entry.channel = word[33:29];
      entry.crossing = word[17];
      entry.tag = word[16];
      entry.energy = word[15:6];
      entry.phase = word[5:1];
      expected_queue[lane].push_back(entry);
      accepted[lane]++;
    end
  endtask

  always @(negedge clk) begin
    if (!traffic_active && segment_queue.size() > 0) begin
      segment = segment_queue.pop_front();
      traffic_active = 1'b1;
      traffic_position = 0;
      traffic_segment = segment.number;
    end
    if (traffic_active) begin
      for (int lane = 0; lane < LANES; lane++) begin
        drive_lane(lane, stimulus[segment.first + traffic_position % segment.count][LANE_BITS*lane +: LANE_BITS]);
      end
      traffic_position++;
      if (traffic_position == segment.count * segment.repeats) traffic_active = 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) drive_lane(lane, '0);
    end
  end

  // Result checks
  bit checking = 1'b0;
  bit phase_free = 1'b0;
  bit phase_switched [LANES][CHANNELS];
  logic [4:0] phase_new [LANES][CHANNELS];

  task automatic check_phase(input int lane, input expected_t entry, input logic [4:0] phase);
    if (!phase_free) begin
      if (phase !== entry.phase) fail($sformatf("lane %0d channel %0d: phase %0d, expected %0d", lane, entry.channel, phase, entry.phase));
    end else if (phase_switched[lane][entry.channel]) begin
      if (phase !== phase_new[lane][entry.channel])
        fail($sformatf("lane %0d channel %0d: phase %0d after it had moved to %0d", lane, entry.channel, phase, phase_new[lane][entry.channel]));
    end else if (phase !== entry.phase) begin
      phase_switched[lane][entry.channel] = 1'b1;
      phase_new[lane][entry.channel] = phase;
    end
  endtask

  task automatic check_result(input int lane);
    expected_t entry;
    int latency;
    if (expected_queue[lane].size() == 0) begin
      fail($sformatf("lane %0d: result for channel %0d with no accepted sample", lane, out_channel[5*lane +: 5]));
      return;
    end
    entry = expected_queue[lane].pop_front();
    delivered[lane]++;
    latency = int'(edge_count + 1 - entry.capture);
    if (latency > largest_latency) largest_latency = latency;
    if (latency > LATENCY_LIMIT) fail($sformatf("lane %0d: result after %0d cycles", lane, latency));

    // Compare no fields of a result from a sample taken in test mode
    if (entry.unchecked) return;

    if (out_channel[5*lane +: 5] !== entry.channel || out_crossing[lane] !== entry.crossing || out_tag[lane] !== entry.tag ||
        out_energy[10*lane +: 10] !== entry.energy) begin
      fail($sformatf("lane %0d result %0d: channel %0d crossing %0d tag %0d energy %0d, expected channel %0d crossing %0d tag %0d energy %0d",
                     lane, delivered[lane] - 1, out_channel[5*lane +: 5], out_crossing[lane], out_tag[lane], out_energy[10*lane +: 10],
                     entry.channel, entry.crossing, entry.tag, entry.energy));
    end
    check_phase(lane, entry, out_phase[5*lane +: 5]);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if ($isunknown(out_valid[lane])) fail($sformatf("lane %0d: out_valid unknown", lane));
        else if (out_valid[lane]) check_result(lane);
      end
    end
  end

  // Check the cleared result registers in a core reset
  // The clear may land on the fourth edge after the fall, so the outputs are judged from then on.
  int core_reset_edges = 0;

  always @(posedge clk) core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;

  always @(negedge clk) begin
    if (!rst_n && core_reset_edges >= 4) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (out_valid[lane] !== 1'b0 || out_channel[5*lane +: 5] !== '0 || out_crossing[lane] !== 1'b0 || out_tag[lane] !== 1'b0 ||
            out_energy[10*lane +: 10] !== '0 || out_phase[5*lane +: 5] !== '0) begin
          fail($sformatf("lane %0d: valid %b channel %0d crossing %b tag %b energy %0d phase %0d in the core reset, expected all 0",
                         lane, out_valid[lane], out_channel[5*lane +: 5], out_crossing[lane], out_tag[lane],
                         out_energy[10*lane +: 10], out_phase[5*lane +: 5]));
        end
      end
    end
  end

  // Drop the results that a core reset may cut off, and no others
  task automatic flush_results();
    expected_t entry;
    for (int lane = 0; lane < LANES; lane++) begin
      while (expected_queue[lane].size() > 0) begin
        entry = expected_queue[lane].pop_front();
        dropped[lane]++;
        if (!entry.droppable) fail($sformatf("lane %0d: result for channel %0d lost before the core reset", lane, entry.channel));
      end
    end
  endtask

  // Register master
  master_state_t master_state = MASTER_IDLE;
  bit request_start = 1'b0;
  bit request_hold = 1'b0;
  bit request_release = 1'b0;
  bit request_done = 1'b1;
  bit request_abandoned = 1'b0;
  logic request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [31:0] response_data;
  realtime ack_time;
  int master_wait = 0;
  int control_reset_edges = 0;
  bit control_checking = 1'b0;

  always @(posedge ctl_clk) control_reset_edges <= ctl_rst_n ? 0 : control_reset_edges + 1;

  always @(negedge ctl_clk) begin
    if (!ctl_rst_n) begin
      if (master_state != MASTER_IDLE) begin
        request_abandoned = 1'b1;
        request_done = 1'b1;
      end
      master_state = MASTER_IDLE;
      reg_req = 1'b0;
      if (control_checking && control_reset_edges >= 3 && (reg_ack !== 1'b0 || reg_rdata !== '0))
        fail("reg_ack or reg_rdata not 0 in the control reset");
    end else begin
      case (master_state)
        MASTER_IDLE: begin
          if (control_checking && reg_ack !== 1'b0) fail("reg_ack high with no request");
          if (request_start) begin
            request_start = 1'b0;
            reg_req = 1'b1;
            reg_write = request_write;
            reg_addr = request_address;
            reg_wdata = request_data;
            master_wait = 0;
            master_state = MASTER_WAIT_ACK;
          end else begin
            reg_write = 1'($urandom);
            reg_addr = 16'($urandom);
            reg_wdata = $urandom;
          end
        end
        MASTER_WAIT_ACK: begin
          if (reg_ack === 1'b1) begin
            response_data = reg_rdata;
            ack_time = $realtime;
            if (request_hold) begin
              master_state = MASTER_HOLD;
            end else begin
              reg_req = 1'b0;
              master_state = MASTER_WAIT_DROP;
            end
          end else if (++master_wait > ACK_TIMEOUT) begin
            fail($sformatf("no acknowledge for address %04h", request_address));
            finish_run();
          end
        end
        MASTER_HOLD: begin
          if (reg_ack !== 1'b1) fail("reg_ack fell while reg_req was held");
          if (!request_write && reg_rdata !== response_data) fail("reg_rdata changed while reg_ack was high");
          if (request_release) begin
            request_release = 1'b0;
            reg_req = 1'b0;
            master_wait = 0;
            master_state = MASTER_WAIT_DROP;
          end
        end
        MASTER_WAIT_DROP: begin
          if (reg_ack === 1'b0) begin
            master_state = MASTER_IDLE;
            request_done = 1'b1;
          end else if (!request_write && reg_rdata !== response_data) begin
            fail("reg_rdata changed while reg_ack was high");
          end else if (++master_wait > ACK_TIMEOUT) begin
            fail($sformatf("reg_ack stuck after the request for %04h fell", request_address));
            finish_run();
          end
        end
      endcase
    end
  end

  task automatic start_request(input logic write, input logic [15:0] address, input logic [31:0] data, input bit hold);
    while (!request_done) @(negedge ctl_clk);
    request_write = write;
    request_address = address;
    request_data = data;
    request_hold = hold;
    request_release = 1'b0;
    request_abandoned = 1'b0;
    request_done = 1'b0;
    request_start = 1'b1;
  endtask

  task automatic wait_request();
    while (!request_done) @(negedge ctl_clk);
    if (request_abandoned) fail($sformatf("access to %04h abandoned in a control reset", request_address));
  endtask

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] value);
    start_request(write, address, data, 1'b0);
    wait_request();
    value = response_data;
  endtask

  // Histogram conservation under a scan
  task automatic conserve(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    int lane = int'(a[31:24]);
    int channel = int'(a[23:16]);
    logic [4:0] first_bin = a[12:8];
    logic [4:0] second_bin = a[4:0];
    int first_total = int'(b[31:16]);
    int second_total = int'(b[15:0]);
    logic [4:0] old_phase = c[4:0];
    logic [31:0] value;
    int first_seen;
    int second_seen;
    logic [4:0] phase;
    logic [4:0] predicted;
    logic [15:0] base = HISTOGRAM_BASE + 16'(lane * 16'h400 + channel * 32);
    access(1'b0, base + 16'(first_bin), 0, value);
    first_seen = first_total - int'(value[15:0]);
    access(1'b0, base + 16'(second_bin), 0, value);
    second_seen = second_total - int'(value[15:0]);
    access(1'b0, LANE_BASE + 16'(lane * 16'h100 + 16'h40 + channel), 0, value);
    phase = value[4:0];

    // The scan read a prefix of the channel's alternating pulses and cleared exactly that
    if (second_seen < 0 || first_seen < second_seen || first_seen > second_seen + 1) begin
      fail($sformatf("lane %0d channel %0d: counts %0d and %0d left of %0d and %0d are no prefix of the pulses",
                     lane, channel, first_total - first_seen, second_total - second_seen, first_total, second_total));
      return;
    end
    if (first_seen == 0) predicted = old_phase;
    else if (first_seen > second_seen) predicted = first_bin;
    else predicted = (first_bin < second_bin) ? first_bin : second_bin;
    if (phase !== predicted)
      fail($sformatf("lane %0d channel %0d: phase %0d after a scan that took %0d and %0d counts, expected %0d",
                     lane, channel, phase, first_seen, second_seen, predicted));
    if (phase_switched[lane][channel] && phase_new[lane][channel] !== phase)
      fail($sformatf("lane %0d channel %0d: results showed phase %0d, register holds %0d", lane, channel, phase_new[lane][channel], phase));
  endtask

  // Program
  logic [127:0] program_memory [PROGRAM_DEPTH];
  int reads_checked = 0;
  realtime core_release_time = 0;
  realtime watchdog_ns = 5.0e6;

  task automatic finish_run();
    longint ratio;
    longint lowest = 1000;
    longint compared = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      compared += delivered[lane];
      if (accepted[lane] - dropped[lane] > 0) begin
        ratio = 1000 * delivered[lane] / (accepted[lane] - dropped[lane]);
        if (ratio < lowest) lowest = ratio;
      end
    end
    $display("bcid_tb: %0d results compared, %0d register reads checked", compared, reads_checked);
    $display("FIGURE lane_throughput_permille %0d", lowest);
    $display("FIGURE result_latency_cycles %0d", largest_latency);
    $display("FIGURE cycles %0d", edge_count);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures in %s", failures, test_name);
    $finish;
  endtask

  always @(negedge ctl_clk) begin
    if ($realtime > watchdog_ns) begin
      fail("watchdog");
      finish_run();
    end
  end

  task automatic wait_traffic_done();
    while (traffic_active || segment_queue.size() > 0) @(negedge clk);
  endtask

  task automatic execute(input int step, input logic [31:0] code, input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] value;
    segment_t queued;
    int polls;
    case (code)
      OP_WRITE: access(1'b1, a[15:0], b, value);
      OP_READ: begin
        access(1'b0, a[15:0], 0, value);
        reads_checked++;
        if ((value & c) !== b) fail($sformatf("step %0d: read %04h gave %08h, expected %08h", step, a[15:0], value & c, b));
      end
      OP_READ_EITHER: begin
        access(1'b0, a[15:0], 0, value);
        if (value !== b && value !== c) fail($sformatf("step %0d: read %04h gave %08h, expected %08h or %08h", step, a[15:0], value, b, c));
      end
      OP_READ_AT_MOST: begin
        access(1'b0, a[15:0], 0, value);
        if (value > b) fail($sformatf("step %0d: read %04h gave %0d, more than the %0d pulses sent", step, a[15:0], value, b));
      end
      OP_POLL: begin
        polls = 0;
        do begin
          access(1'b0, a[15:0], 0, value);
          if (++polls > POLL_LIMIT) begin
            fail($sformatf("step %0d: %04h never reached %08h under mask %08h", step, a[15:0], b, c));
            finish_run();
          end
        end while ((value & c) !== b);
      end
      OP_TRAFFIC: begin
        queued.first = int'(a);
        queued.count = int'(b);
        queued.repeats = int'(c);
        queued.number = segments_queued++;
        segment_queue.push_back(queued);
        $display("%0t: traffic segment %0d, %0d cycles", $realtime, queued.number, b * c);
      end
      OP_SYNC: begin
        wait_traffic_done();
        repeat (DRAIN_CYCLES) @(negedge clk);
        for (int lane = 0; lane < LANES; lane++) begin
          if (expected_queue[lane].size() > 0) begin
            fail($sformatf("lane %0d: %0d results missing", lane, expected_queue[lane].size()));
            expected_queue[lane].delete();
          end
        end
      end
      OP_IDLE: repeat (int'(a)) @(negedge clk);
      OP_CONTROL_IDLE: repeat (int'(a)) @(negedge ctl_clk);
      OP_WAIT_TRAFFIC: begin
        while (traffic_segment < int'(a) || (traffic_segment == int'(a) && traffic_active && traffic_position <= int'(b))) @(negedge clk);
      end
      OP_CORE_RESET: begin
        @(negedge clk);
        rst_n = a[0];
        if (a[0]) begin
          core_release_time = $realtime;
          $display("%0t: core reset released", $realtime);
        end else begin
          $display("%0t: core reset asserted", $realtime);
          repeat (DROP_WINDOW) @(negedge clk);
          flush_results();
        end
      end
      OP_CONTROL_RESET: begin
        ctl_rst_n = a[0];
        $display("%0t: control reset %s", $realtime, a[0] ? "released" : "asserted");
      end
      OP_REQUEST: start_request(c[0], a[15:0], b, c[1]);
      OP_RELEASE: request_release = 1'b1;
      OP_ACK_WAIT: while (master_state != MASTER_HOLD) @(negedge ctl_clk);
      OP_COMPLETE: begin
        wait_request();
        if (a[0] && !request_write && response_data !== b && response_data !== c)
          fail($sformatf("step %0d: read %04h gave %08h, expected %08h or %08h", step, request_address, response_data, b, c));
        if (a[1] && ack_time - core_release_time < SWEEP_CYCLES * period_ns)
          fail($sformatf("step %0d: access acknowledged %0.1f ns after the core reset, inside the sweep", step, ack_time - core_release_time));
      end
      OP_PHASE_FREE: begin
        phase_free = a[0];
        foreach (phase_switched[lane, channel]) phase_switched[lane][channel] = 1'b0;
      end
      OP_CONSERVE: conserve(a, b, c);
      OP_NOTE: $display("%0t: %s", $realtime, {a, b, c});
      OP_WATCHDOG: watchdog_ns = real'(a) * 1000.0;
      OP_TEST_MODE: begin
        @(negedge clk);
        test_mode = a[0];
        $display("%0t: test mode %0d", $realtime, a[0]);
      end
      OP_LANE_COUNT: begin
        if (a != LANES) begin
          fail($sformatf("case written for %0d lanes, bench has %0d", a, LANES));
          finish_run();
        end
      end
      default: fail($sformatf("step %0d: unknown operation %0d", step, code));
    endcase
  endtask

  initial begin
    string program_file;
    string stimulus_file;
    logic [127:0] line;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    program_file = $sformatf("tests/cases/%s.program.hex", test_name);
    stimulus_file = $sformatf("tests/cases/%s.stimulus.hex", test_name);
    for (int index = 0; index < PROGRAM_DEPTH; index++) program_memory[index] = '0;
    $readmemh(program_file, program_memory);
    $readmemh(stimulus_file, stimulus);
    for (int lane = 0; lane < LANES; lane++) begin
      accepted[lane] = 0;
      delivered[lane] = 0;
      dropped[lane] = 0;
    end
    $display("bcid_tb: test %s, clk %0.3f ns, ctl_clk %0.1f ns", test_name, period_ns, control_period_ns);

    // Reset both domains with their clocks running
    repeat (8) @(negedge ctl_clk);
    checking = 1'b1;
    ctl_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    core_release_time = $realtime;
    repeat (4) @(negedge ctl_clk);
    control_checking = 1'b1;
    if ($isunknown(reg_ack) || $isunknown(out_valid)) fail("unknown output after reset");

    for (int step = 0; step < PROGRAM_DEPTH; step++) begin
      line = program_memory[step];
      if (line[127:96] == OP_END) break;
      execute(step, line[127:96], line[95:64], line[63:32], line[31:0]);
    end
    wait_traffic_done();
    repeat (DRAIN_CYCLES) @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      if (expected_queue[lane].size() > 0) fail($sformatf("lane %0d: %0d results missing at the end", lane, expected_queue[lane].size()));
    end
    finish_run();
  end

endmodule
