// Enable toggled at the top of a loop whose last statement waits for the edge.
`timescale 1ns/1ps
module drive_in_loop;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic [7:0] taken = '0;

  always #5 clk = ~clk;

  always_ff @(posedge clk) if (enable) taken <= taken + 1'b1;

  initial begin
    #12;
    for (int i = 0; i < 8; i++) begin
      if (i > 0) enable <= i[0];                   // on the edge
      #1;
      $display("pass %0d", i);
      @(posedge clk);
    end
    $display("result: taken %0d", taken);
    $finish;
  end

endmodule
