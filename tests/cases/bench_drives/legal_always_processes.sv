// Always processes with timing controls inside, which Verilator orders as Icarus does.
`timescale 1ns/1ps
module legal_always_processes;

  logic clk = 1'b0;
  logic inner = 1'b0, leading = 1'b0, delayed = 1'b0, called = 1'b0, forked = 1'b0;
  logic [4:0] sampled, early;
  int   count = 0;

  always #5 clk = ~clk;
  always @(posedge clk) count <= count + 1;

  // DESIGN STAND-IN
  always_ff @(posedge clk) sampled <= {inner, leading, delayed, called, forked};

  // DRIVERS
  always @(posedge clk) if (count == 2) begin
    @(posedge clk);
    inner <= 1'b1;
  end

  always begin
    @(posedge clk);
    if (count == 3) leading <= 1'b1;
  end

  always @(posedge clk) begin
    #1;
    @(posedge clk);
    if (count == 3) delayed <= 1'b1;
  end

  task automatic drive_called();
    @(posedge clk);
    called <= 1'b1;
  endtask

  always @(posedge clk) if (count == 2) drive_called();

  always @(posedge clk) if (count == 2)
    fork
      begin
        @(posedge clk);
        forked <= 1'b1;
      end
    join_none

  // RESULT
  always @(negedge clk) begin
    if (count == 4) early = sampled;
    if (count == 5) $display("result: sampled %b then %b", early, sampled);
  end

  initial #100 $finish;

endmodule
