// Testbench of the ranker against the model's rank vectors.
`timescale 1ns/1ps
module tb_rank;

  localparam int ENGINES = 16;
  localparam int EVENTS  = 64;
  localparam int UNITS   = 6;
  localparam int BASE    = 10;
  localparam int READY   = extender_pkg::FRAME_READY - extender_pkg::RANK_START;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.25 clk = ~clk;

  // VECTORS
  int          events;
  int          result_count [EVENTS][ENGINES];
  logic [23:0] result_word  [EVENTS][ENGINES][40];
  int          param_count  [EVENTS];
  int          param_unit   [EVENTS][256];
  int          param_number [EVENTS][256];
  logic [71:0] param_word   [EVENTS][256];
  int          cand_total   [EVENTS];
  logic [95:0] cand_word    [EVENTS][16];
  int          count_value  [EVENTS];

  string case_dir;
  int    hold_event;

  task automatic bad_vectors(input string message);
    $display("ERROR %s", message);
    $display("0 passed, 1 failed");
    $finish;
  endtask

  task automatic load_vectors(input string path);
    int    file, n, engine, unit, number, index, score, code, position;
    string line, kind;
    logic [71:0] word72;
    logic [95:0] word96;
    n = -1;
    file = $fopen(path, "r");
    if (file == 0) bad_vectors({"cannot open ", path});
    while (!$feof(file)) begin
      line = "";
      code = $fgets(line, file);
      if (line.len() == 0 || line.substr(0, 0) == "#" || line == "\n") continue;
      code = $sscanf(line, "%s", kind);
      if (kind == "event") begin
        code = $sscanf(line, "%s %d", kind, n);
        if (code != 2 || n >= EVENTS) bad_vectors({"bad line: ", line});
        for (int e = 0; e < ENGINES; e++) result_count[n][e] = 0;
        param_count[n] = 0;
        cand_total[n] = 0;
        count_value[n] = -1;
        events = n + 1;
      end else if (kind == "result") begin
        code = $sscanf(line, "%s %d %d %d %h %h", kind, engine, unit, number, index, score);
        if (code != 6 || n < 0) bad_vectors({"bad line: ", line});
        result_word[n][engine][result_count[n][engine]] = {3'(unit), 6'(number), 7'(index), 8'(score)};
        result_count[n][engine]++;
      end else if (kind == "param") begin
        code = $sscanf(line, "%s %d %d %h", kind, unit, number, word72);
        if (code != 4 || n < 0) bad_vectors({"bad line: ", line});
        param_unit[n][param_count[n]] = unit;
        param_number[n][param_count[n]] = number;
        param_word[n][param_count[n]] = word72;
        param_count[n]++;
      end else if (kind == "cand") begin
        code = $sscanf(line, "%s %d %h", kind, position, word96);
        if (code != 3 || n < 0 || position != cand_total[n]) bad_vectors({"bad line: ", line});
        cand_word[n][position] = word96;
        cand_total[n]++;
      end else if (kind == "count") begin
        code = $sscanf(line, "%s %d", kind, count_value[n]);
        if (code != 2 || n < 0) bad_vectors({"bad line: ", line});
      end else begin
        bad_vectors({"unknown record: ", line});
      end
    end
    $fclose(file);
    for (int e = 0; e < events; e++)
      if (count_value[e] != cand_total[e]) bad_vectors($sformatf("event %0d count mismatch in vectors", e));
  endtask

  // DUT
  extender_pkg::sched_t sched_a, sched_b, sched_c;

  logic [15:0] res_clear, res_we;
  logic [1:0]  res_page [16];
  logic [23:0] res_data [16];
  logic [5:0]  par_we;
  logic [2:0]  par_page [6];
  logic [5:0]  par_number [6];
  logic [71:0] par_data [6];
  logic [95:0] cand [12];
  logic [3:0]  cand_count;
  logic        truncated;

  ranker dut (
    .clk, .rst, .sched_a, .sched_b, .sched_c,
    .res_clear, .res_page, .res_we, .res_data,
    .par_we, .par_page, .par_number, .par_data,
    .cand, .cand_count, .truncated);

  // SCHEDULE
  // Parameters are written in the projection window, results in the match
  // window, both with the real offsets from the router start.
  int tick;
  int total_ticks;

  always @(posedge clk) begin
    int rel, n, k;
    tick <= tick + 1;
    // The event number and valid bit are held between strobes, as the
    // sequencer does, unless +hold_event=0
    sched_a.start <= 1'b0;
    if (hold_event == 0) sched_a <= '0;
    res_clear <= '0;
    res_we <= '0;
    par_we <= '0;

    rel = tick + 1 - BASE - extender_pkg::PROJ_START;
    if (rel >= 0 && rel % 40 < 40 && rel / 40 < events) begin
      n = rel / 40;
      k = rel % 40;
      for (int u = 0; u < UNITS; u++) begin
        int seen;
        seen = 0;
        for (int i = 0; i < param_count[n]; i++)
          if (param_unit[n][i] == u) begin
            if (seen == k) begin
              par_we[u]     <= 1'b1;
              par_page[u]   <= 3'(n % 8);
              par_number[u] <= 6'(param_number[n][i]);
              par_data[u]   <= param_word[n][i];
            end
            seen++;
          end
      end
    end

    rel = tick + 1 - BASE - extender_pkg::MATCH_START - 10;
    if (rel >= 0 && rel % 40 < 40 && rel / 40 < events) begin
      n = rel / 40;
      k = rel % 40;
      for (int e = 0; e < ENGINES; e++) begin
        res_page[e] <= 2'(n % 4);
        if (k == 0) res_clear[e] <= 1'b1;
        if (k < result_count[n][e]) begin
          res_we[e]   <= 1'b1;
          res_data[e] <= result_word[n][e][k];
        end
      end
    end

    rel = tick + 1 - BASE - extender_pkg::RANK_START;
    if (rel >= 0 && rel % 40 == 0 && rel / 40 < events) begin
      sched_a.start        <= 1'b1;
      sched_a.valid        <= 1'b1;
      sched_a.event_number <= 8'(rel / 40);
    end
  end

  always_comb begin
    sched_b = sched_a;
    sched_c = sched_a;
    sched_b.event_number = sched_a.event_number ^ 8'h21;
    sched_b.start = sched_a.start ^ (tick % 5 == 0);
  end

  // CHECKS
  int passed, failed, checked;
  int window_start [EVENTS];

  task automatic fail(input string message);
    failed++;
    if (failed <= 20) $display("FAIL t=%0d %s", tick, message);
  endtask

  int errors;
  int truncation_pulses;
  int expect_truncations;
  int expect_late;
  int late_windows;

  // A window that starts late has lost the page read ahead of its strobe
  always @(posedge clk) if (!rst && dut.restart) late_windows++;

  // The pick sent to the buffer reads must equal the pick of the take
  logic [15:0] pick_sent;

  always @(posedge clk) pick_sent <= dut.pick_following;

  // The take is the lowest engine left, or the lowest ready engine at a window start
  always @(posedge clk)
    if (!rst && dut.take && pick_sent !== (dut.begin_now ? dut.ahead_ready & -dut.ahead_ready
                                                          : dut.left & -dut.left))
      fail("pick sent to the buffers differs");

  always @(posedge clk) if (!rst && truncated) truncation_pulses++;

  always @(posedge clk)
    if (!rst && sched_a.start) window_start[sched_a.event_number] = tick;

  // Outputs are sampled in the middle of the tick, clear of the store writes
  // that land on the next edge
  always @(negedge clk) if (!rst) begin
    for (int n = 0; n < events; n++)
      if (window_start[n] >= 0 && tick - window_start[n] == READY) begin
        errors = 0;
        checked++;
        if (cand_count != 4'(count_value[n])) begin
          errors++;
          failed++;
          $display("FAIL event %0d count %0d, expected %0d", n, cand_count, count_value[n]);
        end
        for (int c = 0; c < 12; c++)
          if (c < count_value[n] && cand[c] !== cand_word[n][c]) begin
            errors++;
            failed++;
            $display("FAIL event %0d candidate %0d: %024h, expected %024h", n, c, cand[c], cand_word[n][c]);
          end
        if (errors == 0) passed++;
      end
  end

  initial begin
    events = 0;
    tick = 0;
    passed = 0;
    failed = 0;
    checked = 0;
    sched_a = '0;
    sched_a.event_number = 8'hff;
    res_clear = '0;
    res_we = '0;
    par_we = '0;
    for (int n = 0; n < EVENTS; n++) window_start[n] = -1000;
    if (!$value$plusargs("case=%s", case_dir)) bad_vectors("no +case= given");
    if (!$value$plusargs("truncations=%d", expect_truncations)) expect_truncations = -1;
    if (!$value$plusargs("hold_event=%d", hold_event)) hold_event = 1;
    if (!$value$plusargs("expect_late=%d", expect_late)) expect_late = 0;
    late_windows = 0;
    truncation_pulses = 0;
    load_vectors({case_dir, "/rank.vec"});
    if (events == 0) bad_vectors({"no events in ", case_dir});
    total_ticks = BASE + extender_pkg::RANK_START + 40 * events + 60;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    wait (tick >= total_ticks);
    if (checked != events) fail($sformatf("%0d of %0d events checked", checked, events));
    if (expect_truncations >= 0) begin
      if (truncation_pulses != expect_truncations)
        fail($sformatf("%0d truncation pulses, the model drops in %0d events", truncation_pulses, expect_truncations));
      else
        passed++;
    end
    if ((late_windows != 0) != (expect_late != 0))
      fail($sformatf("%0d windows started late", late_windows));
    else
      passed++;
    $display("pulses: %0d truncated, %0d late windows", truncation_pulses, late_windows);
    $display("%s: %0d events", case_dir, events);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
