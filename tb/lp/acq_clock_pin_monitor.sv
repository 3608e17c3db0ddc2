// SRAM clock pin monitor
`timescale 1ns/1ps

module acq_clock_pin_port #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic scan_en,
  input logic pin_clock,
  input logic pin_select_n
);

  localparam int SHOWN = 3;

  longint cycles = 0;
  longint selected = 0;
  longint edges = 0;
  longint missed = 0;
  longint extra = 0;
  longint unknown = 0;
  longint before_reset = 0;

  // No cycle is judged before the first one with a known select, since the logic's reset has not acted yet
  bit reset_seen = 1'b0;

  // Cycle in progress
  bit open = 1'b0;
  realtime open_start;
  logic open_select_n;
  logic open_shift;
  int open_edges = 0;

  // Values before the current time step
  // Flops clocked by clk move csb in the same time step as the rising edge, and in either order against
  // this monitor's own processes. Each change at a new time first keeps the value it replaces, so the
  // value before an edge is known whatever the order in which the time step's processes ran.
  realtime select_time = -1.0;
  logic select_before;
  logic select_seen;
  realtime shift_time = -1.0;
  logic shift_before;
  logic shift_seen;
  realtime edge_time = -1.0;
  int edges_at_time = 0;

  always @(pin_select_n) begin
    if ($realtime != select_time) begin
      select_before = select_seen;
      select_time = $realtime;
    end
    select_seen = pin_select_n;
  end

  always @(scan_en) begin
    if ($realtime != shift_time) begin
      shift_before = shift_seen;
      shift_time = $realtime;
    end
    shift_seen = scan_en;
  end

  // Refresh the seen values where no change was seen, such as a select tied to a constant
  always @(negedge clk) begin
    if ($realtime != select_time)
      select_seen = pin_select_n;
    if ($realtime != shift_time)
      shift_seen = scan_en;
  end

  always @(posedge pin_clock) begin
    if ($realtime != edge_time) begin
      edge_time = $realtime;
      edges_at_time = 0;
    end
    edges_at_time++;
    open_edges++;
  end

  function automatic void report(input string what, input int count);
    if (missed + extra + unknown <= SHOWN)
      $display("clock_pins: %s mismatch in the cycle from %0t: %s, %0d rising edges", NAME, open_start, what, count);
  endfunction

  // Close the cycle that ends at this edge; edges already seen at this time belong to the next one
  always @(posedge clk) begin
    int carried;
    carried = $realtime == edge_time ? edges_at_time : 0;
    if (open && open_shift === 1'b0 && !reset_seen && open_select_n !== 1'b0 && open_select_n !== 1'b1) begin
      cycles++;
      before_reset++;
    end else if (open && open_shift === 1'b0) begin
      int count;
      reset_seen = 1'b1;
      count = open_edges - carried;
      cycles++;
      edges += longint'(count);
      if (open_select_n === 1'b0) begin
        selected++;
        if (count != 1) begin
          missed++;
          report("selected", count);
        end
      end else if (open_select_n === 1'b1) begin
        if (count != 0) begin
          extra++;
          report("not selected", count);
        end
      end else begin
        unknown++;
        report("select unknown", count);
      end
    end
    open = 1'b1;
    open_start = $realtime;
    open_edges = carried;
    open_select_n = $realtime == select_time ? select_before : pin_select_n;
    open_shift = $realtime == shift_time ? shift_before : scan_en;
  end

  // Leave out the cycle still open at the end, whose edges may not all have been seen
  final begin
    $display("CLOCK_PIN port=%s cycles=%0d selected=%0d edges=%0d missed=%0d extra=%0d unknown=%0d mismatches=%0d before_reset=%0d",
             NAME, cycles, selected, edges, missed, extra, unknown, missed + extra + unknown, before_reset);
  end

endmodule

module acq_clock_pin_monitor;

  localparam int PORTS = 14;

  // Ports of the seven macros
  acq_clock_pin_port #(.NAME("u_snap0.port0")) u_snap0_port0 (
    .clk(acq_tb.clk), .scan_en(acq_tb.scan_en),
    .pin_clock(acq_tb.dut.\u_snap0.u_macro .clk0), .pin_select_n(acq_tb.dut.\u_snap0.u_macro .csb0));
  acq_clock_pin_port #(.NAME("u_snap0.port1")) u_snap0_port1 (
    .clk(acq_tb.clk), .scan_en(acq_tb.scan_en),
    .pin_clock(acq_tb.dut.\u_snap0.u_macro .clk1), .pin_select_n(acq_tb.dut.\u_snap0.u_macro .csb1));
  acq_clock_pin_port #(.NAME("u_snap1.port0")) u_snap1_port0 (
    .clk(acq_tb.clk), .scan_en(acq_tb.scan_en),
    .pin_clock(acq_tb.dut.\u_snap1.u_macro .clk0), .pin_select_n(acq_tb.dut.\u_snap1.u_macro .csb0));
  acq_clock_pin_port #(.NAME("u_snap1.port1")) u_snap1_port1 (
    .clk(acq_tb.clk), .scan_en(acq_tb.scan_en),
    .pin_clock(acq_tb.dut.\u_snap1.u_macro .clk1), .pin_select_n(acq_tb.dut.\u_snap1.u_macro .csb1));
  acq_clock_pin_port #(.NAME("u_snap2.port0")) u_snap2_port0 (
    .clk(acq_tb.clk), .scan_en(acq_tb.scan_en),
    .pin_clock(acq_tb.dut.\u_snap2.u_macro .clk0), .pin_select_n(acq_tb.dut.\u_snap2.u_macro .csb0));
  acq_clock_pin_port #(.NAME("u_snap2.port1")) u_snap2_port1 (
    .clk(acq_tb.clk), .scan_en(acq_tb.scan_en),
    .pin_clock(acq_tb.dut.\u_snap2.u_macro .clk1), .pin_select_n(acq_tb.dut.\u_snap2.u_macro .csb1));
  acq_clock_pin_port #(.NAME("u_snap3.port0")) u_snap3_port0 (
    .clk(acq_tb.clk), .scan_en(acq_tb.scan_en),
    .pin_clock(acq_tb.dut.\u_snap3.u_macro .clk0), .pin_select_n(acq_tb.dut.\u_snap3.u_macro .csb0));
  acq_clock_pin_port #(.NAME("u_snap3.port1")) u_snap3_port1 (
    .clk(acq_tb.clk), .scan_en(acq_tb.scan_en),
    .pin_clock(acq_tb.dut.\u_snap3.u_macro .clk1), .pin_select_n(acq_tb.dut.\u_snap3.u_macro .csb1));
  acq_clock_pin_port #(.NAME("u_res.port0")) u_res_port0 (
    .clk(acq_tb.clk), .scan_en(acq_tb.scan_en),
    .pin_clock(acq_tb.dut.\u_res.u_macro .clk0), .pin_select_n(acq_tb.dut.\u_res.u_macro .csb0));
  acq_clock_pin_port #(.NAME("u_res.port1")) u_res_port1 (
    .clk(acq_tb.clk), .scan_en(acq_tb.scan_en),
    .pin_clock(acq_tb.dut.\u_res.u_macro .clk1), .pin_select_n(acq_tb.dut.\u_res.u_macro .csb1));
  acq_clock_pin_port #(.NAME("u_hyp.port0")) u_hyp_port0 (
    .clk(acq_tb.clk), .scan_en(acq_tb.scan_en),
    .pin_clock(acq_tb.dut.\u_hyp.u_macro .clk0), .pin_select_n(acq_tb.dut.\u_hyp.u_macro .csb0));
  acq_clock_pin_port #(.NAME("u_hyp.port1")) u_hyp_port1 (
    .clk(acq_tb.clk), .scan_en(acq_tb.scan_en),
    .pin_clock(acq_tb.dut.\u_hyp.u_macro .clk1), .pin_select_n(acq_tb.dut.\u_hyp.u_macro .csb1));
  acq_clock_pin_port #(.NAME("u_state.port0")) u_state_port0 (
    .clk(acq_tb.clk), .scan_en(acq_tb.scan_en),
    .pin_clock(acq_tb.dut.\u_state.u_macro .clk0), .pin_select_n(acq_tb.dut.\u_state.u_macro .csb0));
  acq_clock_pin_port #(.NAME("u_state.port1")) u_state_port1 (
    .clk(acq_tb.clk), .scan_en(acq_tb.scan_en),
    .pin_clock(acq_tb.dut.\u_state.u_macro .clk1), .pin_select_n(acq_tb.dut.\u_state.u_macro .csb1));

  final begin
    $display("CLOCK_PIN_SUMMARY ports=%0d mismatches=%0d", PORTS,
             u_snap0_port0.missed + u_snap0_port0.extra + u_snap0_port0.unknown
             + u_snap0_port1.missed + u_snap0_port1.extra + u_snap0_port1.unknown
             + u_snap1_port0.missed + u_snap1_port0.extra + u_snap1_port0.unknown
             + u_snap1_port1.missed + u_snap1_port1.extra + u_snap1_port1.unknown
             + u_snap2_port0.missed + u_snap2_port0.extra + u_snap2_port0.unknown
             + u_snap2_port1.missed + u_snap2_port1.extra + u_snap2_port1.unknown
             + u_snap3_port0.missed + u_snap3_port0.extra + u_snap3_port0.unknown
             + u_snap3_port1.missed + u_snap3_port1.extra + u_snap3_port1.unknown
             + u_res_port0.missed + u_res_port0.extra + u_res_port0.unknown
             + u_res_port1.missed + u_res_port1.extra + u_res_port1.unknown
             + u_hyp_port0.missed + u_hyp_port0.extra + u_hyp_port0.unknown
             + u_hyp_port1.missed + u_hyp_port1.extra + u_hyp_port1.unknown
             + u_state_port0.missed + u_state_port0.extra + u_state_port0.unknown
             + u_state_port1.missed + u_state_port1.extra + u_state_port1.unknown);
  end

endmodule

bind acq_tb acq_clock_pin_monitor u_clock_pin_monitor ();
