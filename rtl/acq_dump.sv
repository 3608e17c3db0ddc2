// Results dump

module acq_dump
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // commands
  input  logic        start,
  input  logic        abort,
  input  logic        half,
  input  logic [7:0]  count,
  output logic        busy,
  output logic        busy_half,

  // results bank read port
  output logic        res_csb1,
  output logic [8:0]  res_addr1,
  input  logic [31:0] res_dout1,

  // diagnostic records
  output logic        record_valid,
  output logic [63:0] record_beat0,
  output logic [63:0] record_beat1,
  input  logic        record_take
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    HOLD
  } state_t;

  state_t      state;
  logic [1:0]  step;
  logic [6:0]  index;
  logic [7:0]  total;
  logic [31:0] read_data;
  logic [31:0] word0;

  // Register the read data at once
  always_ff @(posedge clk) begin
    read_data <= res_dout1;
  end

  assign res_csb1 = !(state == READ && !step[1]);
  assign res_addr1 = {busy_half, index, step[0]};
  assign busy = state != IDLE;
  assign record_valid = state == HOLD;
  assign record_beat0 = {REC_DIAG, 20'd0, 1'b0, index, 24'd0, total};

  // Read both words of an entry, then offer its record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 2'd0;
      index <= 7'd0;
      total <= 8'd0;
      busy_half <= 1'b0;
      word0 <= 32'd0;
      record_beat1 <= 64'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
            step <= 2'd0;
            index <= 7'd0;
            total <= count;
            busy_half <= half;
          end
        end

        READ: begin
          step <= step + 2'd1;
          if (step == 2'd2) begin
            word0 <= read_data;
          end
          if (step == 2'd3) begin
            record_beat1 <= {word0, read_data};
            state <= HOLD;
          end
        end

        HOLD: begin
          if (record_take) begin
            index <= index + 7'd1;
            step <= 2'd0;
            if ({1'b0, index} + 8'd1 == total) begin
              state <= IDLE;
            end else begin
              state <= READ;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (abort) begin
        state <= IDLE;
      end
    end
  end

endmodule
