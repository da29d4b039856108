Clock and reset plan
====================

Two PLLs run all the time. PLL_BX takes the 40 MHz bunch clock on its dedicated
input and PLL_XO the 40 MHz crystal. Both have a 480 MHz VCO and give 240 MHz on
CLKOP and 80 MHz on CLKOS. The clock monitor decides which of them drives the
image, and ``clock_generation`` (``rtl/top/clocking.sv``) carries out the switch
without a runt pulse on any fabric clock.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Network
   * - ``bx_clk_buffered``
     - 40 MHz
     - bunch clock pin
     - primary (DCCA)
   * - ``xo_clk_buffered``
     - 40 MHz
     - crystal pin
     - primary (DCCA)
   * - ``proc_clk``
     - 80 MHz
     - DCSC between the CLKOS outputs of PLL_BX and PLL_XO
     - primary
   * - ``eclk_left``, ``eclk_right``
     - 240 MHz
     - ECLKBRIDGECS between the CLKOP outputs, then the bridge ECLKSYNCB
     - edge clock 1 of banks 6 and 3
   * - ``sclk_left``, ``sclk_right``
     - 120 MHz
     - CLKDIVF divide by two of the edge clock, one divider per side
     - primary
   * - ``spi_sclk``
     - up to 20 MHz
     - SPI pin on PCLKT1_0
     - primary

Every clock has a FREQUENCY constraint in ``constraints/extender.lpf``. The
nets ``proc_clk``, ``eclk_left``, ``eclk_right``, ``sclk_left``, ``sclk_right``
and ``xo_clk_buffered`` must keep these names at the top level, because the LPF
refers to them. No path between clocks is declared false. nextpnr ignores false
paths anyway, so every crossing below is safe by construction and its routed
delay is reported by ``flow/report.py``.

Edge clocks
-----------

The edge clock inputs of banks 6 and 7 can only be driven by the two left PLLs
and the left PCLK pins, and those of banks 2 and 3 only by the right PLLs. Both
of our PLLs are on the left, so a per-side edge clock from PLL_BX and PLL_XO is
impossible. The left ECLKBRIDGECS selects between the two CLKOP outputs, and its
sync stage (BRGECLKSYNC1) drives edge clock 1 of all four side banks. Both sides
therefore run on one edge clock. ``eclk_left`` and ``eclk_right`` are the same
net, kept as two ports so the lane RTL stays per side.

Lane clocks
-----------

Each side divides the edge clock of its own banks. The device has two CLKDIVF
sites per side, and divider n takes edge clock n of either bank of its side.

.. list-table::
   :header-rows: 1

   * - Instance
     - Site
     - Input
     - Output
   * - ``left_divider``
     - X0/Y46/CLKDIV1
     - edge clock 1 of bank 6 (``G_BANK6ECLK1``)
     - ``sclk_left``, left DCC
   * - ``right_divider``
     - X126/Y46/CLKDIV1
     - edge clock 1 of bank 3 (``G_BANK3ECLK1``)
     - ``sclk_right``, right DCC

Each divider therefore sees the same edge clock as the gearing of its banks,
and its output reaches them on a primary clock network, which is the usual
arrangement for x2 gearing. Both dividers share ``divider_reset``. They leave
reset while the edge clock is stopped and start on its first edge, so the two
lane clocks are in phase after every start. The clocking testbench checks at
every falling edge of the edge clock outside a switch that the two lane clocks
are equal. Its planted fault holds the right lane clock back by one edge clock
period, and the check then fails until the next switch restarts both dividers.

The lane logic treats the two sides as separate domains with their own resets.
The strobe crossings between them rely on the two clocks being in phase, because
their constants assume a crossing of exactly ``STROBE_TICKS`` lane ticks, which
holds only while each synchronizer input stays inside the window given under
the routed-delay check below.

