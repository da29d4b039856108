// Flip one copy of every triplicated register bit and compare with an undisturbed twin.
`timescale 1ns / 1ps
module tb_tmr_flip;

  `include "check.svh"
  `include "control_bench.svh"

  // TWO INSTANCES ON THE SAME INPUTS
  logic spi_miso_twin, spi_miso_oe_twin;

  `CONTROL_OUTPUTS(dut_)
  `CONTROL_OUTPUTS(twin_)
  `CONTROL(dut, dut_, spi_miso, spi_miso_oe)
  `CONTROL(twin, twin_, spi_miso_twin, spi_miso_oe_twin)
  `CONTROL_TABLES(dut_table, dut_)
  `CONTROL_TABLES(twin_table, twin_)

  // The spy buffer sees a fixed pattern on its buses.
  initial begin
    fb_we = 1'b1;
    for (int n = 0; n < N_LANES_IN; n++) mailbox_status[n] = 42'(n * 12345);
    for (int l = 0; l < 4; l++) layer_code[l] = 50'(l * 777);
    for (int l = 0; l < 8; l++) fb_wdata[l] = 24'(l * 4321);
    fb_crc    = '{64'h0123_4567_89AB_CDEF, 64'hFEDC_BA98_7654_3210};
    fb_fields = '{32'h1234_5678, 32'h9ABC_DEF0};
  end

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
        && {dut_router_bx, dut_frame_bx, dut_frame_orbit, dut_bx_present, dut_phase_loaded, dut_use_crystal, dut_lane_realign, dut_status_pins, dut_cfg}
       === {twin_router_bx, twin_frame_bx, twin_frame_orbit, twin_bx_present, twin_phase_loaded, twin_use_crystal, twin_lane_realign, twin_status_pins, twin_cfg}
        && {dut_tb_en, dut_tb_we, dut_tb_addr, dut_tb_wdata} === {twin_tb_en, twin_tb_we, twin_tb_addr, twin_tb_wdata};
    if (!same) differences++;
  end

  always @(posedge spi_sclk) if (!spi_cs_n && {spi_miso, spi_miso_oe} !== {spi_miso_twin, spi_miso_oe_twin}) differences++;

  // TRAFFIC
  initial send_reference_frames();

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
    spi_write(16'h0009, 16'd16, status_byte);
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
  logic [255:0] flip_value;
  int          flips = 0, copy = 0, unrepaired = 0;

  `define FLIP_ONE(PATH, COPY, BIT) \
    begin \
      flip_value = 256'(dut.PATH.COPY.q) ^ (256'd1 << (BIT)); \
      force dut.PATH.COPY.q = flip_value; \
      release dut.PATH.COPY.q; \
    end

  // One copy per flip, rotating, and a second copy of the same bit as the bad input.
  `define FLIP_ALL(PATH, REPAIRED) \
    `CHECK($bits(dut.PATH.copy_a.q) <= $bits(flip_value), "register wider than the flip word") \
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
    release_resets();
    repeat (300) @(posedge proc_clk);

    // The sequencer copies must be flipped while they run, so the phase loads first.
    while (!dut_phase_loaded && $realtime < 20000.0) @(posedge proc_clk);
    `CHECK(dut_phase_loaded, "phase not loaded before the flips")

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
    `FLIP_ALL(registers.rinv_max_set1_reg.value, 1)
    `FLIP_ALL(registers.event_counter.count, 1)
    `FLIP_ALL(registers.mismatch_counter.count, 1)
    `FLIP_ALL(registers.lane_error_counter.count, 1)
    `FLIP_ALL(registers.frame_mismatch_counter.count, 1)
    `FLIP_ALL(registers.corrected_counter.count, 1)
    `FLIP_ALL(registers.uncorrectable_counter.count, 1)
    `FLIP_ALL(registers.truncation_counter.count, 1)
    `FLIP_ALL(tables, 1)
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

  initial begin
    #40ms;
    $display("FAIL tmr_flip: time-out");
    $fatal(1);
  end

endmodule
