module nat_top
  import nat_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                    clk,
  input  logic                    cfg_clk,
  input  logic                    rst_n,
  input  logic                    cfg_rst_n,

  input  logic                    desc0_valid,
  output logic                    desc0_ready,
  input  logic [DESC_BITS-1:0]    desc0_data,
  input  logic                    desc1_valid,
  output logic                    desc1_ready,
  input  logic [DESC_BITS-1:0]    desc1_data,

  output logic                    verdict0_valid,
  input  logic                    verdict0_ready,
  output logic [VERDICT_BITS-1:0] verdict0_data,
  output logic                    verdict1_valid,
  input  logic                    verdict1_ready,
  output logic [VERDICT_BITS-1:0] verdict1_data,

  input  logic                    cfg_awvalid,
  output logic                    cfg_awready,
  input  logic [11:0]             cfg_awaddr,
  input  logic                    cfg_wvalid,
  output logic                    cfg_wready,
  input  logic [31:0]             cfg_wdata,
  input  logic [3:0]              cfg_wstrb,
  output logic                    cfg_bvalid,
  input  logic                    cfg_bready,
  output logic [1:0]              cfg_bresp,
  input  logic                    cfg_arvalid,
  output logic                    cfg_arready,
  input  logic [11:0]             cfg_araddr,
  output logic                    cfg_rvalid,
  input  logic                    cfg_rready,
  output logic [31:0]             cfg_rdata,
  output logic [1:0]              cfg_rresp,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [16+4*SLICES-1:0]  scan_in,
  output logic [16+4*SLICES-1:0]  scan_out
);

  // hairpin credits of each port
  localparam int CREDITS = 8;

  // core reset through a synchronizer and two plain flops
  logic       core_sync_n;
  logic [1:0] core_hold_n;
  logic       core_stop_n;
  logic       core_trunk_n;
  logic       core_band_n;
  logic       ingress_rst_n;
  logic       crossbar_rst_n;
  logic       recirc_rst_n;
  logic       timebase_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_hold_n <= {core_hold_n[0], core_sync_n};
  end

  assign core_stop_n = core_hold_n[1];

  // three distribution stages, as a slice gets from trunk, column and port registers
  always_ff @(posedge clk) begin
    core_trunk_n <= core_stop_n;
    core_band_n <= core_trunk_n;
    ingress_rst_n <= core_band_n;
    crossbar_rst_n <= core_band_n;
    recirc_rst_n <= core_band_n;
    timebase_rst_n <= core_band_n;
  end

  // register reset through a synchronizer and two plain flops
  logic       cfg_sync_n;
  logic [1:0] cfg_hold_n;
  logic       cfg_stop_n;
  logic       regs_rst_n;

  reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_sync_n)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_hold_n <= {cfg_hold_n[0], cfg_sync_n};
  end

  assign cfg_stop_n = cfg_hold_n[1];

  // one distribution stage
  always_ff @(posedge cfg_clk) begin
    regs_rst_n <= cfg_stop_n;
  end

  // configuration
  logic        enable;
  logic [31:0] pool_prefix;
  logic [5:0]  pool_length;
  logic [15:0] timeout_est;
  logic [15:0] timeout_trans;
  logic [15:0] timeout_syn;
  logic [15:0] retry_interval;
  logic [31:0] tick_period;
  logic [6:0]  count_select;
  logic [31:0] count_data;
  logic [15:0] time_now;
  logic        core_ready;
  logic        core_busy;

  // busy from the reset stop on until every slice has cleared its banks
  always_ff @(posedge clk) begin
    core_busy <= !(core_stop_n && core_ready);
  end

  nat_regs #(
    .SLICES (SLICES)
  ) u_regs (
    .cfg_clk        (cfg_clk),
    .rst_n          (regs_rst_n),
    .stop_n         (cfg_stop_n),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .busy           (core_busy),
    .time_now       (time_now),
    .count_select   (count_select),
    .count_data     (count_data),
    .enable         (enable),
    .pool_prefix    (pool_prefix),
    .pool_length    (pool_length),
    .timeout_est    (timeout_est),
    .timeout_trans  (timeout_trans),
    .timeout_syn    (timeout_syn),
    .retry_interval (retry_interval),
    .tick_period    (tick_period)
  );

  nat_timebase u_timebase (
    .clk         (clk),
    .rst_n       (timebase_rst_n),
    .tick_period (tick_period),
    .time_now    (time_now)
  );

  // ingress lanes
  logic       recirc_valid;
  slice_req_t recirc_req;
  logic       recirc_ready;
  logic [2:0] lane_valid;
  slice_req_t lane_req [3];
  logic [2:0] lane_needs_recirc;
  logic [2:0] lane_slice [3];
  logic [2:0] lane_pop;
  logic [1:0] accepted;

  nat_ingress #(
    .SLICES (SLICES)
  ) u_ingress (
    .clk               (clk),
    .rst_n             (ingress_rst_n),
    .scan_en           (scan_en),
    .stop_n            (core_stop_n),
    .config_stop_n     (cfg_stop_n),
    .core_ready        (core_ready),
    .enable            (enable),
    .pool_prefix       (pool_prefix),
    .pool_length       (pool_length),
    .desc0_valid       (desc0_valid),
    .desc0_ready       (desc0_ready),
    .desc0_data        (desc0_data),
    .desc1_valid       (desc1_valid),
    .desc1_ready       (desc1_ready),
    .desc1_data        (desc1_data),
    .recirc_valid      (recirc_valid),
    .recirc_req        (recirc_req),
    .recirc_ready      (recirc_ready),
    .lane_valid        (lane_valid),
    .lane_req          (lane_req),
    .lane_needs_recirc (lane_needs_recirc),
    .lane_slice        (lane_slice),
    .lane_pop          (lane_pop),
    .accepted          (accepted)
  );

  // recirculation and pending SYN table
  logic                    result_valid;
  slice_res_t              result;
  logic [1:0]              recirc_verdict_valid;
  logic [VERDICT_BITS-1:0] recirc_verdict_data [2];
  logic [1:0]              recirc_verdict_held;
  logic [3:0]              recirc_verdict_slot [2];
  logic [1:0]              recirc_verdict_pop;
  logic [1:0]              held_done;
  logic [3:0]              held_done_slot [2];
  logic [1:0]              slot_done;
  logic [2:0]              slot_done_slice [2];
  logic [1:0]              credit_done;
  logic                    held_event;
  logic                    full_event;
  logic                    expiry_event;
  logic                    second_event;

  nat_recirc #(
    .SLICES  (SLICES),
    .CREDITS (CREDITS)
  ) u_recirc (
    .clk            (clk),
    .rst_n          (recirc_rst_n),
    .scan_en        (scan_en),
    .time_low       (time_now[0]),
    .timeout_syn    (timeout_syn),
    .retry_interval (retry_interval),
    .result_valid   (result_valid),
    .result         (result),
    .lane_valid     (recirc_valid),
    .lane_req       (recirc_req),
    .lane_ready     (recirc_ready),
    .verdict_valid  (recirc_verdict_valid),
    .verdict_data   (recirc_verdict_data),
    .verdict_held   (recirc_verdict_held),
    .verdict_slot   (recirc_verdict_slot),
    .verdict_pop    (recirc_verdict_pop),
    .held_done      (held_done),
    .held_done_slot (held_done_slot),
    .slot_done      (slot_done),
    .slot_done_slice (slot_done_slice),
    .credit_done    (credit_done),
    .held_event     (held_event),
    .full_event     (full_event),
    .expiry_event   (expiry_event),
    .second_event   (second_event)
  );

  // crossbar
  logic                    slice_rst_n [SLICES];
  logic [15:0]             slice_time_now [SLICES];
  logic [15:0]             slice_timeout_est [SLICES];
  logic [15:0]             slice_timeout_trans [SLICES];
  logic [2:0]              slice_count_select [SLICES];
  logic [31:0]             slice_count_data [SLICES];
  logic                    req_valid [SLICES];
  slice_req_t              req_data [SLICES];
  logic                    req_ready [SLICES];
  logic                    res_valid [SLICES];
  slice_res_t              res_data [SLICES];
  logic                    recirc_credit [SLICES];
  logic [1:0]              verdict_valid;
  logic [VERDICT_BITS-1:0] verdict_data [2];

  nat_crossbar #(
    .SLICES  (SLICES),
    .CREDITS (CREDITS)
  ) u_crossbar (
    .clk                  (clk),
    .rst_n                (crossbar_rst_n),
    .scan_en              (scan_en),
    .reset_trunk_n        (core_trunk_n),
    .time_now             (time_now),
    .timeout_est          (timeout_est),
    .timeout_trans        (timeout_trans),
    .count_select         (count_select),
    .count_data           (count_data),
    .slice_rst_n          (slice_rst_n),
    .slice_time_now       (slice_time_now),
    .slice_timeout_est    (slice_timeout_est),
    .slice_timeout_trans  (slice_timeout_trans),
    .slice_count_select   (slice_count_select),
    .slice_count_data     (slice_count_data),
    .lane_valid           (lane_valid),
    .lane_req             (lane_req),
    .lane_needs_recirc    (lane_needs_recirc),
    .lane_slice           (lane_slice),
    .lane_pop             (lane_pop),
    .req_valid            (req_valid),
    .req_data             (req_data),
    .req_ready            (req_ready),
    .res_valid            (res_valid),
    .res_data             (res_data),
    .recirc_credit        (recirc_credit),
    .result_valid         (result_valid),
    .result               (result),
    .recirc_verdict_valid (recirc_verdict_valid),
    .recirc_verdict_data  (recirc_verdict_data),
    .recirc_verdict_held  (recirc_verdict_held),
    .recirc_verdict_slot  (recirc_verdict_slot),
    .recirc_verdict_pop   (recirc_verdict_pop),
    .held_done            (held_done),
    .held_done_slot       (held_done_slot),
    .slot_done            (slot_done),
    .slot_done_slice      (slot_done_slice),
    .credit_done          (credit_done),
    .accepted             (accepted),
    .held_event           (held_event),
    .full_event           (full_event),
    .expiry_event         (expiry_event),
    .second_event         (second_event),
    .verdict_valid        (verdict_valid),
    .verdict_data         (verdict_data),
    .verdict_ready        ({verdict1_ready, verdict0_ready}),
    .core_ready           (core_ready)
  );

  assign verdict0_valid = verdict_valid[0];
  assign verdict1_valid = verdict_valid[1];
  assign verdict0_data = verdict_data[0];
  assign verdict1_data = verdict_data[1];

  // slices
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    nat_slice u_slice (
      .clk               (clk),
      .rst_n             (slice_rst_n[k]),
      .req_valid         (req_valid[k]),
      .req_ready         (req_ready[k]),
      .req_data          (req_data[k]),
      .res_valid         (res_valid[k]),
      .res_data          (res_data[k]),
      .recirc_credit     (recirc_credit[k]),
      .time_now          (slice_time_now[k]),
      .cfg_timeout_est   (slice_timeout_est[k]),
      .cfg_timeout_trans (slice_timeout_trans[k]),
      .cnt_select        (slice_count_select[k]),
      .cnt_data          (slice_count_data[k]),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .scan_in           (scan_in[16+4*k +: 4]),
      .scan_out          (scan_out[16+4*k +: 4])
    );
  end

  // chains of the top are stitched after the floorplan
  assign scan_out[15:0] = 16'h0;

endmodule
