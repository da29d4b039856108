// Reference lane choice: lowest usable lane, sticky once loaded, two-tick loss rule, lane mux and upsets of the copies.
`timescale 1ns/1ps
module tb_reference;
  import extender_pkg::*;

  `include "check.svh"

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.25 clk = ~clk;

  logic [N_LANES_IN-1:0] lane_enable = '1;
  logic [N_LANES_IN-1:0] lane_aligned = '1;
  logic                  phase_loaded = 1'b0;
  logic [1:0]            mb_seq  [N_LANES_IN];
  logic [13:0]           mb_head [N_LANES_IN];
  logic [1:0]            ref_seq;
  logic [13:0]           ref_head;
  logic                  ref_switch;
  logic [4:0]            ref_lane;
  logic [4:0]            ref_lane_copy [3];
  logic                  ref_ready;
  logic [N_LANES_IN-1:0] aligned_copy [3];

  assign aligned_copy = '{lane_aligned, lane_aligned, lane_aligned};

  reference_select dut (
    .clk, .rst, .lane_enable, .lane_aligned(aligned_copy), .phase_loaded, .mb_seq, .mb_head,
    .ref_seq, .ref_head, .ref_switch, .ref_lane, .ref_lane_copy, .ref_ready);

  // UNDISTURBED TWIN
  logic [1:0]  twin_seq;
  logic [13:0] twin_head;
  logic        twin_switch, twin_ready;
  logic [4:0]  twin_lane, twin_lane_copy [3];

  reference_select twin (
    .clk, .rst, .lane_enable, .lane_aligned(aligned_copy), .phase_loaded, .mb_seq, .mb_head,
    .ref_seq(twin_seq), .ref_head(twin_head), .ref_switch(twin_switch), .ref_lane(twin_lane),
    .ref_lane_copy(twin_lane_copy), .ref_ready(twin_ready));

  // Every lane shows its own number in its head and a sequence that moves each tick
  int tick = 0;

  always @(posedge clk) begin
    tick <= tick + 1;
    for (int l = 0; l < N_LANES_IN; l++) begin
      mb_seq[l]  <= 2'(tick + l);
      mb_head[l] <= 14'(l);
    end
  end

  // MUX MONITOR
  // The mux shows the chosen lane one tick after the choice, and ref_switch marks
  // exactly that tick.
  logic [4:0] lane_before = '0, lane_older = '0;
  int         switches = 0;
  bit         upset = 1'b0;

  always @(negedge clk) if (!rst && !upset) begin
    `CHECK(ref_head == 14'(lane_before), $sformatf("mux shows lane %0d, chosen %0d", ref_head, lane_before))
    `CHECK(ref_seq == mb_seq[lane_before], "mux sequence differs from the chosen lane")
    `CHECK(ref_switch == (lane_before != lane_older), "switch pulse not on the tick the mux changed")
    for (int c = 0; c < 3; c++) `CHECK(ref_lane_copy[c] == ref_lane, "copies of the choice differ")
  end

  int differences = 0;

  always @(negedge clk) if (!upset)
    if ({ref_seq, ref_head, ref_switch, ref_lane, ref_lane_copy[0], ref_lane_copy[1], ref_lane_copy[2], ref_ready}
        !== {twin_seq, twin_head, twin_switch, twin_lane, twin_lane_copy[0], twin_lane_copy[1], twin_lane_copy[2],
             twin_ready})
      differences++;

  always @(posedge clk) begin
    if (!rst && ref_switch) switches <= switches + 1;
    lane_older  <= lane_before;
    lane_before <= ref_lane;
  end

  task automatic ticks(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  function automatic int lowest_of(logic [N_LANES_IN-1:0] lanes);
    for (int l = 0; l < N_LANES_IN; l++) if (lanes[l]) return l;
    return 0;
  endfunction

  task automatic expect_lane(int lane, string message);
    `CHECK(ref_lane == 5'(lane), $sformatf("%s: lane %0d, expected %0d", message, ref_lane, lane))
  endtask

  // FLIP HELPERS
  logic [63:0] flip_value;
  int          flips = 0, unrepaired = 0;
  bit          flipping = 1'b0;

  `define FLIP_ONE(COPY, BIT) \
    begin \
      flip_value = 64'(dut.COPY.q) ^ (64'd1 << (BIT)); \
      force dut.COPY.q = flip_value; \
      release dut.COPY.q; \
    end

  // Lane losses of one and of several ticks, so that flips meet changes of the choice
  always @(posedge clk) begin
    #2;
    if (flipping) case ($urandom % 8)
      0: lane_aligned = lane_aligned & ~(24'd1 << ref_lane);
      1: lane_aligned = '1;
      2: lane_aligned[$urandom % N_LANES_IN] = 1'b0;
      3: phase_loaded = !phase_loaded;
      default: ;
    endcase
  end

  // SCENARIO
  int switches_seen;

  initial begin
    ticks(3);
    rst = 1'b0;
    ticks(4);
    expect_lane(0, "after reset");
    `CHECK(switches == 0, "switch pulse after reset")

    `CHECK(ref_ready, "transmit loads not allowed with every lane aligned")

    // unloaded: follows the lowest usable lane at once, enable and alignment alike
    lane_enable[0] = 1'b0;
    ticks(3);
    expect_lane(1, "lane 0 disabled, unloaded");
    `CHECK(ref_ready, "transmit loads not allowed with every enabled lane aligned")
    `CHECK(switches == 1, $sformatf("%0d switch pulses for one change", switches))
    lane_aligned[1] = 1'b0;
    ticks(3);
    expect_lane(2, "lane 1 unaligned, unloaded");
    `CHECK(!ref_ready, "transmit loads allowed with an enabled lane unaligned and no phase")
    lane_enable[0] = 1'b1;
    lane_aligned[1] = 1'b1;
    ticks(3);
    expect_lane(0, "lanes 0 and 1 back, unloaded");

    // loaded: the reference stays while usable, and a returning lane does not take over
    lane_enable[0] = 1'b0;
    ticks(3);
    expect_lane(1, "lane 0 disabled");
    phase_loaded = 1'b1;
    lane_enable[0] = 1'b1;
    lane_aligned[5] = 1'b0;
    ticks(10);
    expect_lane(1, "lane 0 back while loaded");
    `CHECK(ref_ready, "transmit loads not allowed with the phase loaded")
    lane_aligned[5] = 1'b1;

    // one tick of lost alignment is an upset and changes nothing; +break=glitch makes it two
    switches_seen = switches;
    @(posedge clk);
    #1 lane_aligned[1] = 1'b0;
    if (break_mode == "glitch") @(posedge clk);
    @(posedge clk);
    #1 lane_aligned[1] = 1'b1;
    ticks(5);
    expect_lane(1, "one tick without alignment");
    `CHECK(switches == switches_seen, "switch pulse on one tick without alignment")

    // a lasting loss moves to the lowest usable lane on the second tick
    @(posedge clk);
    #1 lane_aligned[1] = 1'b0;
    @(posedge clk);
    #1 expect_lane(1, "first tick of the loss");
    @(posedge clk);
    #1 expect_lane(0, "second tick of the loss");

    // the whole left side goes, then a right lane is the reference
    lane_aligned[11:0] = '0;
    ticks(3);
    expect_lane(12, "left side in reset");
    lane_aligned[11:0] = '1;
    ticks(5);
    expect_lane(12, "left side back");

    // a disabled lane is never taken, and with no usable lane the choice is kept
    lane_enable[12] = 1'b0;
    lane_enable[13] = 1'b0;
    lane_aligned[11:0] = '0;
    ticks(3);
    expect_lane(14, "lanes 12 and 13 disabled");
    lane_aligned = '0;
    ticks(5);
    expect_lane(14, "no usable lane");
    lane_aligned[23] = 1'b1;
    ticks(3);
    expect_lane(23, "only lane 23 usable");

    // An upset in the one-hot select shows two lanes for one tick. Both that tick
    // and the one that repairs it must be flagged, so the sequencer takes neither.
    @(negedge clk);
    upset = 1'b1;
    #1 dut.select = dut.select | 24'h000100;
    #1 `CHECK(ref_switch, "upset in the select not flagged")
    @(negedge clk);
    `CHECK(ref_switch, "tick after an upset in the select not flagged")
    @(negedge clk);
    `CHECK(!ref_switch, "flag stays after an upset in the select")
    upset = 1'b0;

    // random lane patterns, sparse and dense: the grouped encoder against a plain search
    for (int i = 0; i < 4000; i++) begin
      @(negedge clk);
      lane_enable  = (i % 2) ? 24'($urandom) : 24'($urandom | $urandom);
      lane_aligned = (i % 3) ? 24'($urandom & $urandom & $urandom) : 24'($urandom);
      #1 `CHECK(dut.copy_a.lowest == 5'(lowest_of(lane_enable & lane_aligned)),
                $sformatf("lowest usable lane %0d for %06h", dut.copy_a.lowest, lane_enable & lane_aligned))
      `CHECK(dut.copy_b.lowest == dut.copy_a.lowest && dut.copy_c.lowest == dut.copy_a.lowest,
             "copies find different lowest lanes")
    end
    `CHECK(differences == 0, $sformatf("twin differed on %0d ticks before the flips", differences))

    // FLIPS
    // Every bit of every copy once, while the lane flags change under a loaded
    // phase. +break=double flips the same bit in a second copy and must show.
    phase_loaded = 1'b1;
    lane_enable = '1;
    lane_aligned = '1;
    ticks(4);
    switches_seen = switches;
    flipping = 1'b1;
    for (int c = 0; c < 3; c++)
      for (int b = 0; b < $bits(dut.copy_a.q); b++) begin
        repeat (2 + $urandom % 6) @(posedge clk);
        #3;
        case (c)
          0: `FLIP_ONE(copy_a, b)
          1: `FLIP_ONE(copy_b, b)
          default: `FLIP_ONE(copy_c, b)
        endcase
        if (break_mode == "double") `FLIP_ONE(copy_c, b)
        flips++;
        repeat (2) @(posedge clk);
        #1;
        if (dut.copy_a.q !== twin.copy_a.q || dut.copy_b.q !== twin.copy_b.q || dut.copy_c.q !== twin.copy_c.q)
          unrepaired++;
      end
    flipping = 1'b0;
    `CHECK(flips == 3 * $bits(dut.copy_a.q), $sformatf("only %0d flips", flips))
    `CHECK(switches - switches_seen >= 20, $sformatf("only %0d lane changes during the flips", switches - switches_seen))
    `CHECK(unrepaired == 0, $sformatf("%0d flips not repaired", unrepaired))
    `CHECK(differences == 0, $sformatf("outputs differed from the twin on %0d ticks", differences))
    $display("flips %0d, lane changes %0d", flips, switches - switches_seen);

    // a processing reset starts again from the lowest usable lane
    lane_aligned = '1;
    lane_enable = '1;
    rst = 1'b1;
    phase_loaded = 1'b0;
    ticks(2);
    rst = 1'b0;
    ticks(3);
    expect_lane(0, "after the second reset");

    finish_test("reference");
  end

endmodule
