# Table loads, request collisions, register reads and spy buffer

We ran the top-level testbench (Verilator 5.046, `--timing`) on the RTL of
commit 18c6ca3 with the working changes of this record, in the scenarios of
`doc/verification.rst` (Tables, registers and spy buffer). The spy runs used a
copy of the same tree with the spy buffer RTL and its interface text added,
because the spy buffer is not in the image of 18c6ca3. The machine was shared
with several place-and-route runs, so wall times are long.

## Z0_MAX kept 11 bits

The first register check wrote 0xFFFF to every configuration register and
read back 0x07FF from Z0_MAX, where the interface gives 10 bits.

```
876453.00 ns ERROR Z0_MAX reads 07ff after writing FFFF
```

The specification limits Z0_MAX to 1023, so that the candidate's z0 field
(`z0 >>> 1`, 10 bits) always holds an accepted tracklet. With 11 bits a host
write above 1023 would let tracklets through whose z0 overflows the field. The
register mask in `rtl/control/control_regs.sv` is now 0x03FF, which removes one
flip-flop from each copy (99 configuration bits instead of 100). After the fix
every configuration register reads back its mask.

## LATENCY reads 0

LATENCY reads 0 in steady traffic, while every output frame carries stamp 426.

```
748903.00 ns ERROR LATENCY reads 0, lane 0 carried stamp 426
```

The top level drives the register's update input with a constant 0, so the
register never takes a stamp. The stamp is formed on the transmit side in the
lane clock domain, and bringing it to the register needs a crossing that is
not built. The check stays in and fails the `tables` run.

## Other counters

The mismatch counters are not 0 when the image reports itself ready.
FRAME_COUNTER_MISMATCH read 7 before the traffic of the `spy_events` run and
19 after the 13.4 ms of the full table load, with no disturbance and no phase
loaded yet, and it did not move during the traffic. The interface does not
say what the transmit sides count before the first phase load, and we have
not looked into the 12 counts during the load. The check reads both mismatch
counters before the traffic and requires them unchanged at the end.
EVENT_COUNT, LANE_ERRORS after a clear (24 per filler event), TRUNCATIONS,
ECC_CORRECTED and ECC_UNCORRECTABLE agree with the testbench's counts.

## Results

| Run | Case | Result | Simulated | Wall |
|---|---|---|---|---|
| `tables`, short load | `table_load` | 6188 passed, 1 failed (LATENCY) | 984 us | about 4 min 40 s |
| `nominal`, full load | `table_load` | 17885 passed, 0 failed | 13.8 ms | 43 min 8 s |
| `spy`, short readback, `+registers` (tree with spy RTL) | `spy_events` | 10402 passed, 0 failed | 672 us | 2 min 28 s |
| `nominal`, `+registers` | `nominal` | 4461 passed, 0 failed | 384 us | 1 min 30 s |
| `nominal`, `+registers` and the `mask` fault | `nominal` | 4456 passed, 5 failed, as it must | | 1 min 36 s |
| `skip` fault, 8 events | `table_load` | 562 passed, 26 failed, as it must | | 1 min 36 s |

The full load wrote 352 words and read 4096, 13.4 ms of simulated time. In
the `tables` run the short load took 11 writes and 166 reads, 406 us. The
scrub collision was met on the first attempt: scrub read of bend table 1 word
0x0E at 237997.8 ns, SPI command at the port sequencer at 238035.2 ns,
write-back at 238047.8 ns and SPI write at 238072.8 ns. Five write-backs fell
in a tick in which port A of the same table read the same word, every upset
word was written back as its clean codeword, and every frame matched. The
mid-traffic write spoiled no event.

Every planted fault failed with the check it targets.

| Fault | Run | First errors |
|---|---|---|
| `skip`, drawn inverse radius word not written | `nominal`, `table_load` | read-back of all 12 copies of table 2 word 0xDD, then frames of events 0 and 4 |
| `address`, bend word 0 written to word 1 | `nominal`, `table_load` | read-back of word 0 of all 12 bend copies, then frames |
| `late`, mid-traffic write left out | `tables`, `table_load` | frames of events 33 and 35 without the new value |
| `mask`, masks not applied | `nominal`, `+registers` | CONTROL, RINV_MAX, TANL_MAX, Z0_MAX and LANE_EN_HI after 0xFFFF |
| `range`, PHASE_OFFSET 8 expected to be taken | `nominal`, `+registers` | PHASE_OFFSET reads 5 after a write of 8 |
| `count`, lane errors expected once per event | `nominal`, `+registers` | LANE_ERRORS reads 243, 9 to 12 expected |
| `unarmed`, second capture not armed (tree with spy RTL) | `spy`, `spy_events` | SPY_EVENT reads 0x03C, then spy blocks 0 and 13 |

The unit benches of the seed and match engines skip `table_load`, because
they take the tables from `rtl/tables`. They pass on `spy_events`, as do the
router and projection unit benches on both new cases.

## Time in CI

`tb/top/run.sh ci` runs the `tables` run and the `skip` fault on one more
core and the `spy` run and the `mask` fault on another, beside its own runs.
From the times above the first of these takes about 6.5 minutes and the
second about 4, against about 6.5 minutes for the runs that were there before
(one `run.sh ci` on this tree, 6 min 47 s with the image already built). We
expect about one minute more of wall time and 11 minutes more of processor
time. The `run.sh ci` on this tree stopped early on the two failures below,
so the full figure with every run passing was not measured.

## Not run or not checked

- The spy words were read against a copy of the tree with the spy RTL, not
  against this tree, whose image has no spy buffer. The `spy` scenario fails
  here until the spy buffer is in the image (10389 passed, 13 failed), and
  with it `run.sh ci`. The `tables` run fails on LATENCY as above.
- The release forms were run one by one, not as `run.sh release`.
- A read of a spy word in the tick in which the capture writes its row is not
  timed by the testbench, so its outcome (one tick later, new word) is not
  checked.
- Counter saturation, window set 1 and a mix of old and new word in one tick
  are not simulated.
