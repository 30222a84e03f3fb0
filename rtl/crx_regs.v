/* verilator lint_off UNUSEDSIGNAL */
module crx_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        rst_both_n,
  input  wire        rst_dsp_bus_n,
  input  wire [11:0] s_axi_awaddr,
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  output wire [1:0]  s_axi_bresp,
  output reg         s_axi_bvalid,
  input  wire        s_axi_bready,
  input  wire [11:0] s_axi_araddr,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  output reg  [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output reg         s_axi_rvalid,
  input  wire        s_axi_rready,
  output wire        irq,
  output wire [3:0]  cfg_nsf,
  output wire [11:0] cfg_nrep,
  output wire [4:0]  cfg_kp,
  output wire [4:0]  cfg_ki,
  output wire        cfg_loop_en,
  output reg  [31:0] base_word,
  output reg         start_req,
  input  wire        start_ack,
  input  wire        done_toggle,
  input  wire [1:0]  block_state,
  input  wire        radio_on,
  input  wire [31:0] corr_word,
  input  wire [15:0] drop_count,
  input  wire [15:0] sf_count,
  input  wire [9:0]  loop_max,
  input  wire [8:0]  burst_max,
  output reg  [31:0] wake_count,
  output reg         wake_arm,
  output reg         wake_req,
  input  wire        wake_ack,
  input  wire        wake_armed,
  input  wire        wake_alarm
);
/* verilator lint_on UNUSEDSIGNAL */

  localparam ADDR_ID           = 10'h000;
  localparam ADDR_COMMAND      = 10'h001;
  localparam ADDR_BLOCK_CFG    = 10'h002;
  localparam ADDR_LOOP_GAIN    = 10'h003;
  localparam ADDR_BASE_WORD    = 10'h004;
  localparam ADDR_STATUS       = 10'h005;
  localparam ADDR_CORR_WORD    = 10'h006;
  localparam ADDR_DROP_COUNT   = 10'h007;
  localparam ADDR_SF_COUNT     = 10'h008;
  localparam ADDR_LOOP_CYCLES  = 10'h009;
  localparam ADDR_BURST_CYCLES = 10'h00a;
  localparam ADDR_IRQ_STATUS   = 10'h00b;
  localparam ADDR_IRQ_ENABLE   = 10'h00c;
  localparam ADDR_WAKE_COUNT   = 10'h00d;
  localparam ADDR_WAKE_CTRL    = 10'h00e;

  // write and read channels
  reg        ready;
  reg        aw_full;
  reg        w_full;
  reg        ar_full;
  reg [9:0]  held_addr;
  reg [31:0] held_data;
  reg [9:0]  read_addr;

  wire aw_take  = s_axi_awvalid & s_axi_awready;
  wire w_take   = s_axi_wvalid & s_axi_wready;
  wire write_go = (aw_take | aw_full) & (w_take | w_full);
  wire read_go  = ar_full & ~s_axi_rvalid;

  assign s_axi_awready = ready & ~aw_full & ~s_axi_bvalid;
  assign s_axi_wready  = ready & ~w_full & ~s_axi_bvalid;
  assign s_axi_arready = ready & ~ar_full & ~s_axi_rvalid;
  assign s_axi_bresp   = 2'b00;
  assign s_axi_rresp   = 2'b00;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= 1'b1;
  end

  // the write is performed on the edge that accepts its second half, so that
  // a bus reset right after that edge cannot lose it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_full      <= 1'b0;
      w_full       <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      aw_full <= (aw_full | aw_take) & ~write_go;
      w_full  <= (w_full | w_take) & ~write_go;
      if (write_go)
        s_axi_bvalid <= 1'b1;
      else if (s_axi_bready)
        s_axi_bvalid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (aw_take)
      held_addr <= s_axi_awaddr[11:2];
    if (w_take)
      held_data <= s_axi_wdata;
    if (s_axi_arvalid && s_axi_arready)
      read_addr <= s_axi_araddr[11:2];
  end

  wire [9:0]  write_addr = aw_full ? held_addr : s_axi_awaddr[11:2];
  wire [31:0] write_data = w_full ? held_data : s_axi_wdata;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_full      <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      if (s_axi_arvalid && s_axi_arready)
        ar_full <= 1'b1;
      else if (read_go)
        ar_full <= 1'b0;
      if (read_go)
        s_axi_rvalid <= 1'b1;
      else if (s_axi_rready)
        s_axi_rvalid <= 1'b0;
    end
  end

  // register writes
  wire write_command    = write_go & (write_addr == ADDR_COMMAND);
  wire write_block_cfg  = write_go & (write_addr == ADDR_BLOCK_CFG);
  wire write_loop_gain  = write_go & (write_addr == ADDR_LOOP_GAIN);
  wire write_base_word  = write_go & (write_addr == ADDR_BASE_WORD);
  wire write_irq_status = write_go & (write_addr == ADDR_IRQ_STATUS);
  wire write_irq_enable = write_go & (write_addr == ADDR_IRQ_ENABLE);
  wire write_wake_count = write_go & (write_addr == ADDR_WAKE_COUNT);
  wire write_wake_ctrl  = write_go & (write_addr == ADDR_WAKE_CTRL);

  // held configuration
  reg [16:0] block_cfg;
  reg [4:0]  kp;
  reg [4:0]  ki;
  reg [31:0] wake_count_reg;
  reg        wake_arm_reg;

  assign cfg_nsf     = block_cfg[3:0];
  assign cfg_nrep    = block_cfg[15:4];
  assign cfg_loop_en = block_cfg[16];
  assign cfg_kp      = kp;
  assign cfg_ki      = ki;

  always @(posedge clk or negedge rst_both_n) begin
    if (!rst_both_n) begin
      block_cfg      <= 17'h00011;
      kp             <= 5'd0;
      ki             <= 5'd0;
      base_word      <= 32'd0;
      wake_count_reg <= 32'd0;
      wake_arm_reg   <= 1'b0;
    end else begin
      if (write_block_cfg)
        block_cfg <= write_data[16:0];
      if (write_loop_gain) begin
        kp <= write_data[4:0];
        ki <= write_data[12:8];
      end
      if (write_base_word)
        base_word <= write_data;
      if (write_wake_count)
        wake_count_reg <= write_data;
      if (write_wake_ctrl)
        wake_arm_reg <= write_data[0];
    end
  end

  // start request, four-phase with the combiner
  wire start_ack_bus;
  reg  start_again;

  crx_sync u_start_ack (
    .clk   (clk),
    .rst_n (rst_both_n),
    .d     (start_ack),
    .q     (start_ack_bus)
  );

  wire start_write = write_command & write_data[0];

  // a start written after the combiner took the last one waits for the
  // acknowledge to fall, so that the combiner sees the request drop first
  always @(posedge clk or negedge rst_both_n) begin
    if (!rst_both_n) begin
      start_req   <= 1'b0;
      start_again <= 1'b0;
    end else if (start_ack_bus) begin
      start_req   <= 1'b0;
      start_again <= start_again | start_write;
    end else if (start_again || start_write) begin
      start_req   <= 1'b1;
      start_again <= 1'b0;
    end
  end

  // wake timer transfer
  wire wake_ack_bus;
  wire wake_armed_bus;
  reg  wake_dirty;

  crx_sync u_wake_ack (
    .clk   (clk),
    .rst_n (rst_both_n),
    .d     (wake_ack),
    .q     (wake_ack_bus)
  );

  crx_sync u_wake_armed (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wake_armed),
    .q     (wake_armed_bus)
  );

  wire wake_send    = wake_dirty & ~wake_req & ~wake_ack_bus;
  wire wake_pending = wake_dirty | wake_req | wake_ack_bus;

  always @(posedge clk or negedge rst_both_n) begin
    if (!rst_both_n) begin
      wake_dirty <= 1'b0;
      wake_req   <= 1'b0;
    end else begin
      if (write_wake_count || write_wake_ctrl)
        wake_dirty <= 1'b1;
      else if (wake_send)
        wake_dirty <= 1'b0;
      if (wake_send)
        wake_req <= 1'b1;
      else if (wake_ack_bus)
        wake_req <= 1'b0;
    end
  end

  // no reset on the settings in transfer, because the clk_slp timer, which
  // the joint reset keeps, can be loading them when that reset asserts
  always @(posedge clk) begin
    if (wake_send) begin
      wake_count <= wake_count_reg;
      wake_arm   <= wake_arm_reg;
    end
  end

  // interrupt events
  wire done_bus;
  wire alarm_bus;
  reg  done_last;
  reg  alarm_last;

  reg  done_seen;

  crx_sync u_done (
    .clk   (clk),
    .rst_n (rst_both_n),
    .d     (done_toggle),
    .q     (done_bus)
  );

  // reset high, so that an alarm already raised is not counted again after a bus reset
  crx_sync #(.RESET_VALUE(1'b1)) u_alarm (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wake_alarm),
    .q     (alarm_bus)
  );

  // A clk_dsp reset returns the done toggle to zero. Its level, synchronized
  // here, masks that change, and the toggle passes one stage more than the
  // mask so that the mask is never late. No register here is cleared by that
  // reset, since two clears never land at the same instant.
  always @(posedge clk or negedge rst_both_n) begin
    if (!rst_both_n) begin
      done_seen <= 1'b0;
      done_last <= 1'b0;
    end else begin
      done_seen <= done_bus;
      done_last <= done_seen;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      alarm_last <= 1'b1;
    else
      alarm_last <= alarm_bus;
  end

  wire [1:0] irq_event = {alarm_bus & ~alarm_last, (done_seen ^ done_last) & rst_dsp_bus_n};

  reg [1:0] irq_status;
  reg [1:0] irq_enable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 2'd0;
      irq_enable <= 2'd0;
    end else begin
      if (write_irq_status)
        irq_status <= (irq_status & ~write_data[1:0]) | irq_event;
      else
        irq_status <= irq_status | irq_event;
      if (write_irq_enable)
        irq_enable <= write_data[1:0];
    end
  end

  assign irq = |(irq_status & irq_enable);

  // read data
  reg [31:0] read_value;

  always @(*) begin
    case (read_addr)
      ADDR_ID:           read_value = 32'h43525831;
      ADDR_COMMAND:      read_value = {31'd0, start_req | start_again};
      ADDR_BLOCK_CFG:    read_value = {15'd0, block_cfg};
      ADDR_LOOP_GAIN:    read_value = {19'd0, ki, 3'd0, kp};
      ADDR_BASE_WORD:    read_value = base_word;
      ADDR_STATUS:       read_value = {29'd0, radio_on, block_state};
      ADDR_CORR_WORD:    read_value = corr_word;
      ADDR_DROP_COUNT:   read_value = {16'd0, drop_count};
      ADDR_SF_COUNT:     read_value = {16'd0, sf_count};
      ADDR_LOOP_CYCLES:  read_value = {22'd0, loop_max};
      ADDR_BURST_CYCLES: read_value = {23'd0, burst_max};
      ADDR_IRQ_STATUS:   read_value = {30'd0, irq_status};
      ADDR_IRQ_ENABLE:   read_value = {30'd0, irq_enable};
      ADDR_WAKE_COUNT:   read_value = wake_count_reg;
      ADDR_WAKE_CTRL:    read_value = {29'd0, wake_armed_bus, wake_pending, wake_arm_reg};
      default:           read_value = 32'd0;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s_axi_rdata <= 32'd0;
    else if (read_go)
      s_axi_rdata <= read_value;
  end

endmodule
