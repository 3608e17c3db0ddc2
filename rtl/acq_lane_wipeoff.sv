// Lane wipe-off and half-word sums

module acq_lane_wipeoff (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [31:0]            word,
  input  logic [7:0][2:0]        phase_index,
  input  logic [7:0]             chips,
  output logic signed [5:0]      half_i_low,
  output logic signed [5:0]      half_i_high,
  output logic signed [5:0]      half_q_low,
  output logic signed [5:0]      half_q_high
);

  logic signed [4:0] mixed_i [8];
  logic signed [4:0] mixed_q [8];

  // Sample code to -3, -1, +1 or +3
  function automatic logic signed [4:0] sample_value(input logic [1:0] code);
    case (code)
      2'b00: return 5'sd1;
      2'b01: return 5'sd3;
      2'b10: return -5'sd1;
      default: return -5'sd3;
    endcase
  endfunction

  // Carrier levels by phase index
  function automatic logic signed [4:0] cos_level(input logic [2:0] index);
    case (index)
      3'd0: return 5'sd2;
      3'd1: return 5'sd1;
      3'd2: return -5'sd1;
      3'd3: return -5'sd2;
      3'd4: return -5'sd2;
      3'd5: return -5'sd1;
      3'd6: return 5'sd1;
      default: return 5'sd2;
    endcase
  endfunction

  function automatic logic signed [4:0] sin_level(input logic [2:0] index);
    case (index)
      3'd0: return 5'sd1;
      3'd1: return 5'sd2;
      3'd2: return 5'sd2;
      3'd3: return 5'sd1;
      3'd4: return -5'sd1;
      3'd5: return -5'sd2;
      3'd6: return -5'sd2;
      default: return -5'sd1;
    endcase
  endfunction

  // Multiply by the conjugate replica and the chip
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic signed [4:0] value_i;
      logic signed [4:0] value_q;
      logic signed [4:0] level_cos;
      logic signed [4:0] level_sin;
      logic signed [4:0] rotated_i;
      logic signed [4:0] rotated_q;
      value_i = sample_value(word[4*k+2 +: 2]);
      value_q = sample_value(word[4*k +: 2]);
      level_cos = cos_level(phase_index[k]);
      level_sin = sin_level(phase_index[k]);
      rotated_i = value_i * level_cos + value_q * level_sin;
      rotated_q = value_q * level_cos - value_i * level_sin;
      mixed_i[k] = chips[k] ? -rotated_i : rotated_i;
      mixed_q[k] = chips[k] ? -rotated_q : rotated_q;
    end
  end

  // Sum samples 0 to 3 and 4 to 7, halved, because every wiped-off sample is odd and the sums even
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_i_low <= '0;
      half_i_high <= '0;
      half_q_low <= '0;
      half_q_high <= '0;
    end else begin
      half_i_low <= 6'((7'(mixed_i[0]) + 7'(mixed_i[1]) + 7'(mixed_i[2]) + 7'(mixed_i[3])) >>> 1);
      half_i_high <= 6'((7'(mixed_i[4]) + 7'(mixed_i[5]) + 7'(mixed_i[6]) + 7'(mixed_i[7])) >>> 1);
      half_q_low <= 6'((7'(mixed_q[0]) + 7'(mixed_q[1]) + 7'(mixed_q[2]) + 7'(mixed_q[3])) >>> 1);
      half_q_high <= 6'((7'(mixed_q[4]) + 7'(mixed_q[5]) + 7'(mixed_q[6]) + 7'(mixed_q[7])) >>> 1);
    end
  end

endmodule
