// Wake and capture control

module acq_wake
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // timekeeper
  input  logic        tk_wake_req,
  output logic        tk_wake_ack,

  // engine state
  input  logic        search_busy,
  input  logic        search_start,

  // capture unit
  output logic        cap_start,
  output logic        cap_abort,
  input  logic        cap_ready,
  input  logic        cap_done,
  input  logic [31:0] cap_start_count,
  input  logic        cap_error,
  input  logic        smp_fault,
  input  logic [1:0]  smp_fault_cause,

  // snapshot
  output logic        snapshot_valid,
  output logic [31:0] snapshot_start,
  output logic        capture_busy,

  // status events
  output logic        capture_done_event,
  output logic        capture_error_event,
  output logic [1:0]  capture_error_cause
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_READY,
    CAPTURE,
    ACKED
  } state_t;

  state_t     state;
  logic       request;
  logic [1:0] fault_cause;
  logic [1:0] error_cause;

  // Register the request at the edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= tk_wake_req;
    end
  end

  // Keep the cause of the latest sample fault
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_cause <= CAUSE_SAMPLE_RST;
    end else if (smp_fault) begin
      fault_cause <= smp_fault_cause;
    end
  end

  assign error_cause = smp_fault ? smp_fault_cause : fault_cause;
  assign capture_busy = state == WAIT_READY || state == CAPTURE;
  assign cap_start = state == WAIT_READY && request && cap_ready && !smp_fault;
  assign cap_abort = state == CAPTURE && !request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      snapshot_valid <= 1'b0;
      snapshot_start <= 32'd0;
      capture_done_event <= 1'b0;
      capture_error_event <= 1'b0;
      capture_error_cause <= 2'd0;
    end else begin
      capture_done_event <= 1'b0;
      capture_error_event <= 1'b0;

      if (smp_fault) begin
        snapshot_valid <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (request && !search_busy && !search_start) begin
            snapshot_valid <= 1'b0;
            state <= WAIT_READY;
          end
        end

        WAIT_READY: begin
          if (!request) begin
            capture_error_event <= 1'b1;
            capture_error_cause <= CAUSE_WAKE_ABORT;
            state <= IDLE;
          end else if (cap_start) begin
            state <= CAPTURE;
          end
        end

        CAPTURE: begin
          if (!request) begin
            capture_error_event <= 1'b1;
            capture_error_cause <= CAUSE_WAKE_ABORT;
            state <= IDLE;
          end else if (smp_fault || cap_error) begin
            capture_error_event <= 1'b1;
            capture_error_cause <= error_cause;
            state <= IDLE;
          end else if (cap_done) begin
            snapshot_valid <= 1'b1;
            snapshot_start <= cap_start_count;
            capture_done_event <= 1'b1;
            state <= ACKED;
          end
        end

        ACKED: begin
          if (!request) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The acknowledge is cleared at a clock edge in reset, like the link flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tk_wake_ack <= 1'b0;
    end else begin
      tk_wake_ack <= request && (state == ACKED || (state == CAPTURE && cap_done && !smp_fault && !cap_error));
    end
  end

endmodule
