// Behavioural image at the pins, used to prove the top-level testbench before the RTL exists.
`timescale 1ns/1fs
module extender_top (
  input  logic [23:0] stub_in,
  output logic [7:0]  cand_out,
  input  logic        bx_clk,
  input  logic        xo_clk,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output tri          spi_miso,
  input  logic        board_rst_n,
  output logic [3:0]  status
);
  import tb_codec_pkg::*;
  import tb_case_pkg::*;
  import tb_report_pkg::*;

  string fault = "none";
  int    latency_edges = 140;                      // seven frames
  initial begin
    void'($value$plusargs("image_fault=%s", fault));
    if (fault == "late") latency_edges = 160;
    if (fault == "r7") registers.fault = 1;
  end


  // RESETS AND STATE
  // Nets, so that a released force returns to the driven value
  wire proc_reset = 1'b0;
  wire lane_reset_left = 1'b0;
  wire lane_reset_right = 1'b0;
  wire spi_reset = 1'b0;

  bit   bx_present = 1'b0;
  bit   phase_loaded = 1'b0;
  bit   aligned = 1'b0;
  int   xo_edges_since_bx = 0;
  int   bx_edges_since_return = 0;
  longint edge_count = 0;                          // transmit ticks, one per bunch-clock period
  int   out_phase = -1;                            // transmit frame start, edge_count mod 20

  assign status = {1'b0, aligned, phase_loaded, bx_present};

  tb_spi_slave registers (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  always @(*) begin
    registers.processing_reset = proc_reset || !board_rst_n;
    registers.bx_present = bx_present;
    registers.phase_loaded = phase_loaded;
    registers.on_crystal = !bx_present;
    registers.lanes_aligned = aligned;
  end


  always @(negedge board_rst_n) begin
    registers.defaults();
    phase_loaded = 1'b0;
  end

  always @(posedge proc_reset) phase_loaded = 1'b0;

  // Planted lane reset faults: the reset side never sends valid frames again, or the
  // right side drops its frames at once when the left side is reset.
  bit  left_was_reset = 1'b0;
  bit  right_was_reset = 1'b0;
  real left_reset_time = -1.0e9;
  real left_release_time = -1.0e9;
  real right_release_time = -1.0e9;
  localparam real REALIGN_NS = 5000.0;             // a side realigns this long after its reset

  always @(posedge lane_reset_left) begin
    left_was_reset = 1'b1;
    left_reset_time = $realtime;
  end
  always @(posedge lane_reset_right) right_was_reset = 1'b1;
  always @(negedge lane_reset_left) left_release_time = $realtime;
  always @(negedge lane_reset_right) right_release_time = $realtime;
  always @(posedge lane_reset_left or posedge lane_reset_right) aligned = 1'b0;

  // REFERENCE LANE
  tb_lane_receiver #(.LANE(0)) reference (.line(stub_in[0]));

  typedef struct {
    longint start_edge;
    real    stub_time;
    int     bx;
    bit     orbit;
    bit     valid;
    string  dropped;                               // side in lane reset during the frame
  } input_frame_t;

  input_frame_t arrivals [$];
  real last_bx_edge = 0.0;
  longint last_bx_count = 0;

  always @(reference.frame_toggle) if (reference.frames > 0 && board_rst_n && bx_present) begin
    input_frame_t item;
    item.start_edge = last_bx_count - (($realtime - reference.start_time) / BX_PERIOD_NS);
    item.stub_time = reference.payload_time;
    item.bx = field_bx(reference.data);
    item.orbit = field_orbit(reference.data);
    item.valid = 1'b1;
    item.dropped =
      (lane_reset_left || left_release_time + REALIGN_NS > reference.start_time) ? "left" :
      (lane_reset_right || right_release_time + REALIGN_NS > reference.start_time) ? "right" : "";
    aligned = !lane_reset_left && !lane_reset_right &&
              $realtime > left_release_time + REALIGN_NS &&
              $realtime > right_release_time + REALIGN_NS;
    if (!phase_loaded && item.orbit && !proc_reset && bx_edges_since_return > 40) begin
      phase_loaded = 1'b1;
      out_phase = int'(item.start_edge % 20);
    end
    if (phase_loaded) arrivals.push_back(item);
  end

  // CLOCK MONITOR
  always @(posedge xo_clk) begin
    xo_edges_since_bx++;
    if (xo_edges_since_bx >= 4 && bx_present) begin
      bx_present = 1'b0;
      phase_loaded = 1'b0;
      bx_edges_since_return = 0;
    end
    if (!bx_present) tick();
  end

  always @(posedge bx_clk) begin
    xo_edges_since_bx = 0;
    bx_edges_since_return++;
    last_bx_count = edge_count + 1;
    if (bx_edges_since_return > 40) bx_present = 1'b1;
    if (fault == "resume" && bx_edges_since_return == 41 && out_phase >= 0) phase_loaded = 1'b1;
    if (bx_present) tick();
  end

  // TRANSMIT SIDE
  line_frame_t line_bits [8];
  logic        disparity [8];
  int          bit_in_frame = 0;
  bit          shortened = 1'b0;

  initial begin
    cand_out = '0;
    for (int lane = 0; lane < 8; lane++) disparity[lane] = 1'b0;
  end

  function automatic frame_t output_frame(int lane, longint start_edge);
    frame_t frame = '0;
    int event_index = -1;
    int sent_index;
    while (arrivals.size() > 0 && arrivals[0].start_edge < start_edge - latency_edges - 10)
      void'(arrivals.pop_front());
    frame[155 -: 3] = lane[2:0];
    if (fault == "lane_silent" && ((lane < 4) ? left_was_reset : right_was_reset))
      return with_crc(frame);
    if (fault == "lane_other" && lane >= 4 && $realtime - left_reset_time < 900.0)
      return with_crc(frame);
    if (!phase_loaded || !bx_present || arrivals.size() == 0 ||
        arrivals[0].start_edge > start_edge - latency_edges + 10) return with_crc(frame);

    // The event is looked up in the testbench's log, because a replay moves its BX.
    sent_index = find_sent(arrivals[0].bx, arrivals[0].stub_time + 1.0);
    if (sent_index >= 0) event_index = sent[sent_index].event_index;
    if (event_index >= 0 && arrivals[0].dropped != "" && variant_frame.exists(arrivals[0].dropped) &&
        fault != "no_drop")
      frame = output_at(variant_frame[arrivals[0].dropped][event_index * LANES_OUT + lane],
                        arrivals[0].bx);
    else if (event_index >= 0)
      frame = output_at(out_frame[event_index * LANES_OUT + lane], arrivals[0].bx);
    else begin
      frame[FRAME_BYTES*8-1 -: 12] = arrivals[0].bx[11:0];
      frame[FRAME_BYTES*8-13] = arrivals[0].orbit;
      frame[FRAME_BYTES*8-14] = 1'b1;
    end
    frame[FRAME_BYTES*8-19 -: 10] = $rtoi(($realtime + 6 * 10 * UI_NS - arrivals[0].stub_time) /
                                          LANE_TICK_NS + 0.5) + ((fault == "stamp") ? 3 : 0);
    if (fault == "unstamped" && event_index == 7) frame[FRAME_BYTES*8-19 -: 10] = '0;
    if (fault == "payload" && event_index == 5 && lane == 2) frame[7] = !frame[7];
    if (fault == "invalid" && event_index == 9) frame[FRAME_BYTES*8-14 -: 5] = '0;
    if (fault == "invalid" && event_index == 9) frame[143:0] = '0;
    return with_crc(frame);
  endfunction

  task automatic drive(int lane, logic [11:0] bits, real unit);
    if (fault == "shift" && right_was_reset && lane >= 4) #(10.0);
    for (int k = 0; k < 12; k++) begin
      cand_out[lane] = bits[11 - k];
      #(unit);
    end
  endtask

  task automatic tick();
    real unit = BX_PERIOD_NS / 12.0;
    encoded_frame_t encoded;
    edge_count++;
    if (bit_in_frame == 0 && out_phase >= 0 && edge_count % 20 != out_phase) return;
    if (bit_in_frame == 0) begin
      for (int lane = 0; lane < 8; lane++) begin
        encoded = encode_frame(output_frame(lane, edge_count), 1'b0, disparity[lane]);
        line_bits[lane] = encoded.line;
        disparity[lane] = encoded.disparity;
      end
      if (lane_reset_left || lane_reset_right) out_phase = -1;
    end
    for (int lane = 0; lane < 8; lane++) begin
      automatic int index = lane;
      automatic logic [11:0] bits = line_bits[lane][FRAME_BITS - 1 - bit_in_frame -: 12];
      fork
        drive(index, bits, unit);
      join_none
    end
    bit_in_frame = (bit_in_frame + 12) % FRAME_BITS;
    if (fault == "spacing" && edge_count >= 1000 && !shortened && bit_in_frame == 0) begin
      bit_in_frame = FRAME_BITS - 12;
      shortened = 1'b1;
    end
  endtask

  // PAGE ACTIVITY FOR THE GUARD
  logic       page_clock = 1'b0;
  logic       page_write = 1'b0;
  logic [2:0] write_page = '0;
  logic       page_open = 1'b0;
  logic [2:0] read_page = '0;

  always @(posedge xo_clk) begin
    page_clock = 1'b1;
    page_write = !page_write;
    write_page = write_page + 3'd1;
    page_open = 1'b1;
    read_page = (fault == "page") ? write_page : write_page - 3'd4;
    #(5.0);
    page_clock = 1'b0;
  end

endmodule
