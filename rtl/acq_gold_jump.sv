// Gold code jump

module acq_gold_jump (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [9:0] steps,
  output logic       busy,
  output logic [9:0] g1,
  output logic [9:0] g2
);

  // Row r of a matrix holds the stages that feed stage r + 1
  typedef logic [9:0][9:0] matrix_t;

  localparam logic [9:0] G1_FEEDBACK = 10'b10_0000_0100;
  localparam logic [9:0] G2_FEEDBACK = 10'b11_1010_0110;

  function automatic matrix_t step_matrix(input logic [9:0] feedback);
    matrix_t m;
    m[0] = feedback;
    for (int r = 1; r < 10; r++) begin
      m[r] = 10'd1 << (r - 1);
    end
    return m;
  endfunction

  function automatic matrix_t multiply(input matrix_t a, input matrix_t b);
    matrix_t p;
    for (int r = 0; r < 10; r++) begin
      p[r] = 10'd0;
      for (int k = 0; k < 10; k++) begin
        if (a[r][k]) begin
          p[r] = p[r] ^ b[k];
        end
      end
    end
    return p;
  endfunction

  function automatic matrix_t power_of_two(input logic [9:0] feedback, input int exponent);
    matrix_t m;
    m = step_matrix(feedback);
    for (int i = 0; i < exponent; i++) begin
      m = multiply(m, m);
    end
    return m;
  endfunction

  function automatic logic [9:0] apply(input matrix_t m, input logic [9:0] state);
    logic [9:0] result;
    for (int r = 0; r < 10; r++) begin
      result[r] = ^(m[r] & state);
    end
    return result;
  endfunction

  logic [9:0] remaining;
  logic [9:0] position;
  logic [9:0] g1_jumped [10];
  logic [9:0] g2_jumped [10];
  logic [9:0] g1_next;
  logic [9:0] g2_next;

  // Form the jump by each power of two
  for (genvar b = 0; b < 10; b++) begin : g_jump
    localparam matrix_t G1_MATRIX = power_of_two(G1_FEEDBACK, b);
    localparam matrix_t G2_MATRIX = power_of_two(G2_FEEDBACK, b);
    assign g1_jumped[b] = apply(G1_MATRIX, g1);
    assign g2_jumped[b] = apply(G2_MATRIX, g2);
  end

  // Select the jump of the current bit
  always_comb begin
    g1_next = g1;
    g2_next = g2;
    for (int b = 0; b < 10; b++) begin
      if (position[b] && remaining[0]) begin
        g1_next = g1_jumped[b];
        g2_next = g2_jumped[b];
      end
    end
  end

  // Take one bit of the step count a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      remaining <= 10'd0;
      position <= 10'd1;
      g1 <= 10'h3ff;
      g2 <= 10'h3ff;
    end else if (start) begin
      busy <= 1'b1;
      remaining <= steps;
      position <= 10'd1;
      g1 <= 10'h3ff;
      g2 <= 10'h3ff;
    end else if (busy) begin
      g1 <= g1_next;
      g2 <= g2_next;
      remaining <= remaining >> 1;
      position <= position << 1;
      busy <= !position[9];
    end
  end

endmodule
