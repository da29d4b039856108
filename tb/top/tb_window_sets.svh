  // WINDOW SETS
  // window_set.txt gives the window set of every case event. CONTROL is written before the
  // traffic, and every change in traffic is timed from the router start of the event set_lead
  // earlier (six by default), with SCLK edge 40 at one end of the write window. The window is
  // stated from the phase 0 tick, which is TREE_DEPTH ticks before the router start.
  localparam logic [15:0] REG_CONTROL_SET = 16'h0002;
  localparam int          SET_LEAD_EVENTS = 6;
  localparam real         WRITE_EDGE_NS   = 1975.0;   // write start to SCLK edge 40
  localparam real         EDGE_MARGIN_NS  = 1.0;

  int    case_sets [$];
  int    control_final = 0;                            // CONTROL after the last change
  string set_edge = "late";                            // early, late, or a planted too_early, too_late
  int    set_lead = SET_LEAD_EVENTS;
  int    set_writes_left = 0;

  function automatic int load_window_sets(string path);
    int handle, number, value, line_number = 0, errors = 0;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) return -1;
    while ($fgets(line, handle) > 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      if ($sscanf(line, "%d %d", number, value) != 2 || number != case_sets.size() || value > 1
          || value < 0) begin
        fail($sformatf("%s:%0d: unparsed line: %s", path, line_number, line));
        errors++;
        continue;
      end
      case_sets.push_back(value);
    end
    $fclose(handle);
    if (case_sets.size() != events) begin
      fail($sformatf("%s: %0d events, the case has %0d", path, case_sets.size(), events));
      errors++;
    end
    return errors;
  endfunction

  task automatic window_sets_before_traffic();
    int errors;
    bit changes = 1'b0;
    void'($value$plusargs("set_edge=%s", set_edge));
    void'($value$plusargs("set_lead=%d", set_lead));
    if (set_lead < SET_LEAD_EVENTS) begin
      fail($sformatf("set_lead %0d is below %0d events", set_lead, SET_LEAD_EVENTS));
      finish_run();
    end
    errors = load_window_sets({case_dir, "/window_set.txt"});
    if (errors < 0) return;
    if (errors > 0) finish_run();
    for (int number = 1; number < case_sets.size(); number++)
      if (case_sets[number] != case_sets[number - 1]) changes = 1'b1;
    if (changes && (source.passes > 1 || mix_dir != "" || scenario != "nominal")) begin
      fail("window set changes are sent once, in the nominal scenario");
      finish_run();
    end
    if (changes && !`DUT_ROUTER_MAPPED) begin
      fail("window set changes: no router strobe path in dut_paths.svh");
      finish_run();
    end
    note($sformatf("window set %0d from event 0", case_sets[0]));
    write_and_verify(REG_CONTROL_SET, 16'(case_sets[0]), "CONTROL");
    control_final = case_sets[0];
    for (int number = 1; number < case_sets.size(); number++)
      if (case_sets[number] != case_sets[number - 1]) set_writes_left++;
    if (changes)
      fork
        set_changes();
      join_none
  endtask

  // Router start of a case event of the first pass, as the edge that raises the leaf strobe
  task automatic wait_router_start(int number, output real edge_time, output real tick_ns);
    real previous = -1.0;
    forever begin
      @(posedge `DUT_PROC_CLK);
      tick_ns = $realtime - previous;
      previous = $realtime;
      #(0.1);
      if (`DUT_ROUTER_START === 1'b1 && int'(`DUT_ROUTER_BX) == event_bx(number)
          && source.pass_number == 0) begin
        edge_time = previous;
        return;
      end
    end
  endtask

  task automatic set_changes();
    int previous = -2;
    for (int number = 1; number < case_sets.size(); number++) begin
      real reference, tick_ns, start_n1, start_n, edge40, reserve;
      real edge_seen = -1.0;
      logic [7:0] status_byte;
      if (case_sets[number] == case_sets[number - 1]) continue;
      if (number < set_lead) begin
        fail($sformatf("window set change at event %0d, before event %0d", number, set_lead));
        continue;
      end

      // The previous write and its status polls end after the router start of its own event, so
      // the reference must come at least two events after it.
      if (number - set_lead <= previous + 1) begin
        fail($sformatf("window set changes at events %0d and %0d, closer than %0d events", previous,
                       number, set_lead + 2));
        continue;
      end
      previous = number;
      wait_router_start(number - set_lead, reference, tick_ns);
      start_n1 = reference + (set_lead - 1) * 40 * tick_ns;
      start_n  = reference + set_lead * 40 * tick_ns;
      case (set_edge)
        "early":     edge40 = start_n1 - (`DUT_TREE_DEPTH + 3) * tick_ns + EDGE_MARGIN_NS;
        "late":      edge40 = start_n - (`DUT_TREE_DEPTH + 5) * tick_ns - EDGE_MARGIN_NS;
        "too_early": edge40 = start_n1 - (`DUT_TREE_DEPTH + 5) * tick_ns - EDGE_MARGIN_NS;
        "too_late":  edge40 = start_n - (`DUT_TREE_DEPTH + 3) * tick_ns + EDGE_MARGIN_NS;
        default: begin
          fail($sformatf("unknown set edge %s", set_edge));
          return;
        end
      endcase
      if (set_edge == "too_early" || set_edge == "too_late")
        note($sformatf("planted fault: CONTROL edge 40 %s the window", set_edge));

      // The bus is held from 4 us before the write, so that no other access delays it. The hold
      // starts at the reference at the latest, which with the default lead is only 0.9 us before
      // the write. Traffic with back-to-back reads needs a lead of at least 13 events.
      reserve = edge40 - WRITE_EDGE_NS - 4000.0;
      if (reserve > $realtime) #(reserve - $realtime);
      wait (!spi.busy);
      spi.busy = 1'b1;
      if (edge40 - WRITE_EDGE_NS < $realtime) begin
        spi.busy = 1'b0;
        fail($sformatf("CONTROL write for event %0d: bus free too late", number));
        continue;
      end
      #(edge40 - WRITE_EDGE_NS - $realtime);
      fork
        begin
          spi.busy = 1'b0;
          spi.write(REG_CONTROL_SET, 16'(case_sets[number]), status_byte);
        end
        begin
          @(spi.last_bit);
          edge_seen = $realtime;
        end
      join
      note($sformatf("CONTROL <= %0d for event %0d, edge 40 at %.2f ns, %.2f ns after the router start of event %0d",
                     case_sets[number], number, edge_seen, edge_seen - start_n1, number - 1));
      if (edge_seen < edge40 - 0.1 || edge_seen > edge40 + 0.1)
        fail($sformatf("CONTROL write for event %0d: edge 40 at %.2f ns, planned %.2f ns", number,
                       edge_seen, edge40));
      spi.wait_done(status_byte, 8);
      if (!status_byte[7]) fail($sformatf("CONTROL write for event %0d: status %02h", number,
                                          status_byte));
      else pass();
      control_final = case_sets[number];
      set_writes_left--;
    end
  endtask

  function automatic void window_sets_after_traffic();
    if (set_writes_left > 0)
      fail($sformatf("window set changes not written by the end of the traffic: %0d",
                     set_writes_left));
  endfunction
