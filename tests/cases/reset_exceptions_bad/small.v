// Clear tree of the two resets, small

module acq (clk, rst_n, smp_clk, smp_rst_n, test_mode, scan_en, d_in, q_out);
  input clk;
  input rst_n;
  input smp_clk;
  input smp_rst_n;
  input test_mode;
  input scan_en;
  input d_in;
  output q_out;

  wire one;
  wire test_mode_n;
  wire test_select;
  wire core_reset;
  wire core_rst_n;
  wire core_rst_n_branch;
  wire sum;
  wire gray;
  wire gated_clk;
  wire hyp_clk;
  wire hyp_clk_buffered;
  wire smp_rst_n_buffered;
  wire sample_stage0;
  wire sample_rst_n;
  wire \u_core_reset.u_sync.stage[0] ;
  wire \u_core_reset.u_sync.stage[1] ;
  wire \u_core_reset.staged ;
  wire \u_seq.count[0] ;
  wire \u_seq.total[0] ;
  wire \u_seq.value[0] ;
  wire \u_seq.extra[0] ;
  wire \u_sample_reset.u_sync.stage[1] ;
  wire \u_capture.u_packer.count[0] ;
  wire \u_capture.u_packer.gray_low[0] ;
  wire word_next;
  wire \u_capture.u_packer.word[0] ;

  // Core reset synchronizer and stage
  sky130_fd_sc_hd__conb_1 tie (.HI(one));
  sky130_fd_sc_hd__sdfrtp_1 \u_core_reset.u_sync.stage[0]$_DFF_PN0_  (.CLK(clk), .D(one), .Q(\u_core_reset.u_sync.stage[0] ),
    .RESET_B(rst_n), .SCD(d_in), .SCE(scan_en));
  sky130_fd_sc_hd__sdfrtp_1 \u_core_reset.u_sync.stage[1]$_DFF_PN0_  (.CLK(clk), .D(\u_core_reset.u_sync.stage[0] ),
    .Q(\u_core_reset.u_sync.stage[1] ), .RESET_B(rst_n), .SCD(d_in), .SCE(scan_en));
  sky130_fd_sc_hd__sdfxtp_1 \u_core_reset.staged$_DFF_P_  (.CLK(clk), .D(\u_core_reset.u_sync.stage[1] ),
    .Q(\u_core_reset.staged ), .SCD(d_in), .SCE(scan_en));

  // Test mode selections and the core tree
  sky130_fd_sc_hd__inv_1 test_invert (.A(test_mode), .Y(test_mode_n));
  sky130_fd_sc_hd__inv_2 test_drive (.A(test_mode_n), .Y(test_select));
  sky130_fd_sc_hd__mux2i_1 core_select (.A0(\u_core_reset.staged ), .A1(rst_n), .S(test_select), .Y(core_reset));
  sky130_fd_sc_hd__inv_2 core_drive (.A(core_reset), .Y(core_rst_n));
  sky130_fd_sc_hd__buf_2 core_branch (.A(core_rst_n), .X(core_rst_n_branch));

  // Core logic
  sky130_fd_sc_hd__sdfrtp_1 \u_seq.count[0]$_DFF_PP0_  (.CLK(clk), .D(d_in), .Q(\u_seq.count[0] ),
    .RESET_B(core_rst_n_branch), .SCD(d_in), .SCE(scan_en));
  sky130_fd_sc_hd__xor2_1 sum_gate (.A(\u_seq.count[0] ), .B(d_in), .X(sum));
  sky130_fd_sc_hd__sdfrtp_1 \u_seq.total[0]$_DFF_PP0_  (.CLK(clk), .D(sum), .Q(\u_seq.total[0] ),
    .RESET_B(core_rst_n), .SCD(d_in), .SCE(scan_en));
  sky130_fd_sc_hd__sdfxtp_1 \u_seq.value[0]$_DFF_P_  (.CLK(clk), .D(sum), .Q(\u_seq.value[0] ), .SCD(d_in), .SCE(scan_en));
  sky130_fd_sc_hd__sdfrtp_1 \u_seq.extra[0]$_DFF_PP0_  (.CLK(clk), .D(sum), .Q(\u_seq.extra[0] ),
    .RESET_B(core_rst_n_branch), .SCD(d_in), .SCE(scan_en));
  sky130_fd_sc_hd__sdfrtp_1 \u_link.ready$_DFF_PP0_  (.CLK(clk), .D(sum), .Q(q_out),
    .RESET_B(\u_core_reset.u_sync.stage[1] ), .SCD(d_in), .SCE(scan_en));
  sky130_fd_sc_hd__sdlclkp_1 \u_seq.u_gate.u_cell  (.CLK(clk), .GATE(sum), .SCE(scan_en), .GCLK(gated_clk));
  sky130_fd_sc_hd__sdlclkp_1 \u_hyp.u_clock_gate.u_cell  (.CLK(clk), .GATE(\u_seq.value[0] ), .SCE(scan_en),
    .GCLK(hyp_clk));
  sky130_fd_sc_hd__clkbuf_2 hyp_clock_drive (.A(hyp_clk), .X(hyp_clk_buffered));
  sky130_sram_1kbyte_1rw1r_32x256_8 \u_hyp.u_macro  (.clk0(hyp_clk_buffered), .csb0(\u_seq.total[0] ),
    .addr0({sum, d_in, d_in, d_in, d_in, d_in, d_in, d_in}));

  // Sample reset synchronizer, selection and logic
  sky130_fd_sc_hd__buf_2 sample_port (.A(smp_rst_n), .X(smp_rst_n_buffered));
  sky130_fd_sc_hd__sdfrtp_1 \u_sample_reset.u_sync.stage[0]$_DFF_PN0_  (.CLK(smp_clk), .D(one), .Q(sample_stage0),
    .RESET_B(smp_rst_n_buffered), .SCD(d_in), .SCE(scan_en));
  sky130_fd_sc_hd__sdfrtp_1 \u_sample_reset.u_sync.stage[1]$_DFF_PN0_  (.CLK(smp_clk), .D(sample_stage0),
    .Q(\u_sample_reset.u_sync.stage[1] ), .RESET_B(smp_rst_n_buffered), .SCD(d_in), .SCE(scan_en));
  sky130_fd_sc_hd__mux2_1 sample_select (.A0(\u_sample_reset.u_sync.stage[1] ), .A1(smp_rst_n_buffered), .S(test_select),
    .X(sample_rst_n));
  sky130_fd_sc_hd__sdfstp_1 \u_capture.u_packer.count[0]$_DFF_PP1_  (.CLK(smp_clk), .D(d_in),
    .Q(\u_capture.u_packer.count[0] ), .SET_B(sample_rst_n), .SCD(d_in), .SCE(scan_en));
  sky130_fd_sc_hd__xor2_1 gray_gate (.A(\u_capture.u_packer.count[0] ), .B(d_in), .X(gray));
  sky130_fd_sc_hd__sdfrtp_1 \u_capture.u_packer.gray_low[0]$_DFF_PP0_  (.CLK(smp_clk), .D(gray),
    .Q(\u_capture.u_packer.gray_low[0] ), .RESET_B(sample_rst_n), .SCD(d_in), .SCE(scan_en));
  sky130_fd_sc_hd__xor2_1 word_gate (.A(\u_capture.u_packer.gray_low[0] ), .B(\u_capture.u_packer.count[0] ),
    .X(word_next));
  sky130_fd_sc_hd__sdfrtp_1 \u_capture.u_packer.word[0]$_DFF_PP0_  (.CLK(smp_clk), .D(word_next),
    .Q(\u_capture.u_packer.word[0] ), .RESET_B(sample_rst_n), .SCD(d_in), .SCE(scan_en));

endmodule
