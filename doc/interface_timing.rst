Interface timing budgets
========================

Every external interface of the image has a budget here, from the pin to the
first register that uses it. The figures come from four places, and every
table says which one a row uses.

* **database**: the Trellis timing database of the LFE5U-85F at speed grade 8
  (``cells.json`` of ``speed_8``). Cell delays there are given as minimum,
  typical and maximum, and we take the worst one.
* **router**: the routed image of commit 72b9949, seed 1 (``make pnr``,
  ``runs/pnr/record.md``), read from the nextpnr-ecp5 log and its timing
  report.
* **RTL**: a count read from the RTL or the documents of a unit.
* **assumed**: a figure of the board, the cables, the far end or a primitive
  that neither the database nor the tools give. Each one is a placeholder
  that the board design must confirm or replace, and the margins move with it.

nextpnr starts and ends an I/O path at the I/O buffer cell, without the delay
of the pad itself, and it starts every register path at the clock pin of the
flip-flop, without the insertion delay of the clock network. We therefore add
the pad delays of the database by hand, and we carry the clock network delays
as assumptions. nextpnr-ecp5 takes no input or output delay constraints from
the LPF, so none of the budgets below is checked by the tools as a whole.

Stub input lanes
----------------

Each of the 24 lanes runs at 480 Mb/s (one unit interval is 2083 ps) and is
synchronous to the bunch clock. The pin goes through the LVDS input buffer and
DELAYF into IDDRX2F, which samples on both edges of the 240 MHz edge clock
(``doc/lanes.rst``). The eye search moves DELAYF so that the sampling edge sits
in the middle of the eye, so the static delays of the pad, the cable and the
clock tree cancel and only their variation and the sampling aperture close the
eye.

.. list-table:: Eye of one input lane
   :header-rows: 1

   * - Item
     - ps
     - Source
   * - Unit interval at 480 Mb/s
     - 2083
     -
   * - Transmitter jitter of the upstream serializer, peak to peak at 1e-12
     - -350
     - assumed
   * - Cable and board, intersymbol interference and crosstalk
     - -250
     - assumed
   * - Jitter of PLL_BX and the edge clock against the transmit clock
     - -200
     - assumed
   * - Duty-cycle error of the edge clock (both edges sample)
     - -100
     - assumed
   * - Eye at the IDDRX2F input
     - 1183
     -
   * - IDDRX2F setup (284 ps) and hold (98 ps) of DI to ECLK
     - -382
     - database
   * - Sampling window
     - 801
     -
   * - Centring error of the search, half a search step on each side
     - -100
     - RTL
   * - Drift of the sampling point after the search (temperature, supply),
       plus or minus 100 ps
     - -200
     - assumed
   * - Margin left, split evenly
     - 501
     -

The lane keeps 250 ps on each side of the sampling point under these
assumptions. The LVDS input buffer adds 437 ps and the pad accepts pulses down
to 1250 ps (database), which the 2083 ps bit leaves with room.

The search rule of ``rx_align`` sets what it needs from this eye.

.. list-table:: Search settings and what they need
   :header-rows: 1

   * - Setting
     - Value
     - Need
     - Budget
   * - DELAYF tap
     - 25 ps (assumed, not in the database)
     - none by itself, the search counts in taps
     -
   * - Search step (``TAP_STEP`` 4)
     - 100 ps
     - sampling window wider than one step, so that at least one checked
       tap falls inside it
     - 801 ps, eight checked taps
   * - Checked taps
     - 0 to 124, 3100 ps
     - the whole window inside the sweep at any line phase, which holds for a
       window of at most 3100 - 2083 = 1017 ps
     - 801 ps, with 216 ps to spare
   * - Dwell (``DWELL_CHARS`` 48)
     - 480 bits per tap
     - a tap is called good at a bit error rate near 1e-3, so the run of good
       taps is wider than the window at 1e-12 by the random jitter tails
     - see below
   * - Centre of the widest run
     - midpoint of the first and last good checked taps
     - each end is found to within one step
     - 50 ps each side, in the table above

The window seen by the search is wider than the 801 ps of the budget, because
the search draws the eye edge at about 1e-3 rather than 1e-12. With a random
jitter of 10 ps rms (assumed, part of the transmitter figure) each edge moves
out by about 40 ps, so the search sees about 880 ps. This still fits the
1017 ps of the sweep, and equal tails on both sides leave the centre in place.
A wider window than 1017 ps, as on a short and clean link, can be cut by the
end of the sweep in one line phase. The kept run is then shorter than the
window and its centre is off by up to half the cut, which costs as much margin
on one side.

