// Testbench variable set on the edge at which a clocked testbench process reads it.
`timescale 1ns/1ps
module drive_testbench_variable;

  logic clk = 1'b0;
  logic expected = 1'b0;
  int   count = 0, seen = -1;

  always #5 clk = ~clk;
  always @(posedge clk) count <= count + 1;
  always @(posedge clk) if (expected && seen < 0) seen = count;

  initial begin
    repeat (3) @(posedge clk);
    expected <= 1'b1;                              // on the edge
    repeat (3) @(posedge clk);
    $display("result: expected seen at count %0d", seen);
    $finish;
  end

endmodule
