// Page handed over from a forked process started right after the edge.
`timescale 1ns/1ps
module drive_in_fork;

  logic clk = 1'b0;
  logic [1:0] page = '0;
  logic [1:0] seen;

  always #5 clk = ~clk;

  always_ff @(posedge clk) seen <= page;

  initial begin
    #12;
    repeat (3) begin
      @(posedge clk);
      fork
        #3 $display("page %0d", page);
        page <= page + 1'b1;                       // on the edge
      join
    end
    $display("result: seen %0d", seen);
    $finish;
  end

endmodule
