module slice_expiry
  import nat_pkg::*;
(
  input  logic [15:0] now,
  input  logic [15:0] last_seen,
  input  logic [3:0]  state,
  input  logic [17:0] est_margin,
  input  logic [17:0] trans_margin,
  output logic        expired
);

  // The age (now - last_seen) mod 2^16 is never formed, so each test is one carry
  // chain. The room timeout + last_seen - now, from a margin timeout - now made a
  // stage earlier, is negative when the age exceeds the timeout, and lies below
  // 2^16 when it does so after a wrap of the time.
  logic [17:0] est_room;
  logic [17:0] trans_room;
  logic        wrapped;
  logic        est_expired;
  logic        trans_expired;
  logic        long_timeout;

  assign est_room = {2'd0, last_seen} + est_margin;
  assign trans_room = {2'd0, last_seen} + trans_margin;
  assign wrapped = now < last_seen;
  assign est_expired = est_room[17] | (wrapped & ~est_room[16]);
  assign trans_expired = trans_room[17] | (wrapped & ~trans_room[16]);
  assign long_timeout = state == STATE_ESTABLISHED | state == STATE_V4_FIN_RCV
                      | state == STATE_V6_FIN_RCV;
  assign expired = long_timeout ? est_expired : trans_expired;

endmodule
