Top-level verification
======================

The top-level testbench drives the image only through its pins and checks every
output frame against the model's vectors of a case. It is written from the
specification and the interface note alone. Its line code, CRC, framing and
SPI master are its own and share no code with the RTL, so a misreading of the
specification in the RTL shows up as a mismatch instead of being repeated.

Structure
---------

The testbench top is ``tb_extender`` in ``tb/top``. Around the image it places
the following components.

.. list-table:: Components
   :header-rows: 1

   * - Component
     - Module
     - Work
   * - Clock sources
     - ``tb_clock_source``
     - Bunch clock and crystal, each with a frequency offset in ppm, a drift
       that reverses at a limit, and a stop control for clock loss
   * - Stub source
     - ``tb_stub_source``
     - 24 lane drivers with their own 8b/10b encoder and running disparity,
       K28.5 then 23 data characters, bit ``a`` first, 12 bits per bunch-clock
       period with a phase per lane, and the log of every event sent
   * - Receivers
     - ``tb_lane_receiver``
     - One per output lane, with its own sampling clock (8 samples per bit, a
       few tens of ppm off), edge-tracking clock recovery, comma alignment,
       decoding, the 240-bit frame rule and the CRC-8
   * - Scoreboard
     - ``tb_extender``
     - Matches each output frame to its input event by BX and compares it
       with ``frames_out.txt``
   * - Latency monitor
     - ``tb_latency_monitor``
     - Pin-to-pin latency and the check of the latency stamp
   * - SPI master
     - ``tb_spi_master``
     - Mode 0 at 20 MHz, write, read with the eight turnaround clocks, status,
       and the status byte rules
   * - Stub page guard
     - ``tb_page_checker``
     - One per match engine, on paths from ``dut_paths.svh``

Output lane receiver
~~~~~~~~~~~~~~~~~~~~

Each receiver recovers the bits with its own sampling clock, takes the first
K28.5 it sees as the character alignment and decodes 23 characters per frame.
Once aligned it behaves as the far end's 8b/10b receiver would, so that one
wrong character on the line costs the frame it falls in and no other.

* A K28.5 off the current character boundary never moves the alignment. It
  can only lie across wrong characters, which the decoder or the CRC flags.
* A frame boundary without a K28.5 drops the frame that should start there.
  Two such boundaries in a row drop the alignment, and the next K28.5 is taken
  as the new one. A new comma position must therefore persist for two frames
  before the receiver follows it.
* Every K28.5 sets the running disparity again. A K28.5 in the form that the
  running disparity forbids is a disparity error of its own frame only when
  the frame before it was received without an error, because after a spoiled
  frame the mismatch is that frame's.

A real loss of alignment, such as a transmit side in lane reset or a stopped
line, is seen at the first boundary without a K28.5, which fails the 240-bit
rule where it is enforced. The receiver follows a new comma position up to two
frames later than one that realigns on any comma, which the windows of the
resets and outages allow.

Paths into the image are kept in ``tb/top/dut_paths.svh``. Each path has a
placeholder and a flag that says whether it is mapped, so the testbench builds
before the paths are known and a check that needs an unmapped path fails.
Reset paths must be nets or registers written on every clock, because a
released force leaves a plain variable at the forced value.

Input frames
------------

Before the first event and during every wait, the stub source sends hold
fillers. A filler has the valid flag clear, no slots, a correct CRC and a BX of
1000 or more, so it never carries the orbit marker. When the image shows the
bunch clock present and all lanes aligned on its status pins, the source sends
two countdown fillers (BX 3524 and 3544) and then the events of the case in
order. After the last event it sends trailing fillers with the BX running on.
A flagged line of ``frames_in.txt`` is sent with one payload character
replaced by ``111100 1010``. That code is invalid in both disparities and has
the ones count of the character it replaces, and it is placed where it cannot
form a false comma, so only the flagged frame is spoiled.

Outside a hold the BX runs on by 20 crossings per frame, modulo the orbit of
3564, so the orbit marker falls where the orbit puts it. The vectors hold one
orbit marker, at event 0. A scenario that makes the image reload its phase
therefore replays the case. The source goes back to hold fillers, waits for
the image, and sends the countdown and the case again from event 0 with the BX
restarting at 0. Every other replay, and every pass after the first when
``+passes`` or ``+orbits`` asks for several, keeps the BX running. The source
then moves every header BX of an event by the same amount, sets the orbit
marker from the new BX and keeps a bad CRC bad, and the scoreboard moves the
BX and orbit marker of the expected frames in the same way. The model's output
depends on the BX only through these two header fields, which the generator of
the ``lane_loss`` case asserts on every event at two other BX values. Every
event sent is logged with a serial number, its pass, its event number (or
filler) and the time of its first stub bit on lane 0.

A stopped input lane is held low, so the receive lane sees no transition. The
encoder keeps running behind it, and the line resumes at the next bit of the
frame in progress.

Checks
------

An output frame is matched to the latest logged event with its BX that left
before the frame started. The scoreboard ignores every frame of a lane until
its first valid frame, which must be event 0. From then on each frame must
follow the previous one in the input sequence and must be valid, and the rules
below apply.

* The frame has no code, disparity or control error and its CRC-8 is correct.
  A frame that started before the image reported itself ready is exempt,
  because the transmit frame counter is loaded just before that report and
  may cut the frame on the wire.
* A valid frame equals the model's frame with the latency stamp and the CRC
  masked. A frame for a filler event must be valid with a count of 0 and an
  all-zero payload.
* An invalid frame has a count of 0 and an all-zero payload.
* While input lanes are lost, a valid frame of a case event equals the model's
  frame for the input without those lanes
  (``frames_out_without_<variant>.txt``), and otherwise the model's frame for
  the full input. The rules for choosing are in the next section.
* K28.5 arrives exactly 240 bits after the previous one (R4). The rule is
  enforced on a lane once it carries valid frames.
* The latency from the first stub bit of input lane 0 to the first payload bit
  of output lane 0 is at most 3.6 us, and its spread over the run, across
  replays, stays within one bunch clock (25 ns).
* The latency stamp of every lane equals its own pin measurement within one
  lane tick (8.33 ns) (R5).
* Every event of every pass since the latest phase reload has matched on
  every lane by the end of the run, and so has every event of the pass that is
  sent after each disturbance. Only the frames that a side in lane reset may
  lose are excused, and their number is reported.
* The latency stamp is 0 only for a filler (whose input frames have the valid
  flag clear) or for an event whose reference lane frame may have been
  refused.
* While input lanes are lost, every output lane keeps the latency that it had
  before, to one lane tick (8.33 ns). A run with ``+latency_ns=X`` holds every
  lane to X from the start.
* PHASE_MISMATCH and FRAME_COUNTER_MISMATCH read the same before and after
  every lane reset, SPI reset and ``lane_loss`` run.
* A status byte has bits 2:0 at 0 and is never done together with refused or
  with processing in reset. MISO is never unknown while selected.
* The status pins agree with the STATUS register.

The run ends with the line ``N passed, N failed`` and a non-zero exit on any
failure, a time-out, a missing or unreadable file, an unparsed line, or a run
that checked nothing.

Lost input lanes
~~~~~~~~~~~~~~~~

The testbench keeps a list of episodes in which input lanes are lost. An
episode starts when a lane is stopped, when a side's lane reset is asserted,
or at power-up for a lane disabled in LANE_EN. It ends when the status pins
show every enabled lane aligned after the line has returned, after the reset
has been released, or after the lane has been enabled again. Each episode
names its variant of the expected frames (``lane0``, ``lane12``, ``lane23``,
``left``, ``right``). An event is placed by the start of its input frame on
lane 0.

.. list-table:: Expected frame of a case event
   :header-rows: 1

   * - Input frame starts
     - Accepted
   * - More than two frames (1 us) before the loss
     - full input
   * - From two frames before the loss to 10 ns after it
     - either
   * - Between the loss and two frames before the lanes are aligned again
     - input without the lost lanes
   * - Within two frames of the instant the lanes are aligned again
     - either
   * - Later
     - full input

The two frames before the loss cover a frame that is complete but still in
the mailbox when a reset clears it. The 10 ns cover the phases of the other
input lanes. Output frames of a side in lane reset may be cut or invalid from
the frame on the wire at the reset until 1 us after the release, and valid
output may then resume at any event. The other side's frames must stay valid.

The testbench follows the reference lane rule of the specification. When the
reference lane is lost, the lowest-numbered usable lane is expected to take
over. For events that start from two frames before that loss to 7 us after it
(four bad frames and two ticks) the stamp may count from either lane or be 0,
and later stamps count from the new lane, whose first stub bit comes later by
the difference of the lane phases.

Scenarios
---------

