Lanes
=====

Each side of the device has twelve receive lanes and one transmit side of four
lanes, all clocked by that side's 240 MHz edge clock and 120 MHz lane clock. A
lane tick is one lane clock period (8.33 ns), four line bits at 480 Mb/s, and a
frame of 24 characters is exactly 60 lane ticks. All depths below are in lane
ticks and were measured with the behavioural models of DELAYF, IDDRX2F and
ODDRX2F in ``sim/ecp5``.

The IDDRX2F model takes a bit at random when the data changes between
0.284 ns before and 0.098 ns after the sampling edge, the setup and hold of DI
to ECLK in the speed 8 timing database, which closes the eye by 382 ps. The DELAYF
model passes on every edge with the delay set when the edge arrived, so
several edges can be in flight up to the full 3.175 ns. Both are written so
that Verilator and Icarus give the same result.

Receive lane
------------

The pin goes through DELAYF into IDDRX2F, which delivers four bits per lane
tick. Q0 is the earliest of the four, as given for the generic X2 input
gearing in the primitive documentation. The fabric keeps the last 13 bits and
searches all four new bit positions for K28.5 of either disparity on every
tick. A word phase counter (bits received since the last character boundary)
selects a 10-bit window whenever ten or more bits are waiting, which gives two
characters every five ticks.

The decoder has two registered stages. The first decodes the character from
the code alone and finds whether the code is valid at each running disparity
and which disparity follows it there. This is possible because a code that is
valid at both disparities decodes to the same character at either, and a code
valid at one only is decoded there. The second stage only picks by the running
disparity. A code valid only at the other disparity is a disparity error and
the disparity follows the received code; a code valid at neither is a code
error and decodes as 0. K28.y needs no table of its own, because its 4-bit
codes are those of D.x.y with y complemented where the code is balanced and
the block before it is 110000. This matches the line-code model bit for bit
over all 2048 inputs. The decoder flags a K28.5 of the wrong disparity as a
disparity error, as the standard does, and the lane ignores that flag on a
comma, because either version marks the frame start. In the stand-alone coder
(``enc_8b10b``, ``dec_8b10b``), ``code[9]`` is bit a, sent first, and ``rd_in``
and ``rd_out`` are 1 for positive running disparity.

Every function of the 6-bit block is written as two kept parts of four of its
bits and one LUT that combines them with the other two bits. Synthesis from
the code tables took about three times as many LUTs, because it does not know
which codes never occur.

The framer expects K28.5 and then 23 data characters with no idle. A comma
before character 23 is a framing error and the frame is dropped. Data in place
of the next K28.5 is a framing error too, but it keeps the complete frame, and
no frame starts there. Header bytes 1 to 5 are kept as received, the CRC-8
runs over bytes 1 to 4 and 6 to 23, and the payload is shifted in nibbles so
that every stub ends on bit 0 of the shift register.

The framer's step (``advance``) and its data enables (header shift, nibble
shift, CRC step, time capture) are registers. They are loaded one tick ahead
from the next-tick values of the lock, the decoder's valid and comma flags,
the frame flag and the position, so every port behaves exactly as with the
enables decoded in the same tick. This is needed in the image, where the
framer spreads from its lane columns towards the router that reads its
mailbox. The enables decoded from the position in the same tick crossed that
span up to three times on their way to the nibble and header registers.

Alignment
~~~~~~~~~

Alignment runs at every lane reset and after every run of bad frames.

#. The delay is loaded to tap 0 and stepped up ``TAP_STEP`` taps at a time
   (4 by default, 25 ps per tap) across the 128 taps.
#. At each position the lane waits 16 ticks, takes the word boundary from the
   next comma (it gives up after 150 ticks) and then checks 48 characters. Any
   code or disparity error, or a comma off the boundary, marks the position bad.
#. A run of good positions also ends where the comma is found at another bit
   position than in the run so far, because the sampling point has then
   crossed a bit edge between the two taps. Neither tap has to decode badly
   when the unreliable region around the edge is narrower than a sweep step.
