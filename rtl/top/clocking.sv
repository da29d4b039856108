// Clock generation for the image, locked to the bunch clock or to the crystal.
module clock_generation (
  input  logic bx_clk,
  input  logic xo_clk,
  input  logic xo_rst,            // crystal-domain reset
  input  logic use_crystal,       // crystal domain, from the clock monitor

  output logic proc_clk,
  output logic eclk_left,
  output logic sclk_left,
  output logic eclk_right,
  output logic sclk_right,

  output logic xo_clk_buffered,
  output logic bx_clk_buffered,
  output logic pll_bx_lock,       // asynchronous
  output logic pll_xo_lock,       // asynchronous
  output logic edge_on_crystal,   // crystal domain, bridge select in force
  output logic edge_switching     // crystal domain, lanes must stay in reset
);

  // PLLS
  // 40 MHz in, VCO 480 MHz, CLKOP 240 MHz for the edge clocks, CLKOS 80 MHz for processing.
  logic bx_240, bx_80, xo_240, xo_80;

  /* verilator lint_off PINCONNECTEMPTY */  // unused PLL outputs

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(6), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0)
  ) pll_bx (
    .CLKI(bx_clk), .CLKFB(bx_240),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(bx_240), .CLKOS(bx_80), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_bx_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(6), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0)
  ) pll_xo (
    .CLKI(xo_clk), .CLKFB(xo_240),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(xo_240), .CLKOS(xo_80), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_xo_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // REFERENCE CLOCKS TO THE FABRIC
  DCCA xo_buffer (.CLKI(xo_clk), .CE(1'b1), .CLKO(xo_clk_buffered));
  DCCA bx_buffer (.CLKI(bx_clk), .CE(1'b1), .CLKO(bx_clk_buffered));

  // PROCESSING CLOCK
  // SEL0 requests CLK0 and SEL1 requests CLK1, so the two are driven one-hot. The glitchless
  // switch waits for a falling edge of the old clock, which a PLL without reference still gives.
  logic bx_80_global, xo_80_global;

  DCCA bx_80_buffer (.CLKI(bx_80), .CE(1'b1), .CLKO(bx_80_global));
  DCCA xo_80_buffer (.CLKI(xo_80), .CE(1'b1), .CLKO(xo_80_global));

  DCSC #(.DCSMODE("NEG")) proc_select (
    .CLK0(bx_80_global), .CLK1(xo_80_global),
    .SEL0(!use_crystal), .SEL1(use_crystal), .MODESEL(1'b0),
    .DCSOUT(proc_clk)
  );

  // EDGE CLOCK SWITCH SEQUENCE
  // The bridge select is a plain multiplexer, so the edge clock is stopped around the switch
  // and the dividers are reset while it is stopped. They restart on the same edge clock edge,
  // which keeps the IDDRX2F and ODDRX2F gearing aligned with the lane clocks.
  typedef enum logic [2:0] {STOPPED, SELECT, RELEASE, START, RUNNING} sequence_t;

  localparam logic [3:0] LAST_STEP = 4'd7;  // 8 crystal periods per step, far above the few edge clocks needed

  typedef struct packed {
    sequence_t  state;
    logic [3:0] step_count;
    logic       bridge_sel;
    logic       eclk_stop;
    logic       divider_reset;
  } switch_t;

  localparam switch_t SWITCH_RESET = {STOPPED, 4'd0, 1'b1, 1'b1, 1'b1};  // stopped, bridge on the crystal

  sequence_t  state;
  logic       bridge_sel;
  logic       eclk_stop;
  logic       divider_reset;
  logic [1:0] bx_lock_sync, xo_lock_sync;
  logic       target_locked;

  always_ff @(posedge xo_clk_buffered or posedge xo_rst)
    if (xo_rst) begin
      bx_lock_sync <= '0;
      xo_lock_sync <= '0;
    end else begin
      bx_lock_sync <= {bx_lock_sync[0], pll_bx_lock};
      xo_lock_sync <= {xo_lock_sync[0], pll_xo_lock};
    end

  assign target_locked = use_crystal ? xo_lock_sync[1] : bx_lock_sync[1];

  function automatic switch_t switch_step(input switch_t now, input logic crystal, input logic locked);
    switch_t next;

    next = now;
    next.step_count = (now.step_count == LAST_STEP) ? '0 : now.step_count + 1'b1;
    unique case (now.state)
      STOPPED:
        if (now.step_count == LAST_STEP && locked) begin
          next.state      = SELECT;
          next.bridge_sel = crystal;
        end
      SELECT:
        if (now.step_count == LAST_STEP) begin
          next.state         = RELEASE;
          next.divider_reset = 1'b0;
        end
      RELEASE:
        if (now.step_count == LAST_STEP) begin
          next.state     = START;
          next.eclk_stop = 1'b0;
        end
      START:
        if (now.step_count == LAST_STEP)
          next.state = RUNNING;
      RUNNING:
        if (crystal != now.bridge_sel) begin
          next.state         = STOPPED;
          next.step_count    = '0;
          next.eclk_stop     = 1'b1;
          next.divider_reset = 1'b1;
        end
      default:
        next.state = STOPPED;
    endcase
    return next;
  endfunction

  // The switch sequence is triplicated, because a flipped select or stop restarts the edge
  // clocks and resets both lane sides. Each copy steps from its own voter.
  switch_t switch_voted [3];
  switch_t switch_next [3];

  for (genvar k = 0; k < 3; k++) begin : switch_logic
    assign switch_next[k] = switch_step(switch_voted[k], use_crystal, target_locked);
  end

  if (1) begin : switch_state
    switch_t reg_a, reg_b, reg_c;

    tmr_cell #(.WIDTH($bits(switch_t)), .RESET_VALUE(SWITCH_RESET), .ALWAYS_LOAD(1'b1)) copy_a (
      .clk(xo_clk_buffered), .rst(xo_rst), .load(1'b1), .d(switch_next[0]), .peer_1(reg_b),
      .peer_2(reg_c), .q(reg_a), .voted(switch_voted[0]));
    tmr_cell #(.WIDTH($bits(switch_t)), .RESET_VALUE(SWITCH_RESET), .ALWAYS_LOAD(1'b1)) copy_b (
      .clk(xo_clk_buffered), .rst(xo_rst), .load(1'b1), .d(switch_next[1]), .peer_1(reg_c),
      .peer_2(reg_a), .q(reg_b), .voted(switch_voted[1]));
    tmr_cell #(.WIDTH($bits(switch_t)), .RESET_VALUE(SWITCH_RESET), .ALWAYS_LOAD(1'b1)) copy_c (
      .clk(xo_clk_buffered), .rst(xo_rst), .load(1'b1), .d(switch_next[2]), .peer_1(reg_a),
      .peer_2(reg_b), .q(reg_c), .voted(switch_voted[2]));
  end

  switch_t switch_out;

  assign switch_out    = switch_voted[0];
  assign state         = switch_out.state;
  assign bridge_sel    = switch_out.bridge_sel;
  assign eclk_stop     = switch_out.eclk_stop;
  assign divider_reset = switch_out.divider_reset;

  assign edge_on_crystal = bridge_sel;
  assign edge_switching  = (state != RUNNING);

  // EDGE CLOCKS
  // One bridge serves both sides. Its sync stage drives edge clock 1 of banks 2, 3, 6 and 7.
  logic bridge_clk, eclk;

  ECLKBRIDGECS edge_select (.CLK0(bx_240), .CLK1(xo_240), .SEL(bridge_sel), .ECSOUT(bridge_clk));
  ECLKSYNCB edge_sync (.ECLKI(bridge_clk), .STOP(eclk_stop), .ECLKO(eclk));

  assign eclk_left  = eclk;
  assign eclk_right = eclk;

  // LANE CLOCKS
  // One divider per side, fed from the edge clock of its own banks. Both leave reset while the
  // edge clock is stopped and start on its first edge, so the two lane clocks stay in phase.
  // The packer of nextpnr-ecp5 would put both on the right site whatever their BEL attribute
  // says, so flow/divider_sites.py places the left one.
  (* BEL = "X0/Y46/CLKDIV1" *)
  CLKDIVF #(.DIV("2.0")) left_divider (
    .CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(sclk_left));

  (* BEL = "X126/Y46/CLKDIV1" *)
  CLKDIVF #(.DIV("2.0")) right_divider (
    .CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(sclk_right));

endmodule
