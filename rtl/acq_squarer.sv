// Sequential squarer

module acq_squarer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               clear,
  input  logic signed [17:0] value_i,
  input  logic signed [17:0] value_q,
  output logic               busy,
  output logic               done,
  output logic [31:0]        energy_word
);

  logic [17:0] energy_low;
  logic [16:0] energy_high;
  logic        carry;
  logic [34:0] multiplicand;
  logic [17:0] multiplier;
  logic [34:0] addend;
  logic [4:0]  step;
  logic        second;
  logic        settle;
  logic [17:0] magnitude_i;
  logic [17:0] magnitude_q;
  logic        operand_end;

  assign magnitude_i = value_i[17] ? 18'(-value_i) : 18'(value_i);
  assign magnitude_q = value_q[17] ? 18'(-value_q) : 18'(value_q);
  assign operand_end = (step == 5'd17);
  assign addend = (busy && !settle && multiplier[0]) ? multiplicand : 35'd0;

  // Saturate the energy to 32 bits
  assign energy_word = (energy_high[16:14] != 3'd0) ? 32'hffff_ffff : {energy_high[13:0], energy_low};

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

  // Shift out one multiplier bit a cycle, I first and then Q
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand <= '0;
      multiplier <= '0;
    end else if (start) begin
      multiplicand <= 35'(magnitude_i);
      multiplier <= magnitude_i;
    end else if (operand_end && !second) begin
      multiplicand <= 35'(magnitude_q);
      multiplier <= magnitude_q;
    end else begin
      multiplicand <= multiplicand << 1;
      multiplier <= multiplier >> 1;
    end
  end

  // Accumulate in two halves, so the low half's carry enters the high half a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_low <= '0;
      energy_high <= '0;
      carry <= 1'b0;
    end else if (start) begin
      if (clear) begin
        energy_low <= '0;
        energy_high <= '0;
        carry <= 1'b0;
      end
    end else begin
      {carry, energy_low} <= {1'b0, energy_low} + {1'b0, addend[17:0]};
      energy_high <= energy_high + addend[34:18] + 17'(carry);
    end
  end

endmodule
