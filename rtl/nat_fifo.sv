module nat_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit RING = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0] words [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  if (RING) begin : g_ring
    logic [INDEX_BITS-1:0] write_index;
    logic [INDEX_BITS-1:0] read_index;

    // ring, so a pop moves only the read index
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_index <= '0;
        read_index <= '0;
      end else begin
        if (push) begin
          write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
        end
        if (pop) begin
          read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
        end
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_word
      gated_register #(
        .WIDTH (WIDTH)
      ) u_word (
        .clk     (clk),
        .enable  (push && write_index == INDEX_BITS'(i)),
        .scan_en (scan_en),
        .d       (push_data),
        .q       (words[i])
      );
    end

    // a depth that is not a power of two selects by compare, since the index never passes the last word
    if ((1 << INDEX_BITS) == DEPTH) begin : g_full_index
      assign head = words[read_index];
    end else begin : g_short_index
      always_comb begin
        head = words[0];
        for (int i = 1; i < DEPTH; i++) begin
          if (read_index == INDEX_BITS'(i)) begin
            head = words[i];
          end
        end
      end
    end
  end else begin : g_line
    logic [COUNT_BITS-1:0] write_slot;

    // entries move toward the head, so the head comes straight from a register
    assign write_slot = count - COUNT_BITS'(pop);

    for (genvar i = 0; i < DEPTH; i++) begin : g_word
      logic             shift;
      logic             write;
      logic [WIDTH-1:0] behind;

      // the last entry never shifts
      if (i + 1 < DEPTH) begin : g_shift
        assign shift = pop && COUNT_BITS'(i + 1) < count;
        assign behind = words[i+1];
      end else begin : g_last
        assign shift = 1'b0;
        assign behind = push_data;
      end
      assign write = push && write_slot == COUNT_BITS'(i);

      gated_register #(
        .WIDTH (WIDTH)
      ) u_word (
        .clk     (clk),
        .enable  (shift || write),
        .scan_en (scan_en),
        .d       (write ? push_data : behind),
        .q       (words[i])
      );
    end

    assign head = words[0];
  end

endmodule
