// Sequential squarer

module acq_squarer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               clear,
  input  logic signed [16:0] half_i,
  input  logic signed [16:0] half_q,
  output logic               busy,
  output logic               done,
  output logic [29:0]        energy_top,
  output logic               saturated
);

  logic [15:0] quarter_low;
  logic [15:0] quarter_high;
  logic        carry;
  logic [31:0] multiplicand;
  logic [16:0] multiplier;
  logic [31:0] addend;
  logic [4:0]  step;
  logic        second;
  logic        settle;
  logic [16:0] magnitude_i;
  logic [16:0] magnitude_q;
  logic        operand_end;

  assign magnitude_i = half_i[16] ? 17'(-half_i) : 17'(half_i);
  assign magnitude_q = half_q[16] ? 17'(-half_q) : 17'(half_q);
  assign operand_end = (step == 5'd16);
  assign addend = multiplier[0] ? multiplicand : 32'd0;

  // Saturate the energy, four times the sum of the halves' squares, to 32 bits
  assign saturated = (quarter_high[15:14] != 2'd0);
  assign energy_top = saturated ? 30'h3fff_ffff : {quarter_high[13:0], quarter_low};

  // Control, with one cycle at the end for the last carry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
      second <= 1'b0;
      settle <= 1'b0;
    end else begin
      done <= settle;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
        second <= 1'b0;
        settle <= 1'b0;
      end else if (settle) begin
        busy <= 1'b0;
        settle <= 1'b0;
      end else if (busy) begin
        step <= operand_end ? 5'd0 : step + 5'd1;
        if (operand_end) begin
          second <= 1'b1;
          settle <= second;
        end
      end
    end
  end

  // Shift out one multiplier bit a cycle, I first and then Q, until the multiplier is empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand <= '0;
      multiplier <= '0;
    end else if (start) begin
      multiplicand <= 32'(magnitude_i);
      multiplier <= magnitude_i;
    end else if (operand_end && !second) begin
      multiplicand <= 32'(magnitude_q);
      multiplier <= magnitude_q;
    end else begin
      multiplicand <= multiplicand << 1;
      multiplier <= multiplier >> 1;
    end
  end

  // Accumulate in two halves, so that the low half's carry enters the high half a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_low <= '0;
      quarter_high <= '0;
      carry <= 1'b0;
    end else if (start) begin
      if (clear) begin
        quarter_low <= '0;
        quarter_high <= '0;
        carry <= 1'b0;
      end
    end else begin
      {carry, quarter_low} <= {1'b0, quarter_low} + {1'b0, addend[15:0]};
      quarter_high <= quarter_high + addend[31:16] + 16'(carry);
    end
  end

endmodule
