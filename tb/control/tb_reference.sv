// Reference lane choice: lowest usable lane, sticky once loaded, two-tick loss rule and lane mux.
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

  reference_select dut (.*);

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
      #1 `CHECK(dut.lowest == 5'(lowest_of(lane_enable & lane_aligned)),
                $sformatf("lowest usable lane %0d for %06h", dut.lowest, lane_enable & lane_aligned))
    end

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
