# Units out of context

`make unit-timing` (`flow/unit_timing.sh`) synthesizes each unit alone with
`synth_ecp5 -nowidelut` and places and routes it with `nextpnr-ecp5
--out-of-context --placer static --seed 1` on the LFE5U-85F. The aim is a third
above the unit's clock, 107 MHz for the 80 MHz processing clock and 160 MHz for
the 120 MHz lane clock, because the full device takes that margin back. The
first table is from commit 4a3d205 and the second, kept for comparison, from
commit 05dcf8c (RTL of cf55592).

| Unit | Aim MHz | Fmax MHz | LUT4 | Result |
|---|---|---|---|---|
| control | 107 | 109.49 | 5,072 | pass |
| frame_builder | 107 | 229.89 | 1,578 | pass |
| match_engine (all six stores) | 107 | 174.34 | 1,197 | pass |
| projection_unit | 107 | 165.76 | 489 | pass |
| ranker | 107 | 107.04 | 6,987 | pass |
| router | 107 | 125.93 | 2,465 | pass |
| rx_lane_core | 160 | 190.44 | 496 | pass |
| seed_engine | 107 | 142.29 | 965 | pass |
| tx_side_core | 160 | 177.71 | 874 | pass |

The ranker passes by 0.004 ns. The control unit and the router have no RTL
change since 05dcf8c and still lost 7 and 12 MHz, which is the spread of the
new synthesis flow and of placement, so their margins are thinner than the
old table suggests.

| Unit | Aim MHz | Fmax MHz | LUT4 | Result |
|---|---|---|---|---|
| control | 107 | 116.58 | 5,072 | pass |
| frame_builder | 107 | 168.41 | 1,890 | pass |
| match_engine (all six stores) | 107 | 172.68 | 1,326 | pass |
| projection_unit | 107 | 163.83 | 491 | pass |
| ranker | 107 | 96.14 | 7,328 | miss |
| router | 107 | 137.59 | 2,447 | pass |
| rx_lane_core | 160 | 180.83 | 551 | pass |
| seed_engine | 107 | 146.16 | 951 | pass |
| tx_side_core | 160 | 165.43 | 1,598 | pass |

The LUT4 column is nextpnr's count of logic cells, so it differs from the
LUT4 sites of the synthesis record. The control unit is timed with all of its
clocks at 107 MHz, which is harsher than its 20 MHz SPI clock needs.

## Paths to pipeline

The ranker misses by 1.0 ns. Its critical path runs from a list entry
(`item_b`) through the LUT levels of the list match
(`match_moved`) into the carry chain of the merged quality sum and its
saturation (`ranker.sv`, line 367), 2.70 ns of logic and 7.70 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source item_b_TRELLIS_FF_Q_9.Q
Info:      logic  0.18  4.08 Source match_moved_LUT4_Z_11_C_LUT4_Z_B_LUT4_Z.F
Info:      logic  0.35  8.38 Source quality_merged_c_TRELLIS_FF_Q_DI_LUT4_Z_1_C_CCU2C_S1$CCU2_COMB0.FCO
Info:      setup  0.00  10.40 Source quality_merged_c_TRELLIS_FF_Q_1.DI
ERROR: Max frequency for clock 'clk': 96.14 MHz (FAIL at 107.00 MHz)
```

A register between the sharing compare and the quality sum would split it,
at the cost of one tick in the ranker's pipeline. The next section splits it
without that tick. The control
block has the least margin of the passing units (116.6 MHz), and the full-size
runs in `runs/pnr/record.md` show where the device takes more.

## Output pages in block RAM

The frame builder and the two transmit sides took 4,904 LUT4 sites in the
image against the 1,600 estimated for them (`runs/synthesis/record.md`). Out of
context the frame builder needed 1,890 LUT4, most of them in the payload CRC,
a parallel XOR tree over the whole page. Each transmit side needed 1,598, and
each of its four lanes spent about 225 of them on a one-hot AND-OR over the 36
bytes of the two flip-flop pages.

The payload now crosses in block RAM. The frame builder still takes the
candidates into flip-flops in the one tick in which the ranker holds them and
advances the page count in that tick. It then shifts them out in six chunks
of 24 bits per lane, one per tick, into three EBRs on each side, and it steps
each lane CRC over the chunks as they pass. A page RAM that is not read clears
its output register, so a lane only ORs three registered words. The chunks and
the CRC arrive up to 75 ns after the page count, and the transmit side reads
nothing of the page earlier than 108 ns after the count (`doc/clock_reset.rst`).

Both units with `flow/ooc_timing.sh`, seed 1, before at d9e6dff:

| Unit | Aim MHz | Fmax before | Fmax after | LUT4 before | LUT4 after | FF before | FF after | EBR after |
|---|---|---|---|---|---|---|---|---|
| frame_builder | 107 | 168.41 | 257.07 | 1,890 | 1,538 | 2,584 | 1,506 | 0 |
| tx_side_core | 160 | 165.43 | 177.43 | 1,598 | 867 | 438 | 504 | 3 |

```
Info: Max frequency for clock 'clk': 257.07 MHz (PASS at 107.00 MHz)
Info: Max frequency for clock 'sclk': 177.43 MHz (PASS at 160.00 MHz)
Info: 	              DP16KD:       3/    208     1%
```

The frame builder and both sides together went from 5,086 to 3,272 LUT4 and
take six EBRs more. Two earlier versions of the transmit side missed 160 MHz.
With the RAM output going straight into the lane OR it reached 140.4 MHz,
because the EBR clock-to-output is 4.26 ns, and with the words registered but
the read decoded from the count in the same tick it reached 145.5 MHz.
Planning the read one tick further ahead fixed it. Three chunks of 48 bits
with six EBRs per side gave 1,584 and 890 LUT4, so the six chunks were kept.

In the whole image (`make synth`, `flow/unit_area.py`, packed with
`nextpnr-ecp5 --pack-only`) the LUT4 sites went from 60,934 to 59,188 and the
DP16KD from 188 to 194. The synthesized netlist is flat and the figures go
by cell name. 940 LUT4 named after the ranker now drive frame builder
flip-flops, mostly the chunk loads fed by the candidate outputs, so the
frame builder and the ranker are only meaningful together:

| Instance | d9e6dff | After |
|---|---|---|
| Frame builder | 1,795 | 532 |
| Transmit sides (2) | 3,119 | 1,660 |
| Ranker | 6,993 | 7,968 |
| Sum of the three | 11,907 | 10,160 |
| Image | 60,934 | 59,188 |

```
Info:     Total LUT4s:     59188/83640    70%
Info: 	              DP16KD:     194/    208    93%
Info: 	        TRELLIS_COMB:   63729/  83640    76%
```

The output frames match the flip-flop version bit for bit on the lane
benches, in the tick-by-tick comparison with d9e6dff and in every scenario of
the top-level testbench. The comparison writes no page in the 64 lane ticks
after a counter load, because a page rewritten inside the frame stretched by
the load reaches the two versions at different ticks (`doc/lanes.rst`). The
full place and route was not repeated (known issue 1 of the README).

## Ranker merge lookup by slot

The ranker has no spare tick. Its last take is at window tick 39, the insertion
of that take at tick 42, the greedy walk at ticks 43 and 44, the output
slots at tick 45, and the frame builder loads the candidates at tick 46, which
is `FRAME_READY - RANK_START` (223 - 177). One more register would therefore
move the frame one tick (12.5 ns) later. The tick of the parameter read has
room, though. The tag of the taken result is known there, so the tag compare
now runs in that tick against copies of the list fields kept by slot. A slot
never moves, so only the slot written by the insertion of that tick has to be
corrected. The merge tick then starts from a registered match vector and only
selects the other layer's score and adds it. The latency and every output are
unchanged.

The same change keeps tag and score only by slot, which removes 17 bits of
shift multiplexers from each of the 16 list positions. The page fills of the
result buffers are LUT RAM again, which an earlier netlist had given up only
because its placement stalled. The new limiting path is the output selection
at tick 45, which was second before:

```
Info:   clk-to-q  0.40  0.40 Source kept_high_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  9.11 Source out_slot_LUT4_B_2_Z_LUT4_Z_1.F
Info:      setup  0.00  9.23 Source out_slot_LUT4_B_2_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2.DI
Info: 2.38 ns logic, 6.85 ns routing
Info: Max frequency for clock 'clk': 108.39 MHz (PASS at 107.00 MHz)
```

| Ranker, `flow/ooc_timing.sh ranker 107`, seed 1 | Before (d9e6dff) | After |
|---|---|---|
| Fmax | 96.14 MHz | 108.39 MHz |
| LUT4 (nextpnr) | 7,328 | 7,087 |
| Flip-flops | 2,678 | 2,648 |
| LUT4 sites (LUT4, CCU2C, DPR16X4) | 7,086 (4,998, 216, 276) | 6,841 (4,555, 219, 308) |
| EBR | 28 | 28 |

The sites row comes from the synthesis statistics of the same run. In the
whole image (`flow/synth.sh extender_top`, counted by `flow/unit_area.py`) the
ranker takes 6,809 sites and 2,648 flip-flops, against 7,074 sites in the
synthesis record, and the image 60,716 sites. The margin is small. The paths behind it are within a few percent: the round robin from
the sweep state through the pick of the next take into the output resets of
the result buffers, and the insertion from the quality compare through the
placement decision into the list enables. More than half of the intermediate
netlists and extra seeds that we ran never finished placing, because the
static placer's overlap of the 28 EBRs stopped at 21 to 29% against the 15%
it needs before legalising. With the final netlist, seed 3 stalled this way.

Tried and dropped:

- all four stub indices by slot as well (about 250 LUT4 and 250 flip-flops
  fewer), which puts a 16-way select of the share bits into the insertion
  tick: 88.4 MHz on seed 1
- the kept entries packed into output order per half of the list: 104.2 MHz
  on seed 1, then limited by the round robin
- with the sweep compare of the round robin registered as well: 102.7 MHz on
  seed 1, limited by the pick at the window start
- with the second engine picked in one prefix as well: seed 1 stalled in
  placement, and seed 3 (with seven-bit qualities) gave 106.6 MHz
- the list qualities in seven bits alone (bit 6 is the complement of bit 7):
  106.0 MHz on seed 1

## Receive lane without carry chains for counts

The receive lane was taken further below its earlier figure with no change at
its ports. Most of the saving came from carry chains. Yosys maps every counter
and every ordered compare with a constant (the top tap test, `position >= 5`) to
CCU2C cells, two LUT4 sites each, even where only equality is ever tested.

- The aligner's character and run counts and the framer's character position
  are now LFSRs, and the payload part of the frame is marked by a flag.
- The sweep target register and its adder were removed. A sweep step starts on
  a multiple of `TAP_STEP`, so it ends when a move lands on the next one, and
  the centred move compares the tap with the best centre directly. The centre
  is half the sum of both ends of the run.
- The comma search checks each of its four windows with three kept 4-bit
  pieces that test whether the bits all agree or all disagree with
  `COMMA_MINUS`, instead of two 10-bit compares.

`flow/ooc_timing.sh rx_lane_core 160` on the RTL of d9e6dff and after the
change, with seeds 2 and 3 placed from the same netlist:

| Figure | d9e6dff | After |
|---|---|---|
| LUT4 (nextpnr) | 551 | 493 |
| LUT4, CCU2C, DPR16X4 (synthesis) | 411, 26, 9 | 401, 12, 9 |
| Flip-flops | 349 | 340 |
| Fmax seed 1, MHz | 180.83 | 186.78 |
| Fmax seeds 2 and 3, MHz | 174.98, 175.32 | 183.96, 191.64 |

```
Info: Max frequency for clock     'sclk': 186.78 MHz (PASS at 160.00 MHz)
check_tmr: PASS 3 triplicated groups (tmr_cell 3), 51 flip-flops in copies, 0 synchronizer groups, 0 tree nodes, 0 errors
```

`tb/lane/run.sh equiv` against d9e6dff and against 2c01e7a found no difference
on any output or mailbox word in the three receive runs of a million ticks each
(`TAP_STEP` 4 and 8, and one with lane and processing resets). `TAP_STEP` must now be a
power of two of at least 4 and `DWELL_CHARS` at most 61, which covers every
value in use. The whole image was not synthesized or routed again, so the
saving across 24 lanes in the packed image is not measured.

## Unit timing after the table port change (RTL of f1e66f4)

`make unit-timing` on the RTL of f1e66f4, where the control block's table
port drives port B from its triplicated state and gathers the read words
through registers. Only the control block changed. Against 4a3d205 it gained
5 MHz (109.49 to 114.64 MHz) for 30 LUT4 (5,072 to 5,102): the 40-way read
multiplexer is gone, and the write word, the access address and the 40 read
strobes are now triplicated. Every unit meets its aim, the ranker by 0.004 ns
as before.

| Unit | Aim, MHz | Fmax, MHz | LUT4 |
|---|---|---|---|
| control | 107 | 114.64 | 5,102 |
| frame builder | 107 | 229.89 | 1,578 |
| match engine | 107 | 174.34 | 1,197 |
| projection unit | 107 | 165.76 | 489 |
| ranker | 107 | 107.04 | 6,987 |
| router | 107 | 125.93 | 2,465 |
| receive lane core | 160 | 190.44 | 496 |
| seed engine | 107 | 142.29 | 965 |
| transmit side core | 160 | 177.71 | 874 |

## Receive lane core after the eye search change (RTL of 72b9949)

`flow/ooc_timing.sh rx_lane_core 160` alone, seed 1, after the run split at a
comma position change (six flip-flops and a 2-bit compare). The other units
did not change and were not run again. The script now writes nextpnr's
detailed net timings, which `flow/report.py` needs for its crossing check.

| Unit | Aim, MHz | Fmax, MHz | LUT4 |
|---|---|---|---|
| receive lane core, f1e66f4 | 160 | 190.44 | 496 |
| receive lane core, 72b9949 | 160 | 196.50 | 501 |

## Control block with the spy buffer

`flow/ooc_timing.sh control 107` and `flow/ooc_timing.sh spy_buffer 107`,
seed 1, on the RTL with the spy buffer. The first control run failed at
99.77 MHz:

```
report: clock proc_clk fails setup at 107.00 MHz (Fmax 99.77 MHz)
  proc_clk: 10.02 ns (3.03 logic, 6.99 routing)
    from registers.spy_trigger_reg.value.copy_a.q_TRELLIS_FF_Q.Q
    to   spy.capture.copy_b.q_TRELLIS_FF_Q_20.M
