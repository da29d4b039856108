Track-trigger extender interface
================================

This note gives what is seen at the ports and registers of the image. The
function behind it is in ``specification.rst``.

Ports
-----

.. list-table:: Top-level ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Standard
     - Use
   * - ``stub_in[23:0]``
     - in
     - 24 pairs
     - LVDS 2.5 V
     - stub input lanes, 480 Mb/s, 8b/10b
   * - ``cand_out[7:0]``
     - out
     - 8 pairs
     - LVDS 2.5 V
     - candidate output lanes, 480 Mb/s, 8b/10b
   * - ``bx_clk``
     - in
     - 1 pair
     - LVDS 2.5 V
     - 40 MHz bunch clock
   * - ``xo_clk``
     - in
     - 1
     - LVCMOS33
     - 40 MHz crystal
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - 3
     - LVCMOS33
     - SPI slave, mode 0, up to 20 MHz
   * - ``spi_miso``
     - out
     - 1
     - LVCMOS33
     - SPI slave data out, high impedance while ``spi_cs_n`` is high
   * - ``board_rst_n``
     - in
     - 1
     - LVCMOS33
     - board reset, active low
   * - ``status[3:0]``
     - out
     - 4
     - LVCMOS33
     - bit 0 bunch clock present and in use, bit 1 phase loaded, bit 2 every
       enabled input lane aligned and both transmit sides loaded, bit 3 error
       seen, set while PHASE_MISMATCH, LANE_ERRORS, FRAME_COUNTER_MISMATCH or
       ECC_UNCORRECTABLE is non-zero

An LVDS port is named by its true pin. The complement pin of the pair is
implied by the LVDS I/O type and is not a port of the RTL. Pin numbers and
banks are in ``pin_plan.rst`` and ``constraints/extender.lpf``.

Input frame header
------------------

.. list-table:: Input header (40 bits, bytes 1 to 5)
   :header-rows: 1

   * - Bits
     - Field
   * - 39:28
     - BX, number of the first crossing of the event (0 to 3563)
   * - 27
     - orbit marker, set when BX < 20
   * - 26
     - valid
   * - 25:22
     - slot valid mask, bit 22 is slot 0
   * - 21:17
     - lane number (0 to 23)
   * - 16:8
     - spare, sent as 0 and ignored
   * - 7:0
     - CRC-8

Output frame header
-------------------

.. list-table:: Output header (40 bits, bytes 1 to 5)
   :header-rows: 1

   * - Bits
     - Field
   * - 39:28
     - BX of the event
   * - 27
     - orbit marker
   * - 26
     - valid
   * - 25:22
     - candidate count of the event (0 to 12)
   * - 21:12
     - latency stamp in lane-clock ticks (8.33 ns)
   * - 11:9
     - lane number (0 to 7)
   * - 8
     - spare, 0
   * - 7:0
     - CRC-8

The latency stamp is the lane-clock count from the first stub character of the
reference lane (``specification.rst``, reference lane) to the frame's
scheduled first payload character, plus the constant
depth of the encoder, gearbox and ODDRX2F. It is a measurement, not a model
quantity, so the testbench masks the stamp and checks it against its own pin
measurement to one lane tick, and checks the CRC-8 of every frame itself.
A reset of either lane-clock side restarts the 10-bit lane timers in which
stamps are counted, and the right side takes the left side's count again at
the next wrap of the left timer (8.5 us). Stamps of the events in flight at
such a reset and of the 8.5 us after it are therefore not measurements and are
not checked. After a change of reference the stamps count from the new
reference lane. An event whose reference lane frame was refused by the router
has no start time and carries stamp 0.

Output when an input lane is lost
---------------------------------

An input lane is lost when it is disabled in LANE_EN, when its line stops, or
while its side is in lane reset and until that side has realigned, which
takes about 50 us with the default eye search. A lost lane never stops the
output. Every event is sent as a valid frame on all eight lanes and equals the
model's output for the same input frames without the lost lane's frame (its
stubs are missing and the router counts a lane error for it). The output
frames keep their timing, so the latency changes only where the reference lane
moves, by the skew between the two lanes (below). Frames are lost only on the
transmit side of a side in lane reset.

