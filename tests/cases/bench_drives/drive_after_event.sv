// Start pulse driven by a process woken by a named event that fires on the edge.
`timescale 1ns/1ps
module drive_after_event;

  logic clk = 1'b0;
  logic start = 1'b0;
  logic started = 1'b0;
  int   edges = 0;
  event edge_seen;

  always #5 clk = ~clk;

  always_ff @(posedge clk) started <= start;
  always @(posedge clk) edges++;
  always @(posedge started) $display("result: started on edge %0d", edges);

  initial begin
    repeat (2) @(posedge clk);
    -> edge_seen;
  end

  initial begin
    @(edge_seen);
    start <= 1'b1;                                 // on the edge
    #20 $finish;
  end

endmodule
