// Clocks, control block, SPI host and SECDED model shared by the control testbenches.
import extender_pkg::*;

// CLOCKS AND RESETS
logic proc_clk = 1'b0, xo_clk = 1'b0, bx_clk = 1'b0;
logic proc_rst = 1'b0, proc_board_rst = 1'b0, xo_rst = 1'b0;
logic spi_rst = 1'b0, spi_board_rst = 1'b0;
logic pll_bx_lock = 1'b1;

// Resets rise after time 0, so every asynchronous reset sees an edge.
initial #1 {proc_rst, proc_board_rst, xo_rst, spi_rst, spi_board_rst} = '1;

always #6.25   proc_clk = ~proc_clk;
always #12.5   xo_clk   = ~xo_clk;
always #12.501 bx_clk   = ~bx_clk;

task automatic release_resets();
  #100;
  @(posedge proc_clk) #1;
  proc_board_rst = 1'b0;
  proc_rst = 1'b0;
  @(posedge xo_clk) #1 xo_rst = 1'b0;
  spi_board_rst = 1'b0;
  spi_rst = 1'b0;
endtask

// CONTROL BLOCK INPUTS
// An input that a testbench does not drive keeps its value here.
logic [1:0]            ref_seq = '0;
logic [13:0]           ref_head = '0;
logic [N_LANES_IN-1:0] lane_error = '0;
logic [1:0]            frame_counter_mismatch = '0;
logic                  ecc_corrected = 1'b0, ecc_uncorrectable = 1'b0, truncation = 1'b0;
logic                  latency_valid = 1'b0;
logic [9:0]            latency = '0;
logic                  lanes_aligned = 1'b1;

logic [41:0] mailbox_status [N_LANES_IN];
logic [49:0] layer_code [4];
logic        fb_we = 1'b0;
logic [3:0]  fb_waddr = '0;
logic [23:0] fb_wdata [8];
logic [63:0] fb_crc [2];
logic [31:0] fb_fields [2];

