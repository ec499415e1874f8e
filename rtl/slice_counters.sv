module slice_counters
  import nat_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        count_lookup,
  input  logic        count_hit,
  input  logic        count_insert,
  input  logic        count_miss,
  input  logic        count_set_full,
  input  logic        count_window,
  input  logic        count_park,
  input  logic [3:0]  aged,

  input  logic [2:0]  cnt_select,
  output logic [31:0] cnt_data
);

  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0][2:0]  step;
  logic [2:0]                select;
  logic [6:0]                event_seen;
  logic [2:0]                aged_seen;

  // events are registered first to keep them off the stage 5 paths
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_seen <= '0;
      aged_seen <= '0;
    end else begin
      event_seen <= {count_park, count_window, count_set_full, count_miss,
                     count_insert, count_hit, count_lookup};
      aged_seen <= 3'(aged[0]) + 3'(aged[1]) + 3'(aged[2]) + 3'(aged[3]);
    end
  end

  assign step[COUNT_LOOKUPS] = {2'd0, event_seen[0]};
  assign step[COUNT_HITS] = {2'd0, event_seen[1]};
  assign step[COUNT_INSERTS] = {2'd0, event_seen[2]};
  assign step[COUNT_MISSES] = {2'd0, event_seen[3]};
  assign step[COUNT_SET_FULL] = {2'd0, event_seen[4]};
  assign step[COUNT_WINDOW] = {2'd0, event_seen[5]};
  assign step[COUNT_PARKS] = {2'd0, event_seen[6]};
  assign step[COUNT_AGED] = aged_seen;

  // The carry out of the low half is added to the high half one cycle later,
  // which is safe because events come at most every other cycle. A read skips
  // the cycle in which a carry is pending.
  logic [COUNTERS-1:0] pending;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_count
    logic        count_clk;
    logic [15:0] low;
    logic [15:0] high;
    logic [16:0] low_sum;
    logic        carry;

    clock_gate count_gate (
      .clk       (clk),
      .enable    (~reset_n | pending[index] | (step[index] != 3'd0)),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    assign low_sum = {1'b0, low} + {14'd0, step[index]};

    always_ff @(posedge count_clk) begin
      if (!reset_n) begin
        low <= '0;
        high <= '0;
        carry <= 1'b0;
      end else begin
        low <= low_sum[15:0];
        carry <= low_sum[16];
        if (carry) begin
          high <= high + 16'd1;
        end
      end
    end

    assign count[index] = {high, low};
    assign pending[index] = carry;
  end

  // read-out
  logic read_clk;

  always_ff @(posedge clk) begin
    select <= cnt_select;
  end

  clock_gate read_gate (
    .clk       (clk),
    .enable    (~pending[select]),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    cnt_data <= count[select];
  end

endmodule
