// Lane coherent accumulator

module acq_lane_accum (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               valid,
  input  logic               cancel,
  input  logic               is_first,
  input  logic               is_split,
  input  logic               is_end,
  input  logic               is_last,
  input  logic signed [5:0]  half_i_low,
  input  logic signed [5:0]  half_i_high,
  input  logic signed [5:0]  half_q_low,
  input  logic signed [5:0]  half_q_high,
  output logic               dump_valid,
  output logic               dump_first,
  output logic               dump_last,
  output logic signed [16:0] dump_i,
  output logic signed [16:0] dump_q
);

  logic signed [16:0] acc_i;
  logic signed [16:0] acc_q;
  logic signed [16:0] base_i;
  logic signed [16:0] base_q;
  logic signed [5:0]  tail_i;
  logic signed [5:0]  tail_q;
  logic signed [16:0] total_i;
  logic signed [16:0] total_q;
  logic               dump;
  logic               first_pending;

  assign dump = valid && (is_split || is_end);

  // Add the word to the running millisecond, all sums halved
  assign base_i = is_first ? 17'sd0 : acc_i;
  assign base_q = is_first ? 17'sd0 : acc_q;
  assign tail_i = is_split ? 6'sd0 : half_i_high;
  assign tail_q = is_split ? 6'sd0 : half_q_high;
  assign total_i = base_i + 17'(half_i_low) + 17'(tail_i);
  assign total_q = base_q + 17'(half_q_low) + 17'(tail_q);

  // Restart the sums at a millisecond edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (is_split) begin
      acc_i <= 17'(half_i_high);
      acc_q <= 17'(half_q_high);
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
        dump_last <= is_last;
        dump_i <= total_i;
        dump_q <= total_q;
      end
    end
  end

endmodule
