Control block
=============

The control block holds everything that keeps the image on its schedule and
lets the host reach it: the event sequencer with its distribution trees, the
bunch-clock monitor, the SPI slave, the register file with its counters, and
the port B sequencer of the tables with the scrubber. It lives in
``rtl/control`` and its top is ``control``. Every register whose value
outlives the event in flight is triplicated, and each copy is a separate
instance of a ``keep_hierarchy`` module named ``copy_a``, ``copy_b`` or
``copy_c`` with its own voter. The region script places the three copies apart
by these instance names.

Sequencer
---------

Each of the three ``sequencer_copy`` instances holds the whole state, votes it
against its two peers every tick and computes its own next state and strobes.

.. list-table:: Sequencer state
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - ``phase``
     - 6
     - 0 to 39, 0 on the tick the router strobe leaves the sequencer
   * - ``event_number``
     - 8
     - event whose router strobe left at the last phase 0
   * - ``bx_next``
     - 12
     - BX of the next event to enter the router
   * - ``loaded``
     - 1
     - phase loaded, new events are valid
   * - ``valid_history``
     - 7
     - bit j is the valid flag of event ``event_number - j``
   * - ``mismatch_run``, ``reload_pending``, ``window_hit``, ``frame_heard``
     - 5
     - phase compare
   * - ``seq_last``, ``armed``
     - 3
     - edge detection of the reference sequence

We see three operating states. After a processing reset, or while the bunch
clock is absent, ``loaded`` is 0, the phase free-runs and every strobe carries
valid 0. The first frame with orbit marker and ``frame_ok`` loads the phase and
the BX, and the sequencer is loaded. Three consecutive mismatches set
``reload_pending``, valid processing continues, and the next orbit marker frame
loads again.

The strobes run through three register stages (``TREE_DEPTH``), so a stage
strobe leaves the sequencer when ``phase`` equals the stage start modulo 40 and
reaches its leaf exactly on the scheduled tick. The event number and valid flag
of a stage name the event that last started that stage. They are steady from
one start to the next, except that valid falls for every stage when the bunch
clock is lost or the phase is reloaded.

Phase load and compare
~~~~~~~~~~~~~~~~~~~~~~

The reference lane gives ``ref_seq``, already synchronized, and ``ref_head``.
Each sequencer copy registers both, with ``ref_switch``, in its own reference
stage (``REF_DEPTH``, one register) before they reach its next-state logic.
A frame is seen on the tick where the staged ``ref_seq`` differs from its
value one tick earlier, except on a ``ref_switch`` tick, and the staged
``ref_head`` is sampled on that tick. With ``t0`` the tick in which the change
leaves the mux, the load sets the phase so that router tick 0 arrives at the
leaves at ``t0 + PHASE_OFFSET``, and the router event gets the frame's BX.
The phase target grows by ``REF_DEPTH`` to take the stage back, so neither the
latency nor the page margin depends on it. Later events step the BX by 20
modulo 3564.

The sequencer logic works for ``PHASE_OFFSET`` from 5 to 44 (``TREE_DEPTH`` +
``REF_DEPTH`` + 1 to ``TREE_DEPTH`` + ``REF_DEPTH`` + 40). Below 5 the router
strobe would have to leave in the tick of the load or before it, so the loaded
event would not be the frame's own, and other values are taken modulo 40 into
that range. The register holds only 5 to 7 (``PHASE_OFFSET_LOW`` and
``PHASE_OFFSET_HIGH`` in ``control_pkg``), and the budget below sets the upper
end. Before the reference stage the range was 4 to 7, and offset 4 now
behaves like 44.

Reference to page budget
^^^^^^^^^^^^^^^^^^^^^^^^

The transmit sides pick each page at a fixed frame count tied to the
reference strobe, while the frame builder's page count moves 12.5 ns later
with every step of the offset. The count crosses to the lane clock through two
flip-flops, so it must change more than two lane ticks (16.7 ns) before the
edge that ends the pick tick, and what is left bounds its routed synchronizer
input (clock notes). With less, every frame carries the event before and the
latency grows by 500 ns.

The table counts processing ticks from ``E0``, the first processing edge that
takes the reference lane's new Gray count into its synchronizer, to the edge
on which the page count changes.

.. list-table:: Reference to page budget
   :header-rows: 1

   * - Stage
     - Ticks
   * - first synchronizer stage takes the Gray count (``E0``)
     - 0
   * - second synchronizer stage, the mux shows the change (``t0``)
     - 1
   * - reference stage in each sequencer copy (``REF_DEPTH``)
     - 1
   * - phase load into the sequencer state
     - 1
   * - wait for the router issue
     - ``PHASE_OFFSET`` - 5
   * - router tree (``TREE_DEPTH``)
     - 3
   * - router start to frame builder start (``FRAME_READY``)
     - 223
   * - page counter of the frame builder
     - 1
   * - Gray count edge ``E0`` to page count change
     - ``PHASE_OFFSET`` + 225

