module nat_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] tick_period,
  output logic [15:0] time_now
);

  logic [31:0] period;
  logic [31:0] remaining;
  logic [3:0]  byte_zero;
  logic        last_cycle;
  logic        shortened;

  always_ff @(posedge clk) begin
    period <= tick_period;
  end

  // counts from the period down to 1, and a period of 0 acts as 1
  for (genvar i = 0; i < 4; i++) begin : g_byte
    assign byte_zero[i] = remaining[8*i +: 8] == 8'h0;
  end

  assign last_cycle = byte_zero[3:1] == 3'b111 && remaining[7:1] == 7'h0;

  // a count above a newly shortened period is cut back to it, one cycle after the compare
  always_ff @(posedge clk) begin
    shortened <= remaining > period;
  end

  // byte-wise countdown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= period;
      time_now <= 16'h0;
    end else if (last_cycle || shortened) begin
      remaining <= period;
      time_now <= time_now + 16'(last_cycle);
    end else begin
      remaining[7:0] <= remaining[7:0] - 8'h1;
      if (byte_zero[0]) begin
        remaining[15:8] <= remaining[15:8] - 8'h1;
      end
      if (&byte_zero[1:0]) begin
        remaining[23:16] <= remaining[23:16] - 8'h1;
      end
      if (&byte_zero[2:0]) begin
        remaining[31:24] <= remaining[31:24] - 8'h1;
      end
    end
  end

endmodule
