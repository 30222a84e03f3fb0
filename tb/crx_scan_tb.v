`timescale 1ns/1ps
module crx_scan_tb;

  reg        scan_clock = 1'b0;
  reg  [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  integer lengths [0:7];
  integer length_arg;
  integer cycle;
  integer chain;
  integer errors;
  integer longest;
  reg [15:0] lfsr [0:7];
  reg        history [0:7][0:2047];

  // every clock port carries the 20 MHz scan clock
  always #25.0 scan_clock = ~scan_clock;

  crx dut (
    .rx_clk        (scan_clock),
    .rst_rx_n      (1'b1),
    .rx_i          (12'd0),
    .rx_q          (12'd0),
    .rx_valid      (1'b0),
    .rx_sof        (1'b0),
    .dec_data      (),
    .dec_valid     (),
    .dec_last      (),
    .dec_exp       (),
    .dec_ready     (1'b0),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .irq           (),
    .clk_dsp       (scan_clock),
    .clk_bus       (scan_clock),
    .clk_slp       (scan_clock),
    .rst_dsp_n     (1'b1),
    .rst_bus_n     (1'b1),
    .rst_slp_n     (1'b1),
    .pm_stop_req   (1'b0),
    .pm_stop_ack   (),
    .pm_wake_req   (1'b0),
    .pm_wake_ack   (),
    .pm_alarm      (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    errors = 0;
    longest = 0;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      lengths[chain] = 0;
      lfsr[chain] = 16'hace1 + chain * 16'h1357;
    end
    if ($value$plusargs("length0=%d", length_arg))
      lengths[0] = length_arg;
    if ($value$plusargs("length1=%d", length_arg))
      lengths[1] = length_arg;
    if ($value$plusargs("length2=%d", length_arg))
      lengths[2] = length_arg;
    if ($value$plusargs("length3=%d", length_arg))
      lengths[3] = length_arg;
    if ($value$plusargs("length4=%d", length_arg))
      lengths[4] = length_arg;
    if ($value$plusargs("length5=%d", length_arg))
      lengths[5] = length_arg;
    if ($value$plusargs("length6=%d", length_arg))
      lengths[6] = length_arg;
    if ($value$plusargs("length7=%d", length_arg))
      lengths[7] = length_arg;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      if (lengths[chain] < 1) begin
        $display("SCAN FAIL chain %0d has no length", chain);
        errors = errors + 1;
      end
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end

    // shift a pseudo-random pattern and compare it after each chain's length
    for (cycle = 0; cycle < 2 * longest + 64; cycle = cycle + 1) begin
      @(negedge scan_clock);
      if (cycle > 0) begin
        for (chain = 0; chain < 8; chain = chain + 1) begin
          if (cycle >= lengths[chain] && scan_out[chain] !== history[chain][cycle - lengths[chain]]) begin
            if (errors < 20)
              $display("SCAN FAIL chain %0d cycle %0d: out %b, expected %b", chain, cycle, scan_out[chain],
                       history[chain][cycle - lengths[chain]]);
            errors = errors + 1;
          end
        end
      end
      for (chain = 0; chain < 8; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        scan_in[chain] = lfsr[chain][0];
        history[chain][cycle] = lfsr[chain][0];
      end
    end
    if (errors == 0)
      $display("SCAN PASS 8 chains of %0d %0d %0d %0d %0d %0d %0d %0d flip-flops", lengths[0], lengths[1], lengths[2],
               lengths[3], lengths[4], lengths[5], lengths[6], lengths[7]);
    else
      $display("SCAN FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
