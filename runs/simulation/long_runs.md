# Long runs and the PLL model (RTL of 8a63506)

## Cause

The behavioural EHXPLLL (`sim/ecp5/ehxplll.sv`) made every output with a
delay of half its period, rounded to the 1 fs precision of the model. At
40 MHz in, the CLKOP half period is 2083.3333 ps and became 2083.333 ps, so
the 240 MHz edge clock and the two lane clocks divided from it gained 0.67 fs
per edge clock cycle, 0.16 ps per us or 160 ppb, on the bunch clock. The
CLKOS half period of 6250 ps is exact, so the processing clock kept its
phase. The input lanes are driven from the bunch clock, and the
transmit pins from the edge clock, which explains both symptoms.

- The sampling edge of every input lane moved 0.8 ns through the data by
  5 ms, and lanes began to lose their eye and search again.
- The transmit frames left the pins earlier by 2.56 ns at 16 ms, which is the
  fall of the pin latency from 3561.4 ns to 3558.8 ns.

The fault is in the clock model, not in the RTL. The RTL has no free-running
counter of 17 bits or more. The lane timer wraps every 8.53 us, and the
17-bit hold-off count of the clock monitor runs only during a hold-off.

## Measurement

A scratch bench (not kept) ran `clock_generation` with the two
`tb_clock_source` instances of the top-level testbench (crystal at -20 ppm)
for 16 ms in Verilator 5.046 with the flags of `tb/top/run.sh`. Periods are
means over the rising edges from 0.1 ms to 16 ms.

| Clock | Nominal | Old model | New model |
|---|---|---|---|
| bunch clock | 25 ns | 25.000000000 ns | 25.000000000 ns |
| crystal, -20 ppm | 25.000500010 ns | 25.000500000 ns | 25.000500000 ns |
| bunch PLL CLKOP, edge clock | 4.166666667 ns | 4.166666000 ns | 4.166666667 ns |
| lane clocks | 8.333333333 ns | 8.333332000 ns | 8.333333333 ns |
| bunch PLL CLKOS, processing clock | 12.5 ns | 12.500000000 ns | 12.500000000 ns |
| crystal PLL CLKOP | 4.166750002 ns | 4.166750000 ns | 4.166750000 ns |

The crystal source rounds its own half period (12.500250 ns), which moves
its offset by 0.0004 ppm and accumulates nothing. Its PLL divides 25.0005 ns
exactly. The input lanes need no change, because `tb_stub_source` restarts
its 12 line bits on every bunch clock edge. The output receivers recover
their own clock.

Time from the last edge clock rise to a bunch clock edge:

| Time | 1 ms | 5 ms | 10 ms | 15 ms |
|---|---|---|---|---|
| old model | 1.243 ns | 1.883 ns | 2.683 ns | 3.483 ns |
| new model | 1.083 ns | 1.083 ns | 1.083 ns | 1.083 ns |

## Fix

Each output edge is now placed at its exact time, counted from the start of
the present VCO period, and rounded once, so no error accumulates. When the
reference period changes (drift, outage) the count restarts from the exact
time of the last edge.

Without the drift, a lane clock edge and a processing clock edge fall in
exactly one time step every 25 ns. The first form of the fix left them there.
Verilator then runs the processing flip-flops before the divider's output
changes, and the page count reached the processing side one tick later at
some lane alignments (`+lane_delay_ns=6` at offset 7 gave 29.17 ns, which
fails the margin rule of more than 29.17 ns). The secondary PLL outputs
therefore start 1 ps after CLKOP, which keeps the lane clock edge first in
every simulator, as the old model did from its first cycle on. The nominal
frequencies are unchanged.

`sim/ecp5/tests/clocking_tb.sv` now requires the edge clock and the
processing clock to hold their phase to the bunch clock (at +50 ppm) within
1 ps over 100 us. With the old model it fails both checks:

