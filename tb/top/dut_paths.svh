// Hierarchical paths into the image, used to force domain resets and to watch stub memory pages.
// A path left on its placeholder has its MAPPED flag at 0, and a check that needs it fails.
// A reset path must be a continuously driven net or a register written on every clock, because a
// released force leaves a variable at the forced value until its next assignment.

`ifdef TB_PORT_SHELL

// The port list alone has no paths.
`define DUT_PROC_RESET               tb_extender.placeholder_reset[0]
`define DUT_PROC_RESET_ACTIVE        1'b1
`define DUT_PROC_RESET_MAPPED        0
`define DUT_LANE_RESET_LEFT          tb_extender.placeholder_reset[1]
`define DUT_LANE_RESET_LEFT_ACTIVE   1'b1
`define DUT_LANE_RESET_LEFT_MAPPED   0
`define DUT_LANE_RESET_RIGHT         tb_extender.placeholder_reset[2]
`define DUT_LANE_RESET_RIGHT_ACTIVE  1'b1
`define DUT_LANE_RESET_RIGHT_MAPPED  0
`define DUT_SPI_RESET                tb_extender.placeholder_reset[3]
`define DUT_SPI_RESET_ACTIVE         1'b1
`define DUT_SPI_RESET_MAPPED         0
`define DUT_PROC_CLK                 tb_extender.placeholder_clock
`define DUT_STUB_WRITE(m)            tb_extender.placeholder_write[m]
`define DUT_STUB_WRITE_PAGE(m)       tb_extender.placeholder_page[m]
`define DUT_STUB_READ_OPEN(m)        tb_extender.placeholder_open[m]
`define DUT_STUB_READ_PAGE(m)        tb_extender.placeholder_page[m]
`define DUT_STUB_PAGES_MAPPED        0
`define DUT_PHASE_OFFSET             tb_extender.placeholder_offset
`define DUT_PHASE_OFFSET_MAPPED      0
`define DUT_PAGE_COUNT               tb_extender.placeholder_seq
`define DUT_TX_LEFT_CLOCK            tb_extender.placeholder_clock
`define DUT_TX_LEFT_COUNT            tb_extender.placeholder_count
`define DUT_TX_RIGHT_CLOCK           tb_extender.placeholder_clock
`define DUT_TX_RIGHT_COUNT           tb_extender.placeholder_count
`define DUT_PAGE_PICK_MAPPED         0
`define DUT_BEND_TABLE(k)            tb_extender.placeholder_table
`define DUT_INVDR_TABLE(k)           tb_extender.placeholder_table
`define DUT_WINDOW_TABLE(l, m)       tb_extender.placeholder_table
`define DUT_TABLE_REQUEST            tb_extender.placeholder_request
`define DUT_TABLES_MAPPED            0
`define DUT_ROUTER_START             tb_extender.placeholder_clock
`define DUT_ROUTER_BX                tb_extender.placeholder_bx
`define DUT_ROUTER_MAPPED            0
`define DUT_TREE_DEPTH               0
`define DUT_REFERENCE_LANE           tb_extender.placeholder_lane
`define DUT_REFERENCE_MAPPED         0
`define DUT_SPY                      tb_extender.placeholder_spy
`define DUT_SPY_MAPPED               0