#. The widest run of good positions is kept, and the delay is moved to its
   centre. No good position restarts the search.
#. The boundary is taken again at the centre and checked over 48 characters
   before the lane reports ``aligned``.
#. When aligned, a frame with a code, disparity or framing error, or 150 ticks
   without a comma, is bad. Four bad frames in a row restart the search. A CRC
   error alone is reported but does not count.

With the default settings the search takes about 50 us. ``TAP_STEP`` and
``DWELL_CHARS`` are parameters of ``rx_lane`` so that a long simulation can use
a coarser search. ``TAP_STEP`` must be a power of two of at least 4 and
``DWELL_CHARS`` at most 61, and other values stop the elaboration. A sweep step
ends when a move lands on a multiple of ``TAP_STEP``, and the run length and
character count are 6-bit LFSRs with 63 distinct states.

The word phase, the selected tap and the lock state (search state, centred
flag and bad-frame count) are triplicated with ``tmr_reg`` instances named
``word_phase``, ``tap_select`` and ``lock_state``. The tap count in the fabric
only steers the delay moves; the delay actually applied is held in DELAYF.

Mailbox
~~~~~~~

The mailbox has two pages of five words, addressed ``{page, word}``. Bits
35:0 of every word are held in a 16 x 36 distributed RAM. Bits 51:36 are zero
in a stub word, so for the status word they are kept in flip-flops, one set
per page, and read through a multiplexer. The frame in progress is written to
page ``count mod 2``, where count is the number of completed frames.

.. list-table:: Mailbox words
   :header-rows: 1

   * - Word
     - Content
     - Written
   * - 0 to 3
     - stub 0 to 3 in bits 35:0, upper bits 0
     - 1, 2, 1 and 2 ticks after characters 10, 14, 19 and 23 are framed
   * - 4
     - ``{crc_ok, code_ok, header[39:0], rx_time[9:0]}``
     - 1 tick after character 23

``mb_head`` is loaded with the status word and the Gray count advances one tick
later, after the last stub write, so the router always finds a complete page.
The frame count is not reset by a lane reset. A lane reset clears ``mb_head``
(frame_ok 0) and the lane completes no frame until it has realigned, so the
router sees no new frame from that lane until then.

``rx_time`` is the lane time at which the first stub bit was sampled at the
pin. It is the lane time when character 6 is framed minus 7, or minus 8 when
the first bit of that character sits one group earlier in the history.

Transmit side
-------------

A side holds a 60-tick frame counter, triplicated with its loaded flag,
mismatch count, frame period flags and the count modulo 5 (``frame_state``, 17
bits). Count 0 is the tick in which the first four bits of K28.5 are handed to
ODDRX2F.

.. list-table:: Frame counter rules
   :header-rows: 1

   * - Case
     - Action
   * - Not loaded, other side loaded, its mark seen
     - count loaded so that it equals the other side's count
   * - Not loaded, other side not loaded, reference strobe seen
     - count loaded so that count 0 falls ``TX_FRAME_OFFSET`` ticks after the strobe
   * - Loaded, strobe within one tick of its expected count
     - accepted, mismatch count cleared
   * - Loaded, strobes in the frame period but none within one tick
     - ``mismatch_pulse``, mismatch count raised
   * - Loaded, no strobe in the frame period
     - nothing, the mismatch count is kept
   * - Third mismatch in a row
     - reload due (mismatch count 3), the counter runs on and later hits do
       not cancel it
   * - Reload due, ``ref_orbit`` seen
     - count loaded as from the reference strobe
   * - Reload due, other side loaded, its mark seen outside the window
     - count loaded so that it equals the other side's count

A frame period ends one tick after the expected count, so a single strobe two
ticks late falls into the next period and counts as a missing strobe, while a
lasting shift is counted from its second frame. The other side's mark is
``mark`` at count ``EXPECTED - STROBE_TICKS`` (4 at the top level), and it
reaches this side through ``strobe_sync`` at its own expected count. The other
side's loaded flag is registered on its lane clock and crosses through two
flip-flops.

