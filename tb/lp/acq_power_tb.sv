// Power windows of the bench
`timescale 1ns/1ps

module acq_power_tb;

  import "DPI-C" function void power_window(input string name, input int open);
  import "DPI-C" function void power_edge();

  localparam logic [3:0] PKT_SEARCH_START = 4'd3;
  localparam logic [3:0] REC_STATUS = 4'd2;
  localparam logic [3:0] CAPTURE_DONE = 4'd3;
  localparam logic [3:0] CAPTURE_ERROR = 4'd4;
  localparam logic [3:0] SEARCH_DONE = 4'd5;
  localparam logic [3:0] SEARCH_ABORTED = 4'd6;

  acq_tb tb ();

  // Framing of both links
  bit hyp_header = 1'b1;
  bit rsd_first = 1'b1;
  bit wake_before = 1'b0;

  // Open windows
  bit capture_open = 1'b0;
  bit search_open = 1'b0;
  int captures = 0;
  int searches = 0;
  string capture_name;
  string search_name;
  realtime capture_start;
  realtime search_start;
  int search_hyps = 0;

  function automatic void open_window(input string name, input string what);
    $display("[%t] power: window %s opens at %s", $realtime, name, what);
    power_window(name, 1);
  endfunction

  function automatic void close_window(input string name, input realtime start, input string what);
    $display("[%t] power: window %s closes at %s after %0.3f ns", $realtime, name, what, $realtime - start);
    power_window(name, 0);
  endfunction

  // Tell the harness of every clock edge, where it samples the activity
  always @(tb.clk or tb.smp_clk)
    power_edge();

  // Mark the windows from the ports at each rising edge of clk
  always @(posedge tb.clk) begin
    if (!tb.rst_n) begin
      hyp_header = 1'b1;
      rsd_first = 1'b1;
    end else begin

      // Wake request to the capture record
      if (tb.tk_wake_req && !wake_before && !tb.tk_wake_ack && !capture_open) begin
        captures++;
        capture_name = $sformatf("capture_%0d", captures);
        capture_start = $realtime;
        capture_open = 1'b1;
        open_window(capture_name, "the wake request");
      end

      // Accepted SEARCH_START to the search's end record
      if (tb.hyp_valid && tb.hyp_ready) begin
        if (hyp_header && tb.hyp_data[31:28] == PKT_SEARCH_START && !search_open) begin
          searches++;
          search_name = $sformatf("search_%0d", searches);
          search_start = $realtime;
          search_hyps = tb.hyp_data[27:16];
          search_open = 1'b1;
          open_window(search_name, $sformatf("SEARCH_START of %0d hypotheses", search_hyps));
        end
        hyp_header = tb.hyp_last;
      end

      // Status records close the windows at their first beat
      if (tb.rsd_valid && tb.rsd_ready) begin
        if (rsd_first && tb.rsd_data[63:60] == REC_STATUS) begin
          if (capture_open && tb.rsd_data[59:56] inside {CAPTURE_DONE, CAPTURE_ERROR}) begin
            capture_open = 1'b0;
            close_window(capture_name, capture_start,
                         $sformatf("status %0d value %0d", tb.rsd_data[59:56], tb.rsd_data[31:0]));
          end
          if (search_open && tb.rsd_data[59:56] inside {SEARCH_DONE, SEARCH_ABORTED}) begin
            search_open = 1'b0;
            close_window(search_name, search_start,
                         $sformatf("status %0d value %0d", tb.rsd_data[59:56], tb.rsd_data[31:0]));
          end
        end
        rsd_first = tb.rsd_last;
      end
    end
    wake_before = tb.rst_n && tb.tk_wake_req;
  end

endmodule
