// State layouts of the triplicated control copies.
package control_pkg;

  import extender_pkg::*;

  localparam int TREE_DEPTH = 3;            // registers from sequencer to leaf
  localparam int REF_DEPTH  = 1;            // registers from the reference mux to the sequencer logic
  localparam int RANK_EXTRA = 2;            // rank tree registers beyond TREE_DEPTH

  // PHASE_OFFSET accepted by the register. The sequencer needs at least
  // TREE_DEPTH + REF_DEPTH + 1, and above 7 the page count misses the transmit pick.
  localparam int PHASE_OFFSET_LOW  = TREE_DEPTH + REF_DEPTH + 1;
  localparam int PHASE_OFFSET_HIGH = 7;

  localparam int ORBIT_BX   = 3564;
  localparam int EVENT_BX   = 20;

  typedef struct packed {
    logic        armed;                     // seq_last holds a sampled value
    logic [1:0]  seq_last;                  // reference sequence seen last tick
    logic        window_hit;                // frame seen inside the compare window
    logic        frame_heard;               // any frame seen since the last verdict
    logic        reload_pending;
    logic [1:0]  mismatch_run;
    logic [6:0]  valid_history;             // bit j is event_number - j
    logic [6:0]  set_history;               // the same, shifted after the phase 0 tick
    logic        loaded;
    logic [11:0] bx_next;                   // BX of the next event to enter the router
    logic [7:0]  event_number;
    logic [5:0]  phase;                     // 0 on the router issue tick
  } sequencer_state_t;

  localparam int SEQUENCER_STATE_W = $bits(sequencer_state_t);

  typedef struct packed {
    logic        use_crystal;
    logic [2:0]  silent;                    // crystal periods without a bunch-clock edge
    logic [1:0]  gray_last;
    logic [15:0] holdoff_count;
    logic [3:0]  realign_count;
  } monitor_state_t;

  localparam int MONITOR_STATE_W = $bits(monitor_state_t);

  // Port B sequencer of the tables
  typedef enum logic [2:0] {
    PORT_IDLE, PORT_SPI_WRITE, PORT_READ, PORT_HOLD, PORT_CHECK, PORT_WRITE_BACK, PORT_GATHER
  } port_state_t;

  typedef struct packed {
    logic [N_TABLES-1:0] enable;            // port B enables of this tick
    logic                write;             // port B write of this tick
    port_state_t         state;
    logic                scrub_op;          // current read belongs to the scrubber
    logic [5:0]          op_table;          // table of the current access
    logic                op_valid;          // access names an existing word
    logic [5:0]          scrub_table;
    logic [7:0]          scrub_word;
    logic [7:0]          address;           // word of the current access
    logic [TABLE_W-1:0]  code;              // codeword to write
    logic [15:0]         elapsed;           // ticks since the last scrub plus one, held at 65,535
    logic [TABLE_W-1:0]  held;              // codeword as read
  } table_port_t;

  localparam int TABLE_PORT_W = $bits(table_port_t);

  function automatic logic [N_TABLES-1:0] table_select(logic [5:0] table_index);
    logic [N_TABLES-1:0] one_hot;
    for (int i = 0; i < N_TABLES; i++) one_hot[i] = table_index == 6'(i);
    return one_hot;
  endfunction

endpackage