A due reload waits for the frame that the sequencer reloads from, the next
frame of the reference lane with the orbit marker and a good frame check, so
the frames of the events before it keep their timing. ``side_reference``
registers ``ref_orbit`` with the delayed strobe of a reference lane of its own
side when that lane's ``mb_head`` shows both flags. The head word is written
at the end of a frame and kept until the end of the next, so one tick before
the delayed strobe it still describes the frame that the strobe closes. The
side without the reference lane reloads from the other side's first mark that
has moved, one frame later.

We took the orbit marker from the receive lanes because no existing signal
tells the lane sides that the sequencer has reloaded. The phase loaded flag
and the load permission (``ref_ready``) stay high across a reload, and a
signal that crossed from the processing clock after the reload would reach
the sides after the strobe that the reload belongs to. Sending the marker of
a right lane to the left side, or the reverse, would need a further pair of
strobe crossings, each with its own region, window check and late-input
test, so the side without the reference lane follows the existing mark
instead and accepts the one-frame lag. For that frame period its four lanes
keep the old timing while the other four have moved. No testbench judges the
output frames after the orbit marker event, so what they carry in that period
is not checked.

The counter runs on while it is not loaded, so frames keep their 240-bit
spacing and are sent invalid. Until the tick before its first count 0 after a
load (``started``, bit 9 of ``frame_state``), a side holds its lanes low,
as during a reset, whenever the other side is loaded. A side that leaves its
own lane reset therefore sends nothing until its first frame on the other
side's timing, and that frame opens with K28.5. We hold the lanes because the
count runs from its reset value until the load, and the load splices the
character stream in flight. That splice can carry a K28.5 off the frame
boundary, and a far-end receiver that lost its alignment in the reset takes it
and needs two more frame boundaries to drop it again. With neither side loaded
(power-up, board reset, clock switch) the lanes carry the invalid frames of
the free-running count, and the frame in flight when the sides load is cut. A
reload moves the frame boundary once and the frame in flight is cut or
stretched. Nothing else moves the boundary.

At count 55 the side takes the newest completed page from the synchronized
Gray count, ``page = not (g1 xor g0)``, which makes the first completed page
after a reset page 0. The frame is sent invalid, with valid 0, count 0, zero
BX, orbit and stamp and an all-zero payload, when the count did not change
since the previous pick, when the side is not loaded, and on the first pick
after a lane reset. The header is loaded at count 56.

The frame period flags (``window``, ``window_end``, ``seen`` and ``heard``)
live in the copies too, because one upset of a single flag in a mismatch frame
delayed a due reload past its orbit marker frame. Each copy of
``frame_state`` is a kept ``tx_frame_copy`` that holds its register, its voter
and the next-state logic, which steps from that voter. The region rule places
the whole copy in its lane column, so the loop from a voter through the
next-state logic into the copy stays there. The rest of the side reads the
value voted by copy a. The header and stamp loads and the page and usable
flags of the pick take their enables from registers, which are set a tick
ahead from the voted count and the load condition. They keep the voted count
off those loads.

The encoder and gearbox strobes depend only on the count modulo 5, so each
copy keeps that phase beside the count and the strobes are decoded from the
voted phase. Decoded from the count, they shared LUTs with the read plan and
made the longest path of the side.

Characters are encoded two every five ticks, the even one at count mod 5 = 3
and the odd one at count mod 5 = 0, four ticks after their byte is selected.
Both disparity versions of a character are encoded in two registered steps
ahead of use, so the disparity loop is a single multiplexer. K28.5 is the only
control character the side sends, so the encoder in ``tx_lane`` handles only
that one. It differs from D.28 only in bit i of its 6-bit block at negative
disparity, and its 4-bit block is 1010 or 0101.
Payload bytes are read from the side's three page RAMs, which the frame
builder writes on the processing clock (``specification.rst``, internal
interfaces). RAM r holds the bytes r, r + 3, r + 6 and so on of the side's
lanes at address ``{page, chunk}``. A RAM that is not read clears its output
register, so a lane ORs the three words with its header, CRC and comma terms
and needs no payload select. The RAM clock-to-output leaves too little of the
tick for that OR, so the words are registered once more in the fabric and
every read is issued one tick ahead of the other selects. The RAM and chunk of
a read are registered from the count one further tick ahead, and a counter
load in the tick before the read replaces them, so the bytes follow a load
exactly as the selects do. The last payload read is at count 50, and a page is
rewritten two events after it is loaded. Lane ``2j`` sends bits 287:144 and
lane ``2j+1`` bits 143:0 of pair j.