.. list-table:: Outcome of a lost input lane
   :header-rows: 1

   * - Case
     - Output
     - Reference lane
   * - A lane other than the reference is disabled or stops
     - unchanged
     - unchanged
   * - The reference lane is disabled
     - unchanged
     - the lowest-numbered enabled and aligned lane, two processing ticks
       after the write takes effect
   * - The reference lane stops
     - unchanged, its missing frames are neither hits nor mismatches
     - the lowest-numbered enabled and aligned lane, once the stopped lane has
       lost its alignment (four bad frames, about 5 us)
   * - Lane 0 is disabled from power-up
     - unchanged
     - the lowest-numbered enabled and aligned lane loads the phase and the
       frame counters
   * - Lane 0 is enabled but has no signal from power-up
     - valid from the phase load on, status bit 2 stays low
     - the lowest-numbered aligned lane loads the phase at its first orbit
       marker, and the frame counters load from it after that
   * - A stopped or disabled lane returns
     - its frames are routed again once it is aligned and enabled
     - unchanged, the returning lane does not take over
   * - Lane reset of the left side
     - lanes 0 to 3 cut or invalid from the frame on the wire at the reset
       until 1 us after the reset ends, lanes 4 to 7 unchanged
     - the lowest-numbered usable lane of the right side (lane 12) if the
       reference was on the left side
   * - Lane reset of the right side
     - lanes 4 to 7 cut or invalid from the frame on the wire at the reset
       until 1 us after the reset ends, lanes 0 to 3 unchanged
     - the lowest-numbered usable lane (lane 0) if the reference was on the
       right side

After a lane reset the side's frame counter is loaded from the other side's
counter, so its frames start on the same lane tick as before the reset. The
side's lanes stay low from the reset until the first frame on that timing, so
a receiver that lost its alignment in the reset finds no K28.5 off the frame
boundaries and aligns on that frame. A frame that starts more than 1 us after
the reset ends is valid. No case in the table counts a phase mismatch or a
frame counter mismatch, and no case reloads the phase.

The reference lane keeps its timing role only as long as the lanes reach the
pins within one lane tick (8.33 ns) of each other (``specification.rst``,
reference lane). A frame that does arrive on the reference lane but outside
the compare window is a mismatch, so a reference lane that delivers noise with
stray commas can still force a phase reload before it loses its alignment. The
reload then takes place at the next orbit marker of the new reference and
marks the events in flight invalid on every lane. Until the reload every
output frame leaves valid, exact and on its usual lane tick on all eight
lanes, while PHASE_MISMATCH and FRAME_COUNTER_MISMATCH go on counting in every
frame period. The output lanes of the side that holds the reference lane move
to the new frame timing at the reload, and those of the other side one frame
(500 ns) later, so the frame on the wire at that moment is cut or stretched on
each lane.

A failing reference lane can also deliver whole frames at a wrong position,
each with a code error. The frame on the wire at the jump is cut short or
misses its closing comma, which is the lane's first bad frame, and every whole
frame after it is both a bad frame and a mismatch. The fourth bad frame, the
third whole one, therefore carries the third mismatch and also ends the lane's
alignment. The compare sees its frame count 5 or 6 processing ticks before it
sees the change of reference that the lost alignment causes, and it takes the
verdict of a frame period two ticks after the expected tick (``control.rst``,
Reference loss against the third mismatch). The outcome is set by ``e``, the
tick in which the compare sees the shifted frames, counted from the expected
tick (-20 to 19).