nextpnr-ecp5 0.11 gives every CLKDIVF whose input is an edge clock net the
divider site of the lowest-numbered bank that uses the net, and it overwrites
the BEL attribute (an LPF ``LOCATE COMP`` fares the same). Both dividers would land on X126/Y46/CLKDIV1, and packing stops with
``failed to route bank 3 ECLK1 to X126/Y46/CLKDIV1.CLKI``.
``flow/divider_sites.py`` works around this and runs twice in ``flow/pnr.sh``.

#. Before packing, it takes the left divider off the edge clock net and leaves
   the right one to the packer.
#. Before placement, it connects the left divider to the promoted edge clock of
   bank 6, binds it at the site of its BEL attribute and locks the two pips from
   ``G_BANK6ECLK1`` to its CLKI, which is what the packer does for the right
   divider. It also fails if the packer put the right divider anywhere but at
   its BEL attribute.

``make check-dividers`` runs the pins-only harness through this flow, requires
the divider settings and input arcs of both sides in the configuration and a
passing Fmax for both lane clocks, and is seen to fail without the hook and on
a configuration without the left divider.

nextpnr times ``sclk_left`` and ``sclk_right`` as two clocks. It has no timing
arc through CLKDIVF, whose output it treats as a new clock, and it gives every
load of an edge clock or primary clock network zero routed delay. The skew
between the edge clock and the lane clock at the IOLOGIC is therefore not
analysed on either side, and neither is the 240 MHz edge clock itself.

Edge clock switch
-----------------

The bridge select is a plain multiplexer and can cut a pulse. A sequencer on the
crystal clock therefore stops the edge clock around every switch, and the lanes
are held in reset while ``edge_switching`` is high.

#. ``eclk_stop`` and ``divider_reset`` are asserted (state ``STOPPED``). At
   power-up the sequencer also waits here until the target PLL is locked.
#. The bridge select takes the new value (``SELECT``).
#. ``divider_reset`` is released while the edge clock is still stopped
   (``RELEASE``).
#. ``eclk_stop`` is released, so the divider and the IOLOGIC gearing start on the
   same edge clock edge (``START``).
#. ``edge_switching`` falls (``RUNNING``).

Each step lasts 8 crystal periods (200 ns), so a switch takes 800 ns plus two
crystal periods for the lock synchronizer. A new ``use_crystal`` value during a
switch is taken up by a second sequence.

The sequencer's state, step count, bridge select, stop and divider reset are
triplicated, each copy stepping from its own voter, and the primitives take
copy a's voted value. A single flip of the select used to restart the edge
clocks and reset both lane sides, which spoiled about ten events.

Processing clock switch
-----------------------

The DCSC runs in glitchless mode (``DCSMODE`` NEG, ``MODESEL`` 0). ``SEL0``
requests CLK0 (PLL_BX) and ``SEL1`` requests CLK1 (PLL_XO), so the two are driven
one-hot from ``use_crystal``. We took this reading of the select pins from a
hardware measurement published for the same primitive; the vendor table was not
available. The switch waits for a falling edge of the old clock. A PLL that
loses its reference keeps its VCO running, so the wait ends. The processing
clock never stops, it only changes source.

Ports of clock_generation
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Domain
     - Meaning
   * - ``bx_clk``
     - in
     - pin
     - bunch clock, LVDS, to PLL_BX
   * - ``xo_clk``
     - in
     - pin
     - crystal, to PLL_XO
   * - ``xo_rst``
     - in
     - crystal
     - crystal-domain reset from ``reset_sync``
   * - ``use_crystal``
     - in
     - crystal
     - source request from the clock monitor
   * - ``proc_clk``
     - out
     - clock
     - 80 MHz processing clock
   * - ``eclk_left``, ``eclk_right``
     - out
     - clock
     - 240 MHz edge clock for IDDRX2F and ODDRX2F
   * - ``sclk_left``, ``sclk_right``
     - out
     - clock
     - 120 MHz lane clock of each side
   * - ``xo_clk_buffered``
     - out
     - clock
     - crystal for the clock monitor and the switch sequencer
   * - ``bx_clk_buffered``
     - out
     - clock
     - bunch clock for the monitor's edge detector
   * - ``pll_bx_lock``, ``pll_xo_lock``
     - out
     - none
     - raw PLL lock, synchronized by every user
   * - ``edge_on_crystal``
     - out
     - crystal
     - bridge select in force
   * - ``edge_switching``
     - out
     - crystal
     - edge clock stopped or dividers in reset, lanes must stay in reset

