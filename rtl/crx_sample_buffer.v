module crx_sample_buffer (
  input  wire        clk_free,
  input  wire        clk_dp,
  input  wire        rst_n,
  input  wire        rx_reset,
  input  wire        stop_req,
  input  wire        fifo_empty,
  input  wire [24:0] fifo_data,
  input  wire        gap_resync,
  input  wire        gap_busy,
  input  wire [15:0] sf_index,
  output wire        fifo_rd_en,
  output reg         burst_valid,
  output reg         burst_first,
  output reg         burst_start,
  output reg  [11:0] burst_i,
  output reg  [11:0] burst_q,
  output wire [3:0]  burst_cp,
  output wire [3:0]  burst_symbol,
  output wire [15:0] burst_tag,
  output wire        burst_gap,
  output reg  [15:0] sf_count,
  output reg  [15:0] drop_count,
  output reg  [8:0]  burst_max,
  output wire        dp_request,
  output wire        busy,
  output wire        writer_idle,
  output wire        sof_write,
  output wire        symbol_done,
  output wire [3:0]  done_symbol,
  output wire        frame_break
);

  // fifo pop into the input register
  reg        in_valid;
  reg [24:0] in_data;

  assign fifo_rd_en = ~fifo_empty;

  always @(posedge clk_free or negedge rst_n) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= ~fifo_empty;
  end

  // loaded only on a pop, because the head entry of an empty fifo may be changing
  always @(posedge clk_free) begin
    if (!fifo_empty)
      in_data <= fifo_data;
  end

  wire in_sof = in_data[24];

  // a sample written just before pm_stop_req rose can still be in the fifo
  // synchronizers, so the stop waits three cycles before the fifo counts as drained
  reg [2:0] stop_delay;
  wire      stop_settled = stop_delay[2];

  always @(posedge clk_free or negedge rst_n) begin
    if (!rst_n)
      stop_delay <= 3'd0;
    else if (stop_req)
      stop_delay <= {stop_delay[1:0], 1'b1};
    else
      stop_delay <= 3'd0;
  end

  // writer state
  reg        waiting;
  reg [7:0]  count;
  reg [3:0]  symbol;
  reg [1:0]  done_seq;
  reg [3:0]  slot0_symbol;
  reg [3:0]  slot1_symbol;
  reg [15:0] slot0_tag;
  reg [15:0] slot1_tag;
  reg        slot0_gap;
  reg        slot1_gap;
  reg [1:0]  read_seq;

  wire write_slot  = done_seq[0];
  wire open        = (count != 8'd0);
  wire long_symbol = (symbol == 4'd0) | (symbol == 4'd7);
  wire [7:0] last_count = long_symbol ? 8'd137 : 8'd136;

  wire take_sample = in_valid & ~rx_reset;
  wire start_sf    = take_sample & in_sof;
  wire store       = take_sample & (in_sof | ~waiting);
  wire complete    = store & ~in_sof & (count == last_count);
  wire drained     = stop_settled & fifo_empty & ~in_valid;
  wire drop_open   = rx_reset | start_sf | drained;
  wire discard     = (in_valid & rx_reset) | (take_sample & ~in_sof & waiting);

  assign dp_request  = (done_seq != read_seq);
  assign sof_write   = start_sf;
  assign symbol_done = complete;
  assign done_symbol = symbol;
  assign frame_break = rx_reset | drained;
  assign writer_idle = ~in_valid & ~open & ~dp_request & ~(stop_req & ~stop_settled);

  always @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      waiting  <= 1'b1;
      count    <= 8'd0;
      symbol   <= 4'd0;
      done_seq <= 2'd0;
      sf_count <= 16'd0;
    end else if (rx_reset || drained) begin
      waiting <= 1'b1;
      count   <= 8'd0;
    end else if (start_sf) begin
      waiting  <= 1'b0;
      count    <= 8'd1;
      symbol   <= 4'd0;
      sf_count <= sf_count + 16'd1;
    end else if (complete) begin
      count    <= 8'd0;
      symbol   <= symbol + 4'd1;
      done_seq <= done_seq + 2'd1;
      if (symbol == 4'd13)
        waiting <= 1'b1;
    end else if (store) begin
      count <= count + 8'd1;
    end
  end

  always @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      slot0_symbol <= 4'd0;
      slot1_symbol <= 4'd0;
      slot0_tag    <= 16'd0;
      slot1_tag    <= 16'd0;
      slot0_gap    <= 1'b0;
      slot1_gap    <= 1'b0;
    end else if (complete && !write_slot) begin
      slot0_symbol <= symbol;
      slot0_tag    <= sf_index;
      slot0_gap    <= gap_resync;
    end else if (complete) begin
      slot1_symbol <= symbol;
      slot1_tag    <= sf_index;
      slot1_gap    <= gap_resync;
    end
  end

  // dropped samples, saturating
  reg [7:0] drop_amount;
  reg       drop_one;

  always @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      drop_amount <= 8'd0;
      drop_one    <= 1'b0;
    end else begin
      drop_amount <= drop_open ? count : 8'd0;
      drop_one    <= discard;
    end
  end

  // carry select on the upper byte keeps the adder to eight bits
  wire [8:0] drop_low      = {1'b0, drop_count[7:0]} + {1'b0, drop_amount} + {8'd0, drop_one};
  wire [7:0] drop_high_inc = drop_count[15:8] + 8'd1;
  wire       drop_full     = drop_low[8] & (drop_count[15:8] == 8'hff);

  always @(posedge clk_free or negedge rst_n) begin
    if (!rst_n)
      drop_count <= 16'd0;
    else if (drop_full)
      drop_count <= 16'hffff;
    else if (drop_low[8])
      drop_count <= {drop_high_inc, drop_low[7:0]};
    else
      drop_count <= {drop_count[15:8], drop_low[7:0]};
  end

  // sample memory, one slot per symbol
  wire [31:0] write_word = {8'd0, in_data[23:0]};
  wire [8:0]  write_addr = {write_slot, in_sof ? 8'd0 : count};
  // the top byte of each word is never written
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  reg         reading;
  reg         read_slot;
  reg  [7:0]  read_index;

  /* verilator lint_off PINCONNECTEMPTY */
  crx_sram_512x32 u_ram (
    .clk0   (clk_free),
    .en0    (store),
    .we0    (store),
    .addr0  (write_addr),
    .wdata0 (write_word),
    .rdata0 (),
    .clk1   (clk_dp),
    .en1    (reading),
    .addr1  ({read_slot, read_index}),
    .rdata1 (read_word)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // burst reader
  reg read_valid;
  reg read_first;
  reg read_last;
  reg burst_last;
  reg [8:0] span;

  assign busy         = reading | read_valid | burst_valid;
  assign burst_symbol = read_slot ? slot1_symbol : slot0_symbol;
  assign burst_tag    = read_slot ? slot1_tag : slot0_tag;
  assign burst_gap    = read_slot ? slot1_gap : slot0_gap;
  assign burst_cp     = ((burst_symbol == 4'd0) | (burst_symbol == 4'd7)) ? 4'd10 : 4'd9;

  wire [7:0] read_last_index = (burst_cp == 4'd10) ? 8'd137 : 8'd136;
  wire       launch          = dp_request & ~busy & ~gap_busy;
  wire       read_end        = reading & (read_index == read_last_index);

  // the writer needs at least 137 samples to refill a slot, so a slot is
  // always read out long before the writer returns to it
  always @(posedge clk_dp or negedge rst_n) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      read_slot   <= 1'b0;
      read_index  <= 8'd0;
      read_seq    <= 2'd0;
      burst_start <= 1'b0;
    end else if (launch) begin
      reading     <= 1'b1;
      read_slot   <= read_seq[0];
      read_index  <= 8'd0;
      read_seq    <= read_seq + 2'd1;
      burst_start <= 1'b1;
    end else begin
      burst_start <= 1'b0;
      if (read_end)
        reading <= 1'b0;
      if (reading)
        read_index <= read_index + 8'd1;
    end
  end

  always @(posedge clk_dp or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_first  <= 1'b0;
      read_last   <= 1'b0;
      burst_valid <= 1'b0;
      burst_first <= 1'b0;
      burst_last  <= 1'b0;
    end else begin
      read_valid  <= reading;
      read_first  <= burst_start;
      read_last   <= read_end;
      burst_valid <= read_valid;
      burst_first <= read_first;
      burst_last  <= read_last;
    end
  end

  always @(posedge clk_dp) begin
    burst_i <= read_word[23:12];
    burst_q <= read_word[11:0];
  end

  // longest burst, first to last sample out
  always @(posedge clk_dp or negedge rst_n) begin
    if (!rst_n)
      span <= 9'd0;
    else if (read_valid)
      span <= read_first ? 9'd1 : span + 9'd1;
  end

  always @(posedge clk_dp or negedge rst_n) begin
    if (!rst_n)
      burst_max <= 9'd0;
    else if (burst_last && span > burst_max)
      burst_max <= span;
  end

endmodule
