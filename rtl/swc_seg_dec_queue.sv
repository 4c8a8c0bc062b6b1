// Decrement queue of one partition
module swc_seg_dec_queue
  import swc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [SEG_W-1:0] push_id,
  input  logic             pop,
  output logic             ready,
  output logic [SEG_W-1:0] head_id
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][SEG_W-1:0] entry;
  logic [1:0]                  write_pointer;
  logic [1:0]                  read_pointer;
  logic [2:0]                  level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      level <= level + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_id;
    end
  end

  assign ready = (level != '0);
  assign head_id = entry[read_pointer];

  // Check the partition's credits
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && level == 3'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && !ready));

endmodule