`elsif TB_IMAGE_MODEL

`define DUT_PROC_RESET               tb_extender.dut.proc_reset
`define DUT_PROC_RESET_ACTIVE        1'b1
`define DUT_PROC_RESET_MAPPED        1
`define DUT_LANE_RESET_LEFT          tb_extender.dut.lane_reset_left
`define DUT_LANE_RESET_LEFT_ACTIVE   1'b1
`define DUT_LANE_RESET_LEFT_MAPPED   1
`define DUT_LANE_RESET_RIGHT         tb_extender.dut.lane_reset_right
`define DUT_LANE_RESET_RIGHT_ACTIVE  1'b1
`define DUT_LANE_RESET_RIGHT_MAPPED  1
`define DUT_SPI_RESET                tb_extender.dut.spi_reset
`define DUT_SPI_RESET_ACTIVE         1'b1
`define DUT_SPI_RESET_MAPPED         1
`define DUT_PROC_CLK                 tb_extender.dut.page_clock
`define DUT_STUB_WRITE(m)            tb_extender.dut.page_write
`define DUT_STUB_WRITE_PAGE(m)       tb_extender.dut.write_page
`define DUT_STUB_READ_OPEN(m)        tb_extender.dut.page_open
`define DUT_STUB_READ_PAGE(m)        tb_extender.dut.read_page
`define DUT_STUB_PAGES_MAPPED        1
`define DUT_PHASE_OFFSET             tb_extender.placeholder_offset
`define DUT_PHASE_OFFSET_MAPPED      0
`define DUT_PAGE_COUNT               tb_extender.placeholder_seq
`define DUT_TX_LEFT_CLOCK            tb_extender.placeholder_clock
`define DUT_TX_LEFT_COUNT            tb_extender.placeholder_count
`define DUT_TX_RIGHT_CLOCK           tb_extender.placeholder_clock
`define DUT_TX_RIGHT_COUNT           tb_extender.placeholder_count
`define DUT_PAGE_PICK_MAPPED         0
`define DUT_BEND_TABLE(k)            tb_extender.placeholder_table
`define DUT_INVDR_TABLE(k)           tb_extender.placeholder_table
`define DUT_WINDOW_TABLE(l, m)       tb_extender.placeholder_table
`define DUT_TABLE_REQUEST            tb_extender.placeholder_request
`define DUT_TABLES_MAPPED            0
`define DUT_ROUTER_START             tb_extender.placeholder_clock
`define DUT_ROUTER_BX                tb_extender.placeholder_bx
`define DUT_ROUTER_MAPPED            0
`define DUT_TREE_DEPTH               0
`define DUT_REFERENCE_LANE           tb_extender.placeholder_lane
`define DUT_REFERENCE_MAPPED         0
`define DUT_SPY                      tb_extender.placeholder_spy
`define DUT_SPY_MAPPED               0

`elsif TB_NETLIST

// The synthesized netlist keeps the reset nets of the top level. The match engines are
// flattened, and issue_valid and match_we are optimized away, so the page guard has no paths.
`define DUT_PROC_RESET               tb_extender.dut.proc_rst
`define DUT_PROC_RESET_ACTIVE        1'b1
`define DUT_PROC_RESET_MAPPED        1
`define DUT_LANE_RESET_LEFT          tb_extender.dut.left_rst
`define DUT_LANE_RESET_LEFT_ACTIVE   1'b1
`define DUT_LANE_RESET_LEFT_MAPPED   1
`define DUT_LANE_RESET_RIGHT         tb_extender.dut.right_rst
`define DUT_LANE_RESET_RIGHT_ACTIVE  1'b1
`define DUT_LANE_RESET_RIGHT_MAPPED  1
`define DUT_SPI_RESET                tb_extender.dut.spi_rst
`define DUT_SPI_RESET_ACTIVE         1'b1
`define DUT_SPI_RESET_MAPPED         1
`define DUT_PROC_CLK                 tb_extender.placeholder_clock
`define DUT_STUB_WRITE(m)            tb_extender.placeholder_write[m]
`define DUT_STUB_WRITE_PAGE(m)       tb_extender.placeholder_page[m]
`define DUT_STUB_READ_OPEN(m)        tb_extender.placeholder_open[m]
`define DUT_STUB_READ_PAGE(m)        tb_extender.placeholder_page[m]
`define DUT_STUB_PAGES_MAPPED        0
`define DUT_PHASE_OFFSET             tb_extender.placeholder_offset
`define DUT_PHASE_OFFSET_MAPPED      0
`define DUT_PAGE_COUNT               tb_extender.placeholder_seq
`define DUT_TX_LEFT_CLOCK            tb_extender.placeholder_clock
`define DUT_TX_LEFT_COUNT            tb_extender.placeholder_count
`define DUT_TX_RIGHT_CLOCK           tb_extender.placeholder_clock
`define DUT_TX_RIGHT_COUNT           tb_extender.placeholder_count
`define DUT_PAGE_PICK_MAPPED         0
`define DUT_BEND_TABLE(k)            tb_extender.placeholder_table
`define DUT_INVDR_TABLE(k)           tb_extender.placeholder_table
`define DUT_WINDOW_TABLE(l, m)       tb_extender.placeholder_table
`define DUT_TABLE_REQUEST            tb_extender.placeholder_request
`define DUT_TABLES_MAPPED            0
`define DUT_ROUTER_START             tb_extender.placeholder_clock
`define DUT_ROUTER_BX                tb_extender.placeholder_bx
`define DUT_ROUTER_MAPPED            0
`define DUT_TREE_DEPTH               0
`define DUT_REFERENCE_LANE           tb_extender.placeholder_lane
`define DUT_REFERENCE_MAPPED         0
`define DUT_SPY                      tb_extender.placeholder_spy
`define DUT_SPY_MAPPED               0