.. list-table:: Reference lane sending whole frames at a wrong position
   :header-rows: 1

   * - ``e``
     - PHASE_MISMATCH
     - Phase
   * - -1 to 1
     - unchanged, the frames are hits
     - kept
   * - 2, and -4 to -2
     - up by 3, the third counted before the reference moves
     - reloaded at the next orbit marker frame of the new reference
   * - 3 to 19, and -20 to -8
     - up by 2, because the new reference gives a hit first
     - kept
   * - -7 to -5
     - up by 2 or 3, depending on the lane and clock phases
     - reloaded with 3

The compare sees the shifted frames less than one processing tick (12.5 ns)
away from their offset at the pins, taken against the lane's earlier frames on
the expected tick, and less than 20.8 ns away when the offset is not a whole
number of lane ticks. With an offset of whole lane ticks, frames 25 to 50 ns
early therefore reload the phase, and frames 37.5 ns or more late or 100 ns or
more early keep it.

In every row the lane loses its alignment and the reference moves as for a
stopped lane, and LANE_ERRORS counts the lane's frames as for any lost lane.
Every output frame stays valid and exact up to a reload. At the reload the
five events before the orbit marker event are in flight and go out invalid on
all eight output lanes, and valid output resumes with the orbit marker event.
A jump of every input lane by several characters reloads the phase in the same
way. Each side then loses, cut or left out, the frame on the wire when it moves
to the new timing. That is the frame of the sixth event before the orbit marker
event on the side of the reference lane and of the fifth on the other side. A
side can also lose the frame before it (a jump of 5 characters, 104 ns early).
A new reference within one lane tick of the old one keeps the phase and the
frame timing of both transmit sides, so the latency from the new reference lane
moves by the skew between the two lanes, and status bit 1 stays high.

The transmit counters take the strobe at the frame's comma, about 58 lane
ticks before its frame count, so each counts all three mismatches before the
lane loses its alignment whenever the frames are more than one lane tick off.
Their reload is then due in every row, also where the sequencer keeps its
phase. The side that holds the new reference reloads on its next orbit marker
strobe, onto the count it already has. The other side keeps its reload due,
because the marks of the first side stay inside its window, until a mark
outside the window or its own lane reset. A side can count a fourth mismatch
from the comma after the third whole frame, which still reaches it before it
takes the new lane, and two sides counting in one processing tick count once,
so FRAME_COUNTER_MISMATCH rises by 3 to 8.

SPI protocol
------------

The slave uses mode 0 (data sampled on the rising SCLK edge, changed on the
falling edge), MSB first, up to 20 MHz. Every transaction starts with
``spi_cs_n`` low and an 8-bit opcode, followed by a 16-bit address.

.. list-table:: Transactions
   :header-rows: 1

   * - Opcode
     - Name
     - MOSI after the opcode
     - MISO
   * - 0x02
     - write
     - address 16, data 16
     - status byte during the opcode, then 0
   * - 0x03
     - read
     - address 16, 8 turnaround clocks, 24 clocks of 0
     - status byte during the opcode, 0 during address and turnaround, then
       status byte and data 16
   * - 0x05
     - status
     - none
     - status byte during the opcode

A write is handed to the processing domain when its last data bit has been
sampled. A read is handed over when its last address bit has been sampled, and
the eight turnaround clocks (400 ns at 20 MHz) give the processing side time
to answer. ``spi_cs_n`` must be high for at least 4 SCLK periods between
transactions.

.. list-table:: Status byte
   :header-rows: 1

   * - Bit
     - Meaning
   * - 7
     - done: the last command was executed by the processing side
   * - 6
     - processing domain in reset
   * - 5
     - last command refused (sent while the processing domain was in reset or
       busy)
   * - 4
     - bunch clock present
   * - 3
     - phase loaded
   * - 2:0
     - 0

Done is set only by execution and cleared by a new command and by a
processing reset, so a command lost to a reset reads as not done and the host
repeats it. In the status byte that precedes read data, done set means the data
belongs to this read.

Register map
------------