The rank tree's extra node (``RANK_EXTRA``) is not on this path, because the
rank strobe leaves the sequencer that much earlier. Any further stage on it,
a tree level or a register in front of the page counter, must be taken back in
the phase load in the same way or taken off the top of the offset range, and
the margin run repeated.

The margin also depends on where the reference lane's frame falls against the
two clocks, which the board sets with the lane's delay. The Gray count of the
reference lane changes on a lane edge, and ``E0`` comes 0, 4.17 or 8.33 ns
later. The transmit frame counter is loaded from the frame strobe, which the
receiver keeps at a fixed distance from the pin, while the Gray count changes
one or two lane ticks before the strobe depending on the word phase. These
give six alignments. ``tb/top/run.sh margin`` runs the nominal case at the
lowest and highest accepted offsets with the input lanes delayed to reach each
alignment, and the table gives the time from the page count change to the
pick as the testbench reports it (``TX_FRAME_OFFSET`` 56, the same on both
transmit sides). Every step of the offset takes 12.5 ns from every row, so the
column at 6 is derived.

.. list-table:: Page count margin in simulation
   :header-rows: 1

   * - Lane delay
     - Gray count to ``E0``
     - Gray count before the strobe
     - Offset 5
     - Offset 6
     - Offset 7
   * - 0 ns
     - 8.33 ns
     - 2 lane ticks
     - 66.64 ns
     - 54.14 ns
     - 41.64 ns
   * - 6 ns
     - 0
     - 1 lane tick
     - 66.64 ns
     - 54.14 ns
     - 41.64 ns
   * - 9 ns
     - 0
     - 2 lane ticks
     - 74.97 ns
     - 62.47 ns
     - 49.97 ns
   * - 14 ns
     - 4.17 ns
     - 1 lane tick
     - 62.47 ns
     - 49.97 ns
     - 37.47 ns
   * - 18 ns
     - 4.17 ns
     - 2 lane ticks
     - 70.80 ns
     - 58.30 ns
     - 45.80 ns
   * - 22 ns
     - 8.33 ns
     - 1 lane tick
     - 58.30 ns
     - 45.80 ns
     - 33.30 ns

Every run of the table ended with 482 passed and 0 failed. The margin run
fails when a margin at an accepted offset is 29.17 ns or less (two lane ticks
and the processing tick of the device case below), so a stage that is not
taken back in the phase load is caught even where the frames still match.
Forced past the register, offset 8 would keep 20.8 ns in the last row, which
still works in simulation, and offset 9 keeps 8.3 ns there and fails with
every frame one event late (446 passed, 26 failed, 4,056 ns). Offset 4 forced
loads the wrong event and fails (62 passed, 602 failed).

In the rows with 0 ns the lane edge and the processing edge coincide. The
simulation models place the lane edge a few tens of picoseconds early, so the
synchronizer takes the new count on that edge. On the device it may take it
one processing tick later, which cuts those rows by 12.5 ns and leaves 29.1 ns
at offset 7. The page count's routed synchronizer input may then take up to
12.5 ns, the bound of ``PICK_MARGIN_NS`` in ``flow/report.py``. At offset 8
the device would leave 16.6 ns, exactly the two lane ticks with nothing for
the input, so the register stops at 7. The reference lane's Gray count is held
by the 4.17 ns rule of the clock notes, and a routed delay above that moves
its capture a processing tick later in the rows with 4.17 ns. That leaves
25.0 ns at offset 7 and cuts the page count's input bound to 8.3 ns, below the
routed input that the lane columns give (about 10 ns). Offset 6 keeps a
further processing tick in every row.

Once loaded, a staged frame is expected on the tick where ``phase`` equals
``(TREE_DEPTH + REF_DEPTH - PHASE_OFFSET) mod 40``. A frame seen up to one
tick before or after that tick is accepted. Two ticks after the expected tick the verdict is
taken once per frame period. A hit clears ``mismatch_run``. A period with a
frame (``frame_heard``) but none inside the window is a mismatch, which is
counted. A period without any frame leaves ``mismatch_run`` as it is, so a
reference lane that stops, or whose side is in lane reset, holds the phase
until the reference moves to another lane. Only three consecutive mismatches
force a reload. The timing is compared
whatever ``frame_ok`` says, because the strobe position does not depend on the
frame content.

A reload invalidates every event in flight, because the stage windows of those
events are cut or stretched by the jump. Stages must accept a start strobe
that arrives before their previous window has ended. A new ``PHASE_OFFSET``
takes effect through this path (three mismatches, then the next orbit marker)
or at the next processing reset, and a change by one tick is absorbed by the
tolerance.

The first tick after a processing reset only samples the staged ``ref_seq``.
The reference stage has no reset, so that sample is the lane's own count. A
cleared stage would differ from the lane's count on the next tick and read as
a frame. A frame arriving on the first tick cannot be told from a stale
sequence value and is ignored.

