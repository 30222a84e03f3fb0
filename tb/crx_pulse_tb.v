`timescale 1ns/1ps
module crx_pulse_tb;

  localparam real DSP_PERIOD  = 13.021;
  localparam real BUS_PERIOD  = 26.042;
  localparam real RX_PERIOD   = 60.0;
  localparam real SCAN_PERIOD = 50.0;
  localparam real LIMIT       = 0.45;
  localparam real RUN_LIMIT   = 400000.0;

  // clk_slp runs 32 times fast so that its reset completes quickly. it drives
  // none of the gated clocks
  localparam real SLP_PERIOD = 953.675;

  // clocks
  reg func_dsp = 1'b0;
  reg func_bus = 1'b0;
  reg func_rx = 1'b0;
  reg func_slp = 1'b0;
  reg scan_clock = 1'b0;
  reg shift = 1'b0;
  reg park = 1'b0;
  reg scan_run = 1'b0;
  reg rx_run = 1'b1;
  reg dsp_parked = 1'b0;
  reg rx_parked = 1'b0;
  reg slp_parked = 1'b0;

  wire clk_dsp = shift ? scan_clock : func_dsp;
  wire clk_bus = shift ? scan_clock : func_bus;
  wire rx_clk  = shift ? scan_clock : func_rx;
  wire clk_slp = shift ? scan_clock : func_slp;

  initial forever begin
    if (park) begin
      dsp_parked = 1'b1;
      wait (!park);
      dsp_parked = 1'b0;
    end
    func_dsp = 1'b1;
    func_bus = 1'b1;
    #(DSP_PERIOD / 2.0);
    func_dsp = 1'b0;
    #(DSP_PERIOD / 2.0);
    func_dsp = 1'b1;
    func_bus = 1'b0;
    #(DSP_PERIOD / 2.0);
    func_dsp = 1'b0;
    #(DSP_PERIOD / 2.0);
  end

  initial begin
    #7.3;
    forever begin
      if (park || !rx_run) begin
        rx_parked = 1'b1;
        wait (!park && rx_run);
        rx_parked = 1'b0;
      end
      func_rx = 1'b1;
      #(RX_PERIOD / 2.0);
      func_rx = 1'b0;
      #(RX_PERIOD / 2.0);
    end
  end

  initial begin
    #101.9;
    forever begin
      if (park) begin
        slp_parked = 1'b1;
        wait (!park);
        slp_parked = 1'b0;
      end
      func_slp = 1'b1;
      #(SLP_PERIOD / 2.0);
      func_slp = 1'b0;
      #(SLP_PERIOD / 2.0);
    end
  end

  initial forever begin
    wait (scan_run);
    #(SCAN_PERIOD / 2.0);
    scan_clock = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clock = 1'b0;
  end

  function real port_period(input integer port);
    begin
      if (shift)
        port_period = SCAN_PERIOD;
      else if (port == 0)
        port_period = DSP_PERIOD;
      else if (port == 1)
        port_period = BUS_PERIOD;
      else if (port == 2)
        port_period = RX_PERIOD;
      else
        port_period = SLP_PERIOD;
    end
  endfunction

  // ports
  reg         rst_dsp_n = 1'b0;
  reg         rst_bus_n = 1'b0;
  reg         rst_rx_n = 1'b0;
  reg         rst_slp_n = 1'b0;
  reg  [11:0] rx_i = 12'd0;
  reg  [11:0] rx_q = 12'd0;
  reg         rx_valid = 1'b0;
  reg         rx_sof = 1'b0;
  reg  [11:0] s_axi_awaddr = 12'd0;
  reg         s_axi_awvalid = 1'b0;
  reg  [31:0] s_axi_wdata = 32'd0;
  reg         s_axi_wvalid = 1'b0;
  reg         pm_stop_req = 1'b0;
  reg         pm_wake_req = 1'b0;
  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [7:0]  scan_in = 8'd0;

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

`ifdef NETLIST
  crx dut (
`else
  crx #(.FFT_WIDTH(`FFT_WIDTH)) dut (
`endif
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
    .dec_ready     (1'b1),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hf),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // watched clocks
  reg [8*48-1:0] watch_cell [0:7];
  reg [8*48-1:0] watch_net [0:7];
  integer        watch_source [0:7];
  integer        watch_test [0:7];
  wire [7:0]     watch_clock;
  reg            watch_level [0:7];
  realtime       watch_time [0:7];
  real           watch_period [0:7];
  integer        high_count [0:1][0:7];
  integer        low_count [0:1][0:7];
  real           high_min [0:1][0:7];
  real           low_min [0:1][0:7];
  integer        stop_count [0:1][0:7];
  integer        open_run [0:7];
  integer        open_longest [0:1][0:7];
  integer        enable_high [0:7];
  integer        enable_low [0:7];
  reg            armed = 1'b0;
  reg            trace;
  integer        failures = 0;
  integer        index;
  integer        mode;

  task fail(input [8*160-1:0] message);
    begin
      failures = failures + 1;
      if (failures <= 20)
        $display("PULSE FAIL %0.3f ns: %0s", $realtime, message);
    end
  endtask

  task watch_edge(input integer which, input value);
    real width;
    real period;
    integer mode;
    reg [8*160-1:0] message;
    begin
      if (armed && value !== 1'b0 && value !== 1'b1) begin
        $sformat(message, "%0s is unknown", watch_net[which]);
        fail(message);
      end else if (armed && (watch_level[which] === 1'b0 || watch_level[which] === 1'b1)
                   && value !== watch_level[which]) begin
        width = $realtime - watch_time[which];
        period = port_period(watch_source[which]);
        if (watch_period[which] < period)
          period = watch_period[which];
        mode = shift ? 1 : 0;
        if (width < LIMIT * period - 0.001) begin
          $sformat(message, "%0s %0s pulse of %0.3f ns is under 45%% of %0.3f ns", watch_net[which],
                   watch_level[which] ? "high" : "low", width, period);
          fail(message);
        end
        if (watch_level[which]) begin
          open_run[which] = open_run[which] + 1;
          if (open_run[which] > open_longest[mode][which])
            open_longest[mode][which] = open_run[which];
          high_count[mode][which] = high_count[mode][which] + 1;
          if (width < high_min[mode][which])
            high_min[mode][which] = width;
        end else begin
          low_count[mode][which] = low_count[mode][which] + 1;
          if (width < low_min[mode][which])
            low_min[mode][which] = width;
          if (width > 1.5 * period) begin
            if (trace)
              $display("PULSE trace %0.3f ns: %0s stopped for %0.3f ns", $realtime, watch_net[which], width);
            stop_count[mode][which] = stop_count[mode][which] + 1;
            open_run[which] = 0;
          end
        end
      end
      watch_level[which] = value;
      watch_time[which] = $realtime;
      watch_period[which] = port_period(watch_source[which]);
    end
  endtask

  // an enable change is counted in the phase of the gate's own clock pin
  task watch_enable(input integer which);
    begin
      if (armed && watch_clock[which] === 1'b1)
        enable_high[which] = enable_high[which] + 1;
      else if (armed && watch_clock[which] === 1'b0)
        enable_low[which] = enable_low[which] + 1;
    end
  endtask

  `include "pulse_probes.vh"

  initial begin
    trace = $test$plusargs("trace");
    if (WATCHED > 8) begin
      $display("PULSE FAIL %0d watched clocks, the testbench holds 8", WATCHED);
      $finish;
    end
    for (index = 0; index < 8; index = index + 1) begin
      watch_level[index] = 1'bx;
      watch_time[index] = 0.0;
      watch_period[index] = DSP_PERIOD;
      enable_high[index] = 0;
      enable_low[index] = 0;
      open_run[index] = 0;
      for (mode = 0; mode < 2; mode = mode + 1) begin
        high_count[mode][index] = 0;
        low_count[mode][index] = 0;
        stop_count[mode][index] = 0;
        open_longest[mode][index] = 0;
        high_min[mode][index] = 1.0e9;
        low_min[mode][index] = 1.0e9;
      end
    end
  end

  // stimulus tasks
  task dsp_cycles(input integer count);
    repeat (count) @(posedge clk_dsp);
  endtask

  // offsets are taken from a rising clk_dsp edge, so the ones below half a
  // period land in the high phase
  task at_phase(input real offset);
    begin
      @(posedge clk_dsp);
      #(offset);
    end
  endtask

  task axi_write(input [11:0] address, input [31:0] data);
    reg address_done;
    reg data_done;
    integer wait_cycles;
    begin
      @(negedge clk_bus);
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wvalid = 1'b1;
      address_done = 1'b0;
      data_done = 1'b0;
      wait_cycles = 0;
      while (!(address_done && data_done) && wait_cycles < 50) begin
        @(posedge clk_bus);
        if (s_axi_awvalid && s_axi_awready)
          address_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready)
          data_done = 1'b1;
        @(negedge clk_bus);
        if (address_done)
          s_axi_awvalid = 1'b0;
        if (data_done)
          s_axi_wvalid = 1'b0;
        wait_cycles = wait_cycles + 1;
      end
      while (!s_axi_bvalid && wait_cycles < 50) begin
        @(posedge clk_bus);
        wait_cycles = wait_cycles + 1;
      end
      if (wait_cycles >= 50)
        fail("bus write not answered");
    end
  endtask

  task wait_level(input integer which, input value, input [8*40-1:0] what);
    integer cycles;
    reg [8*160-1:0] message;
    begin
      cycles = 0;
      while ((which == 0 ? pm_stop_ack : pm_wake_ack) !== value && cycles < 3000) begin
        @(posedge clk_dsp);
        cycles = cycles + 1;
      end
      if (cycles >= 3000) begin
        $sformat(message, "%0s did not arrive", what);
        fail(message);
      end
    end
  endtask

  task radio_stop;
    begin
      pm_stop_req = 1'b1;
      wait_level(0, 1'b1, "stop acknowledge");
      dsp_cycles(20);
      pm_stop_req = 1'b0;
      wait_level(0, 1'b0, "stop acknowledge release");
    end
  endtask

  task radio_wake;
    begin
      pm_wake_req = 1'b1;
      wait_level(1, 1'b1, "wake acknowledge");
      dsp_cycles(5);
      pm_wake_req = 1'b0;
      wait_level(1, 1'b0, "wake acknowledge release");
    end
  endtask

  // front-end samples, presented on the falling edge and taken on the rising one
  reg     feeding = 1'b0;
  integer sample_index = 0;
  integer seed = 7;

  always @(negedge func_rx) begin
    rx_valid <= feeding;
    rx_sof <= feeding && sample_index == 0;
    rx_i <= $random(seed) % 600;
    rx_q <= $random(seed) % 600;
    if (feeding)
      sample_index <= sample_index + 1;
  end

  task feed(input integer count);
    begin
      sample_index = 0;
      feeding = 1'b1;
      wait (sample_index >= count);
      @(negedge func_rx);
      feeding = 1'b0;
    end
  endtask

  // clock switch between the functional clocks and the scan clock, with every port parked low
  task enter_shift;
    begin
      park = 1'b1;
      wait (dsp_parked && rx_parked && slp_parked);
      #100.0;
      shift = 1'b1;
      test_mode = 1'b1;
      scan_en = 1'b1;
      #100.0;
      scan_run = 1'b1;
    end
  endtask

  task leave_shift;
    begin
      @(negedge scan_clock);
      scan_run = 1'b0;
      #100.0;
      shift = 1'b0;
      park = 1'b0;
    end
  endtask

  task scan_phase(input real offset);
    begin
      @(posedge scan_clock);
      #(offset);
    end
  endtask

  always @(negedge scan_clock)
    scan_in <= $random(seed);

  task reset_all(input real hold);
    begin
      rst_dsp_n = 1'b0;
      rst_bus_n = 1'b0;
      rst_rx_n = 1'b0;
      rst_slp_n = 1'b0;
      #(hold);
      rst_slp_n = 1'b1;
      rst_rx_n = 1'b1;
      at_phase(3.0);
      rst_dsp_n = 1'b1;
      rst_bus_n = 1'b1;
    end
  endtask

  // watchdog
  initial begin
    #(RUN_LIMIT);
    fail("run limit reached");
    report;
  end

  real offsets [0:5];
  integer step;

  initial begin
    offsets[0] = 1.1;
    offsets[1] = 3.4;
    offsets[2] = 5.9;
    offsets[3] = 7.2;
    offsets[4] = 9.6;
    offsets[5] = 12.3;

    // power-up reset
    #(SLP_PERIOD);
    armed = 1'b1;
    reset_all(4.0 * SLP_PERIOD);
    dsp_cycles(20);

    // one block of symbol processing, stopped by the power manager in mid-symbol
    $display("STEP symbols and radio stop at %0.1f ns", $realtime);
    axi_write(12'h008, 32'h0000_0011);
    axi_write(12'h004, 32'h0000_0001);
    feed(480);
    rx_run = 1'b0;
    dsp_cycles(10);
    radio_stop;

    // test_mode while the root gate is closed. each pulse starts from a new
    // stop, because in the netlists a rise of test_mode can return the power
    // state to running through the reset synchronizers' bypass
    $display("STEP test_mode with the radio off at %0.1f ns", $realtime);
    for (step = 0; step < 6; step = step + 1) begin
      if (step > 0)
        radio_stop;
      at_phase(offsets[step]);
      test_mode = 1'b1;
      dsp_cycles(3);
      at_phase(offsets[5 - step]);
      test_mode = 1'b0;
      dsp_cycles(4);
    end

    // wake, symbols again, and clk_dsp resets during and after a burst
    $display("STEP wake and clk_dsp resets at %0.1f ns", $realtime);
    radio_wake;
    rx_run = 1'b1;
    feed(150);
    for (step = 0; step < 6; step = step + 1) begin
      at_phase(offsets[step]);
      rst_dsp_n = 1'b0;
      dsp_cycles(10);
      at_phase(offsets[(step + 3) % 6]);
      rst_dsp_n = 1'b1;
      dsp_cycles(30 + 60 * step);
    end

    // joint resets while stopped open the root gate at once, in either phase
    $display("STEP joint resets with the radio off at %0.1f ns", $realtime);
    rx_run = 1'b0;
    for (step = 0; step < 2; step = step + 1) begin
      radio_stop;
      dsp_cycles(5);
      at_phase(step == 0 ? offsets[4] : offsets[1]);
      rst_dsp_n = 1'b0;
      rst_bus_n = 1'b0;
      dsp_cycles(10);
      at_phase(offsets[2 * step]);
      rst_dsp_n = 1'b1;
      rst_bus_n = 1'b1;
      dsp_cycles(20);
    end

    // shift with scan_en and test_mode toggled in both phases of the scan clock
    $display("STEP shift at %0.1f ns", $realtime);
    enter_shift;
    repeat (60) @(posedge scan_clock);
    scan_phase(10.0);
    scan_en = 1'b0;
    scan_phase(35.0);
    scan_en = 1'b1;
    repeat (20) @(posedge scan_clock);
    scan_phase(30.0);
    test_mode = 1'b0;
    repeat (4) @(posedge scan_clock);
    scan_phase(12.0);
    test_mode = 1'b1;
    repeat (20) @(posedge scan_clock);
    scan_phase(15.0);
    test_mode = 1'b0;
    scan_phase(40.0);
    scan_en = 1'b0;
    repeat (6) @(posedge scan_clock);
    scan_phase(40.0);
    test_mode = 1'b1;
    scan_phase(5.0);
    scan_en = 1'b1;
    repeat (60) @(posedge scan_clock);

    // back to functional clocks through a reset
    $display("STEP functional again at %0.1f ns", $realtime);
    scan_phase(30.0);
    rst_dsp_n = 1'b0;
    rst_bus_n = 1'b0;
    rst_rx_n = 1'b0;
    rst_slp_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    leave_shift;
    reset_all(4.0 * SLP_PERIOD);
    rx_run = 1'b1;
    feed(150);
    dsp_cycles(400);
    report;
  end

  // results
  task report;
    begin
      for (index = 0; index < WATCHED; index = index + 1) begin
        $display("PULSE %0s (%0s)", watch_net[index], watch_cell[index]);
        for (mode = 0; mode < 2; mode = mode + 1)
          $display("PULSE   %0s: %0d high, shortest %0.3f ns, %0d low, shortest %0.3f ns, %0d stops, longest run %0d",
                   mode ? "shift" : "func ", high_count[mode][index], high_min[mode][index],
                   low_count[mode][index], low_min[mode][index], stop_count[mode][index],
                   open_longest[mode][index]);
        $display("PULSE   enable changes: %0d with the clock high, %0d with it low", enable_high[index],
                 enable_low[index]);
        if (high_count[0][index] == 0 || high_count[1][index] == 0)
          fail("a watched clock did not run in both modes");
        if (enable_high[index] == 0 || enable_low[index] == 0)
          fail("a watched clock's enables did not change in both phases");
        if (!watch_test[index])
          $display("PULSE note: %0s has no test control on its enables", watch_net[index]);
      end
      if (failures == 0)
        $display("PULSE PASS %0d clocks watched", WATCHED);
      else
        $display("PULSE FAIL %0d failures", failures);
      $finish;
    end
  endtask

endmodule