.. list-table:: Scenarios
   :header-rows: 1

   * - Scenario
     - Stimulus
     - Expected outcome
   * - ``nominal``
     - One pass of the case, lane phases 0.3 ns apart, crystal at -20 ppm
     - Every frame matches
   * - ``drift``
     - Bunch clock at +60 ppm drifting 4 ppm/us up to 100 ppm, crystal at
       -45 ppm, random lane phases up to 10 ns
     - Every frame matches, latency constant
   * - ``stall``
     - Bunch clock stopped for ``+outage_ns`` (3 us by default) in the middle
       of the case, then the case is replayed
     - Invalid frames during the outage, bunch clock present drops, phase
       reloaded, valid output resumes at event 0 with matching frames (R6)
   * - ``resets``
     - The resets in ``+resets`` (board, processing, lane_left, lane_right,
       spi by default), each alone in the middle of a pass, and the case
       replayed after each
     - See the next table
   * - ``lane_loss``
     - The case in passes back to back. With ``+loss=stopped`` each lane of
       ``+lost_lanes`` is stopped in turn for ``+stop_ns`` (10 us by
       default) in the middle of a pass and then restored. With
       ``+loss=commas`` each lane sends stray commas for that time instead,
       and with ``+loss=frames`` lane 0 sends whole frames ``+frame_shift``
       characters late (see below). With ``+loss=disabled`` the one lane of
       ``+lost_lanes`` is disabled in LANE_EN before the first event and
       enabled again in the second pass
     - Every frame valid and equal to the expected frame of the previous
       section, the phase never reloaded, latency held, and at least one event
       that matches only the output without the lost lane. A stopped lane
       and one with stray commas or shifted frames also require the image's
       reference lane to be the one that the rule gives, and LANE_ERRORS to
       rise by one per event of the loss. Shifted frames may reload the phase
       as the interface note gives
   * - ``reference``
     - ``reference_lanes`` case in passes back to back, input lane 1 250 ns
       (``+reference_lag_ns``) behind the others, lane 0 disabled about 20 us
       before an orbit marker event, and the spy armed for the event five
       periods before that orbit marker event
     - Every frame valid and exact up to the orbit marker event, PHASE_MISMATCH
       and FRAME_COUNTER_MISMATCH up by at least 3, an invalid frame on every
       output lane after the reload, SPY_STATUS 7 (complete, output missed),
       SPY_EVENT the captured BX, the input words of the capture and the
       output words of the capture before it

HOLDOFF is written to 200 crystal periods at the start to keep clock-loss runs
short. ``+events=N`` limits each pass to the first N events of the case.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Applied
     - Checked
   * - Board
     - ``board_rst_n`` low for 400 ns
     - Phase reloaded and case replayed, configuration back to its defaults
   * - Processing
     - Forced at the hand-over of a write
     - The pending write is lost and does not read as done, a write during
       reset shows in-reset and refused, configuration kept, case replayed
   * - Lane, left or right
     - Forced for 400 ns, ``+reset_delay_ns=N`` places it N ns later in the
       frame (the release list runs 0 to 400 ns in steps of 100)
     - Events in flight are sent without the side's stubs, the other side's
       output stays valid, the reset side's output is valid again 1 us after
       the release, the phase is not reloaded, and the case replayed once the
       side has realigned matches on every lane
   * - SPI
     - Forced at the hand-over of a write
     - The handed-over write completes and reads as done, and the case
       replayed after the reset matches on every lane

After every reset, a write and a read start in the first SCLK cycle after the
reset ends. The write must take effect and the read must be done, unless the
status byte shows the image still in reset, in which case the write must read
as refused and must not take effect (R7).

The vectors do not depend on ``PHASE_OFFSET``. Every case is generated with
the register defaults, which ``case.json`` records and the image has after
reset, and the offset enters none of the model's arithmetic. The latency stamp
is masked in the frame comparison. The testbench reads only the truncation
counts of ``case.json``, for the register check, so a run at another offset is
a plusarg of the testbench on the same case.

.. list-table:: Plusargs for the page hand-over
   :header-rows: 1

   * - Plusarg
     - Effect
   * - ``+phase_offset=N``
     - PHASE_OFFSET written after HOLDOFF and before the first event, so the
       orbit marker loads the phase with it. The write must read back. A
       board reset restores 5.
   * - ``+lane_delay_ns=X``
     - X added to the phase of every input lane, which moves the reference
       lane to another alignment with the clocks
   * - ``+offset_force=N``
     - The offset input of the sequencer forced to N from the start, past
       the register's range. This is a planted fault, and the run fails if
       the path is not mapped.

.. list-table:: Plusargs for lost lanes and long runs
   :header-rows: 1

   * - Plusarg
     - Effect
   * - ``+loss=stopped|disabled``, ``+lost_lanes=L,...``, ``+stop_ns=X``
     - The lane loss of the ``lane_loss`` scenario
   * - ``+latency_ns=X``
     - Every output lane held to a pin latency of X from the start, to one
       lane tick
   * - ``+passes=N``
     - N passes back to back with the BX running on
   * - ``+orbits=N``
     - As many passes as cover N whole orbits, and at least N + 1 orbit
       marker events must match on lane 0
   * - ``+mix=DIR``
     - The events of a second case appended to every pass
   * - ``+expect_fault=full_while_off``
     - Planted fault, the full input's frame is required where the frame
       without the lost lanes is
   * - ``+wrong_pass=P``, ``+wrong_event=E``
     - Planted fault, one payload bit of the expected frame of event E on
       lane 0 in pass P inverted

At the end the run reports, per transmit side, the least and greatest time
from a change of the completed-page count to a pick, over the picks of lanes
that carry valid frames (``doc/control.rst``, Phase load and compare). A value
above one event period means that the count changed within 12.5 ns before the
pick or after it.

Tables, registers and spy buffer
--------------------------------

A case that carries ``tables.txt`` is run with its own tables. The file lists
words of the four tables in address order with their values and their
initial values in the EBR, and a word it leaves out is neither written nor
read back. The ``table_load`` case lists every word of the four tables, the
set 1 half of the bend table included, and ``set1_change`` lists one bend
word of set 1. Before the first event the testbench writes the tables over SPI, one
write per word for every copy, and reads every written word back from every
copy by address bits 11:8. The short load writes the words that differ from
the initial values, the full load (``+table_load=full``) every word. The
``table_load`` case differs from the defaults in exactly the first, the last
and one drawn word of every table (of the set 0 half in the bend table), so
both loads give the same expected frames. Two words of the set 1 half of the
bend table differ as well, 0x42 and 0x7D, the first and the last of that half
that are 0 by default. They are written with 1, because the image reads a
bend word that it does not take from SPI as 0. A missed write of any of these
words changes the frames of the case, except for the last window words and
the two set 1 bend words, which only window set 1 reads and which are
checked only by the read-back. ``case.json`` lists the words and says for
each whether a missed write shows in the frames.

The ``tables`` scenario runs the requests of the interface note that meet on
one table word, on the ``table_load`` case.

.. list-table:: Request collisions
   :header-rows: 1

   * - Requests
     - Stimulus
     - Checked
   * - SPI access during a processing reset
     - Before the traffic, a table write and a table read while the reset is
       forced, then a write and a read in the first SCLK cycle after it
     - Status bytes in reset and refused, no copy changed by the refused
       write, and the first write after the reset done or refused as its
       status byte says (R7)
   * - Scrub read-modify-write and SPI write of one word
     - One word upset three places ahead of the scrubber, and an SPI write of
       the word timed so that its command reaches the port sequencer between
       the scrub read and the write-back. The hand-over delay is measured and
       the timing corrected, up to six attempts
     - The collision took place, the write-back came before the SPI write,
       every copy reads the SPI data and the copy holds the same codeword as
       the others
   * - Engine read and scrub write-back of one word in one tick
     - While the case runs, every word of the table under scrub that the
       scrubber has still to reach is upset, up to the end of the set 0 half
       in a bend table, with the scrubber running back to back
       (SCRUB_INTERVAL 3)
     - Every upset word is written back as its clean codeword, at least one
       write-back falls in a tick in which port A reads the same word, and
       every frame matches
   * - SPI table write in mid-traffic
     - The drawn inverse radius word is left out of the load and written at
       event 32
     - Events sent before the write match the frames of the old value
       (``frames_out_before_late_write.txt``), events sent after it those of
       the new value, and in between every frame matches one of the two, with
       at most one event spoiled

