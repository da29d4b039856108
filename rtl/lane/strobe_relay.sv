// One copy of a strobe level registered on its source clock, kept apart so that the copies stay three.
(* keep_hierarchy *)
module strobe_relay (
  input  logic clk,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk) q <= d;

endmodule
