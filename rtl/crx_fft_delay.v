module crx_fft_delay #(
  parameter WIDTH = 24,
  parameter DEPTH = 16
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] data_in,
  output wire [WIDTH-1:0] data_out
);

  reg [WIDTH*DEPTH-1:0] line;

  generate
    if (DEPTH == 1) begin : single
      always @(posedge clk)
        line <= data_in;
    end else begin : shift
      always @(posedge clk)
        line <= {line[WIDTH*(DEPTH-1)-1:0], data_in};
    end
  endgenerate

  assign data_out = line[WIDTH*DEPTH-1 -: WIDTH];

endmodule
