// Reset released by a non-blocking assignment on the edge that samples it.
`timescale 1ns/1ps
module drive_on_edge;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [3:0] count;

  always #5 clk = ~clk;

  always_ff @(posedge clk)
    if (rst) count <= '0;
    else count <= count + 1'b1;

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;                                   // on the edge
    repeat (4) @(posedge clk);
    $display("result: count %0d after 4 edges", count);
    $finish;
  end

endmodule