```

The BX compare of the trigger fed the capture state's next-state logic in the
router start tick. The verdict is now registered in a triplicated stage and
taken one tick later, while the router's BX and event number still name the
event. The spy run before this change also showed one, then two MULT18X18D,
which synthesis had made of the products in the address decode; those are now
shifts and comparisons.

| Unit | Aim, MHz | Fmax, MHz | LUT4 | Flip-flops | DP16KD |
|---|---|---|---|---|---|
| control, trigger compare in one tick | 107 | 99.77 | 7,041 | 4,646 | 6 |
| control, registered verdict | 107 | 120.28 | 7,051 | 4,654 | 6 |
| spy buffer alone | 107 | 128.02 | 1,757 | 439 | 6 |

The control block's worst path is again the table port's state (8.31 ns).
`make unit-timing` was not run as a whole.

## Lane units with their copies in the lane columns

`flow/ooc_timing.sh --lane-columns` times a lane unit alone as before and runs
`flow/lane_columns.py` before packing, placement and routing. The script uses
the helpers of `flow/regions.py`, `flow/copy_buffers.py` and
`flow/region_mover.py` as `make pnr` does with its default regions, but gives
every `copy_a`, `copy_b` and `copy_c` cell and every `sync_a`, `sync_b` and
`sync_c` chain the left lane column of its letter (X 2-3, 5-6 and 8-9, Y 2 to
93). The transmit side's three block RAMs are bound to the leftmost sites of
row 82, where the block floorplan puts those of the left side. Plain logic is
placed freely. `make unit-timing` now times both lane units this way as well
(rows `rx_lane_core.columns` and `tx_side_core.columns`), and `SEED` picks the
placer seed. On a unit without copies (`dec_8b10b`) the run stops with
`lane_columns: no kept copy cell found`.

Every `flow/ooc_timing.sh` run had failed since 6cd5385, because
`flow/report.py` asks for every clock of the image. The script now passes
`--unit`, which leaves that check out. The transmit side still fails the
report's crossing rule, because the read clears of its block RAMs are timed
into the write clock, which has no path of its own and so no constraint:

```
report: paths between clocks but no synchronizer input found in the detailed net timings
report: crossing posedge sclk -> posedge fb_clk: clock fb_clk is not constrained
```

### Causes

The constrained runs do not show the framer path of the image. Out of context
the framer stays within a few tiles. In the image its mailbox is read by the
router in the middle of the device, so the placer stretches the framer from
its lane towards the router. The position then fed the advance, the advance
the payload gate, and the gate the nibble enables, each on the other side of
that span. Seed 2 of the clock-per-side runs (`runs/pnr/clock_per_side.md`)
shows it on lane 13 (routing lines only):

```
Info:   clk-to-q  0.40  0.40 Source rx[13].lane_receiver.core.framer.position_TRELLIS_FF_Q_2.Q
Info:    routing  1.30  2.55 Net rx[13].lane_receiver.core.framer.advance_LUT4_Z_A_LUT4_A_D_LUT4_Z_D[2] (98,25) -> (112,24)
Info:    routing  1.25  4.48 Net rx[13].lane_receiver.core.framer.advance (112,24) -> (96,27)
Info:    routing  1.51  6.17 Net rx[13].lane_receiver.core.framer.payload_LUT4_C_Z[1] (96,27) -> (71,30)
Info:    routing  1.45  7.80 Net rx[13].lane_receiver.core.framer.payload_LUT4_C_Z_LUT4_D_Z (71,30) -> (93,29)
Info: 1.29 ns logic, 6.51 ns routing
```

The transmit frame state computed its next value once, from the value voted
by copy a, for all three copies. That voted count also drives the character
schedule, the read plan, the window flags and the header and pick loads of
four lanes, so the next-state logic was placed among those readers and every
tick went from copy a's voter to that logic and back to the other copies
(9.49 ns, 7.65 ns of it routing, on the netlist of 5af4b1f with the block
floorplan alone, `runs/pnr/record.md`).

The constrained runs show a third path of the same shape. Before the change
three of four seeds are limited by the alignment's lock state, from a copy
through copy a's voter and the shared next state into another column:

```
  sclk: 6.01 ns (1.65 logic, 4.35 routing)
    from align.lock_state.copy_b.q_TRELLIS_FF_Q_5.Q
    to   align.lock_state.copy_c.q_TRELLIS_FF_Q_2.M
