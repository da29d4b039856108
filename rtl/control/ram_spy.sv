// One column of the spy buffer, a block RAM with one write and one read port.
module ram_spy #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 64
) (
  input  logic                     clk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic                     re,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

  // The column is small enough for distributed RAM, which would cost logic sites.
  (* ram_style = "block", no_rw_check *)
  logic [WIDTH-1:0] mem [DEPTH];

  initial for (int a = 0; a < DEPTH; a++) mem[a] = '0;

  always_ff @(posedge clk) begin
    if (we) mem[waddr] <= wdata;
    if (re) rdata <= mem[raddr];
  end

  // COLLISION CHECK
`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (we && re && waddr == raddr)
      $error("ram_spy: read and write of address %0d in one tick", waddr);
`endif

endmodule