The lane CRC is composed as the CRC of header bytes 1 to 4 with the lane field
at 0, advanced over 144 zero bits, XOR a per-lane constant for the lane field,
XOR the payload CRC of the page. The side computes the common part once.

The latency stamp is the lane time at count 56, plus 21, minus ``rx_time`` of
the page. The 21 ticks are four to count 0, 15 to the group holding the first
payload bit and 2 through ODDRX2F, so the stamp is the pin-to-pin count from
the first stub bit to the first payload bit.

Side timing
~~~~~~~~~~~

``lane_timer`` is the free-running 10-bit lane time of one side.

.. list-table:: lane_timer ports
   :header-rows: 1

   * - Port
     - Use
   * - ``clk``, ``rst``
     - lane clock and lane reset of the side
   * - ``mark_in``
     - leader mark through ``strobe_sync``, follower only
   * - ``lane_time``
     - lane time, triplicated
   * - ``mark_out``
     - one tick when lane time is 0, leader only
   * - ``locked``
     - follower has taken the leader's count (always 1 on the leader)

The left side is the leader (``FOLLOWER`` 0). The right side loads 4 on the
first mark it receives, which leaves it equal to the left count or one behind,
and a later mark off by more than one tick from a restarted leader is taken at
once, so a reset of the left side alone is followed at the next wrap of the
left timer (8.5 us). The right transmit side runs while its timer is not
locked, and its stamps are then not measurements.

Each copy of the count computes its next value from its own voter, as the
transmit frame state does, so the increment of each copy stays beside it in
the lane columns. One increment from the voted count was placed among the
lanes that read the time.

``strobe_sync`` is a pulse synchronizer whose output comes two to three
destination ticks after its input, and exactly three while the two lane clocks
are in phase, as they are in simulation. The pulse is stretched to a two-tick
level, so pulses must be at least three ticks apart. The level is rebuilt from
the pulse on every tick and has no reset, so a source reset sends no pulse.
After a destination reset the output is held low for three ticks, because the
cleared chains would otherwise show a level that is already high as a pulse.
The source level, the three synchronizer chains and the last voted level are
triplicated, since one false mark moves the right lane timer until the next
mark.
``side_reference`` takes the reference lane number
from the processing domain, selects that lane's frame strobe when the lane is
on its own side and delays it by ``STROBE_TICKS`` (4), and otherwise takes
the other side's selected strobe through ``strobe_sync``. Both sides therefore
use ``TX_FRAME_OFFSET`` minus ``STROBE_TICKS`` (52).

Reference lane select
~~~~~~~~~~~~~~~~~~~~~

``side_reference`` holds the reference lane as ``lane_hot``, one flip-flop per
receive lane of its side. Bit k is set when the lane number equals
``FIRST_LANE + k``, so a lane of the other side sets no bit. The bits are
loaded together with ``lane_ready`` on every tick in which the voted number
from the three chains equals the sample before it. The local strobe is the OR
of ``lane_hot[k]`` and ``lane_strobe[k]`` over the twelve lanes, and
``ref_orbit`` takes ``lane_orbit`` through the same bits.

.. list-table:: Reference select registers
   :header-rows: 1

   * - Register
     - Bits
     - Reset
     - Class
   * - ``lane_last``
     - 6
     - 0
     - datapath, reloaded every tick
   * - ``lane_hot``
     - 12
     - bit 0 on the left side (lane 0), none on the right
     - datapath, reloaded while two samples agree
   * - ``lane_ready``
     - 1
     - 0
     - datapath, reloaded while two samples agree

