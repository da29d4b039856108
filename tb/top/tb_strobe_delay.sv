// Strobe crossings between the lane clocks with their synchronizer inputs one lane tick late.
`timescale 1ns/1fs
`ifndef TB_PORT_SHELL
`ifndef TB_IMAGE_MODEL
`ifndef TB_NETLIST

// With +strobe_late the first stage of every chain of a strobe crossing is overwritten 1 ns after
// each destination edge with the relay level of one tick earlier, which is what a routed
// relay-to-chain delay above one lane period less setup and skew gives on the device. The second
// stage samples only at edges, so it sees exactly the input one destination tick late. A force on
// the chain input was tried first and reached the chain two ticks late in Verilator.
`define STROBE_LATE(name, destination)                                                       \
  logic [2:0] name``_last = '0, name``_older = '0;                                           \
  always @(posedge tb_extender.dut.destination) if (late) begin                              \
    #1;                                                                                      \
    tb_extender.dut.name.crossing.sync_a.stage[0] = name``_older[0];                         \
    tb_extender.dut.name.crossing.sync_b.stage[0] = name``_older[1];                         \
    tb_extender.dut.name.crossing.sync_c.stage[0] = name``_older[2];                         \
    name``_older = name``_last;                                                              \
    name``_last = {tb_extender.dut.name.relay_level[2], tb_extender.dut.name.relay_level[1],  \
                   tb_extender.dut.name.relay_level[0]};                                     \
  end

module tb_strobe_delay;
  import tb_report_pkg::*;

  bit late = 1'b0;

  initial late = $test$plusargs("strobe_late");

  `STROBE_LATE(mark_crossing, sclk_right)
  `STROBE_LATE(reference_right_crossing, sclk_right)
  `STROBE_LATE(mark_right_crossing, sclk_right)
  `STROBE_LATE(reference_left_crossing, sclk_left)
  `STROBE_LATE(mark_left_crossing, sclk_left)

  // MEASURED DEPTH
  // Lane ticks from the lane timer mark to its synchronized copy on the right side, noted once
  // after the image is ready, so that every log shows the depth of its run.
  int ticks = 0;
  bit counting = 1'b0;
  bit noted = 1'b0;

  always @(posedge tb_extender.dut.sclk_right) begin
    if (counting) ticks++;
    if (!noted && !counting && tb_extender.image_ready && tb_extender.dut.mark_left) begin
      counting = 1'b1;
      ticks = 0;
    end
    if (counting && tb_extender.dut.mark_right_sync) begin
      if (late) note($sformatf("lane timer mark crossed in %0d lane ticks, strobe inputs one tick late", ticks));
      else      note($sformatf("lane timer mark crossed in %0d lane ticks", ticks));
      counting = 1'b0;
      noted = 1'b1;
    end
  end

endmodule

bind tb_extender tb_strobe_delay strobe_delay ();

`undef STROBE_LATE

`endif
`endif
`endif
