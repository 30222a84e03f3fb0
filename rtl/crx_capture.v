module crx_capture (
  input  wire        rx_clk,
  input  wire        rst_n,
  input  wire [11:0] rx_i,
  input  wire [11:0] rx_q,
  input  wire        rx_valid,
  input  wire        rx_sof,
  input  wire        wr_full,
  output wire        wr_en,
  output wire [24:0] wr_data
);

  // hold-off after reset
  reg settle;
  reg ready;

  always @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 1'b0;
      ready  <= 1'b0;
    end else begin
      settle <= 1'b1;
      ready  <= settle;
    end
  end

  // the pins go straight to the fifo so the last sample before rx_clk stops is written
  assign wr_en   = rx_valid & ~wr_full & ready;
  assign wr_data = {rx_sof, rx_i, rx_q};

endmodule
