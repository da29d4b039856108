// Flip one copy of every triplicated register bit and compare with an undisturbed twin.
`timescale 1ns / 1ps
module tb_tmr_flip;

  `include "check.svh"
  `include "control_bench.svh"

  // TWO INSTANCES ON THE SAME INPUTS
  logic [1:0]  ref_seq = '0;
  logic [13:0] ref_head = '0;
  logic [N_LANES_IN-1:0] lane_error = '0;
  logic        truncation = 1'b0;

  logic spi_miso_twin, spi_miso_oe_twin;

  // The spy buffer sees a fixed pattern on its buses.
  logic [41:0] mailbox_status [N_LANES_IN];
  logic [49:0] layer_code [4];
  logic [23:0] fb_wdata [8];
  logic [63:0] fb_crc [2];
  logic [31:0] fb_fields [2];

  initial begin
    for (int n = 0; n < N_LANES_IN; n++) mailbox_status[n] = 42'(n * 12345);
    for (int l = 0; l < 4; l++) layer_code[l] = 50'(l * 777);
    for (int l = 0; l < 8; l++) fb_wdata[l] = 24'(l * 4321);
    fb_crc    = '{64'h0123_4567_89AB_CDEF, 64'hFEDC_BA98_7654_3210};
    fb_fields = '{32'h1234_5678, 32'h9ABC_DEF0};
  end

  `define OUTPUTS(P) \
    sched_t P``router_a, P``router_b, P``router_c, P``rank_a, P``rank_b, P``rank_c, P``frame_a, P``frame_b, P``frame_c; \
    sched_t [N_SEED-1:0]  P``seed_a, P``seed_b, P``seed_c; \
    sched_t [N_PROJ-1:0]  P``projection_a, P``projection_b, P``projection_c; \
    sched_t [N_MATCH-1:0] P``match_a, P``match_b, P``match_c; \
    logic [11:0] P``router_bx, P``frame_bx; \
    logic P``frame_orbit, P``bx_present, P``phase_loaded, P``use_crystal, P``lane_realign; \
    logic [3:0] P``status; \
    cfg_t P``cfg; \
    logic [N_TABLES-1:0] P``tb_en; \
    logic P``tb_we; \
    logic [9:0] P``tb_addr; \
    logic [TABLE_W-1:0] P``tb_wdata; \
    logic [N_TABLES-1:0][TABLE_W-1:0] P``tb_rdata;

  `OUTPUTS(dut_)
  `OUTPUTS(twin_)

  `define INSTANCE(NAME, P, MISO, MISO_OE) \
    control NAME ( \
      .proc_clk, .proc_rst, .proc_board_rst, .ref_seq, .ref_head, \
      .router_sched_a(P``router_a), .router_sched_b(P``router_b), .router_sched_c(P``router_c), \
      .seed_sched_a(P``seed_a), .seed_sched_b(P``seed_b), .seed_sched_c(P``seed_c), \
      .projection_sched_a(P``projection_a), .projection_sched_b(P``projection_b), .projection_sched_c(P``projection_c), \
      .match_sched_a(P``match_a), .match_sched_b(P``match_b), .match_sched_c(P``match_c), \
      .rank_sched_a(P``rank_a), .rank_sched_b(P``rank_b), .rank_sched_c(P``rank_c), \
      .frame_sched_a(P``frame_a), .frame_sched_b(P``frame_b), .frame_sched_c(P``frame_c), \
      .router_bx(P``router_bx), .frame_bx(P``frame_bx), .frame_orbit(P``frame_orbit), .cfg(P``cfg), \
      .bx_present(P``bx_present), .phase_loaded(P``phase_loaded), .lanes_aligned(1'b1), .status(P``status), \
      .lane_error, .frame_counter_mismatch(2'b00), .ecc_corrected(1'b0), .ecc_uncorrectable(1'b0), \
      .truncation, .latency_valid(1'b0), .latency(10'd0), \
      .tb_en(P``tb_en), .tb_we(P``tb_we), .tb_addr(P``tb_addr), .tb_wdata(P``tb_wdata), .tb_rdata(P``tb_rdata), \
      .mailbox_status, .layer_code, .fb_we(1'b1), .fb_waddr(4'd0), .fb_wdata, .fb_crc, .fb_fields, \
      .xo_clk, .xo_rst, .bx_clk, .pll_bx_lock, .use_crystal(P``use_crystal), .lane_realign(P``lane_realign), \
      .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso(MISO), .spi_miso_oe(MISO_OE), .spi_rst, .spi_board_rst); \
    for (genvar t = 0; t < N_TABLES; t++) begin : P``table \
      ram_tdp #(.WIDTH(TABLE_W), .DEPTH(1024)) memory ( \
        .clk(proc_clk), .a_en(1'b0), .a_we(1'b0), .a_addr('0), .a_wdata('0), .a_rdata(), \
        .b_en(P``tb_en[t]), .b_we(P``tb_we), .b_addr(P``tb_addr), .b_wdata(P``tb_wdata), .b_rdata(P``tb_rdata[t])); \
    end

  `INSTANCE(dut, dut_, spi_miso, spi_miso_oe)
  `INSTANCE(twin, twin_, spi_miso_twin, spi_miso_oe_twin)

  // Every table word starts as a valid codeword, the same in both instances.
  initial
    for (int w = 0; w < 1024; w++) begin
      `define FILL(T) dut_table[T].memory.mem[w] = encode12(12'(w * 5 + T)); twin_table[T].memory.mem[w] = encode12(12'(w * 5 + T));
      `FILL(0)  `FILL(1)  `FILL(2)  `FILL(3)  `FILL(4)  `FILL(5)  `FILL(6)  `FILL(7)
      `FILL(8)  `FILL(9)  `FILL(10) `FILL(11) `FILL(12) `FILL(13) `FILL(14) `FILL(15)
      `FILL(16) `FILL(17) `FILL(18) `FILL(19) `FILL(20) `FILL(21) `FILL(22) `FILL(23)
      `FILL(24) `FILL(25) `FILL(26) `FILL(27) `FILL(28) `FILL(29) `FILL(30) `FILL(31)
      `FILL(32) `FILL(33) `FILL(34) `FILL(35) `FILL(36) `FILL(37) `FILL(38) `FILL(39)
      `undef FILL
    end

  // OUTPUT COMPARE
  int differences = 0;

  always @(negedge proc_clk) begin
    bit same;
    same = {dut_router_a, dut_router_b, dut_router_c, dut_rank_a, dut_rank_b, dut_rank_c, dut_frame_a, dut_frame_b, dut_frame_c}
       === {twin_router_a, twin_router_b, twin_router_c, twin_rank_a, twin_rank_b, twin_rank_c, twin_frame_a, twin_frame_b, twin_frame_c}
        && {dut_seed_a, dut_seed_b, dut_seed_c, dut_projection_a, dut_projection_b, dut_projection_c}
       === {twin_seed_a, twin_seed_b, twin_seed_c, twin_projection_a, twin_projection_b, twin_projection_c}
        && {dut_match_a, dut_match_b, dut_match_c} === {twin_match_a, twin_match_b, twin_match_c}
        && {dut_router_bx, dut_frame_bx, dut_frame_orbit, dut_bx_present, dut_phase_loaded, dut_use_crystal, dut_lane_realign, dut_status, dut_cfg}
       === {twin_router_bx, twin_frame_bx, twin_frame_orbit, twin_bx_present, twin_phase_loaded, twin_use_crystal, twin_lane_realign, twin_status, twin_cfg}
        && {dut_tb_en, dut_tb_we, dut_tb_addr, dut_tb_wdata} === {twin_tb_en, twin_tb_we, twin_tb_addr, twin_tb_wdata};
    if (!same) differences++;
  end

  always @(posedge spi_sclk) if (!spi_cs_n && {spi_miso, spi_miso_oe} !== {spi_miso_twin, spi_miso_oe_twin}) differences++;

  // TRAFFIC
  bit running = 1'b1;
  int bx = 3300;

  initial begin
    wait (!proc_rst);
    while (running) begin
      repeat (40) @(posedge proc_clk);
      #1;
      ref_head = {bx < 20, 1'b1, 12'(bx)};
      ref_seq  = {ref_seq[0], ~ref_seq[1]};
      bx = (bx + 20) % 3564;
    end
  end

  initial begin
    int seed;
    seed = 7;
    wait (!proc_rst);
    while (running) begin
      @(posedge proc_clk) #1;
      lane_error = ($urandom(seed) % 16 == 0) ? 24'h000010 : '0;
      seed = seed + 1;
      truncation = ($urandom(seed) % 32 == 0);
    end
  end

  initial begin
    logic [7:0] status_byte, reply, opening;
    logic [15:0] data;
    wait (!proc_rst);
    #2000;
    spi_write(16'h000A, 16'd6, status_byte);
    while (running) begin
      spi_write(16'h0003, 16'($urandom % 8192), status_byte);
      spi_read(16'h0012, reply, data, opening);
      spi_write(16'h1000 | 16'($urandom % 64), 16'($urandom % 2), status_byte);
      spi_read(16'h2300 | 16'($urandom % 256), reply, data, opening);
      spi_status(status_byte);
      spi_write(16'h0016, 16'd0, status_byte);
      spi_write(16'h0021, 16'd0, status_byte);
      spi_read(16'h0021, reply, data, opening);
      spi_read(16'h5000 | 16'($urandom % 512), reply, data, opening);
    end
  end

  // FLIPS
  logic [63:0] flip_value;
  int          flips = 0, copy = 0, unrepaired = 0;

  `define FLIP_ONE(PATH, COPY, BIT) \
    begin \
      flip_value = 64'(dut.PATH.COPY.q) ^ (64'd1 << (BIT)); \
      force dut.PATH.COPY.q = flip_value; \
      release dut.PATH.COPY.q; \
    end

  // One copy per flip, rotating, and a second copy of the same bit as the bad input.
  `define FLIP_ALL(PATH, REPAIRED) \
    for (int b = 0; b < $bits(dut.PATH.copy_a.q); b++) begin \
      repeat (5 + $urandom % 30) @(posedge proc_clk); \
      #3; \
      case (copy % 3) \
        0: `FLIP_ONE(PATH, copy_a, b) \
        1: `FLIP_ONE(PATH, copy_b, b) \
        default: `FLIP_ONE(PATH, copy_c, b) \
      endcase \
      if (break_mode == "double") `FLIP_ONE(PATH, copy_c, b) \
      copy++; \
      flips++; \
      if (REPAIRED) begin \
        repeat (4) @(posedge proc_clk); \
        #1; \
        if (dut.PATH.copy_a.q !== dut.PATH.copy_b.q || dut.PATH.copy_a.q !== dut.PATH.copy_c.q) unrepaired++; \
      end \
    end

  initial begin
    release_board();
    repeat (300) @(posedge proc_clk);

    `FLIP_ALL(sequencer, 1)
    `FLIP_ALL(monitor, 1)
    `FLIP_ALL(registers.ack_reg, 1)
    `FLIP_ALL(registers.exec, 1)
    `FLIP_ALL(registers.control_reg.value, 1)
    `FLIP_ALL(registers.rinv_max_reg.value, 1)
    `FLIP_ALL(registers.tanl_max_reg.value, 1)
    `FLIP_ALL(registers.z0_max_reg.value, 1)
    `FLIP_ALL(registers.lane_low_reg.value, 1)
    `FLIP_ALL(registers.lane_high_reg.value, 1)
    `FLIP_ALL(registers.offset_reg.value, 1)
    `FLIP_ALL(registers.holdoff_reg.value, 1)
    `FLIP_ALL(registers.scrub_reg.value, 1)
    `FLIP_ALL(registers.event_counter.count, 1)
    `FLIP_ALL(registers.mismatch_counter.count, 1)
    `FLIP_ALL(registers.lane_error_counter.count, 1)
    `FLIP_ALL(registers.frame_mismatch_counter.count, 1)
    `FLIP_ALL(registers.corrected_counter.count, 1)
    `FLIP_ALL(registers.uncorrectable_counter.count, 1)
    `FLIP_ALL(registers.truncation_counter.count, 1)
    `FLIP_ALL(tables.port_state, 1)
    `FLIP_ALL(registers.spy_trigger_reg.value, 1)
    `FLIP_ALL(spy.capture, 1)
    `FLIP_ALL(spy.read_sequence, 1)
    `FLIP_ALL(spi.transaction, 0)
    `FLIP_ALL(spi.held, 0)

    // SPI copies are repaired on the next SCLK edges
    repeat (2000) @(posedge proc_clk);
    running = 1'b0;
    repeat (400) @(posedge proc_clk);
    `CHECK(dut.spi.held.copy_a.q === dut.spi.held.copy_b.q && dut.spi.held.copy_a.q === dut.spi.held.copy_c.q,
           "SPI held copies not repaired")
    `CHECK(flips > 400, $sformatf("only %0d flips", flips))
    `CHECK(unrepaired == 0, $sformatf("%0d flips not repaired", unrepaired))
    `CHECK(differences == 0, $sformatf("outputs differed on %0d samples", differences))
    `CHECK(miso_unknown == 0, "MISO unknown during a transaction")
    $display("flips %0d", flips);
    finish_test("tmr_flip");
  end

  task automatic release_board();
    #100;
    @(posedge proc_clk) #1;
    proc_board_rst = 1'b0;
    proc_rst = 1'b0;
    @(posedge xo_clk) #1 xo_rst = 1'b0;
    spi_board_rst = 1'b0;
    spi_rst = 1'b0;
  endtask

  initial begin
    #40ms;
    $display("FAIL tmr_flip: time-out");
    $fatal(1);
  end

endmodule
