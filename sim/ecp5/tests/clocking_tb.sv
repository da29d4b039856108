// Self-checking testbench of the clock generation with drifting and lost reference clocks.
`timescale 1ps / 1fs
module clocking_tb;

  // STIMULUS
  localparam real BX_PPM = 50.0;
  localparam real XO_PPM = -30.0;
  localparam real NOMINAL_PERIOD = 25000.0;

  logic bx_clk = 1'b0, xo_clk = 1'b0;
  logic bx_running = 1'b1;
  logic xo_rst = 1'b1;
  logic use_crystal = 1'b0;

  always #(NOMINAL_PERIOD / 2.0 / (1.0 + BX_PPM * 1e-6)) if (bx_running) bx_clk = !bx_clk;
  always #(NOMINAL_PERIOD / 2.0 / (1.0 + XO_PPM * 1e-6)) xo_clk = !xo_clk;

  logic proc_clk, eclk_left, sclk_left, eclk_right, sclk_right;
  logic xo_clk_buffered, bx_clk_buffered, pll_bx_lock, pll_xo_lock;
  logic edge_on_crystal, edge_switching;

  clock_generation dut (.*);

  // CHECKS
  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL at %0t ps: %s", $realtime, what);
    end
  endtask

  // Every pulse of a delivered clock must be at least this wide, switch or not.
  realtime proc_rise = 0, proc_fall = 0, sclk_rise = 0, sclk_fall = 0;
  int proc_runts = 0, sclk_runts = 0;

  always @(posedge proc_clk) begin
    if (proc_fall > 0 && $realtime - proc_fall < 5000) begin proc_runts++; $display("runt low on proc_clk at %0t", $realtime); end
    proc_rise = $realtime;
  end
  always @(negedge proc_clk) begin
    if (proc_rise > 0 && $realtime - proc_rise < 5000) begin proc_runts++; $display("runt high on proc_clk at %0t", $realtime); end
    proc_fall = $realtime;
  end
  always @(posedge sclk_left) begin
    if (sclk_fall > 0 && $realtime - sclk_fall < 3500) begin sclk_runts++; $display("runt low on lane clock at %0t", $realtime); end
    sclk_rise = $realtime;
  end
  always @(negedge sclk_left) begin
    if (sclk_rise > 0 && $realtime - sclk_rise < 3500) begin sclk_runts++; $display("runt high on lane clock at %0t", $realtime); end
    sclk_fall = $realtime;
  end

  // Both lane clocks must be equal at every falling edge of the edge clock outside a switch.
  int lane_samples = 0, lane_phase_errors = 0;

  always @(negedge eclk_left)
    if (!edge_switching) begin
      lane_samples++;
      if (sclk_left !== sclk_right) lane_phase_errors++;
    end

  // PLANTED FAULT
  // The right lane clock is held low for one edge clock period, so it runs one edge clock period
  // behind the left one until the next switch. Forcing the divider's RST would reset both, because Icarus merges the
  // port with the shared reset net.
  initial
    if ($test$plusargs("late_right_divider")) begin
      wait (pll_bx_lock && !edge_switching);
      #(2us);
      do @(negedge eclk_left); while (sclk_left);
      force dut.right_divider.CDIVX = 1'b0;
      @(negedge eclk_left) release dut.right_divider.CDIVX;
    end

  // Icarus has no ref ports, so the measured clock is chosen through a probe.
  typedef enum int {PROC, EDGE, LANE_LEFT, LANE_RIGHT} probe_t;
  probe_t probe_select = PROC;
  logic   probe;

  always_comb
    case (probe_select)
      PROC:      probe = proc_clk;
      EDGE:      probe = eclk_left;
      LANE_LEFT: probe = sclk_left;
      default:   probe = sclk_right;
    endcase

  task automatic measure(input probe_t clock, input int cycles, output real period);
    realtime start;
    probe_select = clock;
    repeat (2) @(posedge probe);  // the first edge can come from the probe switching
    start = $realtime;
    repeat (cycles) @(posedge probe);
    period = ($realtime - start) / cycles;
  endtask

  function automatic bit near(real value, real expected, real ppm);
    return value > expected * (1.0 - ppm * 1e-6) && value < expected * (1.0 + ppm * 1e-6);
  endfunction

  // Phase of the probed clock at a bunch clock edge, within one period of the probed clock
  task automatic phase_at_bunch_edge(input probe_t clock, input real clock_period, output real phase);
    realtime rise;
    probe_select = clock;
    repeat (2) @(posedge probe);
    rise = $realtime;
    @(posedge bx_clk);
    phase = $realtime - rise;
    while (phase >= clock_period) phase -= clock_period;
  endtask

  // Phase held against the bunch clock over 4,000 of its periods, wrapped to half a period
  task automatic check_phase_held(input probe_t clock, input real clock_period, input string name);
    real first, last, moved;
    phase_at_bunch_edge(clock, clock_period, first);
    repeat (4000) @(posedge bx_clk);
    phase_at_bunch_edge(clock, clock_period, last);
    moved = last - first;
    if (moved > clock_period / 2.0) moved -= clock_period;
    if (moved < -clock_period / 2.0) moved += clock_period;
    check(moved < 1.0 && moved > -1.0,
          $sformatf("%s phase held to the bunch clock over 100 us, moved %.3f ps", name, moved));
  endtask

  real period;

  initial begin
    #(200ns) xo_rst = 1'b0;

    // Start on the bunch clock
    wait (pll_bx_lock && pll_xo_lock);
    wait (!edge_switching);
    check(!edge_on_crystal, "edge clocks on the bunch clock after start");
    measure(PROC, 400, period);
    check(near(period, 12500.0 / (1.0 + BX_PPM * 1e-6), 5.0), $sformatf("proc_clk follows bunch clock, %f ps", period));
    measure(EDGE, 400, period);
    check(near(period, NOMINAL_PERIOD / 6.0 / (1.0 + BX_PPM * 1e-6), 5.0), $sformatf("eclk follows bunch clock, %f ps", period));
    measure(LANE_RIGHT, 400, period);
    check(near(period, NOMINAL_PERIOD / 3.0 / (1.0 + BX_PPM * 1e-6), 5.0), $sformatf("lane clock is half the edge clock, %f ps", period));
    check_phase_held(EDGE, NOMINAL_PERIOD / 6.0 / (1.0 + BX_PPM * 1e-6), "eclk");
    check_phase_held(PROC, NOMINAL_PERIOD / 2.0 / (1.0 + BX_PPM * 1e-6), "proc_clk");

    // Bunch clock lost
    bx_running = 1'b0;
    #(200ns);
    check(!pll_bx_lock, "PLL_BX reports loss of lock within 200 ns");
    check(pll_xo_lock, "PLL_XO stays locked");
    use_crystal = 1'b1;
    @(posedge xo_clk_buffered);
    @(posedge xo_clk_buffered);
    check(edge_switching, "edge clock switch starts");
    wait (!edge_switching);
    check(edge_on_crystal, "edge clocks on the crystal");
    #(1us);
    measure(PROC, 400, period);
    check(near(period, 12500.0 / (1.0 + XO_PPM * 1e-6), 5.0), $sformatf("proc_clk follows crystal, %f ps", period));
    measure(LANE_LEFT, 400, period);
    check(near(period, NOMINAL_PERIOD / 3.0 / (1.0 + XO_PPM * 1e-6), 5.0), $sformatf("lane clock follows crystal, %f ps", period));

    // Bunch clock back
    bx_running = 1'b1;
    wait (pll_bx_lock);
    use_crystal = 1'b0;
    @(posedge xo_clk_buffered);
    @(posedge xo_clk_buffered);
    wait (!edge_switching);
    check(!edge_on_crystal, "edge clocks back on the bunch clock");
    #(1us);
    measure(PROC, 400, period);
    check(near(period, 12500.0 / (1.0 + BX_PPM * 1e-6), 5.0), $sformatf("proc_clk back on bunch clock, %f ps", period));

    check(proc_runts == 0, $sformatf("no runt pulse on proc_clk (%0d seen)", proc_runts));
    check(sclk_runts == 0, $sformatf("no runt pulse on the lane clock (%0d seen)", sclk_runts));
    check(lane_samples > 1000 && lane_phase_errors == 0,
          $sformatf("lane clocks in phase (%0d of %0d samples differ)", lane_phase_errors, lane_samples));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "clocking testbench failed");
    $finish;
  end

  initial begin
    #(400us);
    $display("0 passed, 1 failed");
    $fatal(1, "clocking testbench timed out");
  end

endmodule