```

### Fix

- Framer: `advance` and the data enables (header shift, nibble shift, CRC
  step, time capture) are registers, loaded from the next-tick values of the
  lock, the decoder's valid and comma flags, the frame flag and the position.
  The nibble enable replaces the pending low nibble flag. The only new input
  from a voter is the lock into these few registers.
- Frame state: each copy computes its next value from its own voter, so the
  loop stays in the copy's column, for 75 LUT4 sites more per side. The
  header and stamp loads and the pick's page and usable flags take their
  enables from registers loaded with the next count of copy a. The pick state
  itself still loads on the voted count, so that no unprotected register
  loads protected state.
- Alignment: the top tap test and the empty flag of the best run are
  registers. The test is exact because DECIDE only follows EVAL, which moves
  no tap. With the framer change alone seed 3 fell to 153.49 MHz on the top
  tap test inside the lock state loop.

Every port of both units behaves as before, tick for tick. `tb/lane/run.sh
equiv` against 14370e4 found no difference in the three receive runs of a
million ticks each, and the planted differences were caught. Its two transmit
runs compare with d9e6dff and fail, with logs identical to those of 14370e4
itself (1,582,941 mismatches on the left, and the right run stops on the page
RAM's read-after-write assertion at 1,821,575 ns), because the side has held
its counter through strobe gaps since then (`doc/lanes.rst`). The transmit
side was therefore compared with 14370e4 in a copy of `tb_tx_equiv` that takes
14370e4's side with the same ports as its reference, drives the peer mark and
loaded inputs and compares every output. Four runs of a million ticks (lanes 0
to 3 and 4 to 7, peer toggles every 500 to 30,000 ticks) found no mismatch,
and a planted one was caught. That bench is not in the repository.
`make unit-lane` and `make lint` pass.

### Results

`SEED=N flow/ooc_timing.sh --lane-columns UNIT 160`, before on the RTL of
14370e4 and after on the change of this section. The last row is the unconstrained run of
`flow/ooc_timing.sh`, seed 1.

| Run | rx_lane_core before | rx_lane_core after | tx_side_core before | tx_side_core after |
|---|---|---|---|---|
| columns, seed 1 | 185.15 MHz | 179.53 MHz | 168.01 MHz | 172.50 MHz |
| columns, seed 2 | 166.47 MHz | 184.06 MHz | 173.19 MHz | 173.79 MHz |
| columns, seed 3 | 174.00 MHz | 183.39 MHz | 164.26 MHz | 179.47 MHz |
| columns, seed 4 | 167.22 MHz | 181.98 MHz | 173.31 MHz | 190.73 MHz |
| free, seed 1 | 196.50 MHz | 177.09 MHz | 173.85 MHz | 188.86 MHz |
| LUT4, CCU2C, flip-flops (synthesis) | 409, 12, 346 | 419, 12, 353 | 825, 12, 530 | 888, 18, 532 |
| LUT4 (nextpnr, columns) | 552 | 562 | 914 | 997 |

In the whole image (`make synth` of this change against the release netlist
of f2bbfff, which has the RTL of 14370e4, counted by `flow/unit_area.py`) the
receive lanes went from 11,586 to 11,820 LUT4 sites and from 7,953 to 8,143
flip-flops, the transmit sides from 857 and 860 to 915 and 899 sites, and the
image from 58,904 to 59,158 sites. `make check-tmr` passes with the same 119
triplicated groups and 3,315 flip-flops in copies.

Every run reaches 160 MHz. The slowest constrained receive run rose from
166.47 to 179.53 MHz and the slowest transmit run from 164.26 to 172.50 MHz.
The free receive run fell on seed 1, on a lock state path of 5.65 ns, which
is within the spread of the four constrained seeds. The worst paths after the
change:

```
  sclk: 5.57 ns (1.65 logic, 3.91 routing)
    from align.lock_state.copy_b.q_TRELLIS_FF_Q_4.Q
    to   align.lock_state.copy_c.q_TRELLIS_FF_Q_2.DI
  sclk: 5.80 ns (1.48 logic, 4.32 routing)
    from frame_state.copy_c.q_TRELLIS_FF_Q_8.Q
    to   enc_now_TRELLIS_FF_Q.DI
```

The receive lane is still limited by its lock state loop, and on seed 4 by
the hunt flag from the voted state into the gearbox's word phase copies. The
transmit side is limited by the count voted by copy a into the character
schedule on every seed. A registered copy of the count would shorten it, at
the cost of a plain register that steers every lane's encoder. Neither was
changed.

Tried and dropped: a next state per copy in the alignment as well (lock
state and tap), on top of the framer change. It took 661 LUT4 in nextpnr
against 577 with the framer change alone, and seed 1 gave 164.15 MHz on a
seven-LUT path inside copy b's column.

`make sim` (the top-level testbench with the four-state run) and `make
campaign-ci` (540 protected flips, both planted faults caught) pass on this
change. Not run: place and route of the whole image, so the effect
on the routed lane clocks is not measured, the whole fault campaign,
coverage and `make unit-timing` as a whole. The new registers are not
triplicated. An upset in one of them spoils the frame in flight, one latency
report or, in the alignment, one search decision, as an upset of the
neighbouring registers already does.

## Unit timing on the window set 1 netlist (52d7764)

`make unit-timing` ran once on 52d7764 (the RTL of 0152174 with the later
testbench and flow changes), seed 1, while four place-and-route seeds and two
simulations shared the machine.

| Unit | Aim | Fmax | LUT4 | Result |
|---|---|---|---|---|
| control | 107 MHz | 117.05 MHz | 7,143 | pass |
| frame_builder | 107 MHz | 222.12 MHz | 1,580 | pass |
| match_engine | 107 MHz | 116.05 MHz | 1,228 | pass |
| projection_unit | 107 MHz | 159.59 MHz | 489 | pass |
| ranker | 107 MHz | 102.32 MHz | 6,981 | miss |
| router | 107 MHz | 121.18 MHz | 3,080 | pass |
| seed_engine | 107 MHz | 154.77 MHz | 966 | pass |
| rx_lane_core | 160 MHz | 177.09 MHz | 511 | pass |
| rx_lane_core.columns | 160 MHz | 181.46 MHz | 562 | pass |
| tx_side_core | 160 MHz | 178.03 MHz | 963 | miss (report) |
| tx_side_core.columns | 160 MHz | 165.07 MHz | 1,002 | miss (report) |

The ranker's RTL has not changed since 275d2ee, and it reached 107.04 MHz on
f1e66f4 with 96 to 107 MHz on other seeds and netlists. Its worst path now
runs from the merge flag into the share rows:

```
  clk: 9.77 ns (2.02 logic, 7.76 routing)
    from merge_q_TRELLIS_FF_Q.Q
    to   share_row_TRELLIS_FF_Q_105.DI
```

`merge_q` selects every bit of the `LIST * LIST` share matrix, so one register
drives several hundred loads. A copy of it per row of the matrix would cut
that fanout. It was not made, because the place-and-route run of this
netlist was already routing. Both transmit side runs meet 160 MHz on the lane
clock and fail only the report's crossing rule, as recorded above (the read
clears of the payload RAMs are timed into the unconstrained write clock).

## Ranker merge flag copies per share row (tried, not merged)

The miss of 52d7764 came from the merge flag. `merge_q` entered the share
compare through the new entry's outer stub indices (`merge ? other_index : 0`),
and the compare result went on into every row of the share matrix, so the
path ran from one register through the compare and the row update into all
120 share bits. On seed 1 it took 9.77 ns, 7.76 ns of it routing:

```
Info:   clk-to-q  0.40  0.40 Source merge_q_TRELLIS_FF_Q.Q
Info:    routing  1.70  3.44 Net cand_word[11] (77,60) -> (74,41)
Info:    routing  1.25  8.01 Net share_row_TRELLIS_FF_Q_24_DI_LUT4_Z_D[1] (75,47) -> (56,48)
ERROR: Max frequency for clock 'clk': 102.32 MHz (FAIL at 107.00 MHz)
```

A change on a separate branch kept the cycle behaviour and took the flag off
that path:

- The new entry is compared twice against every list entry, once as a single
  and once as a merged entry. Both compares use the merged outer indices, and
  the single one masks the other layer through its hit bits, so the 7-bit
  compares are shared. The merged indices are registered one tick earlier,
  from `item_b` and `other_index_b`.
- Each share row keeps its own copy of `merge_q` and uses it only to pick
  between the two compare results.
- The compare reads its own copy of the inner stub indices. The copy that is
  written into the list and the candidate store stays separate.

Every added register sits in an `always_ff` with a `keep` attribute, together
with the register it copies. Without the keep, synthesis merged `merge_q`
into one of the row copies and the list copy of the inner indices into the
compare copy. In the synthesized netlists of the runs below, all 15 row copies, `merge_q`, the
14 compare index bits and the 70 bits of `tracklet_c` are present.

### Results

`SEED=N flow/ooc_timing.sh ranker 107 DIR $(cat rtl/files.f)`. The machine
was shared with a release run. Seeds 2 and 3 of the old RTL were stopped after
15 minutes in placement. The later runs were stopped after 2,500 iterations of
the static placer, because the runs that place legalise the EBRs after 490 to
560 iterations. Every stalled run had its EBR overlap stuck at 21.4% or 28.6%,
as in the earlier ranker sections. Seeds 4 to 6 go beyond the three that were
asked for. We added them because two of the three old runs stalled.

| Seed | Before (7e93f53) | Worst path before | After | Worst path after |
|---|---|---|---|---|
| 1 | 102.32 MHz | `merge_q` to `share_row` | stalled | |
| 2 | stalled | | 105.14 MHz | `list_index1` to `share_row`, 9.51 ns |
| 3 | stalled | | 103.12 MHz | `merged_index3` to `share_row`, 9.70 ns |
| 4 | 106.39 MHz | `ahead_ready` to the reset of result buffer 15, 9.40 ns | 105.70 MHz | `merged_index4` to `share_row`, 9.46 ns |
| 5 | stalled | | not run | |
| 6 | stalled | | not run | |

| Ranker, synthesis of the same runs | Before | After |
|---|---|---|
| LUT4 sites (`flow/unit_area.py`) | 6,739 | 6,976 (+237, +3.5%) |
| LUT4, CCU2C, DPR16X4 | 4,459, 216, 308 | 4,696, 216, 308 |
| Flip-flops | 2,600 | 2,636 (+36) |
| LUT4 (nextpnr) | 6,981 | 7,218 |
| EBR | 28 | 28 |

The 107 MHz aim is still missed on every seed that placed. The merge flag is
gone from the worst paths. They now run from a list entry or the new entry's
indices through the compare (six LUT levels) and the row update (three) into
a share bit, with 7.3 to 7.5 ns of routing:

```
  clk: 9.70 ns (2.19 logic, 7.50 routing)
    from merged_index3_TRELLIS_FF_Q_1.Q
    to   share_row_TRELLIS_FF_Q_23.DI
