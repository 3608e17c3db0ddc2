// Unknown outputs after reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 13.333;
  localparam real SAMPLE_PERIOD = 53.333;
  localparam int RESET_CYCLES = 20;
  localparam int TIMEOUT_CYCLES = 6000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_clk = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic [1:0]  smp_i = '0;
  logic [1:0]  smp_q = '0;
  logic [31:0] hyp_data = '0;
  logic        hyp_last = 1'b0;
  logic        hyp_valid = 1'b0;
  wire         hyp_ready;
  logic        tk_epoch = 1'b0;
  logic        tk_wake_req = 1'b0;
  wire         tk_wake_ack;
  wire  [63:0] rsd_data;
  wire         rsd_last;
  wire         rsd_valid;
  logic        rsd_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;

  acq dut (.*);

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(SAMPLE_PERIOD / 2) smp_clk = ~smp_clk;

  // Sample bus from a counter, so that packed words change
  logic [3:0] sample_value = '0;
  always @(posedge smp_clk) begin
    sample_value <= sample_value + 4'd3;
    smp_i <= #1 sample_value[3:2];
    smp_q <= #1 sample_value[1:0];
  end

  int cycle = 0;
  int failures = 0;
  int records = 0;
  int beats = 0;
  bit checking = 1'b0;
  bit in_record = 1'b0;
  logic [3:0] record_type = '0;

  // Check the outputs just before each rising edge
  always @(negedge clk) begin
    if (checking) begin
      #(CORE_PERIOD / 4);
      if ($isunknown({hyp_ready, tk_wake_ack, rsd_valid})) begin
        report_unknown("hyp_ready, tk_wake_ack or rsd_valid");
      end else if (rsd_valid && $isunknown({rsd_last, rsd_data})) begin
        report_unknown("rsd_last or rsd_data of a valid beat");
      end
    end
  end

  task automatic report_unknown(input string what);
    failures++;
    if (failures <= 10) begin
      $display("xcheck: cycle %0d: %s unknown (hyp_ready %b tk_wake_ack %b rsd_valid %b rsd_last %b rsd_data %h)",
               cycle, what, hyp_ready, tk_wake_ack, rsd_valid, rsd_last, rsd_data);
    end
  endtask

  // Count records on the reseed link
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking && rsd_valid === 1'b1 && rsd_ready) begin
      beats <= beats + 1;
      if (!in_record) begin
        record_type = rsd_data[63:60];
      end
      in_record = rsd_last !== 1'b1;
      if (rsd_last === 1'b1) begin
        records <= records + 1;
        $display("xcheck: cycle %0d: record of type %0d ends", cycle, record_type);
      end
    end
  end

  // Send one word and wait for its transfer, within a bound
  task automatic send_word(input logic [31:0] data, input logic last);
    int waited;
    @(posedge clk);
    #1;
    hyp_data = data;
    hyp_last = last;
    hyp_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (hyp_ready !== 1'b1 && waited < 100);
    if (hyp_ready !== 1'b1) begin
      failures++;
      $display("xcheck: cycle %0d: word %h not taken within 100 cycles", cycle, data);
    end
    #1;
    hyp_valid = 1'b0;
    hyp_last = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // Wait for a number of records, within a bound
  task automatic wait_records(input int count, input int bound);
    int start;
    start = cycle;
    while (records < count && cycle - start < bound) @(posedge clk);
    if (records < count) begin
      failures++;
      $display("xcheck: only %0d of %0d records after %0d cycles", records, count, bound);
    end
    #1;
  endtask

  initial begin
    $display("xcheck: reset with clocks running");
    wait_cycles(RESET_CYCLES);
    checking = 1'b1;
    wait_cycles(2);
    rst_n = 1'b1;
    smp_rst_n = 1'b1;

    $display("xcheck: flush record and link start");
    wait_records(1, 50);
    send_word(32'h0000_0000, 1'b1);

    $display("xcheck: results dump before any search");
    send_word(32'h4000_0000, 1'b1);
    wait_records(2, 100);

    $display("xcheck: epoch strobe with no peak");
    @(posedge clk);
    #1;
    tk_epoch = 1'b1;
    @(posedge clk);
    #1;
    tk_epoch = 1'b0;
    wait_records(3, 100);

    $display("xcheck: slot configuration and a table write");
    send_word(32'h1000_0002, 1'b0);
    send_word(32'h0040_0000, 1'b0);
    send_word(32'h0000_1000, 1'b1);
    send_word(32'h2000_0002, 1'b0);
    send_word(32'h0000_0000, 1'b0);
    send_word(32'h0000_0100, 1'b1);

    $display("xcheck: wake, then withdraw it before the snapshot completes");
    tk_wake_req = 1'b1;
    wait_cycles(3000);
    tk_wake_req = 1'b0;
    wait_records(4, TIMEOUT_CYCLES);

    $display("xcheck: core reset alone in mid-traffic");
    send_word(32'h4000_0000, 1'b1);
    rst_n = 1'b0;
    wait_cycles(5);
    rst_n = 1'b1;
    wait_records(5, 100);
    wait_cycles(100);

    checking = 1'b0;
    $display("xcheck: %0d records, %0d beats, %0d cycles", records, beats, cycle);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d failures", failures);
      $error("unknown outputs after reset");
    end
    $finish;
  end

endmodule
