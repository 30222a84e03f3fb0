`timescale 1ns/1ps
module crx_reset_x_tb;

  reg clk_dsp = 1'b0;
  reg clk_bus = 1'b0;
  reg rx_clk = 1'b0;
  reg clk_slp = 1'b0;
  reg rst_dsp_n = 1'b0;
  reg rst_bus_n = 1'b0;
  reg rst_rx_n = 1'b0;
  reg rst_slp_n = 1'b0;

  wire [31:0] dec_data;
  wire        dec_valid;
  wire        dec_last;
  wire [3:0]  dec_exp;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_bvalid;
  wire        s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire        s_axi_rvalid;
  wire        irq;
  wire        pm_stop_ack;
  wire        pm_wake_ack;
  wire        pm_alarm;
  wire [7:0]  scan_out;

  // clocks, clk_slp shortened so that its reset completes quickly
  always #6.5105 clk_dsp = ~clk_dsp;
  always @(posedge clk_dsp) clk_bus <= ~clk_bus;
  always #65.104 rx_clk = ~rx_clk;
  always #500.0 clk_slp = ~clk_slp;

  crx dut (
    .rx_clk        (rx_clk),
    .rst_rx_n      (rst_rx_n),
    .rx_i          (12'd0),
    .rx_q          (12'd0),
    .rx_valid      (1'b0),
    .rx_sof        (1'b0),
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .dec_last      (dec_last),
    .dec_exp       (dec_exp),
    .dec_ready     (1'b0),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .irq           (irq),
    .clk_dsp       (clk_dsp),
    .clk_bus       (clk_bus),
    .clk_slp       (clk_slp),
    .rst_dsp_n     (rst_dsp_n),
    .rst_bus_n     (rst_bus_n),
    .rst_slp_n     (rst_slp_n),
    .pm_stop_req   (1'b0),
    .pm_stop_ack   (pm_stop_ack),
    .pm_wake_req   (1'b0),
    .pm_wake_ack   (pm_wake_ack),
    .pm_alarm      (pm_alarm),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  wire [26:0] control = {dec_valid, dec_last, dec_exp, s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid,
                         s_axi_arready, s_axi_rresp, s_axi_rvalid, irq, pm_stop_ack, pm_wake_ack, pm_alarm, scan_out};

  // every reset held for its minimum length, then released
  initial begin
    if ($test$plusargs("skip_dsp_reset"))
      rst_dsp_n = 1'b1;
    #5000;
    rst_dsp_n = 1'b1;
    rst_bus_n = 1'b1;
    rst_rx_n = 1'b1;
    rst_slp_n = 1'b1;
    #3000;
    if (^control === 1'bx) begin
      $display("RESET X FAIL control outputs after reset: %b", control);
      $finish;
    end
    $display("RESET X PASS control outputs after reset: %b", control);
    $finish;
  end

endmodule
