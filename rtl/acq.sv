// Bowfell-ACQ reacquisition engine

module acq
  import acq_pkg::*;
(
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_clk,
  input  logic        smp_rst_n,

  // sample bus
  input  logic [1:0]  smp_i,
  input  logic [1:0]  smp_q,

  // hypothesis link
  input  logic [31:0] hyp_data,
  input  logic        hyp_last,
  input  logic        hyp_valid,
  output logic        hyp_ready,

  // timekeeper
  input  logic        tk_epoch,
  input  logic        tk_wake_req,
  output logic        tk_wake_ack,

  // reseed link
  output logic [63:0] rsd_data,
  output logic        rsd_last,
  output logic        rsd_valid,
  input  logic        rsd_ready,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // resets
  logic               core_rst_n;
  logic               sample_rst_n;

  // capture
  logic               cap_start;
  logic               cap_abort;
  logic               cap_ready;
  logic               cap_done;
  logic [31:0]        cap_start_count;
  logic               cap_error;
  logic               smp_fault;
  logic [1:0]         smp_fault_cause;
  logic [31:0]        smp_count;
  logic               snap_write;
  logic [10:0]        snap_write_address;
  logic [31:0]        snap_write_data;

  // snapshot banks
  logic [3:0]         snap_csb;
  logic [3:0]         snap_web;
  logic [3:0][3:0]    snap_wmask;
  logic [3:0][8:0]    snap_addr;
  logic [3:0][31:0]   snap_din;
  logic [3:0][31:0]   snap_dout;

  // replay and broadcast
  logic               replay_start;
  logic [4:0]         replay_passes;
  logic               replay_abort;
  logic               bc_valid;
  word_code_t         bc_code;
  logic [31:0]        bc_word;

  // lanes
  logic               ld_valid;
  logic [3:0]         ld_lane;
  lane_hyp_t          ld_hyp;
  logic [LANES-1:0]   shadow_free;
  logic [LANES-1:0]   res_valid;
  lane_result_t       res [LANES];
  logic [LANES-1:0]   res_ack;
  logic               lane_flush;

  // decoder
  logic               table_write;
  logic [7:0]         table_address;
  logic [31:0]        table_data;
  logic               config_request;
  logic               config_grant;
  logic [7:0]         config_address;
  logic [31:0]        config_data;
  logic               search_start;
  logic [7:0]         search_count;
  logic               dump_start;
  logic               abort;
  logic               no_results;
  logic               reject;
  logic [3:0]         reject_code;
  logic [3:0]         reject_type;

  // engine state
  logic               search_busy;
  logic               snapshot_valid;
  logic               capture_busy;
  logic               dump_busy;
  logic               results_valid;

  // memories of the sequencer and output stage
  logic               hyp_csb1;
  logic [7:0]         hyp_addr1;
  logic [31:0]        hyp_dout1;
  logic               state_csb0;
  logic               state_web0;
  logic [7:0]         state_addr0;
  logic [31:0]        state_din0;
  logic               state_csb1;
  logic [7:0]         state_addr1;
  logic [31:0]        state_dout1;
  logic               res_csb0;
  logic               res_web0;
  logic [8:0]         res_addr0;
  logic [31:0]        res_din0;
  logic               res_csb1;
  logic [8:0]         res_addr1;
  logic [31:0]        res_dout1;

  // peaks and records
  logic               stage_write;
  logic [3:0]         stage_slot;
  logic [21:0]        stage_code;
  logic [23:0]        stage_rate;
  logic [31:0]        stage_freq;
  logic [15:0]        stage_theta;
  logic [4:0]         stage_prn;
  logic               commit;
  logic [11:0]        commit_valid;
  logic [31:0]        commit_start;
  logic               publish;
  logic               publish_pending;
  logic               reseed_valid;
  logic [63:0]        reseed_beat0;
  logic [63:0]        reseed_beat1;
  logic               reseed_state;
  logic [3:0]         reseed_slot;
  logic               reseed_take;
  logic               reseed_busy;
  logic               diag_valid;
  logic [63:0]        diag_beat0;
  logic [63:0]        diag_beat1;
  logic               diag_take;

  // status events
  logic               capture_done_event;
  logic [31:0]        capture_start;
  logic               capture_error_event;
  logic [1:0]         capture_error_cause;
  logic               search_done_event;
  logic [7:0]         search_done_count;
  logic               search_aborted_event;
  logic [1:0]         search_aborted_cause;

  // The layout flow stitches the scan chains
  assign scan_out = 9'd0;

  // Synchronize the reset of each clock domain
  acq_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  acq_reset_sync u_sample_reset (
    .clk(smp_clk),
    .rst_n(smp_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(sample_rst_n)
  );

  // Capture
  acq_capture u_capture (
    .smp_clk(smp_clk),
    .smp_rst_n(sample_rst_n),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cap_start(cap_start),
    .cap_abort(cap_abort),
    .cap_ready(cap_ready),
    .cap_busy(),
    .cap_done(cap_done),
    .cap_start_count(cap_start_count),
    .cap_error(cap_error),
    .smp_fault(smp_fault),
    .smp_fault_cause(smp_fault_cause),
    .smp_stopped(),
    .smp_count(smp_count),
    .wr_en(snap_write),
    .wr_addr(snap_write_address),
    .wr_data(snap_write_data)
  );

  // Replay
  acq_replay u_replay (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .start(replay_start),
    .passes(replay_passes),
    .abort(replay_abort),
    .busy(),
    .wr_en(snap_write),
    .wr_addr(snap_write_address),
    .wr_data(snap_write_data),
    .snap_csb(snap_csb),
    .snap_web(snap_web),
    .snap_wmask(snap_wmask),
    .snap_addr(snap_addr),
    .snap_din(snap_din),
    .snap_dout(snap_dout),
    .bc_valid(bc_valid),
    .bc_code(bc_code),
    .bc_word(bc_word)
  );

  // Snapshot banks
  acq_sram_512x32 u_snap0 (
    .clk(clk),
    .test_mode(test_mode),
    .csb0(snap_csb[0]),
    .web0(snap_web[0]),
    .wmask0(snap_wmask[0]),
    .addr0(snap_addr[0]),
    .din0(snap_din[0]),
    .dout0(snap_dout[0]),
    .csb1(1'b1),
    .addr1(9'd0),
    .dout1()
  );

  acq_sram_512x32 u_snap1 (
    .clk(clk),
    .test_mode(test_mode),
    .csb0(snap_csb[1]),
    .web0(snap_web[1]),
    .wmask0(snap_wmask[1]),
    .addr0(snap_addr[1]),
    .din0(snap_din[1]),
    .dout0(snap_dout[1]),
    .csb1(1'b1),
    .addr1(9'd0),
    .dout1()
  );

  acq_sram_512x32 u_snap2 (
    .clk(clk),
    .test_mode(test_mode),
    .csb0(snap_csb[2]),
    .web0(snap_web[2]),
    .wmask0(snap_wmask[2]),
    .addr0(snap_addr[2]),
    .din0(snap_din[2]),
    .dout0(snap_dout[2]),
    .csb1(1'b1),
    .addr1(9'd0),
    .dout1()
  );

  acq_sram_512x32 u_snap3 (
    .clk(clk),
    .test_mode(test_mode),
    .csb0(snap_csb[3]),
    .web0(snap_web[3]),
    .wmask0(snap_wmask[3]),
    .addr0(snap_addr[3]),
    .din0(snap_din[3]),
    .dout0(snap_dout[3]),
    .csb1(1'b1),
    .addr1(9'd0),
    .dout1()
  );

  // Correlator lanes
  for (genvar j = 0; j < LANES; j++) begin : u_lane
    acq_lane #(
      .INDEX(j)
    ) u_core (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .bc_valid(bc_valid),
      .bc_code(bc_code),
      .bc_word(bc_word),
      .ld_valid(ld_valid),
      .ld_lane(ld_lane),
      .ld_hyp(ld_hyp),
      .shadow_free(shadow_free[j]),
      .res_valid(res_valid[j]),
      .res(res[j]),
      .res_ack(res_ack[j]),
      .flush(lane_flush)
    );
  end

  // Hypothesis link
  acq_link u_link (
    .clk(clk),
    .rst_n(core_rst_n),
    .hyp_data(hyp_data),
    .hyp_last(hyp_last),
    .hyp_valid(hyp_valid),
    .hyp_ready(hyp_ready),
    .search_busy(search_busy),
    .snapshot_valid(snapshot_valid),
    .capture_busy(capture_busy),
    .dump_busy(dump_busy),
    .results_valid(results_valid),
    .table_write(table_write),
    .table_address(table_address),
    .table_data(table_data),
    .config_request(config_request),
    .config_grant(config_grant),
    .config_address(config_address),
    .config_data(config_data),
    .search_start(search_start),
    .search_count(search_count),
    .dump_start(dump_start),
    .abort(abort),
    .no_results(no_results),
    .reject(reject),
    .reject_code(reject_code),
    .reject_type(reject_type)
  );

  // Sequencer
  acq_seq u_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tk_wake_req(tk_wake_req),
    .tk_wake_ack(tk_wake_ack),
    .search_start(search_start),
    .search_count(search_count),
    .dump_start(dump_start),
    .abort(abort),
    .search_busy(search_busy),
    .snapshot_valid(snapshot_valid),
    .capture_busy(capture_busy),
    .dump_busy(dump_busy),
    .results_valid(results_valid),
    .cap_start(cap_start),
    .cap_abort(cap_abort),
    .cap_ready(cap_ready),
    .cap_done(cap_done),
    .cap_start_count(cap_start_count),
    .cap_error(cap_error),
    .smp_fault(smp_fault),
    .smp_fault_cause(smp_fault_cause),
    .replay_start(replay_start),
    .replay_passes(replay_passes),
    .replay_abort(replay_abort),
    .ld_valid(ld_valid),
    .ld_lane(ld_lane),
    .ld_hyp(ld_hyp),
    .shadow_free(shadow_free),
    .res_valid(res_valid),
    .res(res),
    .res_ack(res_ack),
    .lane_flush(lane_flush),
    .hyp_csb1(hyp_csb1),
    .hyp_addr1(hyp_addr1),
    .hyp_dout1(hyp_dout1),
    .state_csb1(state_csb1),
    .state_addr1(state_addr1),
    .state_dout1(state_dout1),
    .res_csb0(res_csb0),
    .res_web0(res_web0),
    .res_addr0(res_addr0),
    .res_din0(res_din0),
    .res_csb1(res_csb1),
    .res_addr1(res_addr1),
    .res_dout1(res_dout1),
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
    .publish_pending(publish_pending),
    .capture_done_event(capture_done_event),
    .capture_start(capture_start),
    .capture_error_event(capture_error_event),
    .capture_error_cause(capture_error_cause),
    .search_done_event(search_done_event),
    .search_done_count(search_done_count),
    .search_aborted_event(search_aborted_event),
    .search_aborted_cause(search_aborted_cause),
    .diag_valid(diag_valid),
    .diag_beat0(diag_beat0),
    .diag_beat1(diag_beat1),
    .diag_take(diag_take)
  );

  // Hypothesis table
  acq_sram_256x32 u_hyp (
    .clk(clk),
    .test_mode(test_mode),
    .csb0(!table_write),
    .web0(1'b0),
    .wmask0(4'hf),
    .addr0(table_address),
    .din0(table_data),
    .dout0(),
    .csb1(hyp_csb1),
    .addr1(hyp_addr1),
    .dout1(hyp_dout1)
  );

  // Results bank
  acq_sram_512x32 u_res (
    .clk(clk),
    .test_mode(test_mode),
    .csb0(res_csb0),
    .web0(res_web0),
    .wmask0(4'hf),
    .addr0(res_addr0),
    .din0(res_din0),
    .dout0(),
    .csb1(res_csb1),
    .addr1(res_addr1),
    .dout1(res_dout1)
  );

  // Propagation
  acq_prop u_prop (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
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
    .record_valid(reseed_valid),
    .record_beat0(reseed_beat0),
    .record_beat1(reseed_beat1),
    .record_state(reseed_state),
    .record_slot(reseed_slot),
    .record_take(reseed_take),
    .busy(reseed_busy)
  );

  // Reseed output stage
  acq_rsd_out u_rsd_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .rsd_data(rsd_data),
    .rsd_last(rsd_last),
    .rsd_valid(rsd_valid),
    .rsd_ready(rsd_ready),
    .reseed_valid(reseed_valid),
    .reseed_beat0(reseed_beat0),
    .reseed_beat1(reseed_beat1),
    .reseed_state(reseed_state),
    .reseed_slot(reseed_slot),
    .reseed_take(reseed_take),
    .reseed_busy(reseed_busy),
    .publish(publish),
    .diag_valid(diag_valid),
    .diag_beat0(diag_beat0),
    .diag_beat1(diag_beat1),
    .diag_take(diag_take),
    .reject(reject),
    .reject_code(reject_code),
    .reject_type(reject_type),
    .capture_done_event(capture_done_event),
    .capture_start(capture_start),
    .capture_error_event(capture_error_event),
    .capture_error_cause(capture_error_cause),
    .search_done_event(search_done_event),
    .search_done_count(search_done_count),
    .search_aborted_event(search_aborted_event),
    .search_aborted_cause(search_aborted_cause),
    .no_results(no_results),
    .state_csb0(state_csb0),
    .state_web0(state_web0),
    .state_addr0(state_addr0),
    .state_din0(state_din0),
    .config_request(config_request),
    .config_grant(config_grant),
    .config_address(config_address),
    .config_data(config_data)
  );

  // State table
  acq_sram_256x32 u_state (
    .clk(clk),
    .test_mode(test_mode),
    .csb0(state_csb0),
    .web0(state_web0),
    .wmask0(4'hf),
    .addr0(state_addr0),
    .din0(state_din0),
    .dout0(),
    .csb1(state_csb1),
    .addr1(state_addr1),
    .dout1(state_dout1)
  );

endmodule
