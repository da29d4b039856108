// RAM wrappers with free read data, so a proof can tie two designs' reads together.
module back_ram #(
  parameter WIDTH = 36,
  parameter DEPTH = 512
) (
  input                      clk,
  input                      we,
  input  [$clog2(DEPTH)-1:0] waddr,
  input  [WIDTH-1:0]         wdata,
  input                      clear,
  input  [$clog2(DEPTH)-1:0] raddr,
  output [WIDTH-1:0]         rdata
);
  assign rdata = $anyseq;
endmodule

module ram_lut #(
  parameter WIDTH = 36,
  parameter DEPTH = 16
) (
  input                      wclk,
  input                      we,
  input  [$clog2(DEPTH)-1:0] waddr,
  input  [WIDTH-1:0]         wdata,
  input  [$clog2(DEPTH)-1:0] raddr,
  output [WIDTH-1:0]         rdata
);
  assign rdata = $anyseq;
endmodule
