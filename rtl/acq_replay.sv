// Snapshot replay

module acq_replay
  import acq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             start,
  input  logic [4:0]       passes,
  input  logic             abort,
  output logic             busy,
  input  logic             wr_en,
  input  logic [10:0]      wr_addr,
  input  logic [31:0]      wr_data,
  output logic [3:0]       snap_csb,
  output logic [3:0]       snap_web,
  output logic [3:0][3:0]  snap_wmask,
  output logic [3:0][8:0]  snap_addr,
  output logic [3:0][31:0] snap_din,
  input  logic [3:0][31:0] snap_dout,
  output logic             bc_valid,
  output word_code_t       bc_code,
  output logic [31:0]      bc_word
);

  // Millisecond edges in words, from 4,092 samples a millisecond and 8 samples a word
  localparam int SPLIT_WORD_0 = MS_SAMPLES / 8;
  localparam int BOUNDARY_WORD = 2 * MS_SAMPLES / 8 - 1;
  localparam int SPLIT_WORD_1 = 3 * MS_SAMPLES / 8;
  localparam int LAST_WORD = SNAP_WORDS - 1;

  logic        reading;
  logic [10:0] word;
  logic [4:0]  passes_left;
  word_code_t  word_code;
  logic        issue_valid;
  logic [3:0]  issue_select;
  logic [1:0]  issue_bank;
  logic [8:0]  issue_row;
  word_code_t  issue_code;
  logic        access_valid;
  logic [3:0]  access_select;
  logic [1:0]  access_bank;
  word_code_t  access_code;
  logic        bank_valid;
  logic [1:0]  bank_index;
  word_code_t  bank_code;
  logic [3:0][31:0] bank_word;
  logic [3:0]  write_select;
  logic [3:0]  bank_clk;

  // Code each word by its place in the pass
  always_comb begin
    if (word == 11'd0) begin
      word_code = WORD_FIRST;
    end else if (word == 11'(SPLIT_WORD_0) || word == 11'(SPLIT_WORD_1)) begin
      word_code = WORD_SPLIT;
    end else if (word == 11'(BOUNDARY_WORD)) begin
      word_code = WORD_BOUNDARY;
    end else if (word == 11'(LAST_WORD)) begin
      word_code = WORD_LAST;
    end else begin
      word_code = WORD_NONE;
    end
  end

  // Walk the words of each pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      word <= '0;
      passes_left <= '0;
    end else if (abort) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      word <= '0;
      passes_left <= passes;
    end else if (reading) begin
      if (word == 11'(LAST_WORD)) begin
        word <= '0;
        passes_left <= passes_left - 5'd1;
        reading <= (passes_left > 5'd1);
      end else begin
        word <= word + 11'd1;
      end
    end
  end

  // Issue one read a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_select <= '0;
      issue_bank <= '0;
      issue_row <= '0;
      issue_code <= WORD_NONE;
    end else begin
      issue_valid <= reading && !abort;
      issue_select <= (reading && !abort) ? 4'b0001 << word[10:9] : 4'b0000;
      issue_bank <= word[10:9];
      issue_row <= word[8:0];
      issue_code <= word_code;
    end
  end

  // Share port 0 with the capture writes while no replay runs
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_select[b] = wr_en && !busy && (wr_addr[10:9] == 2'(b));
      snap_csb[b] = !(issue_select[b] || write_select[b]);
      snap_web[b] = !write_select[b];
      snap_wmask[b] = 4'hf;
      snap_addr[b] = busy ? issue_row : wr_addr[8:0];
      snap_din[b] = wr_data;
    end
  end

  // Follow the access through the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_select <= '0;
      access_bank <= '0;
      access_code <= WORD_NONE;
      bank_valid <= 1'b0;
      bank_index <= '0;
      bank_code <= WORD_NONE;
    end else begin
      access_valid <= issue_valid && !abort;
      access_select <= abort ? 4'd0 : issue_select;
      access_bank <= issue_bank;
      access_code <= issue_code;
      bank_valid <= access_valid && !abort;
      bank_index <= access_bank;
      bank_code <= access_code;
    end
  end

  // Register each bank's read data at the macro, held in test mode because the macro outputs are unknown then
  for (genvar b = 0; b < 4; b++) begin : g_bank
    acq_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (access_select[b] && !test_mode),
      .test_enable (scan_en),
      .gclk        (bank_clk[b])
    );

    logic [31:0] data;

    always_ff @(posedge bank_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= snap_dout[b];
      end
    end

    assign bank_word[b] = data;
  end

  // Broadcast register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_code <= WORD_NONE;
      bc_word <= '0;
    end else begin
      bc_valid <= bank_valid && !abort;
      bc_code <= bank_code;
      bc_word <= bank_word[bank_index];
    end
  end

  // Stay busy until the last word has left the broadcast register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (abort) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else begin
      busy <= reading || issue_valid || access_valid || bank_valid;
    end
  end

endmodule
