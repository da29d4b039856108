// Table port against its same-tick reference, every output compared on every tick.
module table_port_equiv
  import extender_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic [15:0]                       scrub_interval,
  input  logic                              request,
  input  logic                              request_write,
  input  logic [2:0]                        request_kind,
  input  logic [3:0]                        request_copy,
  input  logic [7:0]                        request_address,
  input  logic [11:0]                       request_data,
  input  logic [N_TABLES-1:0][TABLE_W-1:0]  tb_rdata
);

  // PORTS
  typedef struct packed {
    logic                request_done;
    logic [11:0]         request_read_data;
    logic [N_TABLES-1:0] tb_en;
    logic                tb_we;
    logic [9:0]          tb_addr;
    logic [TABLE_W-1:0]  tb_wdata;
    logic                scrub_corrected;
    logic                scrub_uncorrectable;
  } outputs_t;

  outputs_t port_out, reference_out;

  table_port port (
    .clk, .rst, .scrub_interval,
    .request, .request_write, .request_kind, .request_copy, .request_address, .request_data,
    .request_done(port_out.request_done), .request_read_data(port_out.request_read_data),
    .tb_en(port_out.tb_en), .tb_we(port_out.tb_we), .tb_addr(port_out.tb_addr),
    .tb_wdata(port_out.tb_wdata), .tb_rdata,
    .scrub_corrected(port_out.scrub_corrected), .scrub_uncorrectable(port_out.scrub_uncorrectable));

  table_port_reference reference (
    .clk, .rst, .scrub_interval,
    .request, .request_write, .request_kind, .request_copy, .request_address, .request_data,
    .request_done(reference_out.request_done), .request_read_data(reference_out.request_read_data),
    .tb_en(reference_out.tb_en), .tb_we(reference_out.tb_we), .tb_addr(reference_out.tb_addr),
    .tb_wdata(reference_out.tb_wdata), .tb_rdata,
    .scrub_corrected(reference_out.scrub_corrected), .scrub_uncorrectable(reference_out.scrub_uncorrectable));

  // INPUT ASSUMPTIONS
  // Reset in the first tick. The fields of a table request stay unchanged in
  // the tick after any tick in which the request was raised outside reset,
  // which control_regs gives because they come from the held SPI command.
  logic        started = 1'b0;
  logic        request_before = 1'b0;
  logic [15:0] fields_before = '0;
  logic [15:0] fields;

  assign fields = {request_write, request_kind, request_copy, request_address};

  always_ff @(posedge clk) begin
    started        <= 1'b1;
    request_before <= request && !rst;
    fields_before  <= fields;
  end

  always_comb begin
    if (!started) assume (rst);
    if (request_before && !rst) assume (fields == fields_before);
  end

  // EQUIVALENCE
  always_comb assert (port_out == reference_out);

  // INDUCTION INVARIANTS
  // The state, the read strobes and the read words of the two ports agree
  // from the first tick on. Proved along with the outputs, they make the
  // output comparison inductive, since the timer and the scrub position
  // would otherwise need a window of 65,536 ticks.
  always_comb
    if (started) begin
      assert (port.now.state == reference.now.state && port.now.scrub_op == reference.now.scrub_op);
      assert (port.now.op_table == reference.now.op_table && port.now.op_valid == reference.now.op_valid);
      assert (port.now.scrub_table == reference.now.scrub_table);
      assert (port.now.scrub_word == reference.now.scrub_word);
      assert (port.now.elapsed == (reference.now.timer == '1 ? '1 : reference.now.timer + 16'd1));
      assert (port.now.address == reference.now.address && port.now.code == reference.now.code);
      assert (port.now.held == reference.now.held);
      assert (port.read_strobe == reference.read_strobe && port.read_word == reference.read_word);
    end

endmodule
