// Reference strobe of one transmit side, taken from the reference lane chosen in the processing domain.
module side_reference
  import lane_pkg::*;
#(
  parameter int FIRST_LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [4:0]  lane_a,          // reference lane, one copy per chain
  input  logic [4:0]  lane_b,
  input  logic [4:0]  lane_c,
  input  logic        ready,           // processing side allows loads from the lane
  input  logic [11:0] lane_strobe,     // frame strobes of this side's receive lanes
  input  logic [11:0] lane_orbit,      // last frame of each lane carried the orbit marker and passed its checks
  input  logic        remote_strobe,   // other side's local strobe through strobe_sync
  output logic        local_strobe,    // reference strobe when the lane is on this side
  output logic        ref_strobe,      // STROBE_TICKS after the reference lane's strobe
  output logic        ref_orbit        // ref_strobe that ends an orbit marker frame, local lane only
);

  // LANE NUMBER
  // The number is taken only after two equal samples, so a tick in which its
  // bits cross at different edges never selects a third lane. It is held as
  // one bit per lane of this side, so that each bit can be placed beside its
  // lane and no select register fans out to all twelve strobes. Lanes of the
  // other side set no bit.
  localparam logic [4:0]  RESET_OFFSET = 5'(0 - FIRST_LANE);
  localparam logic [11:0] RESET_HOT    = RESET_OFFSET < 5'd12 ? 12'd1 << RESET_OFFSET : 12'd0;    // lane 0

  logic [5:0]  lane_sync, lane_last;
  logic [11:0] lane_decoded;
  logic        lane_ready;
  (* keep *) logic [11:0] lane_hot;    // reference lane, one bit per local lane

  sync_tmr #(.WIDTH(6)) lane_crossing (
    .clk, .rst, .in_a({ready, lane_a}), .in_b({ready, lane_b}), .in_c({ready, lane_c}), .q(lane_sync));

  for (genvar k = 0; k < 12; k++) begin : decode
    assign lane_decoded[k] = lane_sync[4:0] == 5'(FIRST_LANE + k);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lane_last  <= '0;
      lane_hot   <= RESET_HOT;
      lane_ready <= 1'b0;
    end else begin
      lane_last <= lane_sync;
      if (lane_sync == lane_last) {lane_ready, lane_hot} <= {lane_sync[5], lane_decoded};
    end

  // STROBE
  logic [STROBE_TICKS-1:0] delay;

  assign local_strobe = |(lane_hot & lane_strobe);

  // The local path is delayed to the depth of strobe_sync on the shared lane clock
  always_ff @(posedge clk or posedge rst)
    if (rst) delay <= '0;
    else     delay <= {delay[STROBE_TICKS-2:0], local_strobe};

  // Before the processing side allows it, the side sees no strobe, which holds it
  assign ref_strobe = lane_ready && (delay[STROBE_TICKS-1] || remote_strobe);

  // ORBIT MARKER
  // A lane's flags describe its last complete frame until the next one ends, so one
  // tick before the delayed strobe they belong to the frame that the strobe closes,
  // which is the frame the sequencer reloads from. The flags of the other side's
  // lanes do not cross, and that side follows by its mark.
  always_ff @(posedge clk or posedge rst)
    if (rst) ref_orbit <= 1'b0;
    else     ref_orbit <= lane_ready && delay[STROBE_TICKS-2] && |(lane_hot & lane_orbit);

endmodule
