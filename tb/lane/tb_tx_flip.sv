// Single upsets of the output page state, compared with an undisturbed twin.
`timescale 1ns/1fs
module tb_tx_flip;

  localparam realtime LANE_PERIOD = 1000.0 / 120.0;
  localparam int      PICK_COUNT  = 55;
  localparam int      START_COUNT = 50;     // left count in the tick before the start

  // CLOCKS
  logic left_sclk = 1'b0, right_sclk = 1'b0, proc_clk = 1'b0;
  logic lane_rst = 1'b1, proc_rst = 1'b1;

  initial
    fork
      forever #(LANE_PERIOD / 2) left_sclk = ~left_sclk;
      begin
        #1.3;
        forever #(LANE_PERIOD / 2) right_sclk = ~right_sclk;
      end
    join

  always #6.25 proc_clk = ~proc_clk;

  logic [9:0] left_time = '0, right_time = '0;

  always @(posedge left_sclk) left_time <= left_time + 10'd1;
  always @(posedge right_sclk) right_time <= right_time + 10'd1;

  // REFERENCE STROBE
  int   strobe_phase = 0;
  logic left_strobe = 1'b0, right_strobe;

  always @(posedge left_sclk) begin
    strobe_phase <= (strobe_phase == 59) ? 0 : strobe_phase + 1;
    left_strobe  <= strobe_phase == 20;
  end

  strobe_sync reference_crossing (
    .src_clk(left_sclk), .pulse_in(left_strobe), .dst_clk(right_sclk),
    .dst_rst(lane_rst), .pulse_out(right_strobe));

  // DESIGN AND TWIN
  extender_pkg::sched_t sched = '0;
  logic [11:0] frame_bx = '0;
  logic        frame_orbit = 1'b0;
  logic        ev_we = 1'b0;
  logic [2:0]  ev_page = '0;
  logic [10:0] ev_rx_time = '0;
  logic [95:0] cand [12];
  logic [3:0]  cand_count = '0;

  `define INSTANCE(NAME) \
    tx_flip_path NAME ( \
      .proc_clk, .proc_rst, .left_sclk, .right_sclk, .lane_rst, .sched, .frame_bx, .frame_orbit, \
      .ev_we, .ev_page, .ev_rx_time, .cand, .cand_count, .left_time, .right_time, .left_strobe, \
      .right_strobe);

  `INSTANCE(dut)
  `INSTANCE(twin)

  // OUTPUT COMPARE
  // The lanes are compared on every lane tick, the page port on every
  // processing tick.
  int lane_differences = 0, port_differences = 0;

  // While an unprotected register of the left side is flipped, its differences
  // are counted apart.
  bit datapath_flip = 1'b0;
  int datapath_ticks = 0;

  always @(negedge left_sclk)
    if ({dut.left_bits, dut.left_aligned, dut.left_mismatch} !== {twin.left_bits, twin.left_aligned, twin.left_mismatch})
      if (datapath_flip) datapath_ticks++;
      else begin
        lane_differences++;
        if (lane_differences <= 5) $display("FAIL: left lanes %h, twin %h at %0t", dut.left_bits, twin.left_bits, $realtime);
      end

  always @(negedge right_sclk)
    if ({dut.right_bits, dut.right_aligned, dut.right_mismatch} !== {twin.right_bits, twin.right_aligned, twin.right_mismatch}) begin
      lane_differences++;
      if (lane_differences <= 5) $display("FAIL: right lanes %h, twin %h at %0t", dut.right_bits, twin.right_bits, $realtime);
    end

  always @(negedge proc_clk) begin
    bit same;
    same = {dut.fb_we, dut.fb_waddr, dut.fb_seq, dut.fb_crc[0], dut.fb_crc[1], dut.fb_fields[0], dut.fb_fields[1]}
       === {twin.fb_we, twin.fb_waddr, twin.fb_seq, twin.fb_crc[0], twin.fb_crc[1], twin.fb_fields[0], twin.fb_fields[1]};
    for (int l = 0; l < 8; l++) same &= dut.fb_wdata[l] === twin.fb_wdata[l];
    if (!same) port_differences++;
  end

  // Frames of the twin, so that a run without valid frames cannot pass
  int usable [2] = '{0, 0}, unusable [2] = '{0, 0};

  always @(negedge left_sclk)
    if (twin.left.loaded && twin.left.count == 6'(PICK_COUNT + 1))
      if (twin.left.usable) usable[0]++; else unusable[0]++;

  always @(negedge right_sclk)
    if (twin.right.loaded && twin.right.count == 6'(PICK_COUNT + 1))
      if (twin.right.usable) usable[1]++; else unusable[1]++;

  // EVENTS
  // The start is taken three to five lane ticks before the left side's pick,
  // close to the image's timing. Every eleventh event has no start and every ninth is
  // invalid, so that frames without a new page are sent as well.
  int events = 0, bx = 3400;

  initial begin
    for (int c = 0; c < 12; c++) cand[c] = '0;
    #100;
    lane_rst = 1'b0;
    proc_rst = 1'b0;
    forever begin
      do @(negedge left_sclk); while (!twin.left.loaded || twin.left.count != 6'(START_COUNT - 20));
      @(negedge proc_clk);
      ev_we      = 1'b1;
      ev_page    = 3'(events);
      ev_rx_time = {$urandom % 8 == 0, 10'($urandom)};
      @(negedge proc_clk);
      ev_we = 1'b0;
      for (int c = 0; c < 12; c++) cand[c] = {$urandom, $urandom, $urandom};
      cand_count  = 4'($urandom % 14);
      frame_bx    = 12'(bx);
      frame_orbit = bx < 20;

      do @(negedge left_sclk); while (twin.left.count != 6'(START_COUNT));
      @(negedge proc_clk);
      if (events % 11 != 10) begin
        sched.start        = 1'b1;
        sched.valid        = events % 9 != 8;
        sched.event_number = 8'(events);
      end
      @(negedge proc_clk);
      sched.start = 1'b0;
      bx = (bx + 20) % 3564;
      events++;
    end
  end

  // FLIPS
  // Every flip goes to one copy, rotating, and with +all_copies to all three
  // copies at once, which the compare must catch.
  bit          all_copies;
  logic [63:0] flip_value;
  int          flips = 0, copy = 0, missed = 0, unrepaired = 0;

  `define FLIP_ONE(PATH, COPY, BIT) \
    begin \
      flip_value = 64'(dut.PATH.COPY.q) ^ (64'd1 << (BIT)); \
      force dut.PATH.COPY.q = flip_value; \
      release dut.PATH.COPY.q; \
      if (dut.PATH.COPY.q === twin.PATH.COPY.q) missed++; \
    end

  `define FLIP_REG(PATH, BIT, CLOCK) \
    begin \
      if (all_copies) begin \
        `FLIP_ONE(PATH, copy_a, BIT) \
        `FLIP_ONE(PATH, copy_b, BIT) \
        `FLIP_ONE(PATH, copy_c, BIT) \
      end else \
        case (copy % 3) \
          0: `FLIP_ONE(PATH, copy_a, BIT) \
          1: `FLIP_ONE(PATH, copy_b, BIT) \
          default: `FLIP_ONE(PATH, copy_c, BIT) \
        endcase \
      copy++; \
      flips++; \
      repeat (8) @(negedge CLOCK); \
      if ({dut.PATH.copy_a.q, dut.PATH.copy_b.q, dut.PATH.copy_c.q} \
          !== {twin.PATH.copy_a.q, twin.PATH.copy_b.q, twin.PATH.copy_c.q}) unrepaired++; \
    end

  // The chain stages are written directly, since they are array words.
  `define FLIP_STAGE(SIDE, CHAIN, STAGE, BIT) \
    begin \
      dut.SIDE.seq_crossing.CHAIN.stage[STAGE] = dut.SIDE.seq_crossing.CHAIN.stage[STAGE] ^ 2'(1 << (BIT)); \
      if (dut.SIDE.seq_crossing.CHAIN.stage[STAGE] === twin.SIDE.seq_crossing.CHAIN.stage[STAGE]) missed++; \
    end

  `define FLIP_CHAIN(SIDE, STAGE, BIT, CLOCK) \
    begin \
      if (all_copies) begin \
        `FLIP_STAGE(SIDE, sync_a, STAGE, BIT) \
        `FLIP_STAGE(SIDE, sync_b, STAGE, BIT) \
        `FLIP_STAGE(SIDE, sync_c, STAGE, BIT) \
      end else \
        case (copy % 3) \
          0: `FLIP_STAGE(SIDE, sync_a, STAGE, BIT) \
          1: `FLIP_STAGE(SIDE, sync_b, STAGE, BIT) \
          default: `FLIP_STAGE(SIDE, sync_c, STAGE, BIT) \
        endcase \
      copy++; \
      flips++; \
      repeat (8) @(negedge CLOCK); \
      if ({dut.SIDE.seq_crossing.chain_a, dut.SIDE.seq_crossing.chain_b, dut.SIDE.seq_crossing.chain_c} \
          !== {twin.SIDE.seq_crossing.chain_a, twin.SIDE.seq_crossing.chain_b, twin.SIDE.seq_crossing.chain_c}) \
        unrepaired++; \
    end

  // MOMENTS
  `define AT_COUNT(SIDE, CLOCK, VALUE) \
    do @(negedge CLOCK); while (twin.SIDE.count != 6'(VALUE));

  `define AT_LANE_RANDOM(CLOCK) \
    repeat (1 + $urandom % 60) @(negedge CLOCK);

  `define AT_START_TICK \
    begin \
      @(posedge sched.start); \
      #1; \
    end

  `define AFTER_START(TICKS) \
    begin \
      @(posedge sched.start); \
      repeat (1 + TICKS) @(posedge proc_clk); \
      #3; \
    end

  `define TX_SIDE_FLIPS(SIDE, CLOCK) \
    begin \
      for (int b = 0; b < 3; b++) begin \
        `AT_COUNT(SIDE, CLOCK, PICK_COUNT) \
        `FLIP_REG(SIDE.pick_state, b, CLOCK) \
        `AT_COUNT(SIDE, CLOCK, PICK_COUNT + 1) \
        `FLIP_REG(SIDE.pick_state, b, CLOCK) \
        `AT_LANE_RANDOM(CLOCK) \
        `FLIP_REG(SIDE.pick_state, b, CLOCK) \
      end \
      for (int b = 0; b < 2; b++) begin \
        `AT_COUNT(SIDE, CLOCK, PICK_COUNT - 1) \
        `FLIP_CHAIN(SIDE, 0, b, CLOCK) \
        `AT_COUNT(SIDE, CLOCK, PICK_COUNT) \
        `FLIP_CHAIN(SIDE, 1, b, CLOCK) \
        `AT_LANE_RANDOM(CLOCK) \
        `FLIP_CHAIN(SIDE, 0, b, CLOCK) \
        `AT_LANE_RANDOM(CLOCK) \
        `FLIP_CHAIN(SIDE, 1, b, CLOCK) \
      end \
    end

  // DATAPATH FLIPS
  // The gearbox strobe and the registered characters are not triplicated. A flip
  // may change the line for at most one character, three lane ticks, and must
  // leave the running disparity of every lane as the twin has it.
  // +plant_disparity flips the disparity with the character, which must fail.
  bit plant_disparity;
  int datapath_flips = 0, datapath_seen = 0, datapath_long = 0, datapath_disparity = 0;

  `define DATAPATH_FLIP(PATH, BIT) \
    begin \
      `AT_LANE_RANDOM(left_sclk) \
      datapath_ticks = 0; \
      datapath_flip  = 1'b1; \
      dut.left.PATH = dut.left.PATH ^ (1 << (BIT)); \
      if (plant_disparity) dut.left.lane[0].encoder.disparity = !dut.left.lane[0].encoder.disparity; \
      repeat (60) @(negedge left_sclk); \
      datapath_flip = 1'b0; \
      datapath_flips++; \
      if (datapath_ticks != 0) datapath_seen++; \
      if (datapath_ticks > 3) datapath_long++; \
      if ({dut.left.lane[0].encoder.disparity, dut.left.lane[1].encoder.disparity, \
           dut.left.lane[2].encoder.disparity, dut.left.lane[3].encoder.disparity} \
          !== {twin.left.lane[0].encoder.disparity, twin.left.lane[1].encoder.disparity, \
               twin.left.lane[2].encoder.disparity, twin.left.lane[3].encoder.disparity}) \
        datapath_disparity++; \
    end

  int first_chunks = 0;

  initial begin
    all_copies = $test$plusargs("all_copies");
    plant_disparity = $test$plusargs("plant_disparity");
    wait (events == 4);

    fork
      begin
        // pick state and count crossing of both transmit sides
        `TX_SIDE_FLIPS(left, left_sclk)
        `TX_SIDE_FLIPS(right, right_sclk)

        // completed-page count of the frame builder
        for (int b = 0; b < 2; b++) begin
          `AT_START_TICK
          `FLIP_REG(builder.page_counter, b, proc_clk)
          `AFTER_START(0)
          if (dut.fb_we && dut.fb_waddr[2:0] == 3'd0) first_chunks++;
          `FLIP_REG(builder.page_counter, b, proc_clk)
          `AFTER_START(3)
          `FLIP_REG(builder.page_counter, b, proc_clk)
          `AT_COUNT(left, left_sclk, PICK_COUNT + 1)
          `FLIP_REG(builder.page_counter, b, proc_clk)
        end

        for (int k = 0; k < 6; k++) begin
          `DATAPATH_FLIP(gear, 1)
          `DATAPATH_FLIP(lane[3].encoder.even_code, 1)
          `DATAPATH_FLIP(lane[0].encoder.odd_code, 0)
        end

        repeat (4 * 40) @(posedge proc_clk);
      end

      // a failing run stops one frame after its first lane difference
      begin
        wait (lane_differences != 0);
        repeat (60) @(negedge left_sclk);
      end
    join_any
    finish_run();
  end

  task automatic finish_run();
    bit    good;
    string mode;
    mode = all_copies ? "all copies" : "one copy";
    good = lane_differences == 0 && port_differences == 0 && missed == 0 && unrepaired == 0
        && first_chunks == 2 && usable[0] >= 20 && usable[1] >= 20 && unusable[0] >= 2 && unusable[1] >= 2
        && datapath_seen >= 6 && datapath_long == 0 && datapath_disparity == 0;
    $display("%s: tb_tx_flip %s, %0d flips over %0d events, %0d lane and %0d page port differences, %0d missed, %0d unrepaired, usable picks %0d/%0d, unusable %0d/%0d",
             good ? "PASS" : "FAIL", mode, flips, events, lane_differences, port_differences, missed,
             unrepaired, usable[0], usable[1], unusable[0], unusable[1]);
    $display("%s: %0d datapath flips, %0d seen on the line, %0d longer than 3 ticks, %0d with another disparity",
             good ? "PASS" : "FAIL", datapath_flips, datapath_seen, datapath_long, datapath_disparity);
    if (!good) $fatal(1);
    $finish;
  endtask

  initial begin
    #200us;
    $display("FAIL: tb_tx_flip time-out after %0d flips", flips);
    $fatal(1);
  end

endmodule

// Frame builder feeding both transmit sides, as in the image.
module tx_flip_path (
  input  logic                 proc_clk,
  input  logic                 proc_rst,
  input  logic                 left_sclk,
  input  logic                 right_sclk,
  input  logic                 lane_rst,
  input  extender_pkg::sched_t sched,
  input  logic [11:0]          frame_bx,
  input  logic                 frame_orbit,
  input  logic                 ev_we,
  input  logic [2:0]           ev_page,
  input  logic [10:0]          ev_rx_time,
  input  logic [95:0]          cand [12],
  input  logic [3:0]           cand_count,
  input  logic [9:0]           left_time,
  input  logic [9:0]           right_time,
  input  logic                 left_strobe,
  input  logic                 right_strobe
);

  logic        fb_we;
  logic [3:0]  fb_waddr;
  logic [23:0] fb_wdata [8];
  logic [63:0] fb_crc [2];
  logic [31:0] fb_fields [2];
  logic [1:0]  fb_seq;

  frame_builder builder (
    .clk(proc_clk), .rst(proc_rst), .sched_a(sched), .sched_b(sched), .sched_c(sched), .frame_bx,
    .frame_orbit, .ev_we, .ev_page, .ev_rx_time, .cand, .cand_count, .fb_we, .fb_waddr, .fb_wdata,
    .fb_crc, .fb_fields, .fb_seq);

  logic [3:0]  left_out [4], right_out [4];
  logic [15:0] left_bits, right_bits;
  logic        left_aligned, right_aligned, left_mismatch, right_mismatch;

  tx_side_core #(.FIRST_LANE(0), .TX_FRAME_OFFSET(55)) left (
    .sclk(left_sclk), .lane_rst, .out_bits(left_out), .lane_time(left_time), .ref_strobe(left_strobe),
    .ref_orbit(1'b0), .peer_mark(1'b0), .peer_loaded(1'b0), .mark(),
    .fb_clk(proc_clk), .fb_we, .fb_waddr, .fb_wdata, .fb_crc, .fb_fields, .fb_seq,
    .aligned(left_aligned), .mismatch_pulse(left_mismatch));

  tx_side_core #(.FIRST_LANE(4), .TX_FRAME_OFFSET(55 - lane_pkg::STROBE_TICKS)) right (
    .sclk(right_sclk), .lane_rst, .out_bits(right_out), .lane_time(right_time), .ref_strobe(right_strobe),
    .ref_orbit(1'b0), .peer_mark(1'b0), .peer_loaded(1'b0), .mark(),
    .fb_clk(proc_clk), .fb_we, .fb_waddr, .fb_wdata, .fb_crc, .fb_fields, .fb_seq,
    .aligned(right_aligned), .mismatch_pulse(right_mismatch));

  assign left_bits  = {left_out[0], left_out[1], left_out[2], left_out[3]};
  assign right_bits = {right_out[0], right_out[1], right_out[2], right_out[3]};

endmodule
