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