```

The gain cannot be told from the spread between seeds. Before the change
seed 4 reached 106.39 MHz on the round robin path, and after it the best seed
reached 105.70 MHz. In every netlist we synthesized, before and after, the
deepest endpoints sit at 11 LUT4 levels, among them share bits, the output
slots, the walk and the round robin. We think ABC's area recovery lets the
compare and the row update grow to that depth whatever the RTL leaves them,
so they would only get shorter with the other three. This was not shown.

Tried and dropped, seed 1 unless named:

- the whole insertion decode (place, shift, insert) per row from its copy:
  +925 to +973 LUT4, 96.97 MHz, limited by the suffix OR of `position_q`
  into the list slot enables
- row copies with the per-row select but without the index copies: 99.41 MHz,
  and 105.42 MHz on seed 2
- the match position kept as a registered thermometer as well, to remove
  that suffix OR: 98.87, 100.76 and 104.52 MHz on seeds 1 to 3, seed 1
  limited by the new register's own input (10.11 ns)
- the merge-late compare without any copies: seed 1 stalled in three netlists

### Checks

- `tb/core/back/run.sh all` in Icarus and in Verilator: 53 passed, 0 failed
  each, with all 18 ranker runs. `tb/core/back/run.sh selftest` (Icarus):
  6 passed. The ranker bench also passes on the `window_39` to `window_41`
  cases of a later commit (7, 9 and 7 checks).
- `make sim` (`tb/top/run.sh ci`): every run passed with 0 failed checks,
  and the six runs that must fail did (23 min 26 s). `make lint` passes.
- A Yosys equivalence check compared the ranker of 7e93f53 with the change,
  with the RAM wrappers as black boxes and their read data left free, and
  the row copies tied to `merge_q` (`equiv_make`, `equiv_add`,
  `equiv_simple -seq 2`, `equiv_induct`). It proved 7,689 of 7,689 `$equiv`
  cells. Three planted faults in the row select were each caught with 120
  share bits unproven: single compare only, merged compare only, and no
  sharing. This check is not in the repository.
- The unit bench caught only the last of these planted faults (`rank_limits`,
  5 failed). With the single-only or merged-only select every case passes,
  so no vector case has a merged entry whose sharing differs from its single
  form. That part of the change rests on the equivalence check alone.

Not run: `make unit-timing` as a whole, the whole-image synthesis, and place
and route. The fault campaign was not run either. The new registers are
datapath registers outside the protected state.

The change was not merged, because its gain cannot be told from the spread
between seeds while it adds 237 LUT4 sites, so the ranker of the repository
is still that of 275d2ee. A Yosys equivalence check of the two rankers proved
7,689 of 7,689 points equal, and the ranker bench and `make sim` passed on
the branch.

## Processing units on a73c305

The seed engines now keep their own triplicated copy of the cut limits, and the
rank tree has a second extra node in the control block (96cbe84). We timed the
four processing units that these changes or the match engine change of
ee4de41 touch, each alone with `flow/ooc_timing.sh UNIT 107 DIR $(cat
rtl/files.f)` on seed 1, side by side with four place-and-route seeds of the
whole image. The other units were not run again.

| Unit | 52d7764 | a73c305 | Worst path starts at | Result |
|---|---|---|---|---|
| seed engine | 154.77 MHz | 153.75 MHz | `inner_raw` | pass |
| control | 117.05 MHz | 113.19 MHz | `monitor_crossing.sync_b` | pass |
| match engine | 116.05 MHz (111.56 on ee4de41) | 111.56 MHz | `g_store[0].g_built.written` | pass |
| ranker | 102.32 MHz | 102.32 MHz | `merge_q` | fail against 107 |

The ranker's RTL has not changed since 275d2ee, and its figure repeats to the
hundredth. The cut copy does not appear on the seed engine's worst path.

## Transmit side after the held line (eff4c54)

The held transmit line of eff4c54 added a `started` bit to the frame state, set
from the next count. We timed `tx_side_core` alone on seed 1 with
`flow/ooc_timing.sh tx_side_core 160 DIR $(cat rtl/files.f)`, with and without
`--lane-columns`, on the RTL of 03dadad and again with `started` taken from the
state before the step. Both ran beside four place-and-route seeds of the whole
image.

| Run | 03dadad | `started` from the state before the step | Before eff4c54 |
|---|---|---|---|
| alone | 182.98 MHz | 178.83 MHz | 178.03 MHz |
| in the lane columns | 153.94 MHz | 156.45 MHz | 165.07 MHz |

```
Info:   clk-to-q  0.40  0.40 Source frame_state.copy_a.q_TRELLIS_FF_Q_1.Q
Info:                          Sink frame_state.copy_b.q_TRELLIS_FF_Q_9.DI
Info: 1.65 ns logic, 4.84 ns routing
```

On 03dadad the worst path in the columns ran from copy a through copy b's voter
and six LUTs of the next state into the `started` bit of copy b (6.50 ns). The
bit now follows from the current count (58 with the counter loaded and no
reload), or from a load when the load count is 59. The two forms of the step
function gave the same next state for every state with a count up to 59 and
every input, for load counts 5, 9 and 59 (122,880 inputs each, a throwaway
Icarus bench that is not in the repository), and the same bench with the
count 57 in place of 58 reported 880 differences. `tb/lane/run.sh sim` and
`bad` passed. The worst path in the columns is now the count itself, from copy
a through copy b's voter, the strobe choice and the count's carry into copy b
(6.39 ns, 4.74 ns of routing), and the unit still misses 160 MHz in the
columns by 0.14 ns. Both runs also fail the report's crossing rule on the
unconstrained `fb_clk`, as before.

## Ranker with the count through a variable (f044cea)

The ranker now counts the kept entries ahead of each position through a
variable, because Icarus 13 miscounted the narrow expression
(`runs/simulation/bench_scheduling.md`). We timed it alone with
`SEED=N flow/ooc_timing.sh ranker 107 DIR $(cat rtl/files.f)` on seeds 1 and 2,
beside two place-and-route seeds of the whole image and the CI checks.

| Seed | Fmax | Worst path |
|---|---|---|
| 1 | 105.63 MHz | `merge_q` into `share_row` (9.47 ns, 7.27 ns of routing) |
| 2 | 98.70 MHz | `merge_q` into `share_row` |

Both miss 107 MHz. The worst path is the one of 275d2ee, and 102.32 MHz on
seed 1 before the change lies inside the spread of the two seeds, so the
change neither caused nor cured the miss.

## Transmit side with the frame period flags in the copies (6841ec3)

The flags `window`, `window_end`, `seen` and `heard` moved into the triplicated
frame state, which is now 14 bits. The same two runs as above, on seed 1:

| Run | 626cd82 | 6841ec3 |
|---|---|---|
| alone | 178.83 MHz | 168.32 MHz |
| in the lane columns | 156.45 MHz | 146.95 MHz (1,063 LUT4, 543 flip-flops) |

```
Info:   clk-to-q  0.40  0.40 Source frame_state.copy_a.q_TRELLIS_FF_Q_13.Q
Info:                          Sink frame_state.copy_c.q_TRELLIS_FF_Q_6.DI
Info: 1.84 ns logic, 4.97 ns routing
```

The worst path in the columns now starts at the `window` bit of copy a and runs
through copy c's voter into the reload condition and the count (6.80 ns). The
single `window` register used to feed that condition directly, so the voter
adds one LUT and its route. The unit misses 160 MHz in the columns by 0.55 ns
and meets it alone. The whole image was not placed with this change, and its
worst lane paths on 03dadad are not in the transmit side (`runs/pnr/record.md`).

## Transmit side copies with their own next state (07fac3f, 4b1c227)

We repeated the runs of the previous section on fe97bf5, whose transmit side is
that of 6841ec3, with `SEED=N flow/ooc_timing.sh [--lane-columns] tx_side_core
160 DIR $(cat rtl/files.f)` on seeds 1 and 2. Seed 1 gave the same 146.95 MHz in
the columns. Each copy did step from its own voter, but the step was plain
logic outside the kept `tmr_cell`, so the region rule left it free. The placer
put it beside the columns (X 7 and 12 on seed 1), and `copy_buffers.py` gave
each of the 42 frame state flip-flops a buffer LUT in its column, because its
input came from outside the region. Seed 1's worst path ran from copy a's
`window` bit to copy c's voter at X 8, out to X 7 and X 12 for six LUTs and
back through the buffer:

```
Info:   clk-to-q  0.40  0.40 Source frame_state.copy_a.q_TRELLIS_FF_Q_13.Q
Info:    routing  0.92  4.20 Net frame_next_LUT4_Z_2_C[2] (7,92) -> (12,92)
Info:    routing  0.77  6.51 Net frame_next[6] (12,93) -> (9,92)
Info:      logic  0.18  6.69 Source $region_buffer_15.F
Info: 1.84 ns logic, 4.97 ns routing
```

The fix came in two steps, each with every output unchanged on every tick:

- 07fac3f: each copy is a kept `tx_frame_copy` with its register, its voter
  and the next-state logic, in the way of `sequencer_copy`. The whole step is
  then placed in the copy's column. The buffers went from 54 to 12, which are
  those of the pick state and the page count chains. The worst path moved to
  the count voted by copy a, through the character schedule decode into
  `enc_now` (5.93 ns). Synthesis shared that decode with the read plan, six
  LUTs deep.
- 4b1c227: the encoder and gearbox strobes depend only on the count modulo 5,
  so each copy keeps that phase (3 bits, `frame_state` now 17 bits) and the
  strobes are decoded from the voted phase in one LUT. `header_tick` and
  `picking` are set from the count before the step and the load condition
  instead of copy a's next count. The two forms are equal for every count,
  and the change took two LUT levels off the path. The worst paths are now
  inside an encoder (seed 1) and the read plan decode from the voted count
  (seed 2):

```
  sclk: 5.65 ns (1.48 logic, 4.18 routing)
    from lane[2].encoder.byte_next_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2.Q
    to   lane[2].encoder.six_minus_q_TRELLIS_FF_Q_2_DI_LUT4_D_Z_CCU2C_A1_S0_LUT4_D_1_Z_TRELLIS_FF_DI.DI
  sclk: 5.64 ns (1.65 logic, 3.99 routing)
    from frame_state.copy_b.q_TRELLIS_FF_Q_7.Q
    to   ref_orbit_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_Q.DI
