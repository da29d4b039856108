// Ranker of commit fe97bf5, round robin flags decoded in the tick of the pick, kept as the reference of the equivalence proof.
module ranker_reference (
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
  input  logic [71:0]          par_data [6],

  output logic [95:0]          cand [12],      // valid in ranking tick 46 only
  output logic [3:0]           cand_count,
  output logic                 truncated
);

  localparam int ENGINES = 16;
  localparam int UNITS   = 6;
  localparam int LIST    = 16;
  localparam int OUTPUTS = 12;
  localparam int TAKES   = 40;

  // SCHEDULE VOTE
  /* verilator lint_off UNUSEDSIGNAL */  // invalid events are handled by the frame builder
  extender_pkg::sched_t sched;
  /* verilator lint_on UNUSEDSIGNAL */

  tmr_vote #(.WIDTH($bits(extender_pkg::sched_t))) sched_vote (
    .in_a(sched_a), .in_b(sched_b), .in_c(sched_c), .out(sched));

  // Strobes at fixed ticks after the window start
  logic [44:0] start_delay;

  always_ff @(posedge clk)
    if (rst) start_delay <= '0;
    else     start_delay <= {start_delay[43:0], sched.start};

  logic fresh, snapshot, chain_high, select;

  assign fresh      = start_delay[2];      // tick 3, first insertion of the event
  assign snapshot   = start_delay[42];     // tick 43, list complete
  assign chain_high = start_delay[43];
  assign select     = start_delay[44];

  // RESULT BUFFERS
  // Takes go in sweeps. In sweep r every engine with more than r results is
  // taken once, in engine order, which is exactly the round robin with the
  // pointer after the last take. All buffers are therefore read at slot r.
  // Each read is issued one tick ahead of its take, so the EBR clock to
  // output delay ends in a register. Every buffer but the one picked for
  // the next take resets its output, so the words are combined with an OR.
  logic [ENGINES-1:0][4:0]  ahead_fill;      // fill of the page read ahead
  logic [ENGINES-1:0]       ahead_ready;     // that page holds a result
  logic [ENGINES-1:0]       ahead_ready_next;
  logic [ENGINES-1:0][23:0] result_rdata;
  logic [1:0]               ahead_page;
  logic [5:0]               buffer_raddr;
  logic [ENGINES-1:0]       pick_following;   // engine of the next take, one-hot

  // The page fills are LUT RAM without a reset, so a fill is only taken
  // behind the ready flag of its page, which is reset.
  for (genvar e = 0; e < ENGINES; e++) begin : g_buffer
    logic [3:0] ready;
    logic [4:0] written;
    logic [4:0] base;
    logic       write;
    logic [4:0] fill;

    assign base  = res_clear[e] ? 5'd0 : written;
    assign write = res_we[e] && !base[4];

    always_ff @(posedge clk)
      if (rst) begin
        written <= '0;
        ready   <= '0;
      end else if (res_clear[e] || write) begin
        written            <= base + 5'(write);
        ready[res_page[e]] <= write;
      end

    ram_lut #(.WIDTH(5), .DEPTH(4)) fill_store (
      .wclk(clk), .we(res_clear[e] || write), .waddr(res_page[e]), .wdata(base + 5'(write)),
      .raddr(ahead_page), .rdata(fill));

    assign ahead_ready_next[e] = ready[ahead_page];

    always_ff @(posedge clk) begin
      ahead_fill[e]  <= ahead_ready_next[e] ? fill : 5'd0;
      ahead_ready[e] <= ahead_ready_next[e];
    end

    back_ram #(.WIDTH(24), .DEPTH(64)) buffer (
      .clk, .we(write), .waddr({res_page[e], base[3:0]}), .wdata(res_data[e]),
      .clear(!pick_following[e]), .raddr(buffer_raddr), .rdata(result_rdata[e]));
  end

  // PARAMETER STORES
  // Only the store of the picked unit is read, so the six words are ORed.
  logic [8:0]             param_raddr;
  logic [2:0]             param_unit;
  logic [UNITS-1:0][71:0] param_rdata;

  for (genvar u = 0; u < UNITS; u++) begin : g_param
    back_ram #(.WIDTH(72), .DEPTH(512)) store (
      .clk, .we(par_we[u]), .waddr({par_page[u], par_number[u]}), .wdata(par_data[u]),
      .clear(param_unit != 3'(u)), .raddr(param_raddr), .rdata(param_rdata[u]));
  end

  // ROUND ROBIN TAKE
  // Takes run at ticks 0 to 39. Between windows the buffers read slot 0 of
  // the page after the held event number, which the sequencer names at the
  // next strobe. Should the strobe name another page, the window starts one
  // tick late with 39 takes.
  logic [4:0]              sweep, sweep_next;
  logic [4:0]              sweep_up;                    // sweep plus one
  logic                    single_left, single_ahead;   // at most one engine left
  logic [ENGINES-1:0]      alive, alive_kept;
  logic [ENGINES-1:0]      left, left_next;
  logic [ENGINES-1:0][4:0] latched_fill;
  logic [5:0]              takes, takes_now, limit, limit_now;
  logic [2:0]              event_page, take_event;
  logic                    take;
  logic                    read_ahead, predicted, restart, restart_q, begin_now, begin_q;
  logic [1:0]              read_page;
  logic                    window_next;
  logic [6:0]              latched_sum;
  logic [6:0]              total_results;
  logic                    total_ready;

  function automatic logic at_most_one(input logic [ENGINES-1:0] engines);
    logic seen, more;
    seen = 1'b0;
    more = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      more |= seen && engines[e];
      seen |= engines[e];
    end
    return !more;
  endfunction

  function automatic logic [ENGINES-1:0] first_of(input logic [ENGINES-1:0] engines);
    logic [ENGINES-1:0] below;
    below = '0;
    for (int e = 1; e < ENGINES; e++) below[e] = below[e - 1] | engines[e - 1];
    return engines & ~below;
  endfunction

  assign predicted  = sched.start && read_ahead && read_page == sched.event_number[1:0];
  assign restart    = sched.start && !predicted;
  assign begin_now  = (sched.start && predicted) || restart_q;
  assign ahead_page = sched.event_number[1:0] + 2'(!sched.start);

  assign takes_now  = begin_now ? 6'd0 : takes;
  assign limit_now  = begin_now ? (restart_q ? 6'(TAKES - 1) : 6'(TAKES)) : limit;
  assign take_event = sched.start ? sched.event_number[2:0] : event_page;

  // The next state is worked out from registers both for a window that goes
  // on and for one that begins, and the strobe decision only selects at the
  // end, which keeps the prediction check off the long paths.
  logic [ENGINES-1:0] pick_ahead, pick_left, after_ahead, after_left, next_ahead, next_left;
  logic               single_next;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      next_ahead[e] = ahead_ready[e] && ahead_fill[e] != 5'd1;
      next_left[e]  = alive[e] && latched_fill[e] != sweep_up;
    end
    pick_ahead  = first_of(ahead_ready);
    pick_left   = first_of(left);
    after_ahead = ahead_ready & ~pick_ahead;
    after_left  = left & ~pick_left;
  end

  assign take = !restart && (begin_now ? ahead_ready != 0 : left != 0 && takes != limit);

  always_comb
    if (begin_now) begin
      sweep_next  = single_ahead ? 5'd1 : 5'd0;
      alive_kept  = single_ahead ? next_ahead : ahead_ready;
      left_next   = single_ahead ? next_ahead : after_ahead;
      single_next = single_ahead ? at_most_one(next_ahead) : at_most_one(after_ahead);
    end else begin
      sweep_next  = single_left ? sweep_up : sweep;
      alive_kept  = single_left ? next_left : alive;
      left_next   = single_left ? next_left : after_left;
      single_next = single_left ? at_most_one(next_left) : at_most_one(after_left);
    end

  // The pick of the next tick goes to the buffer reads, because the buffer
  // words arrive late in the tick.
  logic pick_high;

  always_comb
    if (!window_next)   pick_following = first_of(ahead_ready_next);
    else if (begin_now) pick_following = single_ahead ? first_of(next_ahead) : first_of(after_ahead);
    else                pick_following = single_left ? first_of(next_left) : first_of(after_left);

  always_ff @(posedge clk) pick_high <= pick_following[ENGINES-1:ENGINES/2] != 0;

  // The window reads ahead while a take follows for certain. A take that
  // empties the window is followed by one tick of reading ahead on an idle
  // window, which still comes before the next strobe.
  assign window_next  = !restart && (begin_now ? ahead_ready != 0 : left != 0 && takes < limit - 6'd1);
  assign buffer_raddr = !window_next ? {ahead_page, 4'd0}
                      : begin_now    ? {read_page, 3'd0, single_ahead}
                      :                {event_page[1:0], single_left ? sweep_up[3:0] : sweep[3:0]};

  always_ff @(posedge clk) begin
    if (begin_now) latched_fill <= ahead_fill;
    single_left  <= single_next;
    single_ahead <= at_most_one(ahead_ready_next);
    read_page <= ahead_page;
    if (rst) begin
      sweep      <= '0;
      sweep_up   <= 5'd1;
      alive      <= '0;
      left       <= '0;
      takes      <= 6'(TAKES);
      limit      <= 6'(TAKES);
      read_ahead <= 1'b0;
      restart_q  <= 1'b0;
      begin_q    <= 1'b0;
    end else begin
      event_page <= take_event;
      takes      <= takes_now + 6'(take);
      limit      <= limit_now;
      sweep      <= sweep_next;
      sweep_up   <= sweep_next + 5'd1;
      alive      <= alive_kept;
      left       <= left_next;
      read_ahead <= !window_next;
      restart_q  <= restart;
      begin_q    <= begin_now;
    end
  end

  // Results beyond the takes
  always_comb begin
    latched_sum = '0;
    for (int e = 0; e < ENGINES; e++) latched_sum = latched_sum + 7'(latched_fill[e]);
  end

  always_ff @(posedge clk) begin
    total_ready <= !rst && begin_q;
    if (begin_q) total_results <= latched_sum;
  end

  // TAKEN RESULT
  typedef struct packed {
    logic        valid;
    logic        first;         // first take of the event
    logic        second;
    logic        layer;         // 0 layer 3, 1 layer 4
    logic [2:0]  page;
    logic [2:0]  unit;
    logic [5:0]  number;
    logic [6:0]  index;
    logic [7:0]  score;
  } item_t;

  logic               pick_valid, pick_first, pick_second, pick_layer;
  logic [2:0]         pick_event;
  logic [23:0]        picked;
  item_t              item_b;
  /* verilator lint_off UNUSEDSIGNAL */
  item_t              item_c;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk)
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid  <= take;
      pick_first  <= takes_now == 0;
      pick_second <= takes_now == 1;
      pick_layer  <= pick_high;
      pick_event  <= take_event;
    end

  logic [23:0] pick_word;

  always_comb begin
    pick_word = '0;
    for (int e = 0; e < ENGINES; e++) pick_word |= result_rdata[e];
  end

  always_ff @(posedge clk) picked <= pick_word;

  assign param_raddr = {pick_event, picked[20:15]};
  assign param_unit  = picked[23:21];

  always_ff @(posedge clk)
    if (rst) begin
      item_b <= '0;
    end else begin
      item_b.valid  <= pick_valid;
      item_b.first  <= pick_first;
      item_b.second <= pick_second;
      item_b.layer  <= pick_layer;
      item_b.page   <= pick_event;
      {item_b.unit, item_b.number, item_b.index, item_b.score} <= picked;
    end

  // LIST
  // An entry keeps its slot while it moves down the list. The merge lookup
  // reads copies of its fields that are kept by slot and never move.
  typedef struct packed {
    logic        valid;
    logic [3:0]  slot;
    logic [8:0]  tag;
    logic [1:0]  hits;           // bit 0 layer 3, bit 1 layer 4
    logic [7:0]  score;          // score of a single outer stub
    logic [7:0]  quality;
    logic [6:0]  index1;
    logic [6:0]  index2;
    logic [6:0]  index3;
    logic [6:0]  index4;
  } entry_t;

  logic [LIST-1:0] list_valid;
  logic [LIST-1:0][3:0] list_slot;
  logic [LIST-1:0][1:0] list_hits;
  logic [LIST-1:0][7:0] list_quality;
  logic [LIST-1:0][6:0] list_index1;
  logic [LIST-1:0][6:0] list_index2;
  logic [LIST-1:0][6:0] list_index3;
  logic [LIST-1:0][6:0] list_index4;

  logic [LIST-1:0]      slot_used;        // slots 0 to entries - 1
  logic [LIST-1:0][8:0] slot_tag;
  logic [LIST-1:0][1:0] slot_hits;
  logic [LIST-1:0][7:0] slot_score;
  logic [LIST-1:0][6:0] slot_index3;
  logic [LIST-1:0][6:0] slot_index4;

  // MERGE LOOKUP
  // The tag is compared in the tick of the parameter read, against the slots
  // as they stand before the insertion of that tick. The slot written by that
  // insertion is then corrected, so the merge tick starts from a register.
  logic [LIST-1:0] compare_a, match_next, match_q;
  logic            match_any, match_kept;
  logic            merge_q, merge_next;
  logic            forward_a, forward_ready, forward;
  logic [3:0]      match_slot_next, match_slot_q;
  logic [LIST-1:0] position_b, position_next, position_q;   // list position of the match
  logic            merge, self_drop, insert;
  logic [LIST-1:0] place, shift;
  logic [3:0]      new_slot;
  logic [LIST-1:0] insert_slot;              // one-hot new_slot

  logic [7:0]  other_score;
  logic [6:0]  quality_single_sum, quality_merged_sum;   // quarter sums
  logic [7:0]  quality_single_c, quality_merged_c;
  logic [6:0]  other_index_b;
  logic [6:0]  other_index;

  always_comb begin
    for (int s = 0; s < LIST; s++)
      compare_a[s] = !pick_first && !pick_second && slot_used[s] && slot_tag[s] == picked[23:15]
                     && slot_hits[s] == (pick_layer ? 2'b01 : 2'b10);
    forward_a = !pick_first && !pick_second && !merge && {item_c.unit, item_c.number} == picked[23:15]
                && item_c.layer != pick_layer;
    for (int s = 0; s < LIST; s++)
      match_next[s] = insert && insert_slot[s] ? forward_a : !fresh && compare_a[s];
  end

  always_comb begin
    forward_ready = !item_b.first && item_c.valid && {item_c.unit, item_c.number} == {item_b.unit, item_b.number}
                    && item_c.layer != item_b.layer;
    forward       = forward_ready && !merge && !self_drop;

    // The slot written by this insertion no longer holds the matched entry.
    // The late insert decision only selects at the end.
    match_any  = match_q != 0;
    match_kept = (match_q & ~insert_slot) != 0;
    merge_next = forward || (!fresh && (insert ? match_kept : match_any));

    match_slot_next = '0;
    for (int s = 0; s < LIST; s++) match_slot_next |= match_q[s] ? 4'(s) : 4'd0;
    if (forward) match_slot_next = new_slot;

    // The position is moved with the insertion of this tick, so the shift
    // range of the merge tick starts from a register.
    for (int i = 0; i < LIST; i++) position_b[i] = list_valid[i] && match_q[list_slot[i]];
    for (int i = 0; i < LIST; i++)
      if (fresh)
        position_next[i] = forward && place[i];
      else if (insert && place[i])
        position_next[i] = forward;
      else if (item_c.valid && shift[i])
        position_next[i] = position_b[i == 0 ? 0 : i - 1];
      else
        position_next[i] = position_b[i];

    other_score   = '0;
    other_index_b = '0;
    if (forward_ready) begin
      other_score   = item_c.score;
      other_index_b = item_c.index;
    end else begin
      for (int s = 0; s < LIST; s++)
        if (match_q[s]) begin
          other_score   |= slot_score[s];
          other_index_b |= item_b.layer ? slot_index3[s] : slot_index4[s];
        end
    end
    quality_single_sum = 7'(item_b.score >> 2);
    quality_merged_sum = 7'((9'(item_b.score) + 9'(other_score)) >> 2);
  end

  // 63 minus the capped quarter sum is its complement, which keeps a second
  // carry chain off the merge path
  function automatic logic [7:0] quality_of(input logic [1:0] hits, input logic [6:0] quarter);
    return {hits, ~(quarter[6] ? 6'd63 : quarter[5:0])};
  endfunction

  logic [71:0] tracklet_c;
  logic [71:0] param_word;

  always_comb begin
    param_word = '0;
    for (int u = 0; u < UNITS; u++) param_word |= param_rdata[u];
  end

  always_ff @(posedge clk)
    if (rst) begin
      item_c  <= '0;
      match_q <= '0;
      merge_q <= 1'b0;
    end else begin
      match_q          <= match_next;
      merge_q          <= merge_next;
      match_slot_q     <= match_slot_next;
      position_q       <= position_next;
      item_c           <= item_b;
      tracklet_c       <= param_word;
      other_index      <= other_index_b;
      quality_single_c <= quality_of(2'd1, quality_single_sum);
      quality_merged_c <= quality_of(2'd2, quality_merged_sum);
    end

  // INSERTION
  logic [LIST-1:0] live, match, at_or_above_single, at_or_above_merged, at_or_above;
  logic [LIST-1:0] below_match;
  logic            full;
  logic [7:0]      quality_new;
  /* verilator lint_off UNUSEDSIGNAL */  // candidates carry z0 in 10 bits of 2 kz
  logic [71:0]     tracklet;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]      entries;
  entry_t          new_entry;
  logic            list_drop;

  assign tracklet     = tracklet_c;

  always_comb begin
    for (int i = 0; i < LIST; i++) begin
      live[i]  = list_valid[i] && !fresh;
      at_or_above_single[i] = live[i] && list_quality[i] >= quality_single_c;
      at_or_above_merged[i] = live[i] && list_quality[i] >= quality_merged_c;
    end
    merge       = merge_q;
    match       = position_q;
    at_or_above = merge ? at_or_above_merged : at_or_above_single;
    quality_new = merge ? quality_merged_c : quality_single_c;
    self_drop   = at_or_above[LIST - 1];     // sorted, so the rest are at or above too
    full        = live[LIST - 1];
    insert      = item_c.valid && !self_drop;

    for (int i = 0; i < LIST; i++) below_match[i] = (match >> i) != 0;

    for (int i = 0; i < LIST; i++) begin
      place[i] = !at_or_above[i] && (i == 0 || at_or_above[i - 1]);
      shift[i] = i != 0 && !at_or_above[i] && !place[i] && (!merge || below_match[i]);
    end

    new_slot = merge ? match_slot_q : full ? list_slot[LIST - 1] : 4'((fresh ? 5'd0 : entries));
    for (int s = 0; s < LIST; s++) insert_slot[s] = new_slot == 4'(s);

    new_entry.valid   = 1'b1;
    new_entry.slot    = new_slot;
    new_entry.tag     = {item_c.unit, item_c.number};
    new_entry.hits    = merge ? 2'b11 : (item_c.layer ? 2'b10 : 2'b01);
    new_entry.score   = item_c.score;
    new_entry.quality = quality_new;
    new_entry.index1  = tracklet[13:7];
    new_entry.index2  = tracklet[6:0];
    new_entry.index3  = item_c.layer ? (merge ? other_index : 7'd0) : item_c.index;
    new_entry.index4  = item_c.layer ? item_c.index : (merge ? other_index : 7'd0);

    list_drop = item_c.valid && !merge && (full || self_drop);
  end

  always_ff @(posedge clk)
    if (rst) begin
      for (int i = 0; i < LIST; i++) list_valid[i] <= 1'b0;
      entries   <= '0;
      slot_used <= '0;
    end else begin
      for (int i = 0; i < LIST; i++) begin
        if (insert && place[i]) begin
          list_valid[i] <= new_entry.valid;
          list_slot[i] <= new_entry.slot;
          list_hits[i] <= new_entry.hits;
          list_quality[i] <= new_entry.quality;
          list_index1[i] <= new_entry.index1;
          list_index2[i] <= new_entry.index2;
          list_index3[i] <= new_entry.index3;
          list_index4[i] <= new_entry.index4;
        end else if (fresh) begin
          list_valid[i] <= 1'b0;
        end else if (item_c.valid && shift[i]) begin
          list_valid[i] <= list_valid[i == 0 ? 0 : i - 1];
          list_slot[i] <= list_slot[i == 0 ? 0 : i - 1];
          list_hits[i] <= list_hits[i == 0 ? 0 : i - 1];
          list_quality[i] <= list_quality[i == 0 ? 0 : i - 1];
          list_index1[i] <= list_index1[i == 0 ? 0 : i - 1];
          list_index2[i] <= list_index2[i == 0 ? 0 : i - 1];
          list_index3[i] <= list_index3[i == 0 ? 0 : i - 1];
          list_index4[i] <= list_index4[i == 0 ? 0 : i - 1];
        end
      end
      if (fresh) begin
        entries   <= 5'(item_c.valid);
        slot_used <= LIST'(item_c.valid);
      end else if (item_c.valid && !merge && !full) begin
        entries   <= entries + 5'd1;
        slot_used <= {slot_used[LIST-2:0], 1'b1};
      end
    end

  always_ff @(posedge clk)
    for (int s = 0; s < LIST; s++)
      if (insert && insert_slot[s]) begin
        slot_tag[s]    <= new_entry.tag;
        slot_hits[s]   <= new_entry.hits;
        slot_score[s]  <= new_entry.score;
        slot_index3[s] <= new_entry.index3;
        slot_index4[s] <= new_entry.index4;
      end

  // SHARED STUBS
  // The share matrix follows the list through every insertion. Only the new
  // entry is compared, against every entry before the insertion, and the
  // rows and columns move with the entries.
  logic [LIST*LIST-1:0] share_row;          // bit LIST a + b for b < a
  logic [LIST-1:0] new_share;
  logic [LIST-1:0][3:0] source;

  function automatic logic shares_two(
    input logic [6:0] a1, a2, a3, a4, input logic [1:0] a_hits,
    input logic [6:0] b1, b2, b3, b4, input logic [1:0] b_hits);
    logic [2:0] same;
    same = 3'(a1 == b1) + 3'(a2 == b2)
         + 3'(a_hits[0] && b_hits[0] && a3 == b3)
         + 3'(a_hits[1] && b_hits[1] && a4 == b4);
    return same >= 3'd2;
  endfunction

  for (genvar j = 0; j < LIST; j++) begin : g_new_share
    assign new_share[j] = shares_two(tracklet[13:7], tracklet[6:0], new_entry.index3,
                                     new_entry.index4, new_entry.hits, list_index1[j],
                                     list_index2[j], list_index3[j], list_index4[j], list_hits[j]);
    assign source[j]    = shift[j] ? 4'(j - 1) : 4'(j);
  end

  for (genvar a = 1; a < LIST; a++) begin : g_share_row
    for (genvar b = 0; b < a; b++) begin : g_share
      always_ff @(posedge clk)
        if (insert) begin
          if (place[a])      share_row[LIST * a + b] <= new_share[b];
          else if (place[b]) share_row[LIST * a + b] <= new_share[source[a]];
          else               share_row[LIST * a + b] <= share_row[LIST * source[a] + 32'(source[b])];
        end
    end
  end

  // CANDIDATE STORE
  // One copy per output candidate, so the twelve can be read in one tick.
  // Writes reach the store three ticks late, so the last write of an event
  // lands at tick 45 and the next event's first write at tick 46, on the edge
  // where the frame builder takes the candidates. The two spare bits and the
  // hit count at the top of the quality are not stored, which saves one
  // DPR16X4 per copy.
  logic [91:0] cand_word;
  logic [2:0][91:0] write_word;
  logic [2:0][3:0] write_slot;
  logic [2:0]  write_enable;
  logic [OUTPUTS-1:0][3:0] out_slot;

  assign cand_word = {tracklet[71:58], tracklet[57:40], tracklet[39:26], tracklet[24:15],
                      tracklet[13:7], tracklet[6:0], new_entry.index3, new_entry.index4,
                      new_entry.hits, quality_new[5:0]};

  always_ff @(posedge clk) begin
    if (rst) write_enable <= '0;
    else     write_enable <= {write_enable[1:0], insert};
    write_word[0] <= cand_word;
    write_slot[0] <= new_slot;
    for (int d = 1; d < 3; d++) begin
      write_word[d] <= write_word[d - 1];
      write_slot[d] <= write_slot[d - 1];
    end
  end

  for (genvar c = 0; c < OUTPUTS; c++) begin : g_cand
    logic [91:0] stored;

    ram_lut #(.WIDTH(92), .DEPTH(16)) store (
      .wclk(clk), .we(write_enable[2]), .waddr(write_slot[2]), .wdata(write_word[2]),
      .raddr(out_slot[c]), .rdata(stored));

    assign cand[c] = {stored[91:6], stored[7] & stored[6], stored[7] ^ stored[6], stored[5:0], 2'b00};
  end

  // DUPLICATE REMOVAL
  // The greedy walk is split over ticks 43 and 44 to keep the chain short.
  logic [LIST*LIST-1:0] share_q;
  logic [LIST-1:0] valid_q;
  logic [LIST-1:0][3:0] slot_q;
  logic [LIST-1:0] kept_low, kept_all, kept_q;

  always_comb begin
    kept_low = '0;
    for (int i = 0; i < LIST / 2; i++)
      kept_low[i] = list_valid[i] && (share_row[LIST * i +: LIST] & {LIST{i != 0}} & kept_low) == 0;
  end

  always_ff @(posedge clk)
    if (snapshot) begin
      for (int i = 0; i < LIST; i++) begin
        share_q[LIST * i +: LIST] <= share_row[LIST * i +: LIST];
        slot_q[i]  <= list_slot[i];
      end
      for (int i = 0; i < LIST; i++) valid_q[i] <= list_valid[i];
      kept_q <= kept_low;
    end

  always_comb begin
    kept_all = kept_q;
    for (int i = LIST / 2; i < LIST; i++)
      kept_all[i] = valid_q[i] && (share_q[LIST * i +: LIST] & kept_all) == 0;
  end

  // OUTPUT SELECTION
  // The first half of the walk is known a tick early, so its ranks and output
  // positions are found at tick 44 and only the second half waits for tick 45.
  localparam int HALF = LIST / 2;

  logic [HALF-1:0]           kept_high;
  logic [3:0]                low_count;
  logic [OUTPUTS*HALF-1:0]   low_hit, low_hit_q;   // bit HALF c + i
  logic [HALF-1:0][3:0]      high_rank;
  logic [4:0]                kept_total;
  logic [OUTPUTS-1:0][3:0]   selected;

  // Icarus 13 miscounts $countones of an expression narrower than 32 bits in a
  // procedure, so the earlier kept entries are counted through a variable.
  logic [LIST-1:0] earlier_kept;

  always_comb
    for (int c = 0; c < OUTPUTS; c++)
      for (int i = 0; i < HALF; i++) begin
        earlier_kept = kept_q & ((16'd1 << i) - 16'd1);
        low_hit[HALF * c + i] = kept_q[i] && $countones(earlier_kept) == c;
      end

  always_ff @(posedge clk)
    if (chain_high) begin
      kept_high  <= kept_all[LIST-1:HALF];
      low_hit_q  <= low_hit;
      low_count  <= 4'($countones(kept_q[HALF-1:0]));
    end

  for (genvar i = 0; i < HALF; i++) begin : g_high_rank
    localparam logic [HALF-1:0] EARLIER = HALF'((32'd1 << i) - 1);
    assign high_rank[i] = low_count + 4'($countones(kept_high & EARLIER));
  end

  assign kept_total = 5'(low_count) + 5'($countones(kept_high));

  for (genvar c = 0; c < OUTPUTS; c++) begin : g_select
    logic [LIST-1:0] hit;
    for (genvar i = 0; i < LIST; i++) begin : g_hit
      if (i < HALF) begin : g_low
        assign hit[i] = low_hit_q[HALF * c + i];
      end else begin : g_high
        assign hit[i] = kept_high[i - HALF] && high_rank[i - HALF] == 4'(c);
      end
    end
    always_comb begin
      selected[c] = '0;
      for (int i = 0; i < LIST; i++) selected[c] = selected[c] | ({4{hit[i]}} & slot_q[i]);
    end
  end

  always_ff @(posedge clk)
    if (rst) cand_count <= '0;
    else if (select) begin
      for (int c = 0; c < OUTPUTS; c++) out_slot[c] <= selected[c];
      cand_count <= kept_total > 5'(OUTPUTS) ? 4'(OUTPUTS) : 4'(kept_total);
    end

  // TRUNCATION PULSES
  // One pulse per event with a drop, at its select tick. Results beyond the
  // takes are known by the first insertion of the event, or in that tick
  // after a restart. The flag of the list drops is taken at the snapshot,
  // which is also the first insertion of the next event.
  logic beyond_held, beyond_now, dropped_run, event_dropped;

  assign beyond_now = total_ready ? total_results > 7'(limit) : beyond_held;

  always_ff @(posedge clk)
    if (rst) begin
      beyond_held   <= 1'b0;
      dropped_run   <= 1'b0;
      event_dropped <= 1'b0;
      truncated     <= 1'b0;
    end else begin
      beyond_held   <= beyond_now;
      dropped_run   <= (fresh ? beyond_now : dropped_run) || list_drop;
      if (snapshot) event_dropped <= dropped_run;
      truncated     <= select && (event_dropped || kept_total > 5'(OUTPUTS));
    end

endmodule
