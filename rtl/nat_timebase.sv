module nat_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] tick_period,
  output logic [15:0] time_now
);

  logic [31:0] last_count;
  logic [31:0] prescale;

  // a period of 0 acts as 1
  always_ff @(posedge clk) begin
    last_count <= (tick_period == 32'h0) ? 32'h0 : tick_period - 32'h1;
  end

  // a shortened period takes effect at once through the compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= 32'h0;
      time_now <= 16'h0;
    end else if (prescale >= last_count) begin
      prescale <= 32'h0;
      time_now <= time_now + 16'h1;
    end else begin
      prescale <= prescale + 32'h1;
    end
  end

endmodule