```

| Run | fe97bf5 | 07fac3f | 4b1c227 |
|---|---|---|---|
| columns, seed 1 | 146.95 MHz | 168.49 MHz | 176.87 MHz |
| columns, seed 2 | 158.38 MHz | 166.28 MHz | 177.27 MHz |
| alone, seed 1 | 168.32 MHz | 168.10 MHz | 180.64 MHz |
| alone, seed 2 | 178.92 MHz | 165.59 MHz | 171.61 MHz |
| LUT4, CCU2C, flip-flops (synthesis) | 939, 18, 543 | 954, 18, 543 | 943, 18, 552 |
| LUT4 (nextpnr, columns, seed 1) | 1,063 | 1,036 | 1,025 |
| Copy buffers | 54 | 12 | 12 |

Every run of 4b1c227 meets 160 MHz on the lane clock, and seeds 3 and 4 in the
columns gave 183.39 and 176.40 MHz (not run on fe97bf5). As before, every run
fails only the report's crossing rule on the unconstrained `fb_clk`. The
fall of 07fac3f on seed 2 alone (165.59 MHz) was the schedule decode, which
4b1c227 removed. `scripts/check_tmr.py` on the netlist of each run passes:

```
check_tmr: PASS 2 triplicated groups (tmr_cell 1, tx_frame_copy 1), 60 flip-flops in copies, 1 synchronizer groups, 0 tree nodes, 0 errors
```

With the LUTs of copy a's `tx_frame_copy` deleted from that netlist, it
fails with three errors, among them `frame_state.copy_a: no voter logic`.

### Checks

`tb/lane/run.sh proof` (new, in `make unit-lane`) proves with SymbiYosys and
k-induction that `tx_side_core` gives the outputs of the side of fe97bf5, kept
as `tb/lane/tx_side_core_reference.sv`, on every tick after a reset, for every
input. It runs at `TX_FRAME_OFFSET` 52 (the image) and 2 (load count 59), in
about 50 s each. The page RAMs are replaced by a flip-flop model with both ports
on the lane clock, so that their words can be compared. The invariants tie
every register of the two sides together, and each copy's phase to its count
modulo 5. A copy that loads one count late from the strobe fails in the base
case at step 2, and so did a phase loaded one step off, which was tried once
by hand. The proof does not cover the write port on its own clock, which
`tb_ram_crossing` and the benches cover.

`tb/lane/run.sh lint`, `sim`, `bad` and `flags` pass on both commits. On
4b1c227 `tb_tx_frame_flip` flips 1,440 bits in 51 cycles with no lane or frame
state difference, and the same phase bit flipped in two copies (`+double=14`,
now in `bad`) fails.

`tb/top/run.sh ci` (the runs of `make sim`) passed on 4b1c227 in 28 minutes,
in a copy of the script that runs the table and register checks in series
instead of beside the others, to stay on two cores. All 32 runs passed, and the
six that must fail did. `scripts/fault_campaign.py ci` (the runs of `make
campaign-ci`, built with `-j 2` and run as two jobs) passed with 5,631
protected flip-flops in its list, 540 protected flips and both planted faults
caught. Its first attempt failed on its own `bad_name` self-check, because
changing `-j 3` to `-j 2` left a stray `2` in the self-check's lint command.

Not run: `make unit-timing` as a whole, the whole-image synthesis, `make
check-tmr` and place and route of the image. The image's transmit encoder paths
(9.08 ns on seed 4 of 7b6602b) lie inside the encoders and were not changed.
Each copy now takes 50 LUT4 and 3 CCU2C in the side rows of its lane column
(Y 83 to 93), against 14 voter LUTs before, and the image placement was not run
to show that they fit. `tb/lane/run.sh equiv` was not run, because its
transmit reference has the ports of d9e6dff. The full fault campaign was not
run. The proof covers runs from reset without upsets. Single upsets of the new
phase bits are covered by `tb_tx_frame_flip` alone.

## Router group select, projection page and ranker pick (RTL of cab490c)

The last routed runs of the image (`runs/pnr/record.md`, 7b6602b) missed the
processing clock by up to 0.92 ns on three paths: the router's group select
into `outer_code` (13.42 ns with 10.87 ns of routing, seed 3), the ranker's
`left` into the output reset of result buffer 13 (12.52 ns with 9.69 ns of
routing, seed 2), and a projection unit's `par_page` into a match engine's
`overflow_page` (12.72 ns, seed 4). We changed the three units so that each
of these paths starts from registers that serve fewer loads or passes through
fewer LUTs. Every output keeps its value on every tick and no latency was
added.

### Causes and changes

**Router.** `stage_group` (3 bits) selected one of six mailbox words for each
of the four layers, so three flip-flops drove the 36-bit selects of all
layers, the lane usable and slot mask selects, and the index field of every
layer code, and the selected stub then went through the SECDED encoder. Each
layer now has its own one-hot copy of the group (`g_layer[l].group_hot`),
decoded from `read_group` one tick ahead. The copies sit in an `always_ff`
with a `keep` attribute. Without it Yosys merged the four copies into one (7
flip-flops instead of 28 in the synthesized router). The index part of each
layer code is coded a tick ahead from `read_group` and `read_slot` and added
to the code of the stub, since the code is linear. Group 6 is the idle value
after the last read. The old select then took lane 0 of the layer above, and
for layer 3 a lane that does not exist, so the one-hot select keeps lane 0 of
the layer above for layers 0 to 2 and takes no lane for layer 3.

**Projection unit.** `pj_page` and `par_page[1:0]` are loaded from the same
stage, so synthesis merged them into one register. That register drove the
write addresses, fill counts and overflow flags of the 9 to 13 match engines
that hold a store for the unit, and the parameter stores in the ranker. The
unit now has a kept page and clear for each layer (`pj3_page`, `pj4_page`,
`pj3_clear`, `pj4_clear`) and a kept `par_page`. A keep on the layer copies
alone was not enough, because Yosys then merged `par_page` into them.

**Ranker.** The pick of the next take (`pick_following`) resets the output
register of every result buffer but one, so its 16 outputs go to 16 EBRs that
the image spreads over the block RAM rows. In the synthesized ranker it was 8
to 10 LUT levels deep, with `limit`, `left`, `sweep_up`, `latched_fill` and
`ahead_fill` among the deepest sources. Every flag of the round robin that is
known one tick early is now registered with its source (`left_any`,
`ahead_any`, `take_spare`, `take_more`, the last sweep of each engine
`fill_last`, the fill compares `ahead_one` and `ahead_two`). The engines below
each engine with a bit set are kept as registered prefixes of `left` and
`ahead_ready` (`left_below`, `ahead_below`), so the second engine of either
vector takes one LUT per engine. The remaining prefixes are parallel, four
levels deep. `pick_following` is now 5 to 8 LUT levels deep:

| Levels into the buffer resets | 5 | 6 | 7 | 8 | 9 | 10 |
|---|---|---|---|---|---|---|
| fe97bf5, buffers | 0 | 0 | 0 | 12 | 3 | 1 |
| cab490c, buffers | 1 | 4 | 10 | 1 | 0 | 0 |

A bit of `left` now reaches only the reset of its own buffer, so a copy of
`left` per buffer group would have no group to serve and was not made. The
deepest inputs are now the voted schedule (the strobe decision) and the
prefix of the next sweep. The merge flag path into the share matrix, which
limits the ranker out of context, was not changed.

### Results

`SEED=N flow/ooc_timing.sh UNIT 107 DIR $(cat rtl/files.f)`, before on the
RTL of fe97bf5 and after on cab490c. Out-of-context runs place the unit alone
and do not show the block RAM placement of the image, so they cannot show
the ranker's reset fan-out or the routes from the projection units to the
match engines. A run is stopped as stalled once the static placer passes
2,500 iterations without legalising the EBRs, as in the ranker sections
above. Seeds 3 and 4 of the ranker were added because a seed stalled on each
side.

| Router | Before | Worst path before | After | Worst path after |
|---|---|---|---|---|
| seed 1 | 121.18 MHz | `stage_group` to `outer_we`, 8.25 ns | 140.08 MHz | `group_hot` of layer 1 to `outer_we`, 7.14 ns |
| seed 2 | 121.02 MHz | `stage_group` to `inner_code`, 8.26 ns | 131.72 MHz | `group_hot` of layer 1 to `outer_we`, 7.59 ns |

| Ranker | Before | Worst path before | After | Worst path after |
|---|---|---|---|---|
| seed 1 | 105.63 MHz | `merge_q` to `share_row`, 9.47 ns | 108.15 MHz | `merge_q` to `share_row`, 9.25 ns |
| seed 2 | 98.70 MHz | `merge_q` to `share_row`, 10.13 ns | stalled (EBR overlap 21.4%) | |
| seed 3 | 105.45 MHz | `ahead_ready` to the read address of buffer 3, 9.48 ns | 111.67 MHz | `item_c` to `share_row`, 8.95 ns |
| seed 4 | stalled (EBR overlap 21.4%) | | 108.05 MHz | `quality_merged_c` to `share_row`, 9.26 ns |

```
  clk: 9.48 ns (2.01 logic, 7.47 routing)              fe97bf5, seed 3
    from ahead_ready_TRELLIS_FF_Q_15.Q
    to   g_buffer[3].buffer.mem.0.0.ADB9
  clk: 9.25 ns (1.84 logic, 7.41 routing)              cab490c, seed 1
    from merge_q_TRELLIS_FF_Q.Q
    to   share_row_TRELLIS_FF_Q_93.DI
