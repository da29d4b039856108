// Transmit side logic against a reference revision, tick by tick on every output.
`timescale 1ns/1ps
module tb_tx_equiv #(
  parameter int FIRST_LANE = 0
);

  logic sclk = 1'b0, lane_rst = 1'b1;
  logic [9:0] lane_time = 10'd300;

  always #(25.0 / 6.0) sclk = ~sclk;
  always @(posedge sclk) lane_time <= lane_time + 10'd1;

  // DESIGN AND REFERENCE
  logic          ref_strobe = 1'b0;
  logic [1151:0] fb_payload [2];
  logic [63:0]   fb_crc [2];
  logic [31:0]   fb_fields [2];
  logic [1:0]    fb_seq = '0;
  logic [3:0]    out_bits [4], out_bits_ref [4];
  logic          aligned, aligned_ref, mismatch, mismatch_ref;

  tx_side_core #(.FIRST_LANE(FIRST_LANE)) dut (
    .sclk, .lane_rst, .out_bits, .lane_time, .ref_strobe, .fb_payload, .fb_crc, .fb_fields, .fb_seq,
    .aligned, .mismatch_pulse(mismatch));

  tx_side_core_ref #(.FIRST_LANE(FIRST_LANE)) reference (
    .sclk, .lane_rst, .out_bits(out_bits_ref), .lane_time, .ref_strobe, .fb_payload, .fb_crc, .fb_fields,
    .fb_seq, .aligned(aligned_ref), .mismatch_pulse(mismatch_ref));

  // SETTINGS
  int ticks, seed, plant;

  function automatic logic [1151:0] random_page();
    logic [1151:0] value;
    for (int w = 0; w < 36; w++) value[32 * w +: 32] = $urandom;
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("ticks=%d", ticks)) ticks = 1000000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("plant=%d", plant)) plant = -1;
    void'($urandom(seed));
    for (int p = 0; p < 2; p++) begin
      fb_payload[p] = random_page();
      fb_crc[p]     = {$urandom, $urandom};
      fb_fields[p]  = $urandom;
    end
  end

  // STIMULUS
  // The reference strobe comes every 60 ticks, now and then a tick early or late,
  // missing, long delayed or doubled. Pages and the page count change at random.
  int strobes = 0, page_writes = 0, countdown = 60;

  always @(posedge sclk) begin
    int draw;
    draw = $urandom % 1000;
    ref_strobe <= 1'b0;
    countdown--;
    if (countdown <= 0) begin
      countdown = 60;
      if (draw < 15)       countdown = 59;
      else if (draw < 30)  countdown = 61;
      else if (draw > 985) countdown = 60 + $urandom % 60;
      if (draw < 30 || draw >= 45) begin
        ref_strobe <= 1'b1;
        strobes++;
      end
    end else if (draw == 500) begin
      ref_strobe <= 1'b1;
    end
    if ($urandom % 40 == 0) begin
      int p;
      p = $urandom % 2;
      fb_payload[p] <= random_page();
      fb_crc[p]     <= {$urandom, $urandom};
      fb_fields[p]  <= $urandom;
      page_writes++;
    end
    if ($urandom % 50 == 0) fb_seq <= fb_seq ^ (($urandom % 2) ? 2'b01 : 2'b10);
  end

  int resets = 0;

  initial begin
    #30;
    lane_rst = 1'b0;
    forever begin
      #(5000 + $urandom % 2000000);
      #($urandom % 9);
      lane_rst = 1'b1;
      resets++;
      repeat (1 + $urandom % 4) @(posedge sclk);
      lane_rst <= 1'b0;
    end
  end

  // COMPARISON
  int errors = 0, compares = 0, tick = 0;

  task automatic compare(input string name, input logic [7:0] value, input logic [7:0] expected);
    compares++;
    if (tick == plant) value[0] = ~value[0];
    if (value !== expected) begin
      errors++;
      if (errors <= 10) $display("%0t %s is %h, reference %h", $realtime, name, value, expected);
    end
  endtask

  always @(posedge sclk) begin
    #0.5;
    tick++;
    for (int l = 0; l < 4; l++) compare($sformatf("out_bits[%0d]", l), 8'(out_bits[l]), 8'(out_bits_ref[l]));
    compare("aligned", 8'(aligned), 8'(aligned_ref));
    compare("mismatch_pulse", 8'(mismatch), 8'(mismatch_ref));
  end

  initial begin
    @(negedge lane_rst);
    repeat (ticks) @(posedge sclk);
    #1;
    $display("%s: tb_tx_equiv lanes %0d to %0d seed %0d, %0d ticks, %0d compares, %0d mismatches, %0d strobes, %0d page writes, %0d resets",
             errors == 0 ? "PASS" : "FAIL", FIRST_LANE, FIRST_LANE + 3, seed, ticks, compares, errors, strobes,
             page_writes, resets);
    if (errors != 0) $fatal(1);
    $finish;
  end

endmodule
