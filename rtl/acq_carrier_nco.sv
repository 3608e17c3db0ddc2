// Carrier NCO

module acq_carrier_nco (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            load,
  input  logic [31:0]     freq,
  output logic [7:0][2:0] phase_index
);

  logic [28:0] phase;
  logic [11:0] freq_top;
  logic [7:0][11:0] sample_phase;

  // Advance eight samples a word, holding the phase without its three low bits, which stay 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= load ? 29'd0 : phase + freq[28:0];
    end
  end

  // Form the phase of each sample from the top 12 bits
  assign freq_top = freq[31:20];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      sample_phase[k] = phase[28:17] + 12'(k) * freq_top;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_index <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        phase_index[k] <= sample_phase[k][11:9];
      end
    end
  end

endmodule
