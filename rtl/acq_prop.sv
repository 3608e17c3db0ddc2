// Propagation

module acq_prop
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // timekeeper and sample count
  input  logic        tk_epoch,
  input  logic [31:0] smp_count,
  input  logic        smp_fault,

  // peaks from the sequencer
  input  logic        stage_write,
  input  logic [3:0]  stage_slot,
  input  logic [21:0] stage_code,
  input  logic [23:0] stage_rate,
  input  logic [31:0] stage_freq,
  input  logic [15:0] stage_theta,
  input  logic [4:0]  stage_prn,
  input  logic        commit,
  input  logic [11:0] commit_valid,
  input  logic [31:0] commit_start,
  input  logic        publish,
  output logic        publish_pending,

  // reseed records
  output logic        record_valid,
  output logic [63:0] record_beat0,
  output logic [63:0] record_beat1,
  output logic        record_state,
  output logic [3:0]  record_slot,
  input  logic        record_take,
  output logic        busy
);

  localparam int SLOTS = 12;
  localparam logic [9:0] CODE_CHIPS = 10'd1023;

  typedef struct packed {
    logic [21:0] code;
    logic [23:0] rate;
    logic [31:0] freq;
    logic [15:0] theta;
    logic [4:0]  prn;
  } peak_t;

  typedef struct packed {
    logic [3:0]  status;
    logic [3:0]  slot;
    logic [4:0]  prn;
    logic [21:0] code;
    logic [15:0] carrier;
    logic [31:0] freq;
    logic [31:0] epoch;
  } record_t;

  // peak banks
  peak_t            staging [SLOTS];
  peak_t            live    [SLOTS];
  logic [SLOTS-1:0] staged_valid;
  logic [31:0]      staged_start;
  logic             publish_now;
  logic [SLOTS-1:0] live_valid;
  logic [31:0]      live_start;
  logic             live_clock;

  // strobe and job
  logic             epoch_port;
  logic             epoch_previous;
  logic [31:0]      count_sample;
  logic             strobe;
  logic [31:0]      epoch;
  logic [31:0]      delta;
  logic             out_of_range;
  logic [SLOTS-1:0] remaining;
  logic [SLOTS-1:0] candidates;
  logic [SLOTS-1:0] chosen;
  logic [3:0]       chosen_slot;
  peak_t            chosen_peak;
  logic [2:0]       occupancy;
  logic             issue;
  logic             pipe_clock;

  // pipeline
  logic             valid0;
  logic [3:0]       status0;
  logic [3:0]       slot0;
  peak_t            peak0;

  logic             valid1;
  logic [3:0]       status1;
  logic [3:0]       slot1;
  logic [4:0]       prn1;
  logic [21:0]      code1;
  logic [31:0]      freq1;
  logic [15:0]      theta1;
  logic [29:0]      rate_part0;
  logic [29:0]      rate_part1;
  logic [29:0]      rate_part2;
  logic [29:0]      rate_part3;
  logic [31:0]      freq_part0;
  logic [25:0]      freq_part1;
  logic [19:0]      freq_part2;
  logic [13:0]      freq_part3;

  logic             valid2;
  logic [3:0]       status2;
  logic [3:0]       slot2;
  logic [4:0]       prn2;
  logic [21:0]      code2;
  logic [31:0]      freq2;
  logic [35:0]      advance2;
  logic [15:0]      carrier2;
  logic [35:0]      advance;
  logic [15:0]      turns;

  logic             valid3;
  logic [3:0]       status3;
  logic [3:0]       slot3;
  logic [4:0]       prn3;
  logic [31:0]      freq3;
  logic [15:0]      carrier3;
  logic [11:0]      chips3;
  logic [11:0]      fraction3;
  logic [12:0]      fraction_sum;
  logic [23:0]      whole;

  logic [10:0]      folded;
  logic [9:0]       reduced;
  record_t          finished;

  // output buffer
  record_t          entry [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic             push;
  logic             store;
  logic             take_stored;
  record_t          head;

  // Stage the resolved peaks slot by slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_staging
    logic  staging_clock;
    peak_t peak;

    acq_clock_gate u_clock_gate (
      .clk(clk),
      .enable(stage_write && stage_slot == 4'(s)),
      .test_enable(scan_en),
      .gclk(staging_clock)
    );

    always_ff @(posedge staging_clock) begin
      peak <= '{code: stage_code, rate: stage_rate, freq: stage_freq, theta: stage_theta, prn: stage_prn};
    end

    assign staging[s] = peak;
  end

  // Hold a finished search's peaks until its SEARCH_DONE record starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      publish_pending <= 1'b0;
      staged_valid <= '0;
      staged_start <= 32'd0;
    end else begin
      if (commit) begin
        publish_pending <= 1'b1;
        staged_valid <= commit_valid;
        staged_start <= commit_start;
      end else if (publish) begin
        publish_pending <= 1'b0;
      end
      if (smp_fault) begin
        staged_valid <= '0;
      end
    end
  end

  // Publish all peaks at once
  assign publish_now = publish && publish_pending;

  acq_clock_gate u_live_gate (
    .clk(clk),
    .enable(publish_now),
    .test_enable(scan_en),
    .gclk(live_clock)
  );

  always_ff @(posedge live_clock) begin
    live <= staging;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_valid <= '0;
      live_start <= 32'd0;
    end else if (smp_fault) begin
      live_valid <= '0;
    end else if (publish_now) begin
      live_valid <= staged_valid;
      live_start <= staged_start;
    end
  end

  // Register the strobe and the sample count at the edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_port <= 1'b0;
      epoch_previous <= 1'b0;
      count_sample <= 32'd0;
    end else begin
      epoch_port <= tk_epoch;
      epoch_previous <= epoch_port;
      count_sample <= smp_count;
    end
  end

  assign strobe = epoch_port && !epoch_previous;
  assign out_of_range = delta[31:24] != 8'd0;

  // Pick the lowest slot still to send
  assign candidates = strobe ? live_valid : remaining;
  assign chosen = candidates & (~candidates + 1'b1);

  always_comb begin
    chosen_slot = 4'd0;
    chosen_peak = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (chosen[s]) begin
        chosen_slot = 4'(s);
        chosen_peak = live[s];
      end
    end
  end

  assign occupancy = {2'd0, valid0} + {2'd0, valid1} + {2'd0, valid2} + {2'd0, valid3} + {1'b0, count};
  assign issue = strobe || (remaining != '0 && !out_of_range && occupancy < 3'd2);
  assign busy = strobe || remaining != '0 || valid0 || valid1 || valid2 || valid3 || count != 2'd0;

  // Start a job on each strobe, which drops the records of the last one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= 32'd0;
      delta <= 32'd0;
      remaining <= '0;
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      if (strobe) begin
        epoch <= count_sample;
        delta <= count_sample - live_start;
        remaining <= live_valid & ~chosen;
      end else if (out_of_range) begin
        remaining <= '0;
      end else if (issue) begin
        remaining <= remaining & ~chosen;
      end
      valid0 <= issue;
      valid1 <= valid0 && !strobe;
      valid2 <= valid1 && !strobe;
      valid3 <= valid2 && !strobe;
    end
  end

  // Stop the pipeline clock between jobs
  acq_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gclk(pipe_clock)
  );

  // Issue a slot, or the single record of a job without peaks
  always_ff @(posedge pipe_clock) begin
    if (strobe && live_valid == '0) begin
      status0 <= RSD_NO_PEAK;
    end else begin
      status0 <= RSD_OK;
    end
    slot0 <= chosen_slot;
    peak0 <= chosen_peak;
  end

  // Multiply by parts of the elapsed count
  always_ff @(posedge pipe_clock) begin
    if (status0 == RSD_OK && out_of_range) begin
      status1 <= RSD_RANGE;
    end else begin
      status1 <= status0;
    end
    slot1 <= slot0;
    prn1 <= peak0.prn;
    code1 <= peak0.code;
    freq1 <= peak0.freq;
    theta1 <= peak0.theta;
    rate_part0 <= delta[5:0] * peak0.rate;
    rate_part1 <= delta[11:6] * peak0.rate;
    rate_part2 <= delta[17:12] * peak0.rate;
    rate_part3 <= delta[23:18] * peak0.rate;
    freq_part0 <= 32'(delta[5:0] * peak0.freq);
    freq_part1 <= 26'(delta[11:6] * peak0.freq[25:0]);
    freq_part2 <= 20'(delta[17:12] * peak0.freq[19:0]);
    freq_part3 <= 14'(delta[23:18] * peak0.freq[13:0]);
  end

  // Add the parts
  assign advance = 36'(({18'd0, rate_part0} + {12'd0, rate_part1, 6'd0} + {6'd0, rate_part2, 12'd0} + {rate_part3, 18'd0}) >> 12);
  assign turns = 16'((freq_part0 + {freq_part1, 6'd0} + {freq_part2, 12'd0} + {freq_part3, 18'd0}) >> 16);

  always_ff @(posedge pipe_clock) begin
    status2 <= status1;
    slot2 <= slot1;
    prn2 <= prn1;
    code2 <= code1;
    freq2 <= freq1;
    advance2 <= advance;
    carrier2 <= theta1 + turns;
  end

  // Fold the whole chips by 10-bit digits, because 1,024 is 1 modulo 1,023
  assign fraction_sum = {1'b0, code2[11:0]} + {1'b0, advance2[11:0]};
  assign whole = advance2[35:12];

  always_ff @(posedge pipe_clock) begin
    status3 <= status2;
    slot3 <= slot2;
    prn3 <= prn2;
    freq3 <= freq2;
    carrier3 <= carrier2;
    fraction3 <= fraction_sum[11:0];
    chips3 <= {2'd0, code2[21:12]} + {2'd0, whole[9:0]} + {2'd0, whole[19:10]} + {8'd0, whole[23:20]} + {11'd0, fraction_sum[12]};
  end

  // Finish the reduction and form the record
  assign folded = {9'd0, chips3[11:10]} + {1'b0, chips3[9:0]};
  assign reduced = folded >= {1'b0, CODE_CHIPS} ? 10'(folded - {1'b0, CODE_CHIPS}) : folded[9:0];

  always_comb begin
    finished = '0;
    finished.status = status3;
    finished.epoch = epoch;
    if (status3 == RSD_OK) begin
      finished.slot = slot3;
      finished.prn = prn3;
      finished.code = {reduced, fraction3};
      finished.carrier = carrier3;
      finished.freq = freq3;
    end else begin
      finished.slot = 4'd15;
    end
  end

  // Hold finished records for the output stage, passing one straight through when none waits
  assign push = valid3 && !strobe;
  assign store = push && !(count == 2'd0 && record_take);
  assign take_stored = record_take && count != 2'd0;

  always_ff @(posedge pipe_clock) begin
    if (store) begin
      entry[write_pointer] <= finished;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else if (strobe) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (store) begin
        write_pointer <= !write_pointer;
      end
      if (take_stored) begin
        read_pointer <= !read_pointer;
      end
      count <= count + {1'b0, store} - {1'b0, take_stored};
    end
  end

  assign record_valid = (count != 2'd0 || push) && !strobe;
  assign head = count != 2'd0 ? entry[read_pointer] : finished;
  assign record_beat0 = {REC_RESEED, head.slot, head.status, head.prn, 3'd0, head.code, 6'd0, head.carrier};
  assign record_beat1 = {head.freq, head.epoch};
  assign record_state = head.status == RSD_OK;
  assign record_slot = head.slot;

endmodule
