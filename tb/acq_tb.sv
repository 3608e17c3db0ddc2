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
  bit clk_running = 1'b1;
  int unsigned random_state = 32'h1234_5678;
  int errors = 0;
  bit verbose = 1'b0;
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
  int unsigned snap_start = 0;
  bit peaks_valid = 1'b0;
  int unsigned peaks_start = 0;
  int peaks_hyps = 0;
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

  // step programs
  int step_op [$];
  longint step_a [$];
  longint step_b [$];
  longint step_c [$];
  bit program_ready = 1'b0;
  string step_texts [$];
  longint registers [8];
  record_t last_record;
  longint last_diag_edge = 0;
  logic [3:0] rejection_kinds [$];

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
  bit strobe_ready_all [MAX_STROBES];
  longint strobe_last_edge [MAX_STROBES];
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

  // Pick one of two texts, as a string so that neither is padded to the other's length
  function automatic string pick(input bit condition, input string yes, input string no);
    if (condition)
      return yes;
    return no;
  endfunction

  // Clocks

  initial begin
    clk = 1'b0;
    #(clk_period);
    forever begin
      wait (clk_running);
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

  // Count the edges since the sample reset
  always @(posedge smp_clk)
    if (smp_rst_n)
      smp_edges = smp_edges + 1;

  // Drive the next sample after each edge. With a sample clock of 1 ns or faster this block
  // skips edges, which matters only while no capture runs.
  always @(posedge smp_clk) begin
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
      if (verbose)
        note($sformatf("word %08h last %b accepted at edge %0d", hyp_data, hyp_last, edge_count));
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
    for (int k = 0; k < strobe_total; k++) begin
      if (!rsd_ready && strobe_received[k] == 0)
        strobe_ready_high[k] = 1'b0;
      if (!rsd_ready && strobe_received[k] < strobe_expected[k])
        strobe_ready_all[k] = 1'b0;
    end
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
    if (verbose)
      note($sformatf("record %0d at edge %0d: %s %s", record.sequence_number, edge_count, hex64(first),
                     pick(kind == REC_FLUSH, "", hex64(second))));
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
      strobe_ready_all[k] = 1'b1;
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
    for (int k = strobe_total - 1; k >= 0; k--) begin
      int unsigned behind;
      int unsigned ahead;
      behind = strobe_count[k] - epoch;
      ahead = epoch - strobe_count[k];
      if (strobe_epoch_set[k] ? strobe_epoch[k] == epoch : behind <= 4 || ahead <= 2)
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
    if (index > 0 && strobe_ready_all[k] && record.last_edge - strobe_last_edge[k] > 4)
      fail($sformatf("strobe %0d: record %0d followed the one before after %0d cycles, expected every 4 with rsd_ready high",
                     k, index, record.last_edge - strobe_last_edge[k]));
    strobe_last_edge[k] = record.last_edge;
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

  // Timed steps, which act 1 ns after a rising edge

  task automatic tick(input int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #1;
    end
  endtask

  function automatic void push_word(input logic [31:0] word, input bit last);
    send_queue.push_back({last, word});
  endfunction

  function automatic logic [31:0] header(input logic [3:0] kind, input int argument, input int length);
    return {kind, 12'(argument), 16'(length)};
  endfunction

  task automatic send_wait(input int limit);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || send_busy) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("hypothesis link: %0d words still unsent after %0d cycles", send_queue.size(), limit));
  endtask

  function automatic string status_text(input record_t record);
    return $sformatf("code %0d type %0d count %0d value %0d", record.beat0[59:56], record.beat0[55:52],
                     record.beat0[51:44], record.beat0[31:0]);
  endfunction

  task automatic wait_status(input int limit, output bit found);
    int waited;
    waited = 0;
    while (status_queue.size() == 0 && waited < limit) begin
      tick();
      waited++;
    end
    found = status_queue.size() > 0;
  endtask

  // Take the next status record and compare it, a value of -1 taking any
  function automatic void take_status(input int code, input longint value);
    last_record = status_queue.pop_front();
    if (last_record.beat0[59:56] != code || (value >= 0 && last_record.beat0[31:0] != value[31:0]))
      fail($sformatf("status record %s, expected code %0d value %0d", status_text(last_record), code, value));
    else
      note($sformatf("status %s", status_text(last_record)));
  endfunction

  task automatic expect_status(input int code, input longint value, input int limit);
    bit found;
    wait_status(limit, found);
    if (found)
      take_status(code, value);
    else begin
      fail($sformatf("no status record within %0d cycles, expected code %0d value %0d, so the run ends here",
                     limit, code, value));
      finish_run();
    end
  endtask

  // Add up rejection records until their counts reach the number of rejected packets
  function automatic bit add_rejection(input int code, input int total, inout int merged, inout int records);
    if (last_record.beat0[59:56] != code)
      return 1'b0;
    if (last_record.beat0[55:52] != rejection_kinds[merged])
      fail($sformatf("rejection record %0d names type %0d, expected type %0d of rejected packet %0d",
                     records, last_record.beat0[55:52], rejection_kinds[merged], merged));
    if (last_record.beat0[51:44] == 0) begin
      fail("rejection record with a count of 0");
      return 1'b0;
    end
    merged += last_record.beat0[51:44];
    records++;
    return merged < total;
  endfunction

  function automatic void judge_rejections(input int total, input int merged, input int records,
                                           input int max_records);
    if (merged != total)
      fail($sformatf("rejection records count %0d packets, expected %0d", merged, total));
    if (records > max_records)
      fail($sformatf("%0d packets gave %0d rejection records, expected at most %0d after merging",
                     total, records, max_records));
    note($sformatf("%0d rejected packets reported in %0d record%s", merged, records, pick(records > 1, "s", "")));
  endfunction

  task automatic expect_rejections(input int code, input int total, input int max_records);
    int merged;
    int records;
    bit more;
    merged = 0;
    records = 0;
    more = 1'b1;
    while (more && records < total) begin
      expect_status(code, 0, 2000);
      more = add_rejection(code, total, merged, records);
    end
    judge_rejections(total, merged, records, max_records);
  endtask

  function automatic void complain_unexpected(input string what);
    while (status_queue.size() > 0) begin
      record_t record;
      record = status_queue.pop_front();
      fail($sformatf("%s: unexpected status record %s", what, status_text(record)));
    end
    if (diag_queue.size() > 0) begin
      fail($sformatf("%s: %0d unexpected DIAG records", what, diag_queue.size()));
      diag_queue.delete();
    end
  endfunction

  // Compare one DIAG record with the results of the last completed search
  function automatic void check_diag(input int i, input int hyps, inout int mismatches);
    record_t record;
    logic [63:0] expect1;
    int variant;
    record = diag_queue.pop_front();
    if (record.beat0[39:32] != i || record.beat0[7:0] != 8'(hyps)) begin
      mismatches++;
      if (mismatches <= 8)
        fail($sformatf("DIAG record %0d: index %0d count %0d, expected index %0d count %0d", i,
                       record.beat0[39:32], record.beat0[7:0], i, hyps));
    end
    else if (in_window(results_start) && i < case_hyps) begin
      variant = int'(results_start) - window_low;
      expect1 = {result_word(variant, i, 0), result_word(variant, i, 1)};
      if (record.beat1 !== expect1) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("DIAG entry %0d: seen energy %08h IQ %08h, expected energy %08h IQ %08h (variant %0d)",
                         i, record.beat1[63:32], record.beat1[31:0], expect1[63:32], expect1[31:0], variant));
      end
    end
    last_diag_edge = record.last_edge;
  endfunction

  task automatic expect_dump(input int hyps);
    int mismatches;
    int waited;
    mismatches = 0;
    for (int i = 0; i < hyps && !finished; i++) begin
      waited = 0;
      while (diag_queue.size() == 0 && waited < 300) begin
        tick();
        waited++;
      end
      if (diag_queue.size() == 0) begin
        fail($sformatf("dump stopped after %0d of %0d DIAG records", i, hyps));
        break;
      end
      check_diag(i, hyps, mismatches);
    end
    if (mismatches > 8)
      fail($sformatf("%0d DIAG records differ from the expected ones in all", mismatches));
    if (mismatches == 0)
      note($sformatf("dump of %0d entries checked%s", hyps,
                     pick(in_window(results_start), " against the model", " for format only")));
  endtask

  task automatic wait_diag(input int count, input int limit);
    int waited;
    waited = 0;
    while (diag_queue.size() < count && waited < limit) begin
      tick();
      waited++;
    end
    if (diag_queue.size() < count)
      fail($sformatf("%0d DIAG records after %0d cycles, expected %0d", diag_queue.size(), limit, count));
  endtask

  function automatic void report_strobe(input int k, input int limit);
    if (strobe_received[k] < strobe_expected[k])
      fail($sformatf("strobe %0d: %0d of %0d RESEED records after %0d cycles", k, strobe_received[k],
                     strobe_expected[k], limit));
    else
      note($sformatf("strobe %0d: %0d %s record%s checked, first after %0d cycles%s", k, strobe_received[k],
                     pick(strobe_no_peak[k], "NO_PEAK", "RESEED"), pick(strobe_received[k] > 1, "s", ""),
                     strobe_latency[k], pick(strobe_known[k] || strobe_no_peak[k], "", " (format only)")));
  endfunction

  task automatic wait_strobe(input int k, input int count, input int limit);
    int waited;
    waited = 0;
    while (strobe_received[k] < (count > 0 ? count : strobe_expected[k]) && waited < limit) begin
      tick();
      waited++;
    end
    if (count == 0)
      report_strobe(k, limit);
    else if (strobe_received[k] < count)
      fail($sformatf("strobe %0d: %0d of %0d RESEED records after %0d cycles", k, strobe_received[k], count, limit));
  endtask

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

  task automatic wait_signal(input int which, input int limit);
    int waited;
    waited = 0;
    while (!(which == 0 ? rsd_valid === 1'b1 : tk_wake_ack === 1'b1) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s did not rise within %0d cycles", pick(which == 0, "rsd_valid", "tk_wake_ack"), limit));
  endtask

  task automatic finish_wake(input int hold);
    wait_signal(1, 200);
    tick(hold);
    tk_wake_req = 1'b0;
    tick(6);
  endtask

  // Assert the core reset between edges, as an asynchronous reset arrives
  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    peaks_valid = 1'b0;
    tick(cycles);
    rst_n = 1'b1;
  endtask

  // Change the sample reset at falling edges of smp_clk, so the count of each sample is unambiguous
  task automatic sample_reset(input int cycles);
    @(negedge smp_clk);
    smp_rst_n = 1'b0;
    smp_edges = 0;
    peaks_valid = 1'b0;
    repeat (cycles) @(negedge smp_clk);
    smp_rst_n = 1'b1;
    tick();
  endtask

  // Strobe when a slot's code phase lies in the middle of chip 0, where the reduction modulo 1,023
  // chips subtracts. The engine's epoch lags the bench's count by as much as at the last strobe.
  task automatic strobe_at_chip_zero();
    int k;
    int lag;
    int variant;
    int chosen;
    int unsigned first;
    int unsigned target;
    longint unsigned phase;
    k = strobe_total - 1;
    if (k < 0 || !strobe_epoch_set[k] || !peaks_valid || !peaks_known()) begin
      fail("a strobe at chip 0 needs an earlier strobe and the model's peaks");
      return;
    end
    lag = int'(strobe_count[k] - strobe_epoch[k]);
    variant = int'(peaks_start) - window_low;
    first = sample_count_now() - lag + 50 - peaks_start;
    chosen = -1;
    for (int unsigned delta = first; delta < first + 8192 && chosen < 0; delta++)
      for (int slot = 0; slot < 12 && chosen < 0; slot++)
        if (slot_named(slot, peaks_hyps)) begin
          phase = (longint'(peak_word(variant, slot, 2)) + ((longint'(delta) * peak_word(variant, slot, 3)) >> 12))
                  % CODE_MODULUS;
          if (phase >= 1536 && phase < 2560) begin
            chosen = slot;
            target = delta;
          end
        end
    if (chosen < 0) begin
      fail("no slot's code phase reaches chip 0 within 8,192 samples");
      return;
    end
    note($sformatf("strobe when slot %0d is in chip 0, %0d samples after the snapshot's start", chosen, target));
    wait_count(int'(peaks_start + target) + lag);
    tk_epoch = 1'b1;
    tick();
    tk_epoch = 1'b0;
    wait_strobe(strobe_total - 1, 0, 600);
    k = strobe_total - 1;
    for (int j = 0; j < strobe_received[k]; j++)
      if (strobe_slots[k][j] == chosen && strobe_records[k][j][43:34] != 10'd0)
        fail($sformatf("slot %0d's code phase %0d at the strobe is not in chip 0", chosen, strobe_records[k][j][43:22]));
  endtask

  // Offer a word so that the decoder takes it at the given edge
  task automatic send_at(input logic [31:0] value, input longint target);
    while (edge_count < target - 1 && !finished)
      tick();
    push_word(value, 1'b1);
    send_wait(100);
    if (last_accept_edge != target)
      fail($sformatf("word %08h accepted at edge %0d, expected at edge %0d", value, last_accept_edge, target));
  endtask

  // Send ABORT at each of the edges from a lead of first to last cycles before the end of a
  // one-pass search, timed from a first search of the same hypotheses. An ABORT must abort the
  // search or find it done, and once one finds it done, every later one must too.
  task automatic abort_at_search_end(input int hyps, input int first, input int last);
    longint start;
    longint length;
    int aborted;
    bit done_seen;
    bit found;
    push_word(header(PKT_SEARCH_START, hyps, 0), 1'b1);
    send_wait(100);
    start = last_accept_edge;
    expect_status(SEARCH_DONE, hyps, search_limit(hyps));
    length = longint'(last_record.last_edge) - start;
    publish(hyps);
    aborted = 0;
    done_seen = 1'b0;
    for (int lead = first; lead >= last && !finished; lead--) begin
      push_word(header(PKT_SEARCH_START, hyps, 0), 1'b1);
      send_wait(100);
      start = last_accept_edge;
      send_at(header(PKT_ABORT, 0, 0), start + length - lead);
      wait_status(search_limit(hyps), found);
      if (!found) begin
        fail("no status record after ABORT at the end of a search, so the run ends here");
        finish_run();
      end
      last_record = status_queue.pop_front();
      if (last_record.beat0[59:56] == SEARCH_ABORTED && last_record.beat0[31:0] == 32'd1) begin
        aborted++;
        note($sformatf("ABORT %0d cycles before the search's end aborted it", lead));
        if (done_seen)
          fail("the search was aborted by a later ABORT than one that found it done");
      end
      else if (last_record.beat0[59:56] == SEARCH_DONE && last_record.beat0[31:0] == hyps) begin
        done_seen = 1'b1;
        publish(hyps);
        note($sformatf("ABORT %0d cycles before the search's end found it done", lead));
      end
      else
        fail($sformatf("status record %s after ABORT at the end of a search", status_text(last_record)));
      tick(50);
      complain_unexpected("after ABORT at the end of a search");
    end
    if (aborted == 0 || !done_seen)
      fail("the ABORTs at the end of a search did not span its end");
  endtask

  // Raise the sample reset 1 ns after an edge, and have SEARCH_START accepted at the third edge
  // after it, so that the decoder starts the search in the cycle in which the sequencer sees the
  // reset through its synchronizer. The search must end with SEARCH_ABORTED of cause 2, or be
  // rejected if the reset is seen first.
  task automatic search_at_sample_reset(input int hyps);
    bit found;
    tick();
    smp_rst_n = 1'b0;
    smp_edges = 0;
    peaks_valid = 1'b0;
    tick(2);
    push_word(header(PKT_SEARCH_START, hyps, 0), 1'b1);
    repeat (4) @(negedge smp_clk);
    smp_rst_n = 1'b1;
    tick();
    wait_status(400, found);
    if (!found) begin
      fail("no status record for SEARCH_START at the sample reset, so the run ends here");
      finish_run();
    end
    last_record = status_queue.pop_front();
    if (last_record.beat0[59:56] == SEARCH_ABORTED && last_record.beat0[31:0] == 32'd2)
      note("SEARCH_START in the cycle of the sample reset: the search was aborted with cause 2");
    else if (last_record.beat0[59:56] == REJECT_BUSY && last_record.beat0[55:52] == PKT_SEARCH_START)
      note("SEARCH_START after the sample reset was rejected");
    else
      fail($sformatf("status record %s for SEARCH_START at the sample reset, expected SEARCH_ABORTED of cause 2 or REJECT_BUSY",
                     status_text(last_record)));
  endtask

  task automatic wait_count(input int count);
    while (sample_count_now() < count && !finished)
      tick();
  endtask

  task automatic stop_sample_clock();
    @(negedge smp_clk);
    smp_running = 1'b0;
    peaks_valid = 1'b0;
    tick();
  endtask

  // Advance the sample count quickly with a 2 ns sample clock while clk stops, as it may while
  // the engine is idle, until the given number of samples has passed since the peaks' start
  // count. Then return to the run's periods. No capture may run meanwhile, because the sample
  // bus does not follow such a clock.
  task automatic advance_samples(input int elapsed);
    real period;
    int samples;
    period = smp_period;
    samples = int'(peaks_start) + elapsed - sample_count_now();
    note($sformatf("clk stopped and the sample clock at 2 ns for %0d samples", samples));
    @(negedge smp_clk);
    smp_period = 2.0;
    clk_running = 1'b0;
    #(2.0 * samples);
    @(negedge smp_clk);
    smp_period = period;
    clk_running = 1'b1;
    tick(20);
    note($sformatf("sample count %0d", sample_count_now()));
  endtask

  // Start with both resets low, release the sample reset, then the core reset with a NULL packet waiting
  task automatic start_run();
    rst_n = 1'b0;
    smp_rst_n = 1'b0;
    smp_running = 1'b1;
    tick(20);
    @(negedge smp_clk);
    smp_rst_n = 1'b1;
    tick(4);
    rst_n = 1'b1;
    push_word(header(PKT_NULL, 0, 0), 1'b1);
    send_wait(100);
    tick(8);
    if (flush_count != 1)
      fail($sformatf("%0d FLUSH records after the first core reset, expected 1", flush_count));
  endtask

  // Step programs

  // Each run is built as a list of steps that one interpreter carries out. Written as plain
  // task calls, every call site of a timed task is inlined into one coroutine, which took the
  // simulator's C++ compiler many minutes.
  localparam int OP_NOTE = 0;
  localparam int OP_TICK = 1;
  localparam int OP_WORD = 2;
  localparam int OP_SEND_WAIT = 3;
  localparam int OP_STATUS = 4;
  localparam int OP_REJECTIONS = 5;
  localparam int OP_QUIET = 6;
  localparam int OP_DUMP = 7;
  localparam int OP_WAIT_DIAG = 8;
  localparam int OP_STROBE = 9;
  localparam int OP_WAIT_STROBE = 10;
  localparam int OP_CORE_RESET = 11;
  localparam int OP_SAMPLE_RESET = 12;
  localparam int OP_WAIT_COUNT = 13;
  localparam int OP_STOP_CLOCK = 14;
  localparam int OP_START_CLOCK = 15;
  localparam int OP_WAIT_SIGNAL = 16;
  localparam int OP_FINISH_WAKE = 17;
  localparam int OP_WAIT_ACCEPTED = 18;
  localparam int OP_START = 19;
  localparam int OP_SET = 20;
  localparam int OP_MARK = 21;
  localparam int OP_CHECK = 22;
  localparam int OP_PUBLISH = 23;
  localparam int OP_KIND = 24;
  localparam int OP_WAKE = 25;
  localparam int OP_PACKETS = 26;
  localparam int OP_ADVANCE = 27;
  localparam int OP_DUMP_AGAIN = 28;
  localparam int OP_RESET_RACE = 29;
  localparam int OP_ABORT_AT_END = 30;
  localparam int OP_CHIP_ZERO = 31;

  // packet groups of OP_PACKETS
  localparam int PACKETS_SLOTS = 0;
  localparam int PACKETS_TABLE = 1;
  localparam int PACKETS_REPEAT = 2;
  localparam int PACKETS_GARBAGE_TABLE = 3;
  localparam int PACKETS_GARBAGE_SLOT = 4;
  localparam int PACKETS_BUSY_START = 5;
  localparam int PACKETS_BUSY_MIX = 6;
  localparam int PACKETS_LONG_WRITE = 7;
  localparam int PACKETS_GARBAGE_ALL = 8;
  localparam int PACKETS_MOVED = 9;
  localparam int PACKETS_TIES = 10;

  // variables of OP_SET
  localparam int SET_WAKE = 0;
  localparam int SET_READY_MODE = 1;
  localparam int SET_READY_PERCENT = 2;
  localparam int SET_GAP = 3;
  localparam int SET_OFFER = 4;
  localparam int SET_TEST_MODE = 5;

  // values of OP_MARK
  localparam int MARK_COUNT = 0;
  localparam int MARK_ACCEPT_EDGE = 1;
  localparam int MARK_ACCEPTED = 2;
  localparam int MARK_ACK_RISES = 3;
  localparam int MARK_SNAP_START = 4;
  localparam int MARK_DIAG_SEQUENCE = 5;

  // checks of OP_CHECK
  localparam int CHECK_CAPTURE = 0;
  localparam int CHECK_REJECT = 1;
  localparam int CHECK_SEARCH_TIME = 2;
  localparam int CHECK_PASS = 3;
  localparam int CHECK_PREEMPT = 4;
  localparam int CHECK_REPLACED = 5;
  localparam int CHECK_ALIAS = 6;
  localparam int CHECK_ABORT_LATENCY = 7;
  localparam int CHECK_AFTER_DUMP = 8;
  localparam int CHECK_MID_RECORD = 9;
  localparam int CHECK_START_AFTER = 10;
  localparam int CHECK_NEW_START = 11;
  localparam int CHECK_ACK_RISES = 12;
  localparam int CHECK_TRUTH = 13;
  localparam int CHECK_END_TIME = 14;
  localparam int CHECK_TIES = 15;


  function automatic void add(input int op, input longint a = 0, input longint b = 0, input longint c = 0);
    step_op.push_back(op);
    step_a.push_back(a);
    step_b.push_back(b);
    step_c.push_back(c);
  endfunction

  function automatic int text(input string message);
    step_texts.push_back(message);
    return step_texts.size() - 1;
  endfunction

  function automatic void say(input string message);
    add(OP_NOTE, text(message));
  endfunction

  function automatic void word(input logic [31:0] value, input bit last);
    add(OP_WORD, value, last);
  endfunction

  function automatic void command(input logic [3:0] kind, input int argument = 0);
    word(header(kind, argument, 0), 1'b1);
  endfunction

  function automatic void send_all(input int limit = 4000);
    add(OP_SEND_WAIT, limit);
  endfunction

  function automatic void send(input logic [3:0] kind, input int argument = 0);
    command(kind, argument);
    send_all();
  endfunction

  function automatic void status(input int code, input longint value, input int limit = 400);
    add(OP_STATUS, code, value, limit);
  endfunction

  function automatic void reject(input int code, input logic [3:0] kind, input int count = 1);
    status(code, 0);
    add(OP_CHECK, CHECK_REJECT, kind, count);
  endfunction

  function automatic void quiet(input int cycles, input string what);
    add(OP_QUIET, cycles, text(what));
  endfunction

  function automatic void set(input int variable, input longint value);
    add(OP_SET, variable, value);
  endfunction

  function automatic void mark(input int register, input int source);
    add(OP_MARK, register, source);
  endfunction

  function automatic void check(input int kind, input longint a = 0, input longint b = 0);
    add(OP_CHECK, kind, a, b);
  endfunction

  function automatic void write_slots();
    add(OP_PACKETS, PACKETS_SLOTS);
    send_all();
    say("slot configuration written");
  endfunction

  function automatic void write_words(input int first, input int count);
    add(OP_PACKETS, PACKETS_TABLE, first, count);
  endfunction

  function automatic void write_table();
    write_words(0, 256);
    send_all();
    say("hypothesis table written");
  endfunction

  function automatic void configure();
    write_slots();
    write_table();
  endfunction

  function automatic void dump(input int hyps);
    send(PKT_RESULTS_DUMP);
    add(OP_DUMP, hyps);
  endfunction

  function automatic void strobe_check(input int limit = 600);
    add(OP_STROBE);
    add(OP_WAIT_STROBE, 0, 0, limit);
  endfunction

  function automatic int capture_limit();
    return int'((SNAP_SAMPLES + 400) * smp_period / clk_period) + 2000;
  endfunction

  function automatic void capture_done(input bit need_window);
    status(CAPTURE_DONE, -1, capture_limit());
    check(CHECK_CAPTURE, need_window);
  endfunction

  // Wake at a sample count chosen so that the snapshot starts inside the model's window
  function automatic void capture(input int wake_count, input bit need_window = 1'b1);
    if (wake_count >= 0)
      add(OP_WAIT_COUNT, wake_count);
    add(OP_WAKE);
    capture_done(need_window);
    add(OP_FINISH_WAKE, 8);
  endfunction

  // Restart the sample count first, so that the count of the wake is reached afresh
  function automatic void arranged_capture(input int wake_count);
    reset_samples();
    capture(wake_count);
  endfunction

  function automatic int search_limit(input int hyps);
    return ((hyps + LANES - 1) / LANES) * PASS_CYCLES + 3000;
  endfunction

  function automatic void search(input int hyps, input int register = 7);
    send(PKT_SEARCH_START, hyps);
    mark(register, MARK_ACCEPT_EDGE);
    status(SEARCH_DONE, hyps, search_limit(hyps));
    check(CHECK_SEARCH_TIME, register, hyps);
    add(OP_PUBLISH, hyps);
  endfunction

  function automatic void reset_samples();
    add(OP_SAMPLE_RESET, 4);
  endfunction

  function automatic void reset_core(input int cycles);
    set(SET_OFFER, 1);
    add(OP_CORE_RESET, cycles);
    set(SET_OFFER, 0);
  endfunction

  // Cycles besides its pass that a search of one pass takes in the current design with 8 lanes,
  // which a change must not exceed
  function automatic int end_limit(input int hyps);
    if (LANES != 8)
      fail($sformatf("the limits of the time after a search's pass are set for 8 lanes, not %0d", LANES));
    return hyps == LANES ? 298 : 149;
  endfunction

  // Run-specific checks

  function automatic void publish(input int hyps);
    peaks_valid = 1'b1;
    peaks_start = snap_start;
    peaks_hyps = hyps;
    results_start = snap_start;
  endfunction

  function automatic void set_variable(input int variable, input longint value);
    case (variable)
      SET_WAKE: tk_wake_req = value[0];
      SET_READY_MODE: ready_mode = int'(value);
      SET_READY_PERCENT: ready_percent = int'(value);
      SET_GAP: gap_percent = int'(value);
      SET_TEST_MODE: test_mode = value[0];
      default: offer_in_reset = value[0];
    endcase
  endfunction

  function automatic longint mark_value(input int source);
    case (source)
      MARK_COUNT: return sample_count_now();
      MARK_ACCEPT_EDGE: return last_accept_edge;
      MARK_ACCEPTED: return accepted_words;
      MARK_ACK_RISES: return ack_rises;
      MARK_SNAP_START: return snap_start;
      default: return diag_queue.size() > 0 ? longint'(diag_queue[0].sequence_number) : -1;
    endcase
  endfunction

  function automatic void check_window(input int unsigned start);
    if (!in_window(start))
      fail($sformatf("snapshot start count %0d lies outside the model's window %0d to %0d",
                     start, window_low, window_low + window_size - 1));
  endfunction

  function automatic void check_truth();
    int k;
    int variant;
    int unsigned delta;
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
  endfunction

  // Check entry 0 after a table write cut short, which copied hypothesis 1 over hypothesis 0
  function automatic void check_alias();
    record_t record;
    logic [63:0] expect1;
    int variant;
    if (diag_queue.size() == 0)
      return;
    record = diag_queue.pop_front();
    variant = int'(results_start) - window_low;
    if (in_window(results_start)) begin
      expect1 = {result_word(variant, 1, 0), result_word(variant, 1, 1)};
      if (record.beat1 !== expect1)
        fail($sformatf("entry 0 after the cut-short table write: seen %s, expected entry 1 of the model %s",
                       hex64(record.beat1), hex64(expect1)));
      else
        note("words before a framing error stay written");
    end
    diag_queue.delete();
  endfunction

  // Check a dump that ABORT ended early and the new dump that follows the ABORT at once
  task automatic expect_dump_again(input int hyps);
    int ended;
    int waited;
    int mismatches;
    ended = -1;
    waited = 0;
    while (ended < 0 && waited < 2000 && !finished) begin
      for (int n = 1; n < diag_queue.size() && ended < 0; n++)
        if (diag_queue[n].beat0[39:32] == 8'd0)
          ended = n;
      if (ended < 0) begin
        tick();
        waited++;
      end
    end
    if (ended < 0) begin
      fail($sformatf("no new dump started after ABORT ended a dump, %0d DIAG records waiting", diag_queue.size()));
      diag_queue.delete();
      return;
    end
    if (ended >= hyps)
      fail($sformatf("dump with ABORT behind it sent all %0d records, expected it to end early", hyps));
    mismatches = 0;
    for (int i = 0; i < ended; i++)
      check_diag(i, hyps, mismatches);
    if (mismatches == 0)
      note($sformatf("ABORT ended the dump after %0d of %0d records", ended, hyps));
    expect_dump(hyps);
  endtask

  // Check the dump of the tie search. The case's own hypotheses must match the model, and the
  // copies of hypothesis 0 must be saturated, so that their energies tie with it.
  function automatic void check_ties();
    record_t record;
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < case_hyps; i++)
      check_diag(i, LANES, mismatches);
    for (int i = case_hyps; i < LANES; i++) begin
      record = diag_queue.pop_front();
      if (record.beat0[39:32] != i || record.beat1[63:32] != 32'hffff_ffff) begin
        mismatches++;
        fail($sformatf("DIAG record %0d of the tie search: index %0d energy %08h, expected a saturated energy",
                       i, record.beat0[39:32], record.beat1[63:32]));
      end
    end
    if (mismatches == 0)
      note($sformatf("%0d copies of hypothesis 0 tie with it at the saturated energy", LANES - case_hyps));
  endfunction

  function automatic void check_step(input int kind, input longint a, input longint b);
    longint cycles;
    real pass;
    int k;
    case (kind)
      CHECK_CAPTURE: begin
        snap_start = last_record.beat0[31:0];
        if (a != 0)
          check_window(snap_start);
      end
      CHECK_REJECT:
        if (last_record.beat0[55:52] != a || last_record.beat0[51:44] != b)
          fail($sformatf("rejection %s, expected type %0d count %0d", status_text(last_record), a, b));
      CHECK_SEARCH_TIME: begin
        registers[a] = longint'(last_record.last_edge) - registers[a];
        note($sformatf("search of %0d hypotheses took %0d cycles", b, registers[a]));
      end
      CHECK_END_TIME: begin
        cycles = registers[a] - longint'((b + LANES - 1) / LANES) * PASS_CYCLES;
        note($sformatf("search of %0d hypotheses: %0d cycles besides its passes, limit %0d", b, cycles,
                       end_limit(int'(b))));
        if (b == LANES)
          $display("FIGURE search_end_cycles %0d", cycles);
        if (cycles > end_limit(int'(b)))
          fail($sformatf("search of %0d hypotheses took %0d cycles besides its passes, limit %0d", b, cycles,
                         end_limit(int'(b))));
      end
      CHECK_PASS: begin
        pass = (registers[b] - registers[a]) / 4.0;
        note($sformatf("pass period %0.2f cycles", pass));
        $display("FIGURE pass_cycles %0d", $rtoi(pass + 0.5));
        if (pass > PASS_CYCLES)
          fail($sformatf("pass period %0.2f cycles, limit %0d", pass, PASS_CYCLES));
      end
      CHECK_PREEMPT: begin
        k = strobe_total - 1;
        if (strobe_first_sequence[k] < registers[a])
          fail("reseed records came before the dump started");
        if (diag_queue.size() == 0 || strobe_first_sequence[k] > diag_queue[diag_queue.size()-1].sequence_number)
          fail("the strobe did not pre-empt the dump: no DIAG record followed the reseed records");
        else
          note("the dump resumed after the reseed records");
      end
      CHECK_REPLACED: begin
        k = strobe_total - 2;
        if (strobe_received[k] >= strobe_expected[k])
          fail($sformatf("all %0d records of the earlier strobe were sent, the later strobe must replace those not started",
                         strobe_expected[k]));
        else
          note($sformatf("earlier strobe sent %0d of %0d records before it was replaced", strobe_received[k],
                         strobe_expected[k]));
      end
      CHECK_ALIAS:
        check_alias();
      CHECK_ABORT_LATENCY: begin
        cycles = longint'(last_record.last_edge) - registers[a];
        note($sformatf("SEARCH_ABORTED %0d cycles after the ABORT word", cycles));
        if (cycles > 100)
          fail($sformatf("SEARCH_ABORTED %0d cycles after ABORT, expected within 100", cycles));
      end
      CHECK_AFTER_DUMP: begin
        cycles = longint'(last_record.last_edge) - last_diag_edge;
        if (cycles < PASS_CYCLES)
          fail($sformatf("the waiting search ended %0d cycles after the dump's last record, too soon to have waited",
                         cycles));
        else
          note($sformatf("the waiting search ended %0d cycles after the dump", cycles));
      end
      CHECK_MID_RECORD:
        if (beat_index != 1)
          fail($sformatf("expected to stop in mid-record, at beat %0d", beat_index));
      CHECK_START_AFTER:
        if (longint'(snap_start) < registers[a] + b)
          fail($sformatf("snapshot starts at count %0d, expected no earlier than %0d", snap_start, registers[a] + b));
      CHECK_NEW_START:
        if (snap_start == registers[a])
          note("the new snapshot has the same start count as the first");
      CHECK_TIES:
        check_ties();
      CHECK_ACK_RISES:
        if (ack_rises != registers[a])
          fail("tk_wake_ack rose for an aborted capture");
      default:
        check_truth();
    endcase
  endfunction

  // Queue a packet that a running search rejects, and note its type
  function automatic void push_busy(input int which);
    case (which)
      0: begin
        push_word(header(PKT_TABLE_WRITE, 0, 2), 1'b0);
        push_word(32'hdead_beef, 1'b0);
        push_word(32'h0bad_cafe, 1'b1);
        rejection_kinds.push_back(PKT_TABLE_WRITE);
      end
      1: begin
        push_word(header(PKT_SLOT_CONFIG, 0, 2), 1'b0);
        push_word(32'h1fff_ffff, 1'b0);
        push_word(32'h7654_3210, 1'b1);
        rejection_kinds.push_back(PKT_SLOT_CONFIG);
      end
      default: begin
        push_word(header(PKT_SEARCH_START, case_hyps, 0), 1'b1);
        rejection_kinds.push_back(PKT_SEARCH_START);
      end
    endcase
  endfunction

  // Queue a group of packets on the hypothesis link
  function automatic void push_packets(input int group, input int first, input int count);
    case (group)
      PACKETS_SLOTS:
        for (int s = 0; s < 12; s++) begin
          push_word(header(PKT_SLOT_CONFIG, s, 2), 1'b0);
          push_word(slot_words[2*s][31:0], 1'b0);
          push_word(slot_words[2*s+1][31:0], 1'b1);
        end
      PACKETS_TABLE: begin
        push_word(header(PKT_TABLE_WRITE, first, count), 1'b0);
        for (int a = first; a < first + count; a++)
          push_word(table_words[a][31:0], a == first + count - 1);
      end
      PACKETS_REPEAT: begin
        push_word(header(PKT_TABLE_WRITE, 0, count), 1'b0);
        for (int a = 0; a < count; a++) begin
          logic [31:0] value;
          value = table_words[a % first][31:0];
          if (a < count - first && a % 2 == 0)
            value[31:28] = 4'hf;
          push_word(value, a == count - 1);
        end
      end
      PACKETS_GARBAGE_TABLE, PACKETS_GARBAGE_SLOT, PACKETS_BUSY_START:
        push_busy(group - PACKETS_GARBAGE_TABLE);
      PACKETS_BUSY_MIX:
        for (int i = 0; i < count; i++)
          push_busy(i % 3);
      PACKETS_LONG_WRITE: begin
        push_word(header(PKT_TABLE_WRITE, first, count), 1'b0);
        for (int i = 0; i < count; i++)
          push_word(32'hdead_0000 + i, i == count - 1);
      end
      PACKETS_MOVED: begin
        push_word(header(PKT_TABLE_WRITE, 0, count), 1'b0);
        for (int a = 0; a < count; a++)
          push_word(table_words[first + a][31:0], a == count - 1);
      end
      PACKETS_TIES: begin
        push_word(header(PKT_TABLE_WRITE, 0, 2 * LANES), 1'b0);
        for (int i = 0; i < LANES; i++) begin
          push_word(i < case_hyps ? table_words[2*i][31:0] : table_words[0][31:0] + i - case_hyps + 1, 1'b0);
          push_word(table_words[i < case_hyps ? 2*i+1 : 1][31:0], i == LANES - 1);
        end
      end
      default: begin
        push_word(header(PKT_TABLE_WRITE, 0, 256), 1'b0);
        for (int i = 0; i < 256; i++)
          push_word(~table_words[i][31:0], i == 255);
        for (int s = 0; s < 12; s++) begin
          push_word(header(PKT_SLOT_CONFIG, s, 2), 1'b0);
          push_word(~slot_words[2*s][31:0], 1'b0);
          push_word(~slot_words[2*s+1][31:0], 1'b1);
        end
      end
    endcase
  endfunction

  // Interpreter

  task automatic execute();
    longint a;
    longint b;
    longint c;
    for (int n = 0; n < step_op.size() && !finished; n++) begin
      a = step_a[n];
      b = step_b[n];
      c = step_c[n];
      case (step_op[n])
        OP_NOTE: note(step_texts[a]);
        OP_TICK: tick(int'(a));
        OP_WORD: push_word(a[31:0], b[0]);
        OP_SEND_WAIT: send_wait(int'(a));
        OP_STATUS: expect_status(int'(a), b, int'(c));
        OP_REJECTIONS: expect_rejections(int'(a), int'(b), int'(c));
        OP_QUIET: begin
          tick(int'(a));
          complain_unexpected(step_texts[b]);
        end
        OP_DUMP: expect_dump(int'(a));
        OP_WAIT_DIAG: wait_diag(int'(a), int'(b));
        OP_STROBE: begin
          tk_epoch = 1'b1;
          tick();
          tk_epoch = 1'b0;
        end
        OP_WAIT_STROBE: wait_strobe(strobe_total - 1 - int'(a), int'(b), int'(c));
        OP_CORE_RESET: core_reset(int'(a));
        OP_SAMPLE_RESET: sample_reset(int'(a));
        OP_WAIT_COUNT: wait_count(int'(a));
        OP_STOP_CLOCK: stop_sample_clock();
        OP_START_CLOCK: begin
          smp_running = 1'b1;
          tick();
        end
        OP_WAIT_SIGNAL: wait_signal(int'(a), int'(b));
        OP_FINISH_WAKE: finish_wake(int'(a));
        OP_WAIT_ACCEPTED: wait_accepted(registers[a] + b);
        OP_START: start_run();
        OP_SET: set_variable(int'(a), b);
        OP_MARK: registers[a] = mark_value(int'(b));
        OP_CHECK: check_step(int'(a), b, c);
        OP_PUBLISH: publish(int'(a));
        OP_PACKETS: push_packets(int'(a), int'(b), int'(c));
        OP_ADVANCE: advance_samples(int'(a));
        OP_DUMP_AGAIN: expect_dump_again(int'(a));
        OP_RESET_RACE: search_at_sample_reset(int'(a));
        OP_ABORT_AT_END: abort_at_search_end(int'(a), int'(b), int'(c));
        OP_CHIP_ZERO: strobe_at_chip_zero();
        OP_KIND:
          if (a < 0)
            rejection_kinds.delete();
          else
            rejection_kinds.push_back(a[3:0]);
        default: begin
          note($sformatf("wake at sample count %0d", sample_count_now()));
          tk_wake_req = 1'b1;
        end
      endcase
    end
  endtask

  // Vectors

  function automatic void load_case(input string name);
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
      case_hyps = 1;
      window_size = 1;
    end
    for (int i = 0; i < 256; i++)
      if (table_words[i][32])
        fail($sformatf("table.hex of case %s has no line %0d", name, i));
    for (int i = 0; i < 24; i++)
      if (slot_words[i][32])
        fail($sformatf("slots.hex of case %s has no line %0d", name, i));
    void'(vector_word(result_words[window_size*2*case_hyps - 1], "results.hex last line"));
    void'(vector_word(peak_words[window_size*72 - 1], "peaks.hex last line"));
    if (samples[window_low + window_size - 1 + SNAP_SAMPLES - 1] > 8'h0f)
      fail($sformatf("samples.hex of case %s ends before count %0d", name, window_low + window_size + SNAP_SAMPLES - 2));
    if (name == "phases")
      void'(vector_word(truth_words[window_size*24 - 1], "truth.hex last line"));
    note($sformatf("case %s: H %0d, window %0d to %0d, %0d slots", name, case_hyps, window_low,
                   window_low + window_size - 1, slots_used));
  endfunction

  function automatic void begin_run(input string name, input real sample_period);
    if (name != case_name)
      fail($sformatf("run %s needs case %s, but case %s is loaded", test_name, name, case_name));
    smp_period = sample_period;
    add(OP_START);
  endfunction

  function automatic string case_of_run();
    case (test_name)
      "full_table", "strobes": return "full_table";
      "phases", "flip", "saturate": return test_name;
      default: return "workload";
    endcase
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    for (int k = 0; k < strobe_total; k++)
      if (strobe_latency[k] < 0)
        fail($sformatf("strobe %0d at edge %0d never gave a record", k, strobe_edge[k]));
    complain_unexpected("end of run");
    if (max_latency >= 0)
      $display("FIGURE epoch_latency %0d", max_latency);
    else if (strobe_total > 0)
      fail("no strobe was measured with rsd_ready high");
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Runs

  // Sample clock of the short runs, three core periods
  function automatic real fast_period();
    return 3.0 * clk_period;
  endfunction

  function automatic void run_case(input string name, input int wake_count);
    begin_run(name, fast_period());
    configure();
    arranged_capture(wake_count);
    search(case_hyps);
    dump(case_hyps);
    strobe_check();
  endfunction

  // Workload at the real sample rate, with the pass period figure
  function automatic void build_workload();
    begin_run("workload", 244.379);
    configure();
    arranged_capture(61);
    say("timed searches of 1 and 5 passes");
    search(LANES, 0);

    // Give the first four passes slot 15, which takes part in no peak, and repeat the first
    // pass as the last, so that both timed searches end with the same pass and the same peaks
    add(OP_PACKETS, PACKETS_REPEAT, 2 * LANES, 10 * LANES);
    send_all();
    search(5 * LANES, 1);
    check(CHECK_PASS, 0, 1);
    check(CHECK_END_TIME, 0, LANES);

    // Time a search of 3 hypotheses of slot 15, whose end waits for no phase of a new peak
    search(3, 2);
    check(CHECK_END_TIME, 2, 3);
    write_table();
    search(case_hyps);
    dump(case_hyps);
    strobe_check();
    add(OP_TICK, 1000);
    strobe_check();
    quiet(100, "end of workload");
  endfunction

  // Full table of 128 hypotheses with twelve peaks
  function automatic void build_full_table();
    begin_run("full_table", fast_period());
    configure();
    arranged_capture(60);
    search(case_hyps);
    say("strobe with rsd_ready high");
    strobe_check();
    say("strobe and dump with rsd_ready toggling");
    set(SET_READY_PERCENT, 50);
    set(SET_READY_MODE, 1);
    strobe_check(2000);
    dump(case_hyps);
    set(SET_READY_MODE, 0);
    strobe_check();

    say("ABORT during a dump at four points of a record, and a new dump right behind it");
    for (int k = 0; k < 4; k++) begin
      send(PKT_RESULTS_DUMP);
      add(OP_WAIT_DIAG, 10, 400);
      add(OP_TICK, k);
      command(PKT_ABORT);
      send(PKT_RESULTS_DUMP);
      add(OP_DUMP_AGAIN, case_hyps);
      quiet(100, "after the dump behind the ABORT");
    end

    // Set all of bits 17 to 12 of the elapsed count, then bit 18, for the upper partial products
    say("strobes 258,048 and 264,192 samples after the snapshot's start");
    add(OP_ADVANCE, 32'h3_f800);
    strobe_check();
    add(OP_ADVANCE, 32'h4_0800);
    strobe_check();

    // The later search leaves out hypotheses 24 to 35, which hold every slot's peak, so that
    // its peaks differ from the earlier ones
    say("strobes during a later search, which must use the earlier peaks");
    send(PKT_SEARCH_START, 3 * LANES);
    add(OP_TICK, 1000);
    strobe_check();

    // Hold a dump's first record on the stalled link, so that SEARCH_DONE cannot start and the
    // search's new peaks wait unpublished
    set(SET_READY_MODE, 2);
    send(PKT_RESULTS_DUMP);
    add(OP_TICK, search_limit(3 * LANES));
    add(OP_STROBE);
    set(SET_READY_MODE, 0);
    add(OP_WAIT_STROBE, 0, 0, 600);
    add(OP_DUMP, case_hyps);
    status(SEARCH_DONE, 3 * LANES, 400);
    add(OP_PUBLISH, 3 * LANES);
    quiet(100, "end of full_table");
  endfunction

  // Strobes before a search, during a dump and during reseed output
  function automatic void build_strobes();
    begin_run("full_table", fast_period());
    say("strobe before any search");
    strobe_check();
    configure();
    arranged_capture(64);
    search(case_hyps);

    say("strobe during a results dump");
    send(PKT_RESULTS_DUMP);
    add(OP_WAIT_DIAG, 20, 2000);
    mark(0, MARK_DIAG_SEQUENCE);
    strobe_check();
    add(OP_WAIT_DIAG, 21, 400);
    check(CHECK_PREEMPT, 0);
    add(OP_DUMP, case_hyps);

    say("strobe during reseed output");
    add(OP_STROBE);
    add(OP_WAIT_STROBE, 0, 5, 600);
    strobe_check();
    check(CHECK_REPLACED);

    say("strobe during a dump with rsd_ready toggling");
    set(SET_READY_PERCENT, 70);
    set(SET_READY_MODE, 1);
    send(PKT_RESULTS_DUMP);
    add(OP_WAIT_DIAG, 5, 2000);
    strobe_check(2000);
    add(OP_DUMP, case_hyps);
    set(SET_READY_MODE, 0);
    strobe_check();

    say("strobe with a code phase in chip 0");
    add(OP_CHIP_ZERO);

    say("a newer status of the same code replaces the pending one behind a stalled dump");
    set(SET_READY_MODE, 2);
    send(PKT_RESULTS_DUMP);
    add(OP_TICK, 20);
    set(SET_WAKE, 1);
    add(OP_TICK, 300);
    reset_samples();
    add(OP_TICK, 300);
    set(SET_WAKE, 0);
    add(OP_TICK, 20);
    set(SET_READY_MODE, 0);
    status(CAPTURE_ERROR, 1);
    add(OP_DUMP, case_hyps);
    quiet(100, "end of strobes");
  endfunction

  // Link rules: backpressure, rejections, format errors and aborts

  function automatic void format_error(input logic [3:0] kind);
    send_all();
    reject(REJECT_FORMAT, kind);
  endfunction


  // Link run part: NULL, format errors and a table write cut short
  function automatic void link_setup();
    begin_run("workload", fast_period());
    set(SET_GAP, 30);
    set(SET_READY_PERCENT, 60);
    set(SET_READY_MODE, 1);
    send(PKT_RESULTS_DUMP);
    status(NO_RESULTS, 0);
    send(PKT_ABORT);
    quiet(50, "ABORT with nothing running");
    write_slots();
    write_words(0, 96);
    write_words(96, 160);
    send_all();

    say("format errors");
    word(header(4'd7, 0, 0), 1'b1);
    format_error(4'd7);
    word(header(4'd15, 5, 2), 1'b0);
    word(32'h1111_1111, 1'b0);
    word(32'h2222_2222, 1'b1);
    format_error(4'd15);
    word(header(PKT_SLOT_CONFIG, 12, 2), 1'b0);
    word(32'h1fff_ffff, 1'b0);
    word(32'h7654_3210, 1'b1);
    format_error(PKT_SLOT_CONFIG);
    command(PKT_SEARCH_START, 0);
    format_error(PKT_SEARCH_START);
    command(PKT_SEARCH_START, 129);
    format_error(PKT_SEARCH_START);
    add(OP_PACKETS, PACKETS_LONG_WRITE, 60, 200);
    format_error(PKT_TABLE_WRITE);
    command(PKT_TABLE_WRITE, 0);
    format_error(PKT_TABLE_WRITE);
    word(header(PKT_SLOT_CONFIG, 0, 2), 1'b0);
    word(slot_words[0][31:0], 1'b0);
    word(slot_words[1][31:0], 1'b0);
    word(slot_words[1][31:0], 1'b1);
    format_error(PKT_SLOT_CONFIG);
    word(header(PKT_SLOT_CONFIG, 0, 2), 1'b0);
    word(slot_words[0][31:0], 1'b1);
    format_error(PKT_SLOT_CONFIG);
    word(header(PKT_SLOT_CONFIG, 0, 2), 1'b1);
    format_error(PKT_SLOT_CONFIG);
    word(header(PKT_NULL, 0, 0), 1'b0);
    word(32'h3333_3333, 1'b0);
    word(32'h4444_4444, 1'b0);
    word(32'h5555_5555, 1'b1);
    format_error(PKT_NULL);
    command(PKT_NULL);

    // Copy hypothesis 1 over hypothesis 0 with a table write cut short, whose first words stay written
    word(header(PKT_TABLE_WRITE, 0, 4), 1'b0);
    word(table_words[2][31:0], 1'b0);
    word(table_words[3][31:0], 1'b0);
    word(table_words[2][31:0], 1'b1);
    format_error(PKT_TABLE_WRITE);
    command(PKT_NULL);
    send_all();
    arranged_capture(62);
    search(LANES);
    send(PKT_RESULTS_DUMP);
    add(OP_WAIT_DIAG, LANES, 2000);
    check(CHECK_ALIAS);
    write_words(0, 4);
    send_all();
  endfunction

  // Link run part: commands during a search and aborts behind them
  function automatic void link_aborts();
    say("commands during a search, then ABORT");
    send(PKT_SEARCH_START, case_hyps);
    add(OP_TICK, 200);
    add(OP_KIND, -1);
    add(OP_PACKETS, PACKETS_GARBAGE_TABLE);
    add(OP_PACKETS, PACKETS_GARBAGE_SLOT);
    add(OP_PACKETS, PACKETS_BUSY_START);
    command(PKT_ABORT);
    send_all(400);
    mark(2, MARK_ACCEPT_EDGE);
    add(OP_REJECTIONS, REJECT_BUSY, 3, 3);
    status(SEARCH_ABORTED, 1);
    check(CHECK_ABORT_LATENCY, 2);

    say("20 rejected packets with rsd_ready low, then ABORT");
    send(PKT_SEARCH_START, case_hyps);
    add(OP_TICK, 100);
    set(SET_READY_MODE, 2);
    add(OP_TICK, 2);
    add(OP_KIND, -1);
    add(OP_PACKETS, PACKETS_BUSY_MIX, 0, 20);
    command(PKT_ABORT);
    send_all(400);
    add(OP_TICK, 50);
    set(SET_READY_MODE, 1);
    add(OP_REJECTIONS, REJECT_BUSY, 20, 2);
    status(SEARCH_ABORTED, 1);
  endfunction

  // Link run part: dumps during searches and dumps
  function automatic void link_dumps();
    say("dump during a search, and a second dump during the first");
    search(case_hyps);
    command(PKT_SEARCH_START, 30);
    command(PKT_RESULTS_DUMP);
    command(PKT_RESULTS_DUMP);
    send_all();
    add(OP_DUMP, case_hyps);
    reject(REJECT_BUSY, PKT_RESULTS_DUMP);
    status(SEARCH_DONE, 30, search_limit(30));
    add(OP_PUBLISH, 30);

    // The first search runs on hypotheses LANES to 2 * LANES - 1 moved to the table's start, so that
    // its results differ from those of the dump that the second search waits for
    say("search that waits for the dump of its results half");
    set(SET_READY_MODE, 2);
    command(PKT_RESULTS_DUMP);
    add(OP_PACKETS, PACKETS_MOVED, 2 * LANES, 2 * LANES);
    command(PKT_SEARCH_START, LANES);
    send_all();
    add(OP_TICK, search_limit(LANES));
    write_words(0, 2 * LANES);
    send(PKT_SEARCH_START, LANES);
    add(OP_TICK, 200);
    set(SET_READY_MODE, 1);
    add(OP_DUMP, 30);
    status(SEARCH_DONE, LANES, 1000);
    status(SEARCH_DONE, LANES, search_limit(LANES));
    check(CHECK_AFTER_DUMP);
    add(OP_PUBLISH, LANES);
    dump(LANES);
    set(SET_READY_MODE, 0);
    strobe_check();
    set(SET_READY_MODE, 1);
  endfunction

  // Link run part: aborts with the reseed link stalled, then a search
  function automatic void link_end();
    say("ABORT during a search, then a new search aborted with rsd_ready low");
    send(PKT_SEARCH_START, case_hyps);
    add(OP_TICK, 200);
    send(PKT_ABORT);
    status(SEARCH_ABORTED, 1);
    send(PKT_SEARCH_START, case_hyps);
    add(OP_TICK, 100);
    set(SET_READY_MODE, 2);
    add(OP_TICK, 2);
    send(PKT_ABORT);
    add(OP_TICK, 50);
    set(SET_READY_MODE, 1);
    status(SEARCH_ABORTED, 1);
    say("search after the aborts");
    search(LANES);
    dump(LANES);
    set(SET_GAP, 0);
    set(SET_READY_MODE, 0);

    say("ABORT at the edges around the end of a search");
    add(OP_ABORT_AT_END, LANES, 6, 4);
    strobe_check();

    say("SEARCH_START as a sample reset reaches the sequencer");
    add(OP_RESET_RACE, LANES);
    strobe_check();
    quiet(100, "end of link");
  endfunction

  function automatic void build_link();
    link_setup();
    link_dumps();
    link_aborts();
    say("search after the aborts");
    search(LANES);
    dump(LANES);
    link_end();
  endfunction

  // The link run's first parts with the aborts before the dumps, an order in which a search
  // after the aborts once hung
  function automatic void build_link_abort();
    link_setup();
    link_aborts();
    say("search after the aborts");
    search(case_hyps);
    dump(case_hyps);
    quiet(100, "end of link_abort");
  endfunction

  // Core reset in mid-packet, mid-record and mid-capture
  function automatic void build_core_reset();
    begin_run("workload", fast_period());
    write_slots();

    say("core reset in mid-packet");
    mark(0, MARK_ACCEPTED);
    write_words(0, 256);
    add(OP_WAIT_ACCEPTED, 0, 60);
    reset_core(10);
    quiet(100, "first packet after reset");
    send(PKT_RESULTS_DUMP);
    status(NO_RESULTS, 0);

    say("core reset in mid-record");
    set(SET_READY_MODE, 2);
    send(PKT_RESULTS_DUMP);
    add(OP_WAIT_SIGNAL, 0, 200);
    set(SET_READY_MODE, 0);
    add(OP_TICK, 1);
    set(SET_READY_MODE, 2);
    add(OP_TICK, 1);
    check(CHECK_MID_RECORD);
    set(SET_READY_MODE, 0);
    reset_core(10);
    quiet(100, "after reset in mid-record");

    say("core reset during a capture, tk_wake_req held high");
    configure();
    reset_samples();
    set(SET_WAKE, 1);
    add(OP_WAIT_COUNT, 50);
    mark(0, MARK_COUNT);
    reset_core(100);
    capture_done(1'b0);
    check(CHECK_START_AFTER, 0, 0);
    add(OP_FINISH_WAKE, 8);

    say("core reset in mid-pass");
    send(PKT_SEARCH_START, case_hyps);
    add(OP_TICK, 3000);
    reset_core(10);
    quiet(100, "after reset in mid-pass");

    say("short core reset in mid-capture");
    configure();
    reset_samples();
    set(SET_WAKE, 1);
    add(OP_WAIT_COUNT, 66);
    mark(0, MARK_COUNT);
    reset_core(10);
    capture_done(1'b1);
    check(CHECK_START_AFTER, 0, 0);
    add(OP_FINISH_WAKE, 8);
    configure();
    search(case_hyps);
    dump(case_hyps);
    strobe_check();

    say("table and slot writes in test_mode do not reach the memories");
    set(SET_TEST_MODE, 1);
    add(OP_PACKETS, PACKETS_GARBAGE_ALL);
    send_all();
    set(SET_TEST_MODE, 0);
    quiet(20, "writes in test_mode");
    search(case_hyps);
    dump(case_hyps);
    strobe_check();

    say("core reset drops peaks and results");
    reset_core(10);
    add(OP_TICK, 10);
    strobe_check();
    send(PKT_RESULTS_DUMP);
    status(NO_RESULTS, 0);
    quiet(100, "end of core_reset");
  endfunction

  // Sample reset alone, during a search, in mid-capture and after a search
  function automatic void build_sample_reset();
    begin_run("workload", fast_period());
    configure();
    arranged_capture(60);
    search(case_hyps);

    // The slot words wait while the state table takes the reseed records, and the searches
    // after the sample reset use them
    say("strobe with the slot configuration written again behind it");
    add(OP_STROBE);
    add(OP_PACKETS, PACKETS_SLOTS);
    add(OP_WAIT_STROBE, 0, 0, 600);
    send_all();

    say("sample reset after a search, with a table write passing on the link");
    write_words(0, 256);
    add(OP_TICK, 20);
    reset_samples();
    send_all();
    add(OP_TICK, 40);
    strobe_check();
    quiet(50, "sample reset with only a table write running");

    say("table and slot configuration kept through the sample reset");
    arranged_capture(60);
    search(case_hyps);
    dump(case_hyps);
    strobe_check();

    say("ABORT of a search, then sample reset during a search");
    send(PKT_SEARCH_START, case_hyps);
    add(OP_TICK, 500);
    send(PKT_ABORT);
    status(SEARCH_ABORTED, 1);
    send(PKT_SEARCH_START, case_hyps);
    add(OP_TICK, 3000);
    reset_samples();
    status(SEARCH_ABORTED, 2);
    add(OP_TICK, 40);
    strobe_check();
    send(PKT_SEARCH_START, case_hyps);
    reject(REJECT_BUSY, PKT_SEARCH_START);

    say("sample reset in mid-capture, then the request dropped during the new capture");
    set(SET_WAKE, 1);
    add(OP_WAIT_COUNT, 2000);
    reset_samples();
    status(CAPTURE_ERROR, 2);
    add(OP_TICK, 40);
    strobe_check();
    add(OP_WAIT_COUNT, 200);
    set(SET_WAKE, 0);
    status(CAPTURE_ERROR, 1);
    quiet(100, "end of sample_reset");
  endfunction

  // Sample clock stopped in mid-capture and during a search
  function automatic void build_sample_stop();
    begin_run("workload", fast_period());
    configure();
    arranged_capture(60);
    search(case_hyps);
    strobe_check();

    say("ABORT of a search, then sample clock stopped during a search");
    send(PKT_SEARCH_START, case_hyps);
    add(OP_TICK, 500);
    send(PKT_ABORT);
    status(SEARCH_ABORTED, 1);
    send(PKT_SEARCH_START, case_hyps);
    add(OP_TICK, 3000);
    add(OP_STOP_CLOCK);
    status(SEARCH_ABORTED, 3, 200);
    strobe_check();
    say("wake while the sample clock is stopped, dropped before the capture can start");
    mark(2, MARK_ACK_RISES);
    set(SET_WAKE, 1);
    add(OP_TICK, 40);
    set(SET_WAKE, 0);
    status(CAPTURE_ERROR, 1);
    check(CHECK_ACK_RISES, 2);
    add(OP_TICK, 100);
    add(OP_START_CLOCK);
    add(OP_TICK, 100);
    send(PKT_SEARCH_START, case_hyps);
    reject(REJECT_BUSY, PKT_SEARCH_START);

    say("sample clock stopped in mid-capture, then the request dropped during the new capture");
    set(SET_WAKE, 1);
    add(OP_TICK, 4000);
    add(OP_STOP_CLOCK);
    status(CAPTURE_ERROR, 3, 200);
    strobe_check();
    add(OP_TICK, 100);
    add(OP_START_CLOCK);
    add(OP_TICK, 600);
    set(SET_WAKE, 0);
    status(CAPTURE_ERROR, 1);
    quiet(100, "end of sample_stop");
  endfunction

  // Wake handshake
  function automatic void build_wake();
    int passes;
    begin_run("workload", fast_period());
    configure();

    say("wake held high after the capture");
    add(OP_WAIT_COUNT, 60);
    add(OP_WAKE);
    capture_done(1'b1);
    mark(1, MARK_SNAP_START);
    add(OP_WAIT_SIGNAL, 1, 200);
    quiet(300, "wake held high after CAPTURE_DONE");
    set(SET_WAKE, 0);
    add(OP_TICK, 6);
    search(case_hyps);
    strobe_check();

    say("second wake after a sample reset: new snapshot with fresh data");
    arranged_capture(100);
    check(CHECK_NEW_START, 1);

    say("wake during a search");
    passes = (case_hyps + LANES - 1) / LANES;
    send(PKT_SEARCH_START, case_hyps);
    mark(0, MARK_COUNT);
    add(OP_TICK, 300);
    set(SET_WAKE, 1);
    status(SEARCH_DONE, case_hyps, search_limit(case_hyps));
    add(OP_PUBLISH, case_hyps);
    capture_done(1'b0);
    check(CHECK_START_AFTER, 0, longint'(passes * PASS_CYCLES * clk_period / smp_period) - 8);
    add(OP_FINISH_WAKE, 8);
    dump(case_hyps);
    say("strobe after a new capture: the peaks keep their own start count");
    strobe_check();

    say("SEARCH_START during a capture, then the wake dropped before tk_wake_ack");
    mark(2, MARK_ACK_RISES);
    set(SET_WAKE, 1);
    add(OP_TICK, 2000);
    send(PKT_SEARCH_START, case_hyps);
    reject(REJECT_BUSY, PKT_SEARCH_START);
    set(SET_WAKE, 0);
    status(CAPTURE_ERROR, 1);
    add(OP_TICK, 20);
    check(CHECK_ACK_RISES, 2);
    send(PKT_SEARCH_START, case_hyps);
    reject(REJECT_BUSY, PKT_SEARCH_START);
    strobe_check();
    quiet(100, "end of wake");
  endfunction

  // Copies of the saturated hypothesis 0, with code phases 1 to 6 LSBs later, fill lanes 2 to 7,
  // so that lanes collected before lane 0 tie with it. Hypothesis 0 must win each tie by its
  // lower index, and the peaks are then those of the case's own search.
  function automatic void build_ties();
    say("ties of saturated energies, won by the lowest index");
    add(OP_PACKETS, PACKETS_TIES);
    send_all();
    send(PKT_SEARCH_START, LANES);
    status(SEARCH_DONE, LANES, search_limit(LANES));
    add(OP_PUBLISH, case_hyps);
    send(PKT_RESULTS_DUMP);
    add(OP_WAIT_DIAG, LANES, 2000);
    check(CHECK_TIES);
    strobe_check();
  endfunction

  function automatic void build_run();
    case (test_name)
      "workload": build_workload();
      "full_table": build_full_table();
      "strobes": build_strobes();
      "link": build_link();
      "link_abort": build_link_abort();
      "core_reset": build_core_reset();
      "sample_reset": build_sample_reset();
      "sample_stop": build_sample_stop();
      "wake": build_wake();
      "phases": begin
        run_case("phases", 60);
        check(CHECK_TRUTH);
        quiet(100, "end of phases");
      end
      "flip": begin
        run_case("flip", 60);
        quiet(100, "end of flip");
      end
      "saturate": begin
        run_case("saturate", 60);
        build_ties();
        quiet(100, "end of saturate");
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endfunction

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
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed))
      random_state = seed == 0 ? 32'h1234_5678 : seed;
    note($sformatf("clk period %0.3f ns", clk_period));
    load_case(case_of_run());
    build_run();
    program_ready = 1'b1;
  end

  // Carry out the run, with a watchdog for a run that hangs
  initial begin
    wait (program_ready);
    fork
      begin
        #(test_name == "workload" ? 12.0e6 : 10.0e6);
        fail("watchdog: the run did not finish in its time");
        finish_run();
      end
    join_none
    execute();
    finish_run();
  end

endmodule
