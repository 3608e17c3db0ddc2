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

  logic [34:0] energy;
  logic [34:0] multiplicand;
  logic [17:0] multiplier;
  logic [4:0]  step;
  logic        second;
  logic [17:0] magnitude_i;
  logic [17:0] magnitude_q;
  logic        operand_end;

  assign magnitude_i = value_i[17] ? 18'(-value_i) : 18'(value_i);
  assign magnitude_q = value_q[17] ? 18'(-value_q) : 18'(value_q);
  assign operand_end = (step == 5'd17);

  // Saturate the energy to 32 bits
  assign energy_word = (energy[34:32] != 3'd0) ? 32'hffff_ffff : energy[31:0];

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
      second <= 1'b0;
    end else begin
      done <= busy && second && operand_end;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
        second <= 1'b0;
      end else if (busy) begin
        step <= operand_end ? 5'd0 : step + 5'd1;
        if (operand_end) begin
          second <= 1'b1;
          busy <= !second;
        end
      end
    end
  end

  // Shift and add one multiplier bit a cycle, I first and then Q
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand <= '0;
      multiplier <= '0;
      energy <= '0;
    end else if (start) begin
      multiplicand <= 35'(magnitude_i);
      multiplier <= magnitude_i;
      if (clear) begin
        energy <= '0;
      end
    end else if (busy) begin
      if (multiplier[0]) begin
        energy <= energy + multiplicand;
      end
      if (operand_end && !second) begin
        multiplicand <= 35'(magnitude_q);
        multiplier <= magnitude_q;
      end else begin
        multiplicand <= multiplicand << 1;
        multiplier <= multiplier >> 1;
      end
    end
  end

endmodule