Addresses 0x0000 to 0x00FF are registers. Configuration registers are reset to
their defaults by the board reset only.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Default
     - Content
   * - 0x00
     - ID
     - R
     - 0x7E58
     - image identifier
   * - 0x01
     - STATUS
     - R
     -
     - bit 0 bunch clock present, bit 1 running on crystal, bit 2 phase
       loaded, bit 3 every enabled input lane aligned and both transmit sides
       loaded
   * - 0x02
     - CONTROL
     - RW
     - 0x0000
     - bit 0 window set, taken by each event at its router start
       (specification, Low-momentum window set)
   * - 0x03
     - RINV_MAX
     - RW
     - 6340
     - seed cut on ``|rinv|``, 13 bits
   * - 0x04
     - TANL_MAX
     - RW
     - 4095
     - seed cut on ``|tan theta|``, 13 bits
   * - 0x05
     - Z0_MAX
     - RW
     - 240
     - seed cut on ``|z0|``, 10 bits
   * - 0x06
     - LANE_EN_LO
     - RW
     - 0xFFFF
     - enable of input lanes 15 to 0, a disabled lane is never the reference
   * - 0x07
     - LANE_EN_HI
     - RW
     - 0x00FF
     - enable of input lanes 23 to 16
   * - 0x08
     - PHASE_OFFSET
     - RW
     - 5
     - router start after the crossed reference strobe, 5 to 7. A write moves
       the compare window at once and the router start at the next phase load.
       A change of more than one tick while the phase is loaded therefore
       reloads the phase after three mismatches, at the next orbit marker
       frame, so the offset is written before the phase load.
   * - 0x09
     - HOLDOFF
     - RW
     - 4000
     - crystal periods of PLL_BX lock before the bunch clock is used again,
       16 bits
   * - 0x0A
     - SCRUB_INTERVAL
     - RW
     - 64
     - processing ticks between scrub reads, 16 bits
   * - 0x0B
     - RINV_MAX_SET1
     - RW
     - 8191
     - seed cut on ``|rinv|`` in window set 1, 13 bits
   * - 0x10
     - EVENT_COUNT
     - R
     -
     - valid events, low 16 bits
   * - 0x11
     - PHASE_MISMATCH
     - R
     -
     - reference frame periods with a frame outside the compare window and
       none inside
   * - 0x12
     - LANE_ERRORS
     - R
     -
     - frames refused by the router, each counted, also several in one event
   * - 0x13
     - FRAME_COUNTER_MISMATCH
     - R
     -
     - transmit frame counter mismatches, both sides, counted as
       PHASE_MISMATCH is
   * - 0x14
     - ECC_CORRECTED
     - R
     -
     - single errors corrected, all memories
   * - 0x15
     - ECC_UNCORRECTABLE
     - R
     -
     - double errors detected
   * - 0x16
     - TRUNCATIONS
     - R
     -
     - ticks in which a unit reported a truncation. A unit reports once per
       event in which it dropped an item at a limit (pairs beyond 40,
       tracklets beyond 40, projections to a full store, projections beyond
       the match window, results beyond 16, results left after the ranking
       window, list overflow, kept candidates beyond 12). The model counts the
       items themselves, so the two figures differ.
   * - 0x17
     - LATENCY
     - R
     -
     - latency stamp of the latest valid frame on output lanes 0 to 3,
       taken about four processing ticks after its header is loaded
   * - 0x20
     - SPY_TRIGGER
     - RW
     - 0x0000
     - bit 15 trigger on BX, bits 11:0 BX for that trigger (see Spy buffers)
   * - 0x21
     - SPY_STATUS
     - RW
     -
     - read: bits 1:0 capture state, bit 2 output missed. A write of any
       value arms a new capture.
   * - 0x22
     - SPY_EVENT
     - R
     -
     - BX of the captured event, 12 bits

Counters saturate at 0xFFFF and are cleared by a write of any value. Writes to
read-only registers and to undefined addresses are executed without effect.