Clock domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Method
     - Bound
   * - Receive mailbox
     - lane, processing
     - two frame pages per lane, 2-bit Gray frame count through two flip-flops
     - a page is rewritten two frames (1 us) after completion, so the router
       and the spy buffer, which reads the status words during the router
       window, see stable data. The count arrives within 3 processing ticks.
   * - Output frame pages
     - processing, lane
     - two pages, fields and payload CRC in flip-flops, payload in three
       EBRs per side written on the processing clock and read on the lane
       clock, 2-bit Gray page count held in a triplicated register and
       crossed through three voted two-flop chains
     - a page is rewritten two events after it was loaded. The count arrives
       within 4 processing ticks, as budgeted in the latency table. The
       payload and its CRC follow the count by up to 6 processing ticks
       (75 ns), see below. The synchronizer input must stay below 12.5 ns at
       ``PHASE_OFFSET`` 7.
   * - SPI command and reply
     - SPI, processing
     - toggle request and acknowledge through two flip-flops each, command and
       data held stable while the toggles differ
     - the processing side answers within the 8 turnaround clocks (400 ns at
       20 MHz, 32 processing ticks)
   * - Latency stamp
     - lane (left), processing
     - 10-bit stamp held with a toggle, the toggle through two flip-flops,
       neither reset
     - the stamp is stable for a frame (60 lane ticks) after its toggle, far
       longer than the three processing ticks the toggle takes
   * - Lock, monitor state, status
     - any, crystal or processing
     - two-flop synchronizer per level signal
     - levels only, held far longer than three destination periods
   * - Reference lane number and load permission
     - processing, lane (each side)
     - six bits from the triplicated choice, one copy per chain through
       three voted two-flop chains, taken after two equal samples
     - quasi-static. The number changes only when the reference is lost, and
       a tick in which its bits cross at different edges is not used. The
       arrivals of all bits and copies of one side must lie within 8.10 ns of
       each other.
   * - Reference strobe and frame counter mark
     - lane (one side), lane (other side)
     - pulse stretched to a two-tick level, each copy of the level
       registered once more on the source clock in the middle columns
       (``strobe_relay``) and passed through three voted two-flop chains on
       the destination side (``strobe_sync``), the rising edge taken against
       the last voted level. The output is held off for three ticks after a
       destination reset.
     - exactly ``STROBE_TICKS`` (4) destination ticks while the two lane
       clocks are in phase, provided the relay-to-chain input lies between
       1.23 and 7.33 ns. Outside that window the output comes a tick early or
       late.
   * - Transmit side loaded
     - lane (one side), lane (other side)
     - registered on its own clock, two-flop synchronizer on the destination
       side
     - level, input below two lane periods (16.7 ns)
   * - Aligned flag of every receive lane, transmit sides loaded
     - lane (each side), processing
     - registered on its own lane clock, two-flop synchronizer
     - levels. The reference choice needs two equal ticks before it acts on
       a lost lane.
   * - Lane timer mark
     - lane (left), lane (right)
     - ``strobe_sync`` as above
     - as the reference strobe. The follower loads ``STROBE_TICKS`` + 1 on
       the mark, so it equals the left timer only while the crossing takes
       exactly ``STROBE_TICKS``.
   * - Reset release
     - any, each domain
     - ``reset_sync``, three voted chains of three flip-flops
     - asynchronous assertion, release after three domain clocks

