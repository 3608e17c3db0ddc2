// Propagation range testbench
`timescale 1ns/1ps

module acq_range_tb;

  // packet types
  localparam logic [3:0] PKT_NULL = 4'd0;
  localparam logic [3:0] PKT_SLOT_CONFIG = 4'd1;
  localparam logic [3:0] PKT_TABLE_WRITE = 4'd2;
  localparam logic [3:0] PKT_SEARCH_START = 4'd3;

  // record types, reseed status and status codes
  localparam logic [3:0] REC_FLUSH = 4'd0;
  localparam logic [3:0] REC_RESEED = 4'd1;
  localparam logic [3:0] REC_STATUS = 4'd2;
  localparam logic [3:0] RESEED_OK = 4'd0;
  localparam logic [3:0] RESEED_RANGE = 4'd2;
  localparam int CAPTURE_DONE = 3;
  localparam int SEARCH_DONE = 5;

  // propagation and vectors
  localparam longint CODE_MODULUS = 1023 * 4096;
  localparam longint RANGE_LIMIT = 64'h100_0000;
  localparam longint WRAP = 64'h1_0000_0000;
  localparam longint JUMP_STEP = 64'h80_0000;
  localparam int SLOW_SAMPLES = 64;
  localparam int PROGRESS_SAMPLES = 1 << 20;
  localparam int MAX_LATENCY = 8;
  localparam int SNAP_SAMPLES = 16368;
  localparam int SAMPLE_LINES = 32768;
  localparam int MAX_VARIANTS = 64;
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
  string case_name = "flip";
  string range_case = "base";
  real clk_period = 13.333;
  real core_period = 13.333;
  real smp_period = 40.0;
  longint range_shift = 0;
  bit clk_running = 1'b1;
  bit smp_running = 1'b0;
  bit drive_samples = 1'b1;
  int errors = 0;

  // case vectors
  logic [7:0]  samples [0:SAMPLE_LINES-1];
  logic [32:0] table_words [0:255];
  logic [32:0] slot_words [0:23];
  logic [32:0] meta_words [0:15];
  logic [32:0] peak_words [0:MAX_VARIANTS*72-1];
  int case_hyps = 0;
  int window_low = 0;
  int window_size = 0;
  int named_slots [$];

  // engine and link state
  int smp_edges = 0;
  longint count_offset = 0;
  logic [31:0] deposit_count;
  logic [30:0] deposit_gray;
  longint edge_count = 0;
  int unsigned snap_start = 0;
  int variant = 0;
  int beat_index = 0;
  logic [63:0] first_beat;
  int flush_count = 0;
  logic [31:0] status_queue [$];
  logic [3:0] status_codes [$];

  // strobes
  int strobe_total = 0;
  longint strobe_edge = 0;
  int unsigned strobe_count = 0;
  longint strobe_elapsed = 0;
  int strobe_received = 0;
  int strobe_expected = 0;
  int strobe_latency = -1;
  logic [3:0] strobe_status = 4'd0;
  longint strobe_delta = 0;
  bit last_ok_seen = 1'b0;
  bit first_range_seen = 1'b0;
  bit crossed_range_seen = 1'b0;
  bit wrapped_range_seen = 1'b0;
  longint reseed_records = 0;

  function automatic void note(input string message);
    $display("[%t] range: %s", $realtime, message);
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("[%t] range: ERROR %s", $realtime, message);
  endfunction

  // Clocks

  initial begin
    clk = 1'b0;
    forever begin
      wait (clk_running);
      #(clk_period / 2.0);
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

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

  always @(posedge clk) edge_count++;

  // Sample bus and count

  // Deposits in the packer's count move the count on by count_offset, which the bench adds back
  function automatic longint sample_count_now();
    return longint'(smp_edges - 3) + count_offset;
  endfunction

  always @(posedge smp_clk)
    if (smp_rst_n)
      smp_edges = smp_edges + 1;

  always @(posedge smp_clk)
    if (drive_samples) begin
      int count;
      #1;
      count = smp_edges - 2;
      if (count >= 0 && count < SAMPLE_LINES && samples[count] <= 8'h0f)
        {smp_i, smp_q} = samples[count][3:0];
      else
        {smp_i, smp_q} = 4'd0;
    end

  // Reseed link receiver, which samples at the falling edge what the next rising edge transfers

  always @(negedge clk)
    if (rst_n && rsd_valid === 1'b1 && rsd_ready === 1'b1)
      take_beat();

  always @(negedge clk)
    if (rst_n && $isunknown({hyp_ready, rsd_valid, tk_wake_ack}))
      fail($sformatf("unknown control output: hyp_ready %b rsd_valid %b tk_wake_ack %b", hyp_ready, rsd_valid,
                     tk_wake_ack));

  function automatic void take_beat();
    int length;
    if (beat_index == 0)
      first_beat = rsd_data;
    length = first_beat[63:60] == REC_FLUSH ? 1 : 2;
    if (beat_index + 1 == length) begin
      if (!rsd_last)
        fail($sformatf("rsd_last low on the last beat of a type %0d record", first_beat[63:60]));
      beat_index = 0;
      complete_record(first_beat, rsd_data);
    end
    else begin
      if (rsd_last)
        fail($sformatf("rsd_last high on beat %0d of a type %0d record", beat_index, first_beat[63:60]));
      beat_index++;
    end
  endfunction

  function automatic void complete_record(input logic [63:0] beat0, input logic [63:0] beat1);
    case (beat0[63:60])
      REC_FLUSH: begin
        flush_count++;
        if (flush_count > 1 || beat0 !== 64'd0)
          fail($sformatf("unexpected FLUSH record %016h", beat0));
      end
      REC_STATUS: begin
        status_codes.push_back(beat0[59:56]);
        status_queue.push_back(beat0[31:0]);
      end
      REC_RESEED:
        check_reseed(beat0, beat1);
      default:
        fail($sformatf("unexpected record %016h %016h", beat0, beat1));
    endcase
  endfunction

  function automatic logic [31:0] vector_word(input logic [32:0] value, input string what);
    if (value[32])
      fail($sformatf("vector %s is missing from case %s", what, case_name));
    return value[31:0];
  endfunction

  function automatic logic [31:0] peak_word(input int slot, input int field);
    return vector_word(peak_words[(variant*12 + slot)*6 + field],
                       $sformatf("peaks.hex variant %0d slot %0d field %0d", variant, slot, field));
  endfunction

  // Propagate a peak to the epoch as the reseed record carries it
  function automatic void expected_reseed(input int slot, input longint delta, input int unsigned epoch,
                                          output logic [63:0] expect0, output logic [63:0] expect1);
    longint unsigned code_phase;
    longint unsigned carrier;
    code_phase = (longint'(peak_word(slot, 2)) + ((delta * longint'(peak_word(slot, 3))) >> 12)) % CODE_MODULUS;
    carrier = (((longint'(peak_word(slot, 5)) << 16) + delta * longint'(peak_word(slot, 4))) & 64'hffff_ffff) >> 16;
    expect0 = {REC_RESEED, 4'(slot), RESEED_OK, 5'(peak_word(slot, 1)), 3'd0, 22'(code_phase), 6'd0, 16'(carrier)};
    expect1 = {peak_word(slot, 4), epoch};
  endfunction

  // Check a reseed record against the model's peaks, with a RANGE record from the limit on
  // The elapsed count is taken over the whole run, so a strobe past 2^32 still expects RANGE.
  function automatic void check_reseed(input logic [63:0] beat0, input logic [63:0] beat1);
    int unsigned epoch;
    int unsigned behind;
    longint delta;
    bit in_range;
    logic [63:0] expect0;
    logic [63:0] expect1;
    epoch = beat1[31:0];
    delta = strobe_elapsed + longint'(int'(epoch - strobe_count));
    in_range = delta < RANGE_LIMIT + range_shift;
    reseed_records++;
    $display("RECORD strobe %0d start %0d epoch %0d elapsed %0d beat0 %016h beat1 %016h", strobe_total, snap_start,
             epoch, delta, beat0, beat1);
    behind = strobe_count - epoch;
    if (strobe_total == 0 || (behind > 4 && epoch - strobe_count > 2)) begin
      fail($sformatf("record with epoch %0d, the strobe was at count %0d", epoch, strobe_count));
      return;
    end
    if (strobe_received == 0) begin
      strobe_expected = in_range ? named_slots.size() : 1;
      strobe_status = beat0[55:52];
      strobe_delta = delta;
      strobe_latency = int'(edge_count + 1 - strobe_edge);
      if (strobe_latency > MAX_LATENCY)
        fail($sformatf("first record's last beat %0d cycles after the strobe, limit %0d", strobe_latency,
                       MAX_LATENCY));
    end
    if (strobe_received >= strobe_expected) begin
      fail($sformatf("extra record %016h %016h at dt %0d", beat0, beat1, delta));
      return;
    end
    if (in_range)
      expected_reseed(named_slots[strobe_received], delta, epoch, expect0, expect1);
    else begin
      expect0 = {REC_RESEED, 4'd15, RESEED_RANGE, 52'd0};
      expect1 = {32'd0, epoch};
    end
    strobe_received++;
    if (beat0 !== expect0 || beat1 !== expect1) begin
      fail($sformatf("record %0d at dt %0d: seen %016h %016h, expected %016h %016h", strobe_received - 1, delta,
                     beat0, beat1, expect0, expect1));
      return;
    end
    if (delta == RANGE_LIMIT - 1)
      last_ok_seen = 1'b1;
    if (delta == RANGE_LIMIT)
      first_range_seen = 1'b1;
    if (!in_range && delta < WRAP)
      crossed_range_seen = 1'b1;
    if (!in_range && delta >= WRAP && delta < WRAP + RANGE_LIMIT)
      wrapped_range_seen = 1'b1;
  endfunction

  // Link driver, acting 1 ns after a rising edge

  task automatic tick(input int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic send_word(input logic [31:0] value, input bit last);
    hyp_data = value;
    hyp_last = last;
    hyp_valid = 1'b1;
    @(negedge clk);
    while (hyp_ready !== 1'b1)
      @(negedge clk);
    tick();
    hyp_valid = 1'b0;
  endtask

  function automatic logic [31:0] header(input logic [3:0] kind, input int argument, input int length);
    return {kind, 12'(argument), 16'(length)};
  endfunction

  task automatic expect_status(input int code, input int limit, output logic [31:0] value);
    int waited;
    waited = 0;
    while (status_queue.size() == 0 && waited < limit) begin
      tick();
      waited++;
    end
    if (status_queue.size() == 0) begin
      fail($sformatf("no status record within %0d cycles, expected code %0d", limit, code));
      finish_run();
    end
    value = status_queue.pop_front();
    if (status_codes.pop_front() != code)
      fail($sformatf("status record with value %0d, expected code %0d", value, code));
    note($sformatf("status code %0d value %0d", code, value));
  endtask

  task automatic wait_count(input longint count);
    while (sample_count_now() < count)
      tick();
  endtask

  // Strobe, and wait for its records
  task automatic strobe();
    strobe_total++;
    strobe_count = 32'(sample_count_now());
    strobe_elapsed = sample_count_now() - longint'(snap_start);
    strobe_received = 0;
    strobe_expected = 1;
    strobe_latency = -1;
    tk_epoch = 1'b1;
    tick();
    strobe_edge = edge_count;
    tk_epoch = 1'b0;
    for (int waited = 0; waited < 200 && strobe_received < strobe_expected; waited++)
      tick();
    if (strobe_received < strobe_expected)
      fail($sformatf("strobe %0d at count %0d: %0d of %0d records", strobe_total, strobe_count, strobe_received,
                     strobe_expected));
    else
      note($sformatf("strobe %0d at dt %0d: %0d %s record%s, first after %0d cycles", strobe_total,
                     strobe_delta, strobe_received,
                     strobe_status == RESEED_RANGE ? "RANGE" : "RESEED", strobe_received > 1 ? "s" : "",
                     strobe_latency));
  endtask

  // Advance the sample count with a 2 ns sample clock while clk stops, up to a little before the given
  // elapsed count, then return to the given sample period for the last samples
  task automatic advance_to(input longint elapsed, input real period);
    longint target;
    longint remaining;
    target = longint'(snap_start) + elapsed;
    note($sformatf("clk stopped, sample clock at 2 ns up to dt %0d", elapsed));
    drive_samples = 1'b0;
    @(negedge smp_clk);
    smp_period = 2.0;
    clk_running = 1'b0;
    remaining = target - 200 - sample_count_now();
    while (remaining > 0) begin
      #(2.0 * (remaining < PROGRESS_SAMPLES ? remaining : PROGRESS_SAMPLES));
      note($sformatf("sample count %0d, dt %0d of %0d", sample_count_now(),
                     longint'(sample_count_now()) - snap_start, elapsed));
      remaining = target - 200 - sample_count_now();
    end
    @(negedge smp_clk);
    smp_period = period;
    clk_running = 1'b1;
    tick(20);
    wait_count(target);
  endtask

  // Advance the sample count with a 2 ns sample clock and clk running slowly, up to a little before the given
  // elapsed count, then return both clocks to their own periods for the last samples
  // clk runs one cycle every SLOW_SAMPLES samples to keep the run short. The expiry comparison only needs to
  // see the count once in every 2^32 - 2^24 samples, so this still counts as clk running.
  task automatic advance_running(input longint elapsed, input real period);
    longint target;
    longint remaining;
    target = longint'(snap_start) + elapsed;
    note($sformatf("clk at one cycle every %0d samples, sample clock at 2 ns up to dt %0d", SLOW_SAMPLES, elapsed));
    drive_samples = 1'b0;
    @(negedge smp_clk);
    smp_period = 2.0;
    clk_period = 2.0 * SLOW_SAMPLES;
    remaining = target - 200 - sample_count_now();
    while (remaining > 0) begin
      #(2.0 * (remaining < PROGRESS_SAMPLES ? remaining : PROGRESS_SAMPLES));
      note($sformatf("sample count %0d, dt %0d of %0d, core count %0d", sample_count_now(),
                     sample_count_now() - snap_start, elapsed, dut.u_capture.smp_count));
      remaining = target - 200 - sample_count_now();
    end
    @(negedge smp_clk);
    smp_period = period;
    clk_period = core_period;
    tick(20);
    wait_count(target);
  endtask

  // Move the sample count on to the given elapsed count by deposits in the packer, at 3 core cycles a sample,
  // then set the given sample period
  // The deposits stand for a run of up to 2^32 samples. Each step stays below 2^24, so the expiry comparison
  // sees the count in every stretch of 2^24 samples, as it would with clk running. The sample clock is held
  // at each deposit for fewer than the 32 core cycles that flag a stopped sample clock, and the core's
  // synchronized count must then equal the packer's.
  task automatic jump_to(input longint elapsed, input real period);
    longint target;
    longint step;
    longint shown;
    target = longint'(snap_start) + elapsed;
    shown = 0;
    note($sformatf("sample count moved by deposits in steps of at most %0d, up to dt %0d", JUMP_STEP, elapsed));
    @(negedge smp_clk);
    smp_period = 3.0 * core_period;
    while (sample_count_now() < target) begin
      @(posedge smp_clk);
      smp_running = 1'b0;
      @(negedge smp_clk);
      step = target - sample_count_now();
      if (step > JUMP_STEP)
        step = JUMP_STEP;

      // Deposit the count and its Gray code together, as the packer's edge writes them
      deposit_count = dut.u_capture.u_packer.count + 32'(step);
      deposit_gray = deposit_count[30:0] ^ deposit_count[31:1];
      force dut.u_capture.u_packer.count = deposit_count;
      force dut.u_capture.u_packer.gray_low = deposit_gray;
      release dut.u_capture.u_packer.count;
      release dut.u_capture.u_packer.gray_low;
      count_offset += step;

      // Check the core's view of the count
      tick(8);
      if (dut.u_capture.smp_count !== dut.u_capture.u_packer.count)
        fail($sformatf("core count %0d after a deposit, packer count %0d", dut.u_capture.smp_count,
                       dut.u_capture.u_packer.count));
      smp_running = 1'b1;
      if ((sample_count_now() - snap_start) >> 29 != shown) begin
        shown = (sample_count_now() - snap_start) >> 29;
        note($sformatf("sample count %0d, dt %0d of %0d, core count %0d", sample_count_now(),
                       sample_count_now() - snap_start, elapsed, dut.u_capture.smp_count));
      end
    end
    @(negedge smp_clk);
    smp_period = period;
  endtask

  task automatic finish_run();
    if (range_case == "base" && !last_ok_seen)
      fail("no record was seen at dt 2^24 - 1");
    if (range_case == "base" && !first_range_seen)
      fail("no record was seen at dt 2^24");
    if (range_case != "base" && !crossed_range_seen)
      fail("no RANGE record was seen between dt 2^24 and 2^32");
    if (range_case != "base" && !wrapped_range_seen)
      fail("no RANGE record was seen in the wrapped window from dt 2^32");
    note($sformatf("%0d strobes, %0d reseed records", strobe_total, reseed_records));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Vectors

  function automatic void load_case();
    string folder;
    bit named [12];
    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < SAMPLE_LINES; i++)
      samples[i] = 8'hff;
    for (int i = 0; i < 256; i++)
      table_words[i] = MISSING;
    for (int i = 0; i < 24; i++)
      slot_words[i] = MISSING;
    for (int i = 0; i < 16; i++)
      meta_words[i] = MISSING;
    for (int i = 0; i < MAX_VARIANTS*72; i++)
      peak_words[i] = MISSING;
    $readmemh({folder, "samples.hex"}, samples);
    $readmemh({folder, "table.hex"}, table_words);
    $readmemh({folder, "slots.hex"}, slot_words);
    $readmemh({folder, "meta.hex"}, meta_words);
    $readmemh({folder, "peaks.hex"}, peak_words);
    case_hyps = vector_word(meta_words[0], "meta.hex H");
    window_low = vector_word(meta_words[1], "meta.hex S_lo");
    window_size = vector_word(meta_words[2], "meta.hex V");
    void'(vector_word(peak_words[window_size*72 - 1], "peaks.hex last line"));
    if (samples[window_low + window_size + SNAP_SAMPLES - 2] > 8'h0f)
      fail($sformatf("samples.hex of case %s is too short", case_name));

    // List the slots that the hypotheses name, in ascending order
    for (int i = 0; i < case_hyps; i++)
      if (vector_word(table_words[2*i], "table.hex") >> 28 < 12)
        named[table_words[2*i][31:28]] = 1'b1;
    for (int s = 0; s < 12; s++)
      if (named[s])
        named_slots.push_back(s);
    note($sformatf("case %s: H %0d, window %0d to %0d, %0d slots", case_name, case_hyps, window_low,
                   window_low + window_size - 1, named_slots.size()));
  endfunction

  // Run

  initial begin
    logic [31:0] value;
    real period;
    $timeformat(-9, 1, " ns", 14);
    rst_n = 1'b0;
    smp_rst_n = 1'b0;
    smp_i = 2'd0;
    smp_q = 2'd0;
    hyp_data = 32'd0;
    hyp_last = 1'b0;
    hyp_valid = 1'b0;
    rsd_ready = 1'b1;
    tk_epoch = 1'b0;
    tk_wake_req = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 9'd0;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    core_period = clk_period;
    if ($value$plusargs("range_case=%s", range_case))
      note($sformatf("case %s", range_case));
    if (range_case != "base" && range_case != "running" && range_case != "stopped") begin
      fail($sformatf("unknown case %s", range_case));
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
    if ($value$plusargs("range_shift=%d", range_shift))
      note($sformatf("the bench expects RANGE from dt 2^24 %s %0d on", range_shift < 0 ? "-" : "+",
                     range_shift < 0 ? -range_shift : range_shift));
    smp_period = 3.0 * clk_period;
    load_case();

    // Reset, with a NULL packet first
    smp_running = 1'b1;
    tick(20);
    @(negedge smp_clk);
    smp_rst_n = 1'b1;
    tick(4);
    rst_n = 1'b1;
    send_word(header(PKT_NULL, 0, 0), 1'b1);
    tick(8);
    if (flush_count != 1)
      fail($sformatf("%0d FLUSH records after the core reset, expected 1", flush_count));

    // Write the slots and the table
    for (int s = 0; s < 12; s++) begin
      send_word(header(PKT_SLOT_CONFIG, s, 2), 1'b0);
      send_word(slot_words[2*s][31:0], 1'b0);
      send_word(slot_words[2*s+1][31:0], 1'b1);
    end
    send_word(header(PKT_TABLE_WRITE, 0, 256), 1'b0);
    for (int i = 0; i < 256; i++)
      send_word(table_words[i][31:0], i == 255);
    note("slots and table written");

    // Restart the sample count so that the snapshot starts in the model's window
    @(negedge smp_clk);
    smp_rst_n = 1'b0;
    smp_edges = 0;
    repeat (4) @(negedge smp_clk);
    smp_rst_n = 1'b1;
    tick();
    wait_count(60);
    tk_wake_req = 1'b1;
    expect_status(CAPTURE_DONE, int'((SNAP_SAMPLES + 400) * smp_period / clk_period) + 2000, value);
    snap_start = value;
    variant = int'(snap_start) - window_low;
    if (variant < 0 || variant >= window_size) begin
      fail($sformatf("snapshot start count %0d lies outside the model's window", snap_start));
      finish_run();
    end
    while (tk_wake_ack !== 1'b1)
      tick();
    tk_wake_req = 1'b0;
    tick(8);

    // Search
    send_word(header(PKT_SEARCH_START, case_hyps, 0), 1'b1);
    expect_status(SEARCH_DONE, ((case_hyps + 7) / 8) * 2046 + 3000, value);
    if (value != case_hyps)
      fail($sformatf("SEARCH_DONE for %0d hypotheses, expected %0d", value, case_hyps));
    strobe();
    if (range_case == "running")
      run_running();
    else if (range_case == "stopped")
      run_stopped();
    else
      run_base();
  end

  task automatic run_base();
    // Strobes across the range, with clk stopped between them
    for (int quarter = 1; quarter < 4; quarter++) begin
      advance_to(longint'(quarter) << 22, 3.0 * clk_period);
      strobe();
    end

    // Strobe once a sample across the limit. At 28 core cycles a sample, the five records of a strobe
    // end before the next sample, and the count still moves within the 32 cycles that flag a stopped
    // sample clock.
    advance_to(RANGE_LIMIT - 8, 28.0 * clk_period);
    for (int k = 0; k < 16; k++) begin
      wait_count(int'(snap_start + RANGE_LIMIT - 8 + k));
      strobe();
    end

    // Strobe once more well beyond the limit
    advance_to(RANGE_LIMIT + PROGRESS_SAMPLES, 3.0 * clk_period);
    strobe();
    end_run();
  endtask

  // Cross the limit with clk running, then strobe in the wrapped window, which the 1.0 RTL answers with OK
  // Each strobe comes at 28 core cycles a sample, which puts its epoch one sample behind the count waited for.
  task automatic run_running();
    advance_running(RANGE_LIMIT, 28.0 * clk_period);
    wait_count(longint'(snap_start) + RANGE_LIMIT + 2);
    strobe();
    jump_to(WRAP + 1000 - 200, 28.0 * clk_period);
    wait_count(longint'(snap_start) + WRAP + 1000 + 1);
    strobe();
    end_run();
  endtask

  // Cross the limit with clk stopped for less than 2^32 - 2^24 samples, restart it, then strobe in the
  // wrapped window, where the flag set after the restart still gives RANGE
  task automatic run_stopped();
    advance_to(RANGE_LIMIT + PROGRESS_SAMPLES, 3.0 * clk_period);
    strobe();
    jump_to(WRAP + RANGE_LIMIT - PROGRESS_SAMPLES - 200, 28.0 * clk_period);
    wait_count(longint'(snap_start) + WRAP + RANGE_LIMIT - PROGRESS_SAMPLES + 1);
    strobe();
    end_run();
  endtask

  task automatic end_run();
    tick(50);
    if (status_queue.size() != 0)
      fail($sformatf("%0d unexpected status records", status_queue.size()));
    finish_run();
  endtask

  // Stop a run that hangs
  initial begin
    #200.0e6;
    fail("watchdog: the run did not finish in its time");
    finish_run();
  end

endmodule
