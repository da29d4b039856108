// Output frame builder, fills one of two frame pages per event.
module frame_builder (
  input  logic                 clk,
  input  logic                 rst,
  input  extender_pkg::sched_t sched_a,
  input  extender_pkg::sched_t sched_b,
  input  extender_pkg::sched_t sched_c,

  input  logic [11:0]          frame_bx,
  input  logic                 frame_orbit,

  input  logic                 ev_we,
  input  logic [2:0]           ev_page,
  input  logic [10:0]          ev_rx_time,     // {no reference frame, rx_time}

  input  logic [95:0]          cand [12],
  input  logic [3:0]           cand_count,

  output logic                 fb_we,
  output logic [3:0]           fb_waddr,       // {page, chunk}
  output logic [23:0]          fb_wdata [8],   // chunk of every lane, first byte on top
  output logic [63:0]          fb_crc [2],
  output logic [31:0]          fb_fields [2],
  output logic [1:0]           fb_seq
);

  localparam int OUTPUTS = 12;

  // SCHEDULE VOTE
  /* verilator lint_off UNUSEDSIGNAL */  // the frame carries no window set
  extender_pkg::sched_t sched;
  /* verilator lint_on UNUSEDSIGNAL */

  tmr_vote #(.WIDTH($bits(extender_pkg::sched_t))) sched_vote (
    .in_a(sched_a), .in_b(sched_b), .in_c(sched_c), .out(sched));

  // RECEIVE TIMES
  logic [7:0][10:0] rx_time;
  logic [10:0]      event_rx_time;

  assign event_rx_time = rx_time[sched.event_number[2:0]];

  always_ff @(posedge clk)
    if (ev_we) rx_time[ev_page] <= ev_rx_time;

  logic [OUTPUTS-1:0][95:0] word;

  for (genvar c = 0; c < OUTPUTS; c++) begin : g_word
    assign word[c] = cand[c];
  end

  // CANDIDATE SELECTION
  // The presence flags are kept as nets, so each chunk bit stays a single LUT.
  logic [3:0]                    count;
  (* keep *) logic [OUTPUTS-1:0] present;

  always_comb begin
    count = !sched.valid ? 4'd0 : cand_count > 4'(OUTPUTS) ? 4'(OUTPUTS) : cand_count;
    for (int c = 0; c < OUTPUTS; c++) present[c] = 4'(c) < count;
  end

  // PAGE COUNTER
  // Completed pages are counted in Gray code in a triplicated register, so an
  // upset can neither repeat nor skip a page, and the count crosses to the lane
  // clock with one voted bit changing per page.
  logic [1:0] completed;
  logic       page;

  tmr_reg #(.WIDTH(2)) page_counter (
    .clk, .rst, .load(sched.start), .d({completed[0], !completed[1]}), .q(completed), .q_copy());

  assign page   = completed[1] ^ completed[0];
  assign fb_seq = completed;

  // FIELDS WORD
  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++)
      if (sched.start && page == 1'(p))
        fb_fields[p] <= {frame_bx, frame_orbit, sched.valid, count,
                         event_rx_time[9:0], 3'b000, event_rx_time[10]};

  // PAYLOAD CHUNKS
  // The candidates are taken in the one tick in which the ranker holds them and
  // handed to the transmit sides in six chunks of 24 bits per lane, one per
  // tick. Chunk k of lane l starts at bit 144 l + 24 k of the page from the
  // top, so it lies within one candidate. Absent candidates are cleared
  // through the flip-flop reset rather than a gate on every data bit.
  localparam int CHUNKS = 6;
  localparam int WIDTH  = 144 / CHUNKS;

  logic [WIDTH-1:0]  chunk [CHUNKS][8];
  logic [CHUNKS-1:0] step;          // chunk on the write port, one-hot
  logic [2:0]        write_chunk;
  logic              write_page;

  for (genvar l = 0; l < 8; l++) begin : g_chunk
    for (genvar k = 0; k < CHUNKS; k++) begin : g_stage
      localparam int OFFSET    = 144 * l + WIDTH * k;
      localparam int CANDIDATE = OFFSET / 96;

      logic [WIDTH-1:0] taken;
      logic [WIDTH-1:0] following;

      assign taken = word[CANDIDATE][95 - OFFSET % 96 -: WIDTH];

      if (k < CHUNKS - 1) begin : g_shift
        assign following = chunk[k + 1][l];
      end else begin : g_hold
        assign following = chunk[k][l];
      end

      always_ff @(posedge clk)
        if (sched.start && !present[CANDIDATE]) chunk[k][l] <= '0;
        else if (sched.start)                   chunk[k][l] <= taken;
        else                                    chunk[k][l] <= following;
    end

    assign fb_wdata[l] = chunk[0][l];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) step <= '0;
    else     step <= {step[CHUNKS-2:0], sched.start};

  // The page being written is the one before the voted count, so a single
  // upset cannot file the chunks under the other page.
  always_ff @(posedge clk)
    if (sched.start) write_chunk <= '0;
    else             write_chunk <= write_chunk + 3'd1;

  assign write_page = !page;
  assign fb_we      = |step;
  assign fb_waddr   = {write_page, write_chunk};

  // PAYLOAD CRC
  // The lane CRC runs over the chunks as they pass the write port, from a zero
  // start, and the page takes it with the last chunk. The state is forced to
  // zero on the first chunk rather than cleared after the last, so an upset
  // between events cannot reach the next one. Every bit is an XOR tree whose
  // first level of four-input nodes is kept, because the mapper otherwise
  // duplicates much of the trees.
  localparam int INPUTS = WIDTH + 8;

  function automatic logic [7:0] step_column(input int i);   // input i, state above data
    logic [7:0]       crc;
    logic [WIDTH-1:0] data;
    crc  = i >= WIDTH ? 8'(1 << (i - WIDTH)) : 8'd0;
    data = i < WIDTH ? WIDTH'(1) << i : '0;
    for (int b = WIDTH - 1; b >= 0; b--) crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ data[b]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  function automatic logic [INPUTS-1:0] step_mask(input logic [2:0] o);
    logic [7:0] column;
    step_mask = '0;
    for (int i = 0; i < INPUTS; i++) begin
      column = step_column(i);
      step_mask[i] = column[o];
    end
  endfunction

  function automatic int ones(input logic [INPUTS-1:0] mask);
    ones = 0;
    for (int b = 0; b < INPUTS; b++) ones += int'(mask[b]);
  endfunction

  // Members 4 g to 4 g + 3 of a mask
  function automatic logic [INPUTS-1:0] node_mask(input logic [INPUTS-1:0] mask, input int g);
    int found;
    node_mask = '0;
    found = 0;
    for (int b = 0; b < INPUTS; b++)
      if (mask[b]) begin
        if (found / 4 == g) node_mask[b] = 1'b1;
        found++;
      end
  endfunction

  logic [7:0] lane_crc [8];
  logic [7:0] lane_crc_next [8];

  for (genvar l = 0; l < 8; l++) begin : g_crc
    logic [INPUTS-1:0] inputs;

    assign inputs = {step[0] ? 8'd0 : lane_crc[l], chunk[0][l]};

    for (genvar o = 0; o < 8; o++) begin : g_bit
      localparam logic [INPUTS-1:0] MASK = step_mask(3'(o));
      localparam int NODES = (ones(MASK) + 3) / 4;

      (* keep *) logic [NODES-1:0] node;

      for (genvar g = 0; g < NODES; g++) begin : g_node
        localparam logic [INPUTS-1:0] MEMBERS = node_mask(MASK, g);
        assign node[g] = ^(inputs & MEMBERS);
      end

      assign lane_crc_next[l][o] = ^node;
    end

    always_ff @(posedge clk) lane_crc[l] <= lane_crc_next[l];
  end

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++)
      if (step[CHUNKS-1] && write_page == 1'(p))
        for (int l = 0; l < 8; l++) fb_crc[p][8 * l +: 8] <= lane_crc_next[l];

endmodule
