// Reads of a dual-clock RAM at a chosen distance from their writes.
`timescale 1ns/1ps
module tb_ram_crossing;
  logic       wclk = 0, rclk = 0;
  logic       we = 0, rclear = 1;
  logic [3:0] waddr = '0, raddr = '0;
  logic [7:0] wdata = '0, rdata;
  int         gap = 3;                      // read clocks from the write to the read
  int         errors = 0;

  always #6.25 wclk = ~wclk;
  always #4.1667 rclk = ~rclk;

  ram_dual_clock #(.WIDTH(8), .DEPTH(16)) memory (.*);

  // Inputs change 1 ns after the edge, and the word is checked 1 ns after the
  // edge that loads it. Verilator applies a non-blocking assignment made right
  // after @(posedge) before the RAM samples that edge, so a drive or a check
  // on the edge itself moves by one clock. No edge of the other clock falls
  // within 1 ns of an edge here.
  initial begin
    void'($value$plusargs("gap=%d", gap));
    for (int a = 0; a < 16; a++) begin
      @(posedge wclk);
      #1;
      we    = 1'b1;
      waddr = 4'(a);
      wdata = 8'(a * 17 + 3);
      @(posedge wclk);
      #1 we = 1'b0;
      repeat (gap - 1) @(posedge rclk);
      #1;
      rclear = 1'b0;
      raddr  = 4'(a);
      @(posedge rclk);
      #1 rclear = 1'b1;
      if (rdata !== 8'(a * 17 + 3)) errors++;
    end
    if (errors == 0) $display("PASS: tb_ram_crossing, 16 reads %0d read clocks after their writes", gap);
    else $display("FAIL: tb_ram_crossing, %0d wrong words", errors);
    $finish;
  end
endmodule
