// Code NCO and Gold code generator

module acq_code_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [11:0] load_frac,
  input  logic [13:0] load_word_rate,
  input  logic [9:0]  load_g1,
  input  logic [9:0]  load_g2,
  input  logic [23:0] rate,
  input  logic [9:0]  taps,
  output logic [7:0]  chips
);

  logic [20:0] frac;
  logic [9:0]  g1;
  logic [9:0]  g2;
  logic [3:0][9:0] g1_ahead;
  logic [3:0][9:0] g2_ahead;
  logic [3:0]  chip_ahead;
  logic [20:0] frac_next;
  logic [1:0]  pair_chips_next;
  logic [1:0]  first_steps;
  logic [1:0]  pair_chips;
  logic [1:0]  last_steps;
  logic [1:0]  steps;
  logic [7:0][13:0] offset;

  // Step G1 (stages 3 and 10) and G2 (stages 2, 3, 6, 8, 9 and 10)
  function automatic logic [9:0] step_g1(input logic [9:0] g);
    return {g[8:0], g[2] ^ g[9]};
  endfunction

  function automatic logic [9:0] step_g2(input logic [9:0] g);
    return {g[8:0], g[1] ^ g[2] ^ g[5] ^ g[7] ^ g[8] ^ g[9]};
  endfunction

  // Look up to three chips ahead
  assign g1_ahead[0] = g1;
  assign g2_ahead[0] = g2;

  for (genvar j = 1; j < 4; j++) begin : g_ahead
    assign g1_ahead[j] = step_g1(g1_ahead[j-1]);
    assign g2_ahead[j] = step_g2(g2_ahead[j-1]);
  end

  for (genvar j = 0; j < 4; j++) begin : g_chip
    assign chip_ahead[j] = g1_ahead[j][9] ^ (^(g2_ahead[j] & taps));
  end

  // Advance the chip fraction by eight samples, which a legal rate keeps below four chips.
  // The fraction is held without its three low bits, which stay 0.
  assign frac_next = frac + rate[20:0];

  // Count each word's chips a word early, so that the generator steps from registers.
  // The chips of this word and the next, less those of this word, are those of the next.
  assign pair_chips_next = 2'(({2'b00, frac} + {rate[22:0], 1'b0}) >> 21);
  assign first_steps = 2'(({2'b00, load_frac} + load_word_rate) >> 12);
  assign steps = pair_chips - last_steps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frac <= '0;
      g1 <= '0;
      g2 <= '0;
      pair_chips <= '0;
      last_steps <= '0;
    end else if (load) begin
      frac <= {load_frac, 9'd0};
      g1 <= load_g1;
      g2 <= load_g2;
      pair_chips <= first_steps;
      last_steps <= '0;
    end else begin
      frac <= frac_next;
      g1 <= g1_ahead[steps];
      g2 <= g2_ahead[steps];
      pair_chips <= pair_chips_next;
      last_steps <= steps;
    end
  end

  // Pick each sample's chip by its offset
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      offset[k] = {2'b00, frac[20:9]} + 14'(k) * {2'b00, rate[23:12]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chips <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        chips[k] <= chip_ahead[offset[k][13:12]];
      end
    end
  end

endmodule