A write of PHASE_OFFSET outside 5 to 7 (the whole 16-bit word is compared) is
executed without effect as well. Done is set, refused stays 0, and the
register keeps the offset in use, which a read shows. We drop such a write
rather than clamp it or refuse it, because a clamped value would move the
event phase to an offset that the host never asked for, and a refusal could
not be told apart from the busy refusal that the host answers by repeating the
command.

Table address map
-----------------

.. list-table:: Tables (address bits 15:12 select the table)
   :header-rows: 1

   * - Bits 15:12
     - Table
     - Entries
     - Data
   * - 0x1
     - bend cut, all 12 seed engines
     - 128, address ``{set, bend1, bend2}``
     - bit 0 pass, bits 11:1 stored and read back, unused
   * - 0x2
     - inverse radius difference, all 12 seed engines
     - 256, address ``droff mod 256``
     - 12 bits
   * - 0x3
     - window, the 8 layer 3 match engines
     - 16, address ``{set, bend}``
     - bits 7:0 phi half-width, at most 168, bits 11:8 z half-width in 8 kz
   * - 0x4
     - window, the 8 layer 4 match engines
     - 16, address ``{set, bend}``
     - as above, phi half-width at most 152
   * - 0x5
     - spy buffer, read only
     - 512, address bits 8:0 (see Spy buffers)
     - 12 bits

Bits 7:0 hold the table address. A write goes to every copy of the table.
A word beyond the table (a bend address from 0x80, a window address from 0x10)
is neither written nor read, and a read of it returns 0.

The phi half-width limits keep every stub that can pass inside the match
engine's own stub memory, which reaches 256 kphi beyond its region, because
the radius correction reaches 88 kphi in layer 3 and 104 kphi in layer 4
(specification, Low-momentum window set). The image takes a larger value
without a check, and the engine then misses passing stubs beyond its memory,
as the model does. The model refuses a default table above the limits. A
read returns the copy selected by bits 11:8 (seed engine 0 to 11, or match
engine region 0 to 7), corrected by its SECDED code. The tables come up with
the default contents of the model, written into the EBR initial values.

Spy buffers
-----------

The spy buffer keeps a copy of one event for the host: the input frames of all
24 lanes and the output frames of all 8 lanes. It only listens to buses that
the data path has anyway, the router's mailbox reads and layer streams on the
input side and the frame builder's page writes on the output side. It adds no
read port to a data path memory, never holds a unit back and changes no bit of
the data path. The copy is held in six block RAMs without a SECDED code.

Capture
~~~~~~~

A write of any value to SPY_STATUS arms the spy. The armed spy is triggered by
the first router window that SPY_TRIGGER selects. The router opens a window
only for a valid event, so only valid events are captured.

.. list-table:: SPY_TRIGGER
   :header-rows: 1

   * - Bit 15
     - Event captured
   * - 0
     - the event of the next router window
   * - 1
     - the next event whose 20 crossings include the crossing in bits 11:0,
       that is the event with BX ``b`` for which ``(SPY_TRIGGER[11:0] - b)
       mod 3564`` is below 20. One event per orbit qualifies. A value above
       3563 never triggers.

SPY_TRIGGER is compared at the start of every router window while the spy is
armed, so a new value applies from the next window. A window that starts in
the tick in which the arming write is executed is not taken.

At the trigger the spy stores the event number and the BX (SPY_EVENT) and
copies the input words during the router window. It then waits for the frame
builder to start the output page with the same event number, five event
periods later, and copies the page's payload, fields word and payload CRC in
the eight ticks after that start. The capture is then complete, about 3 us
after the trigger. If the frame builder starts eight pages without the
captured event, which happens only when a phase reload moves the event phase
in between, the capture completes with the output missed bit set, and the
output words keep their previous contents.

.. list-table:: SPY_STATUS
   :header-rows: 1

   * - Bits
     - Value
     - Meaning
   * - 1:0
     - 0
     - idle, after a processing or board reset
   * - 1:0
     - 1
     - armed, waiting for the trigger
   * - 1:0
     - 2
     - triggered, input words written or being written, output pending
   * - 1:0
     - 3
     - complete, every word of the capture has been written
   * - 2
     - 1
     - output missed, set only together with state 3
   * - 15:3
     - 0
     -

