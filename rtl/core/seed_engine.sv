// Seed engine, forms tracklets from the stub pairs of one inner phi bin.
module seed_engine
  import extender_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int ENGINE    = 0,              // instance number only
  /* verilator lint_on UNUSEDPARAM */
  parameter     TABLE_DIR = "rtl/tables"
) (
  input  logic        clk,
  input  logic        rst,
  input  sched_t      sched_a,
  input  sched_t      sched_b,
  input  sched_t      sched_c,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t        cfg,                  // seed cuts only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        stub_clear,
  input  logic [2:0]  stub_page,
  input  logic        inner_we,
  input  logic [49:0] inner_code,
  input  logic        outer_we,
  input  logic [49:0] outer_code,
  input  logic        bend_tb_en,
  input  logic        bend_tb_we,
  input  logic [9:0]  bend_tb_addr,
  input  logic [17:0] bend_tb_wdata,
  output logic [17:0] bend_tb_rdata,
  input  logic        invdr_tb_en,
  input  logic        invdr_tb_we,
  input  logic [9:0]  invdr_tb_addr,
  input  logic [17:0] invdr_tb_wdata,
  output logic [17:0] invdr_tb_rdata,
  output logic        trk_clear,
  output logic        trk_we,
  output logic [2:0]  trk_page,
  output logic [71:0] trk_data,
  output logic        ecc_corrected,
  output logic        ecc_uncorrectable,
  output logic        truncated
);

  localparam BEND_FILE  = {TABLE_DIR, "/bend.hex"};
  localparam INVDR_FILE = {TABLE_DIR, "/invdr.hex"};
  localparam int DEPTH  = 8;                // stages between the read and the tracklet write

  // SCHEDULE
  /* verilator lint_off UNUSEDSIGNAL */
  sched_t sched;                            // valid is not used before the output frame
  /* verilator lint_on UNUSEDSIGNAL */
  tmr_vote #(.WIDTH($bits(sched_t))) vote (
    .in_a(sched_a), .in_b(sched_b), .in_c(sched_c), .out(sched));

  // STUB MEMORIES
  logic [5:0]  inner_count [PAGES];
  logic [5:0]  outer_count [PAGES];
  logic [49:0] inner_rdata, outer_rdata;
  logic [5:0]  inner_pos, outer_pos;
  logic [2:0]  page;
  logic        window_set;

  // A clear and a write in the same tick start the page at address 0.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int p = 0; p < PAGES; p++) begin
        inner_count[p] <= '0;
        outer_count[p] <= '0;
      end
    end else begin
      if (stub_clear)    inner_count[stub_page] <= {5'd0, inner_we};
      else if (inner_we) inner_count[stub_page] <= inner_count[stub_page] + 6'd1;
      if (stub_clear)    outer_count[stub_page] <= {5'd0, outer_we};
      else if (outer_we) outer_count[stub_page] <= outer_count[stub_page] + 6'd1;
    end

  logic running;                           // a read is used only while running

  ram_sdp #(.WIDTH(STUB_MEM_W), .DEPTH(512)) inner_memory (
    .clk,
    .we(inner_we), .waddr({stub_page, stub_clear ? 6'd0 : inner_count[stub_page]}),
    .wdata(inner_code),
    .re(running), .raddr({page, inner_pos}), .rdata(inner_rdata));

  ram_sdp #(.WIDTH(STUB_MEM_W), .DEPTH(512)) outer_memory (
    .clk,
    .we(outer_we), .waddr({stub_page, stub_clear ? 6'd0 : outer_count[stub_page]}),
    .wdata(outer_code),
    .re(running), .raddr({page, outer_pos}), .rdata(outer_rdata));

  // PAIR LOOP
  // Pair t of the window is read at tick t + 1. The first read slot also
  // carries the tracklet memory clear, so the clear follows the last write of
  // the previous event and shares a tick with at most the first write.
  logic [5:0] inner_total, outer_total;
  logic [5:0] pair;                         // read slot, 0 to 39
  logic       issue, first, more, truncate_next;

  assign issue = running && inner_pos < inner_total && outer_total != 6'd0;
  assign first = running && pair == 6'd0;
  assign more  = outer_pos + 6'd1 < outer_total || inner_pos + 6'd1 < inner_total;
  assign truncate_next = issue && pair == 6'(MAX_PAIRS - 1) && more;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      running <= 1'b0;
    end else if (sched.start) begin
      running <= 1'b1;
    end else if (running) begin
      running <= pair != 6'(MAX_PAIRS - 1) && (issue && more);
    end

  always_ff @(posedge clk)
    if (sched.start) begin
      page        <= sched.event_number[2:0];
      window_set  <= sched.window_set;
      inner_total <= inner_count[sched.event_number[2:0]];
      outer_total <= outer_count[sched.event_number[2:0]];
      inner_pos   <= '0;
      outer_pos   <= '0;
      pair        <= '0;
    end else if (running) begin
      pair <= pair + 6'd1;
      if (outer_pos + 6'd1 == outer_total) begin
        outer_pos <= '0;
        inner_pos <= inner_pos + 6'd1;
      end else begin
        outer_pos <= outer_pos + 6'd1;
      end
    end

  // PIPELINE CONTROL
  logic [DEPTH:1] valid;                    // stage n holds the pair read n ticks ago
  logic [DEPTH:1] mark;
  logic [2:0]     stage_page [DEPTH:1];
  logic           stage_set  [DEPTH:1];     // window set of the pair's event

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid <= '0;
      mark  <= '0;
    end else begin
      valid <= {valid[DEPTH-1:1], issue};
      mark  <= {mark[DEPTH-1:1], first};
    end

  always_ff @(posedge clk) begin
    stage_page[1] <= page;
    stage_set[1]  <= window_set;
    for (int n = 2; n <= DEPTH; n++) begin
      stage_page[n] <= stage_page[n-1];
      stage_set[n]  <= stage_set[n-1];
    end
  end

  // STUB DECODE
  logic [49:0] inner_raw, outer_raw;
  logic [42:0] inner_data, outer_data;
  logic        inner_single, inner_double, outer_single, outer_double;
  logic        stub_corrected, stub_uncorrectable;

  always_ff @(posedge clk) begin
    inner_raw <= inner_rdata;
    outer_raw <= outer_rdata;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  secded_dec #(.K(INDEX_W + STUB_W)) inner_decode (
    .code(inner_raw), .data(inner_data), .corrected_code(),
    .single_error(inner_single), .double_error(inner_double), .syndrome());
  secded_dec #(.K(INDEX_W + STUB_W)) outer_decode (
    .code(outer_raw), .data(outer_data), .corrected_code(),
    .single_error(outer_single), .double_error(outer_double), .syndrome());
  /* verilator lint_on PINCONNECTEMPTY */

  stub_t      stub1, stub2;
  logic [6:0] index1 [3:DEPTH];
  logic [6:0] index2 [3:DEPTH];

  always_ff @(posedge clk) begin
    stub1     <= inner_data[35:0];
    stub2     <= outer_data[35:0];
    index1[3] <= inner_data[42:36];
    index2[3] <= outer_data[42:36];
    for (int n = 4; n <= DEPTH; n++) begin
      index1[n] <= index1[n-1];
      index2[n] <= index2[n-1];
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stub_corrected     <= 1'b0;
      stub_uncorrectable <= 1'b0;
    end else begin
      stub_corrected     <= valid[2] && (inner_single || outer_single);
      stub_uncorrectable <= valid[2] && (inner_double || outer_double);
    end

  // TABLE LOOKUP
  logic [7:0]  droff;
  logic [17:0] bend_rdata, invdr_rdata;

  assign droff = 8'(stub2.roff) - 8'(stub1.roff);

  ram_tdp #(.WIDTH(TABLE_W), .DEPTH(1024), .INIT_FILE(BEND_FILE)) bend_table (
    .clk,
    .a_en(1'b1), .a_we(1'b0), .a_addr({3'd0, stage_set[3], stub1.bend, stub2.bend}), .a_wdata('0),
    .a_rdata(bend_rdata),
    .b_en(bend_tb_en), .b_we(bend_tb_we), .b_addr(bend_tb_addr), .b_wdata(bend_tb_wdata),
    .b_rdata(bend_tb_rdata));

  ram_tdp #(.WIDTH(TABLE_W), .DEPTH(1024), .INIT_FILE(INVDR_FILE)) invdr_table (
    .clk,
    .a_en(1'b1), .a_we(1'b0), .a_addr({2'd0, droff}), .a_wdata('0),
    .a_rdata(invdr_rdata),
    .b_en(invdr_tb_en), .b_we(invdr_tb_we), .b_addr(invdr_tb_addr), .b_wdata(invdr_tb_wdata),
    .b_rdata(invdr_tb_rdata));

  logic signed [14:0] dphi [4:6];
  logic signed [12:0] dz   [4:6];
  logic        [9:0]  r1   [4:8];
  logic        [13:0] phi1 [4:8];
  logic signed [11:0] z1   [4:8];

  always_ff @(posedge clk) begin
    dphi[4] <= $signed({1'b0, stub1.phi}) - $signed({1'b0, stub2.phi});
    dz[4]   <= 13'(stub2.z) - 13'(stub1.z);
    r1[4]   <= 10'(R1_KR) + 10'(stub1.roff);
    phi1[4] <= stub1.phi;
    z1[4]   <= stub1.z;
    for (int n = 5; n <= 6; n++) begin
      dphi[n] <= dphi[n-1];
      dz[n]   <= dz[n-1];
    end
    for (int n = 5; n <= 8; n++) begin
      r1[n]   <= r1[n-1];
      phi1[n] <= phi1[n-1];
      z1[n]   <= z1[n-1];
    end
  end

  // TABLE DECODE
  logic [17:0] bend_raw, invdr_raw;
  logic [11:0] bend_data, invdr_data;
  logic        bend_single, bend_double, invdr_single, invdr_double;
  logic        bend_ok;
  logic [11:0] invdr;
  logic        table_corrected, table_uncorrectable;

  always_ff @(posedge clk) begin
    bend_raw  <= bend_rdata;
    invdr_raw <= invdr_rdata;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  secded_dec #(.K(12)) bend_decode (
    .code(bend_raw), .data(bend_data), .corrected_code(),
    .single_error(bend_single), .double_error(bend_double), .syndrome());
  secded_dec #(.K(12)) invdr_decode (
    .code(invdr_raw), .data(invdr_data), .corrected_code(),
    .single_error(invdr_single), .double_error(invdr_double), .syndrome());
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    bend_ok <= bend_data[0];
    invdr   <= invdr_data;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      table_corrected     <= 1'b0;
      table_uncorrectable <= 1'b0;
    end else begin
      table_corrected     <= valid[5] && (bend_single || invdr_single);
      table_uncorrectable <= valid[5] && (bend_double || invdr_double);
    end

  // BEND DATA BITS 11:1 ARE SPARE
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] bend_spare;
  assign bend_spare = bend_data[11:1];
  /* verilator lint_on UNUSEDSIGNAL */

  logic bend_pass [7:8];
  always_ff @(posedge clk) begin
    bend_pass[7] <= bend_ok;
    bend_pass[8] <= bend_pass[7];
  end

  // CURVATURE AND SLOPE
  // Both products are kept at full width, |dphi * invdr| < 2^26 so rinv fits 18 bits.
  // Low product bits are shifted out and the unused high bits of phi0 and z0
  // belong to pairs that fail a cut.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0] rinv_product;
  logic signed [25:0] tanl_product;
  logic signed [17:0] rinv [7:8];
  logic signed [16:0] tanl [7:8];

  assign rinv_product = dphi[6] * $signed({1'b0, invdr});
  assign tanl_product = dz[6] * $signed({1'b0, invdr});

  always_ff @(posedge clk) begin
    rinv[7] <= rinv_product[26:9];
    tanl[7] <= tanl_product[24:8];
    rinv[8] <= rinv[7];
    tanl[8] <= tanl[7];
  end

  // CUT LIMITS
  // The limits come from the control bands across the device, and that route made
  // the worst processing path. Each engine keeps its own triplicated copy beside
  // its comparators, loaded on every tick, so a register write takes effect one
  // tick later than before.
  logic [12:0] rinv_limit, rinv_limit_set1, tanl_limit;
  logic [10:0] z0_limit;

  /* verilator lint_off PINCONNECTEMPTY */
  tmr_reg #(.WIDTH(3 * 13 + 11), .ALWAYS_LOAD(1'b1)) cut_state (
    .clk, .rst, .load(1'b1), .d({cfg.rinv_max, cfg.rinv_max_set1, cfg.tanl_max, cfg.z0_max}),
    .q({rinv_limit, rinv_limit_set1, tanl_limit, z0_limit}), .q_copy());
  /* verilator lint_on PINCONNECTEMPTY */

  // PHI0, Z0 AND CUTS
  logic signed [29:0] phi_product;
  logic signed [28:0] z_product;
  logic signed [29:0] phi_product_q;
  logic signed [28:0] z_product_q;
  logic               rinv_ok, tanl_ok;
  logic signed [12:0] z0_low, z0_high;

  assign phi_product = $signed({1'b0, r1[7]}) * rinv[7];
  assign z_product   = $signed({1'b0, r1[7]}) * tanl[7];

  function automatic logic [17:0] magnitude(input logic signed [17:0] value);
    return value < 0 ? 18'(-value) : 18'(value);
  endfunction

  always_ff @(posedge clk) begin
    phi_product_q <= phi_product;
    z_product_q   <= z_product;
    rinv_ok       <= magnitude(rinv[7]) <= 18'(stage_set[7] ? rinv_limit_set1 : rinv_limit);
    tanl_ok       <= magnitude(18'(tanl[7])) <= 18'(tanl_limit);
    z0_low        <= 13'(z1[7]) - 13'(z0_limit);
    z0_high       <= 13'(z1[7]) + 13'(z0_limit);
  end

  // |z0| <= Z0_MAX is tested as z1 - Z0_MAX <= (r1 tanl) >>> 12 <= z1 + Z0_MAX.
  logic signed [16:0] z_shift;
  logic signed [19:0] phi0;
  logic signed [16:0] z0;
  logic               z0_ok, accept;

  assign z_shift = z_product_q[28:12];
  assign phi0    = $signed({6'd0, phi1[8]} << 2) + 20'(phi_product_q[29:9]);
  assign z0      = 17'(z1[8]) - z_shift;
  assign z0_ok   = z_shift >= 17'(z0_low) && z_shift <= 17'(z0_high);
  assign accept  = valid[8] && bend_pass[8] && rinv_ok && tanl_ok && z0_ok;

  /* verilator lint_on UNUSEDSIGNAL */

  // TRACKLET WRITE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      trk_we    <= 1'b0;
      trk_clear <= 1'b0;
    end else begin
      trk_we    <= accept;
      trk_clear <= mark[8];
    end

  always_ff @(posedge clk) begin
    trk_page <= stage_page[8];
    trk_data <= {rinv[8][13:0], phi0[17:0], tanl[8][13:0], z0[11:0], index1[8], index2[8]};
  end

  // ERROR AND TRUNCATION PULSES
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
      truncated         <= 1'b0;
    end else begin
      ecc_corrected     <= stub_corrected || table_corrected;
      ecc_uncorrectable <= stub_uncorrectable || table_uncorrectable;
      truncated         <= truncate_next;
    end

endmodule
