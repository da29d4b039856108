// Write strobe set by a task that is called right after the edge.
`timescale 1ns/1ps
module drive_in_task;

  logic clk = 1'b0;
  logic we = 1'b0;
  logic [7:0] wdata = '0;
  logic [7:0] memory [4];
  int         writes = 0;

  always #5 clk = ~clk;

  always_ff @(posedge clk) if (we) memory[0] <= wdata;
  always @(posedge clk) if (we) writes++;

  task automatic wait_ticks(input int ticks);
    repeat (ticks) @(posedge clk);
  endtask

  task automatic write(input logic [7:0] value);
    wdata = value;
    we <= 1'b1;                                    // on the edge
    #1;
    @(posedge clk) #1 we = 1'b0;
  endtask

  initial begin
    #12;
    wait_ticks(3);
    write(8'h5a);
    $display("result: writes %0d", writes);
    $finish;
  end

endmodule
