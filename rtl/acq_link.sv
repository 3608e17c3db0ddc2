// Hypothesis link

module acq_link
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // north link
  input  logic [31:0] hyp_data,
  input  logic        hyp_last,
  input  logic        hyp_valid,
  output logic        hyp_ready,

  // engine state
  input  logic        search_busy,
  input  logic        snapshot_valid,
  input  logic        capture_busy,
  input  logic        dump_busy,
  input  logic        results_valid,

  // hypothesis table writes
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [31:0] table_data,

  // slot configuration writes
  output logic        config_request,
  input  logic        config_grant,
  output logic [7:0]  config_address,
  output logic [31:0] config_data,

  // commands
  output logic        search_start,
  output logic [7:0]  search_count,
  output logic        dump_start,
  output logic        abort,
  output logic        no_results,

  // rejections
  output logic        reject,
  output logic [3:0]  reject_code,
  output logic [3:0]  reject_type
);

  typedef enum logic [1:0] {
    DISCARD,
    HEADER,
    PAYLOAD,
    SKIP
  } state_t;

  // input buffer
  logic [32:0] entry [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic        pop;

  // decoder state
  state_t      state;
  state_t      state_next;
  logic [15:0] remaining;
  logic [15:0] remaining_next;
  logic        ignore;
  logic        ignore_next;
  logic        rejected;
  logic        rejected_next;
  logic        to_table;
  logic        to_table_next;
  logic [7:0]  address;
  logic [7:0]  address_next;
  logic [3:0]  packet_type;
  logic [3:0]  packet_type_next;
  logic        table_write_next;

  // head word fields
  logic        word_valid;
  logic [31:0] word;
  logic        word_last;
  logic [3:0]  word_type;
  logic [11:0] word_argument;
  logic [15:0] word_length;
  logic [16:0] table_end;
  logic        format_bad;
  logic        engine_busy;

  // Accept a port word into the buffer
  assign push = hyp_valid && hyp_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {hyp_last, hyp_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
    end
  end

  // The ready flop is cleared at a clock edge, never asynchronously, so the
  // sender sees it change only at edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hyp_ready <= 1'b0;
    end else begin
      hyp_ready <= count_next != 2'd2;
    end
  end

  // Split the head word
  assign word_valid = count != 2'd0;
  assign word = entry[read_pointer][31:0];
  assign word_last = entry[read_pointer][32];
  assign word_type = word[31:28];
  assign word_argument = word[27:16];
  assign word_length = word[15:0];
  assign table_end = {5'd0, word_argument} + {1'b0, word_length};

  // Check the header format
  always_comb begin
    case (word_type)
      PKT_NULL:         format_bad = word_length != 16'd0;
      PKT_SLOT_CONFIG:  format_bad = word_argument > 12'd11 || word_length != 16'd2;
      PKT_TABLE_WRITE:  format_bad = word_length == 16'd0 || table_end > 17'd256;
      PKT_SEARCH_START: format_bad = word_argument == 12'd0 || word_argument > 12'd128 || word_length != 16'd0;
      PKT_RESULTS_DUMP: format_bad = word_length != 16'd0;
      PKT_ABORT:        format_bad = word_length != 16'd0;
      default:          format_bad = 1'b1;
    endcase
  end

  assign engine_busy = search_busy || !snapshot_valid || capture_busy;

  // Decode one word a cycle
  always_comb begin
    state_next = state;
    remaining_next = remaining;
    ignore_next = ignore;
    rejected_next = rejected;
    to_table_next = to_table;
    address_next = address;
    packet_type_next = packet_type;
    pop = 1'b0;
    table_write_next = 1'b0;
    config_request = 1'b0;
    search_start = 1'b0;
    dump_start = 1'b0;
    abort = 1'b0;
    no_results = 1'b0;
    reject = 1'b0;
    reject_code = ST_REJECT_FORMAT;
    reject_type = packet_type;

    case (state)
      DISCARD: begin
        pop = word_valid;
        if (word_valid && word_last) begin
          state_next = HEADER;
        end
      end

      SKIP: begin
        pop = word_valid;
        if (word_valid && word_last) begin
          state_next = HEADER;
        end
      end

      HEADER: begin
        pop = word_valid;
        reject_type = word_type;
        if (word_valid) begin
          packet_type_next = word_type;
          remaining_next = word_length;
          ignore_next = 1'b0;
          rejected_next = 1'b0;
          to_table_next = word_type == PKT_TABLE_WRITE;
          if (word_type == PKT_TABLE_WRITE) begin
            address_next = word_argument[7:0];
          end else begin
            address_next = 8'd64 + {word_argument[6:0], 1'b0};
          end
        end

        if (!word_valid) begin
          state_next = HEADER;
        end else if (word_length == 16'd0 && !word_last) begin
          reject = 1'b1;
          state_next = SKIP;
        end else if (word_length != 16'd0 && word_last) begin
          reject = 1'b1;
        end else if (format_bad) begin
          reject = 1'b1;
          ignore_next = 1'b1;
          rejected_next = 1'b1;
          if (word_length != 16'd0) begin
            state_next = PAYLOAD;
          end
        end else begin
          case (word_type)
            PKT_SLOT_CONFIG, PKT_TABLE_WRITE: begin
              state_next = PAYLOAD;
              if (search_busy) begin
                reject = 1'b1;
                reject_code = ST_REJECT_BUSY;
                ignore_next = 1'b1;
                rejected_next = 1'b1;
              end
            end
            PKT_SEARCH_START: begin
              if (engine_busy) begin
                reject = 1'b1;
                reject_code = ST_REJECT_BUSY;
              end else begin
                search_start = 1'b1;
              end
            end
            PKT_RESULTS_DUMP: begin
              if (dump_busy) begin
                reject = 1'b1;
                reject_code = ST_REJECT_BUSY;
              end else if (!results_valid) begin
                no_results = 1'b1;
              end else begin
                dump_start = 1'b1;
              end
            end
            PKT_ABORT: begin
              abort = 1'b1;
            end
            default: begin
            end
          endcase
        end
      end

      PAYLOAD: begin
        if (word_valid && word_last && remaining != 16'd1) begin
          pop = 1'b1;
          reject = !rejected;
          state_next = HEADER;
        end else if (word_valid && !word_last && remaining == 16'd1) begin
          pop = 1'b1;
          reject = !rejected;
          rejected_next = 1'b1;
          state_next = SKIP;
        end else if (word_valid) begin
          config_request = !ignore && !to_table;
          pop = ignore || to_table || config_grant;
          table_write_next = !ignore && to_table;
          if (pop) begin
            remaining_next = remaining - 16'd1;
            address_next = address + 8'd1;
            if (remaining == 16'd1) begin
              state_next = HEADER;
            end
          end
        end
      end

      default: begin
        state_next = DISCARD;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DISCARD;
      remaining <= 16'd0;
      ignore <= 1'b0;
      rejected <= 1'b0;
      to_table <= 1'b0;
      address <= 8'd0;
      packet_type <= PKT_NULL;
      table_write <= 1'b0;
    end else begin
      state <= state_next;
      remaining <= remaining_next;
      ignore <= ignore_next;
      rejected <= rejected_next;
      to_table <= to_table_next;
      address <= address_next;
      packet_type <= packet_type_next;
      table_write <= table_write_next;
    end
  end

  // Register the table write
  always_ff @(posedge clk) begin
    if (table_write_next) begin
      table_address <= address;
      table_data <= word;
    end
  end

  assign config_address = address;
  assign config_data = word;
  assign search_count = word_argument[7:0];

endmodule
