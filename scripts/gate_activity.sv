// Memory clock edges against their enables, at every memory clock gate and at
// every macro clock pin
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

// A gate may be enabled by another signal than the pin that the macro itself
// reads, so each macro clock pin is also judged against its own enable pin,
// sampled on the edge as the macro samples it. The testbench holds scan_en
// low, so every edge at a macro pin must have that pin's enable high.
module macro_activity (
  input logic clock,
  input logic enable
);

  longint edges = 0;
  longint stray = 0;

  always @(posedge clock) begin
    edges++;
    if (enable === 1'b0) begin
      stray++;
    end
  end

  final begin
    if (stray != 0) begin
      $display("MACRO ACTIVITY FAIL: %m gave %0d of %0d edges with the macro's enable low", stray, edges);
      $error("macro_activity: edges the macro ignores");
    end else begin
      $display("MACRO ACTIVITY %m: %0d edges, every one with the macro's enable high", edges);
    end
  end

endmodule

bind hhd_memory_clock_gate gate_activity u_activity (
  .enable(enable),
  .test_enable(test_enable),
  .gated_clk(gated_clk)
);

// Counter macro pins
bind fakeregfile_64x64 macro_activity u_read_activity (
  .clock(rclk),
  .enable(ren_in)
);

bind fakeregfile_64x64 macro_activity u_write_activity (
  .clock(wclk),
  .enable(wen_in)
);

// Key-store macro pin
bind fakeram_256x64 macro_activity u_activity (
  .clock(clk),
  .enable(ce_in)
);
