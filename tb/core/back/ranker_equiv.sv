// Round robin of the ranker against its reference, every signal it passes to the rest of the ranker compared on every tick.
module ranker_equiv (
  input  logic                 clk,
  input  logic                 rst,
  input  extender_pkg::sched_t sched_a,
  input  extender_pkg::sched_t sched_b,
  input  extender_pkg::sched_t sched_c,
  input  logic [15:0]          res_clear,
  input  logic [1:0]           res_page [16],
  input  logic [15:0]          res_we,
  input  logic [23:0]          res_data [16],
  input  logic [5:0]           par_we,
  input  logic [2:0]           par_page [6],
  input  logic [5:0]           par_number [6],
  input  logic [71:0]          par_data [6]
);

  localparam int ENGINES = 16;
  localparam int LIST    = 16;

  // RANKERS
  logic [95:0] ranker_cand [12], reference_cand [12];
  logic [3:0]  ranker_count, reference_count;
  logic        ranker_truncated, reference_truncated;

  ranker ranker (
    .clk, .rst, .sched_a, .sched_b, .sched_c, .res_clear, .res_page, .res_we, .res_data,
    .par_we, .par_page, .par_number, .par_data,
    .cand(ranker_cand), .cand_count(ranker_count), .truncated(ranker_truncated));

  ranker_reference reference (
    .clk, .rst, .sched_a, .sched_b, .sched_c, .res_clear, .res_page, .res_we, .res_data,
    .par_we, .par_page, .par_number, .par_data,
    .cand(reference_cand), .cand_count(reference_count), .truncated(reference_truncated));

  // INPUT ASSUMPTIONS
  // Reset in the first tick. The RAM wrappers are free models, and the page
  // fill stores of the ranker read the same data as the reference's, which
  // the equal page state and read page below make sound.
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb
    if (!started) assume (rst);

  for (genvar e = 0; e < ENGINES; e++) begin : g_buffer
    always_comb assume (ranker.g_buffer[e].fill == reference.g_buffer[e].fill);
  end

  // EQUIVALENCE
  // Every register powers up unknown in simulation, so the two rankers are
  // taken to power up alike: each comparison is assumed in the first tick and
  // asserted from then on. The rest of the ranker is the reference's code, so
  // equal signals into it give equal outputs. The buffer ports and the signals
  // into the rest come first, then the round robin state and the new flags
  // against the reference's registers, which makes the comparison inductive.
`define SAME(expression) if (started) assert (expression); else assume (expression);

  always_comb begin
    // Buffer ports and the signals into the rest
    `SAME(ranker.pick_following == reference.pick_following)
    `SAME(ranker.buffer_raddr == reference.buffer_raddr && ranker.ahead_page == reference.ahead_page)
    `SAME(ranker.take == reference.take && ranker.takes_now == reference.takes_now)
    `SAME(ranker.take_event == reference.take_event && ranker.fresh == reference.fresh)

    // Round robin
    `SAME(ranker.start_delay == reference.start_delay)
    `SAME(ranker.ahead_fill == reference.ahead_fill && ranker.ahead_ready == reference.ahead_ready)
    `SAME(ranker.latched_fill == reference.latched_fill)
    `SAME(ranker.single_left == reference.single_left && ranker.single_ahead == reference.single_ahead)
    `SAME(ranker.read_page == reference.read_page && ranker.event_page == reference.event_page)
    `SAME(ranker.sweep == reference.sweep && ranker.sweep_up == reference.sweep_up)
    `SAME(ranker.alive == reference.alive && ranker.left == reference.left)
    `SAME(ranker.takes == reference.takes && ranker.limit == reference.limit)
    `SAME(ranker.read_ahead == reference.read_ahead && ranker.restart_q == reference.restart_q)
    `SAME(ranker.begin_q == reference.begin_q && ranker.pick_high == reference.pick_high)
    `SAME(ranker.total_ready == reference.total_ready && ranker.total_results == reference.total_results)

    // Round robin flags against the reference
    `SAME(ranker.left_any == (reference.left != 0) && ranker.ahead_any == (reference.ahead_ready != 0))
    `SAME(ranker.take_spare == (reference.takes != reference.limit))
    `SAME(ranker.take_more == (reference.takes < reference.limit - 6'd1))
    `SAME(reference.sweep_up == reference.sweep + 5'd1 && ranker.sweep_after == reference.sweep_up + 5'd1)
    for (int e = 0; e < ENGINES; e++) begin
      `SAME(ranker.fill_last[e] == (reference.latched_fill[e] == reference.sweep_up))
      `SAME(ranker.ahead_one[e] == (reference.ahead_fill[e] == 5'd1))
      `SAME(ranker.ahead_two[e] == (reference.ahead_fill[e] == 5'd2))
    end
    `SAME(ranker.left_below == ranker.below_of(reference.left))
    `SAME(ranker.ahead_below == ranker.below_of(reference.ahead_ready))
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_page
    always_comb begin
      `SAME(ranker.g_buffer[e].ready == reference.g_buffer[e].ready)
      `SAME(ranker.g_buffer[e].written == reference.g_buffer[e].written)
    end
  end

`undef SAME

endmodule
