// Flips image state from a schedule file and records every output pin event.
`timescale 1ns/1fs
module tb_fault_injector;
  import tb_codec_pkg::*;

  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_SCRUB_INTERVAL = 16'h000A;

  string schedule_path = "";
  string trace_path = "";
  string plant = "";
  bit    dry = 1'b0;
  int    trace = 0;

  // SCHEDULE
  typedef struct {
    string kind;                                   // R register, W timed register, T table word, S stub page
    int    id;
    real   offset_ns;                              // after the origin
    int    target;
    int    address;                                // table address, stub page or trigger
    int    position;                               // bit, or the first bit of a stub page
  } action_t;

  action_t actions [$];
  int      origin_position = 20;                   // input frames sent before the origin
  real     window_ns = 0.0;
  int      scrub_interval = 0;
  real     origin = -1.0;
  bit      spi_running = 1'b0;

  int  applied = 0;
  int  missed = 0;
  real last_flip = -1.0e9;

  typedef struct {
    int          id;
    int          table_index;
    int          address;
    logic [17:0] original;
  } table_flip_t;

  table_flip_t table_flips [$];

  `include "campaign_targets.svh"

  // TRACE
  function automatic void record(string line);
    if (trace == 0) return;
    $fwrite(trace, "%s\n", line);
    $fflush(trace);
  endfunction

  for (genvar lane = 0; lane < 8; lane++) begin : watch
    always @(tb_extender.rx[lane].receiver.frame_toggle)
      record($sformatf("F %0d %.3f %0d%0d%0d%0d %h", lane, tb_extender.rx[lane].receiver.start_time,
                       tb_extender.rx[lane].receiver.code_error,
                       tb_extender.rx[lane].receiver.disparity_error,
                       tb_extender.rx[lane].receiver.control_error,
                       tb_extender.rx[lane].receiver.crc_ok, tb_extender.rx[lane].receiver.data));
  end

  always @(tb_extender.status) record($sformatf("S %.3f %b", $realtime, tb_extender.status));

  always @(posedge tb_extender.spi_sclk)
    if (!tb_extender.spi_cs_n) record($sformatf("M %.3f %b", $realtime, tb_extender.spi_miso));

  // SCHEDULE FILE
  function automatic int load_schedule(string path);
    int    file, count;
    string line, kind;
    action_t item;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR campaign: cannot open schedule %s", path);
      return 1;
    end
    while ($fgets(line, file)) begin
      if (line.len() < 2 || line[0] == "#") continue;
      count = $sscanf(line, "%s", kind);
      if (kind == "origin") count = $sscanf(line, "%s %d", kind, origin_position) - 1;
      else if (kind == "window") count = $sscanf(line, "%s %f", kind, window_ns) - 1;
      else if (kind == "scrub") count = $sscanf(line, "%s %d", kind, scrub_interval) - 1;
      else begin
        count = $sscanf(line, "%s %d %f %d %d %d", item.kind, item.id, item.offset_ns, item.target,
                        item.address, item.position) - 5;
        if (count == 1) actions.push_back(item);
      end
      if (count != 1) begin
        $display("ERROR campaign: unparsed schedule line: %s", line);
        $fclose(file);
        return 1;
      end
    end
    $fclose(file);
    return 0;
  endfunction

  // TRIGGERS
  // A timed flip is written 1 ns after the first edge at which its trigger turns true, and at
  // least 40 ns after the flip before it, so that one copy is wrong at a time. It is reported
  // as not applied when no such edge comes within 10 us, longer than the lane timer's 1,024
  // ticks between marks.
  task automatic wait_trigger(int trigger, output bit found);
    bit  previous = 1'b1;
    bit  level;
    real limit = $realtime + 10000.0;
    found = 1'b0;
    while (!found && $realtime < limit) begin
      wait_clock(trigger);
      #(1.0);
      level = trigger_level(trigger);
      found = level && (!trigger_rising(trigger) || !previous) && $realtime - last_flip >= 40.0;
      previous = level;
    end
  endtask

  // FLIPS
  // A flip written in the time step of its register's clock edge is overwritten by the edge's
  // update. Such a flip is written again 1 ps later, after the first one has been overwritten,
  // so one bit is wrong at a time.
  task automatic flip_register(int target, int position, output bit done);
    done = 1'b0;
    for (int attempt = 0; attempt < 3 && !done; attempt++) begin
      logic [255:0] flipped = read_register(target) ^ (256'd1 << position);
      register_target = target;
      register_position = position;
      register_strobe = !register_strobe;
      #(0.001);
      done = (read_register(target) === flipped);
    end
  endtask

  task automatic apply(action_t item);
    bit done = 1'b0;
    bit found = 1'b1;
    bit second;
    case (item.kind)
      "R", "W": begin
        if (item.kind == "W") wait_trigger(item.address, found);
        if (found) flip_register(item.target, item.position, done);

        // Planted double upset: the same bit of the next copy in the same tick
        if (done && item.kind == "W" && plant == "double" && partner(item.target) >= 0)
          flip_register(partner(item.target), item.position, second);
      end
      "T": begin
        logic [17:0] original;
        for (int attempt = 0; attempt < 3 && !done; attempt++) begin
          original = read_table(item.target, item.address);
          table_target = item.target;
          table_address = item.address;
          table_value = original ^ (18'd1 << item.position);
          table_strobe = !table_strobe;
          #(0.001);
          done = (read_table(item.target, item.address) === table_value);
        end
        table_flips.push_back('{item.id, item.target, item.address, original});
      end
      "S": begin
        arm_stub_page(item.target, item.address, item.position, item.id, done);
        return;                                    // reported when the page has been written
      end
      default: ;
    endcase
    if (done) begin
      applied++;
      last_flip = $realtime;
    end else missed++;
    record($sformatf("%s %0d %.3f", done ? "X" : "U", item.id, $realtime));
  endtask

  // The image's own SPI traffic, the same in every run. Copies on SCLK are repaired only by
  // transactions, so reads run back to back through the window. Each read is followed by 1 ns
  // with the master free. Without it a window set change, which waits for the master, never
  // sees it free and is not written.
  task automatic spi_traffic();
    logic [15:0] value;
    if (scrub_interval > 0) tb_extender.spi.write_checked(REG_SCRUB_INTERVAL, 16'(scrub_interval));
    while ($realtime < origin + window_ns) begin
      tb_extender.spi.read_checked(REG_ID, value);
      if (value != 16'h7E58) $display("%0t ERROR campaign: ID reads %04h", $realtime, value);
      #(1.0);
    end
    spi_running = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("campaign_schedule=%s", schedule_path));
    void'($value$plusargs("campaign_trace=%s", trace_path));
    void'($value$plusargs("campaign_plant=%s", plant));
    dry = $test$plusargs("campaign_dry");
    if (schedule_path != "") begin
      if (trace_path != "") trace = $fopen(trace_path, "w");
      if (load_schedule(schedule_path) != 0 || (trace_path != "" && trace == 0)) begin
        $display("ERROR campaign: no schedule or no trace file");
        $fatal(1, "campaign setup failed");
      end
      $display("campaign: %0d actions, window %.0f ns, %s", actions.size(), window_ns,
               dry ? "dry run" : "flips applied");
      if (plant != "") begin
        bit known;
        $display("campaign: planted fault %s", plant);
        plant_fault(plant, known);
        if (!known) $fatal(1, "campaign: unknown planted fault");
      end

      wait (tb_extender.source.position >= origin_position);
      origin = $realtime;
      record($sformatf("O %.3f", origin));
      spi_running = 1'b1;
      fork
        spi_traffic();
      join_none
      if (!dry)
        foreach (actions[i]) begin
          if (origin + actions[i].offset_ns > $realtime) #(origin + actions[i].offset_ns - $realtime);
          apply(actions[i]);
        end
      wait (!spi_running);

      // The scrubber must have restored every flipped table word by the end of a long window.
      foreach (table_flips[i])
        record($sformatf("Q %0d %0d", table_flips[i].id,
                         read_table(table_flips[i].table_index, table_flips[i].address)
                         === table_flips[i].original));
      record($sformatf("C %0d", corrected_count()));
      record($sformatf("E %.3f %0d %0d", $realtime, applied, missed));
      $display("campaign: %0d flips applied, %0d missed", applied, missed);
    end
  end

  final if (trace != 0) $fclose(trace);

endmodule
