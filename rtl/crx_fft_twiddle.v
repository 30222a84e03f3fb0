module crx_fft_twiddle #(
  parameter W = 12
) (
  input  wire [5:0]   index,
  output wire [W-1:0] c_value,
  output wire [W:0]   c_plus_s,
  output wire [W:0]   s_minus_c
);

  // cos(2*pi*j/128) * 2^30, j = 0 to 32
  function [31:0] cosine;
    input integer j;
    begin
      case (j)
        0:       cosine = 32'd1073741824;
        1:       cosine = 32'd1072448455;
        2:       cosine = 32'd1068571464;
        3:       cosine = 32'd1062120190;
        4:       cosine = 32'd1053110176;
        5:       cosine = 32'd1041563127;
        6:       cosine = 32'd1027506862;
        7:       cosine = 32'd1010975242;
        8:       cosine = 32'd992008094;
        9:       cosine = 32'd970651112;
        10:      cosine = 32'd946955747;
        11:      cosine = 32'd920979082;
        12:      cosine = 32'd892783698;
        13:      cosine = 32'd862437520;
        14:      cosine = 32'd830013654;
        15:      cosine = 32'd795590213;
        16:      cosine = 32'd759250125;
        17:      cosine = 32'd721080937;
        18:      cosine = 32'd681174602;
        19:      cosine = 32'd639627258;
        20:      cosine = 32'd596538995;
        21:      cosine = 32'd552013618;
        22:      cosine = 32'd506158392;
        23:      cosine = 32'd459083786;
        24:      cosine = 32'd410903207;
        25:      cosine = 32'd361732726;
        26:      cosine = 32'd311690799;
        27:      cosine = 32'd260897982;
        28:      cosine = 32'd209476638;
        29:      cosine = 32'd157550647;
        30:      cosine = 32'd105245103;
        31:      cosine = 32'd52686014;
        default: cosine = 32'd0;
      endcase
    end
  endfunction

  // round to W-2 fraction bits
  // The 30-bit table is never within 2^-31 of a rounding tie at W = 11 to 14,
  // so rounding it once more gives the same value as rounding the exact cosine.
  /* verilator lint_off UNUSEDSIGNAL */
  function [W-1:0] level;
    input integer j;
    reg [31:0] scaled;
    begin
      scaled = (cosine(j) + (32'd1 << (31 - W))) >> (32 - W);
      level  = scaled[W-1:0];
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // c(k), c(k) + s(k) and s(k) - c(k), with s(k) = -sin from quarter-wave symmetry
  function [3*W+1:0] entry;
    input integer k;
    reg [W-1:0] c;
    reg [W-1:0] s;
    begin
      if (k <= 32) begin
        c = level(k);
        s = -level(32 - k);
      end else begin
        c = -level(64 - k);
        s = -level(k - 32);
      end
      entry = {c, {c[W-1], c} + {s[W-1], s}, {s[W-1], s} - {c[W-1], c}};
    end
  endfunction

  wire [3*W+1:0] table_value [0:63];

  genvar k;
  generate
    for (k = 0; k < 64; k = k + 1) begin : rom
      assign table_value[k] = entry(k);
    end
  endgenerate

  assign c_value   = table_value[index][3*W+1:2*W+2];
  assign c_plus_s  = table_value[index][2*W+1:W+1];
  assign s_minus_c = table_value[index][W:0];

endmodule
