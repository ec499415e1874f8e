module slice_sweep (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        slot_open,
  input  logic        packet_start,
  output logic [7:0]  sweep_set,
  output logic        sweep_force,

  input  logic [3:0]  way_valid,
  input  logic [3:0]  way_expired,
  input  logic [3:0]  way_ahead,
  input  logic        ahead_expired,
  output logic [3:0]  delete
);

  // at most 2,047 descriptor slots in a row, so a sweep slot every 4,096 cycles
  localparam logic [10:0] FORCE_AFTER = 11'd2046;

  logic        sweep_start;
  logic [10:0] slots_waited;

  assign sweep_start = slot_open & ~packet_start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_set <= '0;
      slots_waited <= '0;
    end else if (sweep_start) begin
      sweep_set <= sweep_set + 8'd1;
      slots_waited <= '0;
    end else if (packet_start) begin
      slots_waited <= slots_waited + 11'd1;
    end
  end

  assign sweep_force = ~sweep_start & (slots_waited >= FORCE_AFTER);

  assign delete = way_valid & (way_expired | (way_ahead & {4{ahead_expired}}));

endmodule