Reference loss against the third mismatch
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A reference lane frame that is also the lane's fourth bad frame sends two
things to the compare, its frame count and the loss of the lane's alignment.
The table follows both from the tick in which the framer writes the mailbox
status word, which is where the aligner gets its verdict. ``E0`` is the first
processing edge that takes the new Gray count and ``A0`` the first that takes
the dropped aligned flag.

.. list-table:: Frame count and aligned flag of one frame
   :header-rows: 1

   * - Step
     - Frame count
     - Aligned flag
   * - status word written (``write_status``)
     - lane tick 0
     - lane tick 0
   * - ``publish``, and ``frame_bad`` into the aligner
     - lane tick 1
     - lane tick 1
   * - Gray count changes, the aligner leaves ``LOCKED``
     - lane tick 2
     - lane tick 2
   * - flag registered on its lane clock
     -
     - lane tick 3
   * - first synchronizer stage
     - ``E0``
     - ``A0``
   * - second synchronizer stage
     - ``E0`` + 1, the mux shows the count
     - ``A0`` + 1
   * - reference stage, the compare sees the frame
     - ``E0`` + 2
     -
   * - two equal samples, then ``flags_state``
     -
     - ``A0`` + 3
   * - the choice copies mark the lane unusable
     -
     - ``A0`` + 4
   * - the choice copies take the new lane (``reference_lane``)
     -
     - ``A0`` + 5
   * - select and ``ref_switch``
     -
     - ``A0`` + 6
   * - reference stage, the compare sees the switch
     -
     - ``A0`` + 7

The flag leaves the lane one lane tick after the count, so ``A0`` is
``E0`` + 1, or ``E0`` when ``E0`` comes 8.33 ns after the count's lane edge
and the flag's lane edge coincides with it. The compare therefore sees the
switch 5 or 6 ticks after the frame. It was 6 in the ``lane_loss`` runs with
shifted frames, where ``E0`` came 4.17 ns after the lane edge. The Gray count
changes 8 lane ticks after the frame's last bit at the pins (specification,
Latency), and PHASE_MISMATCH shows a verdict two ticks after it is taken.

In the switch tick the compare only samples the new lane's count, so a frame
of the new lane that changed its count in that tick or before is not seen. A
hit of the new lane needs its frame in a later tick and inside the window, and
only a hit clears the run of two mismatches before the verdict. The interface
notes give the outcomes that follow (Output when an input lane is lost). The
transmit sides take the new lane three lane ticks after the first stage of
their chains, which take ``reference_lane`` from ``A0`` + 5.

Reference lane
~~~~~~~~~~~~~~

``reference_select`` sits beside the control block in the top level and
chooses the reference lane by the rule of the specification. It reads the lane
enables of ``cfg`` and the aligned flag of every lane, which each side
registers on its lane clock and sends through the lane status synchronizer.
Its state is held in three kept copies (``reference_copy``, instances
``copy_a`` to ``copy_c``), each with its own voter and next-state logic. A
copy holds 30 bits:

* the lane number (5 bits), which gives ``ref_lane`` and ``ref_lane_copy``
* the same lane one-hot (24 bits), which gives the select of the mux
* a flag that the lane was unusable on the previous tick

A flag that drops for one tick after an upset in its register or synchronizer
therefore never moves the reference. Each copy reads the lane flags through
the voter of its own copy of ``flags_state``, so the loop from a copy's
register to its next state stays in that copy's band. The chosen lane's flag
is an AND-OR of the flags with the one-hot word.

The lowest usable lane is found in groups of four lanes, each with its own
flag and index, followed by a priority over the six group flags and an AND-OR
of the group indices. A priority chain over the 24 lanes took nine LUT levels
from the lane flags to the next choice in a synthesis of the module alone, and
the groups take five. The filtered aligned flags reach the encoder through
the voter of ``flags_state`` in the top level, and this path was the worst
processing path of routed seed 2 of the release netlist (12.54 ns).
``tb_reference`` compares the encoder of every copy with a plain search over
4,000 random lane patterns, and it flips each of the 90 bits of the copies once
while the lane flags change, against an undisturbed twin (``+break=double``
flips the same bit in two copies and must fail).

.. list-table:: reference_select ports
   :header-rows: 1

   * - Port
     - Use
   * - ``lane_enable``, ``phase_loaded``
     - inputs of the choice, in the processing domain
   * - ``lane_aligned``
     - the filtered aligned flags, one word per copy from the voter of that
       copy's ``flags_state``
   * - ``mb_seq``, ``mb_head``
     - frame count and head word of every lane
   * - ``ref_seq``, ``ref_head``
     - the chosen lane's count and head word, to the sequencer
   * - ``ref_switch``
     - high in a tick in which the mux shows another lane than in the tick
       before
   * - ``ref_lane``, ``ref_lane_copy``
     - voted lane number for the router, and one copy per chain for the two
       transmit sides

