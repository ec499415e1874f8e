module nat_slice
  import nat_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [SLICE_REQ_BITS-1:0] req_data,

  output logic                      res_valid,
  output logic [SLICE_RES_BITS-1:0] res_data,
  output logic                      recirc_credit,

  input  logic [15:0]               time_now,
  input  logic [15:0]               cfg_timeout_est,
  input  logic [15:0]               cfg_timeout_trans,

  input  logic [2:0]                cnt_select,
  output logic [31:0]               cnt_data,

  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out
);

  assign scan_out = 4'd0;

  // reset port register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // pipeline
  logic              start_slot;
  logic              slot_open;
  logic              packet_start;
  logic [7:0]        sweep_set;
  logic              sweep_force;
  logic [3:0]        sweep_delete;
  logic [3:0]        sweep_valid;
  logic [3:0]        sweep_expired;
  logic [3:0]        sweep_ahead;
  logic              ahead_expired;
  logic [3:0]        aged;
  logic              stage_packet;
  slice_req_t        stage_request;
  logic [31:0]       stage_end;
  logic [15:0]       stage_time;
  logic [15:0]       ahead_last_seen;
  logic [15:0]       ahead_new_last_seen;
  logic [3:0]        ahead_old_state;
  logic [3:0]        ahead_new_state;
  logic              lookup_hit;
  logic              lookup_insert;
  logic              lookup_full;
  logic [3:0]        lookup_way;
  key_word_t         session_key;
  window_t           session_v6;
  window_t           session_v4;
  logic              update_write;
  key_word_t         update_key;
  window_t           update_v6;
  window_t           update_v4;
  logic [7:0]        bank_addr;
  logic              bank_write;
  logic [3:0]        key_enable;
  logic [3:0]        state_enable;
  key_word_t         key_wdata;
  logic [191:0]      state_wdata;
  logic [3:0][127:0] key_rdata;
  logic [3:0][191:0] state_rdata;
  slice_res_t        result;

  slice_pipe pipe (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_data            (slice_req_t'(req_data)),
    .time_now            (time_now),
    .timeout_est         (cfg_timeout_est),
    .timeout_trans       (cfg_timeout_trans),
    .start_slot          (start_slot),
    .slot_open           (slot_open),
    .packet_start        (packet_start),
    .sweep_set           (sweep_set),
    .sweep_force         (sweep_force),
    .sweep_delete        (sweep_delete),
    .sweep_valid         (sweep_valid),
    .sweep_expired       (sweep_expired),
    .sweep_ahead         (sweep_ahead),
    .ahead_expired       (ahead_expired),
    .aged                (aged),
    .stage_packet        (stage_packet),
    .stage_request       (stage_request),
    .stage_end           (stage_end),
    .stage_time          (stage_time),
    .ahead_last_seen     (ahead_last_seen),
    .ahead_new_last_seen (ahead_new_last_seen),
    .ahead_old_state     (ahead_old_state),
    .ahead_new_state     (ahead_new_state),
    .lookup_hit          (lookup_hit),
    .lookup_insert       (lookup_insert),
    .lookup_full         (lookup_full),
    .lookup_way          (lookup_way),
    .session_key         (session_key),
    .session_v6          (session_v6),
    .session_v4          (session_v4),
    .update_write        (update_write),
    .update_key          (update_key),
    .update_v6           (update_v6),
    .update_v4           (update_v4),
    .bank_addr           (bank_addr),
    .bank_write          (bank_write),
    .key_enable          (key_enable),
    .state_enable        (state_enable),
    .key_wdata           (key_wdata),
    .state_wdata         (state_wdata),
    .key_rdata           (key_rdata),
    .state_rdata         (state_rdata)
  );

  // session state machine and results
  logic count_lookup;
  logic count_hit;
  logic count_insert;
  logic count_miss;
  logic count_set_full;
  logic count_window;
  logic count_park;

  slice_tcp tcp (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .start_slot     (start_slot),
    .stage_packet   (stage_packet),
    .stage_request  (stage_request),
    .stage_end      (stage_end),
    .stage_time     (stage_time),
    .ahead_last_seen (ahead_last_seen),
    .ahead_new_last_seen (ahead_new_last_seen),
    .ahead_old_state (ahead_old_state),
    .ahead_new_state (ahead_new_state),
    .lookup_hit     (lookup_hit),
    .lookup_insert  (lookup_insert),
    .lookup_full    (lookup_full),
    .lookup_way     (lookup_way),
    .session_key    (session_key),
    .session_v6     (session_v6),
    .session_v4     (session_v4),
    .update_write   (update_write),
    .update_key     (update_key),
    .update_v6      (update_v6),
    .update_v4      (update_v4),
    .count_lookup   (count_lookup),
    .count_hit      (count_hit),
    .count_insert   (count_insert),
    .count_miss     (count_miss),
    .count_set_full (count_set_full),
    .count_window   (count_window),
    .count_park     (count_park),
    .res_valid      (res_valid),
    .res_data       (result),
    .recirc_credit  (recirc_credit)
  );

  assign res_data = result;

  // aging
  slice_sweep sweep (
    .clk           (clk),
    .reset_n       (reset_n),
    .slot_open     (slot_open),
    .packet_start  (packet_start),
    .sweep_set     (sweep_set),
    .sweep_force   (sweep_force),
    .way_valid     (sweep_valid),
    .way_expired   (sweep_expired),
    .way_ahead     (sweep_ahead),
    .ahead_expired (ahead_expired),
    .delete        (sweep_delete)
  );

  // counters
  slice_counters counters (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .count_lookup   (count_lookup),
    .count_hit      (count_hit),
    .count_insert   (count_insert),
    .count_miss     (count_miss),
    .count_set_full (count_set_full),
    .count_window   (count_window),
    .count_park     (count_park),
    .aged           (aged),
    .cnt_select     (cnt_select),
    .cnt_data       (cnt_data)
  );

  // session banks, one key bank and one two-macro state bank per way
  for (genvar way = 0; way < 4; way++) begin : g_way
    sram_256x128 key_bank (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (key_enable[way]),
      .write     (bank_write),
      .addr      (bank_addr),
      .wdata     (key_wdata),
      .rdata     (key_rdata[way])
    );

    sram_256x128 state_low_bank (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (state_enable[way]),
      .write     (bank_write),
      .addr      (bank_addr),
      .wdata     (state_wdata[127:0]),
      .rdata     (state_rdata[way][127:0])
    );

    sram_256x64 state_high_bank (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (state_enable[way]),
      .write     (bank_write),
      .addr      (bank_addr),
      .wdata     (state_wdata[191:128]),
      .rdata     (state_rdata[way][191:128])
    );
  end

endmodule
