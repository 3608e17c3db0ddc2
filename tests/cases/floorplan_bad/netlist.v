// Netlist of a bad floorplan: the SRAMs and a few cells, far too small for the outline
module acq (clk);
  input clk;
  wire n1, n2;
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_snap0.u_ram  (.clk0(clk));
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_snap1.u_ram  (.clk0(clk));
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_snap2.u_ram  (.clk0(clk));
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_snap3.u_ram  (.clk0(clk));
  sky130_sram_1kbyte_1rw1r_32x256_8 \u_res.u_ram  (.clk0(clk));
  sky130_sram_1kbyte_1rw1r_32x256_8 \u_hyp.u_ram  (.clk0(clk));
  sky130_sram_1kbyte_1rw1r_32x256_8 \u_state.u_ram  (.clk0(clk));
  sky130_fd_sc_hd__dfxtp_1 flop (.CLK(clk), .D(n1), .Q(n2));
  sky130_fd_sc_hd__inv_1 invert (.A(n2), .Y(n1));
endmodule
