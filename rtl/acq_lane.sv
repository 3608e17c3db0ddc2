// Correlator lane

module acq_lane
  import acq_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bc_valid,
  input  word_code_t   bc_code,
  input  logic [31:0]  bc_word,
  input  logic         ld_valid,
  input  logic [3:0]   ld_lane,
  input  lane_hyp_t    ld_hyp,
  output logic         shadow_free,
  output logic         res_valid,
  output lane_result_t res,
  input  logic         res_ack,
  input  logic         flush
);

  logic         entry_valid;
  word_code_t   entry_code;
  logic [31:0]  entry_word;
  logic         load;
  logic         pass_end;
  logic         shadow_write;
  lane_hyp_t    shadow;
  logic         shadow_ready;
  logic         take;
  logic [31:0]  work_freq;
  logic [23:0]  work_rate;
  logic [9:0]   work_taps;
  logic [6:0]   work_index;
  logic [3:0]   work_slot;
  logic         work_active;
  logic [6:0]   finish_index;
  logic [3:0]   finish_slot;
  logic         finish_pending;
  logic         stage1_valid;
  word_code_t   stage1_code;
  logic [31:0]  stage1_word;
  logic         stage2_valid;
  word_code_t   stage2_code;
  logic [31:0]  stage2_word;
  logic [7:0][2:0] phase_index;
  logic [7:0]   chips;
  logic         stage3_valid;
  logic         stage3_first;
  logic         stage3_split;
  logic         stage3_end;
  logic         stage3_last;
  logic signed [5:0] half_i_low;
  logic signed [5:0] half_i_high;
  logic signed [5:0] half_q_low;
  logic signed [5:0] half_q_high;
  logic         dump_valid;
  logic         dump_first;
  logic         dump_last;
  logic signed [16:0] dump_i;
  logic signed [16:0] dump_q;
  logic         square_busy;
  logic         square_done;
  logic [29:0]  energy_top;
  logic         saturated;
  logic [6:0]   result_index;
  logic [3:0]   result_slot;
  logic [29:0]  result_energy;
  logic         result_saturated;
  logic [15:0]  result_i;
  logic [15:0]  result_q;
  logic         result_load;
  logic         datapath_enable;
  logic         entry_clk;
  logic         shadow_clk;
  logic         work_clk;
  logic         datapath_clk;
  logic         result_clk;

  // Double a halved millisecond sum and saturate it to 16 bits
  function automatic logic [15:0] saturate16(input logic signed [16:0] half);
    if (half > 17'sd16383) begin
      return 16'h7fff;
    end else if (half < -17'sd16384) begin
      return 16'h8000;
    end else begin
      return {half[14:0], 1'b0};
    end
  endfunction

  // Entry register, whose word is taken only while the lane has or awaits a hypothesis
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_code <= WORD_NONE;
    end else begin
      entry_valid <= bc_valid;
      entry_code <= bc_code;
    end
  end

  acq_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (work_active || shadow_ready || shadow_write),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_word <= '0;
    end else begin
      entry_word <= bc_word;
    end
  end

  assign load = entry_valid && (entry_code == WORD_FIRST);
  assign pass_end = entry_valid && (entry_code == WORD_LAST);

  // Shadow hypothesis
  assign shadow_write = ld_valid && (ld_lane == 4'(INDEX));

  acq_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_write),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= '0;
    end else begin
      shadow <= ld_hyp;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_free <= 1'b1;
    end else if (flush) begin
      shadow_free <= 1'b1;
    end else if (shadow_write) begin
      shadow_free <= 1'b0;
    end else if (load) begin
      shadow_free <= 1'b1;
    end
  end

  assign shadow_ready = !shadow_free && shadow.active;
  assign take = load && shadow_ready;

  // Working hypothesis
  acq_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_freq <= '0;
      work_rate <= '0;
      work_taps <= '0;
      work_index <= '0;
      work_slot <= '0;
    end else begin
      work_freq <= shadow.freq;
      work_rate <= shadow.rate;
      work_taps <= shadow.g2_taps;
      work_index <= shadow.index;
      work_slot <= shadow.slot;
    end
  end

  // Keep the pass's name for its result, which is formed during the next pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_active <= 1'b0;
      finish_index <= '0;
      finish_slot <= '0;
    end else begin
      if (flush) begin
        work_active <= 1'b0;
      end else if (load) begin
        work_active <= shadow_ready;
      end else if (pass_end) begin
        work_active <= 1'b0;
      end
      if (pass_end) begin
        finish_index <= work_index;
        finish_slot <= work_slot;
      end
    end
  end

  // Stage valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else if (flush) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= entry_valid && (load ? shadow_ready : work_active);
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // Gate the datapath while the lane has nothing to do
  assign datapath_enable = work_active || take || stage1_valid || stage2_valid || stage3_valid
                        || dump_valid || square_busy || square_done;

  acq_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // Word pipeline, with the code decoded ahead of the accumulator
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_code <= WORD_NONE;
      stage1_word <= '0;
      stage2_code <= WORD_NONE;
      stage2_word <= '0;
      stage3_first <= 1'b0;
      stage3_split <= 1'b0;
      stage3_end <= 1'b0;
      stage3_last <= 1'b0;
    end else begin
      stage1_code <= entry_code;
      stage1_word <= entry_word;
      stage2_code <= stage1_code;
      stage2_word <= stage1_word;
      stage3_first <= (stage2_code == WORD_FIRST);
      stage3_split <= (stage2_code == WORD_SPLIT);
      stage3_end <= (stage2_code == WORD_BOUNDARY) || (stage2_code == WORD_LAST);
      stage3_last <= (stage2_code == WORD_LAST);
    end
  end

  // Replica
  acq_carrier_nco u_carrier (
    .clk         (datapath_clk),
    .rst_n       (rst_n),
    .load        (load),
    .freq        (work_freq),
    .phase_index (phase_index)
  );

  acq_code_gen u_code (
    .clk            (datapath_clk),
    .rst_n          (rst_n),
    .load           (load),
    .load_frac      (shadow.chip_frac),
    .load_word_rate (shadow.rate[22:9]),
    .load_g1        (shadow.g1),
    .load_g2        (shadow.g2),
    .rate           (work_rate),
    .taps           (work_taps),
    .chips          (chips)
  );

  // Correlation
  acq_lane_wipeoff u_wipeoff (
    .clk         (datapath_clk),
    .rst_n       (rst_n),
    .word        (stage2_word),
    .phase_index (phase_index),
    .chips       (chips),
    .half_i_low  (half_i_low),
    .half_i_high (half_i_high),
    .half_q_low  (half_q_low),
    .half_q_high (half_q_high)
  );

  acq_lane_accum u_accum (
    .clk         (datapath_clk),
    .rst_n       (rst_n),
    .valid       (stage3_valid),
    .cancel      (flush),
    .is_first    (stage3_first),
    .is_split    (stage3_split),
    .is_end      (stage3_end),
    .is_last     (stage3_last),
    .half_i_low  (half_i_low),
    .half_i_high (half_i_high),
    .half_q_low  (half_q_low),
    .half_q_high (half_q_high),
    .dump_valid  (dump_valid),
    .dump_first  (dump_first),
    .dump_last   (dump_last),
    .dump_i      (dump_i),
    .dump_q      (dump_q)
  );

  acq_squarer u_squarer (
    .clk         (datapath_clk),
    .rst_n       (rst_n),
    .start       (dump_valid),
    .clear       (dump_first),
    .half_i      (dump_i),
    .half_q      (dump_q),
    .busy        (square_busy),
    .done        (square_done),
    .energy_top  (energy_top),
    .saturated   (saturated)
  );

  // Track the last millisecond through the squarer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_pending <= 1'b0;
    end else if (flush || result_load) begin
      finish_pending <= 1'b0;
    end else if (dump_valid && dump_last) begin
      finish_pending <= 1'b1;
    end
  end

  assign result_load = square_done && finish_pending;

  // Result
  acq_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_index <= '0;
      result_slot <= '0;
      result_energy <= '0;
      result_saturated <= 1'b0;
      result_i <= '0;
      result_q <= '0;
    end else begin
      result_index <= finish_index;
      result_slot <= finish_slot;
      result_energy <= energy_top;
      result_saturated <= saturated;
      result_i <= saturate16(dump_i);
      result_q <= saturate16(dump_q);
    end
  end

  // Fill the energy's two low bits from the saturation flag, since the energy is otherwise a multiple of 4
  assign res.index = result_index;
  assign res.slot = result_slot;
  assign res.energy = {result_energy, {2{result_saturated}}};
  assign res.last_i = result_i;
  assign res.last_q = result_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (flush) begin
      res_valid <= 1'b0;
    end else if (result_load) begin
      res_valid <= 1'b1;
    end else if (res_ack) begin
      res_valid <= 1'b0;
    end
  end

endmodule
