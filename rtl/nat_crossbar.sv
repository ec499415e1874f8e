module nat_crossbar
  import nat_pkg::*;
#(
  parameter int SLICES = 8,
  parameter int CREDITS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // shared signals to the slice columns
  input  logic                      reset_trunk_n,
  input  logic [15:0]               time_now,
  input  logic [15:0]               timeout_est,
  input  logic [15:0]               timeout_trans,
  input  logic [6:0]                count_select,
  output logic [31:0]               count_data,
  output logic                      slice_rst_n [SLICES],
  output logic [15:0]               slice_time_now [SLICES],
  output logic [15:0]               slice_timeout_est [SLICES],
  output logic [15:0]               slice_timeout_trans [SLICES],
  output logic [2:0]                slice_count_select [SLICES],
  input  logic [31:0]               slice_count_data [SLICES],

  // ingress lanes
  input  logic [2:0]                lane_valid,
  input  slice_req_t                lane_req [3],
  input  logic [2:0]                lane_needs_recirc,
  input  logic [2:0]                lane_slice [3],
  output logic [2:0]                lane_pop,

  // slices
  output logic                      req_valid [SLICES],
  output slice_req_t                req_data [SLICES],
  input  logic                      req_ready [SLICES],
  input  logic                      res_valid [SLICES],
  input  slice_res_t                res_data [SLICES],
  input  logic                      recirc_credit [SLICES],

  // recirculation unit
  output logic                      result_valid,
  output slice_res_t                result,
  input  logic [1:0]                recirc_verdict_valid,
  input  logic [VERDICT_BITS-1:0]   recirc_verdict_data [2],
  input  logic [1:0]                recirc_verdict_held,
  input  logic [3:0]                recirc_verdict_slot [2],
  output logic [1:0]                recirc_verdict_pop,
  input  logic [1:0]                slot_done,
  input  logic [2:0]                slot_done_slice [2],
  input  logic [1:0]                credit_done,
  output logic [1:0]                held_done,
  output logic [3:0]                held_done_slot [2],

  // events for the top counters
  input  logic [1:0]                accepted,
  input  logic                      held_event,
  input  logic                      full_event,
  input  logic                      expiry_event,
  input  logic                      second_event,

  // verdict ports
  output logic [1:0]                verdict_valid,
  output logic [VERDICT_BITS-1:0]   verdict_data [2],
  input  logic [1:0]                verdict_ready,

  output logic                      core_ready
);

  localparam int NEW_DEPTH = 2;
  localparam int LANE_DEPTH = 2;
  localparam int PORT_DEPTH = 4;
  localparam int RESULT_DEPTH = 2;
  localparam int FLIGHT_DEPTH = 16;
  localparam int SOURCES = SLICES + 1;
  localparam int NEW_STORED_BITS = 1 + 8 + 1 + DESC_BITS - 3;
  localparam int STORED_BITS = VERDICT_BITS - 21;
  localparam int OUT_BITS = 1 + 4 + 3 + STORED_BITS;
  localparam int NEW_COUNT_BITS = $clog2(NEW_DEPTH + 1);
  localparam int LANE_COUNT_BITS = $clog2(LANE_DEPTH + 1);
  localparam int PORT_COUNT_BITS = $clog2(PORT_DEPTH + 1);
  localparam int RESULT_COUNT_BITS = $clog2(RESULT_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // one-hot grant: the lowest request above the last grant, else the lowest request
  function automatic logic [31:0] rotate_first(input logic [31:0] requests, input logic [31:0] above);
    logic [31:0] high;
    logic [31:0] first;
    logic        seen_high;
    logic        seen;
    high = requests & above;
    seen_high = 1'b0;
    seen = 1'b0;
    for (int i = 0; i < 32; i++) begin
      first[i] = (high != '0) ? high[i] && !seen_high : requests[i] && !seen;
      seen_high = seen_high || high[i];
      seen = seen || requests[i];
    end
    return first;
  endfunction

  // requests that follow a one-hot grant
  function automatic logic [31:0] after_grant(input logic [31:0] grant);
    logic [31:0] after;
    logic        seen;
    seen = 1'b0;
    for (int i = 0; i < 32; i++) begin
      after[i] = seen;
      seen = seen || grant[i];
    end
    return after;
  endfunction

  // byte-wise increment
  function automatic logic [31:0] bump(input logic [31:0] value);
    logic [31:0] next;
    logic        carry;
    carry = 1'b1;
    for (int i = 0; i < 4; i++) begin
      next[8*i +: 8] = value[8*i +: 8] + 8'(carry);
      carry = carry && value[8*i +: 8] == 8'hFF;
    end
    return next;
  endfunction

  // verdict without its reserved bits and handle slice
  function automatic logic [STORED_BITS-1:0] verdict_pack(input verdict_t verdict);
    return {verdict.tuple, verdict.handle_valid, verdict.handle_set, verdict.handle_way,
            verdict.state_after, verdict.state_before, verdict.reason, verdict.action, verdict.tag};
  endfunction

  function automatic verdict_t verdict_unpack(input logic [STORED_BITS-1:0] stored, input logic [2:0] slice);
    verdict_t verdict;
    verdict = '0;
    {verdict.tuple, verdict.handle_valid, verdict.handle_set, verdict.handle_way,
     verdict.state_after, verdict.state_before, verdict.reason, verdict.action, verdict.tag} = stored;
    verdict.handle_slice = slice;
    return verdict;
  endfunction

  // trunk stage of the shared signals
  logic [15:0] time_now_q;
  logic [15:0] timeout_est_q;
  logic [15:0] timeout_trans_q;
  logic [6:0]  count_select_q;

  always_ff @(posedge clk) begin
    time_now_q <= time_now;
    timeout_est_q <= timeout_est;
    timeout_trans_q <= timeout_trans;
    count_select_q <= count_select;
  end

  // per-slice signals used across slices
  logic [SLICES-1:0]      lane0_go;
  logic [SLICES-1:0]      lane1_go;
  logic [SLICES-1:0]      lane2_go;
  logic [SLICES-1:0]      credit_return;
  logic [SLICES-1:0]      seen_ready;
  logic [31:0]            count_column [SLICES];
  logic [SOURCES-1:0]     port_source_valid [2];
  logic [OUT_BITS-1:0]    port_source_data [2][SOURCES];
  logic [SOURCES-1:0]     port_taken [2];
  logic [SLICES-1:0]      recirc_source_valid;
  slice_res_t             recirc_source_data [SLICES];
  logic [SLICES-1:0]      recirc_taken;
  logic [SLICES-1:0]      column_retry;

  // hairpin credits of each port, granted to one slice a cycle and held there until its hairpin starts
  logic [SLICES-1:0] hairpin_wants [2];
  logic [SLICES-1:0] hairpin_grant [2];
  logic [SLICES-1:0] hairpin_loaded [2];
  logic [SLICES-1:0] hairpin_verdict [2];

  for (genvar port = 0; port < 2; port++) begin : g_credit
    logic [CREDIT_BITS-1:0] credits;
    logic [CREDIT_BITS-1:0] credits_back;
    logic [SLICES-1:0]      above;
    logic [SLICES-1:0]      pick;
    logic                   grant_next;

    assign pick = SLICES'(rotate_first(32'(hairpin_wants[port]), 32'(above)));
    assign grant_next = |hairpin_wants[port] && credits != '0;

    // back when the hairpin's verdict leaves the recirculation unit, or when its outbound pass made the verdict
    always_comb begin
      credits_back = CREDIT_BITS'(credit_done[port]);
      for (int i = 0; i < SLICES; i++) begin
        credits_back = credits_back + CREDIT_BITS'(hairpin_verdict[port][i]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= CREDIT_BITS'(CREDITS);
        above <= '0;
        hairpin_grant[port] <= '0;
      end else begin
        credits <= credits + credits_back - CREDIT_BITS'(grant_next);
        if (grant_next) begin
          above <= SLICES'(after_grant(32'(pick)));
        end
        hairpin_grant[port] <= (hairpin_grant[port] & ~hairpin_loaded[port]) | (grant_next ? pick : '0);
      end
    end
  end

  assign lane_pop = {|lane2_go, |lane1_go, |lane0_go};

  for (genvar k = 0; k < SLICES; k++) begin : g_slice

    // column stage of the shared signals
    always_ff @(posedge clk) begin
      slice_rst_n[k] <= reset_trunk_n;
      slice_time_now[k] <= time_now_q;
      slice_timeout_est[k] <= timeout_est_q;
      slice_timeout_trans[k] <= timeout_trans_q;
      slice_count_select[k] <= count_select_q[2:0];
      count_column[k] <= slice_count_data[k];
    end

    logic                       column_valid;
    logic                       column_to_recirc;
    logic                       release_recirc;

    // arrivals from the lanes
    logic                       lane0_here;
    logic                       lane1_here;
    logic                       lane2_here;

    assign lane0_here = lane_valid[0] && lane_slice[0] == 3'(k);
    assign lane1_here = lane_valid[1] && lane_slice[1] == 3'(k);
    assign lane2_here = lane_valid[2] && lane_slice[2] == 3'(k);

    // space reserved in the result queues
    logic [PORT_COUNT_BITS-1:0]   port_reserved [2];
    logic [1:0]                   port_room;
    logic                         new_entry_room;
    logic                         second_entry_room;
    logic [1:0]                   port_full;
    logic                         new_entry_busy;
    logic                         second_entry_busy;

    // registered full flags
    assign port_room = ~port_full;
    assign new_entry_room = !new_entry_busy;
    assign second_entry_room = !second_entry_busy;

    // new-descriptor queues, one per port, so that a stopped verdict port holds back only its own
    logic [1:0]                new_push;
    logic [1:0]                new_pop;
    logic [1:0]                new_bypass;
    logic [1:0]                new_here;
    logic [1:0]                new_go_lane;
    logic [1:0]                new_valid;
    logic [1:0]                new_ready;
    logic [1:0]                new_start;
    logic [1:0]                new_queued;
    logic [1:0]                new_needs_recirc;
    logic [1:0]                new_hairpin;
    slice_req_t                new_req [2];
    logic [1:0]                slot_free;
    logic                      request_free;
    logic                      prefer_new;
    logic                      prefer_port1;
    logic                      pick0;
    logic                      pick1;
    logic                      new_go;
    logic                      load_new;
    logic                      load_lane;
    logic                      load_port;

    assign request_free = !req_valid[k];
    assign new_here = {lane1_here, lane0_here};
    assign lane0_go[k] = new_go_lane[0];
    assign lane1_go[k] = new_go_lane[1];

    for (genvar port = 0; port < 2; port++) begin : g_new
      logic                       room;
      logic [NEW_STORED_BITS-1:0] stored;
      logic [NEW_STORED_BITS-1:0] head;
      logic [NEW_COUNT_BITS-1:0]  count;
      logic                       held;
      slice_req_t                 arriving;

      nat_fifo #(
        .WIDTH (NEW_STORED_BITS),
        .DEPTH (NEW_DEPTH),
        .RING  (1'b1)
      ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (new_push[port]),
        .push_data (stored),
        .pop       (new_pop[port]),
        .head      (head),
        .count     (count)
      );

      // queued without slot, pass, port and reserved bits
      assign stored = {lane_needs_recirc[port], lane_req[port].set, lane_req[port].hairpin,
                       lane_req[port].desc[DESC_BITS-4:0]};

      // occupancy copy for the wide select
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          held <= 1'b0;
        end else begin
          held <= new_push[port] || count > NEW_COUNT_BITS'(1) || (count != '0 && !new_pop[port]);
        end
      end

      assign room = count < NEW_COUNT_BITS'(NEW_DEPTH);
      assign new_queued[port] = count != '0;
      assign new_needs_recirc[port] = new_queued[port] ? head[NEW_STORED_BITS-1] : lane_needs_recirc[port];
      assign new_hairpin[port] = new_queued[port] ? head[DESC_BITS-3] : lane_req[port].hairpin;

      // the slot field names the slice, which the recirculation unit needs for a park
      always_comb begin
        arriving = lane_req[port];
        arriving.slot = 4'(k);
      end

      assign new_req[port] = held ? {head[NEW_STORED_BITS-2 -: 8], 4'(k), head[DESC_BITS-3], PASS_NEW, 1'(port),
                                     3'd0, head[DESC_BITS-4:0]}
                                  : arriving;

      assign new_valid[port] = new_queued[port] || new_here[port];
      assign new_ready[port] = port_room[port] && (!new_needs_recirc[port] || new_entry_room);
      assign new_go_lane[port] = new_here[port] && (new_bypass[port] || room);
      assign new_push[port] = new_here[port] && !new_bypass[port] && room;

      // a hairpin needs a credit of its port, an IPv4 opening SYN the slice's pending slot of its port
      assign new_start[port] = new_valid[port] && new_ready[port]
                            && (new_hairpin[port] ? hairpin_grant[port][k] : !new_needs_recirc[port] || slot_free[port]);

      // a waiting hairpin takes its credit early, so that it can start in the first cycle with room
      assign hairpin_wants[port][k] = !hairpin_grant[port][k] && new_valid[port] && new_hairpin[port];
      assign hairpin_loaded[port][k] = load_new && load_port == 1'(port) && new_hairpin[port];
      assign new_pop[port] = load_new && (port == 0 ? pick0 : pick1) && new_queued[port];
      assign new_bypass[port] = load_new && (port == 0 ? pick0 : pick1) && !new_queued[port];
    end

    // two-entry recirculation lane
    logic                       lane_push;
    logic                       lane_pop_here;
    logic [SLICE_REQ_BITS-1:0]  lane_head;
    logic [LANE_COUNT_BITS-1:0] lane_count;
    slice_req_t                 lane_req_head;
    logic                       lane_start;

    assign lane_push = lane2_here && lane_count < LANE_COUNT_BITS'(LANE_DEPTH);
    assign lane2_go[k] = lane_push;

    nat_fifo #(
      .WIDTH (SLICE_REQ_BITS),
      .DEPTH (LANE_DEPTH),
      .RING  (1'b1)
    ) u_recirc_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (lane_push),
      .push_data (lane_req[2]),
      .pop       (lane_pop_here),
      .head      (lane_head),
      .count     (lane_count)
    );

    // a second pass sends its verdict through the recirculation unit, so it needs only its result entry
    assign lane_req_head = slice_req_t'(lane_head);
    assign lane_start = lane_count != '0 && (lane_req_head.pass == PASS_RETRY || second_entry_room);

    // the ports take turns, and so do the lane and the new descriptors; a turn passes only when the
    // other side could have started, so loads that need no result entry never put a hairpin behind the lane
    assign pick1 = new_start[1] && (!new_start[0] || prefer_port1);
    assign pick0 = new_start[0] && !pick1;
    assign new_go = |new_start;
    assign load_new = request_free && new_go && (!lane_start || prefer_new);
    assign load_lane = request_free && lane_start && (!new_go || !prefer_new);
    assign lane_pop_here = load_lane;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        prefer_port1 <= 1'b0;
      end else begin
        if (load_new) begin
          prefer_port1 <= pick0;
        end
      end
    end

    // request register
    slice_req_t  request;
    slice_req_t  load_req;
    logic        load_second;
    logic        load_hairpin;
    logic        load_needs_recirc;

    always_comb begin
      if (load_lane) begin
        load_req = lane_req_head;
      end else if (pick1) begin
        load_req = new_req[1];
      end else begin
        load_req = new_req[0];
      end
    end

    // taken from the few bits they need rather than from the wide select, since each new queue
    // holds one port and every new descriptor needs a verdict entry
    assign load_port = pick1;
    assign load_second = load_lane && lane_req_head.pass == PASS_SECOND;
    assign load_hairpin = load_new && (pick1 ? new_hairpin[1] : new_hairpin[0]);
    assign load_needs_recirc = load_lane ? load_second : (pick1 ? new_needs_recirc[1] : new_needs_recirc[0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_valid[k] <= 1'b0;
        prefer_new <= 1'b1;
      end else begin
        req_valid[k] <= load_new || load_lane || (req_valid[k] && !req_ready[k]);
        if (load_new && lane_start) begin
          prefer_new <= 1'b0;
        end else if (load_lane && new_go) begin
          prefer_new <= 1'b1;
        end
      end
    end

    gated_register #(
      .WIDTH ($bits(slice_req_t))
    ) u_request (
      .clk     (clk),
      .enable  (load_new || load_lane),
      .scan_en (scan_en),
      .d       (load_req),
      .q       (request)
    );

    assign req_data[k] = request;

    // slice readiness after the clear
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seen_ready[k] <= 1'b0;
      end else if (req_ready[k]) begin
        seen_ready[k] <= 1'b1;
      end
    end

    // hairpins and second passes in flight, told apart at their results
    logic [FLIGHT_DEPTH-1:0]         flight_second;
    logic [FLIGHT_DEPTH-1:0]         flight_hairpin;
    logic [$clog2(FLIGHT_DEPTH)-1:0] flight_write;
    logic [$clog2(FLIGHT_DEPTH)-1:0] flight_read;
    logic                            result_second;
    logic                            result_hairpin;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flight_write <= '0;
        flight_read <= '0;
      end else begin
        if (load_new || load_lane) begin
          flight_write <= flight_write + 1'b1;
        end
        if (column_valid) begin
          flight_read <= flight_read + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load_new || load_lane) begin
        flight_second[flight_write] <= load_second;
        flight_hairpin[flight_write] <= load_hairpin;
      end
    end

    assign result_second = flight_second[flight_read];
    assign result_hairpin = flight_hairpin[flight_read];

    // column register of the results, handle slice filled in for verdicts that leave through the recirculation unit
    slice_res_t column_res;
    slice_res_t filled_res;
    verdict_t   filled_verdict;

    always_comb begin
      filled_res = res_data[k];
      filled_verdict = verdict_t'(res_data[k].payload[VERDICT_BITS-1:0]);
      if (res_data[k].kind == RESULT_RETRY || res_data[k].kind == RESULT_VERDICT) begin
        filled_verdict.handle_slice = 3'(k);
        filled_res.payload[VERDICT_BITS-1:0] = filled_verdict;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_valid <= 1'b0;
        column_retry[k] <= 1'b0;
        credit_return[k] <= 1'b0;
      end else begin
        column_valid <= res_valid[k];
        column_retry[k] <= res_valid[k] && res_data[k].kind == RESULT_RETRY;
        credit_return[k] <= recirc_credit[k];
      end
    end

    gated_register #(
      .WIDTH ($bits(slice_res_t))
    ) u_column (
      .clk     (clk),
      .enable  (res_valid[k]),
      .scan_en (scan_en),
      .d       (filled_res),
      .q       (column_res)
    );

    // result queues behind the column register, which the arbiters can also take from
    logic [1:0] column_to_port;
    logic [1:0] release_port;

    logic       column_verdict;
    logic       column_passed_on;

    // a park or a second pass frees the verdict entry of its descriptor, and a
    // descriptor that could recirculate but made its own verdict frees its result entry
    assign column_verdict = column_valid && column_res.kind == RESULT_VERDICT && !result_second;
    assign column_passed_on = column_valid && (column_res.kind == RESULT_SECOND || column_res.kind == RESULT_PARK);
    assign column_to_port[0] = column_verdict && column_res.port == 1'b0;
    assign column_to_port[1] = column_verdict && column_res.port == 1'b1;
    assign column_to_recirc = column_valid && !column_retry[k] && (column_res.kind != RESULT_VERDICT || result_second);
    assign release_recirc = credit_return[k];
    assign release_port[0] = column_passed_on && column_res.port == 1'b0;
    assign release_port[1] = column_passed_on && column_res.port == 1'b1;

    // pending slots, taken by an IPv4 opening SYN and returned by its own
    // verdict or when its held or drop verdict leaves the recirculation unit
    for (genvar port = 0; port < 2; port++) begin : g_slot
      logic slot_take;
      logic slot_back;

      assign slot_take = load_new && load_port == 1'(port) && load_needs_recirc && !load_hairpin;
      assign slot_back = (credit_return[k] && !result_hairpin && column_res.port == 1'(port))
                      || (slot_done[port] && slot_done_slice[port] == 3'(k));
      assign hairpin_verdict[port][k] = credit_return[k] && result_hairpin && column_res.port == 1'(port);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          slot_free[port] <= 1'b1;
        end else if (slot_take) begin
          slot_free[port] <= 1'b0;
        end else if (slot_back) begin
          slot_free[port] <= 1'b1;
        end
      end
    end

    for (genvar port = 0; port < 2; port++) begin : g_port_queue
      logic                       push;
      logic                       pop;
      logic [STORED_BITS-1:0]     column_stored;
      logic [STORED_BITS-1:0]     head;
      logic [PORT_COUNT_BITS-1:0] count;
      logic                       held;
      logic                       taken;
      logic                       reserve;

      assign taken = port_taken[port][k];
      assign pop = taken && count != '0;
      assign push = column_to_port[port] && !(taken && count == '0);

      assign column_stored = verdict_pack(verdict_t'(column_res.payload[VERDICT_BITS-1:0]));

      nat_fifo #(
        .WIDTH (STORED_BITS),
        .DEPTH (PORT_DEPTH),
        .RING  (1'b1)
      ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (push),
        .push_data (column_stored),
        .pop       (pop),
        .head      (head),
        .count     (count)
      );

      // occupancy copy for the wide select
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          held <= 1'b0;
        end else begin
          held <= push || (count > PORT_COUNT_BITS'(1)) || (count != '0 && !pop);
        end
      end

      assign port_source_valid[port][k] = count != '0 || column_to_port[port];
      assign port_source_data[port][k] = {1'b0, 4'd0, 3'(k), held ? head : column_stored};

      assign reserve = load_new && load_port == 1'(port);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          port_reserved[port] <= '0;
          port_full[port] <= 1'b0;
        end else begin
          port_reserved[port] <= port_reserved[port]
                               + PORT_COUNT_BITS'(reserve)
                               - PORT_COUNT_BITS'(taken)
                               - PORT_COUNT_BITS'(release_port[port]);
          port_full[port] <= !taken && !release_port[port]
                          && (reserve ? port_reserved[port] == PORT_COUNT_BITS'(PORT_DEPTH - 1)
                                      : port_reserved[port] == PORT_COUNT_BITS'(PORT_DEPTH));
        end
      end
    end

    logic                         recirc_push;
    logic                         recirc_pop;
    slice_res_t                   recirc_head;
    logic [RESULT_COUNT_BITS-1:0] recirc_count;
    logic                         recirc_held;

    assign recirc_pop = recirc_taken[k] && recirc_count != '0;
    assign recirc_push = column_to_recirc && !(recirc_taken[k] && recirc_count == '0);

    nat_fifo #(
      .WIDTH (SLICE_RES_BITS),
      .DEPTH (RESULT_DEPTH)
    ) u_recirc_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (recirc_push),
      .push_data (column_res),
      .pop       (recirc_pop),
      .head      (recirc_head),
      .count     (recirc_count)
    );

    // occupancy copy for the wide select
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        recirc_held <= 1'b0;
      end else begin
        recirc_held <= recirc_push || recirc_count > RESULT_COUNT_BITS'(1) || (recirc_count != '0 && !recirc_pop);
      end
    end

    // the recirculation unit has room for every result it can be sent
    assign recirc_source_data[k] = (recirc_held && !column_retry[k]) ? recirc_head : column_res;
    assign recirc_source_valid[k] = recirc_count != '0 || column_to_recirc;

    // One result entry is kept for new descriptors and one for second passes, so a
    // hairpin or IPv4 opening SYN never waits for an entry that second passes take.
    // A second pass's result is its verdict; every other result here comes from a new descriptor.
    logic taken_second;

    assign taken_second = recirc_taken[k] && recirc_source_data[k].kind == RESULT_VERDICT;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        new_entry_busy <= 1'b0;
        second_entry_busy <= 1'b0;
      end else begin
        if (load_new && load_needs_recirc) begin
          new_entry_busy <= 1'b1;
        end else if (release_recirc || (recirc_taken[k] && !taken_second)) begin
          new_entry_busy <= 1'b0;
        end
        if (load_second) begin
          second_entry_busy <= 1'b1;
        end else if (taken_second) begin
          second_entry_busy <= 1'b0;
        end
      end
    end
  end

  // all slices have finished their clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &seen_ready;
    end
  end

  // results for the recirculation unit, registered on the way
  logic [SLICES-1:0] recirc_above;
  logic [SLICES-1:0] recirc_pick;
  logic [SLICES-1:0] recirc_grant;
  logic              retry_arrived;
  logic              recirc_queued;
  logic              recirc_found;
  slice_res_t        recirc_chosen;

  // a retry result has no queue entry and goes first, which works because only one retry is in flight
  assign retry_arrived = |column_retry;
  assign recirc_queued = |recirc_source_valid;
  assign recirc_pick = SLICES'(rotate_first(32'(recirc_source_valid), 32'(recirc_above)));
  assign recirc_grant = retry_arrived ? column_retry : recirc_pick;
  assign recirc_found = retry_arrived || recirc_queued;

  always_comb begin
    recirc_chosen = '0;
    for (int i = 0; i < SLICES; i++) begin
      recirc_taken[i] = recirc_pick[i] && !retry_arrived;
      if (recirc_grant[i]) begin
        recirc_chosen = recirc_chosen | recirc_source_data[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recirc_above <= '0;
      result_valid <= 1'b0;
    end else begin
      if (recirc_queued && !retry_arrived) begin
        recirc_above <= SLICES'(after_grant(32'(recirc_pick)));
      end
      result_valid <= recirc_found;
    end
  end

  gated_register #(
    .WIDTH ($bits(slice_res_t))
  ) u_result (
    .clk     (clk),
    .enable  (recirc_found),
    .scan_en (scan_en),
    .d       (recirc_chosen),
    .q       (result)
  );

  // verdict ports
  logic [1:0] transfer;
  logic [1:0] held_transfer;
  logic [3:0] held_slot [2];

  for (genvar port = 0; port < 2; port++) begin : g_verdict
    logic [SOURCES-1:0]      above;
    logic [SOURCES-1:0]      grant;
    logic                    found;
    logic                    push;
    logic [OUT_BITS-1:0]     chosen;
    logic                    spare_valid;
    logic [OUT_BITS-1:0]     spare;
    logic [OUT_BITS-1:0]     next_out;
    logic                    load;
    logic                    out_held;
    logic [3:0]              out_slot;
    logic [VERDICT_BITS-1:0] out_data;
    logic [VERDICT_BITS+4:0] out_word;
    verdict_t                recirc_verdict;

    assign recirc_verdict = verdict_t'(recirc_verdict_data[port]);
    assign port_source_valid[port][SLICES] = recirc_verdict_valid[port];
    assign port_source_data[port][SLICES] = {recirc_verdict_held[port], recirc_verdict_slot[port],
                                             recirc_verdict.handle_slice, verdict_pack(recirc_verdict)};

    assign grant = SOURCES'(rotate_first(32'(port_source_valid[port]), 32'(above)));
    assign found = |port_source_valid[port];

    always_comb begin
      chosen = '0;
      for (int i = 0; i < SOURCES; i++) begin
        if (grant[i]) begin
          chosen = chosen | port_source_data[port][i];
        end
      end
    end

    // the output register and its spare hold two verdicts, so a grant never waits for the ready
    assign push = found && !(verdict_valid[port] && spare_valid);

    always_comb begin
      for (int i = 0; i < SOURCES; i++) begin
        port_taken[port][i] = push && grant[i];
      end
    end

    assign recirc_verdict_pop[port] = port_taken[port][SLICES];

    // output register, loaded while the port is ready or empty
    assign load = verdict_ready[port] || !verdict_valid[port];
    assign next_out = spare_valid ? spare : chosen;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        above <= '0;
        verdict_valid[port] <= 1'b0;
        spare_valid <= 1'b0;
        transfer[port] <= 1'b0;
        held_transfer[port] <= 1'b0;
      end else begin
        if (push) begin
          above <= SOURCES'(after_grant(32'(grant)));
        end
        if (load) begin
          verdict_valid[port] <= spare_valid || push;
        end
        spare_valid <= !load && (spare_valid || push);
        transfer[port] <= verdict_ready[port] && verdict_valid[port];
        held_transfer[port] <= verdict_ready[port] && verdict_valid[port] && out_held;
      end
    end

    // the spare takes every grant and is used only while the output register is full
    gated_register #(
      .WIDTH (OUT_BITS)
    ) u_spare (
      .clk     (clk),
      .enable  (push),
      .scan_en (scan_en),
      .d       (chosen),
      .q       (spare)
    );

    gated_register #(
      .WIDTH (1 + 4 + VERDICT_BITS)
    ) u_out (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .d       ({next_out[OUT_BITS-1], next_out[OUT_BITS-2 -: 4], verdict_unpack(next_out[STORED_BITS-1:0], next_out[STORED_BITS +: 3])}),
      .q       (out_word)
    );

    assign {out_held, out_slot, out_data} = out_word;

    assign verdict_data[port] = out_data;

    always_ff @(posedge clk) begin
      held_slot[port] <= out_slot;
    end
  end

  // a held verdict has left its port, so retries of its entry may start
  assign held_done = held_transfer;
  assign held_done_slot = held_slot;

  // top counters
  logic [7:0]  count_event;
  logic [31:0] counter [8];

  assign count_event = {second_event, expiry_event, full_event, held_event,
                        transfer[1], transfer[0], accepted[1], accepted[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        counter[i] <= 32'h0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (count_event[i]) begin
          counter[i] <= bump(counter[i]);
        end
      end
    end
  end

  // counter read-out
  always_ff @(posedge clk) begin
    count_data <= counter[count_select_q[2:0]];
    for (int i = 0; i < SLICES; i++) begin
      if (count_select_q[6] && count_select_q[5:3] == 3'(i)) begin
        count_data <= count_column[i];
      end
    end
  end

endmodule
