`timescale 1ns/1ps
module crx_reset_skew_tb;

  localparam real DSP_HALF_NS = 6.5105;
  localparam real DSP_PERIOD_NS = 13.021;
  localparam real BUS_PERIOD_NS = 26.042;
  localparam real RX_HALF_NS = 26.0415;

  // the second clear lands this long after the first, with a clock edge halfway between
  localparam real SKEW_NS = 0.06;

  localparam [11:0] REG_COMMAND    = 12'h004;
  localparam [11:0] REG_STATUS     = 12'h014;
  localparam [11:0] REG_IRQ_STATUS = 12'h02C;
  localparam [11:0] REG_IRQ_ENABLE = 12'h030;

  reg         clk_dsp = 1'b0;
  reg         clk_bus = 1'b0;
  reg         rx_clk = 1'b0;
  reg         clk_slp = 1'b0;
  reg         rst_dsp_n = 1'b1;
  reg         rst_bus_n = 1'b1;
  reg         rst_rx_n = 1'b1;
  reg         rst_slp_n = 1'b1;
  reg  [11:0] rx_i = 12'd0;
  reg  [11:0] rx_q = 12'd0;
  reg         rx_valid = 1'b0;
  reg         rx_sof = 1'b0;
  reg         dec_ready = 1'b1;
  reg  [11:0] s_axi_awaddr = 12'd0;
  reg         s_axi_awvalid = 1'b0;
  reg  [31:0] s_axi_wdata = 32'd0;
  reg         s_axi_wvalid = 1'b0;
  reg  [11:0] s_axi_araddr = 12'd0;
  reg         s_axi_arvalid = 1'b0;
  reg         pm_stop_req = 1'b0;
  reg         pm_wake_req = 1'b0;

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

  crx dut (
    .rx_clk        (rx_clk),
    .rst_rx_n      (rst_rx_n),
    .rx_i          (rx_i),
    .rx_q          (rx_q),
    .rx_valid      (rx_valid),
    .rx_sof        (rx_sof),
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .dec_last      (dec_last),
    .dec_exp       (dec_exp),
    .dec_ready     (dec_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .irq           (irq),
    .clk_dsp       (clk_dsp),
    .clk_bus       (clk_bus),
    .clk_slp       (clk_slp),
    .rst_dsp_n     (rst_dsp_n),
    .rst_bus_n     (rst_bus_n),
    .rst_slp_n     (rst_slp_n),
    .pm_stop_req   (pm_stop_req),
    .pm_stop_ack   (pm_stop_ack),
    .pm_wake_req   (pm_wake_req),
    .pm_wake_ack   (pm_wake_ack),
    .pm_alarm      (pm_alarm),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  integer fail_count = 0;

  task fail(input [8*160-1:0] message);
    begin
      fail_count = fail_count + 1;
      $display("BENCH FAIL %0.3f ns: %0s", $realtime, message);
    end
  endtask

  // clocks, clk_bus rising with every second clk_dsp edge, clk_slp shortened
  initial begin
    #3.0;
    forever begin
      clk_dsp = 1'b1;
      clk_bus = 1'b1;
      #(DSP_HALF_NS);
      clk_dsp = 1'b0;
      #(DSP_HALF_NS);
      clk_dsp = 1'b1;
      clk_bus = 1'b0;
      #(DSP_HALF_NS);
      clk_dsp = 1'b0;
      #(DSP_HALF_NS);
    end
  end

  always #(RX_HALF_NS) rx_clk = ~rx_clk;
  always #500.0 clk_slp = ~clk_slp;

  // bus
  task bus_write(input [11:0] addr, input [31:0] data);
    reg aw_go;
    reg w_go;
    begin
      @(negedge clk_bus);
      s_axi_awaddr = addr;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wvalid = 1'b1;
      while (s_axi_awvalid || s_axi_wvalid) begin
        #0.001;
        aw_go = s_axi_awvalid & s_axi_awready;
        w_go = s_axi_wvalid & s_axi_wready;
        @(posedge clk_bus);
        #0.001;
        if (aw_go)
          s_axi_awvalid = 1'b0;
        if (w_go)
          s_axi_wvalid = 1'b0;
        @(negedge clk_bus);
      end
      while (!s_axi_bvalid)
        @(negedge clk_bus);
      @(negedge clk_bus);
    end
  endtask

  task bus_read(input [11:0] addr, output [31:0] data);
    reg ar_go;
    begin
      @(negedge clk_bus);
      s_axi_araddr = addr;
      s_axi_arvalid = 1'b1;
      while (s_axi_arvalid) begin
        #0.001;
        ar_go = s_axi_arready;
        @(posedge clk_bus);
        #0.001;
        if (ar_go)
          s_axi_arvalid = 1'b0;
        @(negedge clk_bus);
      end
      while (!s_axi_rvalid)
        @(negedge clk_bus);
      data = s_axi_rdata;
      @(negedge clk_bus);
    end
  endtask

  // one block of N_SF 1 and N_rep 1: the symbol 0 of a second subframe ends its single pass
  integer words_taken = 0;

  always @(posedge clk_dsp)
    if (dec_valid && dec_ready)
      words_taken <= words_taken + 1;

  task run_block;
    integer line;
    begin
      bus_write(REG_COMMAND, 32'h1);
      for (line = 0; line < 276; line = line + 1) begin
        @(negedge rx_clk);
        rx_valid = 1'b1;
        rx_sof = line == 0 || line == 138;
        rx_i = 12'd0;
        rx_q = 12'd0;
      end
      @(negedge rx_clk);
      rx_valid = 1'b0;
      rx_sof = 1'b0;
    end
  endtask

  // The registers that stay out of a reset of rst_dsp_n alone must not act on a change that
  // the reset makes between their edges. Where such a change lands within the skew before a
  // clk_dsp edge, the root gate's register is taken to resolve the old way at that edge.
  realtime idle_change = -1.0;
  reg      skew_idle = 1'b0;
  reg      held_running;

  always @(dut.u_clkrst.dsp_idle)
    idle_change = $realtime;

  always @(posedge clk_dsp) begin
    if (skew_idle && idle_change > 0.0 && $realtime - idle_change < SKEW_NS && $realtime > idle_change) begin
      held_running = dut.u_clkrst.running;
      force dut.u_clkrst.running = held_running;
      #0.001;
      release dut.u_clkrst.running;
    end
  end

  // stop acknowledge against the root gate
  integer gate_reports = 0;

  always @(negedge clk_dsp) begin
    if (pm_stop_ack === 1'b1 && dut.u_clkrst.radio_on !== 1'b0) begin
      gate_reports = gate_reports + 1;
      if (gate_reports == 1)
        fail("pm_stop_ack is high while the root clock gate is open");
    end
  end

  reg     irq_watch = 1'b0;
  integer irq_rises = 0;

  always @(posedge irq)
    if (irq_watch)
      irq_rises = irq_rises + 1;

  reg [31:0] data;
  reg        held_done;
  reg        held_writer;
  integer    count;

  initial begin
    #1.0;
    rst_dsp_n = 1'b0;
    rst_bus_n = 1'b0;
    rst_rx_n = 1'b0;
    rst_slp_n = 1'b0;
    #5000.0;
    @(negedge clk_bus);
    rst_dsp_n = 1'b1;
    rst_bus_n = 1'b1;
    rst_slp_n = 1'b1;
    @(negedge rx_clk);
    rst_rx_n = 1'b1;
    repeat (8) @(posedge rx_clk);

    // an odd number of blocks ended, with IRQ_STATUS bit 0 cleared and enabled
    run_block;
    count = 0;
    while (words_taken < 168 && count < 20000) begin
      @(posedge clk_dsp);
      count = count + 1;
    end
    if (words_taken != 168)
      fail("first block did not stream its 168 words");
    repeat (20) @(posedge clk_bus);
    bus_read(REG_IRQ_STATUS, data);
    if (data[0] !== 1'b1)
      fail("IRQ_STATUS bit 0 not set after the first block");
    bus_write(REG_IRQ_STATUS, 32'h1);
    bus_write(REG_IRQ_ENABLE, 32'h1);
    bus_read(REG_IRQ_STATUS, data);
    if (data[0] !== 1'b0 || irq !== 1'b0)
      fail("IRQ_STATUS bit 0 or irq still set after the clear");

    // rst_dsp_n alone, whose clear reaches the done synchronizer's output SKEW_NS after the
    // rest of the bus side, with a clk_bus edge halfway between
    irq_watch = 1'b1;
    @(posedge clk_bus);
    #(BUS_PERIOD_NS - SKEW_NS / 2.0);
    held_done = dut.u_regs.u_done.q;
    force dut.u_regs.u_done.q = held_done;
    rst_dsp_n = 1'b0;
    #(SKEW_NS);
    release dut.u_regs.u_done.q;
    #(4.0 * BUS_PERIOD_NS);
    @(negedge clk_bus);
    rst_dsp_n = 1'b1;
    repeat (20) @(posedge clk_bus);
    bus_read(REG_IRQ_STATUS, data);
    if (data[0] !== 1'b0) begin
      $display("BENCH FAIL %0.3f ns: IRQ_STATUS reads %08h after rst_dsp_n alone with %0.0f ps between the clears, bit 0 set for a block that did not finish",
               $realtime, data, SKEW_NS * 1000.0);
      fail_count = fail_count + 1;
    end
    if (irq_rises != 0 || irq !== 1'b0) begin
      $display("BENCH FAIL %0.3f ns: irq rose %0d times after rst_dsp_n alone and reads %b",
               $realtime, irq_rises, irq);
      fail_count = fail_count + 1;
    end
    irq_watch = 1'b0;
    bus_write(REG_IRQ_STATUS, 32'h1);
    bus_write(REG_IRQ_ENABLE, 32'h0);

    // a stop pending while the stream is stalled, then rst_dsp_n alone
    dec_ready = 1'b0;
    run_block;
    count = 0;
    while (!dec_valid && count < 20000) begin
      @(posedge clk_dsp);
      count = count + 1;
    end
    if (!dec_valid)
      fail("second block offered no word");
    pm_stop_req = 1'b1;
    repeat (40) @(posedge clk_dsp);
    if (pm_stop_ack !== 1'b0)
      fail("pm_stop_ack rose while the stream was stalled");

    // the sample buffer's clear lands SKEW_NS after the combiner's and the datapath's
    skew_idle = 1'b1;
    @(posedge clk_dsp);
    #(DSP_PERIOD_NS - SKEW_NS / 2.0);
    held_writer = dut.u_sample_buffer.writer_idle;
    force dut.u_sample_buffer.writer_idle = held_writer;
    rst_dsp_n = 1'b0;
    #(SKEW_NS);
    release dut.u_sample_buffer.writer_idle;
    #(4.0 * BUS_PERIOD_NS);
    @(negedge clk_bus);
    rst_dsp_n = 1'b1;
    skew_idle = 1'b0;
    dec_ready = 1'b1;

    count = 0;
    while (pm_stop_ack !== 1'b1 && count < 1000) begin
      @(posedge clk_dsp);
      count = count + 1;
    end
    if (pm_stop_ack !== 1'b1)
      fail("pm_stop_ack did not rise after rst_dsp_n");
    bus_read(REG_STATUS, data);
    if (data[2] !== 1'b0) begin
      $display("BENCH FAIL %0.3f ns: STATUS reads %08h with pm_stop_ack high, radio still running",
               $realtime, data);
      fail_count = fail_count + 1;
    end
    pm_stop_req = 1'b0;
    repeat (20) @(posedge clk_dsp);
    if (pm_stop_ack !== 1'b0)
      fail("pm_stop_ack did not fall after the request");
    bus_read(REG_STATUS, data);
    if (data[2] !== 1'b0) begin
      $display("BENCH FAIL %0.3f ns: STATUS reads %08h while the radio is off", $realtime, data);
      fail_count = fail_count + 1;
    end

    pm_wake_req = 1'b1;
    count = 0;
    while (pm_wake_ack !== 1'b1 && count < 1000) begin
      @(posedge clk_dsp);
      count = count + 1;
    end
    pm_wake_req = 1'b0;
    repeat (20) @(posedge clk_dsp);
    bus_read(REG_STATUS, data);
    if (data[2] !== 1'b1) begin
      $display("BENCH FAIL %0.3f ns: STATUS reads %08h after the wake", $realtime, data);
      fail_count = fail_count + 1;
    end

    if (fail_count == 0)
      $display("RESET SKEW PASS");
    else
      $display("BENCH FAIL %0d check failures in the reset skew run", fail_count);
    $finish;
  end

  initial begin
    #2.0e6;
    $display("BENCH FAIL reset skew run timed out");
    $finish;
  end

endmodule
