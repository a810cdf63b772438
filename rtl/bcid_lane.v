// Lane datapath
module bcid_lane (
    input  wire        clk,
    input  wire        rst,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        init_active,
    // The history RAM has 64 words, so the sweep uses only bits 5:0.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  init_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        in_valid,
    input  wire [4:0]  in_channel,
    input  wire [9:0]  in_sample,
    input  wire        in_parity,
    input  wire        in_crossing,
    output reg         out_valid,
    output reg  [4:0]  out_channel,
    output reg         out_crossing,
    output reg         out_tag,
    output reg  [9:0]  out_energy,
    output reg  [4:0]  out_phase,
    input  wire        cfg_write,
    input  wire [6:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire [31:0] cfg_rdata,
    input  wire        sel_write,
    input  wire [4:0]  sel_channel,
    input  wire [4:0]  sel_phase,
    output wire [4:0]  coef_index,
    input  wire [29:0] coef_set,
    output wire [24:0] bound_index,
    input  wire [39:0] bound_value,
    output wire        pulse_valid,
    output wire [4:0]  pulse_channel,
    output wire [4:0]  pulse_bin
);

  // S0 input register
  reg               s0_valid;
  reg        [4:0]  s0_channel;
  reg        [9:0]  s0_sample;
  reg               s0_parity;
  reg               s0_crossing;

  // S1 channel read
  reg               s1_valid;
  reg        [4:0]  s1_channel;
  reg               s1_crossing;
  reg               s1_parity_error;
  reg               s1_channel_error;
  reg        [9:0]  s1_raw;
  reg        [9:0]  s1_pedestal;
  reg        [4:0]  phase_q;
  reg        [3:0]  s1_ahead;
  reg               s1_state_filled;
  reg        [7:0]  s1_state_high_1;
  reg               s1_state_rising;
  reg        [4:0]  s1_state_phase;

  // S2 samples
  reg               s2_valid;
  reg        [4:0]  s2_channel;
  reg               s2_crossing;
  reg        [4:0]  s2_phase;
  reg        [4:0]  s2_phase_1;
  reg        [39:0] s2_word;
  reg signed [10:0] s2_signal_0;
  reg signed [10:0] s2_signal_1;
  reg signed [10:0] s2_signal_2;
  reg signed [10:0] s2_signal_3;
  reg signed [10:0] s2_signal_4;
  reg signed [19:0] s2_filtered_1;
  reg               s2_rising;
  reg               s2_pileup;
  reg               s2_pileup_late;
  reg        [9:0]  s2_kept;
  reg        [2:0]  s2_ahead;
  reg               s2_first;
  (* keep *) reg [29:0] coef_q;

  // S3 products
  reg               s3_valid;
  reg        [4:0]  s3_channel;
  reg               s3_crossing;
  reg        [4:0]  s3_phase;
  reg        [4:0]  s3_phase_1;
  reg        [39:0] s3_word;
  reg signed [16:0] s3_product_0;
  reg signed [16:0] s3_product_1;
  reg signed [16:0] s3_product_2;
  reg signed [16:0] s3_product_3;
  reg signed [16:0] s3_product_4;
  reg signed [19:0] s3_filtered_1;
  reg               s3_rising;
  reg               s3_pileup;
  reg               s3_pileup_late;
  reg        [9:0]  s3_kept;
  reg               s3_pileup_next;
  reg        [9:0]  s3_kept_next;
  reg               s3_late;
  reg               s3_early;
  reg        [9:0]  s3_sample_a;
  reg        [9:0]  s3_sample_b;
  reg        [1:0]  s3_ahead;
  reg               s3_first;

  // S4 sum
  reg               s4_valid;
  reg        [4:0]  s4_channel;
  reg               s4_crossing;
  reg        [4:0]  s4_phase;
  reg        [4:0]  s4_phase_1;
  reg        [39:0] s4_word;
  reg signed [19:0] s4_sum;
  reg signed [19:0] s4_filtered_1;
  reg               s4_rising;
  reg               s4_pileup;
  reg               s4_pileup_late;
  reg        [9:0]  s4_kept;
  reg               s4_pileup_next;
  reg        [9:0]  s4_kept_next;
  reg               s4_late;
  reg               s4_early;
  reg        [9:0]  s4_sample_a;
  reg        [9:0]  s4_sample_b;
  reg               s4_ahead;
  reg               s4_first;

  // S5 filtered value
  reg               s5_valid;
  reg        [4:0]  s5_channel;
  reg               s5_crossing;
  reg        [4:0]  s5_phase;
  reg        [4:0]  s5_phase_1;
  reg        [39:0] s5_word;
  reg signed [19:0] s5_filtered_0;
  reg signed [19:0] s5_filtered_1;
  reg               s5_rising;
  reg               s5_rising_next;
  reg               s5_pileup;
  reg               s5_pileup_next;
  reg        [9:0]  s5_kept_next;
  reg               s5_rejected;
  reg        [9:0]  s5_sample_a;
  reg        [9:0]  s5_sample_b;

  // S6 peak
  reg               s6_valid;
  reg        [4:0]  s6_channel;
  reg               s6_crossing;
  reg        [4:0]  s6_phase_1;
  reg               s6_tag;
  reg        [9:0]  s6_energy;
  reg               s6_pileup;
  reg        [9:0]  s6_sample_a;
  reg        [9:0]  s6_sample_b;

  // Lane settings
  wire       [9:0]  pedestal;
  wire       [4:0]  phase;
  wire       [15:0] threshold;
  wire       [3:0]  shift;

  // Channel state
  wire              state_filled;
  wire       [7:0]  state_high_1;
  wire              state_rising;
  wire       [4:0]  state_phase;

  // History RAM
  wire       [63:0] history_data;

  // S0 capture at the pins
  always @(posedge clk) begin
    s0_valid <= in_valid;
    s0_channel <= in_channel;
    s0_sample <= in_sample;
    s0_parity <= in_parity;
    s0_crossing <= in_crossing;
  end

  // Screen the sample
  wire taken = s0_valid & ~init_active;
  wire known = s0_channel < 5'd24;
  wire accept = taken & known;
  wire parity_error = taken & ~^{s0_sample, s0_parity};

  // Find earlier samples of the channel still in flight
  // Bit k-1 of ahead marks a sample of the same channel k cycles ahead, whose history write
  // has not yet reached the RAM and the state flops. The nearest one wins, because it already
  // carries what the older ones left.
  wire [3:0] ahead = {s4_valid & (s4_channel == s0_channel),
                      s3_valid & (s3_channel == s0_channel),
                      s2_valid & (s2_channel == s0_channel),
                      s1_valid & (s1_channel == s0_channel)};

  // S1 register
  always @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_parity_error <= 1'b0;
      s1_channel_error <= 1'b0;
    end else begin
      s1_valid <= accept;
      s1_parity_error <= parity_error;
      s1_channel_error <= taken & ~known;
    end
    s1_channel <= s0_channel;
    s1_crossing <= s0_crossing;
    s1_raw <= s0_sample;
    s1_pedestal <= pedestal;
    phase_q <= phase;
    s1_ahead <= ahead;
    s1_state_filled <= state_filled;
    s1_state_high_1 <= state_high_1;
    s1_state_rising <= state_rising;
    s1_state_phase <= state_phase;
  end

  assign coef_index = phase_q;

  // Resolve the raw history
  // The RAM data arrive late in the cycle, so they pass one mux and the subtraction only.
  wire        from_ram = s1_state_filled & ~|s1_ahead;
  wire [39:0] forwarded = s1_ahead[0] ? s2_word :
                          s1_ahead[1] ? s3_word :
                          s1_ahead[2] ? s4_word :
                          s1_ahead[3] ? s5_word :
                          {4{s1_raw}};
  wire [39:0] history = from_ram ? history_data[39:0] : forwarded;

  // Subtract the pedestal
  wire signed [10:0] signal_0 = {1'b0, s1_raw} - {1'b0, s1_pedestal};
  wire signed [10:0] signal_1 = {1'b0, history[9:0]} - {1'b0, s1_pedestal};
  wire signed [10:0] signal_2 = {1'b0, history[19:10]} - {1'b0, s1_pedestal};
  wire signed [10:0] signal_3 = {1'b0, history[29:20]} - {1'b0, s1_pedestal};
  wire signed [10:0] signal_4 = {1'b0, history[39:30]} - {1'b0, s1_pedestal};

  // Resolve the last visit's phase index
  wire [4:0] phase_1 = s1_ahead[0] ? s2_phase :
                       s1_ahead[1] ? s3_phase :
                       s1_ahead[2] ? s4_phase :
                       s1_ahead[3] ? s5_phase :
                       s1_state_filled ? s1_state_phase :
                       phase_q;

  // S2 register
  // The last filtered value, the rising flag, the pileup flags and the kept sample come from the
  // RAM and the state flops, or from S5 when the sample four ahead is there. Nearer samples have
  // not computed them yet, so S3, S4 and S5 take them over when that sample reaches S5. The
  // nearest sample passes S5 last, so its values are the ones that stay.
  always @(posedge clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
    s2_channel <= s1_channel;
    s2_crossing <= s1_crossing;
    s2_phase <= phase_q;
    s2_phase_1 <= phase_1;
    s2_word <= {history[29:0], s1_raw};
    s2_signal_0 <= signal_0;
    s2_signal_1 <= signal_1;
    s2_signal_2 <= signal_2;
    s2_signal_3 <= signal_3;
    s2_signal_4 <= signal_4;

    // Take over from the sample four ahead, now in S5
    if (s1_ahead[3]) begin
      s2_filtered_1 <= s5_filtered_0;
      s2_rising <= s5_rising_next;
      s2_pileup <= s5_pileup_next;
      s2_pileup_late <= s5_pileup;
      s2_kept <= s5_kept_next;
    end else begin
      s2_filtered_1 <= {s1_state_high_1, history_data[51:40]};
      s2_rising <= s1_state_rising;
      s2_pileup <= history_data[62];
      s2_pileup_late <= history_data[63];
      s2_kept <= history_data[61:52];
    end
    s2_ahead <= s1_ahead[2:0];
    s2_first <= ~s1_state_filled & ~|s1_ahead;
    coef_q <= coef_set;
  end

  // Clamp the ratio samples
  wire [9:0] sample_1 = s2_signal_1[10] ? 10'd0 : s2_signal_1[9:0];
  wire [9:0] sample_2 = s2_signal_2[10] ? 10'd0 : s2_signal_2[9:0];
  wire [9:0] sample_3 = s2_signal_3[10] ? 10'd0 : s2_signal_3[9:0];
  wire [9:0] sample_4 = s2_signal_4[10] ? 10'd0 : s2_signal_4[9:0];

  // Find the peak sample
  // The peak is s[m-3] unless a neighbour is larger. On s[m-4] (late) the a sample s[m-5] and
  // the pileup flag come from the earlier visits through the channel state. On s[m-2] (early)
  // the flag is 8 s[m-4] > s[m-2], which is also the next visit's flag for s[m-3].
  wire       late = (sample_4 > sample_3) & (sample_4 >= sample_2);
  wire       early = ~late & (sample_2 > sample_3);
  wire [9:0] sample_a = early ? sample_3 : sample_4;
  wire [9:0] sample_b = late ? sample_3 : early ? sample_1 : sample_2;
  wire       pileup_next = {sample_4, 3'd0} > {3'd0, sample_2};

  // S3 register
  always @(posedge clk) begin
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
    s3_channel <= s2_channel;
    s3_crossing <= s2_crossing;
    s3_phase <= s2_phase;
    s3_phase_1 <= s2_phase_1;
    s3_word <= s2_word;
    s3_product_0 <= $signed(coef_q[5:0]) * s2_signal_0;
    s3_product_1 <= $signed(coef_q[11:6]) * s2_signal_1;
    s3_product_2 <= $signed(coef_q[17:12]) * s2_signal_2;
    s3_product_3 <= $signed(coef_q[23:18]) * s2_signal_3;
    s3_product_4 <= $signed(coef_q[29:24]) * s2_signal_4;

    // Take over from the sample three ahead, now in S5
    if (s2_ahead[2]) begin
      s3_filtered_1 <= s5_filtered_0;
      s3_rising <= s5_rising_next;
      s3_pileup <= s5_pileup_next;
      s3_pileup_late <= s5_pileup;
      s3_kept <= s5_kept_next;
    end else begin
      s3_filtered_1 <= s2_filtered_1;
      s3_rising <= s2_rising;
      s3_pileup <= s2_pileup;
      s3_pileup_late <= s2_pileup_late;
      s3_kept <= s2_kept;
    end
    s3_pileup_next <= pileup_next;
    s3_kept_next <= sample_4;
    s3_late <= late;
    s3_early <= early;
    s3_sample_a <= sample_a;
    s3_sample_b <= sample_b;
    s3_ahead <= s2_ahead[1:0];
    s3_first <= s2_first;
  end

  // Add the products
  wire signed [19:0] term_0 = {{3{s3_product_0[16]}}, s3_product_0};
  wire signed [19:0] term_1 = {{3{s3_product_1[16]}}, s3_product_1};
  wire signed [19:0] term_2 = {{3{s3_product_2[16]}}, s3_product_2};
  wire signed [19:0] term_3 = {{3{s3_product_3[16]}}, s3_product_3};
  wire signed [19:0] term_4 = {{3{s3_product_4[16]}}, s3_product_4};
  wire signed [19:0] sum = term_0 + term_1 + term_2 + term_3 + term_4;

  // S4 register
  always @(posedge clk) begin
    if (rst)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
    s4_channel <= s3_channel;
    s4_crossing <= s3_crossing;
    s4_phase <= s3_phase;
    s4_phase_1 <= s3_phase_1;
    s4_word <= s3_word;
    s4_sum <= sum;

    // Take over from the sample two ahead, now in S5
    if (s3_ahead[1]) begin
      s4_filtered_1 <= s5_filtered_0;
      s4_rising <= s5_rising_next;
      s4_pileup <= s5_pileup_next;
      s4_pileup_late <= s5_pileup;
      s4_kept <= s5_kept_next;
    end else begin
      s4_filtered_1 <= s3_filtered_1;
      s4_rising <= s3_rising;
      s4_pileup <= s3_pileup;
      s4_pileup_late <= s3_pileup_late;
      s4_kept <= s3_kept;
    end
    s4_pileup_next <= s3_pileup_next;
    s4_kept_next <= s3_kept_next;
    s4_late <= s3_late;
    s4_early <= s3_early;
    s4_sample_a <= s3_sample_a;
    s4_sample_b <= s3_sample_b;
    s4_ahead <= s3_ahead[0];
    s4_first <= s3_first;
  end

  // Scale the sum
  wire signed [19:0] filtered_0 = s4_sum >>> shift;

  // Resolve the last visit's filtered value and rising flag
  // The sample one ahead is now in S5 and gives them. On a channel's first visit f[m-1] and
  // f[m-2] are taken as f[m], so the flag is clear and that visit cannot tag.
  wire signed [19:0] last_filtered = s4_ahead ? s5_filtered_0 : s4_filtered_1;
  wire signed [19:0] filtered_1 = s4_first ? filtered_0 : last_filtered;
  wire               rising = s4_ahead ? s5_rising_next : ~s4_first & s4_rising;

  // Compare f[m] with f[m-1] for the next visit's peak decision
  wire               rising_next = ~s4_first & (filtered_0 > last_filtered);

  // Resolve the pileup flags and the kept sample
  wire               pileup = s4_ahead ? s5_pileup_next : s4_pileup;
  wire               pileup_late = s4_ahead ? s5_pileup : s4_pileup_late;
  wire        [9:0]  kept = s4_ahead ? s5_kept_next : s4_kept;

  // Take the pileup flag and the a sample of the peak
  wire               rejected = s4_late ? pileup_late :
                                s4_early ? s4_pileup_next :
                                pileup;
  wire        [9:0]  peak_a = s4_late ? kept : s4_sample_a;

  // Write the history word, or zeros during the initialization sweep
  wire        history_write = init_active | s4_valid;
  wire [5:0]  history_addr = init_active ? init_addr[5:0] : {1'b0, s4_channel};
  wire [63:0] history_word = init_active ? 64'd0 :
                             {pileup, s4_pileup_next, s4_kept_next, filtered_0[11:0], s4_word};

  // S5 register
  always @(posedge clk) begin
    if (rst)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
    s5_channel <= s4_channel;
    s5_crossing <= s4_crossing;
    s5_phase <= s4_phase;
    s5_phase_1 <= s4_phase_1;
    s5_word <= s4_word;
    s5_filtered_0 <= filtered_0;
    s5_filtered_1 <= filtered_1;
    s5_rising <= rising;
    s5_rising_next <= rising_next;
    s5_pileup <= pileup;
    s5_pileup_next <= s4_pileup_next;
    s5_kept_next <= s4_kept_next;
    s5_rejected <= rejected;
    s5_sample_a <= peak_a;
    s5_sample_b <= s4_sample_b;
  end

  // Tag the peak
  wire above = s5_filtered_1 > $signed({4'd0, threshold});
  wire held = s5_filtered_1 >= s5_filtered_0;
  wire tag = s5_valid & above & s5_rising & held;

  // Clamp the energy to 0..1023
  wire [9:0] energy = s5_filtered_1[19] ? 10'd0 :
                      |s5_filtered_1[18:10] ? 10'd1023 :
                      s5_filtered_1[9:0];

  // S6 register
  always @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
      s6_tag <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
      s6_tag <= tag;
    end
    s6_channel <= s5_channel;
    s6_crossing <= s5_crossing;
    s6_phase_1 <= s5_phase_1;
    s6_energy <= tag ? energy : 10'd0;
    s6_pileup <= s5_rejected;
    s6_sample_a <= s5_sample_a;
    s6_sample_b <= s5_sample_b;
  end

  // S7 output register at the pins
  // Fields read zero in a cycle without a result.
  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_channel <= 5'd0;
      out_crossing <= 1'b0;
      out_tag <= 1'b0;
      out_energy <= 10'd0;
      out_phase <= 5'd0;
    end else begin
      out_valid <= s6_valid;
      out_channel <= s6_valid ? s6_channel : 5'd0;
      out_crossing <= s6_valid & s6_crossing;
      out_tag <= s6_tag;
      out_energy <= s6_valid ? s6_energy : 10'd0;
      out_phase <= s6_valid ? s6_phase_1 : 5'd0;
    end
  end

  // Lane registers
  bcid_lane_config u_config (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .cfg_write    (cfg_write),
      .cfg_addr     (cfg_addr),
      .cfg_wdata    (cfg_wdata),
      .cfg_rdata    (cfg_rdata),
      .sel_write    (sel_write),
      .sel_channel  (sel_channel),
      .sel_phase    (sel_phase),
      .parity_error (s1_parity_error),
      .channel_error(s1_channel_error),
      .read_channel (s0_channel),
      .pedestal     (pedestal),
      .phase        (phase),
      .threshold    (threshold),
      .shift        (shift)
  );

  // Per-channel state, written with the history word
  bcid_channel_state u_state (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .read_channel (s0_channel),
      .read_filled  (state_filled),
      .read_high_1  (state_high_1),
      .read_rising  (state_rising),
      .read_phase_1 (state_phase),
      .write        (s4_valid),
      .write_channel(s4_channel),
      .write_high_1 (filtered_0[19:12]),
      .write_rising (rising_next),
      .write_phase_1(s4_phase)
  );

  // History RAM
  bcid_history_ram u_history_ram (
      .clk         (clk),
      .test_mode   (test_mode),
      .read_enable (accept),
      .read_addr   ({1'b0, s0_channel}),
      .read_data   (history_data),
      .write_enable(history_write),
      .write_addr  (history_addr),
      .write_data  (history_word)
  );

  // Ratio search
  bcid_ratio u_ratio (
      .clk          (clk),
      .rst          (rst),
      .tag_valid    (s6_tag),
      .tag_channel  (s6_channel),
      .tag_pileup   (s6_pileup),
      .sample_a     (s6_sample_a),
      .sample_b     (s6_sample_b),
      .bound_index  (bound_index),
      .bound_value  (bound_value),
      .pulse_valid  (pulse_valid),
      .pulse_channel(pulse_channel),
      .pulse_bin    (pulse_bin)
  );

endmodule
