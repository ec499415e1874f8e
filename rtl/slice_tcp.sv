module slice_tcp
  import nat_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        start_slot,
  input  logic        stage_packet,
  input  slice_req_t  stage_request,
  input  logic [31:0] stage_end,
  input  logic [15:0] stage_time,
  input  logic        lookup_hit,
  input  logic        lookup_insert,
  input  logic        lookup_full,
  input  logic [3:0]  lookup_way,
  input  key_word_t   session_key,
  input  window_t     session_v6,
  input  window_t     session_v4,

  output logic [15:0] ahead_last_seen,
  output logic [15:0] ahead_new_last_seen,
  output logic [3:0]  ahead_old_state,
  output logic [3:0]  ahead_new_state,

  output logic        update_write,
  output key_word_t   update_key,
  output window_t     update_v6,
  output window_t     update_v4,

  output logic        count_lookup,
  output logic        count_hit,
  output logic        count_insert,
  output logic        count_miss,
  output logic        count_set_full,
  output logic        count_window,
  output logic        count_park,

  output logic        res_valid,
  output slice_res_t  res_data,
  output logic        recirc_credit
);

  desc_t desc;
  logic  syn;
  logic  fin;
  logic  rst;
  logic  ack;
  logic  from_v4;

  assign desc = stage_request.desc;
  assign syn = desc.flags[FLAG_SYN];
  assign fin = desc.flags[FLAG_FIN];
  assign rst = desc.flags[FLAG_RST];
  assign ack = desc.flags[FLAG_ACK];
  assign from_v4 = desc.dir == DIR_V4;

  // stage 4 sides and scaling
  window_t     sender;
  window_t     receiver;
  logic [3:0]  sender_wscale;
  logic [3:0]  receiver_wscale;
  logic        scaling;
  logic [31:0] window_scaled;
  logic [31:0] window_floor;
  logic [31:0] ack_value;

  assign sender = from_v4 ? session_v4 : session_v6;
  assign receiver = from_v4 ? session_v6 : session_v4;
  assign sender_wscale = syn ? desc.wscale
                       : (from_v4 ? session_key.wscale_v4 : session_key.wscale_v6);
  assign receiver_wscale = from_v4 ? session_key.wscale_v6 : session_key.wscale_v4;
  assign scaling = sender_wscale != WSCALE_ABSENT & receiver_wscale != WSCALE_ABSENT;
  assign window_scaled = (syn | ~scaling) ? {16'd0, desc.window}
                       : {16'd0, desc.window} << sender_wscale;
  assign window_floor = {window_scaled[31:1], window_scaled[0] | (desc.window == 16'd0)};
  assign ack_value = ack ? desc.ack : receiver.end_seq;

  // stage 4 window checks, first half
  logic [31:0] seq_room;
  logic [31:0] end_room;
  logic [31:0] ack_room;
  logic [31:0] ack_distance;
  logic [31:0] ack_margin;
  logic [31:0] end_advance;
  logic [31:0] maxend_gap;
  logic        sequence_ok;

  assign seq_room = sender.maxend - desc.seq;
  assign end_room = stage_end - sender.end_seq + receiver.maxwin;
  assign ack_room = receiver.end_seq - desc.ack;
  assign ack_distance = ack_value - receiver.end_seq;
  assign ack_margin = (sender.maxwin > 32'd66000) ? sender.maxwin : 32'd66000;
  assign end_advance = sender.end_seq - stage_end;
  assign maxend_gap = receiver.maxend - ack_value;
  assign sequence_ok = ~seq_room[31] & ~end_room[31] & (~ack | ~ack_room[31]);

  // rfc 6146 states
  logic [3:0] next_state;

  always_comb begin
    next_state = session_key.state;
    case (session_key.state)
      STATE_V6_INIT: begin
        if (syn & from_v4) begin
          next_state = STATE_ESTABLISHED;
        end
      end
      STATE_V4_INIT: begin
        if (syn & ~from_v4) begin
          next_state = STATE_ESTABLISHED;
        end
      end
      STATE_ESTABLISHED: begin
        if (rst) begin
          next_state = STATE_TRANS;
        end else if (fin) begin
          next_state = from_v4 ? STATE_V4_FIN_RCV : STATE_V6_FIN_RCV;
        end
      end
      STATE_V4_FIN_RCV: begin
        if (fin & ~from_v4) begin
          next_state = STATE_V6_V4_FIN_RCV;
        end
      end
      STATE_V6_FIN_RCV: begin
        if (fin & from_v4) begin
          next_state = STATE_V6_V4_FIN_RCV;
        end
      end
      STATE_TRANS: begin
        if (!rst) begin
          next_state = STATE_ESTABLISHED;
        end
      end
      default: begin
        next_state = session_key.state;
      end
    endcase
  end

  // stage 5 registers
  logic        late_hit;
  logic        late_insert;
  logic        late_full;
  logic [1:0]  late_way;
  logic [3:0]  late_state;
  logic [3:0]  late_next_state;
  logic [15:0] late_last_seen;
  logic [3:0]  late_wscale_v4;
  logic [3:0]  late_wscale_v6;
  window_t     late_sender;
  window_t     late_receiver;
  logic        late_sequence_ok;
  logic        late_maxwin_zero;
  logic        late_end_advance;
  logic [31:0] late_ack_distance;
  logic [31:0] late_ack_margin;
  logic [31:0] late_window_scaled;
  logic [31:0] late_window_floor;
  logic [31:0] late_ack_value;
  logic [31:0] late_maxend_gap;
  logic        late_clk;
  logic [1:0]  way_index;

  always_comb begin
    way_index = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (lookup_way[way]) begin
        way_index = 2'(way);
      end
    end
  end

  clock_gate late_gate (
    .clk       (clk),
    .enable    (start_slot & stage_packet),
    .scan_en   (scan_en),
    .gated_clk (late_clk)
  );

  always_ff @(posedge late_clk) begin
    late_hit <= lookup_hit;
    late_insert <= lookup_insert;
    late_full <= lookup_full;
    late_way <= way_index;
    late_state <= session_key.state;
    late_next_state <= next_state;
    late_last_seen <= session_key.last_seen;
    late_wscale_v4 <= session_key.wscale_v4;
    late_wscale_v6 <= session_key.wscale_v6;
    late_sender <= sender;
    late_receiver <= receiver;
    late_sequence_ok <= sequence_ok;
    late_maxwin_zero <= sender.maxwin == 32'd0;
    late_end_advance <= end_advance[31] & (sender.end_seq != {~stage_end[31], stage_end[30:0]});
    late_ack_distance <= ack_distance;
    late_ack_margin <= ack_margin;
    late_window_scaled <= window_scaled;
    late_window_floor <= window_floor;
    late_ack_value <= ack_value;
    late_maxend_gap <= maxend_gap;
  end

  // stage 5 window checks, second half
  logic [31:0] ack_low_room;
  logic [31:0] maxend_room;
  logic [31:0] receiver_end;
  logic        in_window;
  logic        maxend_advance;
  logic        window_grow;

  assign ack_low_room = late_ack_distance + late_ack_margin;
  assign maxend_room = late_maxend_gap - late_window_floor;
  assign receiver_end = late_ack_value + late_window_floor;
  assign in_window = late_maxwin_zero | (late_sequence_ok & ~ack_low_room[31]);
  // Later in sequence order means less than 2^31 ahead, so a difference of exactly
  // 2^31, which the sign alone counts as later, is taken out by an equality test.
  assign maxend_advance = ack & maxend_room[31]
                        & (late_maxend_gap != {~late_window_floor[31], late_window_floor[30:0]});
  assign window_grow = late_window_scaled > late_sender.maxwin;

  // session update
  window_t    sender_new;
  window_t    receiver_new;
  window_t    insert_sender;
  logic [3:0] insert_state;
  logic       accept;
  key_word_t  hit_key;
  key_word_t  insert_key;

  always_comb begin
    sender_new = late_sender;
    receiver_new = late_receiver;
    if (in_window) begin
      if (late_maxwin_zero) begin
        sender_new.end_seq = stage_end;
        sender_new.maxend = stage_end;
        sender_new.maxwin = late_window_floor;
      end else begin
        if (late_end_advance) begin
          sender_new.end_seq = stage_end;
        end
        if (window_grow) begin
          sender_new.maxwin = late_window_scaled;
        end
      end
      if (maxend_advance) begin
        receiver_new.maxend = receiver_end;
      end
    end
  end

  assign accept = late_hit & in_window;

  // rfc 6146 lifetimes
  logic        refresh;
  logic [15:0] fresh_last_seen;

  // Decoded from the registered state rather than at stage 4, to keep it off
  // the stage 4 to stage 5 loop. Only the window result selects at the end.
  always_comb begin
    case (late_state)
      STATE_V6_INIT:     refresh = syn;
      STATE_V4_INIT:     refresh = syn & ~from_v4;
      STATE_ESTABLISHED: refresh = rst | ~fin;
      STATE_V4_FIN_RCV:  refresh = 1'b1;
      STATE_V6_FIN_RCV:  refresh = 1'b1;
      STATE_TRANS:       refresh = ~rst;
      default:           refresh = 1'b0;
    endcase
  end

  assign fresh_last_seen = refresh ? stage_time : late_last_seen;

  always_comb begin
    hit_key.spare = '0;
    hit_key.wscale_v4 = (accept & syn & from_v4) ? desc.wscale : late_wscale_v4;
    hit_key.wscale_v6 = (accept & syn & ~from_v4) ? desc.wscale : late_wscale_v6;
    hit_key.last_seen = accept ? fresh_last_seen : late_last_seen;
    hit_key.state = accept ? late_next_state : late_state;
    hit_key.valid = 1'b1;
    hit_key.tuple = desc_tuple(desc);
  end

  assign insert_state = (stage_request.pass == PASS_SECOND) ? STATE_V4_INIT : STATE_V6_INIT;
  assign insert_sender.maxwin = {16'd0, desc.window[15:1], desc.window[0] | (desc.window == 16'd0)};
  assign insert_sender.maxend = stage_end;
  assign insert_sender.end_seq = stage_end;

  always_comb begin
    insert_key.spare = '0;
    insert_key.wscale_v4 = from_v4 ? desc.wscale : WSCALE_ABSENT;
    insert_key.wscale_v6 = from_v4 ? WSCALE_ABSENT : desc.wscale;
    insert_key.last_seen = stage_time;
    insert_key.state = insert_state;
    insert_key.valid = 1'b1;
    insert_key.tuple = desc_tuple(desc);
  end

  always_comb begin
    if (late_insert) begin
      update_key = insert_key;
      update_v4 = from_v4 ? insert_sender : '0;
      update_v6 = from_v4 ? '0 : insert_sender;
    end else begin
      update_key = hit_key;
      update_v4 = from_v4 ? sender_new : receiver_new;
      update_v6 = from_v4 ? receiver_new : sender_new;
    end
  end

  assign update_write = late_insert | accept;

  // session time and state as the next slot may see them
  assign ahead_last_seen = late_last_seen;
  assign ahead_new_last_seen = late_insert ? stage_time : fresh_last_seen;
  assign ahead_old_state = late_state;
  assign ahead_new_state = late_insert ? insert_state : late_next_state;

  // verdict and result kind
  logic       opening_syn;
  logic       forward;
  logic       park;
  logic       hairpin;
  verdict_t   verdict;
  desc_t      second_pass;
  slice_res_t result;

  logic       set_full;

  assign opening_syn = syn & ~ack & ~rst;
  assign set_full = ~late_hit & late_full & opening_syn
                  & ((stage_request.pass == PASS_NEW & ~from_v4) | stage_request.pass == PASS_SECOND);
  assign forward = late_insert | accept;
  assign park = ~late_hit & stage_request.pass == PASS_NEW & from_v4 & opening_syn;
  assign hairpin = stage_request.hairpin & stage_request.pass == PASS_NEW;

  always_comb begin
    verdict = '0;
    verdict.tag = desc.tag;
    verdict.tuple = desc_tuple(desc);
    if (late_hit | late_insert) begin
      verdict.handle_valid = 1'b1;
      verdict.handle_set = stage_request.set;
      verdict.handle_way = late_way;
    end
    verdict.action = forward ? ACTION_FORWARD : ACTION_DROP;
    if (late_hit) begin
      verdict.reason = in_window ? REASON_SESSION : REASON_WINDOW;
      verdict.state_before = late_state;
      verdict.state_after = in_window ? late_next_state : late_state;
    end else if (late_insert) begin
      verdict.reason = REASON_INSERTED;
      verdict.state_before = STATE_CLOSED;
      verdict.state_after = insert_state;
    end else begin
      verdict.reason = set_full ? REASON_SET_FULL : REASON_MISS;
      verdict.state_before = STATE_CLOSED;
      verdict.state_after = STATE_CLOSED;
    end
  end

  always_comb begin
    second_pass = desc;
    second_pass.nat_addr = desc.remote_addr;
    second_pass.nat_port = desc.remote_port;
    second_pass.remote_addr = desc.nat_addr;
    second_pass.remote_port = desc.nat_port;
    second_pass.dir = DIR_V4;
  end

  always_comb begin
    result.port = stage_request.port;
    result.slot = stage_request.slot;
    result.payload = {64'd0, verdict};
    if (stage_request.pass == PASS_RETRY) begin
      result.kind = RESULT_RETRY;
    end else if (park) begin
      result.kind = RESULT_PARK;
      result.payload = desc;
    end else if (hairpin & forward) begin
      result.kind = RESULT_SECOND;
      result.payload = second_pass;
    end else begin
      result.kind = RESULT_VERDICT;
    end
  end

  // events
  logic stage_five;

  assign stage_five = ~start_slot & stage_packet;
  assign count_lookup = stage_five;
  assign count_hit = stage_five & late_hit;
  assign count_insert = stage_five & late_insert;
  assign count_miss = stage_five & ~late_hit;
  assign count_set_full = stage_five & set_full;
  assign count_window = stage_five & late_hit & ~in_window;
  assign count_park = stage_five & park;

  // result registers
  logic result_clk;

  clock_gate result_gate (
    .clk       (clk),
    .enable    (stage_five),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_data <= result;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      recirc_credit <= 1'b0;
    end else begin
      res_valid <= stage_five;
      recirc_credit <= stage_five & (hairpin | (stage_request.pass == PASS_NEW & from_v4 & opening_syn))
                     & result.kind == RESULT_VERDICT;
    end
  end

endmodule
