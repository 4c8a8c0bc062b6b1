// Round-robin arbiter
module swc_top_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [WIDTH-1:0]         request,
  input  logic                     advance,
  output logic                     found,
  output logic [WIDTH-1:0]         grant,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int INDEX_W = $clog2(WIDTH);

  logic [INDEX_W-1:0] last;
  logic [INDEX_W-1:0] candidate;

  // Search from the requestor after the last one served
  always_comb begin
    found = 1'b0;
    grant = '0;
    index = '0;
    for (int k = 1; k <= WIDTH; k++) begin
      candidate = INDEX_W'((int'(last) + k) % WIDTH);
      if (!found && request[candidate]) begin
        found = 1'b1;
        grant[candidate] = 1'b1;
        index = candidate;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= INDEX_W'(WIDTH - 1);
    end else if (advance && found) begin
      last <= index;
    end
  end

endmodule
