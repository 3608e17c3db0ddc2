// Reseed output stage

module acq_rsd_out
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // south link
  output logic [63:0] rsd_data,
  output logic        rsd_last,
  output logic        rsd_valid,
  input  logic        rsd_ready,

  // reseed records
  input  logic        reseed_valid,
  input  logic [63:0] reseed_beat0,
  input  logic [63:0] reseed_beat1,
  input  logic        reseed_state,
  input  logic [3:0]  reseed_slot,
  output logic        reseed_take,
  input  logic        reseed_busy,
  output logic        publish,

  // diagnostic records
  input  logic        diag_valid,
  input  logic [63:0] diag_beat0,
  input  logic [63:0] diag_beat1,
  output logic        diag_take,

  // status events
  input  logic        reject,
  input  logic [3:0]  reject_code,
  input  logic [3:0]  reject_type,
  input  logic        capture_done_event,
  input  logic [31:0] capture_start,
  input  logic        capture_error_event,
  input  logic [1:0]  capture_error_cause,
  input  logic        search_done_event,
  input  logic [7:0]  search_done_count,
  input  logic        search_aborted_event,
  input  logic [1:0]  search_aborted_cause,
  input  logic        no_results,

  // state table write port
  output logic        state_csb0,
  output logic        state_web0,
  output logic [7:0]  state_addr0,
  output logic [31:0] state_din0,
  input  logic        config_request,
  input  logic [7:0]  config_address,
  input  logic [31:0] config_data,
  output logic        config_grant
);

  typedef struct packed {
    logic [3:0]   slot;
    logic [127:0] words;
  } state_record_t;

  // pending status records
  logic        flush_pending;
  logic        reject_pending;
  logic [3:0]  reject_code_held;
  logic [3:0]  reject_type_held;
  logic [7:0]  reject_count;
  logic        capture_done_pending;
  logic [31:0] capture_done_value;
  logic        capture_error_pending;
  logic [1:0]  capture_error_value;
  logic        search_done_pending;
  logic [7:0]  search_done_value;
  logic        search_aborted_pending;
  logic [1:0]  search_aborted_value;
  logic        no_results_pending;
  logic        status_pending;

  // record sequencing
  logic        second_beat;
  logic [63:0] held_beat;
  logic        room;
  logic        push;
  logic [63:0] push_data;
  logic        push_last;
  logic        send_flush;
  logic        send_reseed;
  logic        send_status;
  logic        send_diag;
  logic [3:0]  status_code;
  logic [63:0] status_beat;

  // link buffer
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;

  // state table writer
  state_record_t writer [2];
  logic          writer_head;
  logic          writer_tail;
  logic [1:0]    writer_count;
  logic [1:0]    writer_word;
  logic          writer_room;
  logic          writer_push;
  logic          writer_pop;

  assign status_pending = reject_pending || capture_done_pending || capture_error_pending
                       || search_done_pending || search_aborted_pending || no_results_pending;

  // Choose the status record, rejection first, then by code
  always_comb begin
    if (reject_pending) begin
      status_code = reject_code_held;
      status_beat = {REC_STATUS, reject_code_held, reject_type_held, reject_count, 12'd0, 32'd0};
    end else if (capture_done_pending) begin
      status_code = ST_CAPTURE_DONE;
      status_beat = {REC_STATUS, ST_CAPTURE_DONE, 24'd0, capture_done_value};
    end else if (capture_error_pending) begin
      status_code = ST_CAPTURE_ERROR;
      status_beat = {REC_STATUS, ST_CAPTURE_ERROR, 24'd0, 30'd0, capture_error_value};
    end else if (search_done_pending) begin
      status_code = ST_SEARCH_DONE;
      status_beat = {REC_STATUS, ST_SEARCH_DONE, 24'd0, 24'd0, search_done_value};
    end else if (search_aborted_pending) begin
      status_code = ST_SEARCH_ABORTED;
      status_beat = {REC_STATUS, ST_SEARCH_ABORTED, 24'd0, 30'd0, search_aborted_value};
    end else begin
      status_code = ST_NO_RESULTS;
      status_beat = {REC_STATUS, ST_NO_RESULTS, 56'd0};
    end
  end

  // Pick the next record at a record boundary
  assign room = !skid_valid;
  assign writer_room = writer_count != 2'd2;
  assign send_flush = room && !second_beat && flush_pending;
  assign send_reseed = room && !second_beat && !flush_pending && reseed_valid && writer_room;
  assign send_status = room && !second_beat && !flush_pending && !reseed_busy && status_pending;
  assign send_diag = room && !second_beat && !flush_pending && !reseed_busy && !status_pending && diag_valid;
  assign reseed_take = send_reseed;
  assign publish = send_status && !reject_pending && status_code == ST_SEARCH_DONE;
  assign diag_take = send_diag;

  always_comb begin
    push = 1'b0;
    push_data = 64'd0;
    push_last = 1'b0;
    if (second_beat) begin
      push = room;
      push_data = held_beat;
      push_last = 1'b1;
    end else if (send_flush) begin
      push = 1'b1;
      push_data = {REC_FLUSH, 60'd0};
      push_last = 1'b1;
    end else if (send_reseed) begin
      push = 1'b1;
      push_data = reseed_beat0;
    end else if (send_status) begin
      push = 1'b1;
      push_data = status_beat;
    end else if (send_diag) begin
      push = 1'b1;
      push_data = diag_beat0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
      held_beat <= 64'd0;
      flush_pending <= 1'b1;
    end else begin
      if (second_beat && room) begin
        second_beat <= 1'b0;
      end
      if (send_flush) begin
        flush_pending <= 1'b0;
      end
      if (send_reseed) begin
        second_beat <= 1'b1;
        held_beat <= reseed_beat1;
      end
      if (send_status) begin
        second_beat <= 1'b1;
        held_beat <= 64'd0;
      end
      if (send_diag) begin
        second_beat <= 1'b1;
        held_beat <= diag_beat1;
      end
    end
  end

  // Merge rejections into one pending record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reject_pending <= 1'b0;
      reject_code_held <= 4'd0;
      reject_type_held <= 4'd0;
      reject_count <= 8'd0;
    end else if (reject && (!reject_pending || (send_status && reject_pending))) begin
      reject_pending <= 1'b1;
      reject_code_held <= reject_code;
      reject_type_held <= reject_type;
      reject_count <= 8'd1;
    end else if (send_status && reject_pending) begin
      reject_pending <= 1'b0;
    end else if (reject && reject_count != 8'd255) begin
      reject_count <= reject_count + 8'd1;
    end
  end

  // Keep one pending record of each other code, the newest event winning
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_done_pending <= 1'b0;
      capture_done_value <= 32'd0;
      capture_error_pending <= 1'b0;
      capture_error_value <= 2'd0;
      search_done_pending <= 1'b0;
      search_done_value <= 8'd0;
      search_aborted_pending <= 1'b0;
      search_aborted_value <= 2'd0;
      no_results_pending <= 1'b0;
    end else begin
      if (send_status && !reject_pending) begin
        case (status_code)
          ST_CAPTURE_DONE:   capture_done_pending <= 1'b0;
          ST_CAPTURE_ERROR:  capture_error_pending <= 1'b0;
          ST_SEARCH_DONE:    search_done_pending <= 1'b0;
          ST_SEARCH_ABORTED: search_aborted_pending <= 1'b0;
          default:           no_results_pending <= 1'b0;
        endcase
      end
      if (capture_done_event) begin
        capture_done_pending <= 1'b1;
        capture_done_value <= capture_start;
      end
      if (capture_error_event) begin
        capture_error_pending <= 1'b1;
        capture_error_value <= capture_error_cause;
      end
      if (search_done_event) begin
        search_done_pending <= 1'b1;
        search_done_value <= search_done_count;
      end
      if (search_aborted_event) begin
        search_aborted_pending <= 1'b1;
        search_aborted_value <= search_aborted_cause;
      end
      if (no_results) begin
        no_results_pending <= 1'b1;
      end
    end
  end

  // The valid flops are cleared at a clock edge, never asynchronously, so the
  // receiver sees them change only at edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsd_valid <= 1'b0;
      rsd_data <= 64'd0;
      rsd_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= 64'd0;
      skid_last <= 1'b0;
    end else if (!rsd_valid || rsd_ready) begin
      if (skid_valid) begin
        rsd_valid <= 1'b1;
        rsd_data <= skid_data;
        rsd_last <= skid_last;
        skid_valid <= push;
        skid_data <= push_data;
        skid_last <= push_last;
      end else begin
        rsd_valid <= push;
        rsd_data <= push_data;
        rsd_last <= push_last;
      end
    end else if (push) begin
      skid_valid <= 1'b1;
      skid_data <= push_data;
      skid_last <= push_last;
    end
  end

  // Queue the state table words of each reseed record
  assign writer_push = send_reseed && reseed_state;
  assign writer_pop = writer_count != 2'd0 && writer_word == 2'd3;
  assign config_grant = writer_count == 2'd0;

  always_ff @(posedge clk) begin
    if (writer_push) begin
      writer[writer_tail] <= '{slot: reseed_slot, words: {reseed_beat0, reseed_beat1}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_head <= 1'b0;
      writer_tail <= 1'b0;
      writer_count <= 2'd0;
      writer_word <= 2'd0;
    end else begin
      if (writer_push) begin
        writer_tail <= !writer_tail;
      end
      if (writer_count != 2'd0) begin
        writer_word <= writer_word + 2'd1;
      end
      if (writer_pop) begin
        writer_head <= !writer_head;
      end
      writer_count <= writer_count + {1'b0, writer_push} - {1'b0, writer_pop};
    end
  end

  // Write one word a cycle, the reseed writer ahead of slot configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_csb0 <= 1'b1;
      state_web0 <= 1'b1;
      state_addr0 <= 8'd0;
      state_din0 <= 32'd0;
    end else if (writer_count != 2'd0) begin
      state_csb0 <= 1'b0;
      state_web0 <= 1'b0;
      state_addr0 <= {2'd0, writer[writer_head].slot, writer_word};
      state_din0 <= writer[writer_head].words[127 - 32 * writer_word -: 32];
    end else if (config_request) begin
      state_csb0 <= 1'b0;
      state_web0 <= 1'b0;
      state_addr0 <= config_address;
      state_din0 <= config_data;
    end else begin
      state_csb0 <= 1'b1;
      state_web0 <= 1'b1;
    end
  end

endmodule
