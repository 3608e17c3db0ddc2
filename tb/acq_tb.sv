// Acquisition engine testbench
`timescale 1ns/1ps

module acq_tb;

  // packet types
  localparam logic [3:0] PKT_NULL = 4'd0;
  localparam logic [3:0] PKT_SLOT_CONFIG = 4'd1;
  localparam logic [3:0] PKT_TABLE_WRITE = 4'd2;
  localparam logic [3:0] PKT_SEARCH_START = 4'd3;
  localparam logic [3:0] PKT_RESULTS_DUMP = 4'd4;
  localparam logic [3:0] PKT_ABORT = 4'd5;

  // record types
  localparam logic [3:0] REC_FLUSH = 4'd0;
  localparam logic [3:0] REC_RESEED = 4'd1;
  localparam logic [3:0] REC_STATUS = 4'd2;
  localparam logic [3:0] REC_DIAG = 4'd3;

  // reseed status
  localparam logic [3:0] RESEED_OK = 4'd0;
  localparam logic [3:0] RESEED_NO_PEAK = 4'd1;
  localparam logic [3:0] RESEED_RANGE = 4'd2;

  // status codes
  localparam int REJECT_BUSY = 1;
  localparam int REJECT_FORMAT = 2;
  localparam int CAPTURE_DONE = 3;
  localparam int CAPTURE_ERROR = 4;
  localparam int SEARCH_DONE = 5;
  localparam int SEARCH_ABORTED = 6;
  localparam int NO_RESULTS = 7;

  // engine geometry
  localparam int LANES = acq_pkg::LANES;
  localparam int PASS_CYCLES = 2046;
  localparam int SNAP_SAMPLES = 16368;
  localparam longint CODE_MODULUS = 1023 * 4096;
  localparam int MAX_LATENCY = 8;

  // vector array sizes
  localparam int SAMPLE_LINES = 32768;
  localparam int MAX_VARIANTS = 64;
  localparam int MAX_STROBES = 64;
  localparam logic [32:0] MISSING = 33'h1_0000_0000;

  // ports
  logic        clk;
  logic        rst_n;
  logic        smp_clk;
  logic        smp_rst_n;
  logic [1:0]  smp_i;
  logic [1:0]  smp_q;
  logic [31:0] hyp_data;
  logic        hyp_last;
  logic        hyp_valid;
  wire         hyp_ready;
  logic        tk_epoch;
  logic        tk_wake_req;
  wire         tk_wake_ack;
  wire  [63:0] rsd_data;
  wire         rsd_last;
  wire         rsd_valid;
  logic        rsd_ready;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  wire  [8:0]  scan_out;

  acq dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_clk     (smp_clk),
    .smp_rst_n   (smp_rst_n),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .hyp_data    (hyp_data),
    .hyp_last    (hyp_last),
    .hyp_valid   (hyp_valid),
    .hyp_ready   (hyp_ready),
    .tk_epoch    (tk_epoch),
    .tk_wake_req (tk_wake_req),
    .tk_wake_ack (tk_wake_ack),
    .rsd_data    (rsd_data),
    .rsd_last    (rsd_last),
    .rsd_valid   (rsd_valid),
    .rsd_ready   (rsd_ready),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run settings
  string test_name = "workload";
  real clk_period = 13.333;
  real smp_period = 53.332;
  bit smp_running = 1'b0;
  int unsigned random_state = 32'h1234_5678;
  int errors = 0;
  bit finished = 1'b0;

  // case vectors
  string case_name = "";
  logic [7:0]  samples [0:SAMPLE_LINES-1];
  logic [32:0] table_words [0:255];
  logic [32:0] slot_words [0:23];
  logic [32:0] meta_words [0:15];
  logic [32:0] result_words [0:MAX_VARIANTS*256-1];
  logic [32:0] peak_words [0:MAX_VARIANTS*72-1];
  logic [32:0] truth_words [0:MAX_VARIANTS*24-1];
  int case_hyps = 0;
  int window_low = 0;
  int window_size = 0;
  int slots_used = 0;

  // engine state as the bench expects it
  bit snap_valid = 1'b0;
  int unsigned snap_start = 0;
  bit peaks_valid = 1'b0;
  int unsigned peaks_start = 0;
  int peaks_hyps = 0;
  bit results_valid = 1'b0;
  int results_hyps = 0;
  int unsigned results_start = 0;

  // observation state
  bit observe_point = 1'b0;
  longint edge_count = 0;
  realtime last_rise_time = -1.0;
  bit reset_low_before = 1'b1;
  bit reset_low_now = 1'b1;
  longint release_edge = 0;
  bit ready_after_reset = 1'b1;
  int ready_low_run = 0;
  bit ack_seen = 1'b0;
  bit request_seen = 1'b0;
  longint request_fall_edge = -1;
  int ack_rises = 0;
  bit epoch_before = 1'b0;

  // hypothesis link driver
  logic [32:0] send_queue [$];
  bit send_busy = 1'b0;
  bit word_accepted = 1'b0;
  longint accepted_words = 0;
  longint last_accept_edge = 0;
  int gap_percent = 0;
  bit offer_in_reset = 1'b0;

  // reseed link receiver
  int ready_mode = 0;
  int ready_percent = 100;
  bit hold_pending = 1'b0;
  logic [63:0] held_data;
  logic held_last;
  int beat_index = 0;
  logic [63:0] beat0;
  longint record_first_edge = 0;
  bit expect_flush = 1'b1;
  int record_count = 0;
  int flush_count = 0;

  typedef struct packed {
    logic [63:0] beat0;
    logic [63:0] beat1;
    logic [63:0] first_edge;
    logic [63:0] last_edge;
    logic [31:0] sequence_number;
  } record_t;

  record_t status_queue [$];
  record_t diag_queue [$];

  // strobes and their expected records
  int strobe_total = 0;
  longint strobe_edge [MAX_STROBES];
  int unsigned strobe_count [MAX_STROBES];
  bit strobe_no_peak [MAX_STROBES];
  bit strobe_known [MAX_STROBES];
  int unsigned strobe_start [MAX_STROBES];
  int strobe_variant [MAX_STROBES];
  int strobe_slots [MAX_STROBES][12];
  int strobe_expected [MAX_STROBES];
  int strobe_received [MAX_STROBES];
  bit strobe_epoch_set [MAX_STROBES];
  int unsigned strobe_epoch [MAX_STROBES];
  bit strobe_ready_high [MAX_STROBES];
  int strobe_latency [MAX_STROBES];
  int strobe_first_sequence [MAX_STROBES];
  logic [63:0] strobe_records [MAX_STROBES][12];
  int latest_reseed_strobe = -1;
  int max_latency = -1;

  // sample domain
  int smp_edges = 0;

  // Messages

  function automatic void note(input string message);
    $display("[%t] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("[%t] %s: ERROR %s", $realtime, test_name, message);
    if (errors >= 25 && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL (%0d errors, stopped early)", errors);
      $finish;
    end
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic string hex64(input logic [63:0] value);
    return $sformatf("%016h", value);
  endfunction

  // Clocks

  initial begin
    clk = 1'b0;
    #(clk_period);
    forever begin
      #(clk_period / 2.0 - 0.2);
      observe_point = 1'b1;
      #0.2;
      clk = 1'b1;
      observe_point = 1'b0;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) last_rise_time = $realtime;

  initial begin
    smp_clk = 1'b0;
    forever begin
      wait (smp_running);
      #(smp_period / 2.0);
      smp_clk = 1'b1;
      #(smp_period / 2.0);
      smp_clk = 1'b0;
    end
  end

  // Sample bus

  function automatic logic [3:0] sample_code(input int count);
    if (count >= 0 && count < SAMPLE_LINES && samples[count] <= 8'h0f)
      return samples[count][3:0];
    return 4'((count * 32'h9e37_79b1) >> 28);
  endfunction

  function automatic int sample_count_now();
    return smp_edges - 3;
  endfunction

  // Count the edges since the sample reset and drive the next sample after each edge
  always @(posedge smp_clk) begin
    if (smp_rst_n)
      smp_edges = smp_edges + 1;
    #1;
    {smp_i, smp_q} = sample_code(smp_edges - 2);
  end

  // Link rule checks

  // Flag a link valid or ready that moves away from a rising clock edge
  always @(hyp_ready or rsd_valid) begin
    if (edge_count > 2 && $realtime != last_rise_time)
      fail($sformatf("hyp_ready or rsd_valid changed at %t, away from a rising edge of clk", $realtime));
  end

  // Observation just before each rising edge

  always @(posedge observe_point) begin
    edge_count++;
    reset_low_now = !rst_n;
    observe_reset();
    observe_hyp();
    observe_rsd();
    observe_wake();
    observe_strobe();
    reset_low_before = reset_low_now;
  end

  function automatic void observe_reset();
    if (reset_low_before && edge_count > 1) begin
      if (hyp_ready !== 1'b0)
        fail($sformatf("hyp_ready is %b in core reset, expected 0", hyp_ready));
      if (rsd_valid !== 1'b0)
        fail($sformatf("rsd_valid is %b in core reset, expected 0", rsd_valid));
      if (tk_wake_ack !== 1'b0)
        fail($sformatf("tk_wake_ack is %b in core reset, expected 0", tk_wake_ack));
    end
    if (reset_low_now) begin
      ready_after_reset = 1'b0;
      return;
    end
    if (reset_low_before)
      release_edge = edge_count;
    if (!ready_after_reset) begin
      if (hyp_ready === 1'b1)
        ready_after_reset = 1'b1;
      else if (edge_count >= release_edge + 4) begin
        fail("hyp_ready did not rise within 4 cycles of the core reset release");
        ready_after_reset = 1'b1;
      end
    end
    if (!reset_low_before && $isunknown({hyp_ready, rsd_valid, tk_wake_ack}))
      fail($sformatf("unknown control output: hyp_ready %b rsd_valid %b tk_wake_ack %b",
                     hyp_ready, rsd_valid, tk_wake_ack));
    if (!reset_low_before && rsd_valid === 1'b1 && $isunknown({rsd_data, rsd_last}))
      fail("unknown rsd_data or rsd_last while rsd_valid is high");
  endfunction

  function automatic void observe_hyp();
    word_accepted = 1'b0;
    if (reset_low_now || reset_low_before) begin
      ready_low_run = 0;
      return;
    end
    if (hyp_valid && hyp_ready === 1'b1) begin
      word_accepted = 1'b1;
      accepted_words++;
      last_accept_edge = edge_count;
    end
    if (ready_after_reset && hyp_ready !== 1'b1) begin
      ready_low_run++;
      if (ready_low_run == 32)
        fail("hyp_ready low for 32 cycles outside reset, the decoder must not wait");
    end
    else
      ready_low_run = 0;
  endfunction

  function automatic void observe_rsd();
    if (reset_low_now) begin
      beat_index = 0;
      hold_pending = 1'b0;
      expect_flush = 1'b1;
      return;
    end
    if (hold_pending && (rsd_valid !== 1'b1 || rsd_data !== held_data || rsd_last !== held_last))
      fail($sformatf("reseed beat withdrawn or changed before its transfer: held %s last %b, now valid %b %s last %b",
                     hex64(held_data), held_last, rsd_valid, hex64(rsd_data), rsd_last));
    hold_pending = rsd_valid === 1'b1 && !rsd_ready;
    held_data = rsd_data;
    held_last = rsd_last;
    for (int k = 0; k < strobe_total; k++)
      if (!rsd_ready && strobe_received[k] == 0)
        strobe_ready_high[k] = 1'b0;
    if (rsd_valid === 1'b1 && rsd_ready)
      take_beat();
  endfunction

  function automatic void take_beat();
    logic [3:0] kind;
    int length;
    if (beat_index == 0) begin
      beat0 = rsd_data;
      record_first_edge = edge_count;
    end
    kind = beat0[63:60];
    length = kind == REC_FLUSH ? 1 : 2;
    if (kind > REC_DIAG) begin
      fail($sformatf("reseed record of unknown type %0d: %s", kind, hex64(rsd_data)));
      beat_index = 0;
      return;
    end
    if (beat_index + 1 == length) begin
      if (!rsd_last)
        fail($sformatf("rsd_last low on the last beat %0d of a type %0d record", beat_index, kind));
      beat_index = 0;
      complete_record(kind, beat0, rsd_data);
    end
    else if (rsd_last) begin
      fail($sformatf("rsd_last high on beat %0d of a type %0d record of %0d beats", beat_index, kind, length));
      beat_index = 0;
    end
    else
      beat_index++;
  endfunction

  function automatic void complete_record(input logic [3:0] kind, input logic [63:0] first, input logic [63:0] second);
    record_t record;
    record.beat0 = first;
    record.beat1 = kind == REC_FLUSH ? 64'd0 : second;
    record.first_edge = record_first_edge;
    record.last_edge = edge_count;
    record.sequence_number = record_count;
    record_count++;
    if (expect_flush) begin
      expect_flush = 1'b0;
      if (kind != REC_FLUSH)
        fail($sformatf("first record after core reset is type %0d, expected FLUSH", kind));
    end
    else if (kind == REC_FLUSH)
      fail("FLUSH record outside the first record after a core reset");
    case (kind)
      REC_FLUSH: begin
        flush_count++;
        if (first !== 64'd0)
          fail($sformatf("FLUSH record %s, expected all zero", hex64(first)));
      end
      REC_STATUS: begin
        if (first[43:32] !== 12'd0 || record.beat1 !== 64'd0)
          fail($sformatf("STATUS record with nonzero reserved bits: %s %s", hex64(first), hex64(record.beat1)));
        if (first[59:56] > REJECT_FORMAT && first[55:44] !== 12'd0)
          fail($sformatf("STATUS code %0d with rejection fields set: %s", first[59:56], hex64(first)));
        status_queue.push_back(record);
      end
      REC_DIAG: begin
        if (first[59:40] !== 20'd0 || first[31:8] !== 24'd0)
          fail($sformatf("DIAG record with nonzero reserved bits: %s", hex64(first)));
        diag_queue.push_back(record);
      end
      default:
        check_reseed(record);
    endcase
  endfunction

  // Wake handshake rules

  function automatic void observe_wake();
    if (reset_low_now || reset_low_before) begin
      ack_seen = 1'b0;
      request_seen = tk_wake_req;
      request_fall_edge = -1;
      return;
    end
    if (tk_wake_ack === 1'b1 && !ack_seen) begin
      ack_rises++;
      if (!request_seen)
        fail("tk_wake_ack rose while tk_wake_req was low");
    end
    if (tk_wake_ack === 1'b0 && ack_seen && request_seen)
      fail("tk_wake_ack fell while tk_wake_req was still high");
    if (request_seen && !tk_wake_req)
      request_fall_edge = edge_count;
    if (tk_wake_req)
      request_fall_edge = -1;
    if (tk_wake_ack === 1'b1 && request_fall_edge >= 0 && edge_count >= request_fall_edge + 4)
      fail("tk_wake_ack still high 4 cycles after tk_wake_req fell");
    ack_seen = tk_wake_ack === 1'b1;
    request_seen = tk_wake_req;
  endfunction

  // Epoch strobes

  function automatic void observe_strobe();
    int k;
    if (reset_low_now || reset_low_before) begin
      epoch_before = tk_epoch;
      return;
    end
    if (tk_epoch && !epoch_before) begin
      if (strobe_total == MAX_STROBES) begin
        fail("too many strobes in one run");
        epoch_before = tk_epoch;
        return;
      end
      k = strobe_total;
      strobe_edge[k] = edge_count;
      strobe_count[k] = sample_count_now();
      strobe_start[k] = peaks_start;
      strobe_known[k] = peaks_known();
      strobe_variant[k] = peaks_known() ? int'(peaks_start) - window_low : 0;
      strobe_expected[k] = 0;
      if (peaks_valid)
        for (int s = 0; s < 12; s++)
          if (slot_named(s, peaks_hyps)) begin
            strobe_slots[k][strobe_expected[k]] = s;
            strobe_expected[k]++;
          end
      strobe_no_peak[k] = strobe_expected[k] == 0;
      if (strobe_no_peak[k])
        strobe_expected[k] = 1;
      strobe_received[k] = 0;
      strobe_epoch_set[k] = 1'b0;
      strobe_ready_high[k] = 1'b1;
      strobe_latency[k] = -1;
      strobe_first_sequence[k] = -1;
      strobe_total++;
    end
    epoch_before = tk_epoch;
  endfunction

  function automatic bit slot_named(input int slot, input int hyps);
    for (int i = 0; i < hyps; i++)
      if (int'(table_words[2*i][31:28]) == slot)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit peaks_known();
    return peaks_hyps == case_hyps && in_window(peaks_start);
  endfunction

  function automatic bit in_window(input int unsigned start);
    return start >= window_low && start < window_low + window_size;
  endfunction

  // Attribute a record to the strobe whose epoch it carries
  function automatic int find_strobe(input int unsigned epoch);
    for (int k = strobe_total - 1; k >= 0; k--)
      if (strobe_epoch_set[k] && strobe_epoch[k] == epoch)
        return k;
    for (int k = strobe_total - 1; k >= 0; k--) begin
      int unsigned behind;
      int unsigned ahead;
      behind = strobe_count[k] - epoch;
      ahead = epoch - strobe_count[k];
      if (!strobe_epoch_set[k] && (behind <= 4 || ahead <= 2))
        return k;
    end
    return -1;
  endfunction

  function automatic void check_reseed(input record_t record);
    int k;
    int index;
    int slot;
    int unsigned epoch;
    int unsigned delta;
    logic [63:0] expect0;
    logic [63:0] expect1;
    epoch = record.beat1[31:0];
    k = find_strobe(epoch);
    if (k < 0) begin
      fail($sformatf("RESEED record with epoch %0d matches no strobe (latest strobe at count %0d): %s %s",
                     epoch, strobe_total > 0 ? strobe_count[strobe_total-1] : 0,
                     hex64(record.beat0), hex64(record.beat1)));
      return;
    end
    if (k < latest_reseed_strobe)
      fail($sformatf("RESEED record of strobe %0d after records of strobe %0d", k, latest_reseed_strobe));
    latest_reseed_strobe = k;
    strobe_epoch_set[k] = 1'b1;
    strobe_epoch[k] = epoch;
    index = strobe_received[k];
    if (index == 0) begin
      strobe_latency[k] = int'(record.last_edge - strobe_edge[k]);
      strobe_first_sequence[k] = record.sequence_number;
      if (strobe_ready_high[k]) begin
        if (strobe_latency[k] > max_latency)
          max_latency = strobe_latency[k];
        if (strobe_latency[k] > MAX_LATENCY)
          fail($sformatf("strobe %0d: first record's rsd_last beat %0d cycles after the strobe, limit %0d",
                         k, strobe_latency[k], MAX_LATENCY));
      end
    end
    delta = epoch - strobe_start[k];
    if (!strobe_no_peak[k] && delta >= 32'h0100_0000) begin
      strobe_no_peak[k] = 1'b1;
      strobe_expected[k] = 1;
      expect0 = {REC_RESEED, 4'd15, RESEED_RANGE, 52'd0};
      expect1 = {32'd0, epoch};
    end
    else if (strobe_no_peak[k]) begin
      expect0 = {REC_RESEED, 4'd15, RESEED_NO_PEAK, 52'd0};
      expect1 = {32'd0, epoch};
    end
    else begin
      if (index >= strobe_expected[k]) begin
        fail($sformatf("strobe %0d: extra RESEED record %s %s", k, hex64(record.beat0), hex64(record.beat1)));
        return;
      end
      slot = strobe_slots[k][index];
      if (strobe_known[k])
        expected_reseed(strobe_variant[k], slot, delta, epoch, expect0, expect1);
      else begin
        expect0 = record.beat0;
        expect0[63:47] = {REC_RESEED, 4'(slot), RESEED_OK, slot_words[2*slot][28:24]};
        expect0[46:44] = 3'd0;
        expect0[21:16] = 6'd0;
        expect1 = {record.beat1[63:32], epoch};
      end
    end
    if (index >= strobe_expected[k])
      fail($sformatf("strobe %0d: extra RESEED record %s %s", k, hex64(record.beat0), hex64(record.beat1)));
    else begin
      strobe_records[k][index] = record.beat0;
      if (record.beat0 !== expect0 || record.beat1 !== expect1)
        fail($sformatf("strobe %0d record %0d: seen %s %s, expected %s %s (epoch %0d, start %0d, dt %0d)",
                       k, index, hex64(record.beat0), hex64(record.beat1), hex64(expect0), hex64(expect1),
                       epoch, strobe_start[k], delta));
    end
    strobe_received[k]++;
  endfunction

  function automatic logic [31:0] vector_word(input logic [32:0] value, input string what);
    if (value[32])
      fail($sformatf("vector %s is missing from case %s", what, case_name));
    return value[31:0];
  endfunction

  function automatic logic [31:0] peak_word(input int variant, input int slot, input int field);
    return vector_word(peak_words[(variant*12 + slot)*6 + field],
                       $sformatf("peaks.hex variant %0d slot %0d field %0d", variant, slot, field));
  endfunction

  function automatic logic [31:0] result_word(input int variant, input int index, input int word);
    return vector_word(result_words[variant*2*case_hyps + 2*index + word],
                       $sformatf("results.hex variant %0d entry %0d word %0d", variant, index, word));
  endfunction

  // Propagate a peak to the epoch as the reseed record carries it
  function automatic void expected_reseed(input int variant, input int slot, input int unsigned delta,
                                          input int unsigned epoch,
                                          output logic [63:0] expect0, output logic [63:0] expect1);
    longint unsigned code;
    longint unsigned rate;
    longint unsigned frequency;
    longint unsigned theta;
    longint unsigned code_phase;
    longint unsigned carrier;
    logic [31:0] valid;
    valid = peak_word(variant, slot, 0);
    if (valid != 32'd1)
      fail($sformatf("model gives slot %0d no valid peak, but the table names it", slot));
    code = peak_word(variant, slot, 2);
    rate = peak_word(variant, slot, 3);
    frequency = peak_word(variant, slot, 4);
    theta = peak_word(variant, slot, 5);
    code_phase = (code + ((longint'(delta) * rate) >> 12)) % CODE_MODULUS;
    carrier = (((theta << 16) + longint'(delta) * frequency) & 64'hffff_ffff) >> 16;
    expect0 = {REC_RESEED, 4'(slot), RESEED_OK, 5'(peak_word(variant, slot, 1)), 3'd0,
               22'(code_phase), 6'd0, 16'(carrier)};
    expect1 = {peak_word(variant, slot, 4), epoch};
  endfunction

  // Hypothesis link driver, which changes its outputs 1.5 ns after each rising edge

  initial begin
    hyp_valid = 1'b0;
    hyp_data = 32'd0;
    hyp_last = 1'b0;
    forever begin
      @(posedge clk);
      #1.5;
      if (!rst_n) begin
        send_queue.delete();
        send_busy = offer_in_reset;
        hyp_valid = offer_in_reset;
        hyp_data = {4'hf, 28'd0};
        hyp_last = 1'b1;
      end
      else begin
        if (send_busy && word_accepted) begin
          send_busy = 1'b0;
          hyp_valid = 1'b0;
        end
        if (!send_busy && send_queue.size() > 0 && !(gap_percent > 0 && next_random() % 100 < gap_percent)) begin
          {hyp_last, hyp_data} = send_queue.pop_front();
          hyp_valid = 1'b1;
          send_busy = 1'b1;
        end
      end
    end
  end

  // Reseed link ready: 0 high, 1 random, 2 low
  initial begin
    rsd_ready = 1'b1;
    forever begin
      @(posedge clk);
      #1.5;
      case (ready_mode)
        0: rsd_ready = 1'b1;
        1: rsd_ready = next_random() % 100 < ready_percent;
        default: rsd_ready = 1'b0;
      endcase
    end
  end

  // Test steps, which act 1 ns after a rising edge

  task automatic tick(input int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic push_word(input logic [31:0] word, input bit last);
    send_queue.push_back({last, word});
  endtask

  function automatic logic [31:0] header(input logic [3:0] kind, input int argument, input int length);
    return {kind, 12'(argument), 16'(length)};
  endfunction

  task automatic push_command(input logic [3:0] kind, input int argument = 0);
    push_word(header(kind, argument, 0), 1'b1);
  endtask

  task automatic send_wait(input int limit = 4000);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || send_busy) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("hypothesis link: %0d words still unsent after %0d cycles", send_queue.size(), limit));
  endtask

  task automatic send_command(input logic [3:0] kind, input int argument = 0);
    push_command(kind, argument);
    send_wait();
  endtask

  task automatic write_slots();
    for (int s = 0; s < 12; s++) begin
      push_word(header(PKT_SLOT_CONFIG, s, 2), 1'b0);
      push_word(vector_word(slot_words[2*s], "slots.hex"), 1'b0);
      push_word(vector_word(slot_words[2*s+1], "slots.hex"), 1'b1);
    end
    send_wait();
    note("slot configuration written");
  endtask

  task automatic push_table(input int first, input int count);
    push_word(header(PKT_TABLE_WRITE, first, count), 1'b0);
    for (int a = first; a < first + count; a++)
      push_word(vector_word(table_words[a], "table.hex"), a == first + count - 1);
  endtask

  task automatic write_table();
    push_table(0, 96);
    push_table(96, 160);
    send_wait();
    note("hypothesis table written");
  endtask

  // Records

  task automatic wait_status(input int limit, output bit found);
    int waited;
    waited = 0;
    while (status_queue.size() == 0 && waited < limit) begin
      tick();
      waited++;
    end
    found = status_queue.size() > 0;
  endtask

  function automatic string status_text(input record_t record);
    return $sformatf("code %0d type %0d count %0d value %0d", record.beat0[59:56], record.beat0[55:52],
                     record.beat0[51:44], record.beat0[31:0]);
  endfunction

  // Take the next status record and compare it, a value of -1 taking any
  task automatic expect_status(input int code, input longint value, input int limit, output record_t record);
    bit found;
    wait_status(limit, found);
    if (!found) begin
      fail($sformatf("no status record within %0d cycles, expected code %0d value %0d", limit, code, value));
      record = '0;
      return;
    end
    record = status_queue.pop_front();
    if (record.beat0[59:56] != code || (value >= 0 && record.beat0[31:0] != value[31:0]))
      fail($sformatf("status record %s, expected code %0d value %0d", status_text(record), code, value));
    else
      note($sformatf("status %s", status_text(record)));
  endtask

  task automatic expect_code(input int code, input longint value, input int limit = 400);
    record_t record;
    expect_status(code, value, limit, record);
  endtask

  task automatic expect_reject(input int code, input int kind, input int count, input int limit = 400);
    record_t record;
    expect_status(code, 0, limit, record);
    if (record.beat0[55:52] != kind || record.beat0[51:44] != count)
      fail($sformatf("rejection %s, expected type %0d count %0d", status_text(record), kind, count));
  endtask

  task automatic expect_quiet(input int cycles, input string what);
    tick(cycles);
    while (status_queue.size() > 0) begin
      record_t record;
      record = status_queue.pop_front();
      fail($sformatf("%s: unexpected status record %s", what, status_text(record)));
    end
    if (diag_queue.size() > 0) begin
      fail($sformatf("%s: %0d unexpected DIAG records", what, diag_queue.size()));
      diag_queue.delete();
    end
  endtask

  // Results dump

  task automatic expect_dump(input int hyps, input int limit_per_record = 300);
    bit known;
    int variant;
    int mismatches;
    known = in_window(results_start);
    variant = int'(results_start) - window_low;
    mismatches = 0;
    for (int i = 0; i < hyps; i++) begin
      record_t record;
      logic [63:0] expect1;
      int waited;
      waited = 0;
      while (diag_queue.size() == 0 && waited < limit_per_record) begin
        tick();
        waited++;
      end
      if (diag_queue.size() == 0) begin
        fail($sformatf("dump stopped after %0d of %0d DIAG records", i, hyps));
        return;
      end
      record = diag_queue.pop_front();
      if (record.beat0[39:32] != i || record.beat0[7:0] != 8'(hyps))
        fail($sformatf("DIAG record %0d: index %0d count %0d, expected index %0d count %0d", i,
                       record.beat0[39:32], record.beat0[7:0], i, hyps));
      if (known && i < case_hyps) begin
        expect1 = {result_word(variant, i, 0), result_word(variant, i, 1)};
        if (record.beat1 !== expect1) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("DIAG entry %0d: seen energy %08h IQ %08h, expected energy %08h IQ %08h (variant %0d)",
                           i, record.beat1[63:32], record.beat1[31:0], expect1[63:32], expect1[31:0], variant));
        end
      end
    end
    if (mismatches > 8)
      fail($sformatf("%0d DIAG entries differ from the model in all", mismatches));
    note($sformatf("dump of %0d entries checked%s", hyps, known ? " against the model" : " for format only"));
  endtask

  task automatic dump_and_check(input int hyps);
    send_command(PKT_RESULTS_DUMP);
    expect_dump(hyps);
  endtask

  // Strobes

  task automatic strobe(output int k);
    tk_epoch = 1'b1;
    tick();
    tk_epoch = 1'b0;
    k = strobe_total - 1;
  endtask

  task automatic wait_strobe(input int k, input int limit = 600);
    int waited;
    waited = 0;
    while (strobe_received[k] < strobe_expected[k] && waited < limit) begin
      tick();
      waited++;
    end
    if (strobe_received[k] < strobe_expected[k])
      fail($sformatf("strobe %0d: %0d of %0d RESEED records after %0d cycles", k, strobe_received[k],
                     strobe_expected[k], limit));
    else
      note($sformatf("strobe %0d: %0d %s record%s checked, first after %0d cycles%s", k, strobe_received[k],
                     strobe_no_peak[k] ? "NO_PEAK" : "RESEED", strobe_received[k] > 1 ? "s" : "",
                     strobe_latency[k], strobe_known[k] ? "" : " (format only)"));
  endtask

  task automatic strobe_and_check(input int limit = 600);
    int k;
    strobe(k);
    wait_strobe(k, limit);
  endtask

  // Resets

  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    snap_valid = 1'b0;
    peaks_valid = 1'b0;
    results_valid = 1'b0;
    tick(cycles);
    rst_n = 1'b1;
  endtask

  task automatic sample_reset(input int cycles = 4);
    @(negedge smp_clk);
    smp_rst_n = 1'b0;
    smp_edges = 0;
    snap_valid = 1'b0;
    peaks_valid = 1'b0;
    repeat (cycles) @(negedge smp_clk);
    smp_rst_n = 1'b1;
    tick();
  endtask

  task automatic wait_count(input int count);
    while (sample_count_now() < count)
      tick();
  endtask

  task automatic stop_sample_clock();
    @(negedge smp_clk);
    smp_running = 1'b0;
    tick();
  endtask

  task automatic start_sample_clock();
    smp_running = 1'b1;
    tick();
  endtask

  // Capture and search

  function automatic int capture_limit();
    return int'((SNAP_SAMPLES + 400) * smp_period / clk_period) + 2000;
  endfunction

  task automatic finish_wake(input int hold = 8);
    int waited;
    waited = 0;
    while (tk_wake_ack !== 1'b1 && waited < 200) begin
      tick();
      waited++;
    end
    if (tk_wake_ack !== 1'b1)
      fail("tk_wake_ack did not rise after CAPTURE_DONE");
    tick(hold);
    tk_wake_req = 1'b0;
    tick(6);
  endtask

  task automatic capture_done(output int unsigned start);
    record_t record;
    expect_status(CAPTURE_DONE, -1, capture_limit(), record);
    start = record.beat0[31:0];
    snap_valid = 1'b1;
    snap_start = start;
  endtask

  // Wake at a sample count so that the snapshot starts inside the model's window
  task automatic capture(input int wake_count, input bit need_window = 1'b1);
    int unsigned start;
    if (wake_count >= 0)
      wait_count(wake_count);
    note($sformatf("wake at sample count %0d", sample_count_now()));
    tk_wake_req = 1'b1;
    capture_done(start);
    finish_wake();
    if (need_window && !in_window(start))
      fail($sformatf("snapshot start count %0d lies outside the model's window %0d to %0d",
                     start, window_low, window_low + window_size - 1));
  endtask

  function automatic int search_limit(input int hyps);
    return ((hyps + LANES - 1) / LANES) * PASS_CYCLES + 3000;
  endfunction

  task automatic publish(input int hyps);
    peaks_valid = 1'b1;
    peaks_start = snap_start;
    peaks_hyps = hyps;
    results_valid = 1'b1;
    results_hyps = hyps;
    results_start = snap_start;
  endtask

  task automatic search(input int hyps, output longint cycles);
    record_t record;
    longint accepted;
    send_command(PKT_SEARCH_START, hyps);
    accepted = last_accept_edge;
    expect_status(SEARCH_DONE, hyps, search_limit(hyps), record);
    cycles = longint'(record.last_edge) - accepted;
    publish(hyps);
  endtask

  task automatic search_and_check(input int hyps);
    longint cycles;
    search(hyps, cycles);
    note($sformatf("search of %0d hypotheses took %0d cycles", hyps, cycles));
  endtask

  // Vectors

  task automatic load_case(input string name);
    string folder;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < SAMPLE_LINES; i++)
      samples[i] = 8'hff;
    for (int i = 0; i < 256; i++)
      table_words[i] = MISSING;
    for (int i = 0; i < 24; i++)
      slot_words[i] = MISSING;
    for (int i = 0; i < 16; i++)
      meta_words[i] = MISSING;
    for (int i = 0; i < MAX_VARIANTS*256; i++)
      result_words[i] = MISSING;
    for (int i = 0; i < MAX_VARIANTS*72; i++)
      peak_words[i] = MISSING;
    for (int i = 0; i < MAX_VARIANTS*24; i++)
      truth_words[i] = MISSING;
    $readmemh({folder, "samples.hex"}, samples);
    $readmemh({folder, "table.hex"}, table_words);
    $readmemh({folder, "slots.hex"}, slot_words);
    $readmemh({folder, "meta.hex"}, meta_words);
    $readmemh({folder, "results.hex"}, result_words);
    $readmemh({folder, "peaks.hex"}, peak_words);
    if (name == "phases")
      $readmemh({folder, "truth.hex"}, truth_words);
    case_hyps = vector_word(meta_words[0], "meta.hex H");
    window_low = vector_word(meta_words[1], "meta.hex S_lo");
    window_size = vector_word(meta_words[2], "meta.hex V");
    slots_used = vector_word(meta_words[4], "meta.hex slots used");
    if (case_hyps < 1 || case_hyps > 128 || window_size < 1 || window_size > MAX_VARIANTS) begin
      fail($sformatf("case %s: meta.hex gives H %0d and V %0d, out of range", name, case_hyps, window_size));
      finish_run();
    end
    void'(vector_word(table_words[255], "table.hex line 255"));
    void'(vector_word(slot_words[23], "slots.hex line 23"));
    void'(vector_word(result_words[window_size*2*case_hyps - 1], "results.hex last line"));
    void'(vector_word(peak_words[window_size*72 - 1], "peaks.hex last line"));
    if (samples[window_low + window_size - 1 + SNAP_SAMPLES - 1] > 8'h0f)
      fail($sformatf("samples.hex of case %s ends before count %0d", name, window_low + window_size + SNAP_SAMPLES - 2));
    if (name == "phases")
      void'(vector_word(truth_words[window_size*24 - 1], "truth.hex last line"));
    note($sformatf("case %s: H %0d, window %0d to %0d, %0d slots", name, case_hyps, window_low,
                   window_low + window_size - 1, slots_used));
  endtask

  // Run start and end

  task automatic start_run(input string name, input real sample_period);
    smp_period = sample_period;
    load_case(name);
    rst_n = 1'b0;
    smp_rst_n = 1'b0;
    smp_running = 1'b1;
    tick(20);
    @(negedge smp_clk);
    smp_rst_n = 1'b1;
    tick(4);
    rst_n = 1'b1;
    push_command(PKT_NULL);
    send_wait();
    tick(8);
    if (flush_count != 1)
      fail($sformatf("%0d FLUSH records after the first core reset, expected 1", flush_count));
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    for (int k = 0; k < strobe_total; k++)
      if (strobe_latency[k] < 0)
        fail($sformatf("strobe %0d at edge %0d never gave a record", k, strobe_edge[k]));
    while (status_queue.size() > 0) begin
      record_t record;
      record = status_queue.pop_front();
      fail($sformatf("status record left unchecked: %s", status_text(record)));
    end
    if (diag_queue.size() > 0)
      fail($sformatf("%0d DIAG records left unchecked", diag_queue.size()));
    if (max_latency >= 0)
      $display("FIGURE epoch_latency %0d", max_latency);
    else if (strobe_total > 0)
      fail("no strobe was measured with rsd_ready high");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Runs


  // Shared sequences

  task automatic wait_accepted(input longint count);
    int waited;
    waited = 0;
    while (accepted_words < count && waited < 2000) begin
      tick();
      waited++;
    end
    if (accepted_words < count)
      fail($sformatf("hypothesis link accepted %0d words, expected %0d", accepted_words, count));
  endtask

  task automatic wait_diag(input int count, input int limit = 2000);
    int waited;
    waited = 0;
    while (diag_queue.size() < count && waited < limit) begin
      tick();
      waited++;
    end
    if (diag_queue.size() < count)
      fail($sformatf("%0d DIAG records after %0d cycles, expected %0d", diag_queue.size(), limit, count));
  endtask

  // Collect rejection records until their counts reach the number of rejected packets
  task automatic expect_rejections(input int code, input int total, input logic [3:0] kinds [$],
                                   input int max_records);
    int merged;
    int records;
    merged = 0;
    records = 0;
    while (merged < total && records < total) begin
      record_t record;
      expect_status(code, 0, 2000, record);
      if (record.beat0[59:56] != code)
        return;
      if (record.beat0[55:52] != kinds[merged])
        fail($sformatf("rejection record %0d names type %0d, expected type %0d of rejected packet %0d",
                       records, record.beat0[55:52], kinds[merged], merged));
      if (record.beat0[51:44] == 0) begin
        fail("rejection record with a count of 0");
        return;
      end
      merged += record.beat0[51:44];
      records++;
    end
    if (merged != total)
      fail($sformatf("rejection records count %0d packets, expected %0d", merged, total));
    if (records > max_records)
      fail($sformatf("%0d packets gave %0d rejection records, expected at most %0d after merging",
                     total, records, max_records));
    note($sformatf("%0d rejected packets reported in %0d record%s", merged, records, records > 1 ? "s" : ""));
  endtask

  // Sample clock of the short runs, three core periods
  function automatic real fast_period();
    return 3.0 * clk_period;
  endfunction

  task automatic configure();
    write_slots();
    write_table();
  endtask

  task automatic run_case(input string name, input int wake_count);
    start_run(name, fast_period());
    configure();
    capture(wake_count);
    search_and_check(case_hyps);
    dump_and_check(case_hyps);
    strobe_and_check();
  endtask

  // Workload at the real sample rate, with the pass period figure

  task automatic run_workload();
    longint short_cycles;
    longint long_cycles;
    real pass;
    start_run("workload", 244.379);
    configure();
    capture(60);

    // Repeat hypotheses 0 to 9 up to 49, so that both timed searches end with the same pass
    push_word(header(PKT_TABLE_WRITE, 2 * LANES, 8 * LANES), 1'b0);
    for (int a = 2 * LANES; a < 10 * LANES; a++)
      push_word(vector_word(table_words[a % (2 * LANES)], "table.hex"), a == 10 * LANES - 1);
    send_wait();
    search(LANES, short_cycles);
    note($sformatf("search of %0d hypotheses (1 pass) took %0d cycles", LANES, short_cycles));
    search(5 * LANES, long_cycles);
    note($sformatf("search of %0d hypotheses (5 passes) took %0d cycles", 5 * LANES, long_cycles));
    pass = (long_cycles - short_cycles) / 4.0;
    note($sformatf("pass period %0.2f cycles", pass));
    $display("FIGURE pass_cycles %0d", $rtoi(pass + 0.5));
    if (pass > PASS_CYCLES)
      fail($sformatf("pass period %0.2f cycles, limit %0d", pass, PASS_CYCLES));
    write_table();
    search_and_check(case_hyps);
    dump_and_check(case_hyps);
    strobe_and_check();
    tick(1000);
    strobe_and_check();
    expect_quiet(100, "end of workload");
  endtask

  // Full table of 128 hypotheses and twelve peaks

  task automatic run_full_table();
    start_run("full_table", fast_period());
    configure();
    capture(70);
    search_and_check(case_hyps);
    note("strobe with rsd_ready high");
    strobe_and_check();
    note("strobe with rsd_ready toggling");
    ready_mode = 1;
    ready_percent = 50;
    strobe_and_check(2000);
    dump_and_check(case_hyps);
    ready_mode = 0;
    strobe_and_check();
    expect_quiet(100, "end of full_table");
  endtask

  // Strobes before a search, during a dump and during reseed output

  task automatic run_strobes();
    int first;
    int second;
    int dump_first;
    start_run("full_table", fast_period());
    note("strobe before any search");
    strobe_and_check();
    configure();
    capture(64);
    search_and_check(case_hyps);

    note("strobe during a results dump");
    send_command(PKT_RESULTS_DUMP);
    wait_diag(20);
    dump_first = diag_queue[0].sequence_number;
    strobe(first);
    wait_strobe(first);
    wait_diag(21, 400);
    if (diag_queue.size() > 0 && strobe_first_sequence[first] > diag_queue[diag_queue.size()-1].sequence_number)
      fail("the strobe did not pre-empt the dump: no DIAG record followed the reseed records");
    if (strobe_first_sequence[first] < dump_first)
      fail("reseed records came before the dump started");
    expect_dump(case_hyps);

    note("strobe during reseed output");
    strobe(first);
    while (strobe_received[first] < 4)
      tick();
    strobe(second);
    wait_strobe(second);
    if (strobe_received[first] >= strobe_expected[first])
      fail($sformatf("all %0d records of the earlier strobe were sent, the later strobe must replace those not started",
                     strobe_expected[first]));
    else
      note($sformatf("earlier strobe sent %0d of %0d records before it was replaced", strobe_received[first],
                     strobe_expected[first]));

    note("strobe during a dump with rsd_ready toggling");
    ready_mode = 1;
    ready_percent = 70;
    send_command(PKT_RESULTS_DUMP);
    wait_diag(5);
    strobe_and_check(2000);
    expect_dump(case_hyps);
    ready_mode = 0;
    strobe_and_check();
    expect_quiet(100, "end of strobes");
  endtask

  // Link rules: backpressure, rejections, format errors and aborts

  task automatic push_garbage_table();
    push_word(header(PKT_TABLE_WRITE, 0, 2), 1'b0);
    push_word(32'hdead_beef, 1'b0);
    push_word(32'h0bad_cafe, 1'b1);
  endtask

  task automatic push_garbage_slot();
    push_word(header(PKT_SLOT_CONFIG, 0, 2), 1'b0);
    push_word(32'h1fff_ffff, 1'b0);
    push_word(32'h7654_3210, 1'b1);
  endtask

  task automatic expect_format(input logic [3:0] kind);
    send_wait();
    expect_reject(REJECT_FORMAT, kind, 1);
  endtask

  task automatic run_link();
    logic [3:0] kinds [$];
    longint abort_edge;
    record_t record;
    record_t last_diag;
    start_run("workload", fast_period());
    gap_percent = 30;
    ready_mode = 1;
    ready_percent = 60;
    send_command(PKT_RESULTS_DUMP);
    expect_code(NO_RESULTS, 0);
    send_command(PKT_ABORT);
    expect_quiet(50, "ABORT with nothing running");
    configure();

    note("format errors");
    push_word(header(4'd7, 0, 0), 1'b1);
    expect_format(4'd7);
    push_word(header(4'd15, 5, 2), 1'b0);
    push_word(32'h1111_1111, 1'b0);
    push_word(32'h2222_2222, 1'b1);
    expect_format(4'd15);
    push_word(header(PKT_SLOT_CONFIG, 12, 2), 1'b0);
    push_word(32'h1fff_ffff, 1'b0);
    push_word(32'h7654_3210, 1'b1);
    expect_format(PKT_SLOT_CONFIG);
    push_command(PKT_SEARCH_START, 0);
    expect_format(PKT_SEARCH_START);
    push_command(PKT_SEARCH_START, 129);
    expect_format(PKT_SEARCH_START);
    push_word(header(PKT_TABLE_WRITE, 60, 200), 1'b0);
    for (int i = 0; i < 200; i++)
      push_word(32'hdead_0000 + i, i == 199);
    expect_format(PKT_TABLE_WRITE);
    push_command(PKT_TABLE_WRITE, 0);
    expect_format(PKT_TABLE_WRITE);
    push_word(header(PKT_SLOT_CONFIG, 0, 2), 1'b0);
    push_word(vector_word(slot_words[0], "slots.hex"), 1'b0);
    push_word(vector_word(slot_words[1], "slots.hex"), 1'b0);
    push_word(vector_word(slot_words[1], "slots.hex"), 1'b1);
    expect_format(PKT_SLOT_CONFIG);
    push_word(header(PKT_SLOT_CONFIG, 0, 2), 1'b0);
    push_word(vector_word(slot_words[0], "slots.hex"), 1'b1);
    expect_format(PKT_SLOT_CONFIG);
    push_command(PKT_NULL);

    // Copy hypothesis 1 over hypothesis 0 with a table write cut short, whose first words stay written
    push_word(header(PKT_TABLE_WRITE, 0, 4), 1'b0);
    push_word(vector_word(table_words[2], "table.hex"), 1'b0);
    push_word(vector_word(table_words[3], "table.hex"), 1'b0);
    push_word(vector_word(table_words[2], "table.hex"), 1'b1);
    expect_format(PKT_TABLE_WRITE);
    push_command(PKT_NULL);
    send_wait();

    capture(62);
    search_and_check(LANES);
    send_command(PKT_RESULTS_DUMP);
    wait_diag(1);
    if (diag_queue.size() > 0 && in_window(results_start)) begin
      int variant;
      logic [63:0] expect1;
      variant = int'(results_start) - window_low;
      expect1 = {result_word(variant, 1, 0), result_word(variant, 1, 1)};
      record = diag_queue.pop_front();
      if (record.beat1 !== expect1)
        fail($sformatf("entry 0 after the cut-short table write: seen %s, expected entry 1 of the model %s",
                       hex64(record.beat1), hex64(expect1)));
      else
        note("words before a framing error stay written");
    end
    for (int i = 1; i < LANES; i++) begin
      wait_diag(1);
      if (diag_queue.size() > 0)
        void'(diag_queue.pop_front());
    end
    push_table(0, 4);
    send_wait();

    note("commands during a search, then ABORT");
    send_command(PKT_SEARCH_START, case_hyps);
    tick(200);
    push_garbage_table();
    push_garbage_slot();
    push_command(PKT_SEARCH_START, case_hyps);
    push_command(PKT_ABORT);
    send_wait(200);
    abort_edge = last_accept_edge;
    kinds = '{PKT_TABLE_WRITE, PKT_SLOT_CONFIG, PKT_SEARCH_START};
    expect_rejections(REJECT_BUSY, 3, kinds, 3);
    expect_status(SEARCH_ABORTED, 1, 400, record);
    note($sformatf("SEARCH_ABORTED %0d cycles after the ABORT word", longint'(record.last_edge) - abort_edge));
    if (longint'(record.last_edge) - abort_edge > 100)
      fail($sformatf("SEARCH_ABORTED %0d cycles after ABORT, expected within 100",
                     longint'(record.last_edge) - abort_edge));

    note("20 rejected packets with rsd_ready low, then ABORT");
    send_command(PKT_SEARCH_START, case_hyps);
    tick(100);
    ready_mode = 2;
    tick(2);
    kinds.delete();
    for (int i = 0; i < 20; i++) begin
      case (i % 3)
        0: begin
          push_garbage_table();
          kinds.push_back(PKT_TABLE_WRITE);
        end
        1: begin
          push_garbage_slot();
          kinds.push_back(PKT_SLOT_CONFIG);
        end
        default: begin
          push_command(PKT_SEARCH_START, case_hyps);
          kinds.push_back(PKT_SEARCH_START);
        end
      endcase
    end
    push_command(PKT_ABORT);
    send_wait(400);
    tick(50);
    ready_mode = 1;
    expect_rejections(REJECT_BUSY, 20, kinds, 2);
    expect_code(SEARCH_ABORTED, 1);

    note("dump during a search, and a second dump during the first");
    search_and_check(case_hyps);
    push_command(PKT_SEARCH_START, 30);
    push_command(PKT_RESULTS_DUMP);
    push_command(PKT_RESULTS_DUMP);
    send_wait();
    expect_dump(case_hyps);
    expect_reject(REJECT_BUSY, PKT_RESULTS_DUMP, 1);
    expect_status(SEARCH_DONE, 30, search_limit(30), record);
    publish(30);

    note("search that waits for the dump of its results half");
    ready_mode = 2;
    push_command(PKT_RESULTS_DUMP);
    push_command(PKT_SEARCH_START, LANES);
    send_wait();
    tick(search_limit(LANES));
    push_command(PKT_SEARCH_START, LANES);
    send_wait();
    tick(200);
    ready_mode = 1;
    expect_dump(30);
    last_diag.last_edge = edge_count;
    last_diag.sequence_number = record_count;
    expect_status(SEARCH_DONE, LANES, 1000, record);
    expect_status(SEARCH_DONE, LANES, search_limit(LANES), record);
    if (longint'(record.last_edge) - longint'(last_diag.last_edge) < PASS_CYCLES - 50)
      fail($sformatf("the waiting search ended %0d cycles after the dump, too soon to have waited",
                     longint'(record.last_edge) - longint'(last_diag.last_edge)));
    publish(LANES);
    dump_and_check(LANES);
    strobe_and_check(2000);
    gap_percent = 0;
    ready_mode = 0;
    expect_quiet(100, "end of link");
  endtask

  // Core reset in mid-packet, mid-record and mid-capture

  task automatic run_core_reset();
    longint words;
    int unsigned start;
    int count_at_reset;
    start_run("workload", fast_period());
    write_slots();

    note("core reset in mid-packet");
    words = accepted_words;
    push_table(0, 256);
    wait_accepted(words + 60);
    offer_in_reset = 1'b1;
    core_reset(10);
    offer_in_reset = 1'b0;
    expect_quiet(100, "first packet after reset");
    send_command(PKT_RESULTS_DUMP);
    expect_code(NO_RESULTS, 0);

    note("core reset in mid-record");
    ready_mode = 2;
    send_command(PKT_RESULTS_DUMP);
    while (rsd_valid !== 1'b1)
      tick();
    ready_mode = 0;
    tick();
    ready_mode = 2;
    tick();
    if (beat_index != 1)
      fail($sformatf("expected to stop in mid-record, at beat %0d", beat_index));
    ready_mode = 0;
    offer_in_reset = 1'b1;
    core_reset(10);
    offer_in_reset = 1'b0;
    expect_quiet(100, "after reset in mid-record");

    note("core reset during a capture, tk_wake_req held high");
    configure();
    sample_reset();
    tk_wake_req = 1'b1;
    wait_count(50);
    count_at_reset = sample_count_now();
    offer_in_reset = 1'b1;
    core_reset(100);
    offer_in_reset = 1'b0;
    capture_done(start);
    if (int'(start) < count_at_reset)
      fail($sformatf("snapshot after the reset starts at count %0d, before the reset at %0d", start, count_at_reset));
    finish_wake();

    note("short core reset in mid-capture");
    configure();
    sample_reset();
    tk_wake_req = 1'b1;
    wait_count(66);
    count_at_reset = sample_count_now();
    offer_in_reset = 1'b1;
    core_reset(10);
    offer_in_reset = 1'b0;
    capture_done(start);
    if (int'(start) < count_at_reset)
      fail($sformatf("snapshot after the reset starts at count %0d, before the reset at %0d", start, count_at_reset));
    if (!in_window(start))
      fail($sformatf("snapshot start count %0d lies outside the model's window %0d to %0d",
                     start, window_low, window_low + window_size - 1));
    finish_wake();
    configure();
    search_and_check(case_hyps);
    dump_and_check(case_hyps);
    strobe_and_check();

    note("core reset drops peaks and results");
    offer_in_reset = 1'b1;
    core_reset(10);
    offer_in_reset = 1'b0;
    tick(10);
    strobe_and_check();
    send_command(PKT_RESULTS_DUMP);
    expect_code(NO_RESULTS, 0);
    expect_quiet(100, "end of core_reset");
  endtask

  // Sample reset alone

  task automatic run_sample_reset();
    int unsigned start;
    start_run("workload", fast_period());
    configure();
    capture(60);
    search_and_check(case_hyps);
    strobe_and_check();

    note("sample reset after a search");
    sample_reset();
    tick(40);
    strobe_and_check();
    expect_quiet(50, "sample reset with nothing running");

    note("sample reset in mid-capture");
    tk_wake_req = 1'b1;
    wait_count(2000);
    sample_reset();
    expect_code(CAPTURE_ERROR, 2);
    tick(40);
    strobe_and_check();
    capture_done(start);
    finish_wake();

    note("sample reset during a search");
    send_command(PKT_SEARCH_START, case_hyps);
    tick(3000);
    sample_reset();
    expect_code(SEARCH_ABORTED, 2);
    tick(40);
    strobe_and_check();
    send_command(PKT_SEARCH_START, case_hyps);
    expect_reject(REJECT_BUSY, PKT_SEARCH_START, 1);

    note("table and slot configuration kept through sample resets");
    sample_reset();
    capture(60);
    search_and_check(case_hyps);
    dump_and_check(case_hyps);
    strobe_and_check();
    expect_quiet(100, "end of sample_reset");
  endtask

  // Stopped sample clock

  task automatic run_sample_stop();
    int unsigned start;
    int count_at_stop;
    start_run("workload", fast_period());
    configure();
    capture(60);
    search_and_check(case_hyps);
    strobe_and_check();

    note("sample clock stopped in mid-capture");
    tk_wake_req = 1'b1;
    tick(4000);
    stop_sample_clock();
    count_at_stop = sample_count_now();
    snap_valid = 1'b0;
    peaks_valid = 1'b0;
    expect_code(CAPTURE_ERROR, 3, 200);
    strobe_and_check();
    tick(100);
    start_sample_clock();
    capture_done(start);
    if (int'(start) < count_at_stop)
      fail($sformatf("snapshot after the stop starts at count %0d, before the stop at %0d", start, count_at_stop));
    finish_wake();

    note("sample clock stopped during a search");
    search_and_check(case_hyps);
    strobe_and_check();
    send_command(PKT_SEARCH_START, case_hyps);
    tick(3000);
    stop_sample_clock();
    snap_valid = 1'b0;
    peaks_valid = 1'b0;
    expect_code(SEARCH_ABORTED, 3, 200);
    strobe_and_check();
    tick(100);
    start_sample_clock();
    tick(100);
    send_command(PKT_SEARCH_START, case_hyps);
    expect_reject(REJECT_BUSY, PKT_SEARCH_START, 1);
    expect_quiet(100, "end of sample_stop");
  endtask

  // Wake handshake

  task automatic run_wake();
    int unsigned first_start;
    int unsigned start;
    int rises;
    int count_at_search;
    int passes;
    longint cycles;
    start_run("workload", fast_period());
    configure();

    note("wake held high after the capture");
    wait_count(60);
    tk_wake_req = 1'b1;
    capture_done(first_start);
    if (!in_window(first_start))
      fail($sformatf("snapshot start count %0d lies outside the model's window", first_start));
    while (tk_wake_ack !== 1'b1)
      tick();
    expect_quiet(300, "wake held high after CAPTURE_DONE");
    tk_wake_req = 1'b0;
    tick(6);
    search_and_check(case_hyps);
    strobe_and_check();

    note("second wake after a sample reset: new snapshot with fresh data");
    sample_reset();
    capture(100);
    if (snap_start == first_start)
      note("the new snapshot has the same start count as the first");

    note("wake during a search");
    passes = (case_hyps + LANES - 1) / LANES;
    send_command(PKT_SEARCH_START, case_hyps);
    count_at_search = sample_count_now();
    tick(300);
    tk_wake_req = 1'b1;
    expect_code(SEARCH_DONE, case_hyps, search_limit(case_hyps));
    publish(case_hyps);
    capture_done(start);
    if (int'(start) < count_at_search + int'(passes * PASS_CYCLES * clk_period / smp_period) - 8)
      fail($sformatf("capture during the search: snapshot starts at count %0d, search began at %0d",
                     start, count_at_search));
    finish_wake();
    dump_and_check(case_hyps);
    note("strobe after a new capture: the peaks keep their own start count");
    strobe_and_check();

    note("wake dropped before tk_wake_ack");
    rises = ack_rises;
    tk_wake_req = 1'b1;
    tick(2000);
    tk_wake_req = 1'b0;
    snap_valid = 1'b0;
    expect_code(CAPTURE_ERROR, 1);
    tick(20);
    if (ack_rises != rises)
      fail("tk_wake_ack rose for an aborted capture");
    send_command(PKT_SEARCH_START, case_hyps);
    expect_reject(REJECT_BUSY, PKT_SEARCH_START, 1);
    strobe_and_check();
    expect_quiet(100, "end of wake");
  endtask

  // Carrier and code phases against the signal's true phases

  task automatic run_phases();
    int k;
    int variant;
    int unsigned delta;
    run_case("phases", 68);
    k = strobe_total - 1;
    variant = int'(peaks_start) - window_low;
    delta = strobe_epoch[k] - peaks_start;
    for (int j = 0; j < strobe_received[k] && !strobe_no_peak[k]; j++) begin
      int slot;
      longint unsigned true_carrier;
      longint unsigned true_code;
      longint unsigned frequency;
      longint unsigned rate;
      int carrier_error;
      longint code_error;
      slot = strobe_slots[k][j];
      frequency = peak_word(variant, slot, 4);
      rate = peak_word(variant, slot, 3);
      true_carrier = vector_word(truth_words[variant*12 + slot], "truth.hex carrier");
      true_code = vector_word(truth_words[window_size*12 + variant*12 + slot], "truth.hex code");
      true_carrier = (((true_carrier << 16) + longint'(delta) * frequency) & 64'hffff_ffff) >> 16;
      true_code = (true_code + ((longint'(delta) * rate) >> 12)) % CODE_MODULUS;
      carrier_error = int'(16'(strobe_records[k][j][15:0] - true_carrier[15:0]));
      if (carrier_error >= 32768)
        carrier_error -= 65536;
      code_error = longint'(strobe_records[k][j][43:22]) - longint'(true_code);
      if (code_error > CODE_MODULUS / 2)
        code_error -= CODE_MODULUS;
      if (code_error < -CODE_MODULUS / 2)
        code_error += CODE_MODULUS;
      note($sformatf("slot %0d: carrier phase error %0d/65536 cycle, code phase error %0d/4096 chip",
                     slot, carrier_error, code_error));
      if (carrier_error > 2048 || carrier_error < -2048)
        fail($sformatf("slot %0d: carrier phase %0d off the true phase by %0d/65536 cycle, limit 1/32",
                       slot, strobe_records[k][j][15:0], carrier_error));
      if (code_error > 512 || code_error < -512)
        fail($sformatf("slot %0d: code phase %0d off the true phase by %0d/4096 chip, limit 1/8",
                       slot, strobe_records[k][j][43:22], code_error));
    end
    expect_quiet(100, "end of phases");
  endtask

  task automatic run_selected();
    case (test_name)
      "workload": run_workload();
      "full_table": run_full_table();
      "strobes": run_strobes();
      "link": run_link();
      "core_reset": run_core_reset();
      "sample_reset": run_sample_reset();
      "sample_stop": run_sample_stop();
      "wake": run_wake();
      "phases": run_phases();
      "flip": begin
        run_case("flip", 72);
        expect_quiet(100, "end of flip");
      end
      "saturate": begin
        run_case("saturate", 76);
        expect_quiet(100, "end of saturate");
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Settings and run selection

  initial begin
    real period;
    int seed;
    $timeformat(-9, 1, " ns", 12);
    rst_n = 1'b0;
    smp_rst_n = 1'b0;
    smp_i = 2'd0;
    smp_q = 2'd0;
    tk_epoch = 1'b0;
    tk_wake_req = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 9'd0;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    if ($value$plusargs("seed=%d", seed))
      random_state = seed == 0 ? 32'h1234_5678 : seed;
    note($sformatf("clk period %0.3f ns", clk_period));

    // Stop a run that hangs
    fork
      begin
        #(test_name == "workload" ? 12.0e6 : 10.0e6);
        fail("watchdog: the run did not finish in its time");
        finish_run();
      end
    join_none

    run_selected();
    finish_run();
  end

endmodule