The mux is an AND-OR over a registered one-hot select, which is loaded from the
one-hot word voted by copy a. It takes two LUT levels in front
of the reference stages of the sequencer copies, and it follows the choice one
tick later. Without the stages the mux fed the sequencer's next-state logic
directly, which made the worst processing path of three routed seeds (12.42
to 12.85 ns).
``ref_switch`` is high whenever the select differs from its value one tick
earlier. This covers a change of lane, and also both ticks of an upset in the
select, which would otherwise show the OR of two lanes' counts and head words
and could load the phase on a false orbit marker. An upset in the copy of the
previous select masks one tick of frames, which is at most one missing frame.

Distribution trees
~~~~~~~~~~~~~~~~~~

Each copy drives its own tree per stage. A tree has a root, a branch level and
a leaf per engine, and every node is a ``tree_node`` instance. The rank tree
has ``RANK_EXTRA`` (2) nodes more behind its leaf, in every copy alike, and the
rank strobe leaves the sequencer that many ticks earlier, so the ranker sees
the same strobes on the same ticks as before. The voted rank strobe fans out
across the ranker, and its path from the leaf was the worst processing path of
routed seed 1 of 72b9949 (11.90 ns, 9.71 ns of it routing). With one extra node
it was still the worst path of routed seed 3 of 52d7764 (13.68 ns), because the
node was placed beside the control bands and 3.41 ns of routing away from the
ranker, so a second node was added. Note that the rank leaf's valid flag falls
``RANK_EXTRA`` ticks after the other leaves when the bunch clock is lost. The
ranker does not read it.

.. list-table:: Trees per copy
   :header-rows: 1

   * - Stage
     - Leaves
     - Branches
   * - router, ranker, frame builder
     - 1 each
     - 1 each
   * - seed engines
     - 12
     - 3
   * - projection units
     - 6
     - 2
   * - match engines
     - 16
     - 4

Identical flip-flops fed by one net are merged by ``opt_merge`` even when the
signal carries ``keep``, so every node is its own ``keep_hierarchy`` instance.
This only works with ``read_slang --keep-hierarchy``: without that option the
SystemVerilog front end flattens the design and drops the attribute, and every
copy would be merged. The synthesis script of the image must use it.

``router_bx``, ``frame_bx`` and ``frame_orbit`` are computed once from a vote of
the three states and delayed by the tree depth, so they change with the leaf
strobes. They are single nets and are reloaded every tick.

Clock monitor
-------------

The monitor runs on the crystal in three ``clock_monitor_copy`` instances.
Each copy counts bunch-clock edges with a 2-bit Gray counter clocked by
``bx_clk`` and samples it through two flip-flops. With both clocks at 40 MHz a
single toggle flop can be sampled at the same value for many periods when the
edges line up, while the Gray count must change at least every second sample.
The bunch clock is lost when the synchronized ``pll_bx_lock`` is low or the
count has not moved for four crystal periods. The monitor then selects the
crystal. It returns to the bunch clock when lock and edges have been present
for ``HOLDOFF`` consecutive crystal periods, and then asserts
``lane_realign`` for 15 crystal periods (375 ns).

``HOLDOFF`` is a processing-domain register used as quasi-static data. Each
copy samples it twice on the crystal clock and counts only in periods where
both samples agree, so a value caught while it changes is never used. The
register is written by SPI only, and a written value is stable for far longer
than two crystal periods.

``use_crystal`` and the presence flag of each copy cross into the processing
domain through their own two-flop chain and are voted there. The sequencer
treats the bunch clock as present only when it is present and selected.

SPI slave
---------

The slave runs on SCLK in mode 0. The transaction state (bit count, opcode,
shift register and address) is reset while CS_N is high. The held command
(request toggle, refused flag, write flag, address and data) is reset only by
the board reset, so an SPI reset never turns a command already handed over
into a replay.

.. list-table:: SPI timing, in SCLK rising edges counted from 1
   :header-rows: 1

   * - Event
     - Edge
   * - opcode decoded
     - 8
   * - read handed over
     - 24
   * - write handed over
     - 40
   * - status byte sampled for the opcode phase
     - 1 (bit 7 is driven from CS_N low)
   * - status and read data sampled for the reply
     - 32

Values from the processing domain are sampled on a rising edge and driven on
the following falling edge, which leaves half an SCLK period (25 ns at
20 MHz) to resolve metastability. MISO is high impedance through
``spi_miso_oe`` while CS_N is high.

A command is refused when the synchronized processing reset is asserted or
when the previous command is not yet acknowledged. A refused command sets
status bit 5 and does not toggle the request. ``done`` is a processing-domain
flag, set when the command has been executed, cleared when a new request is
seen and by a processing reset. The status byte shows ``done`` only while the
last command was not refused.

.. list-table:: Crossing between the SPI and processing domains
   :header-rows: 1

   * - Signal
     - Direction
     - Crossing
   * - ``request[2:0]``
     - to processing
     - toggle, one voted copy per two-flop chain, voted after the chains
   * - ``held_write``, ``held_address``, ``held_data``
     - to processing
     - held, stable for two processing ticks before the request is seen
   * - ``acknowledge[2:0]``
     - to SPI
     - toggle, three chains clocked by SCLK, voted
   * - ``proc_in_reset``
     - to SPI
     - level, three chains clocked by SCLK for the refusal, sampled for the
       status byte
   * - ``proc_done``, ``proc_read_data``
     - to SPI
     - sampled on edge 1 or 32, read data is written one tick before done
   * - ``bx_present``, ``phase_loaded``
     - to SPI
     - levels, sampled for the status byte

