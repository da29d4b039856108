// Projection unit testbench, fills the tracklet memories of six units and compares parameters and projections.
`timescale 1ns / 1ps
module proj_tb;
  import extender_pkg::*;
  import front_tb_pkg::*;

  localparam int FIRST_START = 20;          // router start of event 0
  localparam int FILL_START  = SEED_START + 10;
  localparam int LAST_WRITE  = WINDOW_TICKS + PROJ_PIPE - 1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.25 clk = ~clk;

  // DEVICES UNDER TEST
  sched_t      sched;
  logic        trk_clear [N_SEED];
  logic        trk_we    [N_SEED];
  logic [2:0]  trk_page  [N_SEED];
  logic [71:0] trk_data  [N_SEED];
  logic        par_we     [N_PROJ];
  logic [2:0]  par_page   [N_PROJ];
  logic [5:0]  par_number [N_PROJ];
  logic [71:0] par_data   [N_PROJ];
  logic        pj_clear   [N_PROJ][2];
  logic [1:0]  pj_page    [N_PROJ][2];
  logic        pj_we      [N_PROJ][2];
  logic [2:0]  pj_region  [N_PROJ][2];
  logic [35:0] pj_word    [N_PROJ][2];
  logic        truncated  [N_PROJ];

  for (genvar p = 0; p < N_PROJ; p++) begin : g_unit
    projection_unit #(.UNIT(p)) dut (
      .clk, .rst, .sched_a(sched), .sched_b(sched), .sched_c(sched),
      .trk_clear_a(trk_clear[2 * p]), .trk_we_a(trk_we[2 * p]), .trk_page_a(trk_page[2 * p]),
      .trk_data_a(trk_data[2 * p]),
      .trk_clear_b(trk_clear[2 * p + 1]), .trk_we_b(trk_we[2 * p + 1]),
      .trk_page_b(trk_page[2 * p + 1]), .trk_data_b(trk_data[2 * p + 1]),
      .par_we(par_we[p]), .par_page(par_page[p]), .par_number(par_number[p]), .par_data(par_data[p]),
      .pj3_clear(pj_clear[p][0]), .pj3_page(pj_page[p][0]),
      .pj3_we(pj_we[p][0]), .pj3_region(pj_region[p][0]), .pj3_word(pj_word[p][0]),
      .pj4_clear(pj_clear[p][1]), .pj4_page(pj_page[p][1]),
      .pj4_we(pj_we[p][1]), .pj4_region(pj_region[p][1]), .pj4_word(pj_word[p][1]),
      .truncated(truncated[p]));
  end

  // VECTORS
  typedef struct packed {
    logic [15:0] number;
    logic [3:0]  engine;
    logic [71:0] word;
  } tracklet_entry_t;

  typedef struct packed {
    logic [15:0] number;
    logic [2:0]  unit;
    logic [5:0]  t;
    logic [71:0] word;
  } param_entry_t;

  typedef struct packed {
    logic [15:0] number;
    logic [2:0]  unit;
    logic        layer4;
    logic [2:0]  region;
    logic [2:0]  slot;
    logic [35:0] word;
  } proj_entry_t;

  string           case_dir;
  int              events;
  int              errors;
  int              compared;
  tracklet_entry_t tracklets [$];
  param_entry_t    params    [$];
  proj_entry_t     projs     [$];
  int              stored    [MAX_EVENTS][N_SEED];
  int              dropped   [MAX_EVENTS][N_PROJ];
  logic            dropped_seen [MAX_EVENTS][N_PROJ];

  task automatic error(input string message);
    errors++;
    if (errors <= 40) $display("ERROR %s", message);
  endtask

  task automatic load_proj(input string path);
    int fd, r, number, k, p, t, layer, region, slot, count;
    string line, word;
    logic [71:0] wide;
    logic [35:0] narrow;
    tracklet_entry_t e;
    param_entry_t    a;
    proj_entry_t     j;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open %s", path));
      return;
    end
    number = -1;
    while ($fgets(line, fd) != 0) begin
      line = trim(line);
      if (line.len() == 0 || line[0] == "#") continue;
      word = first_word(line);
      if (word == "event") begin
        r = $sscanf(line, "event %d", number);
        if (r != 1 || number != events || number >= MAX_EVENTS) error({"bad line: ", line});
        else events++;
      end else if (word == "tracklet" && number >= 0) begin
        r = $sscanf(line, "tracklet %d %h", k, wide);
        if (r != 2 || k < 0 || k >= N_SEED) error({"bad line: ", line});
        else begin
          e.number = 16'(number);
          e.engine = 4'(k);
          e.word   = wide;
          tracklets.push_back(e);
          stored[number][k]++;
        end
      end else if (word == "param" && number >= 0) begin
        r = $sscanf(line, "param %d %d %h", p, t, wide);
        if (r != 3 || p < 0 || p >= N_PROJ || t < 0 || t >= MAX_TRACKLETS) error({"bad line: ", line});
        else begin
          a.number = 16'(number);
          a.unit   = 3'(p);
          a.t      = 6'(t);
          a.word   = wide;
          params.push_back(a);
        end
      end else if (word == "proj" && number >= 0) begin
        r = $sscanf(line, "proj %d %d %d %d %h", p, layer, region, slot, narrow);
        if (r != 5 || p < 0 || p >= N_PROJ || !(layer == 3 || layer == 4) || region < 0
            || region >= N_REGIONS || slot < 0 || slot >= PROJ_SLOTS)
          error({"bad line: ", line});
        else begin
          j.number = 16'(number);
          j.unit   = 3'(p);
          j.layer4 = layer == 4;
          j.region = 3'(region);
          j.slot   = 3'(slot);
          j.word   = narrow;
          projs.push_back(j);
        end
      end else if (word == "dropped" && number >= 0) begin
        r = $sscanf(line, "dropped %d %d", p, count);
        if (r != 2 || p < 0 || p >= N_PROJ) error({"bad line: ", line});
        else begin
          dropped[number][p] = count;
          dropped_seen[number][p] = 1'b1;
        end
      end else begin
        error({"unparsed line: ", line});
      end
    end
    $fclose(fd);
  endtask

  // MIRROR RUN
  // The engine of each unit with fewer tracklets gets a copy of the other's
  // list, so units with more than 20 tracklets on one side truncate. The
  // parameter order and the truncation pulses are checked, the projections
  // are not compared.
  int mirror;

  task automatic mirror_engines();
    tracklet_entry_t copy [$];
    param_entry_t    a;
    for (int n = 0; n < events; n++)
      for (int p = 0; p < N_PROJ; p++) begin
        int source, position;
        source = stored[n][2 * p] >= stored[n][2 * p + 1] ? 2 * p : 2 * p + 1;
        foreach (tracklets[w])
          if (int'(tracklets[w].number) == n && int'(tracklets[w].engine) == source) begin
            copy.push_back(tracklets[w]);
            copy.push_back(tracklets[w]);
            copy[copy.size() - 1].engine[0] = ~tracklets[w].engine[0];
          end
        stored[n][2 * p] = stored[n][source];
        stored[n][2 * p + 1] = stored[n][source];
        position = 0;
        foreach (tracklets[w])
          if (int'(tracklets[w].number) == n && int'(tracklets[w].engine) == source) begin
            for (int side = 0; side < 2; side++)
              if (2 * position + side < MAX_TRACKLETS) begin
                a.number = 16'(n);
                a.unit   = 3'(p);
                a.t      = 6'(2 * position + side);
                a.word   = tracklets[w].word;
                params.push_back(a);
              end
            position++;
          end
      end
    tracklets = copy;
  endtask

  // STIMULUS
  // The tracklet memories are written as a seed engine does, clear with the
  // first write slot. Odd events with at most 20 tracklets leave a gap tick
  // between writes.
  task automatic drive_tracklets(input int number, input int tick);
    for (int k = 0; k < N_SEED; k++) begin
      int position, target;
      logic gaps;
      trk_clear[k] <= tick == 0;
      trk_page[k]  <= 3'(number);
      trk_we[k]    <= 1'b0;
      gaps = number % 2 == 1 && stored[number][k] <= 20;
      if (gaps && tick % 2 == 1) continue;
      target = gaps ? tick / 2 : tick;
      position = 0;
      foreach (tracklets[w])
        if (int'(tracklets[w].number) == number && int'(tracklets[w].engine) == k) begin
          if (position == target) begin
            trk_we[k]   <= 1'b1;
            trk_data[k] <= tracklets[w].word;
          end
          position++;
        end
    end
  endtask

  // CHECKS
  int cycle;
  int clear_count     [MAX_EVENTS][N_PROJ];
  int truncated_count [MAX_EVENTS][N_PROJ];
  int dropped_count   [MAX_EVENTS][N_PROJ];
  int filled          [MAX_EVENTS][N_PROJ][2][N_REGIONS];

  task automatic observe_projection(input int number, input int p, input int layer);
    int found, slot;
    slot = filled[number][p][layer][pj_region[p][layer]];
    filled[number][p][layer][pj_region[p][layer]]++;
    // The match engine owns the slot limit and drops the fifth projection.
    if (slot >= PROJ_SLOTS) begin
      dropped_count[number][p]++;
      return;
    end
    found = -1;
    foreach (projs[w])
      if (found < 0 && int'(projs[w].number) == number && int'(projs[w].unit) == p) found = w;
    if (found < 0) begin
      error($sformatf("event %0d unit %0d: unexpected projection layer %0d region %0d word %h",
                      number, p, layer + 3, pj_region[p][layer], pj_word[p][layer]));
      return;
    end
    if (int'(projs[found].layer4) != layer || projs[found].region != pj_region[p][layer]
        || int'(projs[found].slot) != slot || projs[found].word !== pj_word[p][layer])
      error($sformatf("event %0d unit %0d: projection layer %0d region %0d slot %0d word %h, expected layer %0d region %0d slot %0d word %h",
                      number, p, layer + 3, pj_region[p][layer], slot, pj_word[p][layer],
                      projs[found].layer4 + 3, projs[found].region, projs[found].slot, projs[found].word));
    compared++;
    projs.delete(found);
  endtask

  task automatic close_event(input int number);
    for (int p = 0; p < N_PROJ; p++) begin
      int total;
      foreach (params[w])
        if (int'(params[w].number) == number && int'(params[w].unit) == p)
          error($sformatf("event %0d unit %0d: missing parameter write %0d %h", number, p,
                          params[w].t, params[w].word));
      foreach (projs[w])
        if (int'(projs[w].number) == number && int'(projs[w].unit) == p)
          error($sformatf("event %0d unit %0d: missing projection layer %0d region %0d slot %0d word %h",
                          number, p, projs[w].layer4 + 3, projs[w].region, projs[w].slot, projs[w].word));
      if (mirror != 0) ;
      else if (!dropped_seen[number][p])
        error($sformatf("event %0d unit %0d: no dropped line", number, p));
      else if (dropped_count[number][p] != dropped[number][p])
        error($sformatf("event %0d unit %0d: %0d projections beyond the slots, expected %0d", number, p,
                        dropped_count[number][p], dropped[number][p]));
      total = stored[number][2 * p] + stored[number][2 * p + 1];
      if (truncated_count[number][p] != (total > MAX_TRACKLETS ? 1 : 0))
        error($sformatf("event %0d unit %0d: %0d truncation pulses for %0d tracklets", number, p,
                        truncated_count[number][p], total));
      if (clear_count[number][p] != 1)
        error($sformatf("event %0d unit %0d: %0d store clears", number, p, clear_count[number][p]));
    end
  endtask

  always @(posedge clk) begin
    // outputs of the cycle that ends at this edge
    if (!rst) begin
      for (int p = 0; p < N_PROJ; p++) begin
        int number, tick;
        if (truncated[p]) begin
          tick = cycle - (FIRST_START + PROJ_START + WINDOW_TICKS - 20);
          number = tick >= 0 ? tick / EVENT_TICKS : -1;
          if (number < 0 || number >= events)
            error($sformatf("cycle %0d unit %0d: truncation pulse outside a window", cycle, p));
          else
            truncated_count[number][p]++;
        end
        if (pj_clear[p][1] !== pj_clear[p][0] || pj_page[p][1] !== pj_page[p][0])
          error($sformatf("cycle %0d unit %0d: layer 4 store clear and page %b %0d, layer 3 %b %0d", cycle, p,
                          pj_clear[p][1], pj_page[p][1], pj_clear[p][0], pj_page[p][0]));
        if (!(par_we[p] || pj_clear[p][0] || pj_we[p][0] || pj_we[p][1])) continue;
        number = -1;
        for (int n = 0; n < events; n++) begin
          tick = cycle - (FIRST_START + EVENT_TICKS * n + PROJ_START);
          if (tick >= 0 && tick <= LAST_WRITE) begin
            if ((par_we[p] && int'(par_page[p]) == n % PAGES)
                || (!par_we[p] && int'(pj_page[p][0]) == n % PROJ_PAGES))
              number = n;
          end
        end
        if (number < 0) begin
          error($sformatf("cycle %0d unit %0d: output outside a projection window or on a wrong page", cycle, p));
          continue;
        end
        if ((pj_clear[p][0] || pj_we[p][0] || pj_we[p][1]) && int'(pj_page[p][0]) != number % PROJ_PAGES)
          error($sformatf("event %0d unit %0d: store page %0d", number, p, pj_page[p][0]));
        if (pj_clear[p][0]) begin
          clear_count[number][p]++;
          for (int layer = 0; layer < 2; layer++)
            for (int m = 0; m < N_REGIONS; m++) filled[number][p][layer][m] = 0;
        end
        if ((pj_we[p][0] || pj_we[p][1]) && clear_count[number][p] == 0)
          error($sformatf("event %0d unit %0d: projection before the clear", number, p));
        if (par_we[p]) begin
          int found;
          found = -1;
          foreach (params[w])
            if (found < 0 && int'(params[w].number) == number && int'(params[w].unit) == p) found = w;
          if (found < 0)
            error($sformatf("event %0d unit %0d: unexpected parameter write %0d %h", number, p,
                            par_number[p], par_data[p]));
          else begin
            if (par_number[p] != params[found].t || par_data[p] !== params[found].word)
              error($sformatf("event %0d unit %0d: parameter %0d %h, expected %0d %h", number, p,
                              par_number[p], par_data[p], params[found].t, params[found].word));
            compared++;
            params.delete(found);
          end
        end
        for (int layer = 0; layer < 2; layer++)
          if (pj_we[p][layer] && mirror == 0) observe_projection(number, p, layer);
      end
      for (int n = 0; n < events; n++)
        if (cycle == FIRST_START + EVENT_TICKS * n + PROJ_START + LAST_WRITE) close_event(n);
    end

    // inputs of the next cycle
    begin
      int next, number, tick;
      next = cycle + 1;
      if (next == 5) rst <= 1'b0;
      number = next >= FIRST_START + FILL_START ? (next - FIRST_START - FILL_START) / EVENT_TICKS : -1;
      tick   = next >= FIRST_START + FILL_START ? (next - FIRST_START - FILL_START) % EVENT_TICKS : -1;
      if (number >= 0 && number < events) drive_tracklets(number, tick);
      else
        for (int k = 0; k < N_SEED; k++) begin
          trk_clear[k] <= 1'b0;
          trk_we[k]    <= 1'b0;
        end
      number = next >= FIRST_START + PROJ_START ? (next - FIRST_START - PROJ_START) / EVENT_TICKS : -1;
      tick   = next >= FIRST_START + PROJ_START ? (next - FIRST_START - PROJ_START) % EVENT_TICKS : -1;
      sched <= {number >= 0 && number < events && tick == 0, 1'b1, 8'(number)};
    end
    cycle <= cycle + 1;
  end

  // RUN
  initial begin
    errors = 0;
    events = 0;
    cycle = 0;
    compared = 0;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("ERROR no +case");
      $display("RESULT none FAIL");
      $finish;
    end
    sched = '0;
    for (int k = 0; k < N_SEED; k++) begin
      trk_clear[k] = 1'b0;
      trk_we[k] = 1'b0;
      trk_page[k] = '0;
      trk_data[k] = '0;
    end
    for (int n = 0; n < MAX_EVENTS; n++) begin
      for (int k = 0; k < N_SEED; k++) stored[n][k] = 0;
      for (int p = 0; p < N_PROJ; p++) begin
        dropped_seen[n][p] = 1'b0;
        clear_count[n][p] = 0;
        truncated_count[n][p] = 0;
        dropped_count[n][p] = 0;
      end
    end
    load_proj({case_dir, "/proj.vec"});
    if (events == 0) error("no events");
    if (!$value$plusargs("mirror=%d", mirror)) mirror = 0;
    if (mirror != 0) begin
      params.delete();
      projs.delete();
      mirror_engines();
    end
    for (int n = 0; n < events; n++)
      for (int k = 0; k < N_SEED; k++)
        if (stored[n][k] > MAX_TRACKLETS)
          error($sformatf("event %0d engine %0d: %0d tracklets", n, k, stored[n][k]));

    wait (cycle == FIRST_START + EVENT_TICKS * events + PROJ_START + LAST_WRITE + 10);
    if (params.size() != 0 || projs.size() != 0)
      error($sformatf("%0d parameter and %0d projection writes never seen", params.size(), projs.size()));
    $display("RESULT %s %s events=%0d compared=%0d errors=%0d", case_dir,
             errors == 0 ? "PASS" : "FAIL", events, compared, errors);
    $finish;
  end

endmodule