We replaced the 5-bit lane number by the one-hot bits because its flip-flops
sat beside the transmit side (Y 83 to 93) and selected among strobes from the
lane group rows (Y 36 to 81). In the last routed image the path from the
number through the select of lane 2 into ``reference_right_crossing`` was the
longest on the left lane clock (9.86 ns, 8.39 ns of it routing). A bit of
``lane_hot`` is read only with its own lane's strobe and orbit flag, so the
placer can put it beside that lane. The long route then lies on the load path
from the chains, which passes through the compare and one decode LUT.

The bits are datapath, as the number was. The reference lane is chosen and
held triplicated in the processing domain and reaches the side through three
voted chains, which are protected. In normal operation the two samples agree
on every tick, so a flipped bit of ``lane_hot`` is repaired on the next tick.
For that tick it can add a second lane's strobe or drop the reference strobe.
``lane_hot`` has a ``keep`` attribute, which keeps its name on the flip-flops
of the synthesized image (``reference_left.lane_hot[0]`` and so on).

Latencies
---------

.. list-table:: Depths in lane ticks
   :header-rows: 1

   * - From
     - To
     - Ticks
   * - first bit of K28.5 at the pin
     - ``frame_strobe``
     - 9
   * - last bit of character 23 at the pin
     - ``mb_seq`` advanced in the lane clock domain
     - 8
   * - header load (count 56)
     - first payload bit at the pin
     - 21
   * - frame counter 0
     - first bit of K28.5 at the pin
     - 2

``TX_FRAME_OFFSET`` defaults to 56. The derivation is in ``tx_side_core``; the
top level sets the final value with the processing schedule.

Unit results
------------

The fabric part of each unit (``rx_lane_core``, ``tx_side_core``) is
synthesized with ``synth_ecp5 -nowidelut`` after ``read_slang --keep-hierarchy``
and placed out of context with nextpnr-ecp5 on the LFE5U-85F at 160 MHz. The
I/O primitives need pads, so they are left out of these runs.
``tb/lane/run.sh timing`` repeats them.

.. list-table:: Out-of-context results, seed 1
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - RAM
     - Flip-flops
     - LUT4 sites
     - Fmax (MHz)
   * - ``rx_lane_core``
     - 405
     - 12
     - 9 DPR16X4
     - 340
     - 483
     - 209.7
   * - ``tx_side_core`` (four lanes)
     - 811
     - 16
     - 3 DP16KD
     - 504
     - 843
     - 179.7

LUT4 sites count 2 per CCU2C and 6 per DPR16X4, and the counts include the
``tmr_cell`` copies. Seeds 2 and 3 give 186.2 and 185.9 MHz for the receive
lane and 168.2 and 172.4 MHz for the transmit side. The slowest receive path
runs from the voted lock state through the alignment next-state logic on seeds
2 and 3, and from the character position to the payload shift enable on seed 1.
The run split at a comma position change came later and adds six flip-flops
and a 2-bit compare to the receive lane. Only seed 1 of the receive lane was
run again for it, at 196.50 MHz and 501 LUT4 sites (``runs/units/record.md``).

Both units are still above their budgets (about 250 LUT4 sites per receive
lane and 800 per transmit side). In the receive lane the mailbox takes 107
sites (54 of distributed RAM, 36 LUT4 of write multiplexer and 17 of status
read multiplexer), the triplicated state 51 LUT4 for its voters, the decoder
about 65 LUT4 and the gearbox with its comma search about 50. The voters of
copies b and c drive nothing in the lane, because the next state is computed
once from copy a, but the netlist check requires a voter in every copy. In the
transmit side a lane's byte select is now an OR of three RAM words and three
pairs of header, CRC and comma terms, about 40 LUT4 per lane. With the
flip-flop pages it was a one-hot AND-OR over 36 page bytes of about 225 LUT4.