The register check runs after the traffic when the case has tables or with
``+registers``. It compares the counters with the testbench's own counts:
EVENT_COUNT with the frames sent since the orbit marker, PHASE_MISMATCH and
FRAME_COUNTER_MISMATCH with 0, ECC_CORRECTED with at least the number of
upsets the testbench made (0 without), ECC_UNCORRECTABLE with 0, TRUNCATIONS
with the model's reports, and LANE_ERRORS, cleared
first, with the refused frames of the fillers that follow. The interface does
not give the tick in which a counter moves, so a frame whose router window
starts within 400 ns of a read or a clear may count or not. A unit reports
once per event in which it drops an item, and units of one event may report
in one tick, so TRUNCATIONS must lie between ``truncation_events`` (events
with a report) and ``truncation_reports`` (units that report, summed over the
events) of ``case.json``. The ``rank_truncation`` case sends one event with
ranker drops of all three kinds among empty events, which must read 1. After the traffic, while only fillers
arrive and no engine reads a table, ECC_CORRECTED is cleared and four words
just ahead of the scrubber are upset. Each must be written back and
ECC_CORRECTED must read exactly 4. LATENCY must
equal the stamp of the last frame on output lane 0, and the ``tables``
scenario also reads it in the middle of the traffic. Every configuration
register must read its default (HOLDOFF the value written), then 0xFFFF and
must read back its mask, and PHASE_OFFSET must keep its value after writes of
3, 8, 0xFFFF, 0x0105 and 0 and take a legal value. Writes of ID and of an
undefined address must change nothing.

A lane with stray commas sends, from the start of its next frame, K28.5 on
the character boundary at character 12 as well as at the frame start, and a
code that is invalid in either disparity at character 18. Each comma cuts
the frame in progress short, so the lane completes no frame, and after four
bad frames it restarts its alignment, which it cannot pass while the
violations go on. The interface note gives the outcome from the rules that
apply. A frame period without a reference frame is neither a hit nor a
mismatch, and the transmit sides find the strobe of the frame-start comma
within one tick in every period, so the stray strobe 250 ns later counts no
mismatch. On lane 0 the reference then moves to lane 1. The run checks every
frame, the latency, PHASE_MISMATCH and FRAME_COUNTER_MISMATCH unchanged, the
image's reference lane (``dut_paths.svh``) on lane 1 while lane 0 fails and
after it returns, and LANE_ERRORS. The LANE_ERRORS count must lie between one
per event whose frame starts from two frames after the loss to two frames
before the return, and one per event from two frames before the loss to two
frames after the return, with the 400 ns allowance of the register check at
each read.

With ``+loss=frames`` lane 0 sends every frame whole and ``+frame_shift``
characters (22 by default) late, with the code violation at character 18 of
each. The first shifted frame period repeats the tail of the frame before, so
the comma due at the frame boundary is missing. The shift starts 12 frames
before an orbit marker event and lasts 10 us, so that event passes while a
reload can be due. The testbench derives the ticks in which the compare can
see the frames from the shift, as the interface note gives, and refuses a
shift whose ticks allow more than one outcome. Where the note gives a
reload, the five events before the orbit marker event must go out invalid on
every output lane, every other frame must be valid and exact, and valid output
must resume with the orbit marker event at the held latency. Where it gives
none, every frame must be valid and exact. PHASE_MISMATCH must rise by exactly
3 or 2, and FRAME_COUNTER_MISMATCH by 3 to 8. ``+expect_fault=shift_outcome``
expects the other outcome and must fail. A shift of 22 characters (41.7 ns
early) reloads, and one of 4 characters (83.3 ns late) does not.

The ``reference`` scenario runs finding L9 on the ``reference_lanes`` case,
whose lanes 0 and 1 carry valid frames without stubs, so that neither the
disabled lane 0 nor the late lane 1 changes an output frame. Lane 1 is refused
by the router before the change, because it lags beyond the allowance. Once
lane 0 is disabled the reference moves to lane 1, whose frames then fall 20
processing ticks outside the compare window. The interface note gives the
outcome up to the reload: events stay valid, mismatches are counted, and the
reload at the next orbit marker frame of the new reference marks the events in
flight invalid on every lane. The frames after the orbit marker event are not
judged and the stamps after the change are not checked, because the
specification gives no output for lanes that break the one lane tick rule.
The reload moves the event phase 20 ticks on, past the frame ready tick of
the schedule, so the frame builder never starts the page of the event five
periods earlier. With the 300 ns first used the jump of 24 ticks no longer
passed that tick once the reference choice got its register (5b91184), and
the capture completed with its output, so the lag is 250 ns. The spy
capture of that event must complete with the output missed bit (finding P1).
The same run with lane 1 0.3 ns behind (``+reference_lag_ns=0.3``) keeps the
rule and must fail.

The ``spy`` scenario runs on the ``spy_events`` case (64 events). The spy is
armed before the traffic for the event with BX 60, and the trigger of a second
capture, event 48, is written while the first is under way. One output word
is read between the router window of event 48 and its output copy and must
return the first capture's word. After the second capture SPY_STATUS must read
3 and SPY_EVENT the BX, and the blocks read back must equal the input and
output records of the event, with the CRC-8 of the payload in front of an
output record. The short readback takes input lanes 0, 13 and 23 and output
lanes 0 and 7, the full one all 32 blocks. A third capture, of a trailing
filler, is abandoned by an arming write handed over between its input copy
and its output copy, with the same BX trigger, which qualifies only once per
orbit. SPY_STATUS must then read 1 and stay 1 past the filler's output page,
SPY_EVENT must show the filler's BX, an input word must hold the filler's
frame and an output word the second capture's. Every frame of the run is compared
as in the nominal scenario, so a capture that changed an output frame fails.

Two more captures of trailing fillers each take one SPI read of word 1 of
input block 13, timed so that the spy issues its block RAM read in the tick in
which the capture writes row 6. That row holds the word in column 4, and the
capture writes its header columns (4 and 5) in tick 14 of the router window
and its stub columns (0 to 3) in tick 10.

* The read in tick 14 meets the write of its own word and must return the new
  filler's word.
* The read in tick 10 meets a write of its row but not of its word, and must
  return the previous filler's word, because the header is written 4 ticks
  later.