The simulation model of IDDRX2F takes a random bit when the data changes
between 284 ps before and 98 ps after a sampling edge, which is the window of
the database above, so the simulated eye closes by the same 382 ps as the
device's. The database gives the window for the rising edge of ECLK only, and
the model uses it for the falling edge as well. The testbench jitter (300 ps
in ``tb_rx_lane``, none in the top-level testbench) does not stand for the
other terms of the budget.

Static skew between lanes does not enter the eye, because every lane has its
own search and word alignment. It only moves the tick at which a lane's frame
is complete. The router takes a lane's frame when its completion has been seen
by the start of the router window, which the sequencer places
``PHASE_OFFSET`` processing ticks after it saw the reference lane (lane 0).
Allowing one tick for the two synchronizers, a lane may lag lane 0 by
three processing ticks (37.5 ns) at the default offset of 5.

.. list-table:: Skew of a lane against lane 0
   :header-rows: 1

   * - Item
     - ns
     - Source
   * - Cable and board skew between lanes
     - 5.0
     - assumed
   * - DELAYF settings of two lanes, at most the checked range
     - 3.1
     - RTL
   * - Total lag against lane 0
     - 8.1
     -
   * - Allowance at ``PHASE_OFFSET`` 5
     - 37.5
     - RTL
   * - Margin
     - 29.4
     -

The allowance is read from the router and sequencer RTL. The top-level
testbench exercises per-lane phases of 0 to 10 ns (drift scenario) and a common
delay of up to 22 ns, not a lag near the allowance.

While the image runs on the crystal, the sampling clock comes from the crystal
and any data that still arrives from the upstream clock. The two may differ by
100 ppm (50 ppm each, assumed), so the sampling point crosses a whole bit in
about 21 us and no eye search can hold. Frames are sent invalid in that state
anyway, and the lanes are realigned after the return.

nextpnr times the lane only in the lane clock. The gearing outputs reach the
fabric in at most 3.53 ns and the DELAYF controls leave the fabric in at most
3.74 ns, against 8.33 ns (router). The pad, DELAYF and the IDDRX2F input are
not timed, and neither is the relation of the lane clock to the edge clock
inside IOLOGIC, which the database gives as a setup and hold of 0 ps between
ECLK and the lane clock. On this build the left IOLOGIC gets its lane clock
from the divider on the right side (``doc/clock_reset.rst``), so that relation
is open. nextpnr reports the DELAYF to IDDRX2F hop inside the IOLOGIC as a
0.60 ns path in the lane clock. It is the shortest lane clock arrival in
``flow/report.py`` and not a fabric path.

Candidate output lanes
----------------------

The eight output lanes are sent by ODDRX2F on the same edge clock and leave
through true LVDS drivers on A/B pairs. The far end runs its own alignment, so
we budget the eye at our pins and at its input and leave its sampling to it.

.. list-table:: Eye of one output lane
   :header-rows: 1

   * - Item
     - ps
     - Source
   * - Unit interval at 480 Mb/s
     - 2083
     -
   * - Jitter of PLL_BX and the edge clock
     - -200
     - assumed
   * - Duty-cycle error of the edge clock (both edges launch)
     - -100
     - assumed
   * - Driver rise and fall, data-dependent jitter at the pin
     - -150
     - assumed
   * - Eye at our pins
     - 1633
     -
   * - Cable and far-end board, intersymbol interference
     - -250
     - assumed
   * - Eye at the far-end receiver
     - 1383
     -

.. list-table:: Output delays
   :header-rows: 1

   * - Path
     - ns
     - Source
   * - ECLK at the IOLOGIC to ODDRX2F output
     - 0.98
     - database
   * - LVDS output buffer, pad driver to pin
     - 0.96
     - database
   * - Edge clock to pin, any lane
     - 1.94
     - database
   * - Spread of the above over the database corners
     - 0.01
     - database
   * - Edge clock skew across one bank
     - 0.2
     - assumed
   * - Edge clock skew between banks 6 and 3 through the bridge
     - 0.5
     - assumed
   * - Skew between any two output lanes
     - 0.5
     -
   * - Fabric to ODDRX2F data inputs, routed, against 8.33 ns less 0.09 ns setup
     - 1.72
     - router

The skew between lanes is a quarter of a bit and far below the frame of 240
bits that the far end aligns per lane. The 1.94 ns from edge clock to pin and
the 0.44 ns of the input buffer are outside the latency stamp, which counts
lane ticks from the first stub bit in to the first payload bit out at the
IOLOGIC. The latency at the pins is therefore about 2.4 ns plus the clock tree
delays above the simulated figures (``specification.rst``, Latency), still
inside the specification's 3.6 us.
nextpnr does not time ODDRX2F against the edge clock, nor the pad.

