// Ready flop without a reset
module acq (clk, rst_n, smp_clk, smp_rst_n, smp_i, smp_q, hyp_data, hyp_last, hyp_valid, hyp_ready,
  tk_epoch, tk_wake_req, tk_wake_ack, rsd_data, rsd_last, rsd_valid, rsd_ready, scan_en, test_mode,
  scan_in, scan_out);
  input clk;
  input rst_n;
  input smp_clk;
  input smp_rst_n;
  input [1:0] smp_i;
  input [1:0] smp_q;
  input [31:0] hyp_data;
  input hyp_last;
  input hyp_valid;
  output hyp_ready;
  input tk_epoch;
  input tk_wake_req;
  output tk_wake_ack;
  output [63:0] rsd_data;
  output rsd_last;
  output rsd_valid;
  input rsd_ready;
  input scan_en;
  input test_mode;
  input [8:0] scan_in;
  output [8:0] scan_out;
  wire ready_q;

  assign tk_wake_ack = 1'b0;
  assign rsd_data = 64'b0;
  assign rsd_last = 1'b0;
  assign rsd_valid = 1'b0;
  assign scan_out = 9'b0;

  // The ready flop holds its own value, so it stays unknown after reset
  sky130_fd_sc_hd__dfxtp_1 ready (.CLK(clk), .D(ready_q), .Q(ready_q));
  assign hyp_ready = ready_q;
endmodule
