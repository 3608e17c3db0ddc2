// Scan chains with a wrong order and a break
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
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire first_q;
  wire second_q;
  wire third_q;
  wire broken_q;
  wire tail_q;

  assign hyp_ready = 1'b0;
  assign tk_wake_ack = 1'b0;
  assign rsd_data = 64'b0;
  assign rsd_last = 1'b0;
  assign rsd_valid = 1'b0;

  // Chain 0 runs first, second, third, but the chain file lists first, third, second
  sky130_fd_sc_hd__sdfxtp_1 first (.CLK(clk), .D(1'b0), .SCD(scan_in[0]), .SCE(scan_en), .Q(first_q));
  sky130_fd_sc_hd__sdfxtp_1 second (.CLK(clk), .D(1'b0), .SCD(first_q), .SCE(scan_en), .Q(second_q));
  sky130_fd_sc_hd__sdfxtp_1 third (.CLK(clk), .D(1'b0), .SCD(second_q), .SCE(scan_en), .Q(third_q));
  assign scan_out[0] = third_q;

  // Chain 1 breaks: the tail flop shifts in a constant
  sky130_fd_sc_hd__sdfxtp_1 broken (.CLK(smp_clk), .D(1'b0), .SCD(scan_in[1]), .SCE(scan_en), .Q(broken_q));
  sky130_fd_sc_hd__sdfxtp_1 tail (.CLK(smp_clk), .D(1'b0), .SCD(1'b0), .SCE(scan_en), .Q(tail_q));
  assign scan_out[1] = tail_q;
endmodule