The output page is the one crossing whose data arrives after its Gray count.
The frame builder advances the count and loads the fields word in the tick in
which it takes the candidates, and it writes the six payload chunks into the
transmit sides' EBRs in the next six ticks, the payload CRC with the last.
The transmit side picks the page at frame count 55, at least two lane ticks
after the Gray count changed. It takes the payload CRC at frame count 6 and
issues its first payload read at frame count 8, so nothing of the page is read
earlier than 13 lane ticks (108 ns) after the Gray count changed, 33 ns after
the last write. The count is not held back until the payload is written,
because the pick would then miss it and the latency would grow by a frame.
The simulation model of the RAM (``ram_dual_clock``) raises an error on any
read less than two read clocks after the write of its word, so every testbench
that includes the transmit sides checks this margin. ``tb/lane/run.sh bad``
shows the error on a read one read clock after the write.

``flow/report.py`` bounds the routed crossing delays in two ways, using the
clock constraints and the detailed net timings of nextpnr.

* Synchronizer inputs are the nets from another clock that end in a
  synchronizer flip-flop. Each is bounded by the protocol of its crossing, as
  a window where the protocol also has a lower limit (table below).
* Every other path between two clocks carries a held word (the mailbox head
  word, the SPI command and data, the output fields word). A held word is read
  no earlier than the destination edge after its qualifier has left a two-flop
  synchronizer, so it has two destination periods to settle. The routed maximum
  of each clock pair must stay below two periods of the destination clock
  (25 ns into the processing clock, 16.7 ns into the lane clock).

Synchronizer input bounds
~~~~~~~~~~~~~~~~~~~~~~~~~

The figure judged is the arrival at the first chain flip-flop after the
launching edge, as nextpnr gives it (clock to output, routing and any voter on
the way). The longest arrival is held against the upper edge of the window and
the shortest against the lower edge. nextpnr gives every clock network zero
delay. The setup (0 ns) and hold (0.23 ns) of the DI and M inputs are the
figures of the speed 8 timing database.

The skew between the two lane clock networks is assumed to be 1.0 ns. The
interface timing notes assume 0.5 ns for the edge clock between banks 6 and 3
through the bridge, and we allow another 0.5 ns for the two CLKDIVF and the two
primary networks, which are fed from opposite edges of the device. No tool or
device figure confirms it.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Synchronizers
     - Window
     - Arithmetic
   * - Reference strobe, frame counter mark, lane timer mark
     - ``crossing.sync_a`` to ``sync_c`` of the five ``strobe_sync`` instances
     - 1.23 to 7.33 ns
     - 8.33 - 0 (setup) - 1.0 (skew) above, 1.0 (skew) + 0.23 (hold) below
   * - Reference lane number
     - ``reference_left.lane_crossing``, ``reference_right.lane_crossing``
     - spread of one side's 18 inputs below 8.10 ns
     - 8.33 - 0 (setup) - 0.23 (hold)
   * - Output page count
     - ``tx_left.core.seq_crossing``, ``tx_right.core.seq_crossing``
     - below 12.5 ns
     - 29.17 (pick margin) - 2 x 8.33 - 0 (setup)
   * - Transmit side loaded
     - ``loaded_left_crossing``, ``loaded_right_crossing``
     - below 16.67 ns
     - 2 x 8.33
   * - Gray counts, toggles and levels into the processing, crystal and SPI
       clocks
     - receive mailbox count, clock monitor count and hold-off sample, latency
       and SPI toggles, lane status, monitor state
     - below half a period of the faster clock (4.17 ns from a lane clock,
       6.25 ns from or to the processing clock, 12.5 ns from the bunch clock
       to the crystal)
     - unchanged

A synchronizer flip-flop whose name matches no row fails the check, because no
bound has been derived for it.