```
FAIL at 112456876875 ps: eclk phase held to the bunch clock over 100 us, moved 8.001 ps
FAIL at 212501874375 ps: proc_clk phase held to the bunch clock over 100 us, moved -8.002 ps
15 passed, 2 failed
```

At +50 ppm the CLKOS half period of 6249.6875 ps also falls on a half
femtosecond, so the old model let the processing clock drift in that bench.

The top-level testbench takes `+idle_us`, a time without traffic after the
image is ready, and fails if the aligned pin dropped in it.

## Runs

Nominal case with `+idle_us`, traffic after the idle time (the 16 ms runs
end at 16.19 ms):

| Run | Result | Latency | Page count before the pick |
|---|---|---|---|
| old model, 6 ms idle, `+trace` | 475 passed, 1 failed | 3560.43 to 3560.68 ns | 65.68 ns |
| new model without the lag, 16 ms idle | 476 passed, 0 failed (51 min) | 3561.43 to 3561.68 ns | 66.67 ns |
| new model, 16 ms idle | 476 passed, 0 failed (50 min) | 3561.43 to 3561.68 ns | 66.67 ns |

```
4946160.25 ns status 0001
4998660.25 ns status 0101
6169125.00 ns ERROR aligned pin dropped 9 times without traffic, first at 4946.160 us
```

The aligned pin of the old model run dropped for about 52 us about every
104 us from 4.95 ms on. Each new search held its lock for only about 50 us,
which is 8 ps of drift, so the search kept choosing a tap next to a data
edge. Which lane lost its eye, and at which tap, was not traced.

Short runs on the same RTL, old model against the new one with the lag:

| Run | Old model | New model |
|---|---|---|
| nominal | 475 passed, 3561.40 to 3561.64 ns, page 66.64 ns | 475 passed, 3561.43 to 3561.68 ns, page 66.67 ns |
| drift, seed 3 | 475 passed, 3554.65 to 3555.04 ns | 475 passed, 3554.68 to 3555.04 ns |
| stall, 12 events | 475 passed, 3557.24 to 3561.64 ns | 475 passed, 3557.26 to 3561.67 ns |
| lane delay 2 ns | 475 passed, page 66.64 ns | 475 passed, page 66.67 ns |
| margin set, least page count at offset 5 and 7 | 58.30 and 33.30 ns | 58.33 and 33.33 ns |

Every margin run of the new model lies 0.03 ns above the old one, and the
forced offsets 4 and 9 fail as before (62 passed, 602 failed and 446 passed,
26 failed).

With the new model we also ran, one at a time on the image built as in
`tb/top/run.sh`:

- the 27 Verilator runs of `tb/top/run.sh ci`, each as expected (resets
  8,835 passed, tables 6,961, spy 11,519, the six that must fail failing,
  drift seed 3 among the drift runs below), and `tb/top/run.sh xcheck`
  (5 passed, 0 failed)
- the release drift runs, seeds 1 to 4, and the five outages at +50 and
  -50 ppm, each passing (691 passed for every outage)
- `make unit-clocking` (17 passed, 0 failed, the late divider still caught)
  and `make lint`

## After the landing (910abdd)

`make test` in a clean clone of 910abdd passed 17 of 17 checks (top-level
simulations 1,303 s). The full table load then ran alone on the image of
910abdd, as `tb/top/run.sh release` runs it:

```
Vtb_extender +scenario=nominal +case=tests/cases/table_load +table_load=full +timeout_us=20000
16069825.00 ns table load: 416 writes, 4864 reads in 15899.2 us
16325710.26 ns latency over 490 events: 3561.42 to 3561.68 ns (427.4 to 427.4 lane ticks)
20904 passed, 0 failed
```

| Run | 8a63506 | 910abdd |
|---|---|---|
| full table load, 128 bend words | 20,631 passed, 545 failed | 20,904 passed, 0 failed, 2,951 s |

The margin runs that write offsets 4 and 8 to the register were not run with
the new model outside `make test`.