The SCLK chains only move while SCLK runs, so they are current from the
third edge of a transaction, well before either hand-over. The held command is
read directly by the processing side and must reach it within one processing
period (12.5 ns) of the request. During a processing reset the acknowledge is
loaded from the synchronized request every tick, so a command caught by the
reset is dropped and reads as not done.

The processing side executes a register access in two ticks and a table
access when the port sequencer reports it, well inside the eight turnaround
clocks (400 ns at 20 MHz).

Register file
-------------

Configuration registers are triplicated, reset only by the board reset, and
voted once into ``cfg``, ``phase_offset``, ``holdoff`` and
``scrub_interval``. Unused upper bits of a register read as 0. The seven
counters count ticks with at least one pulse in their input vector, saturate
at 0xFFFF and are cleared by a write. EVENT_COUNT counts valid events entering
the router and wraps, since it is the low half of a running number. Counter
pulses must be in the processing domain. The scrubber's own corrections and
uncorrectable words are counted with the external ECC pulses. Writes to
read-only registers and to undefined addresses are executed without effect.

A write of PHASE_OFFSET is executed without effect unless the written 16-bit
word is 5 to 7. The range check (``offset_legal``) gates the load of the
register's ``tmr_reg``, which is built as for every other configuration
register. The command completes as usual and sets done. The control
testbench (``tb_spi``) writes 7 and then 3, 4, 8, 9, 63 and 0x0044, and
reads 7 back after each, with done set and the sequencer's input at 7. With
``+break=range`` it forces the check open, which must fail.

Table port and scrubber
-----------------------

One sequencer drives port B of all 40 tables. An SPI table write is encoded
once and written to every copy of the table in one tick. An SPI table read and
a scrub read both enable a single table. The read word of every table is
registered next to it and cleared unless that table was read, the 40 words
are ORed in the following tick into the held word, and the held word is
decoded. The address and the write word, whether from SPI or from the scrubber, are
held in the port state, so port B is driven from registers. The tables sit in every block
RAM row, and the multiplexer and the decoder that the port once had in front
of and behind port B made the longest paths of the routed image. An address beyond the used words of a table, or
a copy number that does not exist, is executed without a port access and reads
as 0.

The 40 enables and the write flag are decoded one tick ahead from the next
state and kept in the triplicated port state as well, so every port B output
is a voter of registered copies. Decoded from the voted state in the same
tick, they had three LUTs and the voter in front of the wire to the farthest
table, 13.04 ns against the 12.5 ns tick on one seed. An SPI write takes its
enables from the request fields of the tick in which the port takes it. This
is the same as decoding them in the write tick, because ``control_regs`` keeps
the fields of the held command until the command is done. ``tb_spi`` checks in
every tick of its table requests that the fields stay unchanged, and ``tb/control/run.sh``
proves by k-induction that every output of the port equals that of the
same-tick decode (``tb/control/table_port_reference.sv``) on every tick after
reset, with that rule as the only input assumption.

The port state is held in three kept copies (``table_port_copy``), in the way
of the sequencer. Each copy votes its two peers and steps from its own vote,
so the region rule places the whole step of a copy in the band of its letter
and only the voter inputs cross between bands. With a single next state
computed from the vote of copy a, every tick ran from the band of copy a to
the flip-flops of the other two bands through a buffer LUT in each, and an
enable of copy c made the worst processing path of the routed image. The SPI decode, the encoder of the write word and the enables of an SPI
access depend on the request fields alone and are computed once for the three
copies. The outputs of the port, the read word and the scrub flags among them,
are decoded from the vote of copy a.

Inside a copy the request and the scrub-due compare arrive last. The next
state is therefore built for each outcome of ``IDLE`` (stay, SPI access,
scrub read) without them, and the two signals pick one at the end. The scrub
timer is held as the ticks since the last scrub plus one (``elapsed``), and a
scrub is due when ``elapsed`` reaches ``SCRUB_INTERVAL``. This is the earlier
compare of the timer plus one without the increment in front of it. The count
stops at 65,535, where every interval is due, so it gives the same verdict as
the timer on every tick. The compare reads the register in the same tick as
before, so a write to ``SCRUB_INTERVAL`` takes effect on the same tick. The
proof ties ``elapsed`` to the timer of the reference.

The scrubber walks bend tables 0 to 11 (128 words), inverse radius tables 12
to 23 (256 words) and window tables 24 to 39 (16 words), 4,864 words in all,
one read every ``SCRUB_INTERVAL`` ticks (3.9 ms per pass at the default of 64).
When the decoder reports a single error it writes back the held codeword with
the flagged bit inverted. A parity error whose syndrome points beyond the
18-bit word, and every double error, is counted as uncorrectable and left
alone, because flipping the position named by a double-error syndrome would
add a third error.