The lane units were reduced from 717 to 483 LUT4 sites per receive lane and
from 1642 to 1595 per transmit side without a change at their ports. The
transmit side then went from 1595 to 843 sites when its payload pages moved
into block RAM, which changed its ports (``runs/units/record.md``).

.. list-table:: Reduction by change, receive lane (LUT4 sites, measured after each step)
   :header-rows: 1

   * - Change
     - Saved
   * - framer: status word bits 51:36 in flip-flops and the RAM narrowed to 36
       bits, frame data registers without reset
     - 50
   * - decoder in 4-input pieces, character decoded before the disparity
       stage, outputs without reset
     - 73
   * - alignment: no state compare for the timer clear, LFSR timer, direction
       taken from the centred flag, centre of the best run kept
     - 73
   * - gearbox: character select in two 2:1 steps
     - 4
   * - gearbox: comma search as three overlapping 4-bit agreement checks per
       bit position
     - 10
   * - alignment: sweep step end taken from the low tap bits, top tap test
       without a carry chain, character and run counts as LFSRs, run centre
       from both ends of the run
     - 16
   * - framer: character position as an LFSR, with a flag for the payload
     - 8

``tb/lane/run.sh equiv`` compares both units tick by tick with the same units
at another revision (``HEAD`` by default), on every output and on all 16
mailbox words after every tick. The receive lane gets a 4,000-frame stream
with code, disparity, CRC and framing errors, stray control characters,
idles and noise, through a model of the eye that follows the delay controls,
with lane and processing resets in traffic. The transmit side gets random
pages, page counts and reference strobes with jitter, gaps and extra
strobes, and lane resets. Each run lasts a million lane ticks. The runs
against commits 2c01e7a and d9e6dff found no difference, and a planted
one-tick difference is caught.

The transmit side is compared with revision d9e6dff, the last one that read
the pages as flip-flops, because its ports differ from the current ones. The
bench loads the reference's flip-flop pages and writes the same data through
the design's RAM port at the frame builder's timing, a new page 40 processing
ticks or more after the last. No page is written in the 64 lane ticks after a
counter load. The frame stretched by a load reads its page for up to 47 more
ticks, and a rewrite of that page would reach the reference at once and the
design a few ticks later, so their running disparity would differ from there
on. That frame is lost at the receiver with either design. The last runs,
both units against d9e6dff, found no difference. Since then the transmit side
holds its frame counter through periods without a strobe and takes its load
from the other side's mark, so it answers the strobe gaps of this stream
differently from d9e6dff by design. The comparison was not run after that
change.

Testbenches
-----------

``tb/lane/run.sh`` runs lint, the testbenches, the checks on bad inputs, the
upsets of the frame period flags, the transmit side and side reference proofs
and the unit timing (``all``). The reference vectors come from the line-code
and CRC model.

