module crx_combiner_fifo #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire             head_valid,
  output wire [WIDTH-1:0] head_data
);

  reg [WIDTH-1:0] entry0;
  reg [WIDTH-1:0] entry1;
  reg [WIDTH-1:0] entry2;
  reg [WIDTH-1:0] entry3;
  reg [1:0]       write_ptr;
  reg [1:0]       read_ptr;
  reg [2:0]       count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry0 <= {WIDTH{1'b0}};
      entry1 <= {WIDTH{1'b0}};
      entry2 <= {WIDTH{1'b0}};
      entry3 <= {WIDTH{1'b0}};
    end else if (push) begin
      case (write_ptr)
        2'd0:    entry0 <= push_data;
        2'd1:    entry1 <= push_data;
        2'd2:    entry2 <= push_data;
        default: entry3 <= push_data;
      endcase
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      count     <= 3'd0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 2'd1;
      if (pop)
        read_ptr <= read_ptr + 2'd1;
      if (push && !pop)
        count <= count + 3'd1;
      else if (pop && !push)
        count <= count - 3'd1;
    end
  end

  assign head_valid = (count != 3'd0);
  assign head_data  = (read_ptr == 2'd0) ? entry0 :
                      (read_ptr == 2'd1) ? entry1 :
                      (read_ptr == 2'd2) ? entry2 :
                      entry3;

endmodule
