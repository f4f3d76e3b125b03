// Memory clock edges against their enables, bound into every memory clock gate
module gate_activity (
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  longint edges = 0;
  longint stray = 0;

  // The enable flop updates after the edge, so here it still holds the value
  // that the gate's latch captured. Before the reset sets it the enable is
  // unknown, and those edges are not judged.
  always @(posedge gated_clk) begin
    edges++;
    if (test_enable === 1'b0 && enable === 1'b0) begin
      stray++;
    end
  end

  final begin
    if (stray != 0) begin
      $display("GATE ACTIVITY FAIL: %m gave %0d of %0d edges with its enable low", stray, edges);
      $error("gate_activity: stray edges");
    end else begin
      $display("GATE ACTIVITY %m: %0d edges, every one enabled", edges);
    end
  end

endmodule

bind hhd_memory_clock_gate gate_activity u_activity (
  .enable(enable),
  .test_enable(test_enable),
  .gated_clk(gated_clk)
);