Bunch clock and crystal
-----------------------

Both references enter on the dedicated input of their PLL. The PLLs divide the
input by one (40 MHz at the phase detector), run the VCO at 480 MHz and give
240 MHz on CLKOP, which is also the feedback, and 80 MHz on CLKOS. Neither
budget has a phase term. The eye search absorbs the phase of PLL_BX against
the data, and the processing phase is loaded from the reference lane's frame
strobe, so neither clock needs a phase against the data or against the other
clock.

.. list-table:: Clock inputs
   :header-rows: 1

   * - Item
     - Bunch clock
     - Crystal
     - Source
   * - Pin and standard
     - W2 and W3, LVDS 2.5 V, ``LLC_GPLL0`` input
     - A2, LVCMOS33, ``ULC_GPLL1T_IN``
     - pin plan
   * - Input buffer
     - 0.44 ns
     - 0.97 ns
     - database
   * - Least pulse width at the pad, against 12.5 ns
     - 1.25 ns
     - 2.5 ns
     - database
   * - Frequency offset
     - none against the data, which it clocks
     - plus or minus 50 ppm
     - assumed
   * - Offsets run by the top-level testbench
     - 60 ppm with 4 ppm/us wander (drift), 50 ppm (release stall runs)
     - -45 ppm (drift), -50 ppm (release stall runs)
     - testbench
   * - Jitter at the pin, peak to peak
     - 100 ps
     - 50 ps
     - assumed
   * - PLL output jitter, peak to peak, as used in the lane budgets
     - 200 ps
     - 200 ps
     - assumed
   * - Fabric use and routed result
     - monitor edge counter, 931 MHz against 40 MHz
     - monitor and switch sequencer, 138.6 MHz against 40 MHz
     - router

The clock monitor declares the bunch clock lost after four crystal periods
(100 ns) without a bunch-clock edge or on loss of PLL_BX lock, and it returns
after ``HOLDOFF`` crystal periods of lock, 100 us at the default, as
``doc/control.rst`` describes. The monitor's edge counter crosses into the crystal
domain in at most 1.02 ns against a limit of 12.5 ns (router). The PLL
jitter, the PLL lock time and the switching of the DCSC and of the edge clock
bridge are not in the database and are not timed.

SPI
---

The slave runs in mode 0 at up to 20 MHz from the slow-control chip, which we
call the host. MOSI is sampled on the rising edge of SCLK and MISO changes on
the falling edge, so every data path has half an SCLK period. We take the
shortest half period as 22.5 ns, from a duty cycle of 45% (assumed).

.. list-table:: Figures of the SPI paths
   :header-rows: 1

   * - Item
     - ns
     - Source
   * - LVCMOS33 input buffer, pad to fabric
     - 0.92 to 0.97
     - database
   * - LVCMOS33 output buffer, fabric to pad
     - 1.82 to 2.19
     - database
   * - LVCMOS33 output enable to pad
     - 2.54
     - database
   * - MOSI buffer to the SCLK flip-flops, longest
     - 4.28
     - router
   * - MOSI buffer to the SCLK flip-flops, shortest
     - 2.58
     - router
   * - SCLK falling edge to the MISO buffer (``miso_q``)
     - 3.02 to 3.11
     - router
   * - CS_N buffer to the MISO output enable
     - 2.77
     - router
   * - SCLK pin to the flip-flops, global network after the buffer
     - 0 to 3.0
     - assumed
   * - Board trace, each way
     - 1.0
     - assumed
   * - Host clock to MOSI out, after its falling edge
     - 0 to 10.0
     - assumed
   * - Host MISO setup and hold to its rising edge
     - 8.0 and 5.0
     - assumed

.. list-table:: SPI budgets at 20 MHz
   :header-rows: 1

   * - Check
     - Arrival (ns)
     - Required (ns)
     - Slack (ns)
   * - MOSI setup at our flip-flop: 10.0 + 1.0 + 0.97 + 4.28 after the host's
       falling edge, against 22.5 + 1.0 + 0.92 + 0 for the clock
     - 16.25
     - 24.42
     - 8.17
   * - MOSI hold at our flip-flop: the next change at 22.5 + 0 + 1.0 + 0.92 +
       2.58 after the sampling edge at the host, against the clock at
       1.0 + 0.97 + 3.0
     - 27.00
     - 4.97
     - 22.03
   * - MISO setup at the host: 1.0 + 0.97 + 3.0 + 3.11 + 2.19 + 1.0 after
       the host's falling edge, against 22.5 - 8.0
     - 11.27
     - 14.50
     - 3.23
   * - MISO hold at the host: the earliest change, 1.0 + 0.92 + 0 + 3.02 +
       1.82 + 1.0 after the falling edge, against 5.0 after the previous
       rising edge, which is 22.5 earlier
     - 30.26
     - 5.0
     - 25.26