Before each capture a read of the same word gives the number of ticks from the
start of an SPI read to its issue, and that word must still be the previous
filler's. Every read starts 3 ns after a processing clock edge, so the count
holds for the timed read, and the capture's router window is taken 160 ticks
after that of the filler four events earlier. The testbench watches the spy's
read sequence, read row and column writes (``dut_paths.svh``). It fails unless
the first issue tick is the planned one, a column writes the read row in that
tick (the word's own column for tick 14, only other columns for tick 10), and
the read is taken in the next tick. Once the capture is complete the word must
hold the new filler's value, and the two fillers' values must differ.

The release runs the planted faults ``rearm_missing``, ``read_late`` and
``no_wait``, and each must fail with the error of the check that it aims at:
SPY_STATUS after the arming write, the issue tick of the tick 14 read, and
that read's new word.

.. list-table:: Plusargs of the table, register and spy checks
   :header-rows: 1

   * - Plusarg
     - Effect
   * - ``+table_load=short|full|none``
     - Which words are written, short by default for a case with tables
   * - ``+registers``
     - Register check after the traffic on a case without tables
   * - ``+spy_blocks=short|full``
     - Blocks read back from the spy
   * - ``+table_fault=skip|address|late``
     - Planted faults: the drawn inverse radius word not written, bend word 0
       written to word 1, the mid-traffic write left out
   * - ``+register_fault=mask|range|count|reports|corrected``
     - Planted faults in the expectations: masks not applied, a PHASE_OFFSET
       of 8 expected to be taken, lane errors expected once per event, one
       truncation report more, one correction more
   * - ``+reference_lag_ns=X``
     - Lag of input lane 1 in the ``reference`` scenario, 250 by default
   * - ``+spy_fault=unarmed|rearm_missing|read_late|no_wait``
     - Planted faults: the second capture not armed, a write of SPY_TRIGGER
       with its own value in place of the arming write during the filler's
       capture, the two reads that meet a capture write started one tick
       late, and the spy's read wait (``collision``) forced off during them

Window sets
-----------

A case with ``window_set.txt`` names the window set of every event. The
testbench writes CONTROL to the set of event 0 before the traffic. Each change
in traffic is timed from the router start of the event ``+set_lead`` earlier
(6 by default, at least 6), seen on the router leaf of copy a
(``dut_paths.svh``), and is written with SCLK edge 40 at one end of the write
window that the specification states from the phase 0 tick. The SPI master is
held from 4 us before the write, or from that router start if it comes later,
so that no other access delays it. With the default lead the hold is only
0.9 us, shorter than one register read (3 us), which is enough while nothing
else uses the bus. The fault campaign reads back to back and runs with a lead
of 16. A write whose edge 40 lands more than 0.1 ns from its plan fails, and
so does a change still unwritten at the end of the traffic. Changes are only
taken in a single pass of the nominal scenario.

.. list-table:: ``+set_edge`` values
   :header-rows: 1

   * - Value
     - Edge 40 of the write for event n
   * - ``late`` (default)
     - 1 ns before the point ``TREE_DEPTH`` + 5 ticks before the router start
       of event n
   * - ``early``
     - 1 ns after the point ``TREE_DEPTH`` + 3 ticks before the router start
       of event n - 1
   * - ``too_late``
     - 1 ns after the point ``TREE_DEPTH`` + 3 ticks before the router start
       of event n, so event n keeps the old set and the run must fail
   * - ``too_early``
     - 1 ns before the point ``TREE_DEPTH`` + 5 ticks before the router start
       of event n - 1, so event n - 1 takes the new set and the run must fail

Review findings
---------------

.. list-table:: Tests of the review findings
   :header-rows: 1

   * - Finding
     - Test
   * - R1 stub page reuse
     - ``page_overlap`` case compared bit for bit, and the stub page guard on
       every match engine in every run
   * - R2 projection store writers
     - ``two_writers`` case compared bit for bit
   * - R3 tracklet memory width
     - ``full_tracklets`` case compared bit for bit
   * - R4 transmit frame spacing
     - The 240-bit comma rule on every output lane in every run, with the
       receivers sampling at different ppm
   * - R5 latency stamp
     - Stamp against the pin measurement on every valid frame
   * - R6 phase after clock loss
     - ``stall`` with outages of 1, 2.337, 3, 4.711 and 10 us, so the drift is
       not a multiple of 40 ticks, latency and frames checked on the first
       valid event
   * - R7 SPI across a processing reset
     - ``resets`` with the processing reset on a write hand-over and the first
       cycle accesses
   * - L9 reference change onto a distant lane
     - ``reference`` scenario, lane 1 250 ns behind, and 0.3 ns behind, which
       must fail. ``lane_loss`` with stray commas on lane 0, which complete
       no frame, and with whole frames 41.7 ns early, which reload, and
       83.3 ns late, which do not
   * - P1 spy capture without its output page
     - ``reference`` scenario, SPY_STATUS 7 and the output words kept. Arming
       during a capture in the ``spy`` scenario, with the arming write left
       out as a planted fault. SPI reads in the tick of a capture write of
       their word and of their row in the ``spy`` scenario, and reads of the
       row written in every input tick in the control testbench ``tb_spy``
   * - V1 page count before the pick
     - Nominal case at ``PHASE_OFFSET`` 7 with the six lane delays and at 4,
       the latency limit and the frame comparison on every frame. The same
       run with the sequencer forced to 8 must fail.

Running
-------

``tb/top/run.sh`` builds with Verilator (``--binary --timing -j 2``) into
``build/tb_top`` and runs the following sets.

.. list-table:: Runs
   :header-rows: 1

   * - Command
     - Content
   * - ``run.sh selftest``
     - Loopback of the components, the testbench against a behavioural image,
       each check with a planted fault that must fail, and the four-state run
       on the port list
   * - ``run.sh ci``
     - Self-test until ``rtl/top/extender_top.sv`` exists. Then nominal,
       ``lane_errors``, drift, the resets on 8-event passes, a stall, the
       four-state run, nominal with every input lane 2 ns late, nominal at
       ``PHASE_OFFSET`` 7 with the least page margin (lane delay 22 ns) and
       at 4, and the offset forced to 8, which must fail. Then
       ``lane_loss`` with lane 0 disabled at the nominal run's latency and
       with lanes 0 and 12 stopped in turn, and a right lane reset checked
       against the full input, which must fail. Beside these, on two more
       cores, the ``tables`` scenario with the short load, the ``spy``
       scenario with the register check and the short readback, and the
       planted faults ``skip`` and ``mask``, which must fail, the
       ``store_overflow`` and ``rank_truncation`` cases with the register
       check, the ``reference``
       scenario and ``lane_loss`` with stray commas on lane 0 and with whole
       frames on lane 0 shifted by 22 characters. Last the four set 1 cases, and ``set1_change`` with
       ``+set_edge`` early and late and too_late, which must fail
   * - ``run.sh release``
     - Self-test, every case, four drift seeds, five outage lengths, each
       reset alone, nominal at lane delays of 0.2, 2.0, 2.6, 3.8 and 5.6 ns,
       ``PHASE_OFFSET`` 7 at lane delays of 0, 6, 9, 14, 18 and 22 ns and 4
       at 0 and 22 ns, the offset forced to 8 and a write of 8, both of which
       must fail, and a longer four-state run. Then a left lane reset with a
       spoiled expectation of its replay, which must fail, ``lane_loss`` with
       lanes 0, 12 and 23 each disabled and each stopped, the full input
       required while lane 12 is stopped and a latency held 10 ns off, both of
       which must fail, and two whole orbits of the nominal and
       ``max_occupancy`` events back to back, also with one spoiled expected
       frame, which must fail. Then the ``tables`` scenario, the full table
       load, the ``spy`` scenario with the full readback, and the planted
       faults ``skip``, ``address``, ``late``,
       ``mask``, ``range``, ``count``, ``reports``, ``corrected``,
       ``unarmed``, ``rearm_missing``, ``read_late`` and ``no_wait`` and the
       ``reference`` scenario with lane 1 0.3 ns behind, which must fail,
       and ``lane_loss`` with stray commas on lane 0, with whole frames on
       lane 0 shifted by 22 and by 4 characters, and with the 22-character
       shift expecting no reload and a 21-character shift, whose outcome is
       open, both of which must fail. ``set1_change`` runs with
       ``+set_edge`` early and late, and too_early and too_late, which must
       fail
   * - ``run.sh sim SCENARIO CASE``
     - One run, with further plusargs passed on
   * - ``run.sh xcheck``
     - Icarus run of the image that fails on an unknown ``status`` or
       ``cand_out``, on MISO unknown while selected, or on MISO not high
       impedance while deselected
   * - ``run.sh coverage``
     - The ci runs without the four-state run, built with line and toggle coverage,
       each writing its coverage file into ``$COVERAGE_DIR``, with the register
       check on the nominal case and the ``store_overflow`` case added, and
       the four set 1 cases and ``set1_change`` at the late edge
   * - ``run.sh netlist JSON [CASE...]``
     - The synthesized netlist in place of the RTL, nominal scenario on each
       case (``rank_limits`` and ``set1_four_writes`` by default)

The loopback top ``tb_loopback`` sends eight of the input lanes through a
3.4 us delay line into the receivers and runs the SPI master against a
behavioural slave (``tb_spi_slave``) written from the interface note. The
four-state top ``tb_xcheck`` uses a filler-only lane driver
(``tb_filler_source``) because Icarus accepts neither unpacked structures nor
output arguments of functions. ``tb_port_shell`` holds the port list with idle
outputs, so the top level is built against the fixed ports before the image
exists.

The behavioural image in ``tb_image_model.sv`` replays the model's frames at a
fixed latency of seven frames and holds a behavioural SPI slave. It is only
there to prove the scoreboard, the scenarios and the planted faults. Its
planted faults are a late frame, a wrong stamp, a payload bit, an invalid frame
in traffic, a short frame, a page overlap, output resuming without an orbit
marker, a write replayed after a processing reset, a reset side that stays
silent, the other side silenced by a left lane reset, the full input's frames
sent during a right lane reset, the right side's output moved by 10 ns after
its reset, and a stamp of 0 on a case event. A spoiled expectation of the
replay after an SPI reset must fail as well. The behavioural image takes the
expected frames without the reset side's stubs for events whose reference
frame overlaps a lane reset or the 5 us after it, in which it reports the
lanes as not aligned. The loopback plants a
bit error, a one-bit slip, a late and a wandering delay, a wrong stamp, three
SPI slave faults, a missing case and an unparsed line. It also spoils one frame
on each of two lanes, one with a K28.5 five bits off the character boundary
and one whose last unbalanced sub-block is inverted, so that the running
disparity is wrong up to the next K28.5. Each must cost exactly its own frame,
and the same run with the receivers planted to realign on any K28.5
(``+plant_realign``) must fail.

Line coverage
-------------

``make coverage`` runs ``scripts/coverage.sh``. It builds the Verilator
testbenches with ``--coverage-line`` and ``--coverage-toggle``, runs them,
merges their coverage files with ``verilator_coverage`` and counts every file
of ``rtl/files.f``. A release needs at least 90.0% of the counted lines. The
script lists the ten least covered files and ends with the line
``coverage: NN.N% of N lines in M files of rtl/``. It fails below the
threshold, on a failing run, on a bench that left no coverage file, on a
missing tool, on a report line it cannot parse, on a file of the list with
something to count but no coverage data, and on an RTL file with line data
that is not in the list. It then repeats the count on two bad inputs, the
data without ``rx_align`` and the data with every line count at zero, and
fails unless each of them fails with its message.
``scripts/coverage.sh report [THRESHOLD]`` repeats only the merge and the
counts on the files of the last run. A run from an empty build folder takes
about 13 minutes on three cores, and the report alone about 12 seconds.

.. list-table:: Benches in the coverage run
   :header-rows: 1

   * - Bench
     - Runs
   * - Top-level testbench (``tb/top/run.sh coverage``)
     - The ci runs: nominal, ``lane_errors``, drift (seed 3), stall on
       12-event passes and the five resets on 8-event passes, the
       ``store_overflow`` case, the four set 1 cases and ``set1_change`` at
       the late edge
   * - Router, seed engine and projection unit (``tb/core/front``)
     - All cases and the directed run of each unit
   * - Match engine, ranker and frame builder (``tb/core/back``,
       ``SIM=verilator``)
     - All cases, the stub and window upset runs and the late-window run
   * - Control block (``tb/control/run.sh coverage``)
     - ``tb_sequencer``, ``tb_spi`` and ``tb_tmr_flip`` without a break mode
   * - Lanes (``tb/lane/run.sh coverage``)
     - ``tb_codec``, ``tb_rx_lane`` at 0 ps and at 1400 ps with -3 ppm, the
       lane reset at ``TAP_STEP`` 8, ``tb_tx_side`` at its three phases,
       ``tb_tx_flip``, ``tb_tx_frame_flip`` and ``tb_ram_crossing``
   * - Clock generation (``sim/ecp5/tests/clocking_tb.sv``)
     - The whole bench

The control, lane and clocking benches are written for Icarus and are built
here in Verilator as they are. Verilator 5.046 lets a non-blocking assignment
made by a process that has just resumed from ``@(posedge clk)`` reach the
clocked processes of that same edge, so a bench that drives its inputs that
way runs one clock early under Verilator. The unit benches therefore drive
their inputs from clocked ``always`` processes, or from initial processes 1 ns
after the edge or on the falling edge (``runs/simulation/lane_benches.md``,
``runs/simulation/bench_scheduling.md``), which the bench drive check below
enforces. The four-state runs and the lane equivalence benches are not
included.

Counting rules
~~~~~~~~~~~~~~

Verilator places line points in processes only, so a file is counted in
three kinds of line.

* A line in a process is counted as before. It is hit when every point on it
  ran at least once, summed over all instances and benches. Functions that
  are evaluated only at elaboration, such as the CRC and SECDED masks, count
  as missed lines.
* A continuous assignment is one line at its ``assign``. It is hit when one
  bit of a signal on its left side rose and fell during the runs, from the
  toggle points of that signal in the module. A target without toggle points
  (Verilator skips signals wider than 256 bits) is counted as missed and
  named in the report.
* In a file with neither processes nor assignments (the voters' wrappers, the
  trees, ``rx_lane``, ``tx_side`` and ``dec_8b10b``), every signal of the
  module is one line, hit when one of its bits rose and fell.

Instances are not counted, since the lines of the instantiated module are.
Packages stay outside the figure. Their types and constants have nothing to
run, and their functions are inlined by Verilator into the lines that call
them. The line figure is taken from the line and branch points alone, because
lcov output would place every toggle point on the line that declares its
signal.

The top-level build of ``tb/top/run.sh coverage`` must have
``--coverage-toggle`` as well, or the count stops with
``no toggle data for rtl/core/extender_core.sv``. The result is in
``runs/simulation/coverage.md``.

Bench drive check
-----------------

``scripts/check_bench_drives.py`` reads every source under ``tb/`` and
``sim/ecp5/tests/`` and fails on a non-blocking assignment that can run in the
time step of the rising edge that woke its process. ``make lint`` runs it on
the tree and then with ``--selftest`` on the cases in
``tests/cases/bench_drives``. Only initial processes are judged, with the
tasks that they call and the forks that they start, because these are the
drives that Verilator 5.046 was seen to take one edge early. Every target
counts, testbench variables included, since a clocked testbench process that
reads one takes it early as well. Always processes are never judged, also
with timing controls inside, because Verilator orders them as Icarus does.

The check follows each process from statement to statement and keeps the set
of states in which it can arrive, either on an edge or off it.

.. list-table:: State after a statement
   :header-rows: 1

   * - Statement
     - State
   * - ``@(posedge x)``, ``@(edge x)``, or ``@(x)`` on a signal
     - On the edge of ``x``
   * - ``@(negedge x)``, ``@*``
     - Off the edge
   * - ``@(e)`` on a named event
     - Any state in which a process of the benches triggers ``e``
   * - A delay other than ``#0``, also inside an assignment
     - Off the edge
   * - ``wait``
     - As before, or off the edge
   * - Task call
     - The states at the end of the task, which is followed from the
       caller's states
   * - ``fork``
     - The states at the ends of the branches for ``join`` and ``join_any``,
       the parent's states for ``join_none``. Each branch starts from the
       parent's states.
   * - Loop
     - The body is followed until the states settle. A ``for``, ``while`` or
       ``foreach`` loop, and a ``repeat`` whose count is not a positive
       literal, may run zero times.

A finding names the assignment, the event control that left the process on
the edge and the chain of task calls. The check also fails on a line that it
cannot read, a missing include or macro, a call that is neither a task nor a
function of the benches, a ``disable`` of a named block, a conditional branch that none of its passes reads,
and a run that reads no non-blocking assignment. Each name tested by
```ifdef`` is defined alone in one pass, beside one pass with none. The
campaign writes its include for every run, so the check reads what
``scripts/fault_campaign.py`` writes for a made-up list of targets. A waiver
is a line of ``WAIVERS`` in the script with the file, the target and the
reason, and a waiver that matches no drive fails. The tree needs none.

.. list-table:: Cases in tests/cases/bench_drives
   :header-rows: 1

   * - Cases
     - Expected
   * - ``drive_*.sv`` (six)
     - Exactly one finding, on the line marked ``// on the edge``
   * - ``legal_*.sv`` (two)
     - No finding, with drives read
   * - ``unreadable_*.sv`` (one)
     - The check stops

``make check-bench-order``, in the ``regions-test`` group of ``make test``,
builds every drive and legal case in Icarus and Verilator and compares the
last ``result:`` line of the two runs. A drive case must differ and a legal
case must not. A missing tool, a failed build or run, or a missing result
line fails. This keeps the check's rule tied to the installed simulators.

The check does not judge blocking assignments, although one into a design
input right after the edge races with the clocked processes in both
simulators. A drive on the falling edge is never flagged, also where the
design samples on that edge. Code that needs two of the tested names defined
at once is reported as unread.

Netlist smoke test
------------------

``make smoke`` runs ``tb/top/run.sh netlist build/synth/extender_top.json`` on
the netlist of ``make synth``. Yosys turns the JSON netlist into Verilog
(``read_json``, ``write_verilog -noattr``) and the top-level testbench drives it
in Verilator, nominal scenario, on the ``rank_limits`` and ``set1_four_writes``
cases. ``rank_limits`` is the shortest with candidates in every event (four
events). ``set1_four_writes`` has four events in window set 1, so it runs the
set bit, the four outer writes and the set 1 halves of the tables on the
netlist. Its CONTROL write comes before the traffic and needs no path into the
image. ``set1_change`` is not run, because the netlist has no router strobe to
time its writes from. Each run must end with ``N passed, 0 failed``, as on
the RTL.

The cell models of the installed Yosys (``ecp5/cells_sim.v`` under
``yosys-config --datdir``) are read from their installed place. That file
holds DP16KD only as an empty black box and has no MULT18X18D, so the project
models both in ``sim/ecp5/netlist``. They cover the forms that
synthesis produces and stop the run on any other setting. The MISO tristate
buffer is mapped to an assignment with ``techmap -map +/simcells.v`` during
the conversion.

.. list-table:: Cells of the netlist and their models
   :header-rows: 1

   * - Cell
     - Count
     - Model
   * - TRELLIS_FF
     - 45,194
     - ``cells_sim.v``
   * - LUT4
     - 40,596
     - ``cells_sim.v``
   * - CCU2C
     - 4,518
     - ``cells_sim.v``
   * - TRELLIS_DPR16X4
     - 1,006
     - ``cells_sim.v``
   * - DP16KD
     - 194
     - ``sim/ecp5/netlist/dp16kd.sv``, x18 true dual port and x36 simple dual port,
       no output register
   * - MULT18X18D
     - 88
     - ``sim/ecp5/netlist/mult18x18d.sv``, unregistered only
   * - DELAYF, IDDRX2F, ODDRX2F
     - 24, 24, 8
     - ``sim/ecp5``
   * - DCCA, EHXPLLL, DCSC, CLKDIVF, ECLKSYNCB, ECLKBRIDGECS
     - 8, 2, 1, 1, 1, 1
     - ``sim/ecp5``

The netlist keeps the top-level reset nets, so ``dut_paths.svh`` maps the
forced resets to them under ``TB_NETLIST``. The match engines are flattened,
and their ``issue_valid`` and the router's ``match_we`` are optimized away, so
the stub page guard (``tb_page_checker`` on the 16 match engines) is switched
off in the netlist run. The other checks of the nominal scenario run as on
the RTL.

.. list-table:: Netlist run at a9d45e2
   :header-rows: 1

   * - Step
     - Result
   * - Conversion to Verilog
     - 12 s, 57 MB, 488 modules
   * - Verilator build
     - 669 s, of which 444 s to C++ and 189 s to compile on four cores
   * - ``rank_limits``, nominal scenario
     - 155 passed, 0 failed, 88 output frames compared, latency 3553.20
       to 3553.31 ns, 183 us simulated in 397 s
   * - Same binary, one payload bit of the expected frame of event 0
       flipped
     - 154 passed, 2 failed (``lane 0 BX 0 event 0: frame ...`` and
       ``event 0 of the last pass never matched``)

.. list-table:: Netlist run of 1de2ee0 with both cases
   :header-rows: 1

   * - Step
     - Result
   * - Verilator build
     - 669 s on four threads, sharing three cores with two other runs
   * - ``rank_limits``, nominal scenario
     - 155 passed, 0 failed, 88 output frames compared, latency 3561.40 to
       3561.64 ns, 181 us simulated in 229 s
   * - ``set1_four_writes``, nominal scenario
     - 162 passed, 0 failed, 88 output frames compared, latency 3561.39 to
       3561.64 ns, 190 us simulated in 226 s
   * - ``make smoke`` in all
     - 18 min 51 s, after a ``make synth`` of 378 s

The set 1 case adds about 4 minutes to the smoke test. Before it could run,
the window set code of the testbench named ``control_pkg::TREE_DEPTH``, which
the netlist, behavioural image and port list builds do not read, so
``make smoke`` and ``run.sh selftest`` stopped in Verilator since 0152174. The
depth now comes from ``dut_paths.svh`` (``DUT_TREE_DEPTH``), which gives 0
where the router path is not mapped, and no set change can run there.

``make smoke`` took 18 minutes in all at a9d45e2, with ``rank_limits`` alone.
The generated C++ is compiled at -O0, because at the default -Os its compile
took 2,992 s on four cores. The -Os binary ran the case in 100 s with the same
result.

The smoke test is a functional check of two cases. The simulation has no cell
delays, Verilator is two-state, so unknowns after reset are not seen (the
four-state run in Icarus covers the RTL only), and the flip-flop models start
at their set or reset value. The resets, stall and drift scenarios have not
been run on the netlist.

Fault campaign
--------------

The campaign of the specification (section "Fault campaign") runs in the
top-level testbench. ``scripts/fault_campaign.py`` reads the fault list from
the elaborated netlist, writes the flip writers and the schedules, builds
``tb_extender`` with ``tb_fault_injector`` and compares the trace of every
flipped run with a fault-free run of the same binary. ``make campaign`` runs
the full form on the RTL and then the netlist form, and ``make campaign-ci``
runs the short form inside ``make test``.

Fault list
~~~~~~~~~~

Figures are those of the elaborated netlist of the RTL of 26092d9.

.. list-table:: Fault list
   :header-rows: 1

   * - Class
     - Count
   * - Protected flip-flops (kept copies and synchronizer chains)
     - 3,519 bits in 510 variables
   * - Table words
     - 4,096 words in 40 tables
   * - Stub memories
     - 40 memories of 8 pages
   * - Datapath flip-flops
     - 52,451 bits in 10 units
   * - Of these, elements of arrays with two unpacked dimensions
     - 1,152 bits in 48 elements (``core.frame_builder.chunk``)
   * - Datapath sample, seed 2, at least 24 per unit
     - 572 bits, 22 of them in ``chunk``
   * - Left out
     - 106 bits in 17 block variables (table below)

An element of ``chunk`` is flipped by its RTL name, for example
``core.frame_builder.chunk[3][5]``. The front end folds the second dimension
into the word of the array, so the script reads its size from the declaration
and fails on a declaration that it cannot resolve to the array's word count.
The injector reads every flip back, so a wrong index shows as a flip that was
not applied. In the synthesized netlist the array is flattened into single
flip-flops, which the netlist form finds by the net that each one drives.

The flip-flops below are left out of the list. Each is a variable declared
inside a process block and written before every read. The front end still
gives it a flip-flop, but nothing reads that flip-flop's output, so it holds
no state. The script fails if such an unnamed flip-flop has a reader.

.. list-table:: Flip-flops left out
   :header-rows: 1

   * - Variable
     - Instances
     - Bits
   * - ``gathered`` in ``spy_buffer``
     - ``control.spy``
     - 42
   * - ``four_m`` and ``four_p`` in ``tx_lane``
     - the encoders of the 8 transmit lanes
     - 64

Timed flips
~~~~~~~~~~~

The protected run flips every protected bit once at a random time, which
mostly falls while a crossing is idle and away from the strobe ticks. Three
more runs therefore time their flips. A timed flip waits for the first edge of
its register's clock at which its trigger becomes true, and is written 1 ns
after that edge. It is never written less than 40 ns after the flip before
it, and it is reported as not applied when its trigger does not come within
10 us (the lane timer sends one mark every 1,024 lane ticks, 8.5 us).

.. list-table:: Timed runs
   :header-rows: 1

   * - Run
     - Flips
     - Trigger
     - Passes when
   * - ``strobe_ticks``
     - 1,344: the phase, event number, valid history and set history bits (28)
       of each of the three sequencer copies at each of the six stage strobes
       (router, seed, projection, match, rank, frame builder), 504 in all, and
       the start, valid, window set and two event number bits of each of the
       168 nodes of the three distribution trees (the extra rank node
       included), 840 in all
     - the tick in which the copy's phase equals the stage's issue tick, or in
       which the node holds its strobe
     - outputs unchanged, as in the protected run
   * - ``crossings``
     - 135: every stage of the three chains of the five reset synchronizers (45)
       and every flip-flop of the five ``strobe_sync`` crossings (source copies,
       ``strobe_relay`` copies, synchronizer chains and level copies, 90)
     - a reset chain bit after any clock edge, a crossing bit in the first tick
       in which it holds the pulse
     - outputs unchanged
   * - ``crossings_datapath``
     - 21: the ``settled`` flags of the five crossings (15), and the loaded flags
       of the transmit sides with their synchronizers (6)
     - ``settled`` in the tick of the crossing's output pulse, a loaded flag
       after any clock edge
     - the datapath rule, flips 10 us apart
   * - ``plant_double``
     - the schedule of ``strobe_ticks``, each flip written into the next copy
       as well in the same tick
     - as ``strobe_ticks``
     - must fail, with no difference before its first flip

The relays, ``settled`` and the loaded flags are datapath by the naming rule.
The relays are judged by the stricter rule because the chains vote them. The
crossing ``reference_left_crossing`` carries the right side's reference
strobe, which pulses only while the reference lane is among lanes 12 to 23.
The campaign's events keep lane 0 as the reference, so its 21 flip-flops are
flipped after a clock edge while idle, where a flip tries to send a false
pulse. The short form takes 36 strobe-tick flips and 24 crossing flips drawn
from the full lists, without ``crossings_datapath`` and ``plant_double``.

Window sets
~~~~~~~~~~~

The campaign's case changes the window set every 24 events (specification,
Fault campaign). After the runs the script counts, for the protected and
``strobe_ticks`` runs, the applied flips of four groups of set 1 state and
how many of them came while CONTROL selected set 1. The times of the CONTROL
writes are taken from the notes of the fault-free run.

.. list-table:: Set 1 state counted
   :header-rows: 1

   * - Group
     - Flip-flops or words
   * - RINV_MAX_SET1
     - the 13 bits of each of its three copies
   * - set history
     - the 7 ``set_history`` bits of each sequencer copy, in rounds and at
       the strobe ticks
   * - tree set bits
     - the ``window_set`` bit of each of the 168 tree nodes, at the strobe
       ticks
   * - set 1 table words
     - words 64 to 127 of the 12 bend tables and 8 to 15 of the 16 window
       tables

The count is of CONTROL at the time of the flip. The events in flight keep the
set that they sampled, so for up to one latency after a change they still use
the old one. A table word stays wrong until the scrubber reaches it, up to one
pass later, and meets both sets in that time.

Results
~~~~~~~

``make campaign`` ran once on the final files, on the RTL and netlist of
26092d9 in this build folder (``make synth``, 5 min). The full form used a case
of 1,414 events with a window of 691 us after the 20th input frame. It built
in 279 s and ran its 13 simulations three at a time, 910 s in all.

.. list-table:: Full form
   :header-rows: 1

   * - Run
     - Flips
     - Result
   * - ``protected``
     - 7,935
     - pass, 4,096 of 4,096 table words restored, 13,482 corrected
   * - ``datapath_0`` to ``datapath_3``
     - 548
     - pass, 533 without change, 15 spoiling one event
   * - ``datapath_top``
     - 24
     - fail, flip 4 (``clocks.bridge_sel``) spoils 9 events, 4 flips before
       it without change, 19 later flips not judged
   * - ``strobe_ticks``
     - 1,038
     - pass, every flip applied at its tick, outputs unchanged
   * - ``crossings``
     - 135
     - pass, outputs unchanged
   * - ``crossings_datapath``
     - 21
     - pass, no flip changes an output
   * - ``plant_voter``, ``plant_secded``
     -
     - caught, 10,048 and 377 frames differ
   * - ``plant_double``
     - 24 of 1,038 applied
     - caught, 11,208 frames differ from 181,564 ns, 453 ns after the first
       flip, and the run stops at 186.16 us on the RAM model's read and write
       of one address in one tick in projection unit 1
   * - ``bad_name``, ``empty_list``, ``never_applied``, ``moved_frames``
     -
     - caught

We checked the trigger times of the short form by hand. Every strobe-tick
flip of the sequencer copies lies 1 ns after a processing edge, and the flips
of one stage lie at one offset modulo 500 ns from the router's, 5, 17, 23 and
27 ticks later for the match, rank, frame and seed stages.

Finding: ``clocks.bridge_sel`` bit 0, the edge clock bridge select of the
clock switch on the crystal clock, was flipped at 201,088.4 ns. The switch
compares it with ``use_crystal`` in its running state, restarts the edge
clock sequence and holds both lane sides in reset. Status pin 2 drops from
201,147.75 ns to 256,660.25 ns, pin 3 rises at 201,710.25 ns, and the frames
of 9 events change within the flip's own 5 us window. The differences reach
the next flip's window, so the 19 later flips of the run are not judged and
the number of spoiled events is a lower bound. The register outlives the event
and is not triplicated. The
flip stays in the draw, and ``make campaign`` fails on it until the RTL
changes. It was drawn for the first time here, because the elements of
``chunk`` changed the sample. The switch sequencer has been triplicated since
(``doc/clock_reset.rst``), so its flip-flops are now copies and the draw
changes with them. The campaign has not been run on that RTL yet.

The first runs of the new groups also showed that the checks of the injector
fail where they must.

* Before ``reference_left_crossing`` was flipped idle, its 18 pulse-timed
  flips and 3 ``settled`` flips waited 10 us without a pulse, were reported as
  not applied, and ``crossings`` and ``crossings_datapath`` failed.
* A plant that forced the frame builder's strobe vote to copy a changed the
  frames from 58,565 ns, before its first flip, and the campaign reported it
  as not caught. A force of copy a's sequencer voter to its own state did the
  same in the short form. Neither difference before the first flip was
  explained, and both forces were replaced by the double flip.

The netlist form found 3,516 flip-flops of the kept copies and 1,144
flip-flops of ``chunk`` in the synthesized netlist. It built in 476 s at -O0
and ran three simulations of about 290 s side by side, 773 s in all.

.. list-table:: Netlist form
   :header-rows: 1

   * - Run
     - Flips
     - Result
   * - faulted
     - 240 of 3,516 copy flip-flops
     - pass, 240 applied, outputs unchanged
   * - datapath
     - 6 of 1,144 flip-flops of ``chunk``
     - pass, 6 applied, 5 without change, 1 spoiling one event

``make campaign-ci`` passed on the final files in 350 s, with its own
elaboration and a build of 231 s. Its ``protected`` run (540 flips),
``datapath_0`` (6 flips, the first one ``chunk[1][6]`` bit 19), 36 strobe-tick
flips and 24 crossing flips passed, and both planted faults and the four
checks of the campaign itself were caught.

Transmit frame state
~~~~~~~~~~~~~~~~~~~~

The campaign flips the frame state of the transmit sides at random times,
and its events never move the reference strobe, so no flip of it lands in a
mismatch frame or a reload. The lane bench ``tb_tx_frame_flip`` times these
flips. The state is ``frame_state`` in ``tx_side_core``, three copies of the
frame period flags (``window``, ``window_end``, ``seen`` and ``heard``),
``started``, the 6-bit count, ``loaded`` and the 2-bit mismatch count, 14 bits
each, every copy stepping from its own voter.

The bench holds the frame builder and both transmit sides, linked by their
marks and loaded flags as in the image, next to an undisturbed twin. The
right lane clock lags by 1.3 ns. The reference lane is on the left, so the
left side takes the strobe through its own delay and the right side through
``strobe_sync``. Events are started from the twin's left count as in
``tb_tx_flip``. A run has 42 reload cycles. In each cycle the strobe moves
five lane ticks earlier, the fourth moved strobe closes an orbit marker frame
and the left side reloads on ``ref_orbit``, and the right side reloads from
the left side's mark one frame later. Cycle e flips one bit of one copy on
each side at each of the 14 points below, so every bit of every copy is
flipped once at every point, 1,176 flips in all. Each side is then reset
three times and loads from the other side's mark, and all 14 bits of one copy
are flipped in the load tick and in the tick that sets ``started``.

.. list-table:: Flip points of a reload cycle
   :header-rows: 1

   * - Slot
     - Point
     - Tick
   * - 0
     - count 0
     - first tick of the frame
   * - 1
     - mark
     - count 4, the side's own mark
   * - 2
     - strobe
     - reference strobe in its window (count 8)
   * - 3
     - window end
     - end of the frame period (count 9)
   * - 4
     - pick
     - count 55
   * - 5
     - count 59
     - frame boundary
   * - 6, 8, 10
     - moved strobe
     - the strobe five ticks early, in each of the three frames that make
       the reload due
   * - 7, 9, 11
     - mismatch
     - the window end that counts the mismatch
   * - 12
     - reload
     - the tick in which ``reload`` is asserted
   * - 13
     - after reload
     - the next tick

A flip is written on the falling edge of its side's lane clock, after the
tick's values have settled, so the copy is wrong when the next state is
taken. The lanes, the aligned, mismatch and mark outputs and the stamp report
of both sides are compared with the twin on every lane tick, and the three
copies 1 ns after every rising edge. The run fails on any difference, on a
flip that did not change its copy, and unless the twin reloaded 42 times and
loaded four times on each side and sent usable and unusable frames.

.. list-table:: tb_tx_frame_flip results (Icarus, 10-bit state of 88f8201 and 14-bit state with the flags)
   :header-rows: 1

   * - Run
     - Result
   * - one copy, 10-bit state
     - pass, 852 flips in 30 cycles over 230 events, no difference, 30
       reloads and 4 loads per side, usable picks 202 and 200
   * - one copy, 14-bit state
     - pass, 1,188 flips in 42 cycles over 314 events, no difference
   * - ``+double=3``, ``2`` and ``9`` (count, loaded, started)
     - caught, on the lanes within a frame of the first flip
   * - ``+double=1`` (mismatch count)
     - caught, by the copies at the first flip and on the lanes at the next
       reload
   * - ``+plant_voter``
     - caught, on the lanes within a frame of the first flip

A double flip run starts at the doubled bit and stops two frames after the
first lane difference. A double flip of a mismatch count bit in a frame
without mismatches changes no output, because the next hit clears the count.
The normal run takes 50 to 53 s in Icarus beside four place-and-route runs,
93 s with two synthesis runs beside them as well, and 0.7 s in Verilator.
On the 10-bit state the whole lane group (``tb/lane/run.sh``) took 4 min, with
every check passing but the flag check. With the flags in the copies
``tb/lane/run.sh sim``, ``bad`` and ``flags`` pass.

Frame period flags
~~~~~~~~~~~~~~~~~~

``seen``, ``heard``, ``window`` and ``window_end`` of each side were single
registers on 88f8201, datapath by the naming rule. ``window`` and
``window_end`` are decoded from the count of the tick before, and ``seen`` and
``heard`` are set by the strobe and cleared at the window end, so each lives
for one frame period at most. ``tb/lane/run.sh flags`` flips one of them once
per run, on one side at one slot of a reload cycle, which is 112 runs in
Verilator. A run passes when the frame state equals the twin's at its end and
each side's outputs differ within 60 lane ticks of each other, the event in
flight. On the single registers 85 runs passed and 27 failed.

.. list-table:: Flag flips that fail
   :header-rows: 1

   * - Flag
     - Left side (reference lane)
     - Right side
   * - ``seen``
     - slots 6 to 11
     - slots 8 to 11
   * - ``heard``
     - slots 7, 9 and 11
     - none
   * - ``window``
     - slots 6, 8 and 10
     - slots 8, 10 and 12
   * - ``window_end``
     - slots 6 to 11
     - slots 8 and 10

Every flag flip at slots 0 to 5 passes. The worst of them, ``seen`` at the
window end and ``window`` at the strobe, sends one false mismatch pulse.

Every failure comes from the three mismatch frames after a strobe move. A
flipped flag there either hides the frame's mismatch (``heard`` cleared at the
window end, or ``window_end`` cleared, so that two frame periods count once)
or turns the frame into a hit (``seen`` set, or ``window`` or ``window_end``
set in the strobe tick), which clears the count of mismatches. The side then
reaches three mismatches one to three frames after the twin. The left side
misses the reload on the orbit marker frame, keeps the old frame timing and
reloads only on a later orbit marker frame, which in the image comes one
orbit (178 frames) later, while the sequencer reloads on the first one. The
right side reloads on the left side's first moved mark after its own reload
is due, so it reloads one to three frames late, and ``window`` set in its
reload tick hides that mark and costs one frame. The case needs a strobe move of more
than one tick, such as a reference change onto a late lane, and the upset in
one of the three frames after it. It breaks the rule that a datapath upset
spoils the event in flight only.

The four flags are now bits of the triplicated frame state, each copy
deciding them from its own voted count and flags, so one upset is repaired in
the next tick. The flag check now flips the flag in copy a, and all 112 runs
pass with no lane difference. Each side holds 12 flip-flops in the copies in
place of the 4 single registers.

The bench moves the orbit marker frame to the first frame after the third
mismatch, the frame on which one lost count costs the reload. In the image the
marker can come on any frame, and it must come within the one to three frames
of the delay for the loss to matter. The image consequences are derived from
the counts and not simulated at the top level.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

* The timed flips run on the RTL only. The netlist form flips no sequencer
  copy at a strobe tick and no crossing at a pulse.
* Synthesis names the flattened ``chunk`` as one net of 1,536 bits, so a
  netlist flip of it is listed by that net and not mapped back to its RTL
  element.
* The pulse-timed flips of ``reference_left_crossing`` and the timed flips of
  the loaded flags at a side's reload are not run, because no event of the
  campaign moves the reference lane or resets a side.
* A dropped strobe of ``settled`` or a wrong loaded flag may change nothing
  visible at the pins. All four status pins of ``crossings_datapath`` equal
  the fault-free run, but the campaign reads ID only, so a frame mismatch
  counted without reaching a pin is not seen.
* The strobe-tick flips are 1,038 of the 2,028 bits that the rule would
  allow. Each tree node gets 2 of its 8 event number bits.
* ``tb_tx_frame_flip`` runs the transmit sides at one clock phase (1.3 ns),
  with the reference lane on the left and strobe moves of five ticks earlier
  only. The first load at power-up, with neither side loaded, is not a flip
  point, and the loads after a lane reset get whole copies, not single bits.
  The mark and loaded crossings between the sides are not flipped there. The
  page pick state has its own bench (``tb_tx_flip``).
* The voter bypass is planted in Icarus only. In Verilator copy a runs one
  tick behind the other copies from the reset release with the force in
  place, so it differs before the first flip and the bench reports the run as
  not judged (``EARLY``), as the campaign found with its voter forces.

Limits
------

* The lane error counter is compared with the testbench's count of refused
  frames only on the fillers after the case, not with the model's count.
* The table loads change three words of every table, and two more in the
  set 1 half of the bend table. Only the full load of the release writes the
  other words, and it writes their initial values, so a missed write of those
  words is seen by the read-back only if the EBR does not already hold the
  value. A refused bend word reads 0, so the full load sees the refusal of
  every set 1 bend word that is 1 by default.
* The full load of 128 bend words ends at 16.07 ms, the longest simulated
  time of any run. It failed while the behavioural PLL rounded its half
  periods to 1 fs, which made the lane clocks drift against the bunch clock
  by 160 ppb. Since the model places every edge from the start of its
  period, the load passes. Nothing in the image is simulated for longer.
* A read and a write of one word in the same tick return the old word in the
  RAM model, so the mix of old and new that the interface allows is never
  simulated. The check of an engine read in the tick of a write-back shows
  the coincidence and exact frames, not a mixed word.
* Counter saturation at 0xFFFF is not exercised.
* The four-state run drives filler frames only.
* The page count margin is reported, not checked. A late pick fails the
  latency limit and the frame comparison. The simulation cannot show a
  synchronizer that takes a change one clock later on coinciding edges, so
  the device margin of ``doc/control.rst`` is derived, not simulated.
* The lane delays reach the six alignments with the present clock and input
  models. A change to the PLL, divider, DELAYF or IDDRX2F model can move them,
  which the margin report shows.
* The receiver tolerates a frame phase jump before the first valid frame and
  inside a disturbance window, so the 240-bit rule is not checked across the
  initial alignment.
* A K28.5 off the character boundary is not flagged by itself. The frame that
  holds it fails on the code errors or the CRC of the characters around it.
* The return of a lost lane is taken from the aligned status pin. A lane that
  reported aligned before it delivered frames would be caught only if the
  delay were longer than two frames.
* Only one lost lane or one whole side has a model variant, and an event that
  two episodes claim fails. Every lane-loss run keeps the input lanes 0.3 ns
  apart. A change of reference between lanes more than one lane tick apart
  is run only by the ``reference`` scenario, on a case whose two lanes
  concerned carry no stubs, and nothing after its reload is judged.
* A reference lane that sends whole frames at a wrong position is run on
  lane 0 with shifts of 22 and 4 characters only, one of each outcome, both
  with the switch seen 6 ticks after the frame and the new lane's frames on
  the expected tick. The ticks -7 to -5, where the outcome is open, the
  switch after 5 ticks, odd shifts and a reference lane on the right side are
  not run. Each run takes 56 to 69 s of wall time, so ``tb/top/run.sh ci``
  runs only the shift of 22 characters.
* The side without the new reference keeps its transmit reload due after a
  shifted reference lane. Nothing checks that state, and no run sends a mark
  outside its window afterwards.
* The top-level testbench places two spy reads in the tick of a capture
  write, both on word 1 of input block 13 in the input phase. No read is
  placed in the tick of an output-phase write, which writes all six columns
  of its row, at the top level or in ``tb_spy``.
* The wait of a read that meets a write does not show at the SPI pins, because
  the reply follows the turnaround either way, so only ``dut_paths.svh`` shows
  it. The interface note does not say which words share a block RAM row.
* The planted fault ``no_wait`` is caught because the block RAM model returns
  the old word to a read in the tick of a write of its row. It also makes the
  model report each such tick, so ``run.sh`` raises Verilator's error limit
  for that run. What the DP16KD returns in that tick is not simulated.
* The planted fault of the arming check leaves the arming write out, so the
  filler's capture completes. An arming write that the spy takes without
  abandoning the capture is not planted.

Status
------

The self-test below was run before the image top level existed. Every
scenario now runs against the RTL in ``make sim``, with the results in
``runs/simulation/record.md`` and the README, and the four-state run sees the
whole image.

.. list-table:: Self-test results
   :header-rows: 1

   * - Run
     - Result
   * - Loopback, nominal and ``lane_errors`` cases
     - 919 passed, 0 failed, both flagged lines seen as code violations
   * - Loopback, 11 planted faults
     - every one fails
   * - Behavioural image, nominal, drift, stall, resets
     - 517, 517, 733 and 2836 passed, 0 failed
   * - Behavioural image, 8 planted faults
     - every one fails
   * - Port list without an image
     - fails on the unmapped page guard, the missing lane alignment and the
       time-out
   * - Four-state run on the port list, with and without an unknown status bit
     - passes without, fails with

Each Verilator build took 2 to 5 minutes of wall time on a shared machine
(12 to 22 s of processor time), and each run about 1 s, so the self-test takes
about 17 minutes.

With the lost-lane checks, the replays and the behavioural image's 5 us
realignment after a lane reset, the self-test gives 517, 517, 733 and 10042
passed for nominal, drift, stall and resets against the behavioural image,
and all 13 of its planted faults and the spoiled replay fail.
