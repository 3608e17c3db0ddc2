// Sequencer

module acq_seq
  import acq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // timekeeper wake
  input  logic               tk_wake_req,
  output logic               tk_wake_ack,

  // decoder commands
  input  logic               search_start,
  input  logic [7:0]         search_count,
  input  logic               dump_start,
  input  logic               abort,
  output logic               search_busy,
  output logic               snapshot_valid,
  output logic               capture_busy,
  output logic               dump_busy,
  output logic               results_valid,

  // capture unit
  output logic               cap_start,
  output logic               cap_abort,
  input  logic               cap_ready,
  input  logic               cap_done,
  input  logic [31:0]        cap_start_count,
  input  logic               cap_error,
  input  logic               smp_fault,
  input  logic [1:0]         smp_fault_cause,

  // replay unit
  output logic               replay_start,
  output logic [4:0]         replay_passes,
  output logic               replay_abort,

  // lane load bus
  output logic               ld_valid,
  output logic [3:0]         ld_lane,
  output lane_hyp_t          ld_hyp,
  input  logic [LANES-1:0]   shadow_free,

  // lane result bus
  input  logic [LANES-1:0]   res_valid,
  input  lane_result_t       res [LANES],
  output logic [LANES-1:0]   res_ack,
  output logic               lane_flush,

  // hypothesis table read port
  output logic               hyp_csb1,
  output logic [7:0]         hyp_addr1,
  input  logic [31:0]        hyp_dout1,

  // state table read port
  output logic               state_csb1,
  output logic [7:0]         state_addr1,
  input  logic [31:0]        state_dout1,

  // results bank
  output logic               res_csb0,
  output logic               res_web0,
  output logic [8:0]         res_addr0,
  output logic [31:0]        res_din0,
  output logic               res_csb1,
  output logic [8:0]         res_addr1,
  input  logic [31:0]        res_dout1,

  // peaks for propagation
  output logic               stage_write,
  output logic [3:0]         stage_slot,
  output logic [21:0]        stage_code,
  output logic [23:0]        stage_rate,
  output logic [31:0]        stage_freq,
  output logic [15:0]        stage_theta,
  output logic [4:0]         stage_prn,
  output logic               commit,
  output logic [11:0]        commit_valid,
  output logic [31:0]        commit_start,
  input  logic               publish_pending,

  // status events
  output logic               capture_done_event,
  output logic [31:0]        capture_start,
  output logic               capture_error_event,
  output logic [1:0]         capture_error_cause,
  output logic               search_done_event,
  output logic [7:0]         search_done_count,
  output logic               search_aborted_event,
  output logic [1:0]         search_aborted_cause,

  // diagnostic records
  output logic               diag_valid,
  output logic [63:0]        diag_beat0,
  output logic [63:0]        diag_beat1,
  input  logic               diag_take
);

  localparam int SLOTS = 12;

  typedef enum logic [2:0] {
    S_IDLE,
    S_WAIT_DUMP,
    S_LOAD,
    S_RUN,
    S_RESOLVE,
    S_COMMIT
  } search_state_t;

  typedef enum logic [1:0] {
    F_IDLE,
    F_LOOKUP,
    F_LOAD
  } fetch_state_t;

  typedef enum logic [1:0] {
    C_SCAN,
    C_WRITE0,
    C_WRITE1
  } collect_state_t;


  // Phase selector taps of PRN 1 to 32, stage s in bit s - 1
  function automatic logic [9:0] prn_taps(input logic [4:0] prn_index);
    logic [3:0] a;
    logic [3:0] b;
    case (prn_index)
      5'd0:    begin a = 4'd2; b = 4'd6;  end
      5'd1:    begin a = 4'd3; b = 4'd7;  end
      5'd2:    begin a = 4'd4; b = 4'd8;  end
      5'd3:    begin a = 4'd5; b = 4'd9;  end
      5'd4:    begin a = 4'd1; b = 4'd9;  end
      5'd5:    begin a = 4'd2; b = 4'd10; end
      5'd6:    begin a = 4'd1; b = 4'd8;  end
      5'd7:    begin a = 4'd2; b = 4'd9;  end
      5'd8:    begin a = 4'd3; b = 4'd10; end
      5'd9:    begin a = 4'd2; b = 4'd3;  end
      5'd10:   begin a = 4'd3; b = 4'd4;  end
      5'd11:   begin a = 4'd5; b = 4'd6;  end
      5'd12:   begin a = 4'd6; b = 4'd7;  end
      5'd13:   begin a = 4'd7; b = 4'd8;  end
      5'd14:   begin a = 4'd8; b = 4'd9;  end
      5'd15:   begin a = 4'd9; b = 4'd10; end
      5'd16:   begin a = 4'd1; b = 4'd4;  end
      5'd17:   begin a = 4'd2; b = 4'd5;  end
      5'd18:   begin a = 4'd3; b = 4'd6;  end
      5'd19:   begin a = 4'd4; b = 4'd7;  end
      5'd20:   begin a = 4'd5; b = 4'd8;  end
      5'd21:   begin a = 4'd6; b = 4'd9;  end
      5'd22:   begin a = 4'd1; b = 4'd3;  end
      5'd23:   begin a = 4'd4; b = 4'd6;  end
      5'd24:   begin a = 4'd5; b = 4'd7;  end
      5'd25:   begin a = 4'd6; b = 4'd8;  end
      5'd26:   begin a = 4'd7; b = 4'd9;  end
      5'd27:   begin a = 4'd8; b = 4'd10; end
      5'd28:   begin a = 4'd1; b = 4'd6;  end
      5'd29:   begin a = 4'd2; b = 4'd7;  end
      5'd30:   begin a = 4'd3; b = 4'd8;  end
      default: begin a = 4'd4; b = 4'd9;  end
    endcase
    return (10'd1 << (a - 4'd1)) | (10'd1 << (b - 4'd1));
  endfunction


  // search control
  search_state_t  state;
  logic [7:0]     count;
  logic [4:0]     passes;
  logic           half;
  logic           next_half;
  logic           stop;
  logic [1:0]     stop_cause;

  // table reads
  logic [31:0]    hyp_read;
  logic [31:0]    state_read;
  logic [3:0]     hyp_slot;
  logic [4:0]     hyp_prn;
  logic [21:0]    hyp_phase;
  logic [31:0]    word1;
  logic [28:0]    config0;
  logic           slot_configured;
  logic [31:0]    freq;
  logic [23:0]    rate;
  logic [4:0]     prn_config;

  // hypothesis lookup
  logic           lookup_start;
  logic           lookup_busy;
  logic [2:0]     lookup_step;
  logic [6:0]     lookup_index;

  // fetch and load
  fetch_state_t   fetch_state;
  logic [7:0]     fetch_index;
  logic           fetch_more;
  logic [3:0]     fetch_lane;
  logic           jump_start;
  logic           jump_busy;
  logic [9:0]     jump_g1;
  logic [9:0]     jump_g2;

  // collection
  collect_state_t collect_state;
  logic [3:0]     collect_lane;
  logic [7:0]     collected;
  lane_result_t   result;
  logic           result_in_table;
  logic           best_valid;
  logic [6:0]     best_index;
  logic [31:0]    best_energy;
  logic           better;
  logic           lane_free;
  logic           lane_valid;
  lane_result_t   lane_result;

  // peaks
  logic [SLOTS-1:0] peak_valid;
  logic [6:0]       peak_index  [SLOTS];
  logic [31:0]      peak_energy [SLOTS];
  logic [15:0]      peak_theta  [SLOTS];
  logic [SLOTS-1:0] peak_update;
  logic             slot_valid;
  logic [6:0]       slot_index;
  logic [31:0]      slot_energy;

  // phase of new peaks
  logic             cordic_start;
  logic             cordic_busy;
  logic             cordic_done;
  logic [15:0]      cordic_theta;
  logic [3:0]       cordic_slot;

  // resolution
  logic [4:0]       resolve_step;
  logic [3:0]       resolve_slot;
  logic             resolve_read;
  logic             resolve_valid;
  logic [6:0]       resolve_index;
  logic [1:0]       read_tag_valid;
  logic [3:0]       read_tag_slot [2];
  logic [1:0]       read_tag_word;
  logic [1:0]       read_tag_peak;
  logic             resolve_word0;
  logic             resolve_word1;

  // Wake handshake and snapshot
  acq_wake u_wake (
    .clk(clk),
    .rst_n(rst_n),
    .tk_wake_req(tk_wake_req),
    .tk_wake_ack(tk_wake_ack),
    .search_busy(search_busy),
    .search_start(search_start),
    .cap_start(cap_start),
    .cap_abort(cap_abort),
    .cap_ready(cap_ready),
    .cap_done(cap_done),
    .cap_start_count(cap_start_count),
    .cap_error(cap_error),
    .smp_fault(smp_fault),
    .smp_fault_cause(smp_fault_cause),
    .snapshot_valid(snapshot_valid),
    .snapshot_start(capture_start),
    .capture_busy(capture_busy),
    .capture_done_event(capture_done_event),
    .capture_error_event(capture_error_event),
    .capture_error_cause(capture_error_cause)
  );

  // Results dump
  logic dump_half;

  acq_dump u_dump (
    .clk(clk),
    .rst_n(rst_n),
    .start(dump_start),
    .abort(abort),
    .half(!next_half),
    .count(search_done_count),
    .busy(dump_busy),
    .busy_half(dump_half),
    .res_csb1(res_csb1),
    .res_addr1(res_addr1),
    .res_dout1(res_dout1),
    .record_valid(diag_valid),
    .record_beat0(diag_beat0),
    .record_beat1(diag_beat1),
    .record_take(diag_take)
  );

  assign search_busy = state != S_IDLE;
  assign stop = search_busy && (abort || smp_fault);
  assign stop_cause = smp_fault ? smp_fault_cause : CAUSE_ABORT;

  // Run the search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      count <= 8'd0;
      half <= 1'b0;
      next_half <= 1'b0;
      results_valid <= 1'b0;
      search_done_count <= 8'd0;
      replay_start <= 1'b0;
      replay_abort <= 1'b0;
      lane_flush <= 1'b0;
      commit <= 1'b0;
      search_done_event <= 1'b0;
      search_aborted_event <= 1'b0;
      search_aborted_cause <= 2'd0;
    end else begin
      replay_start <= 1'b0;
      replay_abort <= 1'b0;
      lane_flush <= 1'b0;
      commit <= 1'b0;
      search_done_event <= 1'b0;
      search_aborted_event <= 1'b0;

      case (state)
        S_IDLE: begin
          if (search_start) begin
            count <= search_count;
            half <= next_half;
            if (smp_fault) begin
              search_aborted_event <= 1'b1;
              search_aborted_cause <= smp_fault_cause;
            end else if (dump_busy && dump_half == next_half) begin
              state <= S_WAIT_DUMP;
            end else begin
              state <= S_LOAD;
            end
          end
        end

        S_WAIT_DUMP: begin
          if (!dump_busy) begin
            state <= S_LOAD;
          end
        end

        S_LOAD: begin
          if (fetch_index == 8'(LANES) && fetch_state == F_IDLE) begin
            replay_start <= 1'b1;
            state <= S_RUN;
          end
        end

        S_RUN: begin
          if (collected == count && !cordic_busy && !publish_pending) begin
            state <= S_RESOLVE;
          end
        end

        S_RESOLVE: begin
          if (resolve_step == 5'(2 * SLOTS + 2)) begin
            state <= S_COMMIT;
          end
        end

        S_COMMIT: begin
          if (!stop) begin
            commit <= 1'b1;
            search_done_event <= 1'b1;
            search_done_count <= count;
            results_valid <= 1'b1;
            next_half <= !half;
          end
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      if (stop) begin
        replay_abort <= 1'b1;
        lane_flush <= 1'b1;
        search_aborted_event <= 1'b1;
        search_aborted_cause <= stop_cause;
        state <= S_IDLE;
      end
    end
  end

  assign replay_passes = passes;

  // Count the passes well ahead of the replay start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passes <= 5'd0;
    end else begin
      passes <= 5'((count + 8'(LANES - 1)) / 8'(LANES));
    end
  end
  assign commit_valid = peak_valid;
  assign commit_start = capture_start;

  // Register the table read data at once
  always_ff @(posedge clk) begin
    hyp_read <= hyp_dout1;
    state_read <= state_dout1;
  end

  // Address the tables for the lookup, or for the resolution of a peak
  always_comb begin
    if (state == S_RESOLVE) begin
      hyp_csb1 = !(resolve_read && resolve_valid);
      hyp_addr1 = {resolve_index, resolve_step[0]};
      state_csb1 = hyp_csb1;
      state_addr1 = 8'd64 + {3'd0, resolve_slot, resolve_step[0]};
    end else begin
      hyp_csb1 = !(lookup_busy && lookup_step < 3'd2);
      hyp_addr1 = {lookup_index, lookup_step[0]};
      state_csb1 = !(lookup_busy && (lookup_step == 3'd2 || lookup_step == 3'd3));
      if (lookup_step == 3'd2) begin
        state_addr1 = 8'd64 + {3'd0, hyp_read[31:28], 1'b0};
      end else begin
        state_addr1 = 8'd64 + {3'd0, hyp_slot, 1'b1};
      end
    end
  end

  // Split the words of a hypothesis and its slot configuration
  assign slot_configured = hyp_slot < 4'(SLOTS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hyp_slot <= 4'd0;
      hyp_prn <= 5'd0;
      hyp_phase <= 22'd0;
      word1 <= 32'd0;
      config0 <= 29'd0;
      freq <= 32'd0;
      rate <= 24'd0;
      prn_config <= 5'd0;
    end else begin
      if ((lookup_busy && lookup_step == 3'd2) || resolve_word0) begin
        hyp_slot <= hyp_read[31:28];
        hyp_prn <= hyp_read[27:23];
        hyp_phase <= hyp_read[21:0];
      end
      if (lookup_busy && lookup_step == 3'd3) begin
        word1 <= hyp_read;
      end
      if ((lookup_busy && lookup_step == 3'd4) || resolve_word0) begin
        config0 <= state_read[28:0];
      end
      if (lookup_busy && lookup_step == 3'd5) begin
        rate <= slot_configured ? config0[23:0] : 24'd0;
        prn_config <= config0[28:24];
        freq <= (slot_configured ? state_read : 32'd0) + word1;
      end
      if (resolve_word1) begin
        rate <= config0[23:0];
        prn_config <= config0[28:24];
        freq <= state_read + hyp_read;
      end
    end
  end

  // Look up a hypothesis and its slot configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_busy <= 1'b0;
      lookup_step <= 3'd0;
      lookup_index <= 7'd0;
    end else if (lookup_start) begin
      lookup_busy <= 1'b1;
      lookup_step <= 3'd0;
      lookup_index <= fetch_index[6:0];
    end else if (lookup_busy) begin
      lookup_step <= lookup_step + 3'd1;
      lookup_busy <= lookup_step != 3'd5;
    end
  end

  // Step the code generators to the hypothesis's code phase
  assign jump_start = lookup_busy && lookup_step == 3'd2;

  acq_gold_jump u_jump (
    .clk(clk),
    .rst_n(rst_n),
    .start(jump_start),
    .steps(hyp_read[21:12]),
    .busy(jump_busy),
    .g1(jump_g1),
    .g2(jump_g2)
  );

  // Select the lane of the fetch and of the collection
  always_comb begin
    lane_free = 1'b0;
    lane_valid = 1'b0;
    lane_result = '0;
    for (int j = 0; j < LANES; j++) begin
      if (fetch_lane == 4'(j)) begin
        lane_free = shadow_free[j];
      end
      if (collect_lane == 4'(j)) begin
        lane_valid = res_valid[j];
        lane_result = res[j];
      end
    end
  end

  // Fetch each lane's next hypothesis and load its shadow
  assign fetch_more = fetch_index < count || fetch_lane != 4'd0;
  assign lookup_start = (state == S_LOAD || state == S_RUN) && fetch_state == F_IDLE && fetch_index < count && !stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= F_IDLE;
      fetch_index <= 8'd0;
      fetch_lane <= 4'd0;
      ld_valid <= 1'b0;
      ld_lane <= 4'd0;
      ld_hyp <= '0;
    end else begin
      ld_valid <= 1'b0;
      case (fetch_state)
        F_IDLE: begin
          if (state == S_LOAD || state == S_RUN) begin
            if (lookup_start) begin
              fetch_state <= F_LOOKUP;
            end else if (fetch_more) begin
              fetch_state <= F_LOAD;
            end
          end
        end

        F_LOOKUP: begin
          if (!lookup_busy && !jump_busy && !jump_start) begin
            fetch_state <= F_LOAD;
          end
        end

        F_LOAD: begin
          if (lane_free) begin
            ld_valid <= 1'b1;
            ld_lane <= fetch_lane;
            ld_hyp.active <= fetch_index < count;
            ld_hyp.index <= fetch_index[6:0];
            ld_hyp.slot <= hyp_slot;
            ld_hyp.freq <= freq;
            ld_hyp.rate <= rate;
            ld_hyp.chip_frac <= hyp_phase[11:0];
            ld_hyp.g1 <= jump_g1;
            ld_hyp.g2 <= jump_g2;
            ld_hyp.g2_taps <= prn_taps(hyp_prn);
            fetch_index <= fetch_index + 8'd1;
            fetch_lane <= fetch_lane == 4'(LANES - 1) ? 4'd0 : fetch_lane + 4'd1;
            fetch_state <= F_IDLE;
          end
        end

        default: begin
          fetch_state <= F_IDLE;
        end
      endcase

      if (stop || state == S_IDLE) begin
        fetch_state <= F_IDLE;
        fetch_index <= 8'd0;
        fetch_lane <= 4'd0;
      end
    end
  end

  // Select the peak of the collected result and of the resolved slot
  always_comb begin
    slot_valid = 1'b0;
    slot_index = 7'd0;
    slot_energy = 32'd0;
    resolve_valid = 1'b0;
    resolve_index = 7'd0;
    stage_theta = 16'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (result.slot == 4'(s)) begin
        slot_valid = peak_valid[s];
        slot_index = peak_index[s];
        slot_energy = peak_energy[s];
      end
      if (resolve_slot == 4'(s)) begin
        resolve_valid = peak_valid[s];
        resolve_index = peak_index[s];
      end
      if (stage_slot == 4'(s)) begin
        stage_theta = peak_theta[s];
      end
    end
  end

  // Collect lane results into the results bank
  assign result_in_table = result.slot < 4'(SLOTS);
  assign better = !best_valid || result.energy > best_energy || (result.energy == best_energy && result.index < best_index);

  assign res_csb0 = collect_state == C_SCAN;
  assign res_web0 = 1'b0;
  assign res_addr0 = {half, result.index, collect_state == C_WRITE1};
  assign res_din0 = collect_state == C_WRITE1 ? {result.last_i, result.last_q} : result.energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_state <= C_SCAN;
      collect_lane <= 4'd0;
      collected <= 8'd0;
      res_ack <= '0;
      result <= '0;
      best_valid <= 1'b0;
      best_index <= 7'd0;
      best_energy <= 32'd0;
    end else begin
      res_ack <= '0;
      case (collect_state)
        C_SCAN: begin
          if (state == S_RUN && lane_valid) begin
            result <= lane_result;
            for (int j = 0; j < LANES; j++) begin
              res_ack[j] <= collect_lane == 4'(j);
            end
            collect_state <= C_WRITE0;
          end else begin
            collect_lane <= collect_lane == 4'(LANES - 1) ? 4'd0 : collect_lane + 4'd1;
          end
        end

        C_WRITE0: begin
          best_valid <= result_in_table && slot_valid;
          best_index <= slot_index;
          best_energy <= slot_energy;
          collect_state <= C_WRITE1;
        end

        C_WRITE1: begin
          if (!(result_in_table && better && cordic_busy)) begin
            collected <= collected + 8'd1;
            collect_lane <= collect_lane == 4'(LANES - 1) ? 4'd0 : collect_lane + 4'd1;
            collect_state <= C_SCAN;
          end
        end

        default: begin
          collect_state <= C_SCAN;
        end
      endcase

      if (stop || state == S_IDLE) begin
        collect_state <= C_SCAN;
        collect_lane <= 4'd0;
        collected <= 8'd0;
      end
    end
  end

  // Form the phase of each new peak while the search goes on
  assign cordic_start = collect_state == C_WRITE1 && result_in_table && better && !cordic_busy;

  acq_cordic u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(cordic_start),
    .in_i(result.last_i),
    .in_q(result.last_q),
    .busy(cordic_busy),
    .done(cordic_done),
    .theta(cordic_theta)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_slot <= 4'd0;
    end else if (cordic_start) begin
      cordic_slot <= result.slot;
    end
  end

  // Keep each slot's peak
  for (genvar s = 0; s < SLOTS; s++) begin : g_peak
    logic        peak_clock;
    logic        theta_clock;
    logic [6:0]  index;
    logic [31:0] energy;
    logic [15:0] theta;

    assign peak_update[s] = cordic_start && result.slot == 4'(s);

    acq_clock_gate u_peak_gate (
      .clk(clk),
      .enable(peak_update[s]),
      .test_enable(scan_en),
      .gclk(peak_clock)
    );

    always_ff @(posedge peak_clock) begin
      index <= result.index;
      energy <= result.energy;
    end

    acq_clock_gate u_theta_gate (
      .clk(clk),
      .enable(cordic_done && cordic_slot == 4'(s)),
      .test_enable(scan_en),
      .gclk(theta_clock)
    );

    always_ff @(posedge theta_clock) begin
      theta <= cordic_theta;
    end

    assign peak_index[s] = index;
    assign peak_energy[s] = energy;
    assign peak_theta[s] = theta;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        peak_valid[s] <= 1'b0;
      end else if (state == S_IDLE && search_start) begin
        peak_valid[s] <= 1'b0;
      end else if (peak_update[s]) begin
        peak_valid[s] <= 1'b1;
      end
    end
  end

  // Read each peak's hypothesis and slot configuration for propagation
  // Every slot takes two read cycles, valid or not, so that the end of a search
  // takes the same time whatever the number of peaks.
  assign resolve_slot = resolve_step[4:1];
  assign resolve_read = state == S_RESOLVE && resolve_step < 5'(2 * SLOTS);
  assign resolve_word0 = read_tag_valid[1] && !read_tag_word[1];
  assign resolve_word1 = read_tag_valid[1] && read_tag_word[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolve_step <= 5'd0;
      read_tag_valid <= 2'd0;
      read_tag_slot[0] <= 4'd0;
      read_tag_slot[1] <= 4'd0;
      read_tag_word <= 2'd0;
      read_tag_peak <= 2'd0;
      stage_write <= 1'b0;
      stage_slot <= 4'd0;
    end else begin
      if (state == S_RESOLVE && !stop) begin
        resolve_step <= resolve_step + 5'd1;
      end else begin
        resolve_step <= 5'd0;
      end

      read_tag_valid <= {read_tag_valid[0], resolve_read && !stop};
      read_tag_slot[0] <= resolve_slot;
      read_tag_slot[1] <= read_tag_slot[0];
      read_tag_word <= {read_tag_word[0], resolve_step[0]};
      read_tag_peak <= {read_tag_peak[0], resolve_valid};

      stage_write <= resolve_word1 && read_tag_peak[1];
      if (resolve_word1) begin
        stage_slot <= read_tag_slot[1];
      end
    end
  end

  assign stage_code = hyp_phase;
  assign stage_rate = rate;
  assign stage_freq = freq;
  assign stage_prn = prn_config;

endmodule
