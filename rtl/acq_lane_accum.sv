// Lane coherent accumulator

module acq_lane_accum
  import acq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               valid,
  input  logic               cancel,
  input  word_code_t         code,
  input  logic signed [6:0]  sum_i_low,
  input  logic signed [6:0]  sum_i_high,
  input  logic signed [6:0]  sum_q_low,
  input  logic signed [6:0]  sum_q_high,
  output logic               dump_valid,
  output logic               dump_first,
  output logic               dump_last,
  output logic signed [17:0] dump_i,
  output logic signed [17:0] dump_q
);

  logic signed [17:0] acc_i;
  logic signed [17:0] acc_q;
  logic signed [17:0] base_i;
  logic signed [17:0] base_q;
  logic signed [6:0]  tail_i;
  logic signed [6:0]  tail_q;
  logic signed [17:0] total_i;
  logic signed [17:0] total_q;
  logic               is_first;
  logic               is_split;
  logic               is_end;
  logic               dump;
  logic               first_pending;

  // Decode the word code
  assign is_first = (code == WORD_FIRST);
  assign is_split = (code == WORD_SPLIT);
  assign is_end = (code == WORD_BOUNDARY) || (code == WORD_LAST);
  assign dump = valid && (is_split || is_end);

  // Add the word to the running millisecond
  assign base_i = is_first ? 18'sd0 : acc_i;
  assign base_q = is_first ? 18'sd0 : acc_q;
  assign tail_i = is_split ? 7'sd0 : sum_i_high;
  assign tail_q = is_split ? 7'sd0 : sum_q_high;
  assign total_i = base_i + 18'(sum_i_low) + 18'(tail_i);
  assign total_q = base_q + 18'(sum_q_low) + 18'(tail_q);

  // Restart the sums at a millisecond edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (is_split) begin
      acc_i <= 18'(sum_i_high);
      acc_q <= 18'(sum_q_high);
    end else if (is_end) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      acc_i <= total_i;
      acc_q <= total_q;
    end
  end

  // Hand each finished millisecond to the squarer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_first <= 1'b0;
      dump_last <= 1'b0;
      dump_i <= '0;
      dump_q <= '0;
      first_pending <= 1'b0;
    end else begin
      dump_valid <= dump && !cancel;
      if (valid && is_first) begin
        first_pending <= 1'b1;
      end else if (dump) begin
        first_pending <= 1'b0;
      end
      if (dump) begin
        dump_first <= first_pending;
        dump_last <= (code == WORD_LAST);
        dump_i <= total_i;
        dump_q <= total_q;
      end
    end
  end

endmodule