An arming write is taken in every state. A capture in progress is then
abandoned, and the words it has written stay until the next capture rewrites
them. SPY_EVENT keeps the BX of the last trigger and reads 0 after a reset.

Word layout
~~~~~~~~~~~

The spy buffer is read at 0x5000 to 0x51FF. Each address holds a 12-bit word,
returned in bits 11:0 of the read data with bits 15:12 at 0. Address
``0x5000 + 16 m + w`` holds word ``w`` (0 to 15) of block ``m``. Blocks 0 to
23 are input lanes 0 to 23 and blocks 24 to 31 are output lanes 0 to 7. A block
is a 192-bit value ``V`` cut into 16 words from the top, so word ``w`` is
``V[191 - 12 w : 180 - 12 w]``.

.. list-table:: Block contents
   :header-rows: 1

   * - Block
     - ``V``
   * - input lane ``n``
     - ``{crc_ok, code_ok, 6'b0, header[39:0], stub0, stub1, stub2, stub3}``
   * - output lane ``l``
     - ``{payload_crc[7:0], bx[11:0], orbit, valid, count[3:0], 10'b0, l[2:0],
       1'b0, 8'b0, payload[143:0]}``

Written as three hex digits per word, the 16 words of a block are 48 hex
digits. The last 46 are the record of the lane in ``frames_in.txt`` or
``frames_out.txt`` (header bytes 1 to 5 and payload bytes 6 to 23), so a
testbench compares them as text. The first two are ``c0`` for an input frame
received with good CRC and line code, and the payload CRC for an output lane.

The input words of lane ``n`` are taken from the mailbox page that the router
addresses during the window.

* ``header`` with ``crc_ok`` and ``code_ok`` is the lane's mailbox status word.
  It is the frame that the router checks, unless the lane completes a frame
  during the router window, which happens only around a phase reload. The
  header and the stubs then both belong to the newer frame, as the stubs that
  the router reads do.
* ``stub0`` to ``stub3`` are the four slot words exactly as the router reads
  them, whatever the slot valid mask, the lane enable and the router's
  verdict on the lane.
* A lane that delivered no new frame, for example during its realignment,
  shows what its mailbox page holds. A frame received with a line code or
  disparity error has ``code_ok`` at 0, and the byte of the faulty character
  is the decoder's output, which can differ from the record.

The output words of lane ``l`` are the output page of the event as the frame
builder writes it.

* ``payload`` is the lane's 144 payload bits, and ``payload_crc`` the CRC-8
  of the 18 payload bytes from a zero start, both as stored in the page.
* ``bx``, ``orbit``, ``valid`` and ``count`` come from the page's fields word.
  An event invalidated after its router window (a phase reload or a lost
  bunch clock) has ``valid`` and ``count`` at 0 and an all-zero payload.
* The transmit side adds the latency stamp and the header CRC when it sends
  the frame, so ``V`` holds 0 in their places, as ``frames_out.txt`` does.
  The lane number comes from the block number.
* The spy shows the page, not the line. A frame cut or dropped by a transmit
  side in reset is still in the spy.

Addresses 0x5200 to 0x5FFF read 0. Writes to 0x5000 to 0x5FFF are executed
without effect. After configuration every word is 0, and no reset clears the
contents.

Read timing
~~~~~~~~~~~

The processing side finishes a read of a spy word 4 ticks after it takes the
command, or 5 when the read meets a write as described below, well inside the
eight turnaround clocks. The capture writes through the write port of the
block RAMs and SPI reads through the read port, so neither waits for the
other. The one exception is a read of a block RAM row that the capture writes
in the same tick: the read is then taken one tick later and returns the new
word. A read during a capture returns the previous capture's word up to the
tick the word is rewritten. SPY_STATUS reads 3 only after the last word is
written, so every word read after that belongs to the capture.

Protection
~~~~~~~~~~

SPY_TRIGGER is a configuration register, triplicated and reset by the board
reset only. The capture state (state, output missed, tick and page count,
event number and BX, 29 bits) and the read sequencer (2 bits) are triplicated
too. They outlive the event in flight, and a single upset in them could arm,
trigger or complete a capture on its own or end an SPI read early, which the
host would see in SPY_STATUS, SPY_EVENT or the read data. Every write into the
spy buffer is enabled by the voted capture state, so an upset outside a
capture never writes a word.

The six block RAMs, the registers that bring the header and page words to
them and the read word register are not protected. They hold a copy of data
that has already passed, feed nothing back into the data path or the control
state, and are rewritten by the next capture. An upset there can change the
words of one capture and nothing else. The whole-image fault campaign compares
MISO, and it compares SPY_TRIGGER, SPY_STATUS and SPY_EVENT like every other
register. Reads of 0x5000 to 0x51FF may differ under an upset in the spy
buffer, or in its capture registers while a capture runs, so the campaign
leaves them out of its comparison.

Resets
~~~~~~

.. list-table:: Spy buffer at a reset of one domain
   :header-rows: 1

   * - Reset
     - Effect
   * - Processing
     - The spy returns to idle and SPY_EVENT to 0. A capture in progress is
       abandoned, and its words written so far stay. SPY_TRIGGER and the
       contents are kept. While the domain is in reset every SPI command is
       refused and the spy writes no word. The host arms again after the
       reset.
   * - Board
     - As a processing reset, and SPY_TRIGGER returns to 0.
   * - Lane clock, one side
     - None in the spy. A capture taken meanwhile holds what the router
       reads from that side's mailboxes and the pages the frame builder
       writes, although that side's transmit lanes do not send them.
   * - SPI
     - None. A spy read already handed over completes.

Where requests meet
-------------------

.. list-table:: Outcomes of requests on one address or resource
   :header-rows: 1

   * - Requests
     - Outcome
   * - Scrub read-modify-write and SPI write of one table word
     - One port sequencer serves both. A scrub write-back completes before
       the SPI write starts, so the SPI data is never overwritten.
   * - Engine read (port A) and scrub or SPI write (port B) of the same word
       in the same tick
     - The order is free and the engine may read the old word, the new word or
       a mix of the two. A scrub write-back changes one bit of a codeword that
       already decodes correctly, so any mix decodes to the same data. An SPI
       table write can spoil the engine's read in that tick, so tables are
       written while the image is not taking physics data.
   * - Two projection units reaching one match engine in the same tick
     - Each unit has its own store in that engine, so both are written.
   * - SPI access during a processing reset
     - Refused. The status byte shows in-reset and refused, and done stays 0.
   * - Clock switch in the middle of a frame
     - Frames sent during the switch are marked invalid. The transmit side
       never stretches or cuts a frame; its frame counter runs on.
   * - SPI read of a spy word and a capture write of its block RAM row in
       the same tick
     - The read is taken one tick later and returns the new word.
   * - Arming write of SPY_STATUS and the start of a router window in the
       same tick
     - The window is not taken. The next window that SPY_TRIGGER selects
       triggers the capture.
   * - Arming write during a capture
     - The capture is abandoned and a new one is armed. Words already written
       stay until they are rewritten.
   * - Write of SPY_TRIGGER while the spy is armed
     - The new value applies from the next router window that starts after
       the write is executed.
   * - Third mismatch of a failing reference lane and the change of
       reference that its loss of alignment causes, both from one frame
     - Decided by the tick in which the compare sees the frame, as given under
       Output when an input lane is lost.
   * - Router reading a lane mailbox while the lane realigns
     - The lane reset clears the mailbox header and stops the frame count,
       while the mailbox words keep their contents. The router therefore sees
       no new complete frame and counts a lane error for that event.
