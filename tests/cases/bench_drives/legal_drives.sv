// Drives that both simulators apply after the edge, each next to a clocked process.
`timescale 1ns/1ps
module legal_drives;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic enable = 1'b0, strobe = 1'b0, load = 1'b0, select = 1'b0, we = 1'b0;
  logic [7:0] value = '0, count = '0, shadow = '0;
  int   edges = 0;

  always #5 clk = ~clk;

  // DESIGN STAND-IN
  always_ff @(posedge clk)
    if (rst) count <= '0;
    else if (enable) count <= count + 1'b1;

  always_ff @(posedge clk) if (we) shadow <= value;

  // CLOCKED DRIVER
  always @(posedge clk) begin
    strobe <= ~strobe;
    if (load) value <= value + 8'd3;
  end

  // ONE NANOSECOND AFTER THE EDGE
  initial begin
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    @(posedge clk) #1;
    enable <= 1'b1;
    @(posedge clk);
    #1;
    load <= 1'b1;
    @(posedge clk);
    select <= #1 1'b1;
  end

  // FALLING EDGE
  task automatic write(input logic [7:0] data);
    @(negedge clk);
    we <= 1'b1;
    value <= data;
    @(negedge clk) we <= 1'b0;
  endtask

  initial begin
    #40;
    for (int i = 0; i < 3; i++) begin
      @(posedge clk);
      edges = edges + 1;
      write(8'(i));
    end
    fork
      begin
        @(posedge clk);
        #1 enable = 1'b0;
      end
      @(negedge clk) load <= 1'b0;
    join
    enable <= 1'b1;
    #100;
    $display("result: count %0d shadow %0d value %0d edges %0d", count, shadow, value, edges);
    $finish;
  end

endmodule
