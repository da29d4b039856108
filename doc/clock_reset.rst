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

The lane logic treats the two sides as separate domains with their own resets,
and every left-to-right crossing is asynchronous-safe, so nothing relies on the
phase relation beyond the one-tick tolerance given below.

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
       (75 ns), see below.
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
       a tick in which its bits cross at different edges is not used.
   * - Reference strobe and frame counter mark
     - lane (one side), lane (other side)
     - pulse stretched to a two-tick level and passed through three voted
       two-flop chains (``strobe_sync``), the rising edge taken against the
       last voted level. The output is held off for three ticks after a
       destination reset.
     - three destination ticks while the two lane clocks are in phase, two
       to three in general. One tick of uncertainty is accepted by the frame counter
       compare.
   * - Transmit side loaded
     - lane (one side), lane (other side)
     - registered on its own clock, two-flop synchronizer
     - level
   * - Aligned flag of every receive lane, transmit sides loaded
     - lane (each side), processing
     - registered on its own lane clock, two-flop synchronizer
     - levels. The reference choice needs two equal ticks before it acts on
       a lost lane.
   * - Lane timer mark
     - lane (left), lane (right)
     - ``strobe_sync`` as above
     - one tick of uncertainty, the right timer follows the left one or trails
       it by one tick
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
  synchronizer flip-flop (the Gray counts, toggles and levels above). Each must
  stay below half a period of the faster clock of its crossing (4.17 ns between
  lane and processing clocks and between the two lane clocks). This keeps the bits of a Gray count well within
  one destination period of each other and leaves room for the skew between
  the domains, which nextpnr does not analyse for the lane clock at the left
  banks.
* Every other path between two clocks carries a held word (the mailbox head
  word, the SPI command and data, the output fields word). A held word is read
  no earlier than the destination edge after its qualifier has left a two-flop
  synchronizer, so it has two destination periods to settle. The routed maximum
  of each clock pair must stay below two periods of the destination clock
  (25 ns into the processing clock, 16.7 ns into the lane clock).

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
each ``strobe_sync`` is the one lane register without a reset. It is rebuilt
from the pulse on every tick, so it needs none, and the reset of one side
never sends a pulse to the other. What a reset of one
domain does at the ports is given in the specification (section Resets).
