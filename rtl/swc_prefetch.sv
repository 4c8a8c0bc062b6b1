// Prefetch buffer
module swc_prefetch #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [63:0] push_data,

  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        pop
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [63:0]          storage [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;

  // Advance a pointer, wrapping at DEPTH
  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    if (pointer == POINTER_W'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  assign head_valid = (count != '0);
  assign head_data = storage[read_pointer];

  // Room is reserved before each read, so the buffer never overflows
  assert property (@(posedge clk) disable iff (!rst_n)
    !(push && !pop && (count == COUNT_W'(DEPTH))));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && !head_valid));

endmodule
