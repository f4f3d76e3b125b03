// Span of sustained digest traffic in a bench run, for the power window
module traffic_window (
  input logic clk,
  input logic reset,
  input logic enable,
  input logic digest_valid
);
  timeunit 1ns;
  timeprecision 1ps;

  realtime first_ns = 0.0;
  realtime last_ns = 0.0;
  longint edges = 0;
  longint first_edge = 0;
  longint last_edge = 0;
  longint offered = 0;
  longint taken = 0;

  // Reset and enable are read before the edge updates them, as the input register reads them.
  always @(posedge clk) begin
    edges++;
    if (digest_valid === 1'b1) begin
      if (offered == 0) begin
        first_ns = $realtime;
        first_edge = edges;
      end
      last_ns = $realtime;
      last_edge = edges;
      offered++;
      if (reset === 1'b0 && enable === 1'b1) taken++;
    end
  end

  final begin
    longint cycles;
    cycles = last_edge - first_edge + 1;
    if (offered == 0) begin
      $display("TRAFFIC WINDOW FAIL: no digest offered in %0d clock edges", edges);
      $error("traffic_window: no digest");
    end else if (taken != offered) begin
      $display("TRAFFIC WINDOW FAIL: %0d of %0d digests from %0.3f to %0.3f ns were ignored",
               offered - taken, offered, first_ns, last_ns);
      $error("traffic_window: ignored digests");
    end else if (offered != cycles) begin
      $display("TRAFFIC WINDOW FAIL: %0d digests in %0d cycles from %0.3f to %0.3f ns, not one a cycle",
               offered, cycles, first_ns, last_ns);
      $error("traffic_window: idle cycles in the traffic");
    end else begin
      $display("TRAFFIC WINDOW from_ns %0.3f", first_ns);
      $display("TRAFFIC WINDOW to_ns %0.3f", last_ns);
      $display("TRAFFIC WINDOW digests %0d", taken);
      $display("TRAFFIC WINDOW cycles %0d", cycles);
    end
  end
endmodule

bind lucuma_hhd traffic_window u_traffic_window (
  .clk(clk),
  .reset(reset),
  .enable(enable),
  .digest_valid(digest_valid)
);
