module crx_rx_fifo (
  input  wire        wr_clk,
  input  wire        wr_rst_n,
  input  wire        wr_en,
  input  wire [24:0] wr_data,
  output wire        wr_full,
  input  wire        rd_clk,
  input  wire        rd_rst_n,
  input  wire        rd_clear,
  input  wire        rd_en,
  output wire [24:0] rd_data,
  output wire        rd_empty
);

  reg [24:0] entry [0:7];

  // write side
  reg  [3:0] wr_bin;
  reg  [3:0] wr_gray;
  wire [3:0] rd_gray_wr;
  wire [3:0] wr_bin_next = wr_bin + 4'd1;

  assign wr_full = (wr_gray == {~rd_gray_wr[3:2], rd_gray_wr[1:0]});

  always @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= 4'd0;
      wr_gray <= 4'd0;
    end else if (wr_en) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always @(posedge wr_clk) begin
    if (wr_en)
      entry[wr_bin[2:0]] <= wr_data;
  end

  // read side
  reg  [3:0] rd_bin;
  reg  [3:0] rd_gray;
  reg  [3:0] wr_gray_seen;
  wire [3:0] wr_gray_rd;
  wire [3:0] rd_bin_next = rd_bin + 4'd1;

  assign rd_empty = rd_clear | (wr_gray_seen == rd_gray);
  assign rd_data  = entry[rd_bin[2:0]];

  // one stage beyond the synchronizer, so that after a reset of the write
  // side alone rd_clear always arrives before the write pointer jumps back
  always @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n)
      wr_gray_seen <= 4'd0;
    else
      wr_gray_seen <= wr_gray_rd;
  end

  always @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= 4'd0;
      rd_gray <= 4'd0;
    end else if (rd_clear) begin
      rd_bin  <= 4'd0;
      rd_gray <= 4'd0;
    end else if (rd_en && !rd_empty) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // pointer synchronizers
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_sync
      crx_sync u_rd_to_wr (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_gray[bit_index]),
        .q     (rd_gray_wr[bit_index])
      );

      crx_sync u_wr_to_rd (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray[bit_index]),
        .q     (wr_gray_rd[bit_index])
      );
    end
  endgenerate

endmodule
