// Page RAM model in flip-flops for the transmit side proof, with both ports on one clock.
module ram_dual_clock #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic                     wclk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic                     rclk,
  input  logic                     rclear,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

  // One packed vector, so that the proof can compare the words of two RAMs. The
  // words start cleared, as block RAM does after configuration.
  logic [DEPTH*WIDTH-1:0] words = '0;

  always_ff @(posedge wclk)
    if (we) words[WIDTH * waddr +: WIDTH] <= wdata;

  always_ff @(posedge rclk)
    rdata <= rclear ? '0 : words[WIDTH * raddr +: WIDTH];

endmodule
