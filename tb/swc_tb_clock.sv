// Free-running clock with an exact mean period
module swc_tb_clock
  import swc_tb_pkg::*;
#(
  parameter int INDEX = 0
) (
  output logic clk
);

  // Place every edge at an absolute time so rounding never accumulates
  initial begin
    realtime origin;
    realtime period;
    longint edges;

    clk = 1'b0;
    wait (clocks_configured);
    #(clock_phase[INDEX]);
    origin = $realtime;
    period = clock_period[INDEX];
    edges = 0;
    forever begin
      if (clock_period[INDEX] != period) begin
        origin = $realtime;
        period = clock_period[INDEX];
        edges = 0;
      end
      edges++;
      #(origin + edges * period / 2.0 - $realtime);
      if (clock_hold[INDEX]) begin
        clk = 1'b0;
      end
      else begin
        clk = ~clk;
      end
    end
  end

endmodule
