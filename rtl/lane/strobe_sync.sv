// Pulse synchronizer between two lane clocks of the same frequency.
module strobe_sync (
  input  logic src_clk,
  input  logic pulse_in,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic pulse_out   // two to three destination ticks after pulse_in
);

  // The toggle has an initial value and no reset, because clearing it in a
  // source reset would send a false pulse whenever it was high.
  /* verilator lint_off PROCASSINIT */
  logic toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [2:0] sync, settled;

  always_ff @(posedge src_clk)
    if (pulse_in) toggle <= !toggle;

  // A destination reset clears the chain while the toggle may be high, so the
  // output is held off until the last stage has taken a synchronized value.
  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      sync    <= '0;
      settled <= '0;
    end else begin
      sync    <= {sync[1:0], toggle};
      settled <= {settled[1:0], 1'b1};
    end

  assign pulse_out = settled[2] && (sync[2] ^ sync[1]);

endmodule
