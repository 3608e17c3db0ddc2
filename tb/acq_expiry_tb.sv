// Peak expiry testbench
`timescale 1ns/1ps

module acq_expiry_tb;

  // record type and reseed status
  localparam logic [3:0] REC_RESEED = 4'd1;
  localparam logic [3:0] RESEED_OK = 4'd0;
  localparam logic [3:0] RESEED_NO_PEAK = 4'd1;
  localparam logic [3:0] RESEED_RANGE = 4'd2;

  // causes of sample faults
  localparam logic [1:0] CAUSE_SAMPLE_RST = 2'd2;
  localparam logic [1:0] CAUSE_SAMPLE_STOP = 2'd3;

  // counts
  localparam longint RANGE_LIMIT = 64'h100_0000;
  localparam longint WRAP = 64'h1_0000_0000;
  localparam longint CODE_MODULUS = 1023 * 4096;
  localparam longint SNAP_SAMPLES = 16368;
  localparam longint START_COUNT = 64'hFFF0_0000;

  // The count moves by up to this much a cycle, far faster than the 4.092 Msps it
  // counts. Every step stays below 2^24, so the count is still seen inside the span
  // from 2^24 to 2^32 after a start, as it is while clk runs.
  localparam longint LARGE_STEP = (1 << 20) + 4093;

  // Between runs the count skips whole wraps, still in steps below 2^24
  localparam longint SKIP_STEP = RANGE_LIMIT - 1;

  // timing
  localparam real PERIOD = 13.333;
  localparam int SLOTS = 12;
  localparam int PEAK_SETS = 2;
  localparam int JOB_TIMEOUT = 80;
  localparam int WATCHDOG_CYCLES = 200000;

  // Propagation offers a job's first record 5 cycles after the edge that samples
  // tk_epoch high, and the flags must not add a cycle to that path.
  localparam int MAX_LATENCY = 5;

  // harness ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tk_wake_req = 1'b0;
  wire         tk_wake_ack;
  logic        tk_epoch = 1'b0;
  wire         cap_start;
  wire         cap_abort;
  logic        cap_ready = 1'b1;
  logic        cap_done = 1'b0;
  logic [31:0] cap_start_count = 32'd0;
  logic        cap_error = 1'b0;
  logic        smp_fault = 1'b0;
  logic [1:0]  smp_fault_cause = 2'd0;
  logic [31:0] smp_count = 32'd0;
  logic        search_busy = 1'b0;
  logic        search_start = 1'b0;
  wire         snapshot_valid;
  wire  [31:0] capture_start;
  wire         capture_busy;
  wire         capture_done_event;
  wire         capture_error_event;
  wire  [1:0]  capture_error_cause;
  logic        stage_write = 1'b0;
  logic [3:0]  stage_slot = 4'd0;
  logic [21:0] stage_code = 22'd0;
  logic [23:0] stage_rate = 24'd0;
  logic [31:0] stage_freq = 32'd0;
  logic [15:0] stage_theta = 16'd0;
  logic [4:0]  stage_prn = 5'd0;
  logic        commit = 1'b0;
  logic [11:0] commit_valid = 12'd0;
  logic        publish = 1'b0;
  wire         publish_pending;
  wire         record_valid;
  wire  [63:0] record_beat0;
  wire  [63:0] record_beat1;
  wire         record_state;
  wire  [3:0]  record_slot;
  wire         record_take;
  wire         busy;
  wire         snapshot_expired;
  wire         expired;

  acq_expiry_harness dut (.*);

  // peak sets
  logic [21:0] peak_code [PEAK_SETS*SLOTS];
  logic [23:0] peak_rate [PEAK_SETS*SLOTS];
  logic [31:0] peak_freq [PEAK_SETS*SLOTS];
  logic [15:0] peak_theta [PEAK_SETS*SLOTS];
  logic [4:0]  peak_prn [PEAK_SETS*SLOTS];
  logic [11:0] set_mask [PEAK_SETS];

  // sample count as the core sees it
  longint total = START_COUNT;
  int zero_left = 0;
  int cycle = 0;

  // snapshot and peaks as the bench expects them, by the whole count
  longint snap_total = 0;
  longint staged_total = 0;
  logic [11:0] staged_mask = 12'd0;
  int staged_set = 0;
  longint live_total = 0;
  logic [11:0] live_mask = 12'd0;
  int live_set = 0;

  // records
  typedef struct packed {
    logic [63:0] beat0;
    logic [63:0] beat1;
    logic        state;
    logic [3:0]  slot;
    logic [31:0] edge_index;
  } taken_t;

  taken_t taken [$];
  taken_t job [$];
  bit take_ready = 1'b1;
  bit took = 1'b0;

  // strobe
  logic [31:0] epoch_expected = 32'd0;
  longint strobe_total = 0;
  int strobe_edge = 0;
  int expired_rise = -1;
  int limit_edge = -1;

  // results
  string case_name = "start";
  int case_checks = 0;
  int case_failures = 0;
  bit unknown_reported = 1'b0;
  string summary [$];
  string failures [$];

  assign record_take = record_valid && take_ready;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Record a check
  function automatic void check(input bit ok, input string kind, input string what);
    case_checks++;
    if (!ok) begin
      case_failures++;
      failures.push_back($sformatf("%s: %s: %s", case_name, kind, what));
      $display("expiry: FAIL %s: %s: %s", case_name, kind, what);
    end
  endfunction

  function automatic void check_port(input bit ok, input string what);
    check(ok, "port", what);
  endfunction

  function automatic void check_flag(input bit ok, input string what);
    check(ok, "flag", what);
  endfunction

  function automatic void note(input string message);
    $display("expiry: %s: %s", case_name, message);
  endfunction

  // Sample the outputs 0.2 ns before each rising edge
  always @(negedge clk) begin
    #(PERIOD / 2 - 0.2);
    took = 1'b0;
    if (rst_n === 1'b1) begin
      if ($isunknown({tk_wake_ack, cap_start, cap_abort, snapshot_valid, capture_busy, capture_done_event,
                      publish_pending, record_valid, busy, snapshot_expired, expired}) && !unknown_reported) begin
        unknown_reported = 1'b1;
        check_port(1'b0, $sformatf("unknown control output or flag before edge %0d", cycle + 1));
      end
      if (record_valid === 1'b1 && record_take === 1'b1) begin
        if ($isunknown({record_beat0, record_beat1, record_state, record_slot}) && !unknown_reported) begin
          unknown_reported = 1'b1;
          check_port(1'b0, $sformatf("record with unknown bits before edge %0d", cycle + 1));
        end
        taken.push_back('{beat0: record_beat0, beat1: record_beat1, state: record_state, slot: record_slot,
                          edge_index: 32'(cycle + 1)});
        took = 1'b1;
      end
      if (expired === 1'b1 && expired_rise < 0) begin
        expired_rise = cycle + 1;
      end
    end
  end

  // Pause one cycle after each record, for its second beat on the link
  always @(posedge clk) begin
    #1;
    take_ready = !took;
  end

  // Stop a run that hangs
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("expiry: FAIL %s: bench: watchdog, no end after %0d cycles", case_name, WATCHDOG_CYCLES);
    foreach (failures[index]) begin
      $display("expiry: failed check %s", failures[index]);
    end
    $display("BENCH FAIL");
    $finish;
  end

  // Load the peak sets
  function automatic void set_peak(input int set, input int slot, input int chip, input int fraction,
                                   input logic [23:0] rate, input logic [31:0] freq, input logic [15:0] theta,
                                   input int prn);
    int index;
    index = set * SLOTS + slot;
    peak_code[index] = 22'(chip * 4096 + fraction);
    peak_rate[index] = rate;
    peak_freq[index] = freq;
    peak_theta[index] = theta;
    peak_prn[index] = 5'(prn);
    set_mask[set][slot] = 1'b1;
  endfunction

  function automatic void load_peaks();
    for (int index = 0; index < PEAK_SETS * SLOTS; index++) begin
      peak_code[index] = 22'd0;
      peak_rate[index] = 24'd0;
      peak_freq[index] = 32'd0;
      peak_theta[index] = 16'd0;
      peak_prn[index] = 5'd0;
    end
    set_mask[0] = 12'd0;
    set_mask[1] = 12'd0;
    set_peak(0, 1, 123, 777, 24'h40_0123, 32'h0012_3457, 16'h1234, 3);
    set_peak(0, 6, 1000, 5, 24'h3f_fe11, 32'hfff0_1235, 16'hbeef, 16);
    set_peak(0, 11, 3, 4095, 24'h40_0abc, 32'h0000_9abd, 16'h0001, 29);
    set_peak(1, 0, 511, 2048, 24'h40_0031, 32'h0001_0203, 16'h8000, 0);
    set_peak(1, 4, 1022, 4000, 24'h3f_ff9c, 32'hffff_1111, 16'h7fff, 10);
    set_peak(1, 9, 0, 1, 24'h40_0200, 32'h0040_0000, 16'h0000, 21);
    set_peak(1, 10, 700, 300, 24'h40_0000, 32'h8000_0001, 16'hffff, 31);
  endfunction

  // Propagate a peak over delta samples
  function automatic logic [21:0] code_at(input int index, input longint delta);
    longint advance;
    advance = (delta * longint'(peak_rate[index])) >>> 12;
    return 22'((longint'(peak_code[index]) + advance) % CODE_MODULUS);
  endfunction

  function automatic logic [15:0] carrier_at(input int index, input longint delta);
    logic [63:0] phase;
    phase = {32'd0, peak_theta[index], 16'd0} + 64'(delta) * {32'd0, peak_freq[index]};
    return phase[31:16];
  endfunction

  function automatic void expected_record(input logic [3:0] status, input int slot, input int set, input longint delta,
                                          input logic [31:0] epoch, output logic [63:0] beat0, output logic [63:0] beat1);
    int index;
    index = set * SLOTS + slot;
    if (status == RESEED_OK) begin
      beat0 = {REC_RESEED, 4'(slot), status, peak_prn[index], 3'd0, code_at(index, delta), 6'd0, carrier_at(index, delta)};
      beat1 = {peak_freq[index], epoch};
    end else begin
      beat0 = {REC_RESEED, 4'd15, status, 5'd0, 3'd0, 22'd0, 6'd0, 16'd0};
      beat1 = {32'd0, epoch};
    end
  endfunction

  function automatic string describe(input logic [63:0] beat0, input logic [63:0] beat1);
    return $sformatf("type %0d slot %0d status %0d prn %0d code 0x%06h carrier 0x%04h freq 0x%08h epoch 0x%08h",
                     beat0[63:60], beat0[59:56], beat0[55:52], beat0[51:47], beat0[43:22], beat0[15:0],
                     beat1[63:32], beat1[31:0]);
  endfunction

  function automatic string status_name(input logic [3:0] status);
    case (status)
      RESEED_OK: return "OK";
      RESEED_NO_PEAK: return "NO_PEAK";
      RESEED_RANGE: return "RANGE";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  // Wait for an edge, then move the count
  task automatic tick(input longint increment = 0);
    if (increment < 0 || increment >= RANGE_LIMIT) begin
      check(1'b0, "bench", $sformatf("count stepped by %0d", increment));
    end
    @(posedge clk);
    #1;
    total += increment;
    if (!rst_n) begin
      zero_left = 2;
    end else if (zero_left > 0) begin
      zero_left--;
    end
    smp_count = zero_left > 0 ? 32'd0 : total[31:0];
  endtask

  // Run the count up to a value
  task automatic run_to(input longint target, input longint step = LARGE_STEP);
    int steps;
    steps = 0;
    while (total < target) begin
      tick(target - total < step ? target - total : step);
      steps++;
      if (steps % 1024 == 0) begin
        note($sformatf("count 0x%08h, 0x%0h samples to go", smp_count, target - total));
      end
    end
  endtask

  // Reset the core, whose synchronized count reads 0 until two cycles after the release
  task automatic assert_reset();
    rst_n = 1'b0;
    zero_left = 2;
    smp_count = 32'd0;
    tk_wake_req = 1'b0;
    tk_epoch = 1'b0;
    cap_done = 1'b0;
    cap_ready = 1'b1;
    search_busy = 1'b0;
    search_start = 1'b0;
    stage_write = 1'b0;
    commit = 1'b0;
    publish = 1'b0;
    smp_fault = 1'b0;
    live_mask = 12'd0;
    staged_mask = 12'd0;
  endtask

  task automatic core_reset(input int cycles, input bit strobe_at_release);
    assert_reset();
    repeat (cycles) tick(0);
    if (strobe_at_release) begin
      start_strobe();
    end
    rst_n = 1'b1;
  endtask

  // Wake, and capture a snapshot as the capture unit would
  task automatic capture();
    int waited;
    tk_wake_req = 1'b1;
    waited = 0;
    while (cap_start !== 1'b1 && waited < 20) begin
      tick(0);
      waited++;
    end
    if (cap_start !== 1'b1) begin
      check_port(1'b0, "no cap_start after the wake");
      tk_wake_req = 1'b0;
      return;
    end
    snap_total = total + 3;
    tick(0);
    cap_ready = 1'b0;
    run_to(snap_total + SNAP_SAMPLES + 8, 1024);
    cap_done = 1'b1;
    cap_start_count = snap_total[31:0];
    tick(0);
    cap_done = 1'b0;
    cap_ready = 1'b1;
    check_port(capture_done_event === 1'b1 && snapshot_valid === 1'b1 && capture_start === snap_total[31:0],
               $sformatf("capture at 0x%08h: done event %b, snapshot valid %b, start 0x%08h", snap_total[31:0],
                         capture_done_event, snapshot_valid, capture_start));
    tk_wake_req = 1'b0;
    waited = 0;
    while (tk_wake_ack !== 1'b0 && waited < 6) begin
      tick(0);
      waited++;
    end
    check_port(tk_wake_ack === 1'b0, "tk_wake_ack still high after the request fell");
    note($sformatf("snapshot at 0x%08h, snapshot_expired %b", snap_total[31:0], snapshot_expired));
  endtask

  // Search a peak set and commit it, as the sequencer would
  task automatic search(input int set, output logic flag_at_commit);
    tick(0);
    search_start = 1'b1;
    tick(0);
    search_start = 1'b0;
    search_busy = 1'b1;
    repeat (24) tick(7);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (set_mask[set][slot]) begin
        stage_write = 1'b1;
        stage_slot = 4'(slot);
        stage_code = peak_code[set * SLOTS + slot];
        stage_rate = peak_rate[set * SLOTS + slot];
        stage_freq = peak_freq[set * SLOTS + slot];
        stage_theta = peak_theta[set * SLOTS + slot];
        stage_prn = peak_prn[set * SLOTS + slot];
        tick(0);
      end
    end
    stage_write = 1'b0;
    tick(0);
    commit = 1'b1;
    commit_valid = set_mask[set];
    flag_at_commit = snapshot_expired;
    tick(0);
    commit = 1'b0;
    search_busy = 1'b0;
    staged_total = snap_total;
    staged_mask = set_mask[set];
    staged_set = set;
    note($sformatf("search of set %0d committed at count 0x%08h, snapshot_expired %b", set, smp_count, flag_at_commit));
  endtask

  // Publish the staged peaks at the SEARCH_DONE record
  task automatic publish_peaks();
    tick(0);
    tick(0);
    check_port(publish_pending === 1'b1, "publish_pending low after the commit");
    publish = 1'b1;
    tick(0);
    publish = 1'b0;
    check_port(publish_pending === 1'b0, "publish_pending high after the publish");
    live_total = staged_total;
    live_mask = staged_mask;
    live_set = staged_set;
    note($sformatf("peaks of set %0d published at count 0x%08h, expired %b", live_set, smp_count, expired));
  endtask

  // Search and publish
  task automatic search_publish(input int set);
    logic flag_at_commit;
    search(set, flag_at_commit);
    publish_peaks();
  endtask

  // Raise tk_epoch for the next edge
  task automatic start_strobe();
    tk_epoch = 1'b1;
    epoch_expected = smp_count;
    strobe_total = total;
    strobe_edge = cycle + 1;
    expired_rise = -1;
    limit_edge = -1;
    taken.delete();
  endtask

  // Wait for the job's records and check them
  task automatic finish_strobe(input string label, input logic [3:0] status, input longint step = 0);
    int waited;
    longint delta;
    longint wrapped;
    logic [31:0] wrapped_count;
    logic [3:0] model_status;
    int expected_count;
    int slot;
    logic [63:0] beat0;
    logic [63:0] beat1;
    bit wrapped_match;

    // expectation from the whole count
    delta = strobe_total - live_total;
    if (live_mask == 12'd0) begin
      model_status = RESEED_NO_PEAK;
    end else if (delta >= RANGE_LIMIT) begin
      model_status = RESEED_RANGE;
    end else begin
      model_status = RESEED_OK;
    end
    if (model_status != status) begin
      check(1'b0, "bench", $sformatf("%s: the case expects %s, the count gives %s", label, status_name(status),
                                      status_name(model_status)));
    end

    // run the job
    waited = 0;
    while (waited < 2 || ((busy !== 1'b0 || record_valid !== 1'b0) && waited < JOB_TIMEOUT)) begin
      if (waited == 2) begin
        tk_epoch = 1'b0;
      end
      tick(step);
      waited++;
      if (limit_edge < 0 && live_mask != 12'd0 && total - live_total >= RANGE_LIMIT) begin
        limit_edge = cycle + 1;
      end
    end
    tk_epoch = 1'b0;
    check_port(busy === 1'b0 && record_valid === 1'b0, $sformatf("%s: job still busy after %0d cycles", label, waited));
    job = taken;
    taken.delete();
    note($sformatf("%s: strobe at 0x%08h, %s, %0d records, first after %0d cycles", label, epoch_expected,
                   live_mask == 12'd0 ? "no peaks" : $sformatf("%0d samples after the peaks' start", delta), job.size(),
                   job.size() > 0 ? int'(job[0].edge_index) - strobe_edge : -1));

    // records
    expected_count = status == RESEED_OK ? $countones(live_mask) : 1;
    check_port(job.size() == expected_count, $sformatf("%s: %0d records, %0d expected", label, job.size(),
                                                       expected_count));
    slot = 0;
    foreach (job[index]) begin
      if (status == RESEED_OK) begin
        while (slot < SLOTS - 1 && !live_mask[slot]) begin
          slot++;
        end
      end
      slot = slot < SLOTS ? slot : SLOTS - 1;
      expected_record(status, slot, live_set, delta, epoch_expected, beat0, beat1);
      check_port(job[index].beat0 == beat0 && job[index].beat1 == beat1,
                 $sformatf("%s: record %0d is %s, expected %s", label, index, describe(job[index].beat0, job[index].beat1),
                           describe(beat0, beat1)));
      check_port(job[index].state == (job[index].beat0[55:52] == RESEED_OK) && job[index].slot == job[index].beat0[59:56],
                 $sformatf("%s: record %0d state %b slot %0d", label, index, job[index].state, job[index].slot));
      slot++;
    end
    if (job.size() > 0) begin
      check_port(int'(job[0].edge_index) - strobe_edge <= MAX_LATENCY,
                 $sformatf("%s: first record %0d cycles after the strobe, %0d allowed", label,
                           int'(job[0].edge_index) - strobe_edge, MAX_LATENCY));
    end

    // Say when OK records came from the elapsed count modulo 2^32
    if (status != RESEED_OK && job.size() > 0 && job[0].beat0[55:52] == RESEED_OK) begin
      wrapped_count = epoch_expected - live_total[31:0];
      wrapped = longint'(wrapped_count);
      wrapped_match = wrapped < RANGE_LIMIT && job.size() == $countones(live_mask);
      slot = 0;
      foreach (job[index]) begin
        while (slot < SLOTS - 1 && !live_mask[slot]) begin
          slot++;
        end
        slot = slot < SLOTS ? slot : SLOTS - 1;
        expected_record(RESEED_OK, slot, live_set, wrapped, epoch_expected, beat0, beat1);
        wrapped_match &= job[index].beat0 == beat0 && job[index].beat1 == beat1;
        slot++;
      end
      if (wrapped_match) begin
        note($sformatf("%s: OK records propagated over %0d samples, the elapsed count modulo 2^32", label, wrapped));
      end
    end
  endtask

  task automatic strobe(input string label, input logic [3:0] status, input longint step = 0);
    tick(0);
    start_strobe();
    finish_strobe(label, status, step);
  endtask

  // Stop the sample clock, or reset the sample domain, until the core flags a fault
  task automatic sample_fault(input logic [1:0] cause, input bit with_strobe, output logic prop_flag,
                              output logic wake_flag);
    if (cause == CAUSE_SAMPLE_STOP) begin
      repeat (33) tick(0);
    end else begin
      tick(0);
      total = 0;
      smp_count = 32'd0;
    end
    smp_fault = 1'b1;
    smp_fault_cause = cause;
    live_mask = 12'd0;
    staged_mask = 12'd0;
    if (with_strobe) begin
      start_strobe();
    end
    tick(0);
    smp_fault = 1'b0;
    prop_flag = expired;
    wake_flag = snapshot_expired;
    note($sformatf("sample fault with cause %0d at count 0x%08h: expired %b, snapshot_expired %b", cause, smp_count,
                   prop_flag, wake_flag));
    check_port(snapshot_valid === 1'b0, "snapshot still valid after the sample fault");
  endtask

  // Cases
  task automatic begin_case(input string name, input string description);
    case_name = name;
    case_checks = 0;
    case_failures = 0;
    unknown_reported = 1'b0;
    $display("expiry: case %s: %s", name, description);
    core_reset(4, 1'b0);
    repeat (4) tick(0);
  endtask

  task automatic end_case();
    string line;
    if (case_failures == 0) begin
      line = $sformatf("%s PASS (%0d checks)", case_name, case_checks);
    end else begin
      line = $sformatf("%s FAIL (%0d checks, %0d failed)", case_name, case_checks, case_failures);
    end
    $display("expiry: case %s", line);
    summary.push_back(line);
  endtask

  task automatic case_limit();
    begin_case("limit", "strobes 2^24 - 1 and 2^24 samples after the start, across the count's wrap");
    capture();
    search_publish(0);
    run_to(live_total + 20000, 1000);
    strobe("20,000 samples", RESEED_OK);
    run_to(live_total + RANGE_LIMIT - 1);
    strobe("2^24 - 1", RESEED_OK);
    check_flag(expired === 1'b0, $sformatf("expired %b at 2^24 - 1 samples", expired));
    check_flag(snapshot_expired === 1'b0, $sformatf("snapshot_expired %b at 2^24 - 1 samples", snapshot_expired));
    tick(1);
    strobe("2^24", RESEED_RANGE);
    check_flag(expired === 1'b1, $sformatf("expired %b at 2^24 samples", expired));
    check_flag(snapshot_expired === 1'b1, $sformatf("snapshot_expired %b at 2^24 samples", snapshot_expired));
    end_case();
  endtask

  task automatic case_wrapped();
    begin_case("wrapped", "strobes in the window 2^32 to 2^32 + 2^24 after the start");
    capture();
    search_publish(0);
    run_to(live_total + 20000, 1000);
    strobe("20,000 samples", RESEED_OK);
    run_to(live_total + (WRAP >> 1));
    strobe("2^31", RESEED_RANGE);
    run_to(live_total + WRAP + 1000);
    check_flag(expired === 1'b1 && snapshot_expired === 1'b1,
               $sformatf("expired %b, snapshot_expired %b past 2^32", expired, snapshot_expired));
    strobe("2^32 + 1,000", RESEED_RANGE);
    run_to(live_total + WRAP + RANGE_LIMIT - 1);
    strobe("2^32 + 2^24 - 1", RESEED_RANGE);
    tick(1);
    strobe("2^32 + 2^24", RESEED_RANGE);
    end_case();
  endtask

  task automatic case_mid_job();
    taken_t held [$];
    logic [31:0] held_epoch;
    int last_edge;
    begin_case("mid_job", "the count crosses 2^24 while a job issues its records");
    capture();
    search_publish(0);
    run_to(live_total + RANGE_LIMIT - 2);
    strobe("2^24 - 2, count held", RESEED_OK);
    held = job;
    held_epoch = epoch_expected;
    capture();
    search_publish(0);
    run_to(live_total + RANGE_LIMIT - 2);
    strobe("2^24 - 2, count moving", RESEED_OK, 1);
    check_port(job.size() == held.size(), $sformatf("%0d records with the count moving, %0d held", job.size(),
                                                    held.size()));
    foreach (job[index]) begin
      if (index < held.size()) begin
        check_port(job[index].beat0 == held[index].beat0 && job[index].beat1[63:32] == held[index].beat1[63:32],
                   $sformatf("record %0d is %s with the count moving, %s held", index,
                             describe(job[index].beat0, job[index].beat1), describe(held[index].beat0, held[index].beat1)));
      end
    end
    last_edge = job.size() > 0 ? int'(job[job.size() - 1].edge_index) : -1;
    note($sformatf("strobe at edge %0d, count at 2^24 from edge %0d, expired from edge %0d, last record at edge %0d",
                   strobe_edge, limit_edge, expired_rise, last_edge));
    check_port(limit_edge >= 0 && limit_edge < last_edge, "the count did not reach 2^24 before the last record");
    check_flag(expired_rise >= 0 && expired_rise <= last_edge, "expired not set before the last record");
    strobe("after the job", RESEED_RANGE);
    end_case();
  endtask

  task automatic case_fresh_peaks();
    logic flag_at_commit;
    begin_case("fresh_peaks", "fresh peaks published after an expiry give OK again");
    capture();
    search_publish(0);
    run_to(live_total + RANGE_LIMIT + 5000);
    strobe("2^24 + 5,000", RESEED_RANGE);
    check_flag(expired === 1'b1 && snapshot_expired === 1'b1,
               $sformatf("expired %b, snapshot_expired %b before the new capture", expired, snapshot_expired));
    capture();
    check_flag(snapshot_expired === 1'b0, "snapshot_expired not cleared by the capture");
    check_flag(expired === 1'b1, "expired cleared before the publish");
    strobe("old peaks before the publish", RESEED_RANGE);
    search(1, flag_at_commit);
    check_flag(flag_at_commit === 1'b0, "snapshot_expired high at the commit");
    publish_peaks();
    check_flag(expired === 1'b0, "expired not cleared by the publish");
    run_to(live_total + 30000, 1000);
    strobe("30,000 samples", RESEED_OK);
    run_to(live_total + RANGE_LIMIT - 1);
    strobe("2^24 - 1", RESEED_OK);
    end_case();
  endtask

  task automatic case_old_snapshot();
    logic flag_at_commit;
    begin_case("old_snapshot", "search of a snapshot 2^32 + 5,730,000 samples old");
    capture();
    run_to(snap_total + WRAP + 5730000);
    check_flag(snapshot_expired === 1'b1, "snapshot_expired low before the search");
    search(0, flag_at_commit);
    check_flag(flag_at_commit === 1'b1, "snapshot_expired low at the commit");
    publish_peaks();
    check_flag(expired === 1'b1, "expired low after publishing the expired snapshot's peaks");
    strobe("at once", RESEED_RANGE);
    run_to(live_total + WRAP + RANGE_LIMIT - 1);
    strobe("2^32 + 2^24 - 1", RESEED_RANGE);
    end_case();
  endtask

  task automatic case_sample_fault();
    logic prop_flag;
    logic wake_flag;
    begin_case("sample_fault", "a sample reset clears expired, and a strobe follows in the next cycle");
    capture();
    search_publish(0);
    run_to(live_total + RANGE_LIMIT + (1 << 20));
    strobe("2^24 + 2^20", RESEED_RANGE);
    check_flag(expired === 1'b1 && snapshot_expired === 1'b1,
               $sformatf("expired %b, snapshot_expired %b before the fault", expired, snapshot_expired));
    sample_fault(CAUSE_SAMPLE_RST, 1'b1, prop_flag, wake_flag);
    check_flag(prop_flag === 1'b0, "expired not cleared by the sample fault");
    check_flag(wake_flag === 1'b1, "snapshot_expired cleared by the sample fault");
    finish_strobe("first cycle after the fault", RESEED_NO_PEAK);
    run_to(total + 200, 10);
    capture();
    search_publish(1);
    run_to(live_total + (1 << 23));
    strobe("2^23", RESEED_OK);
    end_case();
  endtask

  task automatic case_core_reset();
    begin_case("core_reset", "a core reset clears both flags");
    capture();
    search_publish(0);
    run_to(live_total + RANGE_LIMIT + (1 << 20));
    strobe("2^24 + 2^20", RESEED_RANGE);
    check_flag(expired === 1'b1 && snapshot_expired === 1'b1,
               $sformatf("expired %b, snapshot_expired %b before the reset", expired, snapshot_expired));
    tick(0);
    assert_reset();
    #1;
    check_flag(expired === 1'b0 && snapshot_expired === 1'b0,
               $sformatf("expired %b, snapshot_expired %b in reset", expired, snapshot_expired));
    repeat (4) tick(0);
    rst_n = 1'b1;
    tick(0);
    check_flag(expired === 1'b0 && snapshot_expired === 1'b0,
               $sformatf("expired %b, snapshot_expired %b in the first cycle after reset", expired, snapshot_expired));
    check_port(snapshot_valid === 1'b0 && publish_pending === 1'b0 && busy === 1'b0,
               "snapshot, pending peaks or a job left after reset");
    repeat (4) tick(0);
    check_flag(expired === 1'b1, "expired low before the strobe without peaks");
    strobe("after reset", RESEED_NO_PEAK);
    capture();
    check_flag(snapshot_expired === 1'b0, "snapshot_expired high after the capture");
    search_publish(1);
    check_flag(expired === 1'b0, "expired high after the publish");
    run_to(live_total + 20000, 1000);
    strobe("20,000 samples", RESEED_OK);
    end_case();
  endtask

  task automatic case_strobe_after_reset();
    logic prop_flag;
    logic wake_flag;
    begin_case("strobe_after_reset", "strobes in the first cycle after a core reset and after a stopped sample clock");
    capture();
    search_publish(0);
    run_to(live_total + RANGE_LIMIT + 100);
    strobe("2^24 + 100", RESEED_RANGE);
    tick(0);
    core_reset(4, 1'b1);
    tick(0);
    check_flag(expired === 1'b0 && snapshot_expired === 1'b0,
               $sformatf("expired %b, snapshot_expired %b in the first cycle after reset", expired, snapshot_expired));
    finish_strobe("first cycle after the core reset", RESEED_NO_PEAK);
    capture();
    search_publish(1);
    run_to(live_total + 20000, 1000);
    strobe("20,000 samples", RESEED_OK);
    run_to(live_total + RANGE_LIMIT + 100);
    strobe("2^24 + 100", RESEED_RANGE);
    sample_fault(CAUSE_SAMPLE_STOP, 1'b1, prop_flag, wake_flag);
    check_flag(prop_flag === 1'b0, "expired not cleared by the stopped sample clock");
    finish_strobe("first cycle after the fault", RESEED_NO_PEAK);
    run_to(total + 200, 10);
    capture();
    search_publish(0);
    run_to(live_total + 20000, 1000);
    strobe("20,000 samples", RESEED_OK);
    end_case();
  endtask

  // Capture and publish a snapshot at the next count with these low bits
  task automatic fresh_start(input logic [31:0] start);
    longint target;
    target = ((total + 3) & ~(WRAP - 1)) | longint'(start);
    if (target < total + 3) begin
      target += WRAP;
    end
    run_to(target - 3, SKIP_STEP);
    capture();
    check(snap_total == target, "bench", $sformatf("snapshot at 0x%08h, 0x%08h expected", snap_total[31:0], start));
    search_publish(0);
    check_flag(snapshot_expired === 1'b0 && expired === 1'b0,
               $sformatf("snapshot_expired %b, expired %b after the publish", snapshot_expired, expired));
  endtask

  // Hold the count at 2^24 - 1 samples, then step it to 2^24 + past
  // The wake flag compares the count itself and sets at the next edge. Propagation compares its
  // registered copy, so its flag sets one edge later.
  task automatic cross_limit(input longint past);
    string label;
    label = $sformatf("start 0x%08h, 2^24 + %0d", live_total[31:0], past);
    run_to(live_total + RANGE_LIMIT - 1);
    strobe($sformatf("start 0x%08h, 2^24 - 1", live_total[31:0]), RESEED_OK);
    check_flag(snapshot_expired === 1'b0 && expired === 1'b0,
               $sformatf("start 0x%08h: snapshot_expired %b, expired %b at 2^24 - 1 samples", live_total[31:0],
                         snapshot_expired, expired));
    tick(past + 1);
    tick(0);
    check_flag(snapshot_expired === 1'b1, $sformatf("%s: snapshot_expired %b at the first edge", label,
                                                    snapshot_expired));
    check_flag(expired === 1'b0, $sformatf("%s: expired %b at the first edge, before the count is registered", label,
                                           expired));
    tick(0);
    check_flag(snapshot_expired === 1'b1 && expired === 1'b1,
               $sformatf("%s: snapshot_expired %b, expired %b at the second edge", label, snapshot_expired, expired));
    strobe(label, RESEED_RANGE);
  endtask

  task automatic case_threshold();
    logic [31:0] start_counts [6] = '{32'h0000_0000, 32'h0000_0005, 32'h0000_00C8, 32'h0001_FF37, 32'h7FFF_FFF0,
                                      32'hFFFF_FF80};
    longint past_limit [6] = '{0, 1, 2, 55, 127, 255};
    longint wake_high;
    longint prop_high;
    begin_case("threshold", "both flags exactly at 2^24 samples, and after a reset with the count below 256");

    // Restart the count with the core, as at power-up
    assert_reset();
    total = 0;
    repeat (4) tick(0);
    rst_n = 1'b1;
    wake_high = -1;
    prop_high = -1;
    repeat (300) begin
      tick(total < 255 ? 1 : 0);
      if (snapshot_expired !== 1'b0 && wake_high < 0) begin
        wake_high = smp_count;
      end
      if (expired !== 1'b0 && prop_high < 0) begin
        prop_high = smp_count;
      end
    end
    note($sformatf("count 0x%08h after the reset, snapshot start 0x%08h", smp_count, capture_start));
    check_port(capture_start === 32'd0 && snapshot_valid === 1'b0,
               $sformatf("snapshot valid %b, start 0x%08h after the reset", snapshot_valid, capture_start));
    check_flag(wake_high < 0, $sformatf("snapshot_expired set at count 0x%08h after the reset", wake_high));
    check_flag(prop_high < 0, $sformatf("expired set at count 0x%08h after the reset", prop_high));

    // Step onto the limit, and past it from below, each from a fresh snapshot
    foreach (start_counts[index]) begin
      foreach (past_limit[step]) begin
        fresh_start(start_counts[index]);
        cross_limit(past_limit[step]);
      end
    end
    end_case();
  endtask

  initial begin
    load_peaks();
    $display("expiry: start, count 0x%08h, steps of up to %0d samples a cycle", total[31:0], LARGE_STEP);
    case_limit();
    case_wrapped();
    case_mid_job();
    case_fresh_peaks();
    case_old_snapshot();
    case_sample_fault();
    case_core_reset();
    case_strobe_after_reset();
    case_threshold();

    $display("expiry: summary after %0d cycles", cycle);
    foreach (summary[index]) begin
      $display("expiry:   %s", summary[index]);
    end
    if (failures.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      foreach (failures[index]) begin
        $display("expiry: failed check %s", failures[index]);
      end
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