MISO setup is the tight one, because its path runs from the host's SCLK pin
through our clock network and back. A host that needs more than 11.2 ns of
setup, or a clock network delay above 6.2 ns, does not work at 20 MHz with
this budget. The first status bit leaves before any SCLK edge,
so it needs only the output enable path: CS_N to a driven pin takes
1.0 + 0.97 + 2.77 + 2.54 + 1.0 = 8.3 ns, which a host with a CS_N to SCLK lead
of half a period meets. That bit (``done``) is taken straight from the
processing domain, so the host may see it change in the lead time.

A read is handed to the processing domain on rising edge 24 and its status
byte and data are sampled on rising edge 32, eight SCLK periods later
(``doc/control.rst``). The processing side must have written the read data and
set done by then. The worst case is a table read that arrives while the
scrubber has just started a read-modify-write.

.. list-table:: Read turnaround at 20 MHz
   :header-rows: 1

   * - Step
     - ns
     - Source
   * - Request toggle to the processing flip-flops, routed
     - 1.4
     - router
   * - Two-flop synchronizer, with a tick for the phase (3 ticks)
     - 37.5
     - RTL
   * - Command start (1 tick)
     - 12.5
     - RTL
   * - Scrub read-modify-write in progress (5 ticks)
     - 62.5
     - RTL
   * - Table port takes the request, reads, gathers, holds and checks
       (5 ticks)
     - 62.5
     - RTL
   * - Done registered after the read data (1 tick)
     - 12.5
     - RTL
   * - Done and read data to the SPI flip-flops, routed
     - 3.0
     - router
   * - One stretched processing period if the clock source changes meanwhile
     - 25.0
     - assumed
   * - Total
     - 216.9
     -
   * - Eight SCLK periods at 20 MHz
     - 400.0
     -
   * - Margin
     - 183.1
     -

A register read takes 3 ticks from the synchronized request instead of 12. The
request toggle crosses with 1.43 ns against a limit of 6.25 ns and the held
command reaches the processing side in a routed maximum of 14.55 ns against
25 ns, both checked by ``flow/report.py``. The turnaround count is read from
``control_regs`` and ``table_port``. The control testbench reads registers and
tables with the eight turnaround clocks, and we did not check whether one of
its reads meets a scrub in progress.

Status outputs and board reset
------------------------------

``status[3:0]`` are flip-flops on the processing clock in the fabric. They are
levels, and the board must treat them as asynchronous to any clock of its own.

.. list-table:: Status outputs
   :header-rows: 1

   * - Path
     - ns
     - Source
   * - Processing clock to the output buffer, ``status[0]`` to ``status[3]``
     - 1.43, 2.27, 1.60 and 2.38
     - router
   * - LVCMOS33 output buffer, fabric to pad
     - 1.82 to 2.19
     - database
   * - Processing clock to a settled pin, any bit
     - 4.57
     -
   * - Spread between the four pins
     - 1.39
     -

A bit is settled 4.57 ns after its processing clock edge, well inside the
12.5 ns period, and the bits of one tick reach the pins within 1.39 ns of each
other. The processing clock's own insertion delay comes on top and is not
reported. ``board_rst_n`` asserts every reset asynchronously and is released
in each domain by its own ``reset_sync``. Its routed paths to the reset
synchronizers are at most 4.84 ns (router), and release timing is set by the
synchronizers. The database gives no least pulse width for an asynchronous
reset, so the board must keep glitches off this pin.

What the tools do not time
--------------------------

* The 240 MHz edge clock. No path is timed in it, so the pad to DELAYF to
  IDDRX2F input and the ODDRX2F to pad paths rest on the budgets above.
* The relation of the lane clock to the edge clock inside IOLOGIC, including
  the skew of the lane clock that the left banks take from the divider on the
  right.
* The delays of the pads and of the clock networks, which we add from the
  database or assume.
* Input and output delays against the host's clock, which the LPF cannot
  express for nextpnr-ecp5.
* PLL jitter and lock, and the switching of the DCSC and the edge clock
  bridge.
