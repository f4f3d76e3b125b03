// Key-store words in use, bound into both key-store macros
module keystore_words
  import hhd_pkg::*;
(
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  // The address is {half, level[2:0], slot}, so with fewer than eight levels
  // the upper level codes name words that are never read or written. At four
  // levels that is every word with address bit 6 set.
  longint reads = 0;
  longint writes = 0;
  longint stray = 0;

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        writes++;
      end else begin
        reads++;
      end
      if ($isunknown(addr_in) || int'(addr_in[6:4]) >= SKETCH_LEVELS) begin
        if (stray < 5) begin
          $display("KEYSTORE WORDS FAIL: %m %s word 0x%02h at %0t", we_in ? "writes" : "reads", addr_in, $time);
        end
        stray++;
      end
    end
  end

  final begin
    if (SKETCH_LEVELS >= 8) begin
      $display("KEYSTORE WORDS FAIL: %m has no unused words at %0d levels, nothing to judge", SKETCH_LEVELS);
      $error("keystore_words: no unused words");
    end else if (stray != 0) begin
      $display("KEYSTORE WORDS FAIL: %m gave %0d accesses to unused words", stray);
      $error("keystore_words: unused word accessed");
    end else begin
      $display("KEYSTORE WORDS %m: %0d reads, %0d writes, every level field below %0d", reads, writes, SKETCH_LEVELS);
    end
  end

endmodule

bind fakeram_256x64 keystore_words u_words (
  .clk(clk),
  .ce_in(ce_in),
  .we_in(we_in),
  .addr_in(addr_in)
);
