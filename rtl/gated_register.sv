module gated_register #(
  parameter int WIDTH = 8,
  parameter int GROUP = 64
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  // Each group of bits has its own copy of the gate. The bits of a wide word
  // are placed across the band next to their bus, so one gate would drive a
  // deep subtree over the whole width, and its registers would be clocked
  // apart from those of their sources and loads.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW = g * GROUP;
    localparam int BITS = (WIDTH - LOW < GROUP) ? WIDTH - LOW : GROUP;

    logic            group_clk;
    logic [BITS-1:0] bits;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      bits <= d[LOW +: BITS];
    end

    assign q[LOW +: BITS] = bits;
  end

endmodule