SPI accesses are taken only while the port is idle, so an SPI write never
falls between a scrub read and its write-back. A read-modify-write takes six
ticks, so intervals below 6 give back-to-back scrubbing.

The read strobes that clear the read words are triplicated. A single strobe
raised by an upset during a scrub read would OR a second table's word into the
one being checked, and the decoder could take the result for a single error of
another codeword and write it back. An upset of a read word itself changes at
most one bit of the held word, which the decoder corrects.

Spy buffer
----------

The spy buffer (``spy_buffer``) keeps the copy of one event that
``interface.rst`` describes. It holds the copy in six block RAM columns of 36
bits (``ram_sdp`` with block RAM forced and the contents cleared at start), 64
rows deep, of which 40 rows are used. A row carries 18
words of 12 bits, and word ``u`` sits in column ``u / 3``. The columns share
one read address, while columns 0 to 3 and columns 4 and 5 have a write row
each, because in the input phase they take stubs and headers of different
lanes in the same tick.

.. list-table:: Rows of the spy buffer
   :header-rows: 1

   * - Rows
     - Words 0 to 11 (columns 0 to 3)
     - Words 12 to 17 (columns 4 and 5)
   * - ``4 g + s``, 0 to 23
     - slot ``s`` of lanes ``6 L + g``, words ``3 L`` to ``3 L + 2``
     - in row ``4 g + j`` the status word of lane ``6 j + g``, words 12 to 15
   * - ``32 + k``, 32 to 37
     - chunk ``k`` of output lane ``l``, words ``2 l`` and ``2 l + 1``
     - chunks of lanes 6 and 7 in words 12 to 15
   * - 38 and 39
     - headers of output lanes 0 to 3 and 4 to 7, words ``4 (l mod 4)`` to
       ``4 (l mod 4) + 3``
     - 0

The table gives the capture schedule in ticks after the router start of the
captured event, and after the frame builder start of the same event number.

.. list-table:: Capture schedule
   :header-rows: 1

   * - Tick
     - Step
   * - 0
     - router start, the trigger is compared and the verdict registered
   * - 1
     - the capture state takes the verdict and loads the event number and BX,
       which still name the event
   * - ``3 + 4 g + s``
     - the router's layer codewords carry slot ``s`` of the lanes of group
       ``g``, and the stubs are taken from their data bits without decoding
   * - ``2 + 4 ((g + 1) mod 6) + j``
     - the mailbox read of lane ``6 j + g`` shows its status word, while the
       next group reads its slots or, for ``j`` = 3, the group after it. The
       24 status words meet in one AND-OR per side and a register.
   * - 4 to 27
     - every column is written from one stage register, a tick after its data
   * - frame start + 1 to + 6
     - the page chunks on ``fb_wdata`` are staged, with the page taken from
       ``fb_waddr``
   * - frame start + 7 and + 8
     - the output headers are staged from the page's fields word and payload
       CRC, which is written at the end of tick + 6
   * - frame start + 10
     - SPY_STATUS shows complete

The stubs come from the router's layer streams instead of the mailbox reads,
because the router has already gathered them there, four per tick. Taking them
from the mailboxes would need a 6 to 1 multiplexer of 36 bits per layer next
to the one in the router. The status words have no such stream, so the spy
gathers them itself, one lane per tick.

A row of the input phase is written twice, its stubs at tick ``r + 4`` and its
headers at ``r + 8`` or ``r - 16``, and an output row once. A read that meets
a write of its row waits one tick, so no read waits more than once. Every
write is gated with the voted capture state. The stage registers and the
header registers are plain, so an upset in them changes only words of the
capture that is running.

The control testbench ``tb_spy`` runs the control block with models of the
router's mailbox reads and layer streams and of the frame builder's page
writes, whose words are hashes of the event number.

* Over SPI it reads the spy registers, arms a capture of the next event,
  checks SPY_EVENT against the first window after the arming write, compares
  input lane 23 and output lane 7 word for word, and checks that a write to
  the spy range changes nothing and that 0x5200 reads 0. It then resets the
  processing domain during the output phase of a capture and expects idle.
* A second spy on the same buses takes a BX capture while the testbench reads,
  on every read of the input phase, the row being written in that tick. It
  expects the new word, at least one delayed read and no block RAM collision,
  and then compares all 512 words.
* ``+break=late`` (layer streams one tick late), ``+break=header`` (status
  words forced to 0) and ``+break=collision`` (no read wait) must make it
  fail.

The output missed path, frames with line or CRC errors, arming during a
capture and the board reset are not exercised.

Protected state
---------------