Info: Max frequency for clock 'clk': 108.15 MHz (PASS at 107.00 MHz)
```

The router gains 10 to 19 MHz. Every ranker seed that placed after the change
meets 107 MHz, and the round robin is off its worst paths, but the remaining
worst paths are the share matrix paths of the earlier sections, so the
figures mostly show the spread between placements.

| Unit, synthesized alone | LUT4 sites before | LUT4 sites after | Flip-flops before | Flip-flops after |
|---|---|---|---|---|
| router | 2,794 | 2,615 | 1,827 | 1,886 |
| projection unit (one of six) | 435 | 438 | 503 | 508 |
| ranker | 6,766 | 7,030 | 2,600 | 2,712 |

The sites are counted by `flow/unit_area.py` on the synthesis of each run.
Over the image the change adds about 100 sites and 200 flip-flops.

In the synthesis of the whole image (`make synth`, counted by
`flow/unit_area.py`) the image has 61,821 LUT4 sites and 50,218 flip-flops
(46,773 LUT4, 4,506 CCU2C, 200 DP16KD). The ranker takes 7,939 sites and 2,712
flip-flops, the router 2,354 and 1,845, and the six projection units 2,548 and
3,056. The image was not synthesized before the change, so these figures have
no partner. In that netlist all 28 flip-flops of the router's one-hot copies
are present, each match engine of layer 3 takes its page from the `pj3_page`
registers and each of layer 4 from `pj4_page`, the two clear copies of each
projection unit drive the engines of one layer each, and `par_page` has its
own three flip-flops. `scripts/check_tmr.py` passes on it:

```
check_tmr: PASS 133 triplicated groups (clock_monitor_copy 1, sequencer_copy 1, tmr_cell 131), 5409 flip-flops in copies, 17 synchronizer groups, 171 tree nodes, 0 errors
```

### Checks

- The router against the router of fe97bf5 (`tb/core/front/router_equiv.sby`,
  kept reference `tb/core/front/router_reference.sv`) by k-induction, every
  output on every tick, in `make unit-front`. The reference leaves layer 3's
  code undefined in the tick after group 6, so that code is not compared
  there, and the reference lane is assumed to exist. A copy whose layers
  ignore group 6 fails in the base case.
- The ranker's round robin against the ranker of fe97bf5
  (`tb/core/back/ranker_equiv.sby`) by k-induction, in `make unit-back`. It
  compares the buffer resets and read addresses, the fill read page and every
  signal that the round robin passes to the rest of the ranker, whose code is
  the reference's, and it relates each new flag and prefix to the reference's
  registers. The RAM wrappers are free models, and the page fill reads of the
  two rankers are tied together. A copy that takes a fill of three for two
  fails in the base case. A first form that compared the outputs and the
  whole list and share state as well passed its base case, but its induction
  ran out of its 20-minute limit, so it was cut down to the round robin.
- `make unit-front` (router 21 passed, seed 19, projection 21, the four-state
  front-end run, the router proof) and `make unit-back` (lint, 62 passed with
  the ranker's 20 cases and its late window run, 7 self-tests failed as
  expected, the ranker proof) pass, and so do `tb/core/back/run.sh rank` in
  Verilator (20 of 20) and `make lint`. The ranker bench's check of the pick
  sent to the buffers now finds the lowest engine itself, because the signals
  it read are gone. The projection bench checks on every tick that the layer
  4 page and clear equal those of layer 3.
- `make sim` (`tb/top/run.sh ci`) passed in 20 min 10 s with its jobs held to
  two cores: every run passed with 0 failed checks, the six runs that must
  fail did, and the four-state run passed (5 passed, 0 failed).

Not run: place and route of the image, so none of the three image paths is
measured after the change, and the out-of-context figures above say nothing
about the block RAM placement that made them long. The whole fault campaign,
`make campaign-ci`, coverage and `make unit-timing` as a whole were not run
either. The new registers are datapath registers outside the protected
state, and no `tmr_reg` was changed.

## Reference lane select of the side reference (RTL of 3cedb2d)

In the latest routed image the worst left lane-clock path took 9.86 ns (1.48
ns logic, 8.39 ns routing) against the 8.33 ns tick. It started at a
flip-flop of `reference_left`'s 5-bit lane number, which synthesis had named
after a `strobe_sync` net. The number went through the 12:1 select
of `local_strobe` into the source copy a of `reference_right_crossing`:

| Cell | Tile |
|---|---|
| lane number flip-flop of `reference_left` | X 7, Y 83 |
| frame strobe LUT of rx[2] and one LUT more | X 17, Y 38 |
| LUT | X 17, Y 60 |
| `reference_left.local_strobe` LUT | X 7, Y 60 |
| `reference_right_crossing.source_state.d` LUT | X 7, Y 84 |
| region buffer and `source_state.copy_a` flip-flop | X 3, Y 84 |

The number is loaded beside the chains of its crossing in the side rows (Y
83 to 93), while the twelve frame strobes come from the lane group rows (Y 36
to 81). In the synthesized unit two of its bits drove 12 LUTs each and two
more 6 each, so the placer could not keep them near any one lane, and the
path ran up to Y 38 and back down to Y 84.

### Change

`side_reference` now holds the reference lane as `lane_hot`, one flip-flop
per lane of its side. It is loaded under the same condition as the number
was, when the voted number equals the sample before it, and bit k is set when
the number is `FIRST_LANE + k`. The reset value is the decode of lane 0, so
bit 0 on the left and no bit on the right. `local_strobe` is the OR of
`lane_hot & lane_strobe`, and `ref_orbit` takes `lane_orbit` through the same
bits. Each bit now drives two LUTs, those of its own lane's strobe and orbit
flag. No latency was added.

`side_reference` synthesized alone (`read_slang`, `synth_ecp5 -nowidelut`):

| | 9d99495, left | 3cedb2d, left | 9d99495, right | 3cedb2d, right |
|---|---|---|---|---|
| flip-flops | 49 | 56 | 49 | 56 |
| LUT4 | 36 | 44 | 35 | 44 |
| select flip-flops, largest fan-out | 5, 12 | 12, 2 | 5, 12 | 12, 2 |
| LUT levels, select to `local_strobe` | 3 | 2 to 3 | 2 to 3 | 2 to 3 |
| LUT levels, `lane_orbit` to `ref_orbit` | 3 | 4 | 3 | 4 |

The flip-flops exist without the `keep` attribute as well (56 in both forms),
but without it their nets lose the name `lane_hot`, so the attribute was kept
for the timing and campaign reports. In the image synthesis (`make synth`,
46,833 LUT4, 4,498 CCU2C, 50,274 flip-flops, 200 DP16KD, 88 MULT18X18D) all
24 flip-flops are present, `reference_left.lane_hot[0]` to `[11]` and
`reference_right.lane_hot[0]` to `[11]`, and `scripts/check_tmr.py` passes:

```
check_tmr: PASS 133 triplicated groups (clock_monitor_copy 1, sequencer_copy 1, tmr_cell 129, tx_frame_copy 2), 5427 flip-flops in copies, 17 synchronizer groups, 171 tree nodes, 0 errors
```

The image was not synthesized before the change in this session, so those
figures have no partner.

`lane_hot` is datapath, like `lane`, `lane_last` and `lane_ready` before it.
The protected list of the specification (Single-upset protection) names the
lane alignment state and the strobe crossings but not the lane number in the
sides. The reference choice itself is triplicated in the processing domain
and reaches each side through the three voted chains of `lane_crossing`,
which are protected. The two samples agree on every tick of normal operation,
so a flipped bit is replaced on the next tick.

### Other selects among the lanes

On the lane clocks nothing else selects among the twelve lanes' signals by a
register. `rtl/top/extender_top.sv` reads `lane_strobe` and `lane_orbit` only
in the two `side_reference` instances, and `lane_aligned` only in the 12-bit
flag registers of each side, bit for bit. The transmit sides read only
`ref_strobe` and `ref_orbit`, and `lane_error_line` has no reader. The right
side's select is the same module and changed with it. The reference select in
the processing domain (`reference_select`) already uses a registered one-hot
select.

### Checks

- `tb/lane/run.sh proof` proves `side_reference` against the module of
  9d99495, kept as `tb/lane/side_reference_reference.sv`, by k-induction
  (SymbiYosys, depth 4). It compares `local_strobe`, `ref_strobe` and
  `ref_orbit` on every tick from a reset, with every input free and resets in
  traffic, at `FIRST_LANE` 0 and 12. The invariants tie `lane_hot` to the
  decode of the reference's number and every other register to its twin. A
  left copy that resets to no lane and a right copy that decodes the number
  without `FIRST_LANE` fail in the base case:

```
pass  proof_side_left: k-induction
pass  proof_side_right: k-induction
pass  proof_side_plant_reset: caught, 0:00:00  Assert failed in side_reference_equiv: side_reference_equiv.sv:45.15-45.50 (_witness_.check_170)
pass  proof_side_plant_decode: caught, 0:00:00  Assert failed in side_reference_equiv: side_reference_equiv.sv:60.7-60.47 (_witness_.check_180)
```

- `tb/lane/run.sh lint`, `sim` (13 runs, `tb_tx_peer` with its two linked
  `side_reference` instances among them), `bad` (17 caught), `flags` (112 of
  112 flag upsets within the datapath rule) and `proof` (the transmit side's
  three tasks and the four above) pass. Lint of `side_reference` at
  `FIRST_LANE` 12 was run by hand and passes.
- `tb/top/run.sh ci` passed in 1,400 s from a copy of the checkout whose
  script runs the table, register and limit groups in series in one
  background job, to stay on two cores. All 32 runs passed, the six that
  must fail did, and the four-state run passed (5 passed, 0 failed). The
  three reference runs (reference lanes, lost commas and early frames on
  lane 0) change the reference lane in traffic.
- `scripts/fault_campaign.py ci` passed in 722 s (build 476 s), from the same
  copy with Verilator at `-j 2` and `--jobs 2`. Its list holds
  `reference_left.lane_hot` and `reference_right.lane_hot` as datapath
  variables of the top level, and the six chain stage variables of each
  side's `lane_crossing` as protected. The short form flips no top-level
  datapath register, so it did not flip `lane_hot`. Among its 540 protected
  flips were three chain stages of the lane number (`reference_left` sync_c
  stage 1 and `reference_right` sync_a stage 0 and sync_c stage 1), and among
  its 24 timed crossing flips the source copies a and c and the relay of
  `reference_right_crossing`. Every run passed and both planted faults were
  caught.
- `scripts/fault_campaign.py full` passed in 1,901 s (build 633 s) in the
  same copy, on the elaborated netlist of the image synthesis above. Its
  top-level run flipped bit 6 of `reference_left.lane_hot`, bit 7 of
  `reference_right.lane_hot` and two bits of `reference_left.lane_last`, among
  24 flips with no output change. Neither `lane_hot` flip touched a reference
  bit, because the campaign's events keep the reference on lane 0 and bit 7
  on the right stands for lane 19. Every run passed, and the three planted faults were
  caught, the double flip again only by its flips not being applied:

```
datapath_top       24 pass          197s  no change 24
protected       10815 pass          202s  corrected 20206, tables_repaired 4864, tables_flipped 4864
campaign full: 1901 s in all
fault_campaign: PASS full
```

- `make lint` passes, and `make pack` packs the image synthesis above
  (65,738 of 83,640 TRELLIS_COMB, 50,274 TRELLIS_FF).

Not run: place and route of the image, which is the only evidence that
counts here. The path above is measured on the image before the change and
nothing is measured after it. Out-of-context timing of `side_reference` alone
would not show it, because the path is set by where the lanes and the side
rows lie in the image. The image run must show where the placer puts each
bit of `lane_hot`, the new load path from the chains in the side rows to
those bits, and the path that is left from each frame strobe through the OR
into the crossing's source copies in the side rows, which still spans the
lane groups. The orbit flags now reach `ref_orbit` through four LUT levels
in the unit synthesis against three before. `tb/lane/run.sh equiv`, `timing`
and `coverage`, `make unit-timing` and the netlist form of the campaign were
not run.

## Table port copies with their own next state (856d7b6, f37c8ee)

On the last routed image the worst processing path was 14.49 ns (3.61 ns
logic, 10.89 ns routing). That run is not in `runs/pnr/record.md` on this
branch, and its report lines are not kept here. The path ran from copy c of the table port state (X 84, Y 16) to
the voter of copy a (Y 6), through the increment and compare carry chains of
the scrub-due test, the `IDLE` branch of the state case, `next.op_table`, the
table select and the enable case, and back through a region buffer into
copy c (Y 15). The port kept its state in one `tmr_reg`, so one next state
computed from copy a's vote fed all three copies and every tick crossed the
control bands twice. The late scrub-due compare entered the deepest part of
the logic.

Two changes, each with every output of the port unchanged on every tick:

- 856d7b6: the next state is built for each outcome of `IDLE` (stay, SPI
  access, scrub read) from the vote alone, and the request and scrub-due
  compare pick one at the end. The timer is held as `elapsed`, the ticks since
  the last scrub plus one, so the compare has no increment in front of it.
- f37c8ee: the state moves into three kept `table_port_copy` instances, each
  with its voter and its own next-state logic, as in `sequencer_copy`. The SPI
  decode, encoder and access enables are shared, and the port outputs are
  decoded from copy a's vote outside the copies. `elapsed` stops at 65,535
  (16 bits), where every interval is due, so the port state keeps its 126 bits.

A due bit registered a tick ahead was not used. `SCRUB_INTERVAL` is written
by SPI at any tick, and the port does not see the value of the next tick, so
such a bit would be wrong in the tick after a write. `elapsed` is compared
with the register of the same tick, as the timer was.

Out of context the control block is placed freely and its copies end up side
by side, so the band crossings of the image do not appear. We added
`--control-bands` to `flow/ooc_timing.sh` (`flow/control_bands.py`), which
keeps every copy cell in its control region of `flow/regions.py` with the
buffers and mover of the image flow. On 9d99495 it gives the image's path
shape: copy c to copy a's voter, two carry chains, four LUTs, a region buffer
and copy a's enable flip-flop. The runs on 9d99495 and 856d7b6 took the RTL
of those commits with the flow scripts of cf41fa9. The rest of the image
(tables, engines, lanes) is absent from these runs too.

### Results

`SEED=N flow/ooc_timing.sh [--control-bands] control 107 DIR $(cat rtl/files.f)`,
processing clock, target 107 MHz:

| Run | 9d99495 | 856d7b6 | f37c8ee |
|---|---|---|---|
| free, seed 1 | 111.53 MHz | 115.74 MHz | 114.04 MHz |
| free, seed 2 | 110.01 MHz | 120.08 MHz | 118.05 MHz |
| bands, seed 1 | 92.29 MHz | 92.39 MHz | 104.10 MHz |
| bands, seed 2 | 92.48 MHz | 102.17 MHz | 110.58 MHz |
| LUT4, CCU2C, flip-flops (synthesis) | 6,055, 417, 5,119 | 6,189, 416, 5,122 | 7,004, 457, 5,119 |
| LUT4 (nextpnr, bands, seed 1) | 8,209 | 8,344 | 8,888 |
| copy buffers | 932 | 935 | 554 |

The band runs fail 107 MHz on every seed before the change and on seed 1 after
it. On 9d99495 and 856d7b6 the worst path in the bands is the table port
state on both seeds. With the copies it is the outputs decoded from copy a's
vote into the ECC counter (seed 1) and the spy trigger into the spy verdict
(seed 2):

```
  proc_clk: 10.84 ns (3.01 logic, 7.83 routing)              9d99495, bands, seed 1
    from tables.port_state.copy_c.q_TRELLIS_FF_Q_50.Q
    to   tables.port_state.copy_a.q_TRELLIS_FF_Q_89.M
  proc_clk: 9.61 ns (1.84 logic, 7.77 routing)               f37c8ee, bands, seed 1
    from tables.copy_c.q_TRELLIS_FF_Q_92.Q
    to   registers.uncorrectable_counter.count.copy_c.q_TRELLIS_FF_Q_12.DI
  proc_clk: 9.04 ns (2.91 logic, 6.14 routing)               f37c8ee, bands, seed 2
    from registers.spy_trigger_reg.value.copy_b.q_TRELLIS_FF_Q_15.Q
    to   spy.verdict.copy_a.q_TRELLIS_FF_Q_2.M
