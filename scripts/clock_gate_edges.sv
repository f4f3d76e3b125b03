// Register clock gates: each gated edge must come on a rising edge of the clock
module clock_gate_edges (
  input logic clk,
  input logic gated_clk
);

  // A gate whose clock pin takes the inverted clock passes its edges on the
  // falling edge. The registers behind it hold their data for many cycles, so
  // the testbench sees no difference, but the clock input is then low here.
  longint edges = 0;
  longint stray = 0;

  always @(posedge gated_clk) begin
    edges++;
    if (clk !== 1'b1) begin
      stray++;
    end
  end

  final begin
    if (stray != 0) begin
      $display("CLOCK GATE EDGES FAIL: %m gave %0d of %0d edges with its clock low", stray, edges);
      $error("clock_gate_edges: edge off the rising clock");
    end else begin
      $display("CLOCK GATE EDGES %m: %0d edges, every one on a rising clock", edges);
    end
  end

endmodule

bind hhd_clock_gate clock_gate_edges u_edges (
  .clk(clk),
  .gated_clk(gated_clk)
);
