// Side reference of commit 9d99495, one 5-bit lane number as the select, kept as the reference of the equivalence proof.
module side_reference_reference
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
  // bits cross at different edges never selects a third lane.
  logic [5:0] lane_sync, lane_last;
  logic [4:0] lane;
  logic       lane_ready;

  sync_tmr #(.WIDTH(6)) lane_crossing (
    .clk, .rst, .in_a({ready, lane_a}), .in_b({ready, lane_b}), .in_c({ready, lane_c}), .q(lane_sync));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lane_last  <= '0;
      lane       <= '0;
      lane_ready <= 1'b0;
    end else begin
      lane_last <= lane_sync;
      if (lane_sync == lane_last) {lane_ready, lane} <= lane_sync;
    end

  // STROBE
  logic [4:0] offset;
  logic [STROBE_TICKS-1:0] delay;

  assign offset       = lane - 5'(FIRST_LANE);
  // lanes of the other side wrap to offsets of 12 and above
  assign local_strobe = offset < 5'd12 && lane_strobe[offset[3:0]];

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
    else     ref_orbit <= lane_ready && delay[STROBE_TICKS-2] && offset < 5'd12 && lane_orbit[offset[3:0]];

endmodule
