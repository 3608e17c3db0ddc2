// Code NCO and Gold code generator

module acq_code_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [11:0] load_frac,
  input  logic [9:0]  load_g1,
  input  logic [9:0]  load_g2,
  input  logic [23:0] load_rate,
  input  logic [23:0] rate,
  input  logic [9:0]  taps,
  output logic [7:0]  chips
);

  logic [23:0] frac;
  logic [9:0]  g1;
  logic [9:0]  g2;
  logic [3:0][9:0] g1_ahead;
  logic [3:0][9:0] g2_ahead;
  logic [3:0]  chip_ahead;
  logic [23:0] frac_next;
  logic [26:0] frac_ahead;
  logic [14:0] first_total;
  logic [2:0]  ahead;
  logic [1:0]  stepped;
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

  // Advance the chip fraction by eight samples, which a legal rate keeps below four chips
  assign frac_next = frac + {rate[20:0], 3'b000};

  // Count the chips of each word a word ahead, so that the generator steps from registers.
  // The whole chips of two words from now, less those of this word, are those of the next.
  assign frac_ahead = {3'b000, frac} + {rate[22:0], 4'b0000};
  assign first_total = {3'b000, load_frac} + {1'b0, load_rate[22:9]};
  assign steps = 2'(ahead - {1'b0, stepped});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frac <= '0;
      g1 <= '0;
      g2 <= '0;
      ahead <= '0;
      stepped <= '0;
    end else if (load) begin
      frac <= {load_frac, 12'd0};
      g1 <= load_g1;
      g2 <= load_g2;
      ahead <= first_total[14:12];
      stepped <= '0;
    end else begin
      frac <= frac_next;
      g1 <= g1_ahead[steps];
      g2 <= g2_ahead[steps];
      ahead <= frac_ahead[26:24];
      stepped <= steps;
    end
  end

  // Pick each sample's chip by its offset
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      offset[k] = {2'b00, frac[23:12]} + 14'(k) * {2'b00, rate[23:12]};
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