.. list-table:: Testbenches
   :header-rows: 1

   * - Testbench
     - Checks
   * - ``tb_codec``
     - encoder, decoder and CRC-8 step against the model for every input
   * - ``tb_rx_lane``
     - frames from a bit stream with 300 ps edge jitter at several line phases
       and plus or minus 3 ppm, every mailbox word, ``mb_head``, rx_time to one
       tick, injected code, disparity, CRC and framing errors, lane reset in
       traffic, and a stream without jitter at ``TAP_STEP`` 8 whose bit edge
       falls between two sweep taps (phase 533 ps, with the IDDRX2F window
       narrowed to 120 ps, because the database window always leaves a bad
       tap at the edge)
   * - ``tb_tx_side``
     - both sides at different clock phases, commas exactly 240 bits apart on
       all eight lanes, CRC, lane field, payload and stamp of every frame,
       one-tick strobe jitter, a single early strobe, a strobe moved by five
       ticks with the counters kept and every frame exact until the strobe
       of an orbit marker frame reloads them, stale pages, follower lane time,
       and a loopback into ``rx_lane``
   * - ``tb_tx_peer``
     - two sides on one lane clock linked as in the top level: ten frame
       periods without strobes change nothing, a side leaving its reset with
       the reference silent takes the other side's count, and a side leaving
       its reset with the reference one tick late still takes the other
       side's count. After the reference moves by five ticks both sides keep
       their counts until the orbit marker frame, the left side reloads on
       ``ref_orbit`` of its own ``side_reference`` and the right side from
       the left side's mark one frame later. A side leaving its reset while
       the other is loaded must keep its lanes low until its first frame,
       and that frame must open with K28.5. ``+break=peer`` cuts the link,
       ``+break=hold`` sends the strobes three ticks late and
       ``+break=line`` holds the lanes on, and each must fail (``bad``).
   * - ``tb_tx_flip``
     - the frame builder feeding both sides, next to an undisturbed twin, with
       one copy of ``seq_last``, ``primed``, each count synchronizer stage and
       each Gray bit of the builder's page count flipped at a time (in the
       pick tick, just after it, between the start and the first chunk and at
       random ticks), and every lane bit and page port write compared with the
       twin. Flips of all three copies at once (``+all_copies``, in ``bad``)
       must fail.
   * - ``tb_tx_frame_flip``
     - the frame builder feeding both sides linked as in the image, next to
       an undisturbed twin, with a reload cycle per flipped bit: every bit of
       every ``frame_state`` copy flipped at count 0, the mark, the strobe,
       the window end, the pick, count 59, the moved strobes, the mismatches,
       the reload and the tick after it, whole copies flipped at the loads
       after lane resets, and every output and copy compared with the twin.
       The same bit flipped in two copies (``+double``) and a voter of copy a
       passing its own value (``+plant_voter``) must fail (``bad``). With
       ``+flags`` it flips one frame period flag once, which ``flags`` runs
       for every flag, side and point in Verilator
   * - ``tb_rx_equiv``, ``tb_tx_equiv``
     - every output of ``rx_lane_core`` and ``tx_side_core`` and every mailbox
       word against the units of another revision, run by
       ``tb/lane/run.sh equiv`` outside ``all``
   * - ``tx_side_equiv``
     - k-induction proof (SymbiYosys) that ``tx_side_core`` gives the same
       outputs on every tick as the side of fe97bf5, kept in
       ``tb/lane/tx_side_core_reference.sv``, for every input sequence after a
       reset, at ``TX_FRAME_OFFSET`` 52 (the image) and 2 (load count 59). The
       page RAMs are modelled in flip-flops with both ports on the lane clock.
       A copy whose frame state loads one count late from the strobe must fail
       (``proof``)
   * - ``side_reference_equiv``
     - k-induction proof (SymbiYosys) that ``side_reference`` gives the same
       ``local_strobe``, ``ref_strobe`` and ``ref_orbit`` on every tick as the
       module of 9d99495 with its 5-bit lane number, kept in
       ``tb/lane/side_reference_reference.sv``, for every input sequence after
       a reset, resets in traffic included, at ``FIRST_LANE`` 0 and 12. A left
       copy that resets to no lane and a right copy that decodes the number
       without ``FIRST_LANE`` must fail (``proof``)
   * - ``tb_ram_crossing``
     - the crossing check of ``ram_dual_clock``, silent on reads three read
       clocks after the write and raising an error on reads two clocks after
       it (``bad``)
   * - ``eye_margin``
     - bound into every ``rx_lane`` of the top-level testbench by
       ``tb/lane/run.sh eye`` (``make lane-eye``), the least setup and hold
       slack of each lane against the IDDRX2F window over its last aligned
       stretch, at least 600 ps on each side at the release lane delays

Open points
-----------

* The Q0 and D0 order and the latencies of IDDRX2F and ODDRX2F come from the
  primitive documentation and the behavioural models. They must be confirmed on
  the device, and the depths above move with them.
* The eye search assumes the sampling point drifts by less than half the eye
  between searches. Plus or minus 3 ppm is well inside this for the simulated
  runs; a larger drift is caught by the bad-frame rule and costs a new search.
