// Receive lane logic against a reference revision, tick by tick on every output and mailbox word.
`timescale 1ns/1ps
module tb_rx_equiv #(
  parameter int TAP_STEP = 4
);

  // CLOCKS AND RESETS
  logic sclk = 1'b0, proc_clk = 1'b0, lane_rst = 1'b1, proc_rst = 1'b1;
  logic [9:0] lane_time = 10'd517;
  logic [3:0] bits = '0;
  logic [3:0] mb_raddr = '0;

  always #(25.0 / 6.0) sclk = ~sclk;
  initial begin
    #1.3;
    forever #6.25 proc_clk = ~proc_clk;
  end

  always @(posedge sclk) lane_time <= lane_time + 10'd1;

  // DESIGN AND REFERENCE
  logic [1:0]  seq, seq_ref;
  logic [13:0] head, head_ref;
  logic [51:0] rdata, rdata_ref;
  logic        aligned, aligned_ref, strobe, strobe_ref, pulse, pulse_ref;
  logic        loadn, loadn_ref, move, move_ref, direction, direction_ref;

  rx_lane_core #(.TAP_STEP(TAP_STEP)) dut (
    .sclk, .lane_rst, .bits, .lane_time, .proc_clk, .proc_rst, .mb_seq(seq), .mb_head(head),
    .mb_raddr, .mb_rdata(rdata), .aligned, .frame_strobe(strobe), .error_pulse(pulse),
    .delay_loadn(loadn), .delay_move(move), .delay_direction(direction));

  rx_lane_core_ref #(.TAP_STEP(TAP_STEP)) reference (
    .sclk, .lane_rst, .bits, .lane_time, .proc_clk, .proc_rst, .mb_seq(seq_ref), .mb_head(head_ref),
    .mb_raddr, .mb_rdata(rdata_ref), .aligned(aligned_ref), .frame_strobe(strobe_ref),
    .error_pulse(pulse_ref), .delay_loadn(loadn_ref), .delay_move(move_ref),
    .delay_direction(direction_ref));

  // SETTINGS
  localparam int MAX_BITS = 2000000;
  logic  stream [MAX_BITS];
  int    stream_bits, ticks, reset_ns, seed, plant;
  string dir;

  initial begin
    if (!$value$plusargs("vectors=%s", dir)) dir = "build/lane/vectors";
    if (!$value$plusargs("bits=%d", stream_bits)) stream_bits = 0;
    if (!$value$plusargs("ticks=%d", ticks)) ticks = 1000000;
    if (!$value$plusargs("reset_ns=%d", reset_ns)) reset_ns = 2000000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("plant=%d", plant)) plant = -1;
    if (stream_bits < 1000 || stream_bits > MAX_BITS) begin
      $display("FAIL: stream length %0d not given or out of range", stream_bits);
      $fatal(1);
    end
    stream[stream_bits - 1] = 1'bx;
    $readmemb({dir, "/equiv_bits.mem"}, stream, 0, stream_bits - 1);
    if ($isunknown(stream[stream_bits - 1])) begin
      $display("FAIL: cannot read %s/equiv_bits.mem", dir);
      $fatal(1);
    end
  end

  // EYE MODEL
  // The tap follows the delay controls. Outside the eye every bit is flipped with 6%
  // probability, and every 83 taps (one bit time) the sampling slips by one bit.
  int tap = 0, centre, half, phase, slot_last, position = 0;
  logic move_last = 1'b0;

  function automatic int slot(input int at);
    return (at + phase) / 83;
  endfunction

  function automatic logic next_bit();
    logic value;
    value = stream[position];
    position = (position + 1) % stream_bits;
    if ((tap < centre - half || tap > centre + half) && $urandom % 100 < 6) value = ~value;
    return value;
  endfunction

  initial begin
    #1;
    void'($urandom(seed));
    centre = 10 + $urandom % 108;
    half = 3 + $urandom % 25;
    phase = $urandom % 83;
    slot_last = slot(0);
  end

  int moves = 0, slips = 0;

  always @(posedge sclk) begin
    if (!loadn_ref) begin
      tap = 0;
    end else if (move_ref && !move_last) begin
      tap = direction_ref ? (tap > 0 ? tap - 1 : 0) : (tap < 127 ? tap + 1 : 127);
      moves++;
    end
    move_last = move_ref;
    if (slot(tap) > slot_last)      position = (position + 1) % stream_bits;
    else if (slot(tap) < slot_last) position = (position + stream_bits - 1) % stream_bits;
    slot_last = slot(tap);
    if ($urandom % 4000 == 0) begin
      position = (position + 1 + $urandom % 9) % stream_bits;
      slips++;
    end
    bits[3] <= next_bit();
    bits[2] <= next_bit();
    bits[1] <= next_bit();
    bits[0] <= next_bit();
  end

  // RESETS IN TRAFFIC
  int lane_resets = 0, proc_resets = 0;

  initial begin
    #50;
    lane_rst = 1'b0;
    proc_rst = 1'b0;
    forever begin
      #(1000 + $urandom % reset_ns);
      #($urandom % 9);
      if ($urandom % 2) begin
        lane_rst = 1'b1;
        lane_resets++;
        repeat (1 + $urandom % 4) @(posedge sclk);
        #1 lane_rst = 1'b0;
      end else begin
        proc_rst = 1'b1;
        proc_resets++;
        repeat (1 + $urandom % 3) @(posedge proc_clk);
        #1 proc_rst = 1'b0;
      end
    end
  end

  // COMPARISON
  // A bit the reference leaves unknown (a mailbox word never written) is not compared.
  int errors = 0, compares = 0, tick = 0;

  task automatic compare(input string name, input logic [63:0] value, input logic [63:0] expected);
    compares++;
    if (tick == plant) value[0] = ~value[0];
    for (int i = 0; i < 64; i++)
      if (!$isunknown(expected[i]) && value[i] !== expected[i]) begin
        errors++;
        if (errors <= 10) $display("%0t %s is %h, reference %h", $realtime, name, value, expected);
        return;
      end
  endtask

  int locks = 0, frames = 0, pulses = 0;
  logic aligned_last = 1'b0;
  logic [1:0] seq_last = '0;

  always @(posedge sclk) begin
    #0.5;
    tick++;
    compare("aligned", 64'(aligned), 64'(aligned_ref));
    compare("frame_strobe", 64'(strobe), 64'(strobe_ref));
    compare("error_pulse", 64'(pulse), 64'(pulse_ref));
    compare("delay_loadn", 64'(loadn), 64'(loadn_ref));
    compare("delay_move", 64'(move), 64'(move_ref));
    compare("delay_direction", 64'(direction), 64'(direction_ref));
    compare("mb_head", 64'(head), 64'(head_ref));
    compare("mb_seq", 64'(seq), 64'(seq_ref));
    for (int word = 0; word < 16; word++) begin
      mb_raddr = 4'(word);
      #0.01;
      compare($sformatf("mailbox word %0d", word), 64'(rdata), 64'(rdata_ref));
    end
    mb_raddr = 4'($urandom);
    if (aligned_ref && !aligned_last) locks++;
    aligned_last = aligned_ref;
    if (pulse_ref) pulses++;
  end

  always @(posedge proc_clk) begin
    #0.5;
    compare("mb_seq", 64'(seq), 64'(seq_ref));
    compare("mb_rdata", 64'(rdata), 64'(rdata_ref));
    if (seq_ref != seq_last) frames++;
    seq_last = seq_ref;
  end

  initial begin
    @(negedge lane_rst);
    repeat (ticks) @(posedge sclk);
    #1;
    if (locks < 10 || frames < 100) begin
      $display("FAIL: only %0d locks and %0d frames", locks, frames);
      errors++;
    end
    $display("%s: tb_rx_equiv step %0d seed %0d, %0d ticks, %0d compares, %0d mismatches, %0d locks, %0d frames, %0d error pulses, %0d tap moves, %0d slips, %0d lane and %0d processing resets",
             errors == 0 ? "PASS" : "FAIL", TAP_STEP, seed, ticks, compares, errors, locks, frames, pulses,
             moves, slips, lane_resets, proc_resets);
    if (errors != 0) $fatal(1);
    $finish;
  end

endmodule
