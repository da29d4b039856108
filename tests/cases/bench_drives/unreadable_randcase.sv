// A randcase, which the check does not read.
`timescale 1ns/1ps
module unreadable_randcase;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  initial begin
    @(posedge clk);
    randcase
      1: rst <= 1'b0;
      3: rst <= 1'b1;
    endcase
    $finish;
  end

endmodule
