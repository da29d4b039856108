// Reset of one clock domain, asserted asynchronously and released on the domain clock.
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic async_rst,         // active high, any domain
  output logic rst
);

  logic released;

  // Three chains clear on the request and shift in ones, and the vote of their
  // last stages drives the reset. An upset in one chain is outvoted, where a
  // single chain would reset the whole domain for up to three ticks. The vote
  // is a LUT on the reset network. Its inputs only move together in one
  // direction, so its output moves once.
  sync_tmr #(.STAGES(STAGES)) chains (
    .clk, .rst(async_rst), .in_a(1'b1), .in_b(1'b1), .in_c(1'b1), .q(released));

  assign rst = !released;

endmodule
