// Snapshot capture

module acq_capture
  import acq_pkg::*;
(
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic [1:0]  smp_i,
  input  logic [1:0]  smp_q,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cap_start,
  input  logic        cap_abort,
  output logic        cap_ready,
  output logic        cap_busy,
  output logic        cap_done,
  output logic [31:0] cap_start_count,
  output logic        cap_error,
  output logic        smp_fault,
  output logic [1:0]  smp_fault_cause,
  output logic        smp_stopped,
  output logic [31:0] smp_count,
  output logic        wr_en,
  output logic [10:0] wr_addr,
  output logic [31:0] wr_data
);

  localparam int LAST_WORD = SNAP_WORDS - 1;

  logic        request;
  logic        packer_alive;
  logic        packer_busy;
  logic [31:0] packer_gray;
  logic        packer_toggle;
  logic [31:0] packer_word;
  logic [31:0] packer_start_count;
  logic [31:0] gray_sync;
  logic [15:0] high_decoded;
  logic [15:0] high_half;
  logic [15:0] low_gray;
  logic [15:0] low_decoded;
  logic        count_moved;
  logic        alive_sync;
  logic        busy_sync;
  logic        toggle_sync;
  logic        toggle_seen;
  logic [5:0]  idle_cycles;
  logic        fault_now;
  logic        fault_stop;
  logic [10:0] word_count;
  logic        word_arrived;
  logic        word_take;
  logic        last_write;
  logic        data_clk;
  logic        start_clk;

  // Sample domain
  acq_capture_packer u_packer (
    .smp_clk     (smp_clk),
    .smp_rst_n   (smp_rst_n),
    .scan_en     (scan_en),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .request     (request),
    .alive       (packer_alive),
    .busy        (packer_busy),
    .count_gray  (packer_gray),
    .word_toggle (packer_toggle),
    .word        (packer_word),
    .start_count (packer_start_count)
  );

  // Crossings into the core
  acq_sync #(.WIDTH(32)) u_count_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (packer_gray),
    .q     (gray_sync)
  );

  // Reset to "sample domain in reset" until the packer says otherwise
  acq_sync #(.RESET_VALUE(1'b0)) u_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (packer_alive),
    .q     (alive_sync)
  );

  // Reset to busy, so no capture starts before the packer reports idle
  acq_sync #(.RESET_VALUE(1'b1)) u_busy_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (packer_busy),
    .q     (busy_sync)
  );

  acq_sync u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (packer_toggle),
    .q     (toggle_sync)
  );

  // Decode the sample count a half per cycle, because synthesis builds each half as a chain of gates
  for (genvar b = 0; b < 16; b++) begin : g_decode
    assign high_decoded[b] = ^gray_sync[31:16+b];
    assign low_decoded[b] = high_half[0] ^ (^low_gray[15:b]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_half <= '0;
      low_gray <= '0;
    end else begin
      high_half <= high_decoded;
      low_gray <= gray_sync[15:0];
    end
  end

  // Compare the count with its last value in Gray code
  assign count_moved = gray_sync != {high_half ^ (high_half >> 1), low_gray};

  // Watch for a stopped sample clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_count <= '0;
      idle_cycles <= '0;
    end else begin
      smp_count <= {high_half, low_decoded};
      if (count_moved) begin
        idle_cycles <= '0;
      end else if (!idle_cycles[5]) begin
        idle_cycles <= idle_cycles + 6'd1;
      end
    end
  end

  // Report a sample reset or a stopped clock once, as it appears
  assign fault_now = !alive_sync || idle_cycles[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_stopped <= 1'b1;
      smp_fault <= 1'b0;
      fault_stop <= 1'b0;
    end else begin
      smp_stopped <= fault_now;
      smp_fault <= fault_now && !smp_stopped;
      fault_stop <= alive_sync;
    end
  end

  assign smp_fault_cause = fault_stop ? CAUSE_SAMPLE_STOP : CAUSE_SAMPLE_RST;

  // Detect each word that the packer completes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign word_arrived = toggle_sync != toggle_seen;
  assign word_take = cap_busy && request && word_arrived;

  // Run the capture and its four-phase request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_busy <= 1'b0;
      request <= 1'b0;
      word_count <= '0;
      cap_done <= 1'b0;
      cap_error <= 1'b0;
      last_write <= 1'b0;
    end else begin
      cap_done <= last_write;
      cap_error <= 1'b0;
      last_write <= 1'b0;
      if (cap_abort) begin
        cap_busy <= 1'b0;
        request <= 1'b0;
      end else if (cap_busy && fault_now) begin
        cap_busy <= 1'b0;
        request <= 1'b0;
        cap_error <= 1'b1;
      end else if (cap_start && !cap_busy) begin
        cap_busy <= 1'b1;
        word_count <= '0;
      end else if (cap_busy) begin
        if (!request && !busy_sync) begin
          request <= 1'b1;
        end
        if (word_take) begin
          word_count <= word_count + 11'd1;
          if (word_count == 11'(LAST_WORD)) begin
            cap_busy <= 1'b0;
            request <= 1'b0;
            last_write <= 1'b1;
          end
        end
      end
    end
  end

  assign cap_ready = !cap_busy && !request && !busy_sync && !smp_stopped;

  // Write each word of the capture, which the packer holds for eight samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      wr_addr <= '0;
    end else begin
      wr_en <= word_take;
      wr_addr <= word_count;
    end
  end

  acq_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (word_take),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_data <= '0;
    end else begin
      wr_data <= packer_word;
    end
  end

  // Take the start count with the first word
  acq_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (word_take && (word_count == 11'd0)),
    .test_enable (scan_en),
    .gclk        (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_start_count <= '0;
    end else begin
      cap_start_count <= packer_start_count;
    end
  end

endmodule
