module crx_clkrst (
  input  wire clk_dsp,
  input  wire clk_bus,
  input  wire rx_clk,
  input  wire clk_slp,
  input  wire rst_dsp_n,
  input  wire rst_bus_n,
  input  wire rst_rx_n,
  input  wire rst_slp_n,
  input  wire test_mode,
  input  wire pm_stop_req,
  output reg  pm_stop_ack,
  input  wire pm_wake_req,
  output reg  pm_wake_ack,
  input  wire dp_enable,
  input  wire cmb_enable,
  input  wire dsp_idle,
  output wire clk_dp,
  output wire clk_cmb,
  output wire rst_dsp_sync_n,
  output wire rst_bus_sync_n,
  output wire rst_rx_sync_n,
  output wire rst_slp_sync_n,
  output wire rst_both_bus_n,
  output wire rst_dsp_bus_n,
  output wire rx_reset_dsp,
  output wire stop_req_dsp,
  output wire radio_on
);

  // reset synchronizers
  wire rst_both_dsp_n;

  crx_reset_sync u_rst_dsp (
    .clk        (clk_dsp),
    .rst_n      (rst_dsp_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_dsp_sync_n)
  );

  crx_reset_sync u_rst_bus (
    .clk        (clk_bus),
    .rst_n      (rst_bus_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_bus_sync_n)
  );

  crx_reset_sync u_rst_slp (
    .clk        (clk_slp),
    .rst_n      (rst_slp_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_slp_sync_n)
  );

  // either reset clears the fifo write side
  crx_reset_sync u_rst_rx (
    .clk        (rx_clk),
    .rst_n      (rst_rx_n & rst_dsp_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_rx_sync_n)
  );

  // clk_dsp reset as a level on clk_bus, to mask the done toggle returning to zero
  crx_sync u_rst_dsp_bus (
    .clk   (clk_bus),
    .rst_n (rst_both_bus_n),
    .d     (rst_dsp_n),
    .q     (rst_dsp_bus_n)
  );

  // held state is cleared only when both resets are asserted
  crx_reset_sync u_rst_both_bus (
    .clk        (clk_bus),
    .rst_n      (rst_bus_n | rst_dsp_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_both_bus_n)
  );

  crx_reset_sync u_rst_both_dsp (
    .clk        (clk_dsp),
    .rst_n      (rst_bus_n | rst_dsp_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_both_dsp_n)
  );

  // front-end reset as a synchronous clear on clk_dsp
  wire rx_run_dsp;

  crx_sync u_rx_reset (
    .clk   (clk_dsp),
    .rst_n (rst_dsp_sync_n),
    .d     (rst_rx_n),
    .q     (rx_run_dsp)
  );

  assign rx_reset_dsp = ~rx_run_dsp & ~test_mode;

  // power manager requests
  wire wake_req_dsp;

  crx_sync u_stop_req (
    .clk   (clk_dsp),
    .rst_n (rst_both_dsp_n),
    .d     (pm_stop_req),
    .q     (stop_req_dsp)
  );

  crx_sync u_wake_req (
    .clk   (clk_dsp),
    .rst_n (rst_both_dsp_n),
    .d     (pm_wake_req),
    .q     (wake_req_dsp)
  );

  // The power state is kept over rst_dsp_n alone, which changes dsp_idle
  // between clk_dsp edges, so it reads dsp_idle through a synchronizer and
  // running and pm_stop_ack always see the same value.
  wire idle_dsp;

  crx_sync u_idle (
    .clk   (clk_dsp),
    .rst_n (rst_both_dsp_n),
    .d     (dsp_idle),
    .q     (idle_dsp)
  );

  // power state
  reg running;

  // The request waits three cycles, the synchronizer's two and one for the
  // units to answer it, so that the idle value it acts on was taken after the
  // sample buffer's writer started its hold.
  reg [2:0] stop_wait;

  always @(posedge clk_dsp or negedge rst_both_dsp_n) begin
    if (!rst_both_dsp_n)
      stop_wait <= 3'b000;
    else
      stop_wait <= {stop_wait[1:0], stop_req_dsp};
  end

  wire stop_take = stop_req_dsp & stop_wait[2] & ~pm_stop_ack & (idle_dsp | ~running);
  wire wake_open = wake_req_dsp & ~pm_wake_ack & ~running;

  assign radio_on = running;

  always @(posedge clk_dsp or negedge rst_both_dsp_n) begin
    if (!rst_both_dsp_n)
      running <= 1'b1;
    else if (stop_take)
      running <= 1'b0;
    else if (wake_open)
      running <= 1'b1;
  end

  // the root gate closes on the edge that raises the stop acknowledge
  always @(posedge clk_dsp or negedge rst_both_dsp_n) begin
    if (!rst_both_dsp_n)
      pm_stop_ack <= 1'b0;
    else if (stop_take)
      pm_stop_ack <= 1'b1;
    else if (!stop_req_dsp)
      pm_stop_ack <= 1'b0;
  end

  // the wake acknowledge follows one cycle after the gate opens
  always @(posedge clk_dsp or negedge rst_both_dsp_n) begin
    if (!rst_both_dsp_n)
      pm_wake_ack <= 1'b0;
    else if (wake_req_dsp && running && !stop_take)
      pm_wake_ack <= 1'b1;
    else if (!wake_req_dsp)
      pm_wake_ack <= 1'b0;
  end

  // clock gates
  wire clk_root;

  crx_clock_gate u_gate_root (
    .clk         (clk_dsp),
    .enable      (running),
    .test_enable (test_mode),
    .gclk        (clk_root)
  );

  // unit gates stay open during reset, so that the units' registers are clocked through it
  wire dp_open  = dp_enable | ~rst_dsp_sync_n;
  wire cmb_open = cmb_enable | ~rst_dsp_sync_n;

  crx_clock_gate u_gate_dp (
    .clk         (clk_root),
    .enable      (dp_open),
    .test_enable (test_mode),
    .gclk        (clk_dp)
  );

  crx_clock_gate u_gate_cmb (
    .clk         (clk_root),
    .enable      (cmb_open),
    .test_enable (test_mode),
    .gclk        (clk_cmb)
  );

endmodule
