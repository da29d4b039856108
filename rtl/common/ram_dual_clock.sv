// Simple dual-port block RAM with its write and read ports on separate clocks.
module ram_dual_clock #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic                     wclk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic                     rclk,
  input  logic                     rclear,          // read register to zero instead of a word
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

  // A small memory would otherwise go to distributed RAM, which costs logic sites.
  (* ram_style = "block", no_rw_check *)
  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge wclk)
    if (we) mem[waddr] <= wdata;

  always_ff @(posedge rclk)
    rdata <= rclear ? '0 : mem[raddr];

  // CROSSING CHECK
  // The ports share no clock, so a word must have been written at least two
  // read clocks before it is read. Ages are counted in read clocks.
`ifndef SYNTHESIS
  /* verilator lint_off BLKSEQ */
  int age [DEPTH];

  initial for (int a = 0; a < DEPTH; a++) age[a] = 1000;

  always @(posedge wclk)
    if (we) age[waddr] = 0;

  always @(posedge rclk) begin
    if (!rclear && age[raddr] < 2)
      $error("ram_dual_clock: address %0d read %0d read clocks after its write", raddr, age[raddr]);
    for (int a = 0; a < DEPTH; a++) if (age[a] < 1000) age[a] = age[a] + 1;
  end
  /* verilator lint_on BLKSEQ */
`endif

endmodule
