module slice_pipe
  import nat_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  input  logic                req_valid,
  output logic                req_ready,
  input  slice_req_t          req_data,
  input  logic [15:0]         time_now,
  input  logic [15:0]         timeout_est,
  input  logic [15:0]         timeout_trans,

  output logic                start_slot,
  output logic                slot_open,
  output logic                packet_start,
  input  logic [7:0]          sweep_set,
  input  logic                sweep_force,
  input  logic [3:0]          sweep_delete,
  output logic [3:0]          sweep_valid,
  output logic [3:0]          sweep_expired,
  output logic [3:0]          sweep_ahead,
  output logic                ahead_expired,
  output logic [3:0]          aged,

  output logic                stage_packet,
  output slice_req_t          stage_request,
  output logic [31:0]         stage_end,
  output logic [15:0]         stage_time,
  input  logic [15:0]         ahead_last_seen,
  input  logic [15:0]         ahead_new_last_seen,
  input  logic [3:0]          ahead_old_state,
  input  logic [3:0]          ahead_new_state,
  output logic                lookup_hit,
  output logic                lookup_insert,
  output logic                lookup_full,
  output logic [3:0]          lookup_way,
  output key_word_t           session_key,
  output window_t             session_v6,
  output window_t             session_v4,
  input  logic                update_write,
  input  key_word_t           update_key,
  input  window_t             update_v6,
  input  window_t             update_v4,

  output logic [7:0]          bank_addr,
  output logic                bank_write,
  output logic [3:0]          key_enable,
  output logic [3:0]          state_enable,
  output key_word_t           key_wdata,
  output logic [191:0]        state_wdata,
  input  logic [3:0][127:0]   key_rdata,
  input  logic [3:0][191:0]   state_rdata
);

  function automatic logic [3:0] lowest(input logic [3:0] mask);
    return mask & (~mask + 4'd1);
  endfunction

  // slot phase and bank clear
  logic       clearing;
  logic [7:0] clear_count;
  logic       clear_last;
  logic       ready_sent;
  logic       request_valid;

  assign clear_last = clear_count == 8'hff;
  assign slot_open = start_slot & ~clearing;
  assign packet_start = slot_open & request_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_slot <= 1'b0;
      clearing <= 1'b1;
      clear_count <= '0;
      req_ready <= 1'b0;
      ready_sent <= 1'b0;
    end else begin
      start_slot <= ~start_slot;
      if (clearing) begin
        clear_count <= clear_count + 8'd1;
      end
      if (clear_last) begin
        clearing <= 1'b0;
      end
      req_ready <= start_slot & (~clearing | clear_last) & ~sweep_force;
      ready_sent <= req_ready;
    end
  end

  // request register
  logic        request_port_valid;
  slice_req_t  request;
  logic [15:0] request_time;
  logic [15:0] request_timeout_est;
  logic [15:0] request_timeout_trans;
  logic        request_clk;

  always_ff @(posedge clk) begin
    request_port_valid <= req_valid;
  end

  assign request_valid = request_port_valid & ready_sent;

  clock_gate request_gate (
    .clk       (clk),
    .enable    (req_ready),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request <= req_data;
    request_time <= time_now;
    request_timeout_est <= timeout_est;
    request_timeout_trans <= timeout_trans;
  end

  // slot kind per stage pair
  logic read_valid;
  logic read_packet;
  logic x_valid;
  logic x_packet;
  logic y_valid;
  logic y_packet;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_packet <= 1'b0;
      x_valid <= 1'b0;
      x_packet <= 1'b0;
      y_valid <= 1'b0;
      y_packet <= 1'b0;
    end else begin
      read_valid <= slot_open;
      read_packet <= packet_start;
      if (!start_slot) begin
        x_valid <= read_valid;
        x_packet <= read_packet;
        y_valid <= x_valid;
        y_packet <= x_packet;
      end
    end
  end

  // stages 2 and 3 registers
  slice_req_t  x_request;
  logic [7:0]  x_set;
  logic [15:0] x_time;
  logic [17:0] x_est_margin;
  logic [17:0] x_trans_margin;
  logic [31:0] x_end;
  logic        x_clk;

  clock_gate x_gate (
    .clk       (clk),
    .enable    (~start_slot & read_valid),
    .scan_en   (scan_en),
    .gated_clk (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_request <= request;
    x_set <= bank_addr;
    x_time <= request_time;
    x_est_margin <= {2'd0, request_timeout_est} - {2'd0, request_time};
    x_trans_margin <= {2'd0, request_timeout_trans} - {2'd0, request_time};
    x_end <= request.desc.seq
           + {16'd0, request.desc.length}
           + {31'd0, request.desc.flags[FLAG_SYN]}
           + {31'd0, request.desc.flags[FLAG_FIN]};
  end

  // stages 4 and 5 registers
  slice_req_t  y_request;
  logic [7:0]  y_set;
  logic [31:0] y_end;
  logic [15:0] y_time;
  logic        y_clk;

  clock_gate y_gate (
    .clk       (clk),
    .enable    (~start_slot & x_valid),
    .scan_en   (scan_en),
    .gated_clk (y_clk)
  );

  always_ff @(posedge y_clk) begin
    y_request <= x_request;
    y_set <= x_set;
    y_end <= x_end;
    y_time <= x_time;
  end

  assign stage_packet = y_packet;
  assign stage_request = y_request;
  assign stage_end = y_end;
  assign stage_time = y_time;

  // last bank write, held for the stage 3 compare
  logic       write_valid;
  logic [7:0] write_set;
  logic [3:0] write_key_mask;
  logic       write_state;
  logic [3:0] touch;
  logic [3:0] next_key_mask;
  logic       next_state_write;

  assign next_key_mask = y_packet ? (update_write ? touch : 4'd0) : touch;
  assign next_state_write = y_packet & update_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else if (!start_slot) begin
      write_valid <= y_valid & (|next_key_mask);
    end
  end

  always_ff @(posedge clk) begin
    if (!start_slot) begin
      write_set <= y_set;
      write_key_mask <= next_key_mask;
      write_state <= next_state_write;
    end
  end

  // stage 3 forwarding, compare, hit and victim
  logic        ahead_here;
  logic        held_here;
  logic [3:0]  ahead_mask;
  logic [3:0]  held_key;
  logic [3:0]  held_state;
  logic [95:0] x_tuple;
  logic        match_ahead;
  logic        match_held;
  logic        held_expired;
  logic [3:0]  read_expired;
  logic        ahead_accept_expired;
  logic        ahead_reject_expired;
  logic [3:0]  match;
  logic [3:0]  way_valid;
  logic [3:0]  way_expired;
  logic [3:0]  live;
  logic [3:0]  hit_mask;
  logic [3:0]  chosen;
  logic        hit;
  logic        opening_syn;
  logic        eligible;
  key_word_t   rd_key [4];
  logic [191:0] rd_state [4];

  assign ahead_here = ~start_slot & y_valid & (y_set == x_set);
  assign ahead_mask = ahead_here ? touch : 4'd0;
  assign x_tuple = desc_tuple(x_request.desc);
  assign match_ahead = x_tuple == desc_tuple(y_request.desc);

  // The write held for stage 3 is already in the write registers at stage 2,
  // so its match and expiry are made there to shorten stage 3.
  logic held_expiry_now;

  slice_expiry held_expiry (
    .now           (x_time),
    .last_seen     (key_wdata.last_seen),
    .state         (key_wdata.state),
    .est_margin    (x_est_margin),
    .trans_margin  (x_trans_margin),
    .expired       (held_expiry_now)
  );

  always_ff @(posedge clk) begin
    held_here <= write_valid & (write_set == x_set);
    match_held <= x_tuple == key_wdata.tuple;
    held_expired <= held_expiry_now;
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      // rtl/slice_pipe.sv line 281 with held_here stuck at 1 for way 3
      held_key[way] = (way == 3 ? 1'b1 : held_here) & write_key_mask[way];
      held_state[way] = held_key[way] & write_state;
      if (ahead_mask[way]) begin
        match[way] = match_ahead;
        way_valid[way] = y_packet;
        way_expired[way] = 1'b0;
      end else if (held_key[way]) begin
        match[way] = match_held;
        way_valid[way] = key_wdata.valid;
        way_expired[way] = held_expired;
      end else begin
        match[way] = x_tuple == rd_key[way].tuple;
        way_valid[way] = rd_key[way].valid;
        way_expired[way] = read_expired[way];
      end
    end
  end

  // The slot ahead has not yet decided its window check, so its way is
  // taken as live here and its expiry under both outcomes is settled at stage 4.
  slice_expiry ahead_accept_expiry (
    .now           (x_time),
    .last_seen     (ahead_new_last_seen),
    .state         (ahead_new_state),
    .est_margin    (x_est_margin),
    .trans_margin  (x_trans_margin),
    .expired       (ahead_accept_expired)
  );

  slice_expiry ahead_reject_expiry (
    .now           (x_time),
    .last_seen     (ahead_last_seen),
    .state         (ahead_old_state),
    .est_margin    (x_est_margin),
    .trans_margin  (x_trans_margin),
    .expired       (ahead_reject_expired)
  );

  assign live = way_valid & ~way_expired;
  assign hit_mask = live & match;
  assign hit = |hit_mask;
  assign chosen = hit ? lowest(hit_mask) : lowest(~live);

  assign opening_syn = x_request.desc.flags[FLAG_SYN] & ~x_request.desc.flags[FLAG_ACK]
                     & ~x_request.desc.flags[FLAG_RST];
  assign eligible = opening_syn
                  & ((x_request.pass == PASS_NEW & x_request.desc.dir == DIR_V6)
                     | x_request.pass == PASS_SECOND);

  // stage 3 decisions, read at stage 4 only
  logic       decided_hit;
  logic       decided_eligible;
  logic [3:0] decided_free;
  logic [3:0] decided_way;
  logic       decided_forward;
  logic [3:0] decided_valid;
  logic [3:0] decided_expired;
  logic [3:0] decided_ahead;
  logic       decided_accept_expired;
  logic       decided_reject_expired;

  always_ff @(posedge clk) begin
    decided_hit <= hit;
    decided_eligible <= eligible;
    decided_free <= ~live;
    decided_way <= chosen;
    decided_forward <= y_packet & (|(ahead_mask & chosen));
    decided_valid <= way_valid;
    decided_expired <= way_expired;
    decided_ahead <= y_packet ? ahead_mask : 4'd0;
    decided_accept_expired <= ahead_accept_expired;
    decided_reject_expired <= ahead_reject_expired;
  end

  // stage 4 correction for the way refreshed by the slot ahead
  logic       stale_hit;
  logic [3:0] stale;
  logic [3:0] final_free;

  assign ahead_expired = write_state ? decided_accept_expired : decided_reject_expired;
  assign stale = decided_ahead & {4{ahead_expired}};
  assign stale_hit = |(decided_way & stale);
  assign final_free = decided_free | stale;

  assign lookup_hit = decided_hit & ~stale_hit;
  assign lookup_full = ~|final_free;
  assign lookup_insert = ~lookup_hit & decided_eligible & ~lookup_full;
  assign lookup_way = lookup_hit ? decided_way : lowest(final_free);
  assign sweep_valid = decided_valid;
  assign sweep_expired = decided_expired;
  assign sweep_ahead = decided_ahead;

  // read data registers with the held write merged at stage 3
  for (genvar way = 0; way < 4; way++) begin : g_read
    logic key_clk;
    logic state_clk;

    clock_gate key_gate (
      .clk       (clk),
      .enable    (x_valid & (start_slot | held_key[way])),
      .scan_en   (scan_en),
      .gated_clk (key_clk)
    );

    clock_gate state_gate (
      .clk       (clk),
      .enable    (x_packet & (start_slot | held_state[way])),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    key_word_t    key_register;
    logic [191:0] state_register;

    always_ff @(posedge key_clk) begin
      key_register <= start_slot ? key_rdata[way] : key_wdata;
    end

    always_ff @(posedge state_clk) begin
      state_register <= start_slot ? state_rdata[way] : state_wdata;
    end

    assign rd_key[way] = key_register;
    assign rd_state[way] = state_register;

    slice_expiry read_expiry (
      .now           (x_time),
      .last_seen     (key_register.last_seen),
      .state         (key_register.state),
      .est_margin    (x_est_margin),
      .trans_margin  (x_trans_margin),
      .expired       (read_expired[way])
    );
  end

  // stage 4 way select, the packet one slot ahead wins
  key_word_t    selected_key;
  logic [191:0] selected_state;

  always_comb begin
    selected_key = '0;
    selected_state = '0;
    for (int way = 0; way < 4; way++) begin
      if (decided_way[way]) begin
        selected_key = selected_key | rd_key[way];
        selected_state = selected_state | rd_state[way];
      end
    end
    if (decided_forward) begin
      selected_key = key_wdata;
      selected_state = state_wdata;
    end
  end

  assign session_key = selected_key;
  assign session_v4 = selected_state[191:96];
  assign session_v6 = selected_state[95:0];

  // ways touched by the slot at stage 5
  always_ff @(posedge clk) begin
    if (y_packet) begin
      touch <= (lookup_hit | lookup_insert) ? lookup_way : 4'd0;
    end else begin
      touch <= sweep_delete;
    end
  end

  assign aged = (~start_slot & y_valid & ~y_packet) ? touch : 4'd0;

  // bank inputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_enable <= '0;
      state_enable <= '0;
      bank_write <= 1'b0;
    end else if (clearing) begin
      key_enable <= 4'hf;
      state_enable <= 4'h0;
      bank_write <= 1'b1;
    end else if (start_slot) begin
      key_enable <= 4'hf;
      state_enable <= {4{request_valid}};
      bank_write <= 1'b0;
    end else begin
      key_enable <= y_valid ? next_key_mask : 4'd0;
      state_enable <= (y_valid & next_state_write) ? touch : 4'd0;
      bank_write <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      bank_addr <= clear_count;
    end else if (start_slot) begin
      bank_addr <= request_valid ? request.set : sweep_set;
    end else begin
      bank_addr <= y_set;
    end
  end

  // write data, also the forwarding source for the next two slots
  logic key_write_clk;
  logic state_write_clk;

  clock_gate key_write_gate (
    .clk       (clk),
    .enable    (clearing | (~start_slot & y_valid)),
    .scan_en   (scan_en),
    .gated_clk (key_write_clk)
  );

  clock_gate state_write_gate (
    .clk       (clk),
    .enable    (~start_slot & y_packet),
    .scan_en   (scan_en),
    .gated_clk (state_write_clk)
  );

  // the spare bits are written as zero straight from a constant
  logic [124:0] key_write_word;

  always_ff @(posedge key_write_clk) begin
    key_write_word <= (clearing | ~y_packet) ? '0 : update_key[124:0];
  end

  assign key_wdata = {3'd0, key_write_word};

  always_ff @(posedge state_write_clk) begin
    state_wdata <= {update_v4, update_v6};
  end

endmodule