`else

// DOMAIN RESETS
`define DUT_PROC_RESET               tb_extender.dut.proc_rst
`define DUT_PROC_RESET_ACTIVE        1'b1
`define DUT_PROC_RESET_MAPPED        1

`define DUT_LANE_RESET_LEFT          tb_extender.dut.left_rst
`define DUT_LANE_RESET_LEFT_ACTIVE   1'b1
`define DUT_LANE_RESET_LEFT_MAPPED   1

`define DUT_LANE_RESET_RIGHT         tb_extender.dut.right_rst
`define DUT_LANE_RESET_RIGHT_ACTIVE  1'b1
`define DUT_LANE_RESET_RIGHT_MAPPED  1

`define DUT_SPI_RESET                tb_extender.dut.spi_rst
`define DUT_SPI_RESET_ACTIVE         1'b1
`define DUT_SPI_RESET_MAPPED         1

// MATCH ENGINE STUB MEMORIES
// Engine m is 0 to 15. Write side: enable and page of the router's write port. Read side: the page
// that the engine has open and a flag that is high from its window start to its last read.
`define DUT_PROC_CLK                 tb_extender.dut.proc_clk
`define DUT_STUB_WRITE(m)            tb_extender.dut.core.match_we[m]
`define DUT_STUB_WRITE_PAGE(m)       tb_extender.dut.core.stub_page
`define DUT_STUB_READ_OPEN(m)        tb_extender.dut.core.layers[3+(m)/8].match[(m)%8].engine.issue_valid
`define DUT_STUB_READ_PAGE(m)        tb_extender.dut.core.layers[3+(m)/8].match[(m)%8].engine.issue_page
`define DUT_STUB_PAGES_MAPPED        1

// OUTPUT PAGE HAND-OVER
// Offset input of the sequencer copies, the frame builder's completed-page count and the frame
// counters of the transmit sides, which pick a page at count 55.
`define DUT_PHASE_OFFSET             tb_extender.dut.control.phase_offset
`define DUT_PHASE_OFFSET_MAPPED      1
`define DUT_PAGE_COUNT               tb_extender.dut.fb_seq
`define DUT_TX_LEFT_CLOCK            tb_extender.dut.sclk_left
`define DUT_TX_LEFT_COUNT            tb_extender.dut.tx_left.core.count
`define DUT_TX_RIGHT_CLOCK           tb_extender.dut.sclk_right
`define DUT_TX_RIGHT_COUNT           tb_extender.dut.tx_right.core.count
`define DUT_PAGE_PICK_MAPPED         1

// TABLES
// Block RAM models of the bend, inverse radius and window tables, and the SPI command waiting at
// the port B sequencer.
`define DUT_BEND_TABLE(k)            tb_extender.dut.core.seed[k].engine.bend_table
`define DUT_INVDR_TABLE(k)           tb_extender.dut.core.seed[k].engine.invdr_table
`define DUT_WINDOW_TABLE(l, m)       tb_extender.dut.core.layers[l].match[m].engine.window_table
`define DUT_TABLE_REQUEST            tb_extender.dut.control.tables.request
`define DUT_TABLES_MAPPED            1

// ROUTER STROBE
// Router start of one copy's leaf and the BX of its event, which change together, and the depth of
// the trees, by which the phase 0 tick comes before that start. Without the router strobe the
// depth is 0, because the netlist build has no package to take it from and no change is timed.
`define DUT_ROUTER_START             tb_extender.dut.router_sched_a.start
`define DUT_ROUTER_BX                tb_extender.dut.router_bx
`define DUT_ROUTER_MAPPED            1
`define DUT_TREE_DEPTH               control_pkg::TREE_DEPTH

// REFERENCE LANE
// Voted output of the reference choice.
`define DUT_REFERENCE_LANE           tb_extender.dut.reference_lane
`define DUT_REFERENCE_MAPPED         1

// SPY BUFFER
// Read sequence and block RAM write ports of the spy, to see a read land in the tick of a
// capture write.
`define DUT_SPY                      tb_extender.dut.control.spy
`define DUT_SPY_MAPPED               1

`endif
