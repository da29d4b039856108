# Units out of context

`make unit-timing` (`flow/unit_timing.sh`) synthesizes each unit alone with
`synth_ecp5 -nowidelut` and places and routes it with `nextpnr-ecp5
--out-of-context --placer static --seed 1` on the LFE5U-85F. The aim is a third
above the unit's clock, 107 MHz for the 80 MHz processing clock and 160 MHz for
the 120 MHz lane clock, because the full device takes that margin back. The
table is from commit 05dcf8c (RTL of cf55592).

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
at the cost of one tick in the ranker's pipeline. Whether its pipeline budget
of six ticks after the window has that tick spare was not checked, and the
change is not built. The control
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