.. list-table:: Registers and their protection
   :header-rows: 1

   * - Register
     - Clock
     - Protection
   * - sequencer state (42 bits)
     - processing
     - three kept copies with own logic
   * - reference lane choice (30 bits)
     - processing
     - three kept copies with own logic
   * - clock monitor state (26 bits)
     - crystal
     - three kept copies with own logic
   * - configuration registers (99 bits)
     - processing
     - ``tmr_reg``, board reset only
   * - counters (7 x 16 bits)
     - processing
     - ``tmr_reg``
   * - acknowledge, execution state and done (4 bits)
     - processing
     - ``tmr_reg``
   * - port state, port B enables and write flag, scrub address, elapsed
       count, access address, write and held words (126 bits)
     - processing
     - three kept copies with own logic
   * - table read strobes (40 bits)
     - processing
     - ``tmr_reg``
   * - spy trigger register (16 bits)
     - processing
     - ``tmr_reg``, board reset only
   * - spy capture state (29 bits) and read sequence (2 bits)
     - processing
     - ``tmr_reg``
   * - SPI transaction and held command (75 bits)
     - SCLK
     - ``tmr_reg``
   * - synchronizers of the crossings
     - each
     - three kept chains (``sync_a`` to ``sync_c``), voted
   * - tree nodes, BX pipelines, read data, latency stamp, MISO path,
       registered phase targets, reference stages
     - each
     - none, reloaded every tick, event or transaction
   * - spy block RAMs, header and stage registers, spy read word
     - processing
     - none, rewritten at every capture

The SPI copies are repaired only on SCLK edges, so a flipped copy stays
flipped, and masked, until the next transaction.

Netlist check
-------------

``scripts/check_tmr.py`` reads the synthesized netlist written before the kept
modules are flattened. With ``--elaborated`` it also reads the netlist written
right after elaboration and requires every kept instance of it to survive.
For every group of ``copy_a``, ``copy_b`` and ``copy_c`` it checks that all
three exist, that every state bit is driven by a flip-flop of its copy, that
every peer bit is read by logic of the copy, and that the three copies hold
the same number of flip-flops. A ``tmr_cell``, a synchronizer chain and a tree
node must also keep exactly the flip-flops of the elaborated design.
``tb/control/synth.sh`` runs synthesis, the check and out-of-context timing,
and with ``UNSET_KEEP=1`` it removes every ``keep_hierarchy`` attribute, which
must make the check fail.

Results
-------

We synthesized the block alone with ``synth_ecp5 -nowidelut`` and placed and
routed it out of context with nextpnr-ecp5 (seed 1) at about a third above
each clock. The table holds the figures from before the spy buffer was built.

.. list-table:: Out-of-context figures
   :header-rows: 1

   * - Item
     - Result
   * - LUT4 / CCU2C / flip-flops
     - 4,283 / 379 / 3,249
   * - logic cells in nextpnr (TRELLIS_COMB)
     - 5,401
   * - processing clock, target 107 MHz
     - 118.1 MHz
   * - crystal and bunch clocks, target 53 MHz
     - 146.3 MHz and 984 MHz
   * - SCLK, target 27 MHz
     - 198.2 MHz

The block does not meet the 4,200 LUT estimate: 4,283 LUT4 plus 758 LUT4 in
carry cells is 5,041, before spy buffers. Most of it is the price of
triplication in 4-input LUTs: a loadable ``tmr_cell`` bit needs two LUT4 per
copy, and the 343 bits held in ``tmr_reg`` take about 2,060 LUT4. The table port
gathers its read words through cleared registers and an OR instead of a 40-way
multiplexer. The 1,650 flip-flops of the distribution trees need
no LUTs.

With the spy buffer we timed the block again with ``flow/ooc_timing.sh``
(seed 1, static placer, 107 MHz on every clock), and the spy buffer alone.

.. list-table:: Out-of-context figures with the spy buffer
   :header-rows: 1

   * - Item
     - Control block
     - Spy buffer alone
     - Control block with the reference stages
   * - LUT4 sites / flip-flops / DP16KD
     - 7,051 / 4,654 / 6
     - 1,757 / 439 / 6
     - 7,063 / 4,735 / 6
   * - processing clock, target 107 MHz
     - 120.28 MHz
     - 128.02 MHz
     - 120.26 MHz

The control block's worst path is again in the table port. The spy buffer's
worst path runs from a block RAM output through the word select to the read
word. We did not break its LUTs down by function. By count, the two AND-OR
trees that gather the 24 status words of 42 bits need about 16 LUT4 per bit
(670 in all), and the choice of the 216-bit stage word among input, page and
header rows about two per bit.

The last column is ``flow/ooc_timing.sh control 107`` with the reference
stages in the sequencer copies and the extra rank tree node (81 flip-flops).
Its worst path is the spy capture state. The ranker did not change, and
``flow/ooc_timing.sh ranker 107`` gives 107.04 MHz as before. The reference
choice and the lane flags sit in the top level, outside both runs, so the
paths that these changes shorten are timed only in the full image, which has
not been placed and routed with them.

We timed the block once more, seed 1 at 107 MHz, before and after the port B
enables and write flag moved into the port state.

