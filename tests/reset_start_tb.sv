// Port levels from power-up in core reset
`timescale 1ns/1ps

module reset_start_tb;

  localparam real CORE_PERIOD = 13.333;
  localparam real SAMPLE_PERIOD = 53.333;
  localparam real FIRST_EDGE = 60.0;
  localparam int RESET_CYCLES = 10;
  localparam int RUN_CYCLES = 40;

  logic        clk = 1'b0;
  logic        rst_n;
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

  int failures = 0;

  always #(SAMPLE_PERIOD / 2) smp_clk = ~smp_clk;

  // Check the three ports, which must be known and low while rst_n is low
  task automatic check_low(input string when);
    if ({hyp_ready, rsd_valid, tk_wake_ack} !== 3'b000) begin
      failures++;
      $display("reset_start: %s: hyp_ready %b rsd_valid %b tk_wake_ack %b, expected all known and low",
               when, hyp_ready, rsd_valid, tk_wake_ack);
    end
  endtask

  task automatic check_known(input int cycle);
    if ($isunknown({hyp_ready, rsd_valid, tk_wake_ack})) begin
      failures++;
      $display("reset_start: cycle %0d after the release: hyp_ready %b rsd_valid %b tk_wake_ack %b, expected known",
               cycle, hyp_ready, rsd_valid, tk_wake_ack);
    end
  endtask

  initial begin
    // Drive rst_n low after a zero delay, so that every process of the design already waits on its fall
    #0;
    rst_n = 1'b0;
    $display("reset_start: rst_n low from power-up, clk stopped until %0.1f ns", FIRST_EDGE);
    #1.0;
    check_low("1 ns after power-up");
    #(FIRST_EDGE - 1.2);
    check_low("just before the first edge of clk");
    #0.2;

    // Run clk in reset, then release both resets
    $display("reset_start: clk running with rst_n low for %0d cycles", RESET_CYCLES);
    fork
      forever begin
        clk = 1'b1;
        #(CORE_PERIOD / 2);
        clk = 1'b0;
        #(CORE_PERIOD / 2);
      end
    join_none
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      #(CORE_PERIOD - 0.2);
      check_low($sformatf("just before edge %0d in reset", cycle + 1));
      #0.2;
    end
    #1.0;
    rst_n = 1'b1;
    smp_rst_n = 1'b1;
    $display("reset_start: both resets released, ports must stay known for %0d cycles", RUN_CYCLES);
    #(CORE_PERIOD - 1.2);
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      check_known(cycle);
      #(CORE_PERIOD);
    end

    if (failures == 0)
      $display("RESET START PASS");
    else begin
      $display("RESET START FAIL: %0d failures", failures);
      $error("ports unknown or high in reset from power-up");
    end
    $finish;
  end

endmodule
