// Sample packer

module acq_capture_packer (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        scan_en,
  input  logic [1:0]  smp_i,
  input  logic [1:0]  smp_q,
  input  logic        request,
  output logic        alive,
  output logic        busy,
  output logic [31:0] count_gray,
  output logic        word_toggle,
  output logic [31:0] word,
  output logic [31:0] start_count
);

  logic [3:0]  sample;
  logic [31:0] count;
  logic [31:0] count_next;
  logic [30:0] gray_low;
  logic        request_sync;
  logic [2:0]  slot;
  logic        lead;
  logic [27:0] partial;
  logic        word_end;
  logic        word_clk;
  logic        start_clk;

  // Input register at the west edge
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      sample <= '0;
    end else begin
      sample <= {smp_i, smp_q};
    end
  end

  // Count the sample now in the input register, which is sample 0 at the third edge after reset
  assign count_next = count + 32'd1;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      count <= '1;
      gray_low <= '0;
      alive <= 1'b0;
    end else begin
      count <= count_next;
      gray_low <= count_next[30:0] ^ count_next[31:1];
      alive <= 1'b1;
    end
  end

  // Gray code of the count, whose top bit is the count's own
  assign count_gray = {count[31], gray_low};

  // Start request from the core
  acq_sync u_request_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Pack eight samples a word while the request is up
  assign word_end = busy && (slot == 3'd7);

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      busy <= 1'b0;
      slot <= '0;
      lead <= 1'b0;
      partial <= '0;
      word_toggle <= 1'b0;
    end else begin
      busy <= request_sync;
      if (busy) begin
        slot <= slot + 3'd1;
        lead <= 1'b0;
        partial <= {sample, partial[27:4]};
      end else begin
        slot <= '0;
        lead <= 1'b1;
      end
      if (word_end) begin
        word_toggle <= !word_toggle;
      end
    end
  end

  // Hold each full word for the core, and the count of the snapshot's first sample
  acq_clock_gate u_word_gate (
    .clk         (smp_clk),
    .enable      (word_end),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      word <= '0;
    end else begin
      word <= {sample, partial};
    end
  end

  acq_clock_gate u_start_gate (
    .clk         (smp_clk),
    .enable      (busy && lead),
    .test_enable (scan_en),
    .gclk        (start_clk)
  );

  always_ff @(posedge start_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      start_count <= '0;
    end else begin
      start_count <= count;
    end
  end

endmodule
