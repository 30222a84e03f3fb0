module crx_fft_stage #(
  parameter W = 12,
  parameter S = 0
) (
  input  wire           clk,
  input  wire [6-S:0]   phase,
  input  wire [2*W-1:0] data_in,
  input  wire [2*W-1:0] delay_out,
  output wire [2*W-1:0] delay_in,
  output wire [2*W-1:0] data_out
);

  wire second = phase[6-S];

  wire signed [W-1:0] a_re = delay_out[2*W-1:W];
  wire signed [W-1:0] a_im = delay_out[W-1:0];
  wire signed [W-1:0] b_re = data_in[2*W-1:W];
  wire signed [W-1:0] b_im = data_in[W-1:0];

  // butterfly
  // half(a + b) and half(a - b) are formed on the halved operands, with the
  // carry taken from the two dropped bits, so no result bit is discarded.
  wire signed [W-1:0] a_re_half = a_re >>> 1;
  wire signed [W-1:0] a_im_half = a_im >>> 1;
  wire signed [W-1:0] b_re_half = b_re >>> 1;
  wire signed [W-1:0] b_im_half = b_im >>> 1;

  wire [W-1:0] sum_re  = a_re_half + b_re_half + {{(W-1){1'b0}}, a_re[0] | b_re[0]};
  wire [W-1:0] sum_im  = a_im_half + b_im_half + {{(W-1){1'b0}}, a_im[0] | b_im[0]};
  wire [W-1:0] diff_re = a_re_half - b_re_half + {{(W-1){1'b0}}, a_re[0] & ~b_re[0]};
  wire [W-1:0] diff_im = a_im_half - b_im_half + {{(W-1){1'b0}}, a_im[0] & ~b_im[0]};

  assign delay_in = second ? {diff_re, diff_im} : data_in;

  wire signed [W-1:0] d_re = second ? sum_re : a_re;
  wire signed [W-1:0] d_im = second ? sum_im : a_im;

  generate
    if (S < 3) begin : twiddle
      localparam [2*W-3:0] ROUND = 1 << (W - 3);

      // twiddle index
      wire [5:0] spread = {phase[5-S:0], {S{1'b0}}};
      wire [5:0] index  = second ? 6'd0 : spread;
      wire [W-1:0] c_value;
      wire [W:0]   c_plus_s;
      wire [W:0]   s_minus_c;

      crx_fft_twiddle #(.W(W)) u_twiddle (
        .index     (index),
        .c_value   (c_value),
        .c_plus_s  (c_plus_s),
        .s_minus_c (s_minus_c)
      );

      reg signed [W-1:0] x_re;
      reg signed [W-1:0] x_im;
      reg signed [W:0]   x_sum;
      reg signed [W-1:0] c;
      reg signed [W:0]   c_s;
      reg signed [W:0]   s_c;

      always @(posedge clk) begin
        x_re  <= d_re;
        x_im  <= d_im;
        x_sum <= {d_re[W-1], d_re} + {d_im[W-1], d_im};
        c     <= c_value;
        c_s   <= c_plus_s;
        s_c   <= s_minus_c;
      end

      // products
      // Three products suffice: re = c*(dr+di) - di*(c+s) and
      // im = c*(dr+di) + dr*(s-c). Only the low 2W-2 bits of each are kept.
      // Every rounded result fits in W bits, so the sums below are exact
      // modulo 2^(2W-2).
      reg signed [2*W-3:0] sum_term;
      reg signed [2*W-3:0] im_term;
      reg signed [2*W-3:0] re_term;

      always @(posedge clk) begin
        sum_term <= x_sum * c;
        im_term  <= x_im * c_s;
        re_term  <= x_re * s_c;
      end

      // rounding
      /* verilator lint_off UNUSEDSIGNAL */
      wire [2*W-3:0] total_re = sum_term - im_term + ROUND;
      wire [2*W-3:0] total_im = sum_term + re_term + ROUND;
      /* verilator lint_on UNUSEDSIGNAL */

      reg [2*W-1:0] result;

      always @(posedge clk)
        result <= {total_re[2*W-3:W-2], total_im[2*W-3:W-2]};

      assign data_out = result;
    end else if (S < 5) begin : fixed
      localparam [2*W-3:0] ROUND = 1 << (W - 3);

      // constant twiddles
      // Stage 3 uses k = 8m and stage 4 k = 16m. Each k is 1, -j, a pair of
      // products by c(16) or a sum of products by c(8) and c(24), after
      // the components are swapped and negated, so six constant multipliers
      // replace the general ones.
      // c(8), c(16) and c(24) from the 30-bit cosine table
      localparam [31:0] WORD8  = (32'd992008094 + (32'd1 << (31 - W))) >> (32 - W);
      localparam [31:0] WORD16 = (32'd759250125 + (32'd1 << (31 - W))) >> (32 - W);
      localparam [31:0] WORD24 = (32'd410903207 + (32'd1 << (31 - W))) >> (32 - W);
      localparam signed [W:0] C8  = WORD8[W:0];
      localparam signed [W:0] C16 = WORD16[W:0];
      localparam signed [W:0] C24 = WORD24[W:0];

      wire [2:0] spread = {phase[5-S:0], {(S-3){1'b0}}};
      wire [2:0] turn   = second ? 3'd0 : spread;

      wire signed [W:0] re_wide     = {d_re[W-1], d_re};
      wire signed [W:0] im_wide     = {d_im[W-1], d_im};
      wire signed [W:0] im_plus_re  = re_wide + im_wide;
      wire signed [W:0] im_minus_re = im_wide - re_wide;
      wire signed [W:0] re_negated  = -re_wide;
      wire signed [W:0] im_negated  = -im_wide;

      reg              mixed;
      reg              plain;
      reg signed [W:0] re_op;
      reg signed [W:0] re_op24;
      reg signed [W:0] im_op;
      reg signed [W:0] im_op24;

      always @(posedge clk) begin
        mixed   <= turn[0];
        plain   <= turn[1:0] == 2'd0;
        re_op24 <= im_wide;
        im_op24 <= re_negated;
        case (turn)
          3'd0: begin
            re_op <= re_wide;
            im_op <= im_wide;
          end
          3'd1: begin
            re_op <= re_wide;
            im_op <= im_wide;
          end
          3'd2: begin
            re_op <= im_plus_re;
            im_op <= im_minus_re;
          end
          3'd3: begin
            re_op   <= im_wide;
            re_op24 <= re_wide;
            im_op   <= re_negated;
            im_op24 <= im_wide;
          end
          3'd4: begin
            re_op <= im_wide;
            im_op <= re_negated;
          end
          3'd5: begin
            re_op   <= im_wide;
            re_op24 <= re_negated;
            im_op   <= re_negated;
            im_op24 <= im_negated;
          end
          3'd6: begin
            re_op <= im_minus_re;
            im_op <= -im_plus_re;
          end
          default: begin
            re_op <= re_negated;
            im_op <= im_negated;
          end
        endcase
      end

      // products
      // Values that need no multiplier are placed at the product scale, so
      // the rounding below returns them unchanged.
      wire signed [2*W-3:0] re_op_wide = {{(W-3){re_op[W]}}, re_op};
      wire signed [2*W-3:0] im_op_wide = {{(W-3){im_op[W]}}, im_op};

      reg signed [2*W-3:0] p_re;
      reg signed [2*W-3:0] p_im;

      always @(posedge clk) begin
        if (mixed) begin
          p_re <= re_op * C8 + re_op24 * C24;
          p_im <= im_op * C8 + im_op24 * C24;
        end else if (plain) begin
          p_re <= re_op_wide << (W - 2);
          p_im <= im_op_wide << (W - 2);
        end else begin
          p_re <= re_op * C16;
          p_im <= im_op * C16;
        end
      end

      // rounding
      /* verilator lint_off UNUSEDSIGNAL */
      wire [2*W-3:0] total_re = p_re + ROUND;
      wire [2*W-3:0] total_im = p_im + ROUND;
      /* verilator lint_on UNUSEDSIGNAL */

      reg [2*W-1:0] result;

      always @(posedge clk)
        result <= {total_re[2*W-3:W-2], total_im[2*W-3:W-2]};

      assign data_out = result;
    end else if (S == 5) begin : quarter
      // twiddle k = 32 is exactly -j
      reg [2*W-1:0] result;

      always @(posedge clk) begin
        if (phase[0] & ~second)
          result <= {a_im, -a_re};
        else
          result <= {d_re, d_im};
      end

      assign data_out = result;
    end else begin : plain
      reg [2*W-1:0] result;

      always @(posedge clk)
        result <= {d_re, d_im};

      assign data_out = result;
    end
  endgenerate

endmodule
