module nat_recirc
  import nat_pkg::*;
#(
  parameter int SLICES = 8,
  parameter int CREDITS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    time_low,
  input  logic [15:0]             timeout_syn,
  input  logic [15:0]             retry_interval,

  input  logic                    result_valid,
  input  slice_res_t              result,

  output logic                    lane_valid,
  output slice_req_t              lane_req,
  input  logic                    lane_ready,

  output logic [1:0]              verdict_valid,
  output logic [VERDICT_BITS-1:0] verdict_data [2],
  output logic [1:0]              verdict_held,
  output logic [3:0]              verdict_slot [2],
  input  logic [1:0]              verdict_pop,
  output logic [1:0]              slot_done,
  output logic [2:0]              slot_done_slice [2],
  output logic [1:0]              credit_done,

  input  logic [1:0]              held_done,
  input  logic [3:0]              held_done_slot [2],

  output logic                    held_event,
  output logic                    full_event,
  output logic                    expiry_event,
  output logic                    second_event
);

  localparam int ENTRIES = 16;

  // a second pass for every hairpin credit of both ports, and a verdict entry
  // for every pending slot and hairpin credit of the port and for one retry
  localparam int SECOND_DEPTH = 2 * CREDITS;
  localparam int VERDICT_DEPTH = SLICES + CREDITS + 1;
  localparam int SECOND_COUNT_BITS = $clog2(SECOND_DEPTH + 1);
  localparam int VERDICT_COUNT_BITS = $clog2(VERDICT_DEPTH + 1);
  localparam int QUEUED_BITS = 2 + 3 + 1 + 4 + VERDICT_BITS;

  // result decode
  logic       take_second;
  logic       take_park;
  logic       take_retry;
  logic       take_verdict;
  verdict_t   retry_verdict;
  logic       retry_final;
  logic       retry_expired;

  assign take_second = result_valid && result.kind == RESULT_SECOND;
  assign take_park = result_valid && result.kind == RESULT_PARK;
  assign take_retry = result_valid && result.kind == RESULT_RETRY;
  assign take_verdict = result_valid && result.kind == RESULT_VERDICT;
  assign retry_verdict = verdict_t'(result.payload[VERDICT_BITS-1:0]);

  // pending table state
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_port;
  logic [ENTRIES-1:0] entry_released;
  logic [ENTRIES-1:0] entry_in_flight;
  logic [ENTRIES-1:0] entry_due;
  logic [15:0]        entry_timer [ENTRIES];
  desc_t              entry_desc [ENTRIES];

  // free entry for a park, in its port's half of the table so that a held port keeps its own parks
  logic       free_found;
  logic [3:0] free_slot;

  always_comb begin
    free_found = 1'b0;
    free_slot = 4'd0;
    for (int i = ENTRIES / 2 - 1; i >= 0; i--) begin
      if (!entry_valid[{result.port, 3'(i)}]) begin
        free_found = 1'b1;
        free_slot = {result.port, 3'(i)};
      end
    end
  end

  // expiry flags are kept two cycles ahead, out of the result path
  logic               time_low_q;
  logic [15:0]        timeout_syn_q;
  logic               ticked;
  logic [15:0]        entry_age [ENTRIES];
  logic [ENTRIES-1:0] entry_expired;

  // time_now steps by one, so its low bit changes on every tick
  always_ff @(posedge clk) begin
    time_low_q <= time_low;
    ticked <= time_low != time_low_q;
    timeout_syn_q <= timeout_syn;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_expired[i] <= entry_age[i] >= timeout_syn_q;
    end
  end

  assign retry_final = retry_verdict.reason != REASON_MISS;
  assign retry_expired = entry_expired[result.slot];

  // verdicts made here
  verdict_t   park_verdict;
  verdict_t   made_verdict;
  logic       made_valid;
  logic       made_held;
  desc_t      park_desc;

  assign park_desc = desc_t'(result.payload);

  always_comb begin
    park_verdict = '0;
    park_verdict.tag = park_desc.tag;
    park_verdict.tuple = desc_tuple(park_desc);
    park_verdict.state_before = STATE_CLOSED;
    park_verdict.state_after = STATE_CLOSED;
    if (free_found) begin
      park_verdict.action = ACTION_HELD;
      park_verdict.reason = REASON_PARKED;
    end else begin
      park_verdict.action = ACTION_DROP;
      park_verdict.reason = REASON_PENDING_FULL;
    end
  end

  // a second pass's verdict arrives made
  always_comb begin
    made_valid = take_park || take_verdict || (take_retry && (retry_final || retry_expired));
    made_held = take_park && free_found;
    if (take_park) begin
      made_verdict = park_verdict;
    end else if (take_verdict || retry_final) begin
      made_verdict = retry_verdict;
    end else begin
      made_verdict = '0;
      made_verdict.tag = retry_verdict.tag;
      made_verdict.tuple = retry_verdict.tuple;
      made_verdict.action = ACTION_REJECT;
      made_verdict.reason = REASON_SYN_TIMEOUT;
      made_verdict.state_before = STATE_CLOSED;
      made_verdict.state_after = STATE_CLOSED;
    end
  end

  // verdict queues, one per port
  logic [1:0] retry_room;

  // one retry in flight, with the retry entry of its port's verdict queue kept for its result
  logic retry_busy;
  logic retry_port;
  logic retry_found;
  logic retry_go;

  for (genvar port = 0; port < 2; port++) begin : g_verdict
    logic                          push;
    logic                          pop;
    logic [QUEUED_BITS-1:0]        made_entry;
    logic [QUEUED_BITS-1:0]        head;
    logic [VERDICT_COUNT_BITS-1:0] count;
    logic                          head_retry;
    logic                          head_credit;
    logic                          retry_queued;

    // a park's slot field names its slice, a retry's its pending entry
    assign push = made_valid && result.port == 1'(port);
    assign pop = verdict_pop[port] && count != '0;
    assign made_entry = {take_retry, take_verdict, result.slot[2:0], made_held, take_park ? free_slot : result.slot,
                         made_verdict};

    nat_fifo #(
      .WIDTH (QUEUED_BITS),
      .DEPTH (VERDICT_DEPTH),
      .RING  (1'b1)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (push),
      .push_data (made_entry),
      .pop       (pop),
      .head      (head),
      .count     (count)
    );

    assign head_retry = head[QUEUED_BITS-1];
    assign head_credit = head[QUEUED_BITS-2];
    assign verdict_valid[port] = count != '0;
    assign verdict_held[port] = head[VERDICT_BITS+4];
    assign verdict_slot[port] = head[VERDICT_BITS+3:VERDICT_BITS];
    assign verdict_data[port] = head[VERDICT_BITS-1:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        retry_queued <= 1'b0;
        slot_done[port] <= 1'b0;
        credit_done[port] <= 1'b0;
      end else begin
        if (push && take_retry) begin
          retry_queued <= 1'b1;
        end else if (pop && head_retry) begin
          retry_queued <= 1'b0;
        end
        slot_done[port] <= pop && !head_retry && !head_credit;
        credit_done[port] <= pop && head_credit;
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        slot_done_slice[port] <= head[VERDICT_BITS+7:VERDICT_BITS+5];
      end
    end

    assign retry_room[port] = !retry_queued;
  end

  // second passes
  logic [SECOND_COUNT_BITS-1:0] second_count;
  logic [DESC_BITS:0]           second_head;
  logic                         second_pop;

  nat_fifo #(
    .WIDTH (DESC_BITS + 1),
    .DEPTH (SECOND_DEPTH)
  ) u_second_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (take_second),
    .push_data ({result.port, result.payload}),
    .pop       (second_pop),
    .head      (second_head),
    .count     (second_count)
  );

  // lane to the ingress, taking second passes and retries in turn
  logic       prefer_retry;
  logic       send_second;
  logic       send_retry;
  logic [3:0] retry_slot;

  localparam int HALF = ENTRIES / 2;

  // one-hot grant: the lowest request above the last grant, else the lowest request
  function automatic logic [HALF-1:0] rotate_first(input logic [HALF-1:0] requests,
                                                   input logic [HALF-1:0] above);
    logic [HALF-1:0] high;
    logic [HALF-1:0] first;
    logic            seen_high;
    logic            seen;
    high = requests & above;
    seen_high = 1'b0;
    seen = 1'b0;
    for (int i = 0; i < HALF; i++) begin
      first[i] = (high != '0) ? high[i] && !seen_high : requests[i] && !seen;
      seen_high = seen_high || high[i];
      seen = seen || requests[i];
    end
    return first;
  endfunction

  // entries that follow a one-hot grant
  function automatic logic [HALF-1:0] after_grant(input logic [HALF-1:0] grant);
    logic [HALF-1:0] after;
    logic            seen;
    seen = 1'b0;
    for (int i = 0; i < HALF; i++) begin
      after[i] = seen;
      seen = seen || grant[i];
    end
    return after;
  endfunction

  // retry choice a cycle ahead. Each port's half of the table keeps its own rotation and the
  // ports take turns, so a port whose retry entry is taken waits in its place while the other
  // port's entries go ahead.
  logic [HALF-1:0] half_open [2];
  logic [HALF-1:0] half_pick [2];
  logic [HALF-1:0] half_above [2];
  logic [1:0]      port_due;
  logic            prefer_port1;
  logic            next_port;
  logic            next_found;
  logic [HALF-1:0] next_pick;
  logic [2:0]      next_index;
  logic [HALF-1:0] retry_pick;

  for (genvar port = 0; port < 2; port++) begin : g_choice
    assign half_open[port] = entry_due[port*HALF +: HALF] & {HALF{retry_room[port]}};
    assign half_pick[port] = rotate_first(half_open[port], half_above[port]);
    assign port_due[port] = |half_open[port];
  end

  assign next_port = port_due[1] && (!port_due[0] || prefer_port1);
  assign next_found = |port_due;
  assign next_pick = half_pick[next_port];

  always_comb begin
    next_index = 3'd0;
    for (int i = 0; i < HALF; i++) begin
      if (next_pick[i]) begin
        next_index = next_index | 3'(i);
      end
    end
  end

  assign retry_go = retry_found && !retry_busy && retry_room[retry_port];
  assign lane_valid = second_count != '0 || retry_go;
  assign send_second = second_count != '0 && !(retry_go && prefer_retry);
  assign second_pop = lane_ready && send_second;
  assign send_retry = lane_ready && !send_second && retry_go;

  always_comb begin
    lane_req = '0;
    if (send_second) begin
      lane_req.pass = PASS_SECOND;
      lane_req.port = second_head[DESC_BITS];
      lane_req.desc = desc_t'(second_head[DESC_BITS-1:0]);
    end else begin
      lane_req.pass = PASS_RETRY;
      lane_req.slot = retry_slot;
      lane_req.port = retry_port;
      lane_req.desc = entry_desc[retry_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_retry <= 1'b0;
      prefer_port1 <= 1'b0;
      half_above[0] <= '0;
      half_above[1] <= '0;
      retry_pick <= '0;
      retry_found <= 1'b0;
      retry_slot <= 4'd0;
      retry_port <= 1'b0;
      retry_busy <= 1'b0;
    end else begin
      retry_pick <= next_pick;
      retry_found <= next_found;
      retry_slot <= {next_port, next_index};
      retry_port <= next_port;
      if (send_retry) begin
        retry_busy <= 1'b1;
      end else if (take_retry) begin
        retry_busy <= 1'b0;
      end
      if (second_pop) begin
        prefer_retry <= 1'b1;
      end else if (send_retry) begin
        prefer_retry <= 1'b0;
      end
      if (send_retry) begin
        half_above[retry_port] <= after_grant(retry_pick);
        prefer_port1 <= !retry_port;
      end
    end
  end

  // pending entries
  logic [15:0] interval;

  assign interval = (retry_interval == 16'h0) ? 16'h1 : retry_interval;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic park_here;
    logic retry_here;
    logic released_here;

    assign released_here = (held_done[0] && held_done_slot[0] == 4'(i))
                        || (held_done[1] && held_done_slot[1] == 4'(i));

    assign park_here = take_park && free_found && free_slot == 4'(i);
    assign retry_here = take_retry && result.slot == 4'(i);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_released[i] <= 1'b0;
        entry_in_flight[i] <= 1'b0;
        entry_due[i] <= 1'b0;
      end else begin
        if (park_here) begin
          entry_valid[i] <= 1'b1;
          entry_released[i] <= 1'b0;
          entry_in_flight[i] <= 1'b0;
          entry_due[i] <= 1'b0;
        end else if (retry_here && (retry_final || retry_expired)) begin
          entry_valid[i] <= 1'b0;
          entry_in_flight[i] <= 1'b0;
        end else if (retry_here) begin
          entry_in_flight[i] <= 1'b0;
        end else if (send_retry && retry_slot == 4'(i)) begin
          entry_due[i] <= 1'b0;
          entry_in_flight[i] <= 1'b1;
        end else if (released_here) begin
          entry_released[i] <= 1'b1;
        end else if (entry_valid[i] && entry_released[i] && !entry_in_flight[i]
                     && !entry_due[i] && entry_timer[i] == 16'h1) begin
          entry_due[i] <= 1'b1;
        end
      end
    end

    // retry interval timer, restarted by the release and by every missed retry
    always_ff @(posedge clk) begin
      if (released_here || (retry_here && !retry_final)) begin
        entry_timer[i] <= interval;
      end else if (entry_timer[i] != 16'h1) begin
        entry_timer[i] <= entry_timer[i] - 16'h1;
      end
    end

    desc_t       parked;

    gated_register #(
      .WIDTH ($bits(desc_t))
    ) u_entry (
      .clk     (clk),
      .enable  (park_here),
      .scan_en (scan_en),
      .d       (park_desc),
      .q       (parked)
    );

    assign entry_port[i] = 1'(i / (ENTRIES / 2));
    assign entry_desc[i] = parked;

    // ticks since the park
    logic [15:0] age;

    always_ff @(posedge clk) begin
      if (park_here) begin
        age <= 16'h0;
      end else if (ticked) begin
        age[7:0] <= age[7:0] + 8'h1;
        if (age[7:0] == 8'hFF) begin
          age[15:8] <= age[15:8] + 8'h1;
        end
      end
    end

    assign entry_age[i] = age;
  end

  // events for the top counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_event <= 1'b0;
      full_event <= 1'b0;
      expiry_event <= 1'b0;
      second_event <= 1'b0;
    end else begin
      held_event <= take_park && free_found;
      full_event <= take_park && !free_found;
      expiry_event <= take_retry && !retry_final && retry_expired;
      second_event <= take_second;
    end
  end

endmodule
