module crx_estimator #(
  parameter W = 12
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         burst_start,
  input  wire         in_valid,
  input  wire [W-1:0] in_i,
  input  wire [W-1:0] in_q,
  input  wire [15:0]  in_ref_i,
  input  wire [15:0]  in_ref_q,
  input  wire         in_has_ref,
  input  wire         in_last,
  input  wire [3:0]   in_symbol,
  input  wire [15:0]  in_tag,
  input  wire         block_start,
  input  wire [4:0]   kp,
  input  wire [4:0]   ki,
  input  wire         loop_en,
  output reg  [31:0]  corr_word,
  output reg  [9:0]   loop_max,
  output wire         busy
);

  function [15:0] arctan;
    input [3:0] index;
    begin
      case (index)
        4'd0:    arctan = 16'd8192;
        4'd1:    arctan = 16'd4836;
        4'd2:    arctan = 16'd2555;
        4'd3:    arctan = 16'd1297;
        4'd4:    arctan = 16'd651;
        4'd5:    arctan = 16'd326;
        4'd6:    arctan = 16'd163;
        4'd7:    arctan = 16'd81;
        4'd8:    arctan = 16'd41;
        4'd9:    arctan = 16'd20;
        4'd10:   arctan = 16'd10;
        4'd11:   arctan = 16'd5;
        4'd12:   arctan = 16'd3;
        4'd13:   arctan = 16'd1;
        4'd14:   arctan = 16'd1;
        default: arctan = 16'd0;
      endcase
    end
  endfunction

  localparam SUM_WIDTH = W + 5;

  // accumulate with an optional negation, as one add with a carry in
  function [SUM_WIDTH-1:0] add_signed;
    input [SUM_WIDTH-1:0] sum;
    input [SUM_WIDTH-1:0] value;
    input                 negate;
    /* verilator lint_off UNUSEDSIGNAL */
    reg   [SUM_WIDTH:0]   total;
    /* verilator lint_on UNUSEDSIGNAL */
    begin
      total      = {sum, negate} + {value ^ {SUM_WIDTH{negate}}, negate};
      add_signed = total[SUM_WIDTH:1];
    end
  endfunction

  // decisions on the diagonal grid and on the axis grid
  // the axis point is turned by -1/8 turn onto a diagonal, so that both correlations
  // have the same scale and, where both grids decide alike, the same angle modulo a quarter turn.
  // a negative sum counts by its inverted bits, which is one short of its magnitude.
  wire        ref_neg_i  = in_ref_i[15];
  wire        ref_neg_q  = in_ref_q[15];
  wire [15:0] ref_size_i = in_ref_i ^ {16{ref_neg_i}};
  wire [15:0] ref_size_q = in_ref_q ^ {16{ref_neg_q}};
  wire        near_i     = ref_size_i >= ref_size_q;
  wire [15:0] ref_large  = near_i ? ref_size_i : ref_size_q;
  wire [15:0] ref_small  = near_i ? ref_size_q : ref_size_i;
  wire        ref_axis   = {ref_small, 1'b0} < {1'b0, ref_large};

  // e * conj(d) takes its parts from e_i + e_q and e_i - e_q
  wire [W:0] in_plus  = {in_i[W-1], in_i} + {in_q[W-1], in_q};
  wire [W:0] in_minus = {in_i[W-1], in_i} - {in_q[W-1], in_q};

  reg          term_valid;
  reg          term_last;
  reg  [W:0]   term_plus;
  reg  [W:0]   term_minus;
  reg          diagonal_like;
  reg          diagonal_neg;
  reg          axis_like;
  reg          axis_neg;
  reg          term_axis;
  reg          sym_has_ref;
  reg  [3:0]   sym_symbol;
  reg  [15:0]  sym_tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid    <= 1'b0;
      term_last     <= 1'b0;
      term_plus     <= {(W+1){1'b0}};
      term_minus    <= {(W+1){1'b0}};
      diagonal_like <= 1'b0;
      diagonal_neg  <= 1'b0;
      axis_like     <= 1'b0;
      axis_neg      <= 1'b0;
      term_axis     <= 1'b0;
      sym_has_ref   <= 1'b0;
      sym_symbol    <= 4'd0;
      sym_tag       <= 16'd0;
    end else begin
      term_valid <= in_valid;
      if (in_valid) begin
        term_last     <= in_last;
        term_plus     <= in_plus;
        term_minus    <= in_minus;
        diagonal_like <= ref_neg_i == ref_neg_q;
        diagonal_neg  <= ref_neg_i;
        axis_like     <= ~near_i;
        axis_neg      <= near_i ? ref_neg_i : ref_neg_q;
        term_axis     <= ref_axis;
      end
      if (in_valid && in_last) begin
        sym_has_ref <= in_has_ref;
        sym_symbol  <= in_symbol;
        sym_tag     <= in_tag;
      end
    end
  end

  // correlation sums
  // with d_i = d_q the parts are d_i * (e_i + e_q) and -d_i * (e_i - e_q), otherwise
  // d_i * (e_i - e_q) and d_i * (e_i + e_q).
  reg                         acc_fresh;
  reg                         acc_done;
  reg  signed [SUM_WIDTH-1:0] acc_i;
  reg  signed [SUM_WIDTH-1:0] acc_q;
  reg  signed [SUM_WIDTH-1:0] axis_acc_i;
  reg  signed [SUM_WIDTH-1:0] axis_acc_q;
  reg  [3:0]                  axis_votes;

  wire [SUM_WIDTH-1:0] wide_plus  = {{4{term_plus[W]}}, term_plus};
  wire [SUM_WIDTH-1:0] wide_minus = {{4{term_minus[W]}}, term_minus};
  wire [SUM_WIDTH-1:0] diagonal_i = diagonal_like ? wide_plus : wide_minus;
  wire [SUM_WIDTH-1:0] diagonal_q = diagonal_like ? wide_minus : wide_plus;
  wire [SUM_WIDTH-1:0] axis_i     = axis_like ? wide_plus : wide_minus;
  wire [SUM_WIDTH-1:0] axis_q     = axis_like ? wide_minus : wide_plus;
  wire [SUM_WIDTH-1:0] zero       = {SUM_WIDTH{1'b0}};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_fresh  <= 1'b1;
      acc_done   <= 1'b0;
      acc_i      <= zero;
      acc_q      <= zero;
      axis_acc_i <= zero;
      axis_acc_q <= zero;
      axis_votes <= 4'd0;
    end else begin
      acc_done <= term_valid & term_last;
      if (term_valid) begin
        acc_fresh  <= term_last;
        acc_i      <= add_signed(acc_fresh ? zero : acc_i, diagonal_i, diagonal_neg);
        acc_q      <= add_signed(acc_fresh ? zero : acc_q, diagonal_q, diagonal_neg ^ diagonal_like);
        axis_acc_i <= add_signed(acc_fresh ? zero : axis_acc_i, axis_i, axis_neg);
        axis_acc_q <= add_signed(acc_fresh ? zero : axis_acc_q, axis_q, axis_neg ^ axis_like);
        axis_votes <= (acc_fresh ? 4'd0 : axis_votes) + {3'd0, term_axis};
      end
    end
  end

  // grid choice
  // the axis grid is taken when more than half of the bins lie within 26.6 degrees of an
  // axis, where the diagonal decisions split.
  wire                        pick_axis = axis_votes > 4'd6;
  wire signed [SUM_WIDTH-1:0] pick_i    = pick_axis ? axis_acc_i : acc_i;
  wire signed [SUM_WIDTH-1:0] pick_q    = pick_axis ? axis_acc_q : acc_q;
  wire signed [23:0]          corr_i    = {{(24-SUM_WIDTH){pick_i[SUM_WIDTH-1]}}, pick_i};
  wire signed [23:0]          corr_q    = {{(24-SUM_WIDTH){pick_q[SUM_WIDTH-1]}}, pick_q};

  // vectoring cordic, one iteration per cycle
  reg                cordic_run;
  reg  [3:0]         cordic_step;
  reg  signed [23:0] cordic_x;
  reg  signed [23:0] cordic_y;
  reg  [15:0]        cordic_z;
  reg                angle_ready;

  wire signed [23:0] shifted_x = cordic_x >>> cordic_step;
  wire signed [23:0] shifted_y = cordic_y >>> cordic_step;
  wire               rotate_down = ~cordic_y[23];
  wire [15:0]        angle_step  = arctan(cordic_step);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_run  <= 1'b0;
      cordic_step <= 4'd0;
      cordic_x    <= 24'd0;
      cordic_y    <= 24'd0;
      cordic_z    <= 16'd0;
      angle_ready <= 1'b0;
    end else begin
      angle_ready <= cordic_run & (cordic_step == 4'd15);
      if (acc_done) begin
        cordic_run  <= 1'b1;
        cordic_step <= 4'd0;
        if (corr_i[23]) begin
          cordic_x <= -corr_i;
          cordic_y <= -corr_q;
          cordic_z <= 16'd32768;
        end else begin
          cordic_x <= corr_i;
          cordic_y <= corr_q;
          cordic_z <= 16'd0;
        end
      end else if (cordic_run) begin
        cordic_step <= cordic_step + 4'd1;
        if (cordic_step == 4'd15)
          cordic_run <= 1'b0;
        if (rotate_down) begin
          cordic_x <= cordic_x + shifted_y;
          cordic_y <= cordic_y - shifted_x;
          cordic_z <= cordic_z + angle_step;
        end else begin
          cordic_x <= cordic_x - shifted_y;
          cordic_y <= cordic_y + shifted_x;
          cordic_z <= cordic_z - angle_step;
        end
      end
    end
  end

  // phase step, modulo a quarter turn
  reg         angle_valid;
  reg  [13:0] angle_prev;
  reg  [3:0]  prev_symbol;
  reg  [15:0] prev_tag;

  wire [13:0] angle_diff = cordic_z[13:0] - angle_prev;
  wire        successor  = ((sym_tag == prev_tag) && (sym_symbol == prev_symbol + 4'd1)) ||
                           ((sym_tag == prev_tag + 16'd1) && (sym_symbol == 4'd0) && (prev_symbol == 4'd13));
  wire        step_ok    = sym_has_ref & angle_valid & successor & loop_en;

  // pi filter, one shifter and one adder used on two cycles
  reg         filter_first;
  reg         filter_second;
  reg         filter_take;
  reg  [13:0] held_diff;
  reg  [31:0] shifted_step;
  reg  [31:0] integral;

  wire [13:0] shift_source = filter_first ? held_diff : angle_diff;
  wire [4:0]  shift_amount = filter_first ? kp : ki;
  wire [31:0] shifter_out  = {{18{shift_source[13]}}, shift_source} << shift_amount;
  wire [31:0] filter_sum   = integral + shifted_step;
  wire        filter_run = filter_second;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_valid   <= 1'b0;
      angle_prev    <= 14'd0;
      prev_symbol   <= 4'd0;
      prev_tag      <= 16'd0;
      filter_first  <= 1'b0;
      filter_second <= 1'b0;
      filter_take   <= 1'b0;
      held_diff     <= 14'd0;
      shifted_step  <= 32'd0;
      integral      <= 32'd0;
      corr_word     <= 32'd0;
    end else begin
      filter_first  <= angle_ready;
      filter_second <= filter_first;
      if (angle_ready) begin
        filter_take  <= step_ok;
        held_diff    <= angle_diff;
        shifted_step <= shifter_out;
        angle_prev   <= cordic_z[13:0];
        prev_symbol  <= sym_symbol;
        prev_tag     <= sym_tag;
      end
      if (filter_first) begin
        shifted_step <= shifter_out;
        if (filter_take)
          integral <= filter_sum;
      end
      if (filter_second && filter_take)
        corr_word <= filter_sum;
      if (block_start)
        angle_valid <= 1'b0;
      else if (angle_ready)
        angle_valid <= sym_has_ref;
    end
  end

  // loop latency
  reg        counting;
  reg  [9:0] loop_count;

  wire [9:0] loop_figure = (loop_count == 10'd1023) ? 10'd1023 : loop_count + 10'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting   <= 1'b0;
      loop_count <= 10'd0;
      loop_max   <= 10'd0;
    end else begin
      if (filter_run && counting && (loop_figure > loop_max))
        loop_max <= loop_figure;
      if (burst_start) begin
        counting   <= 1'b1;
        loop_count <= 10'd1;
      end else if (filter_run) begin
        counting <= 1'b0;
      end else if (counting && (loop_count != 10'd1023)) begin
        loop_count <= loop_count + 10'd1;
      end
    end
  end

  // busy is held for 512 cycles after a burst starts, so that the gated clock runs
  // and counts the cycles between the last fft bin and the first estimator input.
  assign busy = in_valid | term_valid | acc_done | cordic_run | angle_ready | filter_first | filter_second |
                (counting & ~loop_count[9]);

endmodule