.. list-table:: Out-of-context figures with registered port B enables
   :header-rows: 1

   * - Item
     - Same-tick decode
     - Registered enables
   * - LUT4 sites / flip-flops / DP16KD
     - 7,211 / 4,996 / 6
     - 7,277 / 5,119 / 6
   * - processing clock, target 107 MHz
     - 113.19 MHz
     - 111.53 MHz

The 41 new bits add 123 flip-flops. Before, the worst processing path ran
from the clock monitor crossing into a sequencer copy (8.84 ns). After, it
runs from the scrub timer through the scrub-due compare and the table select
into an enable of the port state (8.97 ns). The wire from the port to the
tables lies outside the block, so the path that the change shortens is timed
only in the full image, which has not been placed and routed with it.

We timed the block again on seeds 1 and 2 before the table port copies
(9d99495), with the late pick alone (856d7b6) and with the copies (f37c8ee).
A free placement out of context puts the three copies side by side, so we
also ran ``flow/ooc_timing.sh --control-bands``, which keeps every copy cell in
its control band as the image does.

.. list-table:: Out-of-context figures with the table port copies, processing clock, target 107 MHz
   :header-rows: 1

   * - Run
     - 9d99495
     - 856d7b6
     - f37c8ee
   * - free, seeds 1 and 2
     - 111.53 and 110.01 MHz
     - 115.74 and 120.08 MHz
     - 114.04 and 118.05 MHz
   * - bands, seeds 1 and 2
     - 92.29 and 92.48 MHz
     - 92.39 and 102.17 MHz
     - 104.10 and 110.58 MHz
   * - LUT4 / CCU2C / flip-flops (synthesis)
     - 6,055 / 417 / 5,119
     - 6,189 / 416 / 5,122
     - 7,004 / 457 / 5,119
   * - copy buffers (bands)
     - 932
     - 935
     - 554

In the bands the block missed 107 MHz on the table port enables before the
change, and with the copies the port is off the worst path on both seeds.
Seed 1 still misses, on the ECC flags decoded from copy a's vote into the
counter copies. The copies cost about 950 LUT4 in synthesis, of which the 378
copy buffers that the port state no longer needs take back part in the packed
block. The routed image was not run with these changes.

Reference choice in its copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the routed image of 2ca1cef the choice closed a loop through three bands.
Copy b's lane bit reached copy a's voter, the voted number went to the
multiplexer of the 24 lane flags near Y 29, and the result came back through
the loss test and the next lane to copy c's flip-flop in its band (13.86 ns on
seed 2, 11.31 ns of it routing, and 13.02 ns on another seed). Each copy now
steps from its own vote inside ``reference_copy`` and tests the loss with its
one-hot word, so the whole step is placed in the copy's band and the voted
number no longer selects a flag. Every output is the same on every tick, and
the choice still changes on the tick it did, so the reference to page budget
above (finding D1) and the accepted ``PHASE_OFFSET`` range of 5 to 7 are
unchanged.

We timed the module alone with ``flow/ooc_timing.sh reference_select 107``
before and after the change, once without constraints and once with
``--regions``, which applies the image's region rules so that every cell of a
copy is placed in its band and a copy flip-flop fed from outside gets a buffer
in its band. Out of context the lane flags are free ports, so neither form
has the flags' own routing from the status crossings, and the plain form has
no bands at all.

.. list-table:: reference_select out of context, 107 MHz
   :header-rows: 1

   * - Item
     - Before
     - After
   * - LUT4 / flip-flops (nextpnr)
     - 449 / 67
     - 737 / 139
   * - plain, seeds 1 and 2
     - 167.59 and 165.86 MHz
     - 168.10 and 170.50 MHz
   * - bands, seeds 1 and 2
     - 139.47 and 142.76 MHz
     - 167.03 and 181.82 MHz
   * - copy buffers in the bands
     - 18
     - 0

In the bands the old loop ran as in the image, from copy c's band (Y 15) to
copy a's voter (Y 6), through six LUTs near Y 8 and back through a buffer to
Y 15 (7.17 ns on seed 1). The new worst path leaves its band once, from a
peer's flip-flop to the voter of copy b, and stays there (5.99 ns). A form
without the one-hot words, timed the same way but not kept, gave 175.35 and
165.18 MHz with 67 flip-flops, so the gain comes from the per-copy step, and
the one-hot words did not shorten the worst paths in the bands.

The one-hot words and the three sets of next-state logic cost 72 flip-flops
and about 290 LUT4. ``flow/ooc_timing.sh control 107`` cannot show the change,
because ``reference_select`` sits outside the control block, and the block's
synthesized netlist is the same file before and after. It gives 111.53 MHz on
seed 1 and 110.01 MHz on seed 2.

``tb/control/reference_select_equiv.sby`` proves by k-induction that every
output equals that of the module of 609523e
(``tb/control/reference_select_reference.sv``) on every tick, with the three
flag words tied together as the voters of ``flags_state`` give them. A copy
whose loss test ignores the lane enable must fail it. The image has not been
placed and routed with the change.
