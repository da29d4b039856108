Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Findings R1 to R9 come from that review. Findings
S1 to S5 were found while the specification was written, by working the
event schedule, the memory budget and the geometry through concrete cases.
Findings T1 to T9 were found by the top-level testbench and the first
whole-image synthesis, and they changed the design. Finding T10 is a register
count that the top-level register check let pass.
Findings C1 to C6 are cases from a second review of the plan. Findings V1 to
V4 come from a review of the output hand-over through block RAM, which
replaced the flip-flop pages of S2. Findings L1 to L9 come from working the
loss of one input lane through the design, and from the runs of the fix.
Findings P1 to P5 were found while the spy buffers were specified and built,
findings F1 to F4 by the whole-image fault campaign, findings G1 to G16
by the place-and-route runs with the copy regions and the lane clocks, and
findings U1 to U8 by the unit testbenches, the unit timing and the checks of
the testbenches themselves.
Findings D1 to D5 come from a review of the plan for closing with the copy
regions and for the low-momentum window set, made after the first full-size
runs by a reviewer who had not written it. Findings D6 to D8 come from a
second review of the low-momentum window set plan before its RTL, by a
reviewer who had not written it, working its cases by hand, on the present
RTL and with the model study.
Each row names the test or run that covers it; where that test is not yet
built the row says so. The top-level scenarios ``lane_loss`` are written
against ``interface.rst`` (output when an input lane is lost).

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - With four stub pages, event k's match window reads until tick 190
       while event k+4 writes the same page from tick 176.
     - Eight pages in every stub memory, tracklet memory and parameter
       store, with a protected page counter.
     - Vector case ``page_overlap``; stub-page assertion in the match engine
       testbench.
   * - R2
     - high
     - Several projection units share one store write port, so two writes in
       one tick lose a projection.
     - One store per projection unit in every match engine (see S1 for the
       store technology).
     - Vector case ``two_writers``; directed case in the match engine
       testbench.
   * - R3
     - medium
     - A 70-bit tracklet in one 36-bit EBR needs two writes, so only 20 of 40
       tracklets fit a window.
     - Two PDPW16KD per tracklet memory, one tracklet per tick.
     - Vector case ``full_tracklets``; resource report of the full run.
   * - R4
     - medium
     - The right transmit side got its frame start through a crossing that
       can move it by one tick per event, stretching or cutting frames.
     - Free-running 60-tick frame counter per side, loaded once and then
       only compared.
     - Top-level testbench check that every output lane's K28.5 is exactly
       240 bits after the previous one.
   * - R5
     - medium
     - The stamp sits in the header, which leaves before the candidate bit it
       measures.
     - The stamp counts to the scheduled first payload tick plus the constant
       transmit depth.
     - Top-level testbench compares the stamp with its pin measurement to one
       lane tick.
   * - R6
     - high
     - After a run on the crystal the sequencer keeps the crystal's phase, and
       wrong frames go out marked valid.
     - Phase reload from the reference lane on the first orbit-marker frame
       after the bunch clock returns; valid only after the load.
     - Top-level clock-loss scenario with bit-exact frames on the first valid
       event.
   * - R7
     - medium
     - A processing reset clears the SPI acknowledge while the request stays
       set, so a held command is replayed or lost.
     - Acknowledge loaded from the synchronized request at reset release;
       status byte with done and in-reset bits.
     - Control testbench and top-level reset scenarios with an access in the
       first cycle after each reset. The top-level ``tables`` scenario also
       makes a table write and read during a processing reset and in the
       first cycle after it.
   * - R8
     - high
     - Triplication written as kept signals in one module is merged by
       opt_merge and ABC.
     - Each copy with its own voter is a kept instance named by copy; a
       netlist check counts the copies.
     - ``scripts/check_tmr.py`` on the synthesized netlist, seen to fail on a
       build without keep_hierarchy.
   * - R9
     - high
     - The scrubber re-encoded data from a single-copy holding register, so
       one flip wrote a wrong but valid codeword.
     - Write back the read codeword with the flagged bit inverted; the held
       word is protected.
     - Control testbench flips the held word between read and write-back.
       The top-level ``tables`` scenario requires every write-back of an
       upset table word to be its clean codeword.
   * - S1
     - high
     - A 2 GeV track turns by 0.13 rad between layers 1 and 4, twice the
       0.065 rad of a match region, so every projection unit reaches most
       match engines. One EBR store per unit and engine would need 96 EBRs.
     - Projection stores in distributed RAM, four pages of four slots, with
       a fifth projection from one unit to one engine in an event dropped
       and counted.
     - Model reach statistic in ``runs/model``; truncation figures of the
       efficiency study.
   * - S2
     - high
     - With a serial router (25 ticks) ahead of the seed window and a
       twenty-word write of the output buffer after ranking, the latency
       reaches 3.75 us against the limit of 3.6 us.
     - Output frame pages in flip-flops loaded in one tick, and the header
       CRC composed on the transmit side from the payload CRC. The budget is
       281 ticks (3.51 us).
     - Top-level latency check on every event.
   * - S3
     - medium
     - A match engine writes results for event k+2 from tick 205 while the
       ranker reads event k until tick 217, so two result pages collide.
     - Four result pages per engine.
     - Vector case ``page_overlap``.
   * - S4
     - medium
     - A frame's CRC is known only at its end, so stubs cannot be routed as
       they arrive without routing corrupted frames.
     - Each lane hands a complete frame to the router through a two-page
       mailbox; the router starts after the skew allowance.
     - Vector case ``lane_errors``; top-level error scenario.
   * - S5
     - medium
     - The output frame pages are read by the transmit sides in the lane
       clock, and a page published too close to a frame start can be picked
       up one frame late.
     - Four processing ticks are budgeted between publishing and the frame
       start, and the transmit side takes the newest completed page.
     - Top-level latency constancy check across drifting clock phases.
   * - C1
     - high
     - An upset in the reference lane's comma detector, or one tick of
       crossing jitter, forces a phase reload and stops valid output until the
       next orbit marker.
     - Strobes off by one tick are accepted, and only three consecutive
       mismatches force a reload; valid output continues meanwhile. The
       transmit frame counters use the same rule.
     - Control testbench (one-tick jitter, single and triple mismatches).
   * - C2
     - high
     - An SPI write lost to a processing reset reads as done.
     - Done is set only by execution and cleared by a new command and by a
       processing reset.
     - Control testbench and top-level reset scenario.
   * - C3
     - high
     - During a processing reset the transmit lanes resend the last buffered
       candidates as valid.
     - A frame is sent invalid when no new page was completed since the
       previous frame.
     - Transmit unit testbench (stale page) and top-level reset scenario.
   * - C4
     - high
     - The 50-bit stub memory word does not fit one EBR, and the projection
       word lacks the slopes that the radius correction needs.
     - Two EBRs per stub memory; the projection word carries rounded slopes
       in place of the bits implied by region and writer, and the match
       engine forms both products.
     - Resource report of the full run; match engine vectors.
   * - C5
     - high
     - One parameter store of 64 words per page cannot take six writes per
       tick, and tracklet numbers alias.
     - One parameter store per projection unit, addressed by page and the
       unit's own tracklet number.
     - Vector case ``full_tracklets``; ranker vectors.
   * - C6
     - medium
     - Stub order, and with it truncation, depends on lane skew, which the
       model does not know.
     - The router takes stubs at scheduled ticks after the skew allowance in
       fixed lane and slot order, which the model copies.
     - Router vectors; top-level drift scenario with per-lane phases.
   * - T1
     - high
     - A phase load moves the router's tick 0 a few ticks after the start of
       an invalid event's window. The restarted windows of the router and the
       later stages mixed the two events, and the first valid event after the
       load lost stubs and candidates.
     - No processing window is started for an invalid event (only the frame
       stage runs, to publish invalid pages). The router follows the newest
       mailbox page on every tick and remembers a completed frame until a
       window takes it.
     - Top-level nominal run: the orbit-marker event is bit-exact.
   * - T2
     - high
     - The SPI reset was released by a synchronizer on SCLK, which runs only
       inside a transaction, so the first access after any reset was shifted
       and lost.
     - The SPI domain leaves reset at the falling edge of CS_N.
     - Top-level resets scenario, first access after each reset.
   * - T3
     - high
     - A processing reset cleared the output page count. The transmit sides saw
       the count change and sent an old page as a valid frame, one event late.
     - The page count is reset by the board reset only.
     - Top-level resets scenario (processing reset in traffic).
   * - T4
     - medium
     - The right transmit side gets the reference strobe three lane ticks late
       through its synchronizer, so its frames left three ticks after the left
       side's and its stamps were off by more than one tick.
     - Right-side frame offset and follower timer corrected by the measured
       crossing depth.
     - Top-level stamp check on every lane.
   * - T5
     - medium
     - Status bit 0 showed the bunch clock present while the image still ran on
       the crystal during the hold-off, so a host could start traffic before
       the switch and lose it.
     - Status bit 0 means present and in use.
     - Top-level drift scenario.
   * - T6
     - high
     - The first whole-image netlist needed 103% of the LUT4 sites.
     - Stores built only where units reach, narrower match logic, result
       buffers and parameter stores in block RAM, tables in one DP16KD each.
       The image now needs 83%, still 19,000 sites above the estimate.
     - ``runs/synthesis/record.md``.
   * - T7
     - medium
     - Z0_MAX kept 11 bits where the interface gives 10, so a host write above
       1023 let through tracklets whose z0 overflows the candidate's 10-bit
       field.
     - The register mask is 0x03FF.
     - Top-level register check: every configuration register written with
       0xFFFF must read back its mask, and ``+register_fault=mask`` must
       fail.
   * - T8
     - low
     - LATENCY reads 0 in steady traffic, because the top level never
       updates the register from the transmit side's stamp.
     - The left transmit side holds the stamp of every valid frame with a
       toggle, and the processing side loads LATENCY when the toggle has
       crossed its two flip-flops.
     - Top-level ``tables`` scenario reads LATENCY in traffic.
   * - V1
     - medium
     - The transmit pick is tied to the reference strobe while the page count
       follows the router start. With ``PHASE_OFFSET`` 9, or 8 in two of the
       six alignments of the reference lane, the count reaches the
       synchronizers too late for the pick on both sides (each step takes
       12.5 ns), so every frame carries the previous event and the latency
       becomes 4.05 us.
     - The register holds only 5 to 7 (4 to 7 before the reference choice
       got its register). A write of any other value is executed without
       effect, so the register keeps the offset in use
       (``doc/interface.rst``). The margins at each accepted offset are
       derived in ``doc/control.rst``.
     - Control testbench ``tb_spi``: writes of 3, 8, 9, 63 and 0x0044 after a
       legal 7 read back 7, and ``+break=range`` must fail. Top-level runs
       with ``PHASE_OFFSET`` 7 at the six lane delays and 4 at two, a run
       with the sequencer forced to 8 that must fail, and a write of 8 that
       must fail its read-back.
   * - V2
     - medium
     - ``seq_last`` and ``primed`` in the transmit side carried a value from one
       pick to the next in plain flip-flops. A flip of ``seq_last`` after a pick
       made the next frame on four lanes invalid, and during a stall it would
       send the old page again as valid.
     - The page count crosses through three voted synchronizer chains, and the
       count of the last pick and the primed flag are triplicated.
     - ``check_tmr``; lane testbench ``tb_tx_flip`` flips one copy of
       ``seq_last``, ``primed`` and each count synchronizer stage on both
       sides, in the pick tick, just after it and at random ticks, and
       compares every lane bit with an undisturbed twin. With
       ``+all_copies`` it must fail.
   * - V3
     - low
     - The page count crossed as the Gray code of the voted binary count, so
       on a step that changes both binary bits a Gray bit that must hold could
       pulse for the skew between the two voters.
     - The triplicated count is held in Gray code, so each voted bit changes
       alone.
     - Not testable in a zero-delay simulation.
   * - V4
     - low
     - An upset of the unvoted page bit of the chunk writes between the start
       and the first chunk filed event N under the other page with a matching
       CRC, so a frame of event N carried event N-2's candidates undetected.
     - The chunk writes take their page from the voted count.
     - Lane testbench ``tb_tx_flip`` flips one copy of each Gray bit of
       ``page_counter`` in the start tick, between the start and the first
       chunk, during the chunks and just after a pick, and compares the lanes
       and the page port with an undisturbed twin.
   * - L1
     - high
     - Lane 0 disabled in LANE_EN, or without signal, from power-up. The
       sequencer and both transmit frame counters waited for lane 0's frames,
       so the phase never loaded and every frame left invalid.
     - The reference is the lowest-numbered enabled and aligned lane, chosen
       in the processing domain and held in a triplicated register. Each
       transmit side takes that lane's strobe from its own side or across
       from the other side, three lane ticks late on both paths.
     - Control testbench ``tb_reference``. Top-level scenario ``lane_loss``
       with lane 0 disabled from power-up, not yet built: every event valid
       and equal to the model without lane 0's stubs, latency as in
       ``nominal``.
   * - L2
     - high
     - Lane 0 stops in mid-traffic. Every missing frame was a mismatch, the
       third set a reload at the first orbit marker of the realigned lane 0
       (about 50 us later), which marked the events in flight invalid on all
       lanes, and both transmit sides dropped their load and sent invalid
       frames until lane 0 was back.
     - A frame period without any reference frame holds the phase and the
       frame counters and keeps the mismatch count. The reference moves to
       the lowest usable lane once the stopped lane has lost its alignment.
     - ``tb_sequencer`` (five missing frames across an orbit marker,
       ``+break=hold`` must fail), lane testbench ``tb_tx_peer``. Top-level
       scenario ``lane_loss`` with lane 0 stopped and restored, not yet
       built: no invalid frame, no PHASE_MISMATCH or FRAME_COUNTER_MISMATCH
       count, lane errors only for lane 0.
   * - L3
     - high
     - Reset of the left lanes alone. The right transmit side followed lane 0
       across the sides and went invalid from the third missing strobe, and
       the forced phase reload cost five events on all eight lanes.
     - Missing frames hold, the reference moves to lane 12, and the left
       transmit side leaving its reset takes the right side's frame count
       from its mark.
     - ``tb_tx_peer`` (left reset with the reference silent). Top-level
       scenario ``lane_loss`` with a left reset, not yet built: lanes 4 to 7
       unaffected, lanes 0 to 3 valid from 1 us after the reset ends, events
       without the stubs of lanes 0 to 11 until they realign.
   * - L4
     - medium
     - Reset of the right lanes alone. The right transmit side was held in
       reset until the right lane timer had taken the left count again, up
       to 8.5 us after the reset, so its four lanes lost up to 17 events.
     - The right side no longer waits for its timer, whose stamps are not
       measurements in that time anyway, and it loads from the left side's
       mark.
     - ``tb_tx_peer`` (right reset with the reference one tick late, the
       count must follow the left side). Top-level scenario ``lane_loss``
       with a right reset, not yet built.
   * - L5
     - medium
     - ``strobe_sync`` around a reset of either side. A destination reset
       cleared the chain while the source toggle was high, and a source
       reset cleared a high toggle, and each gave one false pulse. A
       transmit side loaded on it at a random count or counted a mismatch,
       and the right lane timer could take a wrong count.
     - The output is held low for three ticks after a destination reset, and
       the toggle has an initial value and no reset.
     - ``tb_tx_peer``, which failed on the right reset step (count 36 against
       29) before the change, and with ``+break=clear``, which clears the
       toggle at the left reset, must fail.
   * - L6
     - medium
     - On a change of reference lane the mux shows another lane's frame count
       and head word. The sequencer took that as a frame, and before the
       load as an orbit-marker frame, which loads the phase on a wrong tick.
       An upset in the one-hot select does the same for two ticks.
     - ``ref_switch`` is high in every tick in which the select differs from
       the tick before, and the sequencer only samples the count then.
     - ``tb_sequencer`` (``+break=switch`` must fail), ``tb_reference``
       (change of lane, and an upset forced into the select).
   * - L7
     - medium
     - Lanes align in no fixed order. The transmit sides loaded from the
       first lane to align while the phase loaded from lane 0, so the page
       margin of ``control.rst`` shifted by a lane tick. The top-level run
       with ``PHASE_OFFSET`` forced to 8 passed where it must fail.
     - The transmit sides receive no reference strobe until every enabled
       lane is aligned or the phase is loaded.
     - ``tb_reference`` (load permission); top-level ci run with the offset
       forced to 8, which fails again.
   * - L8
     - low
     - Status bit 2 and STATUS bit 3 ANDed the aligned flags of all 24 lanes,
       so a lane disabled for lack of signal kept them low for good, against
       the register map, and a host waiting for them never started.
     - Only enabled lanes count. Both transmit sides must also be loaded.
     - Top-level scenario ``lane_loss`` with lane 0 disabled from power-up,
       not yet built.
   * - L9
     - low
     - A reference change onto a lane more than one lane tick away at the
       pins, or a reference lane that sends noise with stray commas before it
       loses its alignment, gives mismatches, and three reload the phase.
     - None. The lanes come from one upstream clock, and the rule is given in
       the specification.
     - Top-level scenario ``reference``: lane 1 250 ns behind, every frame
       compared up to the orbit marker event, invalid frames on all eight
       lanes after it, and the same run with lane 1 0.3 ns behind, which must
       fail. Lane testbenches ``tb_tx_side`` and ``tb_tx_peer``: transmit
       counters kept until the orbit marker strobe, the side without the
       reference lane reloading from the other side's mark. Top-level
       ``lane_loss`` with stray commas on lane 0 that complete no frame: every
       frame exact, no mismatch counted, no reload, the reference on lane 1.
       Top-level ``lane_loss`` with whole frames on lane 0 41.7 ns early,
       which reload at lane 1's orbit marker frame with the five events in
       flight invalid, and 83.3 ns late, which count two mismatches and keep
       the phase.
   * - P1
     - medium
     - A phase reload between the router window of the captured event and its
       output page can move the phase over the frame builder's start tick, so
       the page with the captured event number is never started. The spy
       would wait 256 events and then copy another event's page under the
       same number.
     - The capture completes with the output missed bit after eight frame
       builder starts without the event.
     - Not tested. No testbench reloads the phase during a capture.
   * - P2
     - medium
     - An SPI read of a spy row in the tick in which the capture writes it
       reads undefined data from the block RAM.
     - The read waits one tick and returns the new word.
     - Control testbench ``tb_spy`` reads the row being written on every
       read of a capture and checks for the new word and for no collision.
       With ``+break=collision`` it must fail.
   * - P3
     - low
     - The spy reads a lane's status word up to 24 ticks after the router
       checked it, so a frame completing inside the router window shows a
       newer header than the one checked.
     - None. It happens only around a phase reload, and the router's stub
       reads then come from the newer frame as well. The interface notes say
       so.
     - Not tested.
   * - P4
     - low
     - An upset of a spy stage register while no capture runs would write a
       word into a completed capture.
     - Every spy write is gated with the voted capture state.
     - By reasoning. ``tb_tmr_flip`` flips the protected spy state only.
   * - P5
     - low
     - The spy's address decode used products by 3, 6 and 12, which
       synthesis placed in two MULT18X18D blocks.
     - Written as shifts, sums and comparisons.
     - Out-of-context synthesis of ``spy_buffer`` with no MULT18X18D.
   * - F1
     - medium
     - Single flips of the left transmit side's gearbox strobe
       (``gear`` bit 1) and of its registered characters (``even_code`` of
       lane 3, ``odd_code`` of lane 0) spoiled 9, 10 and 2 events in the
       campaign.
     - None in the image. Both are reloaded from protected state within one
       character, and the running disparity is a register of its own, so
       one character on the line is wrong. The spreading comes from the
       testbench receiver, which realigns on a false comma and drops the
       frame, or carries a wrong disparity into the next K28.5 and flags
       that frame, and from the campaign comparison, which pairs frames by
       their order so that one dropped frame makes all later ones differ.
       The receiver now moves its alignment only for a comma position that
       persists for two frames and takes the disparity again from every
       K28.5, and the campaign pairs frames by BX and start time.
     - ``tb_tx_flip`` flips the three registers 18 times against a twin. The
       line differs for at most three lane ticks, 11 flips are seen, and the
       disparity of every lane stays equal. With ``+plant_disparity`` it must
       fail. The loopback spoils one frame with a false comma and one with a
       disparity error carried to the next K28.5, each must cost only its
       own frame, and ``+plant_realign`` must fail. ``make campaign`` judges
       all 589 datapath flips, none spoiling more than one event, and its
       ``moved_frames`` self-check must catch a dropped, a changed and an
       added frame as three events.
   * - F2
     - high
     - One flip in ``mark_crossing`` (``sync`` bit 2, ``toggle``) sent a false
       mark, and the right lane timer took a wrong count until the next mark,
       up to 17 events. One flip in ``proc_reset`` or ``proc_board_reset``
       reset the processing domain, and the board reset also the
       configuration registers.
     - ``reset_sync`` is three voted chains. ``strobe_sync`` stretches the
       pulse into a triplicated two-tick level rebuilt every tick, passes it
       through three voted chains and keeps the last level triplicated. The
       latency of both is unchanged.
     - ``check_tmr`` (17 synchronizer groups), lane and clocking unit
       checks, and ``tb/top/run.sh ci`` with the nominal latency of
       3553.06 ns. No flip was injected into the new copies, and the campaign
       was not run again.
   * - F3
     - high
     - Seven of the 24 top-level datapath flips of the campaign on 5af4b1f
       dropped status bit 2 for one processing tick: one of the right lanes'
       registered aligned flags (``aligned_right`` bit 7) and six bits of the
       two stages of ``lane_status_crossing``, which takes the flags into the
       processing domain. The reference choice reads the same flags.
     - A flag counts once two successive processing samples agree, and the
       counted flags are held in a triplicated register (``flags_state`` in
       ``rtl/top/extender_top.sv``). A real change of alignment now counts
       one processing tick later.
     - ``make test`` (every top-level scenario, the lane loss scenarios
       included, and ``check_tmr`` with 119 groups) on 3e96d2c. The whole
       campaign was not run again on that commit.
   * - G1
     - high
     - The packer put 2,014 copy flip-flops in the slice of the LUT that
       drives them, 34 of them another copy's voter, so two copies shared a
       slice and no placement with the regions existed. Every region run
       before failed in legalisation for this reason.
     - ``flow/copy_buffers.py`` puts a LUT of the copy's own region in front
       of each such flip-flop before packing, and ``flow/regions.py``
       constrains the cells packed with a copy to its region.
     - ``make regions-test`` (the unbuffered run must stop) and the placement
       check of ``make pnr``.
   * - G2
     - medium
     - The annealing after legalisation swaps about 900 constrained copy LUTs
       a tile or two outside their regions.
     - ``flow/region_mover.py`` moves them back before routing. At full size
       it moved cells up to 81 tiles and router1 slowed down. It now searches
       outward from the median tile of a cell's nets and lets plain logic
       make room, which moved 1,308 cells 3.0 tiles on average and 26 at most
       on seed 1 of 3e96d2c.
     - Placement check of ``make pnr``, which passed on routed seed 3 of
       0b8cf67; ``runs/pnr/record.md``.
   * - G3
     - medium
     - The copies of the lane timers and transmit sides, on the lane clocks,
       were assigned to the control regions at the top edge, about 80 rows
       from their logic.
     - They go to the lane regions of their side.
     - Routed lane-clock timing of the region runs.
   * - G4
     - medium
     - The left banks' gearing took its lane clock from the only CLKDIVF, on
       the right side, so its skew to the left banks' edge clock was not
       analysed.
     - One CLKDIVF per side on its own banks' edge clock, both released while
       the edge clock is stopped. ``flow/divider_sites.py`` places the left
       one, which the packer would put on the right site.
     - ``make check-dividers``, the clocking testbench phase check with its
       planted fault, ``runs/pnr/clock_per_side.md``. The skew stays
       unanalysed (README known issue 9).
   * - G5
     - high
     - The copies of the top-level strobe crossings between the two lane
       clocks were assigned to the control bands at the top edge. On routed
       seed 3 of 0b8cf67 both lane clocks failed on them (83.90 and 81.08 MHz,
       10.3 to 11.0 ns of routing into and out of the copies).
     - They went to three columns in the middle of the device (5fc7230), but
       every one-tick path between a side's logic and a crossing then ran
       across half the device and back (seed 2 of 14370e4: 76.98 and
       72.76 MHz). Only the relays of D3 stay in the middle now.
     - Routed lane-clock timing of ``make pnr-seeds`` (``runs/pnr/record.md``).
   * - G6
     - medium
     - With the regions, the right transmit side's page-sequence synchronizer
       input took 4.25 to 4.59 ns against its 4.17 ns limit on 72b9949.
     - The three synchronizer chains went to the control regions beside the
       page counter's voter that feeds them (3e96d2c). D2 moved them back to
       the lane columns with a bound of their own.
     - ``flow/report.py`` on routed seed 3 of 0b8cf67: 1.84 to 3.28 ns.
   * - D1
     - high
     - A register on the reference multiplexer output or an extra
       distribution-tree stage makes the sequencer see the reference frame a
       processing tick later, while the transmit pick stays at frame count
       55. At PHASE_OFFSET 7 the page margin falls from 20.8 ns to 8.3 ns on
       the device, every frame carries the event before and the latency
       grows by 500 ns. A stage in one copy's tree alone lets a second upset
       at a strobe tick drop the strobe.
     - One budget of processing ticks from the reference Gray count to the
       page count (``doc/control.rst``, Reference to page budget). The
       reference register is taken back in the phase load (``REF_DEPTH``),
       tree stages go into all three copies with ``TREE_DEPTH`` raised.
     - The offset runs of ``tb/top/run.sh`` at the lowest and highest
       accepted offsets with a forced offset beyond the range failing; the
       campaign's sequencer flips at strobe ticks.
   * - D2
     - high
     - The page-count crossing's chains sat in the control bands, so their
       lane-clock path to the transmit logic was as long as the strobe
       paths that missed 120 MHz. In the lane columns their input grows to
       about 10 ns, which takes the count a lane edge later and leaves
       12.5 ns of page margin at PHASE_OFFSET 7, below the two lane ticks the
       chains need.
     - The chains sit in the lane columns of their side (5b961a0). The
       transmit frame starts one lane tick later (``TX_FRAME_OFFSET`` 56,
       6c76067), which gives the count 8.33 ns more at every offset and the
       latency 8.33 ns more, and the input is bounded at 12.5 ns.
     - ``flow/report.py`` page-count bound on every routed seed, with its
       generated failing report in ``make check-report``.
   * - D3
     - medium
     - With the source level on one edge and the chains on the other, a
       strobe crossing input is about 10 ns, the crossing takes four
       destination ticks instead of three, the right lane timer runs a tick
       late and the stamps of lanes 4 to 7 read low. Zero-delay simulation
       shows none of it.
     - Each copy of the source level is registered once more on its source
       clock in the middle columns (``strobe_relay``), so the crossing takes
       exactly four ticks while each input stays between 1.23 and 7.33 ns,
       and the constants follow ``STROBE_TICKS`` (5b961a0).
     - ``flow/report.py`` strobe window on every routed seed and its failing
       generated reports; ``rel_strobe_late`` of ``tb/top/run.sh release``
       (a left lane reset with the strobe crossings a tick late must fail)
       beside the same case without the delay.
   * - D4
     - medium
     - Set 1 neighbour reads have no port. The seed engine's outer stub
       memory reads on every tick while the router writes the next event,
       and copying the 12 outer memories needs 24 DP16KD with 8 free.
     - In set 1 the router writes a layer 2 stub into up to four outer
       memories with a margin of 1,771 kphi. The match engine needs no
       neighbour read (104 + 104 kphi within its 256 kphi each side). Both
       are in ``doc/specification.rst`` (Low-momentum window set).
     - The model study with set 1 (``runs/model/study.md``) and the cases
       ``set1_four_writes`` and ``set1_window_edge`` in the model tests, the
       router, seed and match benches and ``make sim``.
   * - D5
     - low
     - "The same latency to one bunch clock" for release 2.0 would pass two
       extra transmit registers although the requirement says unchanged
       latency.
     - Release 2.0's latency equals the closed release's measured figure to
       within one lane tick, on the pins and in the stamp.
     - Not yet run, because release 2.0 is not built.
   * - D6
     - high
     - The set 1 half of the bend table (words 0x40 to 0x7F) is not reached
       by port B. ``table_port`` takes an SPI bend address only below 64 and
       ends its scrub of a bend table at word 63, and the plan changes
       neither limit. A control bench that writes bend word
       0x40 with 0, as the ``set1_change`` case loads it, got status 0x90
       (done) while the word kept its old value, and a read of it returned 0
       whatever it held. The set 1 events of that case (8 to 15) would then
       not match the model, because the case chose that word to change
       them. In two scrub passes the bench saw 128 reads of bend table 0
       below 0x40 and none above, and a flip put into word 100 was not
       repaired. It is corrected on each read, but a second flip in that
       word leaves it uncorrectable for every later set 1 pair that reads
       it. The campaign also waits one pass of 4,096 words after its last
       table flip (``TABLE_WORDS_SCRUBBED``), while a pass grows to 4,864
       words (365 us instead of 307 us at ``SCRUB_INTERVAL`` 6), so a word
       flipped late in the table round can still be wrong at the readback.
     - ``table_port`` takes bend addresses below 128 from SPI and scrubs 128
       words of every bend table. The campaign takes the pass length from the
       table words it finds in the netlist. The table map of
       ``doc/interface.rst`` gives 128 bend entries at ``{set, bend1, bend2}``,
       and the campaign figures of ``doc/specification.rst`` are derived
       again.
     - ``tb_spi`` writes and reads back bend words 0x40 and 0x7F and flips
       word 0x64, which the scrubber must repair. With the limits of 64 words
       put back in a scratch copy of ``table_port`` it fails 14 of its
       checks. ``set1_change`` in ``make sim`` loads bend word 0x40 over SPI
       and reads it back from every copy. ``make campaign`` takes the pass
       length from the table words of the netlist (4,864, 365 us), flips
       every word of both halves while the traffic alternates the sets, and
       requires every flipped word restored. The ``table_load`` case lists all
       128 bend words, so the full table load of ``tb/top/run.sh release``
       writes and reads back every one, and the short load writes bend words
       0x42 and 0x7D with 1. With the limits of 64 words in a scratch copy of
       ``table_port`` the short load failed the read-back of those two words
       on all 12 copies (24 checks) and the full load that of the 24 set 1
       words holding 1 (288 checks). The full load over 128 words failed 545
       checks of its own after about 14 ms of simulated time while the
       behavioural PLL drifted, and passes with the corrected model.
   * - D7
     - low
     - The 38-tick window of Set of an event holds only for ``TREE_DEPTH`` 3
       and for a bit that is CONTROL as it stands in the phase 0 tick. A bit
       kept beside the valid flag is shifted in at the step into phase 0, so
       it is CONTROL of the phase 39 tick. Then edge 40 placed 8 ticks before
       the router start of event n, with a crossing of 5 ticks, executes the
       write in that phase 39 tick, and event n keeps the old set. The same
       edge misses event n with ``TREE_DEPTH`` 4, which D1 allows, because
       the register then holds the new value only from the tick after the
       phase 0 tick.
     - The router strobe carries the voted CONTROL bit of the phase 0 tick,
       and the bit enters the history at the end of that tick. The window is
       stated from the phase 0 tick, with edge 40 no earlier than 3 ticks
       before the phase 0 tick of event n - 1 and at least 5 ticks before
       that of event n, so it follows ``TREE_DEPTH``.
     - ``tb_sequencer`` with CONTROL written in the phase 39 and in the
       phase 0 tick, checking the set of the router strobes on both sides of
       each write, and its break mode ``early``, which samples the bit one
       tick early and fails. ``set1_change`` in ``make sim`` with edge 40
       1 ns inside both ends of the window, taken from ``TREE_DEPTH``, and
       1 ns beyond the late end, which must fail, and beyond the early end
       in ``tb/top/run.sh release``. The fault campaign changes the set every
       24 events with edge 40 1 ns inside the late end, while it flips the
       set bits of the sequencer copies and trees.
   * - D8
     - low
     - The coverage of the match stub memories holds for the default set 1
       windows (104 + 104 kphi, 48 kphi inside the 256 kphi margin), but the
       limit of 152 kphi in layer 4 and 168 kphi in layer 3 is written in the
       specification only. The table map of ``doc/interface.rst`` offers 0 to
       255, and neither the image nor the model refuses more. With
       ``WINDOW[{1, 3}]`` of layer 4 loaded with 153, a projection at phi
       8191 (top of region 3) with rs -32 and a stub at phi 8448 with roff 26
       and bend 3 give a correction of -104 and dphi 153, which passes. The
       stub lies only in the memory of region 4 and is never compared. Model
       and RTL drop it alike, so no bit-exact test shows it.
     - The largest phi half-width of each layer goes into the table map of
       ``doc/interface.rst``, and the model refuses a window table above it.
       The image still accepts any value, because the limit depends on the
       stagger of the detector.
     - A model test with the case above, which loses the stub at dphi 153
       with the window at 153 and finds one at dphi 152 (phi 8447) with the
       window at 152, and a test that the model refuses a window table above
       the limit (``model/tests/test_set1.py``).
   * - F4
     - high
     - The match engine lost the last result of a window that used all 40
       ticks, which the campaign case showed at its event 1310 as a candidate
       missing from a frame. No vector case had a full window.
     - The engine issues its compare one tick earlier, so the last result of
       a full window is written inside the window (ee4de41).
     - ``window_39``, ``window_40`` and ``window_41`` in ``make sim`` and the
       unit bench, with a bound of 50 ticks in ``tb_match``; the image failed
       32 checks of ``window_40`` before the change.
   * - G7
     - high
     - The voted cut registers (RINV_MAX, RINV_MAX_SET1, TANL_MAX, Z0_MAX)
       reach the twelve seed engines from the control bands. With window set
       1 the selected limit added a multiplexer, and on three of four routed
       seeds of the set 1 netlist the path from a RINV_MAX_SET1 copy to the
       momentum cut was the worst processing path (13.53 ns, 10.61 ns of it
       routing). On the fourth the rank tree's extra node, placed beside the
       control bands, was 3.41 ns of routing away from the ranker.
     - Each seed engine keeps a triplicated copy of the limits, loaded on every
       tick and placed freely beside the engine, and the rank tree has two
       extra nodes (96cbe84). A register write reaches the cuts one tick later.
     - ``make pnr-seeds`` of 03dadad, which holds this change
       (``runs/pnr/record.md``): the momentum cut is on no seed's worst path,
       but the processing clock reaches only 74.33 to 77.40 MHz, with the table
       port and the rank tree's extra node on the worst paths. ``check_tmr``
       with 133 groups and both campaign forms on 96cbe84.
   * - T9
     - medium
     - The behavioural EHXPLLL rounded each output's half period to 1 fs, so
       the edge and lane clocks ran 160 ppb fast against the bunch clock. After
       about 14 ms of simulated time the sampling edge had walked through the
       eye, and the full table load failed 545 checks.
     - The model places every edge from the start of its period and rounds it
       once, and the secondary outputs start 1 ps after CLKOP (910abdd).
     - The phase check of ``make unit-clocking`` over 100 us, and the full
       table load of ``tb/top/run.sh release`` (20,904 passed on 910abdd).
   * - G8
     - medium
     - The lane status flags into the processing clock (aligned flags, loaded
       flags and mismatch toggles) are single registers of the top level with
       no region. On seeds 1 and 3 of 03dadad their synchronizer inputs
       arrived at 4.961 and 4.226 ns against the level window of 4.167 ns.
     - Each lane's flag has a chain of its own, and each side's loaded flag
       and mismatch toggle another. Each chain is kept in fabric columns
       beside its lane group or transmit side (7b6602b).
     - ``flow/report.py`` on every routed seed, which failed seeds 1 and 3 of
       03dadad, and the ``status_late`` case of ``make check-report``
       (``runs/pnr/record.md``).
   * - G9
     - medium
     - The lane timer's count is triplicated in the lane columns, but its
       increment was one carry chain from the voted count, which the placer
       put among the twelve lanes that read the time. On all four seeds of
       03dadad the worst left lane path ran from one copy through that chain
       and back into another (9.77 to 10.02 ns, 8.13 to 8.44 ns of routing).
     - Each copy steps from its own voter (cf9f864), with the next state equal
       for every state and mark.
     - ``tb/lane/run.sh sim`` and ``make test``. Routed on 7b6602b, where
       synthesis had merged copy a's increment with the framers' arithmetic
       (G12), so the path stayed on seed 2.
   * - U1
     - high
     - The frame period flags of each transmit side (``window``,
       ``window_end``, ``seen``, ``heard``) were single registers. One upset
       of them in one of the three mismatch frames after a reference move of
       more than one tick hid a mismatch or made a hit, so the side reached its
       due reload one to three frames late, and the side with the reference
       lane could miss the reload on the orbit marker frame and keep the old
       frame timing for up to an orbit.
     - The flags are bits of the triplicated frame state, each copy deciding
       them from its own voted count (6841ec3).
     - ``tb/lane/run.sh flags`` in ``make test``, 112 of 112 flag upsets
       within the datapath rule (27 failed before), ``tb_tx_frame_flip`` with
       1,188 flips of the 14-bit state, and both campaign forms on 6f4f4ab.
   * - U2
     - medium
     - Icarus 13 counts stale scratch bits above an expression narrower than
       32 bits that a procedure passes to ``$countones``, ``$onehot``,
       ``$onehot0`` or ``$isunknown``. The ranker's output ranks then depended
       on an unrelated ``$write`` in its testbench.
     - The ranker counts through a variable (f044cea), shown equal to the old
       expression by a Yosys proof.
     - ``tb/core/back/run.sh`` fails an Icarus build with such a call, and its
       self-test plants the old count.
   * - U3
     - medium
     - Verilator 5.046 applies a non-blocking assignment made right after a
       clock edge in an initial process on that same edge, which Icarus does
       not, and nothing caught a new drive of that kind.
     - ``scripts/check_bench_drives.py`` in ``make lint``.
     - The check's planted benches in ``tests/cases/bench_drives`` and
       ``make check-bench-order``, which runs them in both simulators.
   * - U4
     - low
     - The held transmit line of eff4c54 set ``started`` from the next count,
       six LUTs deep, and the transmit side in the lane columns fell from
       165.07 to 153.94 MHz. On seeds 3 and 4 of 03dadad the worst right lane
       path ends in that bit.
     - ``started`` follows from the state before the step (626cd82), equal
       for every state and input.
     - The unit timing of ``runs/units/record.md`` (156.45 MHz) and
       ``tb/lane/run.sh sim`` and ``bad``.
   * - G10
     - medium
     - The table port decoded its port B enables from the voted state in the
       tick of the access, so a copy, its voter and three LUTs of decode came
       before the wire to the farthest window table. On seed 1 of 03dadad that
       path reached 13.04 ns against 12.5 ns, with one net of 5.21 ns from the
       control bands to the middle of row 81.
     - The enables and the write flag are bits of the triplicated port state,
       decoded one tick ahead from the next state (c71f441). The SPI write
       mask is then taken in the idle tick, which is safe because a raised
       table request keeps its fields.
     - The k-induction proof against the same-tick port in
       ``tb/control/run.sh``, with a planted write-back enable that must fail,
       the field check of ``tb_spi`` (``+break=fields`` fails), the ``tables``
       scenario and ``make campaign-ci``. Routed on fe97bf5, where the port's
       own loop became the worst processing path instead (G13).
   * - G11
     - medium
     - The rank tree's extra nodes were placed beside the control bands, and
       the voted rank strobe crossed 33 rows into the ranker. It started the
       worst processing path on seeds 2 to 4 of 03dadad (12.92 to 13.45 ns).
     - The last node of each copy is kept in one column among the ranker's
       logic, X 60, 63 and 66 from Y 60 to 68 (7b6602b).
     - ``flow/placement_check.py`` and the routed processing paths of
       7b6602b (``runs/pnr/record.md``).
   * - U5
     - medium
     - ``tb_tmr_flip`` flipped the control registers through a 64-bit word,
       so bits 64 to 84 of the table port state were never flipped, and every
       flip cleared them in the flipped copy.
     - The flip word is 256 bits wide, and the bench fails on a register wider
       than the word (850abea).
     - ``tb/control/run.sh``, with the word set back to 64 bits seen to fail
       once.
   * - U6
     - low
     - ``make pnr-seeds`` started four sub-makes that each wrote the synthesis
       input list while the others hashed it. On 7b6602b three of them saw a
       changed list and started the synthesis again beside a seed that was
       already placing from its output.
     - The seeds share the one synthesis and start at ``pnr-only``, and the
       list is written by rename (68294fa).
     - The next ``make pnr-seeds``. The run of 7b6602b was restarted by hand
       from the first synthesis (``runs/pnr/record.md``).
   * - G12
     - medium
     - After flattening, synthesis merged lane timer copy a's increment with
       the twelve left framers' lane time arithmetic into one carry chain,
       which the placer put among the framers at X 62. The worst left lane
       path of seed 2 of 7b6602b left the lane column for 3.84 ns and came
       back in 2.11 ns.
     - The receive framer is a kept hierarchy (9dc1130).
     - The synthesis of 9dc1130, in which the left lane time feeds only the
       twelve framer instances, 30 LUTs and the ten carry cells of the
       increment, and ``make test``. Routed on all four seeds of fe97bf5, where
       the worst path of neither lane clock runs through the lane timer.
   * - U7
     - medium
     - A region rule that takes cells by the lane in their flattened name kept
       on the left two LUTs of the right transmit side's path that synthesis
       had named after a left framer's net. The right lane fell to 77.17 and
       76.18 MHz on both seeds of 4421040.
     - The side rule takes only cells under a kept hierarchy, first the framer
       (3b4271c) and then the whole lane core (2ca1cef).
     - Seeds 1 to 4 of fe97bf5 and 2ca1cef (``runs/pnr/record.md``), where the
       right lane reached 115.81 to 127.39 MHz.
   * - G13
     - medium
     - With the enables decoded one tick ahead (G10), the decode follows the
       whole next-state logic of the table port: a copy's voter, the scrub
       timer's carry chain, the IDLE branch and the table select of the next
       table number. On seeds 1 and 4 of fe97bf5 and seed 3 of 2ca1cef that
       loop was the worst processing path (13.25 to 14.49 ns against 12.5 ns).
     - Each IDLE outcome's next state is built from the vote alone and the
       request and the scrub compare pick one at the end, the scrub timer is
       kept as the elapsed count so its compare needs no increment, and each
       port copy steps from its own voter inside a kept ``table_port_copy``
       in its band (856d7b6, f37c8ee).
     - The k-induction proof of ``tb/control/run.sh`` and its planted fault,
       ``tb_tmr_flip`` over all three copies, ``tb_spi``, and the control block
       timed with its copies held in the bands (``ooc_timing.sh
       --control-bands``, 92.29 and 92.48 MHz before, 104.10 and 110.58 MHz
       after, ``runs/units/record.md``). In the image the loop is on no worst
       path of the four seeds of 243ae3e and 1c88f51 (``runs/pnr/record.md``).
   * - G14
     - medium
     - Each transmit side selects its reference strobe from the twelve lanes
       of its side by a binary lane number kept beside the transmit side, so
       one lane tick runs from Y 83 to the lane's strobe (Y 38 to 81), through
       the multiplexer and back to the reference crossing's source copies at
       Y 84. It is the worst left lane path on seven of eight seeds of
       fe97bf5 and 2ca1cef (8.43 to 9.86 ns against 8.33 ns).
     - The lane number is held as a one-hot register per local lane, loaded
       on the same two equal samples (3cedb2d).
     - The k-induction proof of ``tb/lane/run.sh proof`` for both sides, with
       two planted copies that fail. In the image the left lane reached 128.80
       to 140.45 MHz on the eight seeds of 243ae3e and 1c88f51
       (``runs/pnr/record.md``). The frame strobes still run from the lane rows
       to the crossing's source copies, 7.17 to 7.95 ns on three seeds of
       1c88f51.
   * - U8
     - low
     - Each lane core kept in the rows of its lane group, with or without the
       other logic kept out of those boxes (e5f78b0, ca9e347), stalled the
       static placer's strict legaliser on every seed.
     - Not fixed. The lane cores are kept on their side only (2ca1cef).
     - The stopped runs of ``runs/pnr/record.md``.
   * - G15
     - medium
     - The reference choice computed its next state once, from the lane
       number voted by copy a, and that number selected one of the 24 lane
       flags. One processing tick ran from copy b's register in its band to
       copy a's voter, to the flag multiplexer near Y 29 and back to copy c's
       flip-flop (13.86 ns on seed 2 of 2ca1cef, 11.31 ns of it routing, and
       13.02 ns on another seed).
     - Each copy steps from its own voter inside a kept ``reference_copy``,
       reads the flags voted in its own band and tests the loss of its lane
       with a one-hot copy of the choice. Every output is unchanged on every
       tick.
     - K-induction proof against the former choice and ``tb_reference`` with
       every copy bit flipped, in ``make unit-control``. Timed alone with the
       region rules (``flow/ooc_timing.sh --regions``), 139.47 and 142.76 MHz
       before, 167.03 and 181.82 MHz after. In the image the choice is on no
       worst path of the eight seeds of 243ae3e and 1c88f51.
   * - T10
     - medium
     - The ranker added the results left after its window, the list drops and
       the kept candidates beyond twelve into one pulse per item, so an event
       with 22 ranker drops read 22 in TRUNCATIONS instead of 1. The register
       check took the range from one to the item count and let it pass, and
       the ranker unit testbench expected one pulse per item.
     - The ranker gathers one flag per event and pulses once at its select
       tick (1c88f51). The model gives the reporting units of every event, and
       the register check and the ranker unit testbench compare against them.
     - The ``rank_truncation`` case with the register check in ``tb/top/run.sh
       ci`` (TRUNCATIONS 22 on the former RTL, 1 now), and the ranker unit
       testbench on ``rank_limits`` and ``rank_truncation``, both of which fail
       on the former RTL.
   * - G16
     - medium
     - The voted rank strobe starts the ranker's pick of the next take, which
       goes to ``pick_high`` and to the read-port resets of the 16 result
       buffers in their block RAM rows. On seeds 1 to 3 of 243ae3e it was the
       worst processing path, from the last rank tree node of one sequencer
       copy (12.51 to 12.66 ns against 12.5 ns, about 9.5 ns of it routing).
     - None yet. On 1c88f51, whose ranker differs only in its truncation
       flags, it is on no seed's worst path, and the processing clock met 80
       MHz on seeds 1 and 3. The pick could reach the buffers from a register
       if the ranker took its strobe one tick earlier.
     - The routed seeds of 243ae3e and 1c88f51 (``runs/pnr/record.md``).