```

Logic depth into the 40 enable flip-flops of copy c. The first row is the
worst enable path of the timing reports. The other rows count LUT4 levels,
with the voter, on the synthesized block (`flow/logic_depth.py`), because
after the change no enable path is the worst path of a band run.

| Enable path | 9d99495 | 856d7b6 | f37c8ee |
|---|---|---|---|
| timing report | voter, 2 carry chains, 4 LUT4, buffer (bands, seed 1) | voter, 1 carry chain, 4 LUT4, buffer (bands, seed 1) | voter and 8 LUT4 from the held word (free, seed 1, 8.77 ns) |
| from the timer or `elapsed` | 6 LUT4, 1 chain | 5 LUT4, 1 chain | 5 LUT4, 1 chain |
| from any port state bit | 8 LUT4 | 8 LUT4 | 9 LUT4 |
| from the SPI execution state | 7 LUT4 | 6 LUT4 | 7 LUT4 |

The depth in levels hardly moved. Synthesis (ABC9) takes the compare output
for as early as any register and maps the late pick into the middle of the
enable logic. Kept nets around the pick (tried on 856d7b6) did not hold the
structure, added 127 LUT4 and gave 11.39 ns in the bands on seed 1. The
copies help because every level of a copy's step is placed in its own band,
and the buffers on the port state (378 of them) are gone.

The copies cost LUTs. `table_port` synthesized alone takes 1,222 LUT4 sites
on 9d99495, 1,304 on 856d7b6 and 2,151 with the copies (about 515 per copy,
126 of them the voter), counted by `flow/unit_area.py`. In the packed block
the 378 buffers that are no longer needed take back part of it, for a net of
about 680 LUT4 (8,209 to 8,888).

In the synthesis of the whole image on f37c8ee (`make check-tmr`, which runs
`make synth`, 9.5 minutes on one core) the image has 62,909 LUT4 sites and
50,260 flip-flops (47,785 LUT4, 4,544 CCU2C, 200 DP16KD, 88 MULT18X18D), of
which `control.tables` takes 2,120 sites and 1,218 flip-flops. The image was
not synthesized on 9d99495, so these figures have no partner.
`scripts/check_tmr.py` passes on it, with the table port as one more group of
kept copies:

```
check_tmr: PASS 133 triplicated groups (clock_monitor_copy 1, sequencer_copy 1, table_port_copy 1, tmr_cell 128, tx_frame_copy 2), 5427 flip-flops in copies, 17 synchronizer groups, 171 tree nodes, 0 errors
```

With the LUT4 cells of copy a's `table_port_copy` deleted from the control
block's netlist (free run, seed 1), it fails with two errors
(`tables.copy_a: peer_1 bits [0, 1, ...] read by no voter logic`).

### Checks

- `make unit-control` (`tb/control/run.sh`) passes on f37c8ee: lint, the
  table port proof by k-induction against `table_port_reference.sv` with the
  invariant tying `elapsed` to the reference's timer, the planted write-back
  enable of table 0 caught in the base case, and every bench with its break
  modes (sequencer 30,244 checks, reference 28,373, SPI 342, flip 33 with 551
  flips, spy 91, and all 19 break modes caught). The proof took 17 s.
  `tb_tmr_flip` flips every bit of the three `table_port_copy` registers, the
  16 bits of `elapsed` among them, and `tb_spi`'s held-word upset now forces
  `tables.copy_b.q`.
- The same run passes on 856d7b6. A first form of it kept `elapsed` as the
  lowest field of the state, and `tb_spi +break=held` was then not caught,
  because the bench flips bits 2 and 5 of the state by position and those had
  become `elapsed`. The field was moved above the held word before the commit.
- `make lint` passes on cf41fa9.
- Five runs of `tb/top/run.sh ci` on f37c8ee, built in Verilator with `-j 2`
  and run one at a time: `tables` (6,961 passed, 0 failed), `tables_skip`
  (must fail, 26 failed, first `ERROR table load: table 2 copy 0 word dd`),
  `spy` with registers (12,435 passed), `nominal` (475 passed) and `resets`
  (8,835 passed).
- `scripts/fault_campaign.py ci` (the runs of `make campaign-ci`) passes on
  f37c8ee in 666 s, in a copy that builds with `-j 2` and runs two jobs. Its
  list holds 5,631 protected flip-flops, as before the change, and 19 of its
  540 protected flips fell on the table port copies. Both planted faults were
  caught.

Not run: place and route of the image, so the 14.49 ns path is not measured
after the change, and the band runs leave out the image's other logic around
the bands. The fill of the bands with about 680 more LUT4 was not checked in
the image. The rest of `make sim`, the full fault campaign, coverage and
`make unit-timing` as a whole were not run. The decoder path from the held word into the write-back
enable (9 LUT4 in a copy) and the outputs decoded from copy a's vote are now
the deepest table port paths, and `scrub_interval` still reaches copies b and
c from copy a's voter of the configuration register.


## Reference choice with per-copy next state (b39d00a)

The last routed image (`runs/pnr/record.md`, 2ca1cef seed 2) had the reference
choice among its worst processing paths:

```
  proc_clk: 13.86 ns (2.56 logic, 11.31 routing), 2ca1cef seed 2
    from reference.choice.copy_b.q_TRELLIS_FF_Q_5.Q
    to   reference.choice.copy_c.q_TRELLIS_FF_Q_2.M
