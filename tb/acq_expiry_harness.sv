// Wake and propagation harness

module acq_expiry_harness
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // timekeeper
  input  logic        tk_wake_req,
  output logic        tk_wake_ack,
  input  logic        tk_epoch,

  // capture unit
  output logic        cap_start,
  output logic        cap_abort,
  input  logic        cap_ready,
  input  logic        cap_done,
  input  logic [31:0] cap_start_count,
  input  logic        cap_error,
  input  logic        smp_fault,
  input  logic [1:0]  smp_fault_cause,
  input  logic [31:0] smp_count,

  // sequencer
  input  logic        search_busy,
  input  logic        search_start,
  output logic        snapshot_valid,
  output logic [31:0] capture_start,
  output logic        capture_busy,
  output logic        capture_done_event,
  output logic        capture_error_event,
  output logic [1:0]  capture_error_cause,
  input  logic        stage_write,
  input  logic [3:0]  stage_slot,
  input  logic [21:0] stage_code,
  input  logic [23:0] stage_rate,
  input  logic [31:0] stage_freq,
  input  logic [15:0] stage_theta,
  input  logic [4:0]  stage_prn,
  input  logic        commit,
  input  logic [11:0] commit_valid,

  // output stage
  input  logic        publish,
  output logic        publish_pending,
  output logic        record_valid,
  output logic [63:0] record_beat0,
  output logic [63:0] record_beat1,
  output logic        record_state,
  output logic [3:0]  record_slot,
  input  logic        record_take,
  output logic        busy,

  // expiry flags
  output logic        snapshot_expired,
  output logic        expired
);

  logic [31:0] commit_start;

  // Wake handshake and snapshot
  acq_wake u_wake (
    .clk(clk),
    .rst_n(rst_n),
    .tk_wake_req(tk_wake_req),
    .tk_wake_ack(tk_wake_ack),
    .search_busy(search_busy),
    .search_start(search_start),
    .cap_start(cap_start),
    .cap_abort(cap_abort),
    .cap_ready(cap_ready),
    .cap_done(cap_done),
    .cap_start_count(cap_start_count),
    .cap_error(cap_error),
    .smp_fault(smp_fault),
    .smp_fault_cause(smp_fault_cause),
    .snapshot_valid(snapshot_valid),
    .snapshot_start(capture_start),
    .capture_busy(capture_busy),
    .capture_done_event(capture_done_event),
    .capture_error_event(capture_error_event),
    .capture_error_cause(capture_error_cause)
  );

  assign commit_start = capture_start;

  // Propagation
  acq_prop u_prop (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .tk_epoch(tk_epoch),
    .smp_count(smp_count),
    .smp_fault(smp_fault),
    .stage_write(stage_write),
    .stage_slot(stage_slot),
    .stage_code(stage_code),
    .stage_rate(stage_rate),
    .stage_freq(stage_freq),
    .stage_theta(stage_theta),
    .stage_prn(stage_prn),
    .commit(commit),
    .commit_valid(commit_valid),
    .commit_start(commit_start),
    .publish(publish),
    .publish_pending(publish_pending),
    .record_valid(record_valid),
    .record_beat0(record_beat0),
    .record_beat1(record_beat1),
    .record_state(record_state),
    .record_slot(record_slot),
    .record_take(record_take),
    .busy(busy)
  );

  // Release 1.0 has no expiry flags
  assign snapshot_expired = 1'b0;
  assign expired = 1'b0;

endmodule