The relay of a strobe crossing launches its level on a source edge. With the
two lane clocks in phase, the first chain flip-flop must take it on the next
destination edge, one lane period later, so that the output comes exactly
``STROBE_TICKS`` after the pulse. An arrival above the period less setup and
skew is taken one edge later, and the constants then no longer match (design
review D3). An arrival below skew plus hold can be taken on the launching edge
itself when the destination clock lags, and the output then comes a tick
early. The other way out, moving the constants by one tick and holding every
such input between one and two lane periods, is not used.

Zero-delay simulation cannot show a late input, so the top-level testbench
has ``+strobe_late``, which gives every chain of the five strobe crossings its
input one lane tick late (``tb/top/tb_strobe_delay.sv``). With it, a left lane
reset in traffic (``rel_strobe_late`` of ``tb/top/run.sh release``) fails on
the RTL of 5b961a0, and the same case without it passes. The lane timer mark
crosses in 5 ticks instead of 4, so the right lane timer runs a tick late and
the stamps of lanes 4 to 7 read 426 ticks against 427.4 measured at the pins.
After the reset the left side loads its frame counter from the right side's
mark two ticks late, and lanes 0 to 3 leave 16.7 ns later (3,569.8 ns against
3,553.1 ns). ``FRAME_COUNTER_MISMATCH`` does not count in this case, because the
reference lane moves to the right side during the reset and its strobe also
reaches the left side a tick late.

The six bits of the reference lane number (five lane bits and the load
permission) leave the triplicated choice on one processing edge, and the lane
side uses the number only after two equal samples. A mixed number can
therefore never act while every bit and copy of one side reaches its first
stage at one lane edge or the next, which holds while the spread of their
arrivals stays below one lane period less setup and hold. A long input by
itself only delays this quasi-static number, so the check judges the spread
from the shortest to the longest arrival of the side.

The output page count changes on a processing edge and must reach the second
chain stage before the edge that ends the pick tick. The processing-tick
budget in ``doc/control.rst`` (section Reference to page budget) leaves
29.17 ns from the change to that edge at ``PHASE_OFFSET`` 7 on the device. The
first stage must therefore take the count two lane periods before the pick
edge, which bounds the input at 29.17 - 16.67 = 12.5 ns. A longer input moves
the capture past that edge, and every frame then carries the event before. The
budget places the edges of the two clocks on their common 4.17 ns grid, so the
phase between the processing and lane clock networks is taken as zero here too,
and any skew between them comes straight off this bound.

With its chains beside the transmit logic the input runs from the control
regions to the lane columns, about 10 ns (design review D2). The margin was
20.83 ns with the chains in the control regions, which bounded the input at
4.17 ns. The transmit frame therefore starts one lane tick later
(``TX_FRAME_OFFSET`` 56 in ``tx_side_core``), which adds 8.33 ns to the margin
at every offset and to the latency. Each step taken off the top of the
``PHASE_OFFSET`` range would add another 12.5 ns. ``PICK_MARGIN_NS`` in
``flow/report.py`` must follow the budget.

The loaded flag is a level that changes only when a side loads or drops its
frame counter, and a reload after three mismatches leaves it set. A side
loads at frame count 9 and sends its first mark at count 4
(``TX_FRAME_OFFSET`` 52 at the top level), which reaches the other side 59
ticks after the load. An input below two lane periods brings the flag across
in at most four ticks, so the bound is the two periods that hold the clock
pair anyway.

The reload of a transmit frame counter adds no crossing. The orbit marker and
frame check of each receive lane come from its ``mb_head`` word, which is
written on the lane clock of its own side, and ``side_reference`` reads only
the lanes of its side. The side without the reference lane reloads from the
frame counter mark, whose crossing and window are unchanged.

The Gray counts, toggles and levels into the processing, crystal and SPI
clocks keep half a period of the faster clock. This keeps the bits of a Gray
count well within one destination period of each other and leaves room for the
skew between the domains.

