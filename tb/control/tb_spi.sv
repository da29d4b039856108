// Testbench of the SPI slave, register file, resets, table port and scrubber.
`timescale 1ns / 1ps
module tb_spi;

  `include "check.svh"
  `include "control_bench.svh"

  // DUT
  `CONTROL_OUTPUTS()
  `CONTROL(dut, , spi_miso, spi_miso_oe)

  // TABLES
  `CONTROL_TABLES(table_copy, )

  function automatic logic [11:0] pattern(int t, int word);
    return 12'((t * 97 + word * 13) & 12'hFFF);
  endfunction

  function automatic int words_of(int t);
    return (t < 12) ? 128 : (t < 24) ? 256 : 16;
  endfunction

  // Tables start from known codewords.
  initial
    for (int w = 0; w < 256; w++) begin
      table_copy[0].memory.mem[w] = encode12(pattern(0, w));
    end

  task automatic fill_tables();
    for (int w = 0; w < 256; w++) begin
      `define FILL(T) table_copy[T].memory.mem[w] = encode12(pattern(T, w));
      `FILL(0)  `FILL(1)  `FILL(2)  `FILL(3)  `FILL(4)  `FILL(5)  `FILL(6)  `FILL(7)
      `FILL(8)  `FILL(9)  `FILL(10) `FILL(11) `FILL(12) `FILL(13) `FILL(14) `FILL(15)
      `FILL(16) `FILL(17) `FILL(18) `FILL(19) `FILL(20) `FILL(21) `FILL(22) `FILL(23)
      `FILL(24) `FILL(25) `FILL(26) `FILL(27) `FILL(28) `FILL(29) `FILL(30) `FILL(31)
      `FILL(32) `FILL(33) `FILL(34) `FILL(35) `FILL(36) `FILL(37) `FILL(38) `FILL(39)
      `undef FILL
    end
  endtask

  function automatic logic [17:0] table_word(int t, int w);
    case (t)
      0: return table_copy[0].memory.mem[w];    1: return table_copy[1].memory.mem[w];
      2: return table_copy[2].memory.mem[w];    3: return table_copy[3].memory.mem[w];
      4: return table_copy[4].memory.mem[w];    5: return table_copy[5].memory.mem[w];
      6: return table_copy[6].memory.mem[w];    7: return table_copy[7].memory.mem[w];
      8: return table_copy[8].memory.mem[w];    9: return table_copy[9].memory.mem[w];
      10: return table_copy[10].memory.mem[w];  11: return table_copy[11].memory.mem[w];
      12: return table_copy[12].memory.mem[w];  13: return table_copy[13].memory.mem[w];
      14: return table_copy[14].memory.mem[w];  15: return table_copy[15].memory.mem[w];
      16: return table_copy[16].memory.mem[w];  17: return table_copy[17].memory.mem[w];
      18: return table_copy[18].memory.mem[w];  19: return table_copy[19].memory.mem[w];
      20: return table_copy[20].memory.mem[w];  21: return table_copy[21].memory.mem[w];
      22: return table_copy[22].memory.mem[w];  23: return table_copy[23].memory.mem[w];
      24: return table_copy[24].memory.mem[w];  25: return table_copy[25].memory.mem[w];
      26: return table_copy[26].memory.mem[w];  27: return table_copy[27].memory.mem[w];
      28: return table_copy[28].memory.mem[w];  29: return table_copy[29].memory.mem[w];
      30: return table_copy[30].memory.mem[w];  31: return table_copy[31].memory.mem[w];
      32: return table_copy[32].memory.mem[w];  33: return table_copy[33].memory.mem[w];
      34: return table_copy[34].memory.mem[w];  35: return table_copy[35].memory.mem[w];
      36: return table_copy[36].memory.mem[w];  37: return table_copy[37].memory.mem[w];
      38: return table_copy[38].memory.mem[w];  default: return table_copy[39].memory.mem[w];
    endcase
  endfunction

  // PORT B MONITOR
  // A scrub write-back must be the word it read with exactly one bit inverted,
  // and no other port B write may fall between that read and the write-back.
  int          scrub_writes = 0, port_violations = 0;
  logic        scrub_reading = 1'b0;
  logic [17:0] scrub_read_word;
  logic [N_TABLES-1:0] scrub_read_en;
  logic [9:0]  scrub_read_addr;
  logic        capture = 1'b0;

  always @(posedge proc_clk) begin
    if (capture) scrub_read_word <= tb_rdata[$clog2(scrub_read_en)];
    capture <= 1'b0;
    if (|tb_en && !tb_we && dut.tables.now.scrub_op) begin
      scrub_reading   <= 1'b1;
      scrub_read_en   <= tb_en;
      scrub_read_addr <= tb_addr;
      capture         <= 1'b1;
    end
    if (|tb_en && tb_we) begin
      if (dut.tables.now.state == 3'd5) begin
        scrub_writes <= scrub_writes + 1;
        if (!scrub_reading || tb_en != scrub_read_en || tb_addr != scrub_read_addr
            || distance(tb_wdata, scrub_read_word) != 1) port_violations <= port_violations + 1;
      end else if (scrub_reading && dut.tables.now.state != 3'd0 && dut.tables.now.scrub_op)
        port_violations <= port_violations + 1;
    end
  end

  // REQUEST FIELDS HELD
  // The table port decodes the enables of an SPI write from the fields of the
  // tick in which it takes the request, one tick before the write. That is
  // right only while the fields of a raised request stay unchanged.
  int          request_ticks = 0, field_changes = 0;
  logic        request_before = 1'b0;
  logic [15:0] fields_before, fields_now;

  always @(negedge proc_clk) begin
    fields_now = {dut.table_write, dut.table_kind, dut.table_copy, dut.table_address};
    if (request_before && !proc_rst && fields_now !== fields_before) field_changes++;
    request_before = dut.table_request && !proc_rst;
    fields_before  = fields_now;
    if (dut.table_request) request_ticks++;
  end

  // one request's address bent for a tick as the bad input
  initial
    if (break_mode == "fields") begin
      logic [15:0] bent;
      wait (dut.table_request);
      @(negedge proc_clk);
      bent = dut.held_address ^ 16'h0001;
      force dut.held_address = bent;
      @(negedge proc_clk);
      release dut.held_address;
    end

  // Z when deselected
  int miso_driven_idle = 0;
  always @(negedge proc_clk) if (spi_cs_n && spi_miso_pin !== 1'bz) miso_driven_idle++;

  // HELPERS
  logic [7:0]  status, reply, opening;
  logic [15:0] data;

  // Drives land 1 ns after the edge. A drive in the time step of the edge races the
  // flip-flops that sample it, and the simulators need not resolve the race alike.
  task automatic ticks(int count);
    repeat (count) @(posedge proc_clk);
    #1;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [15:0] value, output logic [7:0] reply_status);
    logic [7:0] first_status;
    spi_read(address, reply_status, value, first_status);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [15:0] value, input string what);
    logic [15:0] got;
    logic [7:0] reply_status;
    read_register(address, got, reply_status);
    `CHECK(reply_status[7] && got == value, $sformatf("%s: read 0x%04h status 0x%02h, expected 0x%04h", what, got, reply_status, value))
  endtask

  // Write, then read back, with a processing reset released at a given
  // distance from the hand-over. Done must never disagree with the register.
  task automatic reset_race(int offset_ns, logic [15:0] value);
    logic [15:0] old_value, new_value;
    logic [7:0]  reply_status, final_status;
    read_register(16'h0005, old_value, reply_status);
    fork
      spi_write(16'h0005, value, status);
      begin
        #(36 * 2 * SPI_HALF + SPI_HALF);
        proc_rst = 1'b1;
        #(4 * 2 * SPI_HALF + SPI_HALF + offset_ns);
        proc_rst = 1'b0;
      end
    join
    spi_status(final_status);
    read_register(16'h0005, new_value, reply_status);
    `CHECK(final_status[7] == (new_value == value && old_value != value),
           $sformatf("reset release %0d ns from hand-over: done %0b, register 0x%04h", offset_ns, final_status[7], new_value))
    `CHECK(!(final_status[7] && final_status[5]), "done and refused together")
  endtask

  // SCENARIO
  logic [15:0] illegal_offsets [6] = '{16'd3, 16'd4, 16'd8, 16'd9, 16'd63, 16'h0044};
  int          corrected_before;
  logic [17:0] original, damaged, word;
  bit          flipped;

  initial begin
    fill_tables();
    release_resets();
    ticks(40);

    // idle status after the board reset
    spi_status(status);
    `CHECK(status == 8'h10, $sformatf("status after the board reset 0x%02h", status))

    // identifier, write, read back, turnaround
    expect_register(16'h0000, 16'h7E58, "ID");
    spi_write(16'h0003, 16'd1234, status);
    spi_status(status);
    `CHECK(status[7] && !status[5], $sformatf("write not done, status 0x%02h", status))
    spi_read(16'h0003, reply, data, opening);
    `CHECK(opening[7] && reply[7] && data == ((break_mode == "read") ? 16'd1235 : 16'd1234), $sformatf("read back %0d, status 0x%02h", data, reply))
    `CHECK(cfg.rinv_max == 13'd1234, "RINV_MAX not on cfg")
    expect_register(16'h0004, 16'd4095, "TANL_MAX default");
    spi_write(16'h0002, 16'hFFFF, status);
    expect_register(16'h0002, 16'h0001, "CONTROL keeps bit 0 only");
    `CHECK(cfg.window_set, "window set not on cfg")
    expect_register(16'h000B, 16'd8191, "RINV_MAX_SET1 default");
    spi_write(16'h000B, 16'hFFFF, status);
    expect_register(16'h000B, 16'h1FFF, "RINV_MAX_SET1 keeps 13 bits");
    spi_write(16'h000B, 16'd7000, status);
    expect_register(16'h000B, 16'd7000, "RINV_MAX_SET1");
    `CHECK(cfg.rinv_max_set1 == 13'd7000 && cfg.rinv_max == 13'd1234, "RINV_MAX_SET1 not on cfg")
    spi_write(16'h0007, 16'h0012, status);
    `CHECK(cfg.lane_enable == 24'h12FFFF, "lane enable not on cfg")
    spi_write(16'h0000, 16'h1111, status);
    expect_register(16'h0000, 16'h7E58, "ID is read-only");

    // counters count ticks with any pulse, saturate, and clear on a write
    @(posedge proc_clk) #1 lane_error = 24'h000301;
    @(posedge proc_clk) #1 lane_error = 24'h800000;
    @(posedge proc_clk) #1 lane_error = '0;
    expect_register(16'h0012, 16'd2, "LANE_ERRORS");
    `CHECK(status_pins[3], "error status pin")
    spi_write(16'h0012, 16'h0000, status);
    expect_register(16'h0012, 16'd0, "LANE_ERRORS after clear");
    force dut.registers.truncation_counter.count.copy_a.q = 16'hFFFE;
    force dut.registers.truncation_counter.count.copy_b.q = 16'hFFFE;
    force dut.registers.truncation_counter.count.copy_c.q = 16'hFFFE;
    @(posedge proc_clk) #1;
    release dut.registers.truncation_counter.count.copy_a.q;
    release dut.registers.truncation_counter.count.copy_b.q;
    release dut.registers.truncation_counter.count.copy_c.q;
    truncation = 1'b1;
    ticks(3);
    #1 truncation = 1'b0;
    expect_register(16'h0016, 16'hFFFF, "TRUNCATIONS saturates");
    @(posedge proc_clk) #1 {latency_valid, latency} = {1'b1, 10'd345};
    @(posedge proc_clk) #1 latency_valid = 1'b0;
    expect_register(16'h0017, 16'd345, "LATENCY");
    ticks(200);
    expect_register(16'h0001, {12'd0, 1'b1, 1'b0, use_crystal, 1'b1}, "STATUS register");

    // table write goes to every copy of the kind, table read picks one copy
    spi_write(16'h2064, 16'h0ABC, status);
    for (int t = 0; t < N_TABLES; t++)
      `CHECK((table_word(t, 100) == encode12(12'hABC)) == (t >= 12 && t < 24),
             $sformatf("inverse radius write reached table %0d wrongly", t))
    spi_write(16'h400D, 16'h0321, status);
    for (int t = 24; t < N_TABLES; t++)
      `CHECK((table_word(t, 13) == encode12(12'h321)) == (t >= 32), $sformatf("window write reached table %0d wrongly", t))
    expect_register(16'h2564, 16'h0ABC, "inverse radius copy 5");
    expect_register(16'h1A07, {4'd0, pattern(10, 7)}, "bend copy 10");
    expect_register(16'h3707, {4'd0, pattern(31, 7)}, "window layer 3 region 7");
    expect_register(16'h1C07, 16'h0000, "bend copy 12 does not exist");

    // the set 1 half of the bend tables, words 0x40 to 0x7F, and no word beyond it
    spi_write(16'h1040, 16'h0000, status);
    spi_status(status);
    `CHECK(status[7] && !status[5], $sformatf("bend word 0x40 write: status 0x%02h", status))
    spi_write(16'h107F, 16'h0A5A, status);
    for (int t = 0; t < 12; t++)
      `CHECK(table_word(t, 8'h40) == encode12(12'h000) && table_word(t, 8'h7F) == encode12(12'hA5A),
             $sformatf("bend words 0x40 and 0x7F of table %0d not written", t))
    expect_register(16'h1340, 16'h0000, "bend word 0x40 copy 3");
    expect_register(16'h1B7F, 16'h0A5A, "bend word 0x7F copy 11");
    spi_write(16'h1080, 16'h0777, status);
    for (int t = 0; t < 12; t++)
      `CHECK(table_word(t, 8'h80) == encode12(pattern(t, 8'h80)), $sformatf("bend word 0x80 of table %0d written", t))
    expect_register(16'h1080, 16'h0000, "bend word 0x80 does not exist");

    // a command during a processing reset is refused and done stays 0
    #1 proc_rst = 1'b1;
    ticks(4);
    spi_write(16'h0005, 16'd100, status);
    spi_status(status);
    `CHECK(status[6] && status[5] && !status[7], $sformatf("status during reset 0x%02h", status))
    spi_read(16'h0005, reply, data, opening);
    `CHECK(reply[6] && reply[5] && !reply[7], $sformatf("read reply during reset 0x%02h", reply))
    ticks(4);
    #1 proc_rst = 1'b0;
    ticks(2);
    expect_register(16'h0005, 16'd240, "write during reset must not land");
    expect_register(16'h0003, 16'd1234, "configuration kept through a processing reset");
    expect_register(16'h000B, 16'd7000, "RINV_MAX_SET1 kept through a processing reset");

    // a write dropped by a processing reset reads as not done
    fork
      spi_write(16'h0005, 16'd200, status);
      begin
        #(40 * 2 * SPI_HALF + 0.5 * SPI_HALF);
        proc_rst = (break_mode != "dropped");
        #(100);
        proc_rst = 1'b0;
      end
    join
    spi_status(status);
    read_register(16'h0005, data, reply);
    `CHECK(!status[7] && data == 16'd240, $sformatf("dropped write: status 0x%02h, Z0_MAX %0d", status, data))

    // accesses around the end of a processing reset, one every processing tick
    for (int offset = -100; offset <= 150; offset += 10) reset_race(offset, 16'(300 + offset));

    // SPI reset alone in mid-transaction between two SCLK edges, then an access right after it
    fork
      spi_write(16'h0005, 16'd77, status);
      begin
        #(20 * 2 * SPI_HALF + 0.5 * SPI_HALF);
        spi_rst = 1'b1;
        #(3 * SPI_HALF);
        spi_rst = 1'b0;
      end
    join
    read_register(16'h0005, data, reply);
    `CHECK(data != 16'd77, "write survived an SPI reset in mid-transaction")
    spi_rst = 1'b1;
    #(SPI_HALF);
    spi_rst = 1'b0;
    spi_write(16'h0005, 16'd78, status);
    expect_register(16'h0005, 16'd78, "opening write after the SPI reset");

    // a command already handed over completes despite an SPI reset
    fork
      spi_write(16'h0004, 16'd999, status);
      begin
        #(40 * 2 * SPI_HALF + 0.5 * SPI_HALF);
        spi_rst = 1'b1;
        #(SPI_HALF);
        spi_rst = 1'b0;
      end
    join
    spi_status(status);
    `CHECK(status[7], "handed-over command lost to the SPI reset")
    expect_register(16'h0004, 16'd999, "handed-over write");

    // board reset restores the defaults, first access after it works
    #1 {proc_board_rst, proc_rst, spi_board_rst, spi_rst, xo_rst} = '1;
    #200;
    release_resets();
    spi_write(16'h0008, 16'd6, status);
    expect_register(16'h0008, 16'd6, "first write after the board reset");
    expect_register(16'h0003, 16'd6340, "RINV_MAX default after the board reset");
    expect_register(16'h000B, 16'd8191, "RINV_MAX_SET1 default after the board reset");

    // PHASE_OFFSET keeps its value on a write outside 5 to 7
    if (break_mode == "range") force dut.registers.offset_legal = 1'b1;
    spi_write(16'h0008, 16'd7, status);
    expect_register(16'h0008, 16'd7, "PHASE_OFFSET write of 7");
    foreach (illegal_offsets[i]) begin
      spi_write(16'h0008, illegal_offsets[i], status);
      spi_status(status);
      `CHECK(status[7] && !status[5], $sformatf("PHASE_OFFSET write of %0d: status 0x%02h", illegal_offsets[i], status))
      expect_register(16'h0008, 16'd7, $sformatf("PHASE_OFFSET after a write of %0d", illegal_offsets[i]));
    end
    `CHECK(dut.phase_offset == 6'd7, $sformatf("sequencer offset %0d", dut.phase_offset))
    if (break_mode == "range") release dut.registers.offset_legal;

    // scrubber corrects a single error by inverting the flagged bit
    spi_write(16'h000A, 16'd4, status);
    read_register(16'h0014, data, reply);
    corrected_before = data;
    original = table_word(14, 100);
    damaged  = original ^ 18'h00020;
    table_copy[14].memory.mem[100] = damaged;
    wait (dut.tables.now.scrub_table == 6'd15);
    `CHECK(table_word(14, 100) == original, $sformatf("scrub left 0x%05h, original 0x%05h", table_word(14, 100), original))
    read_register(16'h0014, data, reply);
    `CHECK(data == corrected_before + 1, $sformatf("ECC_CORRECTED %0d", data))

    // a double error is counted and left alone, the word damaged away from the scrub reads
    @(negedge proc_clk);
    damaged = table_word(20, 3) ^ 18'h00C00;
    table_copy[20].memory.mem[3] = damaged;
    wait (dut.tables.now.scrub_table == 6'd21);
    `CHECK(table_word(20, 3) == damaged, "scrubber wrote a double error")
    expect_register(16'h0015, 16'd1, "ECC_UNCORRECTABLE");

    // an upset of the held word between read and write-back (one copy, or two
    // copies as the bad input) leaves at most one correctable error
    @(negedge proc_clk);
    original = table_word(26, 9);
    table_copy[26].memory.mem[9] = original ^ 18'h00100;
    flipped = 1'b0;
    while (!flipped) begin
      @(negedge proc_clk);
      if (dut.tables.now.state == 3'd4 && dut.tables.now.scrub_table == 6'd26 && dut.tables.now.scrub_word == 8'd9) begin
        logic [$bits(dut.tables.copy_b.q)-1:0] upset;
        upset = dut.tables.copy_b.q ^ 'h00004;
        force dut.tables.copy_b.q = upset;
        release dut.tables.copy_b.q;
        if (break_mode == "held") begin
          upset = dut.tables.copy_c.q ^ 'h00024;
          force dut.tables.copy_b.q = upset;
          release dut.tables.copy_b.q;
          force dut.tables.copy_c.q = upset;
          release dut.tables.copy_c.q;
        end
        flipped = 1'b1;
      end
    end
    wait (dut.tables.now.scrub_table == 6'd27);
    word = table_word(26, 9);
    `CHECK(distance(word, original) <= 1, $sformatf("held-word upset left %0d errors", distance(word, original)))

    // an SPI table write never falls inside a scrub read-modify-write
    for (int k = 0; k < 12; k++) begin
      @(negedge proc_clk);
      for (int t = 0; t < 12; t++) begin
        `define DAMAGE(T) table_copy[T].memory.mem[40 + k] = table_copy[T].memory.mem[40 + k] ^ 18'h01000;
        case (t)
          0: `DAMAGE(0)  1: `DAMAGE(1)  2: `DAMAGE(2)  3: `DAMAGE(3)  4: `DAMAGE(4)  5: `DAMAGE(5)
          6: `DAMAGE(6)  7: `DAMAGE(7)  8: `DAMAGE(8)  9: `DAMAGE(9)  10: `DAMAGE(10) default: `DAMAGE(11)
        endcase
        `undef DAMAGE
      end
      wait (dut.tables.now.scrub_word == 8'(40 + k) && dut.tables.now.scrub_table < 6'd12);
      #(k * 3.0);
      spi_write(16'h1000 | 16'(40 + k), 16'h0001, status);
      for (int t = 0; t < 12; t++)
        `CHECK(table_word(t, 40 + k) == encode12(12'h001) || table_word(t, 40 + k) == (encode12(12'h001)),
               $sformatf("SPI write to bend word %0d of table %0d overwritten", 40 + k, t))
    end
    // a flip in the set 1 half of a bend table is scrubbed like any other word
    begin
      int t;
      wait (dut.tables.now.scrub_table < 6'd11 && dut.tables.now.scrub_word == 8'h10);
      t = dut.tables.now.scrub_table;
      original = table_word(t, 8'h64);
      case (t)
        0: table_copy[0].memory.mem[8'h64] = original ^ 18'h00400;
        1: table_copy[1].memory.mem[8'h64] = original ^ 18'h00400;
        2: table_copy[2].memory.mem[8'h64] = original ^ 18'h00400;
        3: table_copy[3].memory.mem[8'h64] = original ^ 18'h00400;
        4: table_copy[4].memory.mem[8'h64] = original ^ 18'h00400;
        5: table_copy[5].memory.mem[8'h64] = original ^ 18'h00400;
        6: table_copy[6].memory.mem[8'h64] = original ^ 18'h00400;
        7: table_copy[7].memory.mem[8'h64] = original ^ 18'h00400;
        8: table_copy[8].memory.mem[8'h64] = original ^ 18'h00400;
        9: table_copy[9].memory.mem[8'h64] = original ^ 18'h00400;
        default: table_copy[10].memory.mem[8'h64] = original ^ 18'h00400;
      endcase
      wait (dut.tables.now.scrub_table == 6'(t + 1));
      `CHECK(table_word(t, 8'h64) == original, $sformatf("bend word 0x64 of table %0d not repaired", t))
    end

    `CHECK(port_violations == 0, $sformatf("%0d port B ordering violations", port_violations))
    `CHECK(request_ticks > 20 && field_changes == 0,
           $sformatf("table request fields changed %0d times in %0d request ticks", field_changes, request_ticks))
    `CHECK(scrub_writes > 0, "no scrub write-back seen")
    `CHECK(miso_unknown == 0, $sformatf("%0d MISO samples not 0 or 1", miso_unknown))
    `CHECK(miso_driven_idle == 0, "MISO driven while deselected")

    finish_test("spi");
  end

  initial begin
    #20ms;
    $display("FAIL spi: time-out");
    $fatal(1);
  end

endmodule
