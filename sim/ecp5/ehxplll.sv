// Behavioural EHXPLLL for testbenches: follows the reference period and reports lock.
`timescale 1ps / 1fs
/* verilator lint_off BLKSEQ */ /* verilator lint_off PROCASSINIT */ /* verilator lint_off ZERODLY */ /* verilator lint_off WIDTHEXPAND */ /* verilator lint_off UNUSEDPARAM */ /* verilator lint_off UNUSEDSIGNAL */  // behavioural model
module EHXPLLL #(
  parameter int    CLKI_DIV = 1,
  parameter int    CLKFB_DIV = 1,
  parameter int    CLKOP_DIV = 8,
  parameter int    CLKOS_DIV = 8,
  parameter int    CLKOS2_DIV = 8,
  parameter int    CLKOS3_DIV = 8,
  parameter        CLKOP_ENABLE = "ENABLED",
  parameter        CLKOS_ENABLE = "DISABLED",
  parameter        CLKOS2_ENABLE = "DISABLED",
  parameter        CLKOS3_ENABLE = "DISABLED",
  parameter int    CLKOP_CPHASE = 0,
  parameter int    CLKOS_CPHASE = 0,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOP_FPHASE = 0,
  parameter int    CLKOS_FPHASE = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter        FEEDBK_PATH = "CLKOP",
  // Synthesis writes every primitive parameter into the netlist. These are accepted and not modelled.
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter        CLKOP_TRIM_POL = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter        CLKOS_TRIM_POL = "RISING",
  parameter        DPHASE_SOURCE = "DISABLED",
  parameter        INTFB_WAKE = "DISABLED",
  parameter        INT_LOCK_STICKY = "ENABLED",
  parameter        OUTDIVIDER_MUXA = "DIVA",
  parameter        OUTDIVIDER_MUXB = "DIVB",
  parameter        OUTDIVIDER_MUXC = "DIVC",
  parameter        OUTDIVIDER_MUXD = "DIVD",
  parameter        PLLRST_ENA = "DISABLED",
  parameter int    PLL_LOCK_DELAY = 200,
  parameter int    PLL_LOCK_MODE = 0,
  parameter        REFIN_RESET = "DISABLED",
  parameter        STDBY_ENABLE = "DISABLED",
  parameter        SYNC_ENABLE = "DISABLED",
  parameter int    LOCK_CYCLES = 64,     // reference cycles from a stable input to LOCK
  parameter int    LOST_PERIODS = 3      // missing reference periods before LOCK drops
) (
  input  logic CLKI, CLKFB,
  input  logic PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic STDBY, PLLWAKESYNC, RST,
  input  logic ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3,
  output logic LOCK, INTLOCK, REFCLK, CLKINTFB
);

  // REFERENCE TRACKING
  // The VCO period follows the last measured reference period, so a reference with a ppm
  // offset gives outputs with the same offset. Without reference the VCO holds its last
  // period, as the analogue loop drifts only slowly, and LOCK drops.
  realtime last_edge = 0;
  realtime reference_period = 0;
  realtime vco_period = 0;
  int      stable_cycles = 0;

  initial begin
    LOCK = 1'b0;
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
  end

  always @(posedge CLKI or posedge RST)
    if (RST) begin
      stable_cycles = 0;
      LOCK = 1'b0;
    end else begin
      if (last_edge > 0) begin
        realtime measured;
        measured = $realtime - last_edge;
        if (reference_period > 0 && (measured > 1.01 * reference_period || measured < 0.99 * reference_period))
          stable_cycles = 0;
        else if (stable_cycles < LOCK_CYCLES)
          stable_cycles++;
        reference_period = measured;
        vco_period = measured * CLKI_DIV / (CLKFB_DIV * feedback_divider());
      end
      last_edge = $realtime;
      LOCK = (stable_cycles >= LOCK_CYCLES);
    end

  always begin
    #(1ns);
    if (LOCK && reference_period > 0 && $realtime - last_edge > LOST_PERIODS * reference_period) begin
      LOCK = 1'b0;
      stable_cycles = 0;
    end
  end

  function automatic int feedback_divider();
    case (FEEDBK_PATH)
      "CLKOS":  return CLKOS_DIV;
      "CLKOS2": return CLKOS2_DIV;
      "CLKOS3": return CLKOS3_DIV;
      default:  return CLKOP_DIV;
    endcase
  endfunction

  // OUTPUTS
  // Every edge is placed at its exact time from the start of the present VCO period and
  // rounded once. A delay of a rounded half period gains 0.67 fs on every 240 MHz cycle
  // (2083.333 ps at 1 fs precision), which adds up to 2.6 ns against the reference in 16 ms.
  // The secondary outputs start 1 ps after CLKOP. The primitive aligns them, and the model has
  // no clock network delay, so a lane clock edge and a processing clock edge would otherwise
  // fall in one time step and be ordered by the simulator's delta cycles. With the lag the
  // lane clock edge comes first in every simulator, the order for which the page count margin
  // of the top-level runs is derived.
  localparam realtime SECONDARY_LAG = 1.0;

  realtime origin [4];                   // exact time of the last edge before a period change
  realtime half_period [4];
  longint  edges [4];

  initial for (int k = 0; k < 4; k++) begin
    origin[k] = 0;
    half_period[k] = 0;
    edges[k] = 0;
  end

  function automatic realtime next_edge(input int k, input int divider);
    realtime half = vco_period * divider / 2.0;
    if (half != half_period[k]) begin
      origin[k] = (half_period[k] == 0) ? $realtime + ((k == 0) ? 0.0 : SECONDARY_LAG)
                                        : origin[k] + edges[k] * half_period[k];
      half_period[k] = half;
      edges[k] = 0;
    end
    edges[k]++;
    return origin[k] + edges[k] * half - $realtime;
  endfunction

  always begin
    if (vco_period == 0) #(1ns);
    else #(next_edge(0, CLKOP_DIV)) CLKOP = ENCLKOP && CLKOP_ENABLE == "ENABLED" ? !CLKOP : 1'b0;
  end
  always begin
    if (vco_period == 0) #(1ns);
    else #(next_edge(1, CLKOS_DIV)) CLKOS = ENCLKOS && CLKOS_ENABLE == "ENABLED" ? !CLKOS : 1'b0;
  end
  always begin
    if (vco_period == 0) #(1ns);
    else #(next_edge(2, CLKOS2_DIV)) CLKOS2 = ENCLKOS2 && CLKOS2_ENABLE == "ENABLED" ? !CLKOS2 : 1'b0;
  end
  always begin
    if (vco_period == 0) #(1ns);
    else #(next_edge(3, CLKOS3_DIV)) CLKOS3 = ENCLKOS3 && CLKOS3_ENABLE == "ENABLED" ? !CLKOS3 : 1'b0;
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

endmodule
