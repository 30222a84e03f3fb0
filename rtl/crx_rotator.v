module crx_rotator #(
  parameter W = 12
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         burst_valid,
  input  wire         burst_first,
  input  wire [11:0]  burst_i,
  input  wire [11:0]  burst_q,
  input  wire [3:0]   burst_cp,
  input  wire [3:0]   burst_symbol,
  input  wire [15:0]  burst_tag,
  input  wire         burst_gap,
  input  wire [31:0]  frequency_word,
  input  wire [31:0]  gap_word,
  input  wire [24:0]  gap_product,
  output wire         rot_valid,
  output wire         rot_first,
  output wire [W-1:0] rot_i,
  output wire [W-1:0] rot_q,
  output wire [3:0]   rot_cp,
  output wire [3:0]   rot_symbol,
  output wire [15:0]  rot_tag,
  output wire         busy
);

  localparam STEPS = 8;

  // atan(2^-i) in units of 2^-32 turn
  function [29:0] angle;
    input integer i;
    begin
      case (i)
        0:       angle = 30'd536870912;
        1:       angle = 30'd316933406;
        2:       angle = 30'd167458907;
        3:       angle = 30'd85004756;
        4:       angle = 30'd42667331;
        5:       angle = 30'd21354465;
        6:       angle = 30'd10679838;
        7:       angle = 30'd5340245;
        8:       angle = 30'd2670163;
        9:       angle = 30'd1335087;
        10:      angle = 30'd667544;
        11:      angle = 30'd333772;
        12:      angle = 30'd166886;
        13:      angle = 30'd83443;
        14:      angle = 30'd41722;
        default: angle = 30'd20861;
      endcase
    end
  endfunction

  // input register and burst word
  reg         in_valid;
  reg         in_first;
  reg  [11:0] in_i;
  reg  [11:0] in_q;
  reg  [31:0] word;
  reg  [3:0]  cp;
  reg  [3:0]  symbol;
  reg  [15:0] tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_i     <= 12'd0;
      in_q     <= 12'd0;
      word     <= 32'd0;
      cp       <= 4'd0;
      symbol   <= 4'd0;
      tag      <= 16'd0;
    end else begin
      in_valid <= burst_valid;
      in_first <= burst_valid & burst_first;
      if (burst_valid) begin
        in_i <= burst_i;
        in_q <= burst_q;
      end
      if (burst_valid & burst_first) begin
        word   <= burst_gap ? gap_word : frequency_word;
        cp     <= burst_cp;
        symbol <= burst_symbol;
        tag    <= burst_tag;
      end
    end
  end

  // negated phase
  // The accumulator is kept as -A, so the CORDIC angle -theta needs only an
  // 8-bit add for the half-subcarrier term (C - n) * 2^24.
  reg  [31:0] phase_neg;
  reg  [31:0] anchor_neg;
  reg  [7:0]  shift_count;

  wire [7:0]  shift_now = in_first ? {4'd0, cp} : shift_count;
  wire [31:0] angle_now = {phase_neg[31:24] + shift_now, phase_neg[23:0]};

  // phase over a gap
  // A symbol 0 burst sets the anchor. After a gap it starts from the anchor
  // brought forward by 1,920 * k * F, one cycle before its first sample.
  wire        anchor_load = burst_valid & burst_first & (burst_symbol == 4'd0);
  wire [31:0] resync_neg  = anchor_neg - {gap_product, 7'd0};
  wire [31:0] start_neg   = burst_gap ? resync_neg : phase_neg;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_neg   <= 32'd0;
      shift_count <= 8'd0;
    end else if (in_valid) begin
      phase_neg   <= phase_neg - word;
      shift_count <= shift_now - 8'd1;
    end else if (anchor_load) begin
      phase_neg <= start_neg;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      anchor_neg <= 32'd0;
    else if (anchor_load)
      anchor_neg <= start_neg;
  end

  // quadrant
  wire [15:0] x_in = {{2{in_i[11]}}, in_i, 2'b00};
  wire [15:0] y_in = {{2{in_q[11]}}, in_q, 2'b00};

  reg         quad_valid;
  reg         quad_first;
  reg  [15:0] quad_x;
  reg  [15:0] quad_y;
  reg  [29:0] quad_r;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
      quad_first <= 1'b0;
      quad_x     <= 16'd0;
      quad_y     <= 16'd0;
      quad_r     <= 30'd0;
    end else begin
      quad_valid <= in_valid;
      quad_first <= in_first;
      if (in_valid) begin
        case (angle_now[31:30])
          2'd0: begin
            quad_x <= x_in;
            quad_y <= y_in;
          end
          2'd1: begin
            quad_x <= -y_in;
            quad_y <= x_in;
          end
          2'd2: begin
            quad_x <= -x_in;
            quad_y <= -y_in;
          end
          default: begin
            quad_x <= y_in;
            quad_y <= -x_in;
          end
        endcase
        quad_r <= angle_now[29:0];
      end
    end
  end

  // rotation steps, two iterations each
  // The residual after iteration i lies within +-atan(2^-i), so every step
  // drops two of its upper bits.
  genvar k;
  generate
    for (k = 0; k < STEPS; k = k + 1) begin : step
      localparam MID = (k == 0) ? 30 : 31 - 2 * k;
      localparam RES = 30 - 2 * k;
      localparam [29:0] ANGLE0 = angle(2 * k);
      localparam [29:0] ANGLE1 = angle(2 * k + 1);

      wire               valid_in;
      wire               first_in;
      wire signed [15:0] x;
      wire signed [15:0] y;
      wire        [MID-1:0] r;
      wire               neg;

      if (k == 0) begin : source
        assign valid_in = quad_valid;
        assign first_in = quad_first;
        assign x        = quad_x;
        assign y        = quad_y;
        assign r        = quad_r;
        assign neg      = 1'b0;
      end else begin : source
        assign valid_in = step[k-1].valid;
        assign first_in = step[k-1].first;
        assign x        = step[k-1].full.x_q;
        assign y        = step[k-1].full.y_q;
        assign r        = step[k-1].full.r_q[MID-1:0];
        assign neg      = step[k-1].full.r_q[MID];
      end

      wire signed [15:0]    x_mid = neg ? x + (y >>> (2 * k)) : x - (y >>> (2 * k));
      wire signed [15:0]    y_mid = neg ? y - (x >>> (2 * k)) : y + (x >>> (2 * k));
      wire        [MID-1:0] r_mid = neg ? r + ANGLE0[MID-1:0] : r - ANGLE0[MID-1:0];
      wire                  neg_mid = r_mid[MID-1];

      reg valid;
      reg first;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid <= 1'b0;
          first <= 1'b0;
        end else begin
          valid <= valid_in;
          first <= first_in;
        end
      end

      if (k < STEPS - 1) begin : full
        wire signed [15:0] x_next = neg_mid ? x_mid + (y_mid >>> (2 * k + 1)) : x_mid - (y_mid >>> (2 * k + 1));
        wire signed [15:0] y_next = neg_mid ? y_mid - (x_mid >>> (2 * k + 1)) : y_mid + (x_mid >>> (2 * k + 1));

        reg [15:0]    x_q;
        reg [15:0]    y_q;
        reg [RES-1:0] r_q;

        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            x_q <= 16'd0;
            y_q <= 16'd0;
            r_q <= {RES{1'b0}};
          end else if (valid_in) begin
            x_q <= x_next;
            y_q <= y_next;
            r_q <= neg_mid ? r_mid[RES-1:0] + ANGLE1[RES-1:0] : r_mid[RES-1:0] - ANGLE1[RES-1:0];
          end
        end
      end else begin : last
        // The last iteration adds only -1, 0 or +1, so it is applied to the
        // upper W bits with a carry or borrow taken from the dropped bits.
        wire [W-1:0]  x_upper = x_mid[15 -: W];
        wire [W-1:0]  y_upper = y_mid[15 -: W];
        wire [15-W:0] x_lower = x_mid[15-W:0];
        wire [15-W:0] y_lower = y_mid[15-W:0];

        wire x_up   = ~neg_mid & y_mid[15] & (&x_lower);
        wire x_down =  neg_mid & y_mid[15] & ~(|x_lower);
        wire y_up   =  neg_mid & x_mid[15] & (&y_lower);
        wire y_down = ~neg_mid & x_mid[15] & ~(|y_lower);

        reg [W-1:0] x_q;
        reg [W-1:0] y_q;

        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            x_q <= {W{1'b0}};
            y_q <= {W{1'b0}};
          end else if (valid_in) begin
            x_q <= x_upper + {{(W-1){x_down}}, x_up | x_down};
            y_q <= y_upper + {{(W-1){y_down}}, y_up | y_down};
          end
        end
      end
    end
  endgenerate

  assign rot_valid  = step[STEPS-1].valid;
  assign rot_first  = step[STEPS-1].first;
  assign rot_i      = step[STEPS-1].last.x_q;
  assign rot_q      = step[STEPS-1].last.y_q;
  assign rot_cp     = cp;
  assign rot_symbol = symbol;
  assign rot_tag    = tag;

  // busy while any sample is in flight
  wire [STEPS-1:0] step_valid;

  generate
    for (k = 0; k < STEPS; k = k + 1) begin : flight
      assign step_valid[k] = step[k].valid;
    end
  endgenerate

  assign busy = in_valid | quad_valid | (|step_valid);

endmodule
