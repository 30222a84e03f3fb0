module crx_fft #(
  parameter W = 12
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         in_valid,
  input  wire         in_first,
  input  wire [W-1:0] in_i,
  input  wire [W-1:0] in_q,
  input  wire [3:0]   in_cp,
  input  wire [3:0]   in_symbol,
  input  wire [15:0]  in_tag,
  output reg          out_valid,
  output reg  [3:0]   out_sc,
  output reg  [W-1:0] out_i,
  output reg  [W-1:0] out_q,
  output wire [3:0]   out_symbol,
  output wire [15:0]  out_tag,
  output reg          out_last,
  output wire         busy
);

  // cycle on which position 0 of a block reaches each stage input
  // Stages 0 to 4 take three cycles behind their delay line, 5 and 6 one.
  localparam [8:0] ENTRY1 = 9'd67;
  localparam [8:0] ENTRY2 = 9'd102;
  localparam [8:0] ENTRY3 = 9'd121;
  localparam [8:0] ENTRY4 = 9'd132;
  localparam [8:0] ENTRY5 = 9'd139;
  localparam [8:0] ENTRY6 = 9'd142;
  localparam [8:0] RESULT = 9'd144;

  // cyclic prefix skip
  reg         seek;
  reg  [3:0]  cp_left;
  reg  [3:0]  symbol;
  reg  [15:0] tag;

  wire       head   = in_first | seek;
  wire [3:0] cp_now = in_first ? in_cp : cp_left;
  wire       start  = in_valid & head & (cp_now == 4'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seek    <= 1'b0;
      cp_left <= 4'd0;
      symbol  <= 4'd0;
      tag     <= 16'd0;
    end else if (in_valid) begin
      seek    <= head & (cp_now != 4'd0);
      cp_left <= cp_now - 4'd1;
      if (in_first) begin
        symbol <= in_symbol;
        tag    <= in_tag;
      end
    end
  end

  assign out_symbol = symbol;
  assign out_tag    = tag;

  // block timer
  // The 128 inputs arrive on consecutive cycles and the stages never stall,
  // so every stage takes its phase from this one count.
  reg       active;
  reg [8:0] count;

  wire done = (count == RESULT + 9'd127);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count  <= 9'd0;
    end else begin
      if (in_valid & in_first)
        active <= 1'b1;
      else if (done)
        active <= 1'b0;
      if (start)
        count <= 9'd0;
      else if (active)
        count <= count + 9'd1;
    end
  end

  assign busy = in_valid | active | out_valid;

  // input register
  reg [2*W-1:0] sample;

  always @(posedge clk)
    sample <= {in_i, in_q};

  // stages
  wire [2*W-1:0] stage_out0;
  wire [2*W-1:0] stage_out1;
  wire [2*W-1:0] stage_out2;
  wire [2*W-1:0] stage_out3;
  wire [2*W-1:0] stage_out4;
  wire [2*W-1:0] stage_out5;
  wire [2*W-1:0] stage_out6;
  wire [2*W-1:0] delay_in0;
  wire [2*W-1:0] delay_in1;
  wire [2*W-1:0] delay_in2;
  wire [2*W-1:0] delay_in3;
  wire [2*W-1:0] delay_in4;
  wire [2*W-1:0] delay_in5;
  wire [2*W-1:0] delay_in6;
  wire [2*W-1:0] delay_out0;
  wire [2*W-1:0] delay_out1;
  wire [2*W-1:0] delay_out2;
  wire [2*W-1:0] delay_out3;
  wire [2*W-1:0] delay_out4;
  wire [2*W-1:0] delay_out5;
  wire [2*W-1:0] delay_out6;

  crx_fft_stage #(.W(W), .S(0)) u_stage0 (
    .clk       (clk),
    .phase     (count[6:0]),
    .data_in   (sample),
    .delay_out (delay_out0),
    .delay_in  (delay_in0),
    .data_out  (stage_out0)
  );

  crx_fft_stage #(.W(W), .S(1)) u_stage1 (
    .clk       (clk),
    .phase     (count[5:0] - ENTRY1[5:0]),
    .data_in   (stage_out0),
    .delay_out (delay_out1),
    .delay_in  (delay_in1),
    .data_out  (stage_out1)
  );

  crx_fft_stage #(.W(W), .S(2)) u_stage2 (
    .clk       (clk),
    .phase     (count[4:0] - ENTRY2[4:0]),
    .data_in   (stage_out1),
    .delay_out (delay_out2),
    .delay_in  (delay_in2),
    .data_out  (stage_out2)
  );

  crx_fft_stage #(.W(W), .S(3)) u_stage3 (
    .clk       (clk),
    .phase     (count[3:0] - ENTRY3[3:0]),
    .data_in   (stage_out2),
    .delay_out (delay_out3),
    .delay_in  (delay_in3),
    .data_out  (stage_out3)
  );

  crx_fft_stage #(.W(W), .S(4)) u_stage4 (
    .clk       (clk),
    .phase     (count[2:0] - ENTRY4[2:0]),
    .data_in   (stage_out3),
    .delay_out (delay_out4),
    .delay_in  (delay_in4),
    .data_out  (stage_out4)
  );

  crx_fft_stage #(.W(W), .S(5)) u_stage5 (
    .clk       (clk),
    .phase     (count[1:0] - ENTRY5[1:0]),
    .data_in   (stage_out4),
    .delay_out (delay_out5),
    .delay_in  (delay_in5),
    .data_out  (stage_out5)
  );

  crx_fft_stage #(.W(W), .S(6)) u_stage6 (
    .clk       (clk),
    .phase     (count[0:0] - ENTRY6[0:0]),
    .data_in   (stage_out5),
    .delay_out (delay_out6),
    .delay_in  (delay_in6),
    .data_out  (stage_out6)
  );

  // delay lines of 64 and 32 words
  // A word is written one cycle after the stage forms it and read back two
  // cycles before the stage needs it, so the read address runs three words
  // ahead of the write address and the two ports never meet.
  reg [2*W-1:0] write_data64;
  reg [2*W-1:0] write_data32;
  reg [2*W-1:0] read_data64;
  reg [2*W-1:0] read_data32;

  wire [5:0]  read_address64 = count[5:0] + 6'd3;
  wire [4:0]  read_address32 = count[4:0] + 5'd3;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] macro_data64;
  wire [31:0] macro_data32;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    write_data64 <= delay_in0;
    write_data32 <= delay_in1;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  crx_sram_256x32 u_delay64 (
    .clk0   (clk),
    .en0    (active),
    .we0    (1'b1),
    .addr0  ({2'd0, count[5:0]}),
    .wdata0 ({{(32-2*W){1'b0}}, write_data64}),
    .rdata0 (),
    .clk1   (clk),
    .en1    (active),
    .addr1  ({2'd0, read_address64}),
    .rdata1 (macro_data64)
  );

  crx_sram_256x32 u_delay32 (
    .clk0   (clk),
    .en0    (active),
    .we0    (1'b1),
    .addr0  ({3'd0, count[4:0]}),
    .wdata0 ({{(32-2*W){1'b0}}, write_data32}),
    .rdata0 (),
    .clk1   (clk),
    .en1    (active),
    .addr1  ({3'd0, read_address32}),
    .rdata1 (macro_data32)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always @(posedge clk) begin
    read_data64 <= macro_data64[2*W-1:0];
    read_data32 <= macro_data32[2*W-1:0];
  end

  assign delay_out0 = read_data64;
  assign delay_out1 = read_data32;

  crx_fft_delay #(.WIDTH(2*W), .DEPTH(16)) u_delay16 (
    .clk      (clk),
    .data_in  (delay_in2),
    .data_out (delay_out2)
  );

  crx_fft_delay #(.WIDTH(2*W), .DEPTH(8)) u_delay8 (
    .clk      (clk),
    .data_in  (delay_in3),
    .data_out (delay_out3)
  );

  crx_fft_delay #(.WIDTH(2*W), .DEPTH(4)) u_delay4 (
    .clk      (clk),
    .data_in  (delay_in4),
    .data_out (delay_out4)
  );

  crx_fft_delay #(.WIDTH(2*W), .DEPTH(2)) u_delay2 (
    .clk      (clk),
    .data_in  (delay_in5),
    .data_out (delay_out5)
  );

  crx_fft_delay #(.WIDTH(2*W), .DEPTH(1)) u_delay1 (
    .clk      (clk),
    .data_in  (delay_in6),
    .data_out (delay_out6)
  );

  // kept bins
  reg       keep;
  reg [3:0] subcarrier;

  always @(*) begin
    keep       = 1'b1;
    subcarrier = 4'd0;
    case (count)
      RESULT:          subcarrier = 4'd6;
      RESULT + 9'd16:  subcarrier = 4'd10;
      RESULT + 9'd31:  subcarrier = 4'd2;
      RESULT + 9'd32:  subcarrier = 4'd8;
      RESULT + 9'd47:  subcarrier = 4'd0;
      RESULT + 9'd63:  subcarrier = 4'd4;
      RESULT + 9'd64:  subcarrier = 4'd7;
      RESULT + 9'd80:  subcarrier = 4'd11;
      RESULT + 9'd95:  subcarrier = 4'd3;
      RESULT + 9'd96:  subcarrier = 4'd9;
      RESULT + 9'd111: subcarrier = 4'd1;
      RESULT + 9'd127: subcarrier = 4'd5;
      default:         keep = 1'b0;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
      out_sc    <= 4'd0;
      out_i     <= {W{1'b0}};
      out_q     <= {W{1'b0}};
    end else begin
      out_valid <= active & keep;
      out_last  <= active & done;
      if (active & keep) begin
        out_sc <= subcarrier;
        out_i  <= stage_out6[2*W-1:W];
        out_q  <= stage_out6[W-1:0];
      end
    end
  end

endmodule
