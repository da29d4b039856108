// Sampling margins of one receive lane while it is aligned, bound into rx_lane.
`timescale 1ns/1ps
module eye_margin #(
  parameter realtime SETUP = 0.284,
  parameter realtime HOLD  = 0.098
) (
  input logic eclk,
  input logic delayed,
  input logic aligned
);

  realtime last_change = -1.0, last_edge = -1.0;
  realtime least_before = 1.0e6, least_after = 1.0e6;
  int      edges = 0;

  // Time from the last change of the delayed line to each sampling edge. A loss
  // of alignment starts the figures again, so they belong to the last aligned stretch.
  always @(posedge eclk or negedge eclk) begin
    if (!aligned) begin
      least_before = 1.0e6;
      least_after  = 1.0e6;
      edges        = 0;
    end else if (last_change >= 0.0) begin
      if ($realtime - last_change < least_before) least_before = $realtime - last_change;
      edges++;
    end
    last_edge = $realtime;
  end

  // Time from the last sampling edge to each change
  always @(posedge delayed or negedge delayed) begin
    if (aligned && last_edge >= 0.0 && $realtime - last_edge < least_after)
      least_after = $realtime - last_edge;
    last_change = $realtime;
  end

  final
    $display("EYE %m: %0d edges aligned, setup slack %0.0f ps, hold slack %0.0f ps", edges,
             (least_before - SETUP) * 1000.0, (least_after - HOLD) * 1000.0);

endmodule

bind rx_lane eye_margin margin (.eclk, .delayed, .aligned);
