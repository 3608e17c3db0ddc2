// SRAM models with unknown controls
`timescale 1ns/1ps

module sram_model_x_tb;

  logic        clk;
  logic        csb0;
  logic        web0;
  logic [3:0]  wmask0;
  logic [8:0]  addr0;
  logic [31:0] din0;
  logic        csb1;
  logic [8:0]  addr1;
  wire  [31:0] narrow_dout0;
  wire  [31:0] narrow_dout1;
  wire  [31:0] wide_dout0;
  wire  [31:0] wide_dout1;
  int errors = 0;
  bit wide = 1'b0;

  // Both macros share the controls, the smaller one taking the low address bits
  sky130_sram_1kbyte_1rw1r_32x256_8 u_narrow (
    .clk0(clk), .csb0(csb0 | wide), .web0(web0), .wmask0(wmask0), .addr0(addr0[7:0]), .din0(din0), .dout0(narrow_dout0),
    .clk1(clk), .csb1(csb1 | wide), .addr1(addr1[7:0]), .dout1(narrow_dout1)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_wide (
    .clk0(clk), .csb0(csb0 | !wide), .web0(web0), .wmask0(wmask0), .addr0(addr0), .din0(din0), .dout0(wide_dout0),
    .clk1(clk), .csb1(csb1 | !wide), .addr1(addr1), .dout1(wide_dout1)
  );

  // One cycle of 20 ns: controls set before the rising edge, read data after the falling edge
  task automatic cycle();
    #5 clk = 1'b1;
    #10 clk = 1'b0;
    #5;
  endtask

  task automatic idle();
    csb0 = 1'b1;
    csb1 = 1'b1;
    web0 = 1'b1;
    wmask0 = 4'hf;
  endtask

  task automatic write(input logic [8:0] address, input logic [31:0] data);
    csb0 = 1'b0;
    web0 = 1'b0;
    wmask0 = 4'hf;
    addr0 = address;
    din0 = data;
    cycle();
    idle();
  endtask

  // Read one word on both ports
  task automatic read(input logic [8:0] address, output logic [31:0] word0, output logic [31:0] word1);
    csb0 = 1'b0;
    web0 = 1'b1;
    addr0 = address;
    csb1 = 1'b0;
    addr1 = address;
    cycle();
    word0 = wide ? wide_dout0 : narrow_dout0;
    word1 = wide ? wide_dout1 : narrow_dout1;
    idle();
  endtask

  task automatic expect_word(input logic [8:0] address, input logic [31:0] expected, input string what);
    logic [31:0] word0;
    logic [31:0] word1;
    read(address, word0, word1);
    if (word0 !== expected || word1 !== expected) begin
      errors++;
      $display("sram_model_x: FAILED %s: %s address %0d reads %h on port 0 and %h on port 1, expected %h",
               what, wide ? "512x32" : "256x32", address, word0, word1, expected);
    end
    else
      $display("sram_model_x: %s: %s address %0d reads %h", what, wide ? "512x32" : "256x32", address, word0);
  endtask

  task automatic run_macro();
    logic [31:0] word0;
    logic [31:0] word1;
    $display("sram_model_x: %s macro", wide ? "512x32" : "256x32");

    // Known controls write and read as before
    write(9'd5, 32'h1234_5678);
    write(9'd7, 32'haaaa_5555);
    write(9'd9, 32'h0f0f_0f0f);
    write(9'd11, 32'h3c3c_3c3c);
    write(9'd13, 32'h5a5a_a5a5);
    write(9'd200, 32'hcafe_f00d);
    expect_word(9'd5, 32'h1234_5678, "known controls");

    // Unknown select with a write
    csb0 = 1'bx;
    web0 = 1'b0;
    addr0 = 9'd7;
    din0 = 32'h0;
    cycle();
    idle();
    expect_word(9'd7, 32'hxxxx_xxxx, "write with an unknown select");
    expect_word(9'd5, 32'h1234_5678, "word beside it");

    // Unknown write enable
    csb0 = 1'b0;
    web0 = 1'bz;
    addr0 = 9'd9;
    cycle();
    idle();
    expect_word(9'd9, 32'hxxxx_xxxx, "select with an unknown write enable");

    // Unknown mask bit
    csb0 = 1'b0;
    web0 = 1'b0;
    wmask0 = 4'b1x11;
    addr0 = 9'd11;
    cycle();
    idle();
    expect_word(9'd11, 32'hxxxx_xxxx, "write with an unknown mask bit");

    // Unknown clock edge
    csb0 = 1'b0;
    web0 = 1'b0;
    addr0 = 9'd13;
    din0 = 32'h0;
    #5 clk = 1'bx;
    #10 clk = 1'b0;
    #5;
    idle();
    expect_word(9'd13, 32'hxxxx_xxxx, "write at an unknown clock edge");

    // Unknown address of a deselected port changes nothing
    csb0 = 1'b1;
    web0 = 1'b0;
    addr0 = 9'bx_xxxx_xxxx;
    cycle();
    idle();
    expect_word(9'd5, 32'h1234_5678, "deselected port with an unknown address");

    // Unknown select of the read port
    csb1 = 1'bx;
    addr1 = 9'd5;
    cycle();
    word1 = wide ? wide_dout1 : narrow_dout1;
    idle();
    if (word1 !== 32'hxxxx_xxxx) begin
      errors++;
      $display("sram_model_x: FAILED read port with an unknown select gives %h, expected all X", word1);
    end
    else
      $display("sram_model_x: read port with an unknown select gives %h", word1);

    // Unknown address of a write spoils every word
    csb0 = 1'b0;
    web0 = 1'b0;
    addr0 = {8'd0, 1'bx};
    cycle();
    idle();
    expect_word(9'd5, 32'hxxxx_xxxx, "write with an unknown address bit");
    expect_word(9'd200, 32'hxxxx_xxxx, "word far from it");
  endtask

  initial begin
    clk = 1'b0;
    idle();
    addr0 = 9'd0;
    addr1 = 9'd0;
    din0 = 32'd0;
    #20;
    wide = 1'b0;
    run_macro();
    wide = 1'b1;
    run_macro();
    if (errors == 0)
      $display("SRAM MODEL X PASS");
    else
      $display("SRAM MODEL X FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
