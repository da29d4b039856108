// Match engine of one outer layer region.
module match_engine #(
  parameter int         LAYER       = 3,
  parameter int         REGION      = 0,
  parameter logic [5:0] UNIT_MASK   = 6'b111111,   // projection units with a store here
  parameter logic [5:0] BLOCK_MASK  = UNIT_MASK & ~(UNIT_MASK - 6'd1),   // stores in an EBR
  parameter             WINDOW_INIT = (LAYER == 3) ? "rtl/tables/window_l3.hex" : "rtl/tables/window_l4.hex"
) (
  input  logic                 clk,
  input  logic                 rst,
  input  extender_pkg::sched_t sched_a,
  input  extender_pkg::sched_t sched_b,
  input  extender_pkg::sched_t sched_c,

  input  logic                 stub_clear,
  input  logic [2:0]           stub_page,
  input  logic                 stub_we,
  input  logic [49:0]          stub_code,

  input  logic [5:0]           pj_clear,
  input  logic [1:0]           pj_page [6],
  input  logic [5:0]           pj_we,
  input  logic [2:0]           pj_region [6],
  input  logic [35:0]          pj_word [6],

  input  logic                 tb_en,
  input  logic                 tb_we,
  input  logic [9:0]           tb_addr,
  input  logic [17:0]          tb_wdata,
  output logic [17:0]          tb_rdata,

  output logic                 res_clear,
  output logic                 res_we,
  output logic [1:0]           res_page,
  output logic [23:0]          res_data,

  output logic                 ecc_corrected,
  output logic                 ecc_uncorrectable,
  output logic                 truncated
);

  localparam int UNITS  = 6;
  localparam int WINDOW = 40;

  // SCHEDULE VOTE
  /* verilator lint_off UNUSEDSIGNAL */  // invalid events are handled by the frame builder
  extender_pkg::sched_t sched;
  /* verilator lint_on UNUSEDSIGNAL */

  tmr_vote #(.WIDTH($bits(extender_pkg::sched_t))) sched_vote (
    .in_a(sched_a), .in_b(sched_b), .in_c(sched_c), .out(sched));

  // STUB MEMORY
  // The router fills one page at a time after clearing it, so a single running
  // count addresses the writes and each page keeps a copy of its final fill.
  // The copies are LUT RAM, which has no reset, so a page reads as empty
  // until it has been written after the reset.
  logic [6:0]  stub_written;             // bit 6 marks a full page
  logic [7:0]  stub_filled;              // page written since the reset
  logic [5:0]  stub_waddr;
  logic        stub_write;
  logic [6:0]  stub_count;
  logic [6:0]  stub_fill;                // copy of the page named by the strobe
  logic [8:0]  stub_raddr;
  logic [49:0] stub_rdata;

  assign stub_waddr = stub_clear ? 6'd0 : stub_written[5:0];
  assign stub_write = stub_we && (stub_clear || !stub_written[6]);
  assign stub_count = 7'(stub_waddr) + 7'(stub_write);

  always_ff @(posedge clk)
    if (rst) begin
      stub_written <= '0;
      stub_filled  <= '0;
    end else if (stub_clear || stub_write) begin
      stub_written           <= stub_count;
      stub_filled[stub_page] <= 1'b1;
    end

  ram_lut #(.WIDTH(7), .DEPTH(8)) stub_fills (
    .wclk(clk), .we(stub_clear || stub_write), .waddr(stub_page), .wdata(stub_count),
    .raddr(sched.event_number[2:0]), .rdata(stub_fill));

  back_ram #(.WIDTH(36), .DEPTH(512)) stub_memory_low (
    .clk, .we(stub_write), .waddr({stub_page, stub_waddr}), .wdata(stub_code[35:0]),
    .clear(1'b0), .raddr(stub_raddr), .rdata(stub_rdata[35:0]));

  back_ram #(.WIDTH(14), .DEPTH(512)) stub_memory_high (
    .clk, .we(stub_write), .waddr({stub_page, stub_waddr}), .wdata(stub_code[49:36]),
    .clear(1'b0), .raddr(stub_raddr), .rdata(stub_rdata[49:36]));

  // PROJECTION STORES
  // Stores exist only for the units in UNIT_MASK. A projection from any other
  // unit is ignored here, because the projection unit already counts it. The
  // stores in BLOCK_MASK are EBRs. They are read in the issue tick and reset
  // their output unless their unit is the one issued, and the word is
  // registered once more, so the EBR clock to output delay ends in a register.
  // The LUT stores are read one tick later into a register that is cleared in
  // the same way, so every store enters the select as a plain OR.
  logic [35:0] proj_rdata [UNITS];
  logic [2:0]  proj_fill [UNITS];          // fill of the page named by the strobe
  logic [UNITS-1:0] store_overflow;
  logic [3:0]  lut_raddr;
  logic [UNITS-1:0] issue_select;          // one-hot unit being issued
  /* verilator lint_off UNUSEDSIGNAL */  // only the LUT stores use it
  logic [UNITS-1:0] select_1;              // the same one tick later
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  block_raddr;
  logic [35:0] block_read;
  logic [35:0] block_word;

  for (genvar u = 0; u < UNITS; u++) begin : g_store
    if (UNIT_MASK[u]) begin : g_built
      logic [2:0] fill_count [4];
      logic [2:0] written;
      logic       take;
      logic [2:0] fill;
      logic       write;

      logic [2:0] count;

      assign take  = pj_we[u] && pj_region[u] == 3'(REGION);
      assign fill  = pj_clear[u] ? 3'd0 : written;
      assign write = take && !fill[2];
      assign store_overflow[u] = take && fill[2];
      assign proj_fill[u] = fill_count[sched.event_number[1:0]];

      // Counts of at most four are stepped in LUTs rather than a carry chain
      assign count = write ? {fill[1] & fill[0], fill[1] ^ fill[0], !fill[0]} : fill;

      always_ff @(posedge clk)
        if (rst) begin
          written <= '0;
          for (int p = 0; p < 4; p++) fill_count[p] <= '0;
        end else if (pj_clear[u] || write) begin
          written                <= count;
          fill_count[pj_page[u]] <= count;
        end

      if (BLOCK_MASK[u]) begin : g_block
        back_ram #(.WIDTH(36), .DEPTH(16)) store (
          .clk, .we(write), .waddr({pj_page[u], fill[1:0]}), .wdata(pj_word[u]),
          .clear(!issue_select[u]), .raddr(block_raddr), .rdata(proj_rdata[u]));
      end else begin : g_lut
        logic [35:0] read;

        ram_lut #(.WIDTH(36), .DEPTH(16)) store (
          .wclk(clk), .we(write), .waddr({pj_page[u], fill[1:0]}), .wdata(pj_word[u]),
          .raddr(lut_raddr), .rdata(read));

        always_ff @(posedge clk) proj_rdata[u] <= select_1[u] ? read : 36'd0;
      end
    end else begin : g_absent
      /* verilator lint_off UNUSEDSIGNAL */
      logic unused;
      /* verilator lint_on UNUSEDSIGNAL */
      assign unused            = pj_clear[u] ^ pj_we[u] ^ ^pj_page[u] ^ ^pj_region[u] ^ ^pj_word[u];
      assign store_overflow[u] = 1'b0;
      assign proj_fill[u]      = '0;
      assign proj_rdata[u]     = '0;
    end
  end

  // Store overflows of each projection page. Every unit clears its store page in the same tick,
  // and a store overflows only after its own clear.
  logic [3:0] overflow_page;
  logic [3:0] overflow_clear, overflow_set;

  always_comb begin
    overflow_clear = '0;
    overflow_set   = '0;
    for (int u = 0; u < UNITS; u++)
      if (UNIT_MASK[u]) begin
        overflow_clear[pj_page[u]] |= pj_clear[u];
        overflow_set[pj_page[u]]   |= store_overflow[u];
      end
  end

  always_ff @(posedge clk)
    if (rst) overflow_page <= '0;
    else     overflow_page <= (overflow_page & ~overflow_clear) | overflow_set;

  // Projection word of the issued unit, as an OR over the stores
  logic [35:0] proj_word;

  always_comb begin
    block_read = '0;
    for (int u = 0; u < UNITS; u++)
      if (BLOCK_MASK[u]) block_read |= proj_rdata[u];
  end

  always_ff @(posedge clk) block_word <= block_read;

  always_comb begin
    proj_word = block_word;
    for (int u = 0; u < UNITS; u++)
      if (UNIT_MASK[u] && !BLOCK_MASK[u]) proj_word |= proj_rdata[u];
  end

  // WINDOW SETUP
  // The next event is latched into shadow registers while the previous one still
  // issues its last two comparisons, so its own comparisons start at tick 2. The
  // last result of a full window is then written at tick 50, in time for the
  // ranker, which registers the page fills in the tick before its strobe.
  logic              setup;
  logic [2:0]        next_page;
  logic              next_set;
  logic              next_overflow;       // a projection of the event found its store full
  logic [6:0]        next_stubs;
  logic              next_long;           // more stubs than window ticks
  logic [2:0]        next_fill [UNITS];
  logic [4:0]        next_total;
  logic [6:0]        next_spare;          // window ticks left after the first projection
  logic [UNITS-1:0]  fill_units;          // units with projections
  logic [UNITS-1:0]  fill_first;          // first of them, one-hot
  logic [1:0]        fill_first_stop;     // its fill modulo 4

  function automatic logic [UNITS-1:0] first_of(input logic [UNITS-1:0] units);
    logic [UNITS-1:0] below;
    below = '0;
    for (int u = 1; u < UNITS; u++) below[u] = below[u - 1] | units[u - 1];
    return units & ~below;
  endfunction

  always_comb begin
    for (int u = 0; u < UNITS; u++) fill_units[u] = next_fill[u] != 0;
    fill_first      = first_of(fill_units);
    fill_first_stop = '0;
    for (int u = 0; u < UNITS; u++)
      if (UNIT_MASK[u]) fill_first_stop |= fill_first[u] ? next_fill[u][1:0] : 2'd0;
  end

  assign next_total = 5'(next_fill[0]) + 5'(next_fill[1]) + 5'(next_fill[2])
                    + 5'(next_fill[3]) + 5'(next_fill[4]) + 5'(next_fill[5]);
  assign {next_long, next_spare} = 8'(WINDOW) - {1'b0, next_stubs};

  always_ff @(posedge clk) begin
    setup <= !rst && sched.start;
    if (sched.start) begin
      next_page  <= sched.event_number[2:0];
      next_set   <= sched.window_set;
      next_overflow <= overflow_page[sched.event_number[1:0]];
      next_stubs <= stub_filled[sched.event_number[2:0]] ? stub_fill : 7'd0;
      for (int u = 0; u < UNITS; u++) next_fill[u] <= proj_fill[u];
    end
  end

  // ISSUE
  // Projections are walked in unit order, then slot order. The walk keeps the
  // projections not yet started and the window ticks left after the current
  // one, so the fit test runs once per projection.
  logic              issue_valid;         // one comparison in this tick
  logic              issue_clear;         // first tick of the event's issue
  logic [2:0]        issue_page;
  logic              issue_set;
  logic              issue_dropped;       // projections of the event lost so far
  logic              issue_final;         // last item of the event, or its clear when it has none
  logic              window_drop;
  logic [6:0]        stubs;
  logic [5:0]        stub_number;
  logic [6:0]        stub_next;
  logic [1:0]        issue_slot;
  logic [1:0]        slot_next;
  logic [1:0]        slot_stop;           // the slot after the unit's last, modulo 4
  logic [UNITS-1:0]  units_left;          // units after the current one with projections
  logic [4:0]        pending;             // projections not yet started
  logic [6:0]        spare;
  logic [7:0]        spare_after;
  logic              last_stub;
  logic              next_fits;
  logic              advance;
  logic [UNITS-1:0]  unit_first;
  logic [1:0]        walk_stop [UNITS];   // slot_stop of every unit in this walk
  logic [1:0]        first_stop;

  assign stub_next   = 7'(stub_number) + 7'd1;
  assign last_stub   = stub_next == stubs;
  assign spare_after = {1'b0, spare} - {1'b0, stubs};
  assign next_fits   = !spare_after[7];
  assign advance     = issue_valid && last_stub && pending != 0 && next_fits;
  assign slot_next   = issue_slot + 2'd1;
  assign window_drop = issue_valid && last_stub && pending != 0 && !next_fits;
  assign issue_final = issue_valid ? last_stub && !advance : issue_clear;

  // Next unit with projections
  assign unit_first = first_of(units_left);

  always_comb begin
    first_stop = '0;
    for (int u = 0; u < UNITS; u++)
      if (UNIT_MASK[u]) first_stop |= unit_first[u] ? walk_stop[u] : 2'd0;
  end

  always_ff @(posedge clk)
    if (rst) begin
      issue_valid <= 1'b0;
      issue_clear <= 1'b0;
    end else begin
      issue_clear <= setup;
      if (setup) begin
        issue_page   <= next_page;
        issue_set    <= next_set;
        issue_dropped <= next_overflow || next_long && fill_units != 0;
        stubs        <= next_stubs;
        spare        <= next_spare;
        stub_number  <= '0;
        issue_slot   <= '0;
        slot_stop    <= fill_first_stop;
        issue_select <= fill_first;
        units_left   <= fill_units & ~fill_first;
        for (int u = 0; u < UNITS; u++) walk_stop[u] <= next_fill[u][1:0];
        pending      <= next_total - 5'd1;
        issue_valid  <= next_stubs != 0 && fill_units != 0 && !next_long;
      end else if (issue_valid) begin
        stub_number <= last_stub ? 6'd0 : stub_next[5:0];
        if (advance) begin
          pending <= pending - 5'd1;
          spare   <= spare_after[6:0];
          if (slot_next != slot_stop) begin
            issue_slot <= slot_next;
          end else begin
            issue_slot   <= '0;
            slot_stop    <= first_stop;
            issue_select <= unit_first;
            units_left   <= units_left & ~unit_first;
          end
        end else if (last_stub) begin
          issue_valid <= 1'b0;
        end
      end
    end

  assign stub_raddr = {issue_page, stub_number};

  // Unit number of the issued projection
  logic [2:0] issue_unit;

  always_comb begin
    issue_unit = '0;
    for (int u = 0; u < UNITS; u++)
      if (UNIT_MASK[u]) issue_unit |= issue_select[u] ? 3'(u) : 3'd0;
  end

  // COMPARISON PIPELINE
  // The projection word arrives two ticks after the issue, together with the
  // stub codeword, so it is not carried through two stages.
  // An event that fills its window to the last tick issues its final item in the tick that loads
  // the next event, so the final item carries the event's drops down the pipeline.
  typedef struct packed {
    logic        valid;
    logic        clear;
    logic        first;
    logic        last;
    logic        final_item;
    logic        dropped;
    logic        window_set;
    logic [1:0]  page;
    logic [2:0]  unit;
  } tag_t;

  tag_t        tag_1, tag_2, tag_3, tag_4, tag_5, tag_6, tag_7;
  /* verilator lint_off UNUSEDSIGNAL */
  tag_t        tag_8;                      // the window set is not used at the end
  /* verilator lint_on UNUSEDSIGNAL */
  extender_pkg::projection_t proj_word_2;   // the selected word, by field
  logic        [10:0] proj_phi_3;
  logic signed [8:0]  proj_z_3;
  logic        [5:0]  number_3;
  logic signed [17:0] slopes_3;

  assign proj_word_2 = proj_word;
  logic [49:0] code_2;
  logic [1:0]  slot_1;

  always_ff @(posedge clk) begin
    tag_1       <= {issue_valid, issue_clear, stub_number == 0, last_stub, issue_final,
                    issue_dropped || window_drop, issue_set, issue_page[1:0], issue_unit};
    select_1    <= issue_select;
    slot_1      <= issue_slot;
    tag_2       <= tag_1;
    code_2      <= stub_rdata;
    if (rst) begin
      tag_1 <= '0;
      tag_2 <= '0;
    end
  end

  assign block_raddr = {issue_page[1:0], issue_slot};
  assign lut_raddr   = {tag_1.page, slot_1};

  // Stub decode
  logic [42:0] stub_data;
  logic        stub_single, stub_double;

  back_secded #(.K(43)) stub_decoder (
    .code(code_2), .data(stub_data), .single_error(stub_single), .double_error(stub_double));

  logic [6:0]  index_3;
  logic        stub_single_3, stub_double_3;
  extender_pkg::stub_t stub_3;

  always_ff @(posedge clk) begin
    tag_3         <= tag_2;
    proj_phi_3    <= proj_word_2.phi;
    proj_z_3      <= proj_word_2.z;
    number_3      <= proj_word_2.number;
    slopes_3      <= {7'(proj_word_2.rinv_slope) - 7'(proj_word_2.tanl_slope[3]), 11'(proj_word_2.tanl_slope)};
    stub_3        <= stub_data[35:0];
    index_3       <= stub_data[42:36];
    stub_single_3 <= tag_2.valid && stub_single;
    stub_double_3 <= tag_2.valid && stub_double;
    if (rst) begin
      tag_3         <= '0;
      stub_single_3 <= 1'b0;
      stub_double_3 <= 1'b0;
    end
  end

  // Window table and radius correction
  logic [17:0] window_code;

  ram_tdp #(.WIDTH(18), .DEPTH(1024), .INIT_FILE(WINDOW_INIT)) window_table (
    .clk,
    .a_en(1'b1), .a_we(1'b0), .a_addr({6'd0, tag_3.window_set, stub_3.bend}), .a_wdata('0),
    .a_rdata(window_code),
    .b_en(tb_en), .b_we(tb_we), .b_addr(tb_addr), .b_wdata(tb_wdata), .b_rdata(tb_rdata));

  // Both radius products come from one multiplier. The tan theta product sits
  // in the low 11 bits and the rinv product above it, borrowing one when the
  // low part is negative. The borrow and the shift by 3 together equal a
  // shift of bits 24:10 by 4 plus one when bits 13:10 are all set, which
  // becomes the carry into the phi residual.
  logic signed [24:2] product_4;
  logic        [6:0]  index_4;
  logic        [5:0]  number_4;
  logic signed [15:0] phi_offset_4;       // stub phi minus projected phi
  logic signed [12:0] z_offset_4;         // stub z minus projected z
  logic        [9:0]  z_high_3;

  // The operand rinv_slope * 2048 + tanl_slope is a concatenation with a
  // borrow from the upper field when tanl_slope is negative. It is formed
  // before the stage 3 register, so the multiplier starts from a register.

  // The projected z has three zero bits below it
  assign z_high_3 = 10'($signed(stub_3.z[11:3])) - 10'($signed(proj_z_3));

  always_ff @(posedge clk) begin
    tag_4        <= tag_3;
    index_4      <= index_3;
    number_4     <= number_3;
    product_4    <= 23'((25'(stub_3.roff) * 25'(slopes_3)) >>> 2);
    phi_offset_4 <= $signed({2'b00, stub_3.phi}) - $signed({2'b00, 3'(REGION), proj_phi_3});
    z_offset_4   <= {z_high_3, stub_3.z[2:0]};
    if (rst) begin
      tag_4 <= '0;
    end
  end

  // Residuals
  logic signed [15:0] dphi_5;
  logic signed [13:0] dz_5;
  logic [6:0]  index_5;
  logic [5:0]  number_5;

  always_ff @(posedge clk) begin
    tag_5    <= tag_4;
    index_5  <= index_4;
    number_5 <= number_4;
    dphi_5   <= phi_offset_4 + 16'($signed(product_4[24:14])) + 16'(&product_4[13:10]);
    dz_5     <= 14'(z_offset_4) - 14'($signed(product_4[10:2]));
    if (rst) begin
      tag_5 <= '0;
    end
  end

  // Window decode
  // The table word is registered before decoding because the EBR clock to
  // output leaves no room for the syndrome in the same tick.
  logic [17:0] window_code_5;
  logic [11:0] window_data;
  logic        window_single, window_double;

  always_ff @(posedge clk) window_code_5 <= window_code;

  back_secded #(.K(12)) window_decoder (
    .code(window_code_5), .data(window_data),
    .single_error(window_single), .double_error(window_double));

  // Only residuals within 256 of zero can pass, so the absolute values and
  // window tests use the low bits and a range flag. The z window is a multiple
  // of 8, so |dz| is kept as whole eighths and a flag for a remainder. For a
  // negative dz the complement of dz >>> 3 gives the eighths and the flag is
  // always set, which spares the negation.
  logic [7:0]  window_phi_6;
  logic [3:0]  window_z_6;
  logic        window_single_6, window_double_6;
  logic        phi_near_6, z_near_6;
  logic [8:0]  dphi_abs_6;
  logic [3:0]  dz_eighths_6;
  logic        dz_rest_6;
  logic [6:0]  index_6;
  logic [5:0]  number_6;

  always_ff @(posedge clk) begin
    tag_6           <= tag_5;
    window_phi_6    <= window_data[7:0];
    window_z_6      <= window_data[11:8];
    window_single_6 <= tag_5.valid && window_single;
    window_double_6 <= tag_5.valid && window_double;
    phi_near_6      <= dphi_5[15:8] == {8{dphi_5[8]}};
    z_near_6        <= dz_5[13:7] == {7{dz_5[7]}};
    dphi_abs_6      <= dphi_5[8] ? 9'(-dphi_5[8:0]) : dphi_5[8:0];
    dz_eighths_6    <= dz_5[6:3] ^ {4{dz_5[7]}};
    dz_rest_6       <= dz_5[7] || dz_5[2:0] != 3'd0;
    index_6         <= index_5;
    number_6        <= number_5;
    if (rst) begin
      tag_6           <= '0;
      window_single_6 <= 1'b0;
      window_double_6 <= 1'b0;
    end
  end

  // Window pass
  logic        pass_7;
  logic [7:0]  score_7;
  logic [6:0]  index_7;
  logic [5:0]  number_7;

  always_ff @(posedge clk) begin
    tag_7    <= tag_6;
    pass_7   <= phi_near_6 && z_near_6 && dphi_abs_6 <= {1'b0, window_phi_6}
                && {dz_eighths_6, dz_rest_6} <= {window_z_6, 1'b0};
    score_7  <= dphi_abs_6[7:0];
    index_7  <= index_6;
    number_7 <= number_6;
    if (rst) begin
      tag_7 <= '0;
    end
  end

  // BEST STUB
  logic        best_valid;
  logic [7:0]  best_score;
  logic [6:0]  best_index;
  logic        keep_valid;
  logic [7:0]  keep_score;
  logic [6:0]  keep_index;
  logic [5:0]  number_8;
  logic [4:0]  result_count;
  logic        results_lost;              // a result of the event found the buffer full

  always_comb begin
    keep_valid = tag_7.first ? 1'b0 : best_valid;
    keep_score = best_score;
    keep_index = best_index;
    if (pass_7 && (!keep_valid || score_7 < keep_score)) begin
      keep_valid = 1'b1;
      keep_score = score_7;
      keep_index = index_7;
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      best_valid <= 1'b0;
      tag_8      <= '0;
    end else begin
      tag_8 <= tag_7;
      if (tag_7.valid) begin
        best_valid <= keep_valid;
        best_score <= keep_score;
        best_index <= keep_index;
      end
      number_8 <= number_7;
    end

  // RESULT WRITE
  // The buffer page is cleared by the first item of the event, which always
  // follows the previous event's last result through the pipeline.
  logic [4:0] count_base;
  logic       emit;

  assign count_base = tag_8.clear ? 5'd0 : result_count;
  assign emit       = tag_8.valid && tag_8.last && best_valid;

  always_ff @(posedge clk) begin
    res_clear       <= tag_8.clear;
    res_page        <= tag_8.page;
    res_we          <= emit && !count_base[4];
    res_data        <= {tag_8.unit, number_8, best_index, best_score};
    result_count    <= count_base + 5'(emit && !count_base[4]);
    if (rst) begin
      res_clear       <= 1'b0;
      res_we          <= 1'b0;
      res_page        <= '0;
      res_data        <= '0;
      result_count    <= '0;
    end
  end

  // ERROR AND TRUNCATION PULSES
  // One truncation pulse per event with a drop, on its final item.
  logic lost_now;

  assign lost_now = emit && count_base[4];

  always_ff @(posedge clk)
    if (rst) begin
      results_lost <= 1'b0;
      truncated    <= 1'b0;
    end else begin
      truncated    <= tag_8.final_item && (tag_8.dropped || lost_now || results_lost && !tag_8.clear);
      results_lost <= !tag_8.final_item && (lost_now || results_lost && !tag_8.clear);
    end

  back_pulse #(.ADD_W(2), .WIDTH(6)) corrected_pulse (
    .clk, .rst, .add({stub_single_3 & window_single_6, stub_single_3 ^ window_single_6}), .pulse(ecc_corrected));

  back_pulse #(.ADD_W(2), .WIDTH(6)) uncorrectable_pulse (
    .clk, .rst, .add({stub_double_3 & window_double_6, stub_double_3 ^ window_double_6}), .pulse(ecc_uncorrectable));

endmodule
