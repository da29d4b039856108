// Projection unit, extrapolates the tracklets of two seed engines into layers 3 and 4.
module projection_unit
  import extender_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int UNIT = 0                    // instance number only
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst,
  input  sched_t      sched_a,
  input  sched_t      sched_b,
  input  sched_t      sched_c,
  input  logic        trk_clear_a,
  input  logic        trk_we_a,
  input  logic [2:0]  trk_page_a,
  input  logic [71:0] trk_data_a,
  input  logic        trk_clear_b,
  input  logic        trk_we_b,
  input  logic [2:0]  trk_page_b,
  input  logic [71:0] trk_data_b,
  output logic        par_we,
  output logic [2:0]  par_page,
  output logic [5:0]  par_number,
  output logic [71:0] par_data,
  output logic        pj3_clear,
  output logic [1:0]  pj3_page,
  output logic        pj3_we,
  output logic [2:0]  pj3_region,
  output logic [35:0] pj3_word,
  output logic        pj4_clear,
  output logic [1:0]  pj4_page,
  output logic        pj4_we,
  output logic [2:0]  pj4_region,
  output logic [35:0] pj4_word,
  output logic        truncated
);

  localparam int DEPTH = 3;                 // stages between the read and the writes

  // SCHEDULE
  /* verilator lint_off UNUSEDSIGNAL */
  sched_t sched;                            // valid is not used before the output frame
  /* verilator lint_on UNUSEDSIGNAL */
  tmr_vote #(.WIDTH($bits(sched_t))) vote (
    .in_a(sched_a), .in_b(sched_b), .in_c(sched_c), .out(sched));

  // TRACKLET MEMORIES
  // A clear and a write in the same tick start the page at address 0, because
  // the seed engine sends its clear with its first write slot.
  logic [5:0]  count_a [PAGES];
  logic [5:0]  count_b [PAGES];
  logic [71:0] rdata_a, rdata_b;
  logic [5:0]  pos_a, pos_b;
  logic [2:0]  page;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int p = 0; p < PAGES; p++) begin
        count_a[p] <= '0;
        count_b[p] <= '0;
      end
    end else begin
      if (trk_clear_a)   count_a[trk_page_a] <= {5'd0, trk_we_a};
      else if (trk_we_a) count_a[trk_page_a] <= count_a[trk_page_a] + 6'd1;
      if (trk_clear_b)   count_b[trk_page_b] <= {5'd0, trk_we_b};
      else if (trk_we_b) count_b[trk_page_b] <= count_b[trk_page_b] + 6'd1;
    end

  logic running;                           // a read is used only while running

  ram_sdp #(.WIDTH(TRACKLET_W), .DEPTH(512)) memory_a (
    .clk,
    .we(trk_we_a), .waddr({trk_page_a, trk_clear_a ? 6'd0 : count_a[trk_page_a]}),
    .wdata(trk_data_a),
    .re(running), .raddr({page, pos_a}), .rdata(rdata_a));

  ram_sdp #(.WIDTH(TRACKLET_W), .DEPTH(512)) memory_b (
    .clk,
    .we(trk_we_b), .waddr({trk_page_b, trk_clear_b ? 6'd0 : count_b[trk_page_b]}),
    .wdata(trk_data_b),
    .re(running), .raddr({page, pos_b}), .rdata(rdata_b));

  // READ ORDER
  // Tracklet t is read at tick t + 1, alternating A and B from A, and the
  // first read slot carries the projection store clear.
  logic [5:0] total_a, total_b;
  logic [5:0] number;
  logic       prefer_b;
  logic       left_a, left_b, issue, take_b, first, more, truncate_next;

  assign left_a  = pos_a < total_a;
  assign left_b  = pos_b < total_b;
  assign issue   = running && (left_a || left_b);
  assign take_b  = prefer_b ? left_b : !left_a;
  assign first   = running && number == 6'd0;
  assign more    = take_b ? (left_a || pos_b + 6'd1 < total_b)
                          : (left_b || pos_a + 6'd1 < total_a);
  assign truncate_next = issue && number == 6'(MAX_TRACKLETS - 1) && more;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      running <= 1'b0;
    end else if (sched.start) begin
      running <= 1'b1;
    end else if (running) begin
      running <= number != 6'(MAX_TRACKLETS - 1) && issue && more;
    end

  always_ff @(posedge clk)
    if (sched.start) begin
      page     <= sched.event_number[2:0];
      total_a  <= count_a[sched.event_number[2:0]];
      total_b  <= count_b[sched.event_number[2:0]];
      pos_a    <= '0;
      pos_b    <= '0;
      number   <= '0;
      prefer_b <= 1'b0;
    end else if (running) begin
      number   <= number + 6'd1;
      prefer_b <= !take_b;
      if (take_b) pos_b <= pos_b + 6'd1;
      else        pos_a <= pos_a + 6'd1;
    end

  // PIPELINE CONTROL
  logic [DEPTH:1] valid;
  logic [DEPTH:1] mark;
  logic [2:0]     stage_page   [DEPTH:1];
  logic [5:0]     stage_number [DEPTH:1];
  logic           from_b;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid <= '0;
      mark  <= '0;
    end else begin
      valid <= {valid[DEPTH-1:1], issue};
      mark  <= {mark[DEPTH-1:1], first};
    end

  always_ff @(posedge clk) begin
    from_b          <= take_b;
    stage_page[1]   <= page;
    stage_number[1] <= number;
    for (int n = 2; n <= DEPTH; n++) begin
      stage_page[n]   <= stage_page[n-1];
      stage_number[n] <= stage_number[n-1];
    end
  end

  // PRODUCTS
  logic [71:0] tracklet [2:DEPTH];
  logic signed [25:0] phi_product [2];
  logic signed [25:0] z_product   [2];

  always_ff @(posedge clk) begin
    tracklet[2] <= from_b ? rdata_b : rdata_a;
    tracklet[3] <= tracklet[2];
  end

  /* verilator lint_off UNUSEDSIGNAL */
  tracklet_t read, held;                    // field views of stages 2 and 3
  /* verilator lint_on UNUSEDSIGNAL */
  assign read = tracklet[2];
  assign held = tracklet[3];

  always_ff @(posedge clk) begin
    phi_product[0] <= $signed(13'(R3_KR)) * read.rinv;
    z_product[0]   <= $signed(13'(R3_KR)) * read.tanl;
    phi_product[1] <= $signed(13'(R4_KR)) * read.rinv;
    z_product[1]   <= $signed(13'(R4_KR)) * read.tanl;
  end

  // PROJECTIONS
  logic signed [18:0] phi4 [2];
  logic signed [14:0] zp   [2];
  logic               keep [2];
  projection_t        word [2];

  always_comb
    for (int layer = 0; layer < 2; layer++) begin
      phi4[layer] = 19'(held.phi0) - 19'($signed(phi_product[layer][25:9]));
      zp[layer]   = 15'(held.z0) + 15'($signed(z_product[layer][25:12]));
      // 0 <= phi4 >>> 2 < 16384, and zp within 12 bits signed
      keep[layer] = valid[3] && phi4[layer][18:16] == 3'd0
                 && (zp[layer][14:11] == 4'd0 || zp[layer][14:11] == 4'hf);
      word[layer] = {phi4[layer][12:2], zp[layer][11:3], stage_number[3],
                     held.rinv[13:8], held.tanl[13:10]};
    end

  // WRITES
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      par_we    <= 1'b0;
      pj3_we    <= 1'b0;
      pj4_we    <= 1'b0;
      truncated <= 1'b0;
    end else begin
      par_we    <= valid[3];
      pj3_we    <= keep[0];
      pj4_we    <= keep[1];
      truncated <= truncate_next;
    end

  // Each layer's match engines get their own store page and clear, and the
  // parameter page to the ranker stays apart from both. Merged into one
  // register, the page reached the overflow flags of every match engine and
  // the ranker's parameter stores, and was a worst path of the image.
  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pj3_clear <= 1'b0;
      pj4_clear <= 1'b0;
    end else begin
      pj3_clear <= mark[3];
      pj4_clear <= mark[3];
    end

  (* keep *) always_ff @(posedge clk) begin
    par_page <= stage_page[3];
    pj3_page <= stage_page[3][1:0];
    pj4_page <= stage_page[3][1:0];
  end

  always_ff @(posedge clk) begin
    par_number <= stage_number[3];
    par_data   <= tracklet[3];
    pj3_region <= phi4[0][15:13];
    pj3_word   <= word[0];
    pj4_region <= phi4[1][15:13];
    pj4_word   <= word[1];
  end

endmodule