nextpnr prints one maximum per clock pair, which mixes the two kinds. The
script therefore reads the synchronizer inputs from the net timings of
``--detailed-timing-report`` and recognises the synchronizer flip-flops by
their names. A net's launch clock is known when it leaves a register or a
global buffer, or when each of its endpoints has one timing entry, because an
endpoint gets one entry per launch clock of the net's fan-in. The voted page
count and the SPI toggles pass a voter before their synchronizers and are
judged this way. Reset inputs reached from another clock are listed apart,
because the reset plan below covers them. nextpnr times the read-port reset
of the payload block RAMs (``RSTB``, lane clock) against the write clock,
so it appears among the held words.

An earlier form of this rule held every path to 4.17 ns, which the held words
of the routed images up to commit af44f29 missed by up to 10 ns
(``runs/pnr/record.md``). The split rule found one real fault on commit
e0a75a5: the AND of each side's aligned flags went straight into the status
synchronizer, 6.0 to 6.5 ns from the lane clock, so a glitch of it could be
captured. Each AND is now a flip-flop on its own lane clock.

Run with the bounds by crossing kind, each of the four routed seeds of the
release run of f2bbfff fails the strobe window at its lower edge. One or two
chain inputs per seed arrive after 1.132 to 1.228 ns (seed 2,
``reference_right_crossing`` copy a, 1.132 ns, and seed 3,
``mark_right_crossing`` copy b, 1.215 ns), because that netlist had no relay
and its chains sat beside the voters of the source level. Its constants
accepted a crossing of two or three ticks, and the half-period rule passed it.
The seeds of 72b9949 with the copy regions fail the page count bound on the
right transmit side at 4.20 to 4.59 ns. No routed image of 5b961a0 was at hand
when these bounds were set, so they have not been seen on the relay placement.

Resets
------

The board reset pin resets every domain. Each domain has one ``reset_sync``
instance (``rtl/top/reset_sync.sv``, three stages), asserted asynchronously and
released on its own clock. It holds three chains, and the reset is the vote of
their last stages, so one upset flip-flop does not reset the domain. The vote
is a LUT on the path to the DCCA. The chains are cleared and released together,
so its inputs move in one direction and its output moves once. An upset moves
one input alone, and a majority of three then holds its output.

The resets of the processing and lane domains leave their synchronizers
through a DCCA each and run on global networks: the processing reset (about
6,800 loads), the board reset of the processing domain and the two lane
resets. In the fabric their trees take a large share of the routing of a full
device. Synthesis merges synchronizers that share a clock and a request (the
processing reset request is the board reset), so every synchronizer has its
own buffer; with a buffer on
only one of a merged pair, the netlist of commit 41c0911 left the processing
reset with 5,881 reset pins and 480 logic and clock-enable pins in the fabric,
and the router2 congestion map of that netlist puts more overuse on it than on
any other net. The release is still launched by the domain clock.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Reset sources
   * - Crystal
     - ``xo_clk_buffered``
     - board reset
   * - Processing
     - ``proc_clk``
     - board reset, processing reset request
   * - Left lanes
     - ``sclk_left``
     - board reset, ``edge_switching``, left lane reset request
   * - Right lanes
     - ``sclk_right``
     - board reset, ``edge_switching``, right lane reset request
   * - SPI
     - ``spi_sclk``
     - board reset and ``spi_cs_n`` high, both asynchronous, because the SPI
       clock runs only during a transfer

The lane resets must also drive the RST inputs of IDDRX2F and ODDRX2F, so the
gearing restarts with the lane logic after a switch. The source level of
each ``strobe_sync`` and its relay have no reset. They are rebuilt from the
pulse on every tick, so they need none, and the reset of one side never sends
a pulse to the other. What a reset of one domain does at the ports is given in
the specification (section Resets).
