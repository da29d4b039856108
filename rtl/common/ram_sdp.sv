// Simple dual-port block RAM, one write port and one registered read port.
module ram_sdp #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter     INIT_FILE = "",
  parameter     STYLE = "auto",          // ram_style of the memory
  parameter bit CLEAR = 1'b0             // contents start at zero
) (
  input  logic                     clk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic                     re,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

  // No read-during-write logic is built, because no user reads a row in the tick it is written.
  (* ram_style = STYLE, no_rw_check *)
  logic [WIDTH-1:0] mem [DEPTH];

  initial
    if (INIT_FILE != "") $readmemh(INIT_FILE, mem);
    else if (CLEAR) for (int a = 0; a < DEPTH; a++) mem[a] = '0;

  always_ff @(posedge clk) begin
    if (we) mem[waddr] <= wdata;
    if (re) rdata <= mem[raddr];
  end

  // COLLISION CHECK
`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (we && re && waddr == raddr)
      $error("%m: read and write of address %0d in one tick", waddr);
`endif

endmodule
