module nat_regs #(
  parameter int SLICES = 8
) (
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        stop_n,

  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  input  logic        busy,
  input  logic [15:0] time_now,
  output logic [6:0]  count_select,
  input  logic [31:0] count_data,

  output logic        enable,
  output logic [31:0] pool_prefix,
  output logic [5:0]  pool_length,
  output logic [15:0] timeout_est,
  output logic [15:0] timeout_trans,
  output logic [15:0] timeout_syn,
  output logic [15:0] retry_interval,
  output logic [31:0] tick_period
);

  // count_data follows count_select after six clk cycles, so the fourth cfg_clk edge samples it
  localparam int COUNT_WAIT = 4;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // word addresses
  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_POOL_PREFIX = 10'h002;
  localparam logic [9:0] WORD_POOL_LENGTH = 10'h003;
  localparam logic [9:0] WORD_TIMEOUT_EST = 10'h004;
  localparam logic [9:0] WORD_TIMEOUT_TRANS = 10'h005;
  localparam logic [9:0] WORD_TIMEOUT_SYN = 10'h006;
  localparam logic [9:0] WORD_RETRY_INTERVAL = 10'h007;
  localparam logic [9:0] WORD_TICK_PERIOD = 10'h008;
  localparam logic [9:0] WORD_TIME_NOW = 10'h009;

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    for (int i = 0; i < 4; i++) begin
      merged[8*i +: 8] = strobe[i] ? data[8*i +: 8] : old[8*i +: 8];
    end
    return merged;
  endfunction

  function automatic logic [15:0] merge_low(input logic [15:0] old, input logic [15:0] data, input logic [1:0] strobe);
    return {strobe[1] ? data[15:8] : old[15:8], strobe[0] ? data[7:0] : old[7:0]};
  endfunction

  // write channel, a misaligned address is unmapped
  logic        write_ready;
  logic        write_accept;
  logic [9:0]  write_word;
  logic        write_aligned;
  logic        write_mapped;

  assign write_accept = write_ready && cfg_awvalid && cfg_wvalid;
  assign write_word = cfg_awaddr[11:2];
  assign write_aligned = cfg_awaddr[1:0] == 2'b00;
  assign write_mapped = write_aligned
                     && (write_word <= WORD_TIME_NOW
                         || write_word[9:3] == 7'b0000010
                         || (write_word[9:6] == 4'h1 && 32'(write_word[5:3]) < SLICES));

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_bresp <= RESP_OKAY;
    end else begin
      write_ready <= stop_n && cfg_awvalid && cfg_wvalid && !write_ready && !cfg_bvalid;
      if (write_accept) begin
        cfg_bvalid <= 1'b1;
        cfg_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (cfg_bready) begin
        cfg_bvalid <= 1'b0;
      end
    end
  end

  assign cfg_awready = write_ready;
  assign cfg_wready = write_ready;

  // configuration registers
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      pool_prefix <= 32'h0;
      pool_length <= 6'd0;
      timeout_est <= 16'd29760;
      timeout_trans <= 16'd960;
      timeout_syn <= 16'd24;
      retry_interval <= 16'd4096;
      tick_period <= 32'd300000000;
    end else if (write_accept && write_aligned) begin
      case (write_word)
        WORD_CTRL: begin
          enable <= cfg_wstrb[0] ? cfg_wdata[0] : enable;
        end
        WORD_POOL_PREFIX: begin
          pool_prefix <= merge(pool_prefix, cfg_wdata, cfg_wstrb);
        end
        WORD_POOL_LENGTH: begin
          pool_length <= cfg_wstrb[0] ? cfg_wdata[5:0] : pool_length;
        end
        WORD_TIMEOUT_EST: begin
          timeout_est <= merge_low(timeout_est, cfg_wdata[15:0], cfg_wstrb[1:0]);
        end
        WORD_TIMEOUT_TRANS: begin
          timeout_trans <= merge_low(timeout_trans, cfg_wdata[15:0], cfg_wstrb[1:0]);
        end
        WORD_TIMEOUT_SYN: begin
          timeout_syn <= merge_low(timeout_syn, cfg_wdata[15:0], cfg_wstrb[1:0]);
        end
        WORD_RETRY_INTERVAL: begin
          retry_interval <= merge_low(retry_interval, cfg_wdata[15:0], cfg_wstrb[1:0]);
        end
        WORD_TICK_PERIOD: begin
          tick_period <= merge(tick_period, cfg_wdata, cfg_wstrb);
        end
        default: begin
        end
      endcase
    end
  end

  // read channel
  logic        read_ready;
  logic        read_accept;
  logic        read_counter;
  logic        read_pending;
  logic [2:0]  count_wait;
  logic [31:0] register_value;
  logic [9:0]  read_word;
  logic        read_aligned;
  logic        read_register;
  logic        read_slice;

  logic [11:0] read_address;
  logic        address_counter;

  // the address holds from arvalid to the accept a cycle later, so the decode uses this copy
  // instead of the late input
  always_ff @(posedge cfg_clk) begin
    read_address <= cfg_araddr;
  end

  assign read_word = read_address[11:2];
  assign read_aligned = read_address[1:0] == 2'b00;
  assign read_register = read_aligned && read_word <= WORD_TIME_NOW;
  assign read_slice = read_aligned && read_word[9:6] == 4'h1 && 32'(read_word[5:3]) < SLICES;
  assign read_counter = read_slice || (read_aligned && read_word[9:3] == 7'b0000010);

  // counter test of the live address for the ready
  assign address_counter = cfg_araddr[1:0] == 2'b00
                        && (cfg_araddr[11:5] == 7'b0000010
                            || (cfg_araddr[11:8] == 4'h1 && 32'(cfg_araddr[7:5]) < SLICES));
  assign read_accept = read_ready && cfg_arvalid;
  assign read_pending = cfg_rvalid || count_wait != 3'd0;

  always_comb begin
    register_value = 32'h0;
    case (read_word)
      WORD_CTRL: register_value[0] = enable;
      WORD_STATUS: register_value[0] = busy;
      WORD_POOL_PREFIX: register_value = pool_prefix;
      WORD_POOL_LENGTH: register_value[5:0] = pool_length;
      WORD_TIMEOUT_EST: register_value[15:0] = timeout_est;
      WORD_TIMEOUT_TRANS: register_value[15:0] = timeout_trans;
      WORD_TIMEOUT_SYN: register_value[15:0] = timeout_syn;
      WORD_RETRY_INTERVAL: register_value[15:0] = retry_interval;
      WORD_TICK_PERIOD: register_value = tick_period;
      WORD_TIME_NOW: register_value[15:0] = time_now;
      default: register_value = 32'h0;
    endcase
  end

  // counter reads are held off while the core is in reset or clearing
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      cfg_rvalid <= 1'b0;
      cfg_rresp <= RESP_OKAY;
      count_wait <= 3'd0;
      count_select <= 7'd0;
    end else begin
      read_ready <= stop_n && cfg_arvalid && !read_ready && !read_pending && !(address_counter && busy);
      if (read_accept && read_counter) begin
        count_wait <= 3'(COUNT_WAIT);
        count_select <= {read_slice, read_slice ? read_word[5:3] : 3'd0, read_word[2:0]};
      end else if (count_wait != 3'd0) begin
        count_wait <= count_wait - 3'd1;
      end
      if (read_accept && !read_counter) begin
        cfg_rvalid <= 1'b1;
        cfg_rresp <= read_register ? RESP_OKAY : RESP_SLVERR;
      end else if (count_wait == 3'd1) begin
        cfg_rvalid <= 1'b1;
        cfg_rresp <= RESP_OKAY;
      end else if (cfg_rready) begin
        cfg_rvalid <= 1'b0;
      end
    end
  end

  // read data, loaded on the ready alone because arvalid holds from the cycle before and rvalid is low
  always_ff @(posedge cfg_clk) begin
    if (read_ready && !read_counter) begin
      cfg_rdata <= read_register ? register_value : 32'h0;
    end else if (count_wait == 3'd1) begin
      cfg_rdata <= count_data;
    end
  end

  assign cfg_arready = read_ready;

endmodule
