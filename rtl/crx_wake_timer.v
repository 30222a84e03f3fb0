module crx_wake_timer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        wake_req,
  input  wire [31:0] wake_count,
  input  wire        wake_arm,
  output reg         wake_ack,
  output reg         armed,
  output reg         alarm
);

  wire request;

  crx_sync u_wake_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wake_req),
    .q     (request)
  );

  // new settings are taken on the rising request
  wire load = request & ~wake_ack;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      wake_ack <= 1'b0;
    else
      wake_ack <= request;
  end

  // down counter, alarm from the cycle it reaches zero
  reg [31:0] count;

  wire zero      = (count == 32'd0);
  wire near_zero = (count[31:1] == 31'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      alarm <= 1'b0;
      count <= 32'd0;
    end else if (load) begin
      armed <= wake_arm;
      alarm <= 1'b0;
      count <= wake_count;
    end else if (armed) begin
      alarm <= near_zero;
      if (!zero)
        count <= count - 32'd1;
    end
  end

endmodule
