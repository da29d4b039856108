// Stub router of commit fe97bf5, one 3-bit group select for all four layers, kept as the reference of the equivalence proof.
module router_reference
  import extender_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  sched_t      sched_a,
  input  sched_t      sched_b,
  input  sched_t      sched_c,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t        cfg,                  // lane enables only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]  reference_lane,
  input  logic [11:0] event_bx,
  input  logic [1:0]  mb_seq     [24],
  output logic [3:0]  mb_raddr   [24],
  // The lane checks the header CRC and its spare bits, so status bits 26:10 are not read here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [51:0] mb_rdata   [24],
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        stub_clear,
  output logic [2:0]  stub_page,
  output logic [11:0] inner_we,
  output logic [49:0] inner_code,
  output logic [11:0] outer_we,
  output logic [49:0] outer_code,
  output logic [15:0] match_we,
  output logic [49:0] match_code [2],
  output logic        ev_we,
  output logic [2:0]  ev_page,
  output logic [10:0] ev_rx_time,          // {no reference frame, rx_time}
  output logic [23:0] lane_usable,
  output logic        lane_error_pulse
);

  localparam logic [2:0] STATUS_WORD = 3'd4;
  localparam int LAST_READ_TICK = 4 * 6;

  // BINS
  function automatic logic [11:0] inner_bins(input logic [13:0] phi);
    for (int k = 0; k < N_SEED; k++)
      inner_bins[k] = int'(phi) >= SEED_BIN_WIDTH * k
                   && (k == N_SEED - 1 || int'(phi) < SEED_BIN_WIDTH * (k + 1));
  endfunction

  // A set 1 range is 1366 + 2 x 1771 kphi wide, so a stub reaches at most four memories.
  function automatic logic [11:0] outer_bins(input logic [13:0] phi, input int margin);
    for (int k = 0; k < N_SEED; k++)
      outer_bins[k] = int'(phi) >= SEED_BIN_WIDTH * k - margin
                   && int'(phi) < ((k == N_SEED - 1) ? 16384 : SEED_BIN_WIDTH * (k + 1)) + margin;
  endfunction

  function automatic logic [7:0] region_bins(input logic [13:0] phi);
    for (int m = 0; m < N_REGIONS; m++)
      region_bins[m] = int'(phi) >= 2048 * m - REGION_MARGIN
                    && int'(phi) < 2048 * (m + 1) + REGION_MARGIN;
  endfunction

  // SCHEDULE
  /* verilator lint_off UNUSEDSIGNAL */
  sched_t sched;                            // valid is not used before the output frame
  /* verilator lint_on UNUSEDSIGNAL */
  tmr_vote #(.WIDTH($bits(sched_t))) vote (
    .in_a(sched_a), .in_b(sched_b), .in_c(sched_c), .out(sched));

  logic       running;             // ticks 1 to 24
  logic [4:0] tick;
  logic [11:0] bx_expected;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      running <= 1'b0;
      tick    <= '0;
    end else if (sched.start) begin
      running <= 1'b1;
      tick    <= 5'd1;
    end else if (running) begin
      running <= tick != 5'(LAST_READ_TICK);
      tick    <= tick + 5'd1;
    end

  always_ff @(posedge clk)
    if (sched.start) bx_expected <= event_bx;

  // MAILBOX READS
  // Slot s of the lanes with i = group is read at tick 1 + 4 group + s, so the
  // address for that read is registered one tick earlier.
  logic [4:0] now;
  logic       next_read;
  logic       read_take, stage_take;
  logic [2:0] read_group, stage_group;
  logic [1:0] read_slot, stage_slot;

  assign now       = sched.start ? 5'd0 : tick;
  assign next_read = sched.start || (running && tick < 5'(LAST_READ_TICK));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_take  <= 1'b0;
      stage_take <= 1'b0;
    end else begin
      read_take  <= next_read;
      stage_take <= read_take;
    end

  always_ff @(posedge clk) begin
    read_group  <= now[4:2];
    read_slot   <= now[1:0];
    stage_group <= read_group;
    stage_slot  <= read_slot;
  end

  logic [1:0]  seq_q    [24];
  logic [1:0]  seq_last [24];
  logic [51:0] word_q   [24];
  logic [23:0] fresh, pending;

  for (genvar lane = 0; lane < N_LANES_IN; lane++) begin : g_lane
    // Frame n of a lane goes to page n mod 2, so the newest page is the
    // complement of bit 0 of the binary count.
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        mb_raddr[lane] <= {1'b0, STATUS_WORD};
      end else begin
        // The page follows the newest frame on every tick. In steady running no
        // frame completes inside the window, and after a phase reload the window
        // restarts on the frame that caused it.
        mb_raddr[lane][3] <= ~(mb_seq[lane][1] ^ mb_seq[lane][0]);
        mb_raddr[lane][2:0] <= (next_read && now[4:2] == 3'(lane % 6)) ? {1'b0, now[1:0]}
                                                                        : STATUS_WORD;
      end

    // A completed frame is remembered until a window takes it, because windows
    // are not started for invalid events and the 2-bit count can wrap meanwhile.
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        seq_last[lane] <= '0;
        pending[lane]  <= 1'b0;
        fresh[lane]    <= 1'b0;
      end else begin
        seq_last[lane] <= seq_q[lane];
        if (sched.start) begin
          fresh[lane]   <= pending[lane] || seq_q[lane] != seq_last[lane];
          pending[lane] <= 1'b0;
        end else if (seq_q[lane] != seq_last[lane]) begin
          pending[lane] <= 1'b1;
        end
      end

    always_ff @(posedge clk) begin
      seq_q[lane]  <= mb_seq[lane];
      word_q[lane] <= mb_rdata[lane];
    end
  end

  // LANE CHECKS
  logic [23:0] usable_next;
  logic [3:0]  slot_mask [24];
  logic [23:0] error_shift;
  logic [2:0]  page;

  for (genvar lane = 0; lane < N_LANES_IN; lane++) begin : g_check
    assign usable_next[lane] = fresh[lane]
                            && word_q[lane][51]               // crc_ok
                            && word_q[lane][50]               // code_ok
                            && word_q[lane][36]               // valid
                            && word_q[lane][31:27] == 5'(lane)
                            && word_q[lane][49:38] == bx_expected
                            && cfg.lane_enable[lane];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lane_usable <= '0;
      error_shift <= '0;
      ev_we       <= 1'b0;
    end else begin
      ev_we <= running && tick == 5'd1;
      if (running && tick == 5'd1) begin
        lane_usable <= usable_next;
        error_shift <= ~usable_next;
      end else begin
        error_shift <= error_shift >> 1;
      end
    end

  assign lane_error_pulse = error_shift[0];

  always_ff @(posedge clk) begin
    if (sched.start) page <= sched.event_number[2:0];
    if (running && tick == 5'd1) begin
      for (int lane = 0; lane < N_LANES_IN; lane++)
        slot_mask[lane] <= word_q[lane][35:32];
      ev_page    <= page;
      ev_rx_time <= {!usable_next[reference_lane], word_q[reference_lane][9:0]};
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) stub_clear <= 1'b0;
    else     stub_clear <= sched.start;

  logic window_set;

  always_ff @(posedge clk)
    if (sched.start) begin
      stub_page  <= sched.event_number[2:0];
      window_set <= sched.window_set;
    end

  // LAYER STREAMS
  logic [35:0] stub  [4];
  logic [6:0]  index [4];
  logic [3:0]  take;
  logic [49:0] code  [4];

  always_comb
    for (int layer = 0; layer < 4; layer++) begin
      stub[layer]  = word_q[6 * layer + int'(stage_group)][35:0];
      index[layer] = {5'(6 * layer + int'(stage_group)), stage_slot};
      take[layer]  = stage_take && lane_usable[6 * layer + int'(stage_group)]
                  && slot_mask[6 * layer + int'(stage_group)][stage_slot];
    end

  for (genvar layer = 0; layer < 4; layer++) begin : g_encode
    secded_enc #(.K(INDEX_W + STUB_W)) encode (
      .data({index[layer], stub[layer]}), .code(code[layer]));
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      inner_we <= '0;
      outer_we <= '0;
      match_we <= '0;
    end else begin
      inner_we <= take[0] ? inner_bins(stub[0][16:3]) : '0;
      outer_we <= !take[1]   ? '0
                : window_set ? outer_bins(stub[1][16:3], SEED_OUTER_MARGIN_SET1)
                :              outer_bins(stub[1][16:3], SEED_OUTER_MARGIN);
      match_we <= {take[3] ? region_bins(stub[3][16:3]) : 8'd0,
                   take[2] ? region_bins(stub[2][16:3]) : 8'd0};
    end

  always_ff @(posedge clk) begin
    inner_code    <= code[0];
    outer_code    <= code[1];
    match_code[0] <= code[2];
    match_code[1] <= code[3];
  end

endmodule
