module nat_ingress
  import nat_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      stop_n,
  input  logic                      config_stop_n,
  input  logic                      core_ready,
  input  logic                      enable,
  input  logic [31:0]               pool_prefix,
  input  logic [5:0]                pool_length,

  input  logic                      desc0_valid,
  output logic                      desc0_ready,
  input  logic [DESC_BITS-1:0]      desc0_data,
  input  logic                      desc1_valid,
  output logic                      desc1_ready,
  input  logic [DESC_BITS-1:0]      desc1_data,

  input  logic                      recirc_valid,
  input  slice_req_t                recirc_req,
  output logic                      recirc_ready,

  output logic [2:0]                lane_valid,
  output slice_req_t                lane_req [3],
  output logic [2:0]                lane_needs_recirc,
  output logic [2:0]                lane_slice [3],
  input  logic [2:0]                lane_pop,

  output logic [1:0]                accepted
);

  localparam int QUEUE_DEPTH = 4;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int ENTRY_BITS = 1 + 3 + SLICE_REQ_BITS;
  localparam logic [95:0] LOW_BYTES = {48'h0, {48{1'b1}}};

  function automatic logic [31:0] crc_tuple(input logic [95:0] tuple, input logic [31:0] state);
    logic [31:0] crc;
    crc = state;
    for (int i = 0; i < 96; i++) begin
      crc = (crc >> 1) ^ ((crc[0] ^ tuple[i]) ? 32'h82F63B78 : 32'h0);
    end
    return crc;
  endfunction

  // the tuple part of the hash is linear, one row of tuple bits for each hash bit
  function automatic logic [31:0][95:0] crc_rows();
    logic [31:0][95:0] rows;
    logic [31:0]       column;
    for (int i = 0; i < 96; i++) begin
      column = crc_tuple(96'h1 << i, 32'h0);
      for (int j = 0; j < 32; j++) begin
        rows[j][i] = column[j];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][95:0] CRC_ROWS = crc_rows();

  // init and final inversion fold into one constant
  localparam logic [31:0] CRC_CONSTANT = crc_tuple(96'h0, 32'hFFFFFFFF) ^ 32'hFFFFFFFF;

  // pool settings
  logic        enable_q;
  logic [31:0] pool_prefix_q;
  logic [31:0] pool_mask_q;
  logic        pool_on_q;
  logic [5:0]  pool_bits;

  assign pool_bits = (pool_length > 6'd32) ? 6'd32 : pool_length;

  always_ff @(posedge clk) begin
    enable_q <= enable;
    pool_prefix_q <= pool_prefix;
    pool_mask_q <= ~(32'hFFFFFFFF >> pool_bits);
    pool_on_q <= pool_length != 6'd0;
  end

  // lane inputs
  logic [2:0]  in_valid;
  slice_req_t  in_req [3];
  logic [2:0]  ready_q;

  always_comb begin
    in_valid = {recirc_valid, desc1_valid, desc0_valid};
    in_req[0] = '0;
    in_req[0].desc = desc_t'(desc0_data);
    in_req[0].port = 1'b0;
    in_req[0].pass = PASS_NEW;
    in_req[1] = '0;
    in_req[1].desc = desc_t'(desc1_data);
    in_req[1].port = 1'b1;
    in_req[1].pass = PASS_NEW;
    in_req[2] = recirc_req;
  end

  assign desc0_ready = ready_q[0];
  assign desc1_ready = ready_q[1];
  assign recirc_ready = ready_q[2];

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    logic                   first_valid;
    slice_req_t             first_req;
    logic [95:0]            tuple;
    logic                   hairpin;
    logic                   second_valid;
    slice_req_t             second_req;
    logic [23:0]            second_low;
    logic [23:0]            second_high;
    slice_req_t             next_req;
    logic [23:0]            next_low;
    logic [23:0]            next_high;
    logic [23:0]            hash;
    logic [2:0]             slice;
    logic                   opening_syn;
    slice_req_t             out_req;
    logic                   needs_recirc;
    logic [COUNT_BITS-1:0]  count;
    logic [COUNT_BITS+1:0]  outstanding;
    logic                   room;
    logic [ENTRY_BITS-1:0]  head;

    // input register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_valid <= 1'b0;
      end else begin
        first_valid <= in_valid[lane] && ready_q[lane];
      end
    end

    gated_register #(
      .WIDTH ($bits(slice_req_t))
    ) u_first (
      .clk     (clk),
      .enable  (ready_q[lane]),
      .scan_en (scan_en),
      .d       (in_req[lane]),
      .q       (first_req)
    );

    // partial hashes of the two tuple halves, pool match
    assign tuple = desc_tuple(first_req.desc);

    if (lane < 2) begin : g_pool
      assign hairpin = pool_on_q
                    && first_req.desc.dir == DIR_V6
                    && ((first_req.desc.remote_addr ^ pool_prefix_q) & pool_mask_q) == 32'h0;
    end else begin : g_no_pool
      assign hairpin = first_req.hairpin;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second_valid <= 1'b0;
      end else begin
        second_valid <= first_valid;
      end
    end

    always_comb begin
      next_req = first_req;
      next_req.hairpin = hairpin;
      // Only h[31:16] and h[7:0] are used, kept as bits 23:8 and 7:0. The row
      // index is written out here because the coverage build of the simulator
      // miscomputes a function call in this loop.
      for (int j = 0; j < 24; j++) begin
        next_low[j] = ^(tuple & CRC_ROWS[(j < 8) ? j : j + 8] & LOW_BYTES);
        next_high[j] = ^(tuple & CRC_ROWS[(j < 8) ? j : j + 8] & ~LOW_BYTES);
      end
    end

    gated_register #(
      .WIDTH ($bits(slice_req_t) + 48)
    ) u_second (
      .clk     (clk),
      .enable  (first_valid),
      .scan_en (scan_en),
      .d       ({next_req, next_low, next_high}),
      .q       ({second_req, second_low, second_high})
    );

    // hash, slice and set
    assign hash = second_low ^ second_high ^ {CRC_CONSTANT[31:16], CRC_CONSTANT[7:0]};
    assign slice = 3'((35'(hash[23:8]) * 35'(SLICES)) >> 16);

    assign opening_syn = second_req.desc.flags[FLAG_SYN]
                      && !second_req.desc.flags[FLAG_ACK]
                      && !second_req.desc.flags[FLAG_RST];

    always_comb begin
      out_req = second_req;
      out_req.set = hash[7:0];
    end

    // results that need a recirculation result entry (a retry result bypasses it)
    assign needs_recirc = second_req.pass == PASS_NEW
                       && (second_req.hairpin || (second_req.desc.dir == DIR_V4 && opening_syn));

    nat_fifo #(
      .WIDTH (ENTRY_BITS),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (second_valid),
      .push_data ({needs_recirc, slice, out_req}),
      .pop       (lane_pop[lane]),
      .head      (head),
      .count     (count)
    );

    assign lane_valid[lane] = count != '0;
    assign lane_needs_recirc[lane] = head[ENTRY_BITS-1];
    assign lane_slice[lane] = head[SLICE_REQ_BITS+2:SLICE_REQ_BITS];
    assign lane_req[lane] = slice_req_t'(head[SLICE_REQ_BITS-1:0]);

    // ready leaves room for everything that can still arrive behind it
    assign outstanding = (COUNT_BITS+2)'(count)
                       + (COUNT_BITS+2)'(second_valid)
                       - (COUNT_BITS+2)'(lane_pop[lane])
                       + (COUNT_BITS+2)'(first_valid)
                       + (COUNT_BITS+2)'(ready_q[lane])
                       + (COUNT_BITS+2)'(1);
    assign room = outstanding <= (COUNT_BITS+2)'(QUEUE_DEPTH);
  end

  // ready registers, forced low from the stop of either reset so that no descriptor sees the defaults come in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q[0] <= stop_n && config_stop_n && core_ready && enable_q && g_lane[0].room;
      ready_q[1] <= stop_n && config_stop_n && core_ready && enable_q && g_lane[1].room;
      ready_q[2] <= g_lane[2].room;
    end
  end

  assign accepted = {g_lane[1].first_valid, g_lane[0].first_valid};

endmodule