// CONTROL BLOCK INSTANCE
// P prefixes the outputs, so that a testbench can hold several instances.
`define CONTROL_OUTPUTS(P) \
  sched_t P``router_a, P``router_b, P``router_c, P``rank_a, P``rank_b, P``rank_c, P``frame_a, P``frame_b, P``frame_c; \
  sched_t [N_SEED-1:0]  P``seed_a, P``seed_b, P``seed_c; \
  sched_t [N_PROJ-1:0]  P``projection_a, P``projection_b, P``projection_c; \
  sched_t [N_MATCH-1:0] P``match_a, P``match_b, P``match_c; \
  logic [11:0] P``router_bx, P``frame_bx; \
  logic P``frame_orbit, P``bx_present, P``phase_loaded, P``use_crystal, P``lane_realign; \
  logic [3:0] P``status_pins; \
  cfg_t P``cfg; \
  logic [N_TABLES-1:0] P``tb_en; \
  logic P``tb_we; \
  logic [9:0] P``tb_addr; \
  logic [TABLE_W-1:0] P``tb_wdata; \
  logic [N_TABLES-1:0][TABLE_W-1:0] P``tb_rdata;

`define CONTROL(NAME, P, MISO, MISO_OE) \
  control NAME ( \
    .proc_clk, .proc_rst, .proc_board_rst, .ref_seq, .ref_head, .ref_switch(1'b0), \
    .router_sched_a(P``router_a), .router_sched_b(P``router_b), .router_sched_c(P``router_c), \
    .seed_sched_a(P``seed_a), .seed_sched_b(P``seed_b), .seed_sched_c(P``seed_c), \
    .projection_sched_a(P``projection_a), .projection_sched_b(P``projection_b), .projection_sched_c(P``projection_c), \
    .match_sched_a(P``match_a), .match_sched_b(P``match_b), .match_sched_c(P``match_c), \
    .rank_sched_a(P``rank_a), .rank_sched_b(P``rank_b), .rank_sched_c(P``rank_c), \
    .frame_sched_a(P``frame_a), .frame_sched_b(P``frame_b), .frame_sched_c(P``frame_c), \
    .router_bx(P``router_bx), .frame_bx(P``frame_bx), .frame_orbit(P``frame_orbit), .cfg(P``cfg), \
    .bx_present(P``bx_present), .phase_loaded(P``phase_loaded), .lanes_aligned, .status(P``status_pins), \
    .lane_error, .frame_counter_mismatch, .ecc_corrected, .ecc_uncorrectable, .truncation, \
    .latency_valid, .latency, \
    .tb_en(P``tb_en), .tb_we(P``tb_we), .tb_addr(P``tb_addr), .tb_wdata(P``tb_wdata), .tb_rdata(P``tb_rdata), \
    .mailbox_status, .layer_code, .fb_we, .fb_waddr, .fb_wdata, .fb_crc, .fb_fields, \
    .xo_clk, .xo_rst, .bx_clk, .pll_bx_lock, .use_crystal(P``use_crystal), .lane_realign(P``lane_realign), \
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso(MISO), .spi_miso_oe(MISO_OE), .spi_rst, .spi_board_rst);

// Table copies on port B of an instance, port A idle
`define CONTROL_TABLES(BLOCK, P) \
  for (genvar t = 0; t < N_TABLES; t++) begin : BLOCK \
    ram_tdp #(.WIDTH(TABLE_W), .DEPTH(1024)) memory ( \
      .clk(proc_clk), .a_en(1'b0), .a_we(1'b0), .a_addr('0), .a_wdata('0), .a_rdata(), \
      .b_en(P``tb_en[t]), .b_we(P``tb_we), .b_addr(P``tb_addr), .b_wdata(P``tb_wdata), .b_rdata(P``tb_rdata[t])); \
  end

// REFERENCE FRAMES
// One frame every 40 ticks once the processing reset is released
bit running = 1'b1;
int bx = 3300;

task automatic send_reference_frames();
  wait (!proc_rst);
  while (running) begin
    repeat (40) @(posedge proc_clk);
    #1;
    ref_head = {bx < 20, 1'b1, 12'(bx)};
    ref_seq  = {ref_seq[0], ~ref_seq[1]};
    bx = (bx + 20) % 3564;
  end
endtask

// SPI PINS
logic spi_sclk = 1'b0, spi_cs_n, spi_mosi = 1'b0;

// CS_N rises from unknown so the transaction reset sees an edge.
initial #1 spi_cs_n = 1'b1;
logic spi_miso, spi_miso_oe;
wire  spi_miso_pin;

assign spi_miso_pin = spi_miso_oe ? spi_miso : 1'bz;

// SECDED MODEL
function automatic logic [17:0] encode12(logic [11:0] data);
  logic [17:0] word;
  int d;
  word = '0;
  d = 0;
  for (int pos = 1; pos < 18; pos++)
    if ((pos & (pos - 1)) != 0) begin
      word[pos] = data[d];
      d++;
    end
  for (int j = 0; j < 5; j++)
    for (int pos = 1; pos < 18; pos++)
      if (((pos >> j) & 1) != 0 && pos != (1 << j)) word[1 << j] ^= word[pos];
  word[0] = ^word[17:1];
  return word;
endfunction

// Counted bit by bit, Icarus returns wrong $countones results inside functions.
function automatic int distance(logic [17:0] x, logic [17:0] y);
  int count;
  count = 0;
  for (int i = 0; i < 18; i++) count += int'(x[i] ^ y[i]);
  return count;
endfunction

// SPI HOST
int miso_unknown = 0;
// Mode 0 at 20 MHz. MISO is sampled on every rising edge.
localparam real SPI_HALF = 25.0;

task automatic spi_transfer(input int bits, input logic [63:0] out, output logic [63:0] in);
  in = '0;
  spi_cs_n = 1'b0;
  #(SPI_HALF);
  for (int i = bits - 1; i >= 0; i--) begin
    spi_mosi = out[i];
    #(SPI_HALF);
    spi_sclk = 1'b1;
    in[i] = spi_miso_pin;
    if (spi_miso_pin !== 1'b0 && spi_miso_pin !== 1'b1) miso_unknown++;
    #(SPI_HALF);
    spi_sclk = 1'b0;
  end
  #(SPI_HALF);
  spi_cs_n = 1'b1;
  #(4 * 2 * SPI_HALF);
endtask

task automatic spi_write(input logic [15:0] address, input logic [15:0] data, output logic [7:0] status);
  logic [63:0] in;
  spi_transfer(40, {24'd0, 8'h02, address, data}, in);
  status = in[39:32];
endtask

task automatic spi_read(input logic [15:0] address, output logic [7:0] reply_status,
                        output logic [15:0] data, output logic [7:0] first_status);
  logic [63:0] in;
  spi_transfer(56, {8'd0, 8'h03, address, 32'd0}, in);
  first_status = in[55:48];
  reply_status = in[23:16];
  data         = in[15:0];
endtask

task automatic spi_status(output logic [7:0] status);
  logic [63:0] in;
  spi_transfer(8, {56'd0, 8'h05}, in);
  status = in[7:0];
endtask