```

`choice` was a `tmr_reg` whose next state was computed once, outside the
copies, from the lane number voted by copy a. That number selected one of the
24 lane flags, so the tick ran from copy b's band to copy a's voter at X 64,
to the flag multiplexer at (43,29), back to the `lane_next` LUTs near Y 9 to
12 and through a region buffer into copy c's band. Only the voters were kept
in the bands, and the placer put the rest between the bands and the flags.

Each copy is now a kept `reference_copy` with its register, its voter and the
whole next-state logic, in the way of `sequencer_copy`, so the region rule
places the step in the copy's band. A copy holds 30 bits: the lane number, the
same lane one-hot and the loss flag. The chosen lane's flag is an AND-OR of
the lane flags with the voted one-hot word, so the number no longer goes out
to a multiplexer. Each copy reads the lane flags from the voter of its own
`flags_state` copy, which sits in the same band. The mux select is loaded from
copy a's voted one-hot word instead of a decode of the number. Every output is
unchanged on every tick and no tick was added between the reference Gray
count and the page count.

### Results

`SEED=N flow/ooc_timing.sh [--regions] reference_select 107 DIR FILES` on
609523e and b39d00a, seeds 1 and 2. `--regions` is new: it runs nextpnr with
the image's region scripts (`copy_buffers.py`, `regions.py`,
`region_mover.py`), so every copy cell takes its control band and a copy
flip-flop fed from outside gets a buffer in its band. The 609523e runs used
this script on that commit's files. Out of context the lane flags are free
input ports, so neither form has their routing from the status crossings,
and the plain form has no bands.

| Run | 609523e | b39d00a |
|---|---|---|
| plain, seed 1 | 167.59 MHz | 168.10 MHz |
| plain, seed 2 | 165.86 MHz | 170.50 MHz |
| bands, seed 1 | 139.47 MHz | 167.03 MHz |
| bands, seed 2 | 142.76 MHz | 181.82 MHz |
| copy buffers in the bands | 18 | 0 |
| LUT4 / flip-flops (nextpnr, plain) | 449 / 67 | 737 / 139 |
| LUT levels on the worst path, plain seed 1 | 7 | 6 |
| LUT levels on the worst path, bands, seeds 1 and 2 | 8 and 8, one of them the copy buffer | 7 and 7 |
| `reference` in the image synthesis, LUT4 sites / flip-flops | 341 / 43 | 451 / 115 |

In the bands the old loop has the shape of the image path, only shorter:

```
Info:    routing  1.06  1.45 Net choice.reg_c[1] (57,15) -> (58,6)
Info:      logic  0.18  1.63 Source choice.copy_a.voted_LUT4_Z_1.F
Info:    routing  0.98  6.87 Net lane_next[0] (58,8) -> (57,15)
Info:      logic  0.18  7.05 Source $region_buffer_2.F
Info: 1.84 ns logic, 5.34 ns routing
```

After the change the worst path crosses bands once, from copy a's flip-flop
at (61,6) to copy b's voter at (61,12), and the rest of the step stays in
copy b's band (5.99 ns on seed 1).

To see what the one-hot words add, we also timed in the bands a form of
b39d00a without them, in a copy that was not committed. Each copy kept only
the lane number and the loss flag and tested `usable[lane]`, and the mux select
was decoded from copy a's number. It gave 175.35 and 165.18 MHz on seeds 1 and
2 with 681 LUT4 and 67 flip-flops. Most of the gain therefore comes from
stepping each copy in its band, and most of the added LUTs from the three
copies of the lowest-lane encoder and next-state logic. The one-hot words
took one LUT level off the loop in the plain runs (7 to 6), but in the bands
the worst paths of both forms have seven LUTs, because synthesis did not merge
the vote of a one-hot bit with its flag. For 72 flip-flops and 56 LUT4 they
gave no gain that two seeds can separate from the placement spread, so the
form without them is the cheaper choice if the image shows the same.

In the plain runs both worst paths are the choice loop, before from
`choice.copy_c` into `choice.copy_b` (5.97 ns, 1.65 ns logic) and after inside
copy c (5.95 ns, 1.48 ns logic). `flow/ooc_timing.sh control 107` cannot show
the change, because `reference_select` sits in the top level beside the
control block. The block's synthesized netlist is the same file on both
commits, and it gives 111.53 MHz on seed 1 and 110.01 MHz on seed 2.

The image synthesis (`flow/synth.sh extender_top`, counted by
`flow/unit_area.py`) went from 46,804 to 48,573 LUT4 and from 50,260 to
50,332 flip-flops. The 72 flip-flops are the one-hot words. Of the LUT4
difference, 1,289 sites fall in the seed engines and 213 in the router, whose
RTL did not change, which is the name and order dependence of the mapping
noted in `runs/pnr/record.md`. `scripts/check_tmr.py` passes on the image
netlist:

```
check_tmr: PASS 133 triplicated groups (clock_monitor_copy 1, reference_copy 1, sequencer_copy 1, tmr_cell 128, tx_frame_copy 2), 5499 flip-flops in copies, 17 synchronizer groups, 171 tree nodes, 0 errors
```

### Checks

- `tb/control/reference_select_equiv.sby` (new, in `make unit-control`)
  proves by k-induction that `reference_select` gives the same `ref_seq`,
  `ref_head`, `ref_switch`, `ref_lane`, the three `ref_lane_copy` words and
  `ref_ready` as the module of 609523e (`tb/control/reference_select_reference.sv`)
  on every tick. The three flag words are tied to one input, as the voters of
  `flags_state` give them. The invariants relate each copy's lane and loss
  flag to the reference's copies, its one-hot word to its lane number, and the
  mux registers and the load permission to the reference's. A copy whose
  loss test reads `lane_aligned` instead of the usable flags fails in the base
  case at step 2, and `tb/control/run.sh` fails unless it does.
- `tb_reference` now runs an undisturbed twin beside the module and compares
  every output on every tick. After its scenario it flips each of the 90 copy
  bits once, at random ticks while lane flags drop and return and the phase
  flag toggles (94 lane changes during the 90 flips), and requires every copy
  to be repaired within two ticks and no output to differ. `+break=double`
  flips the same bit in a second copy and must fail. The encoder check of
  4,000 random patterns now reads `copy_a.lowest` and requires all three
  copies to agree.
- `make unit-control` passed twice (lint, both proofs with their planted
  copies caught, `tb_sequencer` 30,244 checks, `tb_reference` 35,888,
  `tb_spi` 342, `tb_tmr_flip` 33, `tb_spy` 91, every break mode caught), the
  second time with `+break=double` of `tb_reference` in the list. The control
  block's `tb_tmr_flip` does not contain `reference_select`, so
  `tb_reference` is the flip bench of the choice.
- `make lint` passes on the image with the new ports.
- `tb/top/run.sh ci` passed in 40 min 10 s from a copy of b39d00a in which
  the table, register and limit groups ran after the main runs instead of
  beside them and Verilator built with one job, to stay within two cores. All
  32 runs ended as required: 26 passed with 0 failed checks, among them
  `reference` (2,842 passed) and the four `lane_loss` runs, and the 6 runs
  that must fail did. The nominal latency was 3,561.43 to 3,561.68 ns, as
  before.
- `make campaign-ci` (`scripts/fault_campaign.py ci --jobs 2`, run from the
  same copy with Verilator building with two jobs) passed in 410 s: 540
  protected flips with no output change, seven of them in the choice copies
  (copy a bit 21, copy b bits 5, 12 and 29, copy c bits 6, 14 and 24), the
  datapath, strobe tick and crossing runs, and both planted faults caught.
  The fault list holds the three copies as `reference.copy_a.q` to
  `reference.copy_c.q` (30 bits each).

Not run: place and route of the image, so the 13.86 ns path is not measured
after the change, and the region runs above leave out the flags' own routing
from the status crossings into the bands. The whole fault campaign,
`make unit-timing` and coverage were not run. The proof ties the three flag
words together, as the image gives them, so it does not cover flag words
that differ between the bands.
