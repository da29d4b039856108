# Lost input lanes, replays and full-length runs

The top-level testbench now checks three things that it did not check before.

- A lost input lane (disabled in LANE_EN, stopped on the pin, or on a side in
  lane reset) must leave every event valid on all eight output lanes, bit for
  bit equal to the model's output without that lane's stubs, at unchanged
  latency.
- After every reset and clock outage the case is sent again and every frame
  is compared, so events routed from realigned lanes are checked.
- `make release` runs two whole orbits of back-to-back traffic with the
  maximum-occupancy events in every pass.

The expected frames without a lane come from the model
(`frames_out_without_<variant>.txt` in `tests/cases/lane_loss` and, for the
sides, in `tests/cases/nominal`). In the new case `lane_loss` the lanes 0, 12
and 23 each carry a stub of a found track in every event, so every one of its
12 events changes when one of these lanes is missing.

| Input | Candidates in the 12 events | Events that differ from the full input |
|---|---|---|
| full | 48 | |
| without lane 0 | 27 | 12 |
| without lane 12 | 48 | 12 |
| without lane 23 | 48 | 12 |
| without lanes 0 to 11 or 12 to 23 | 0 | 12 |

## Present RTL

On the RTL of 18c6ca3 the new lane-loss runs fail, because that RTL follows
the earlier rule. Lane 0 stays the reference lane, so a stopped lane 0 forces
a phase reload, and a disabled lane 0 leaves every event without a start time
and with stamp 0.

| Run | Result | First failures |
|---|---|---|
| `lane_loss`, lane 0 disabled | 1,470 passed, 176 failed | `latency stamp lane 5 BX 0: 0 with the reference lane in use`, on all 176 frames sent while lane 0 is disabled, and nothing else |
| `lane_loss`, lanes 0 and 12 stopped | 4,489 passed, 945 failed | stamps of 0, then `invalid frame in normal traffic` on all eight lanes, and at the end `lane loss: PHASE_MISMATCH 0 to 106, FRAME_COUNTER_MISMATCH 7 to 13` |
| `resets`, all five, 8-event passes | 5,105 passed, 92 failed | see below |
| `resets`, right lane reset alone, 8-event passes | 2,755 passed, 36 failed | `lane 5: invalid frame in normal traffic` 6.5 us after the reset, then events of the reset side never matched |
| two orbits with `max_occupancy` mixed in | 6,523 passed, 0 failed | |

In the run of all five resets, the left lane reset made lanes 0 to 3 invalid
from 1.9 us after the reset until the left side had realigned 52 us later,
and lanes 4 to 7 from 2 us after it (the third missing reference frame). The
forced phase reload then came at the next orbit marker (BX 16), 79 us after
the left lane reset, and marked every lane invalid for five events. The new
rule allows none of this.

Only the stopped-lane row comes from the final testbench. The other rows of
this table were run before the mismatch counters were read and before the
resets loop placed its register reads ahead of the replay, so that run hit
fewer case events in flight than the final one does.

## RTL with the reference lane rule

The same runs were made on a copy of the tree with the RTL change that
implements the reference lane rule of the specification (lowest usable lane,
missing reference frames neither hits nor mismatches, a side's frame counter
loaded from the other side's). That change was not committed when these runs
were made, so the figures belong to that copy and not to a commit.

| Run | Result | Frames that match only the output without the lane | Simulated | Wall |
|---|---|---|---|---|
| lane 0 disabled, enabled again in pass 2 | 2,279 passed, 0 failed | 272 | 234 us | 48 s |
| lane 12 disabled | 2,279 passed, 0 failed | 92 | 234 us | 59 s |
| lane 23 disabled | 2,279 passed, 0 failed | 92 | 234 us | 44 s |
| lane 0 stopped for 10 us | 4,532 passed, 0 failed | 864 | 265 us | 43 s |
| lane 12 stopped | 4,564 passed, 0 failed | 282 | 265 us | 52 s |
| lane 23 stopped | 4,564 passed, 0 failed | 288 | 265 us | 55 s |
| lanes 0 and 12 stopped in turn | 7,652 passed, 0 failed | 1,150 | 325 us | 84 s |
| `resets`, all five, 8-event passes | 8,691 passed, 0 failed | 96 | 508 us | 78 s |
| `stall`, 12-event passes | 475 passed, 0 failed | | 257 us | 55 s |

The stall run and the two-orbit run below were made with the testbench
before the mismatch counters were read. Neither scenario reads them.

A stopped lane realigns 44 us after its line returns. When lane 0 stopped,
every event stayed valid and every stamp agreed with lane 1 taking over as
the reference. Every output lane stayed within one lane tick of its latency
before the loss, and lane 0 gave 3553.04 to 3553.31 ns over the whole run.
The resets run gave 3548.84 to 3553.31 ns across its two phase reloads.

Each reset alone with 24-event passes (the release form) passed as well. The
board and processing rows come from the testbench before the mismatch
counters were read, the others from the final testbench.

| Reset | Result | Frames of the reset side lost as allowed | Simulated | Wall |
|---|---|---|---|---|
| board | 1,006 passed, 0 failed | | 270 us | 64 s |
| processing | 1,112 passed, 0 failed | | 224 us | 44 s |
| left lane | 3,838 passed, 0 failed | 16 | 278 us | 50 s |
| right lane | 3,846 passed, 0 failed | 16 | 278 us | 44 s |
| SPI | 2,549 passed, 0 failed | | 236 us | 41 s |

## Two orbits of traffic

The release run sends the 24 nominal and the 6 `max_occupancy` events (two of
them with 96 stubs) in 12 passes back to back, 360 events in all, with the BX
running on. That is 180 us of traffic, and two orbits of 3564 crossings take
178.2 us, so the orbit marker falls three times on case events (BX 0, 16 and
12). Every frame on every lane was compared.

| RTL | Result | Frames compared | Orbit marker events | Latency on lane 0 | Simulated | Wall |
|---|---|---|---|---|---|---|
| 18c6ca3 | 6,523 passed, 0 failed | 2,904 (2,880 of case events) | 3 | 3553.03 to 3553.31 ns | 356 us | 55 s |
| with the reference lane rule | 6,523 passed, 0 failed | 2,904 | 3 | 3553.03 to 3553.31 ns | 355 us | 72 s |

The same run with one expected bit of event 25 in the last pass inverted
ended with 6,522 passed and 2 failed (`lane 0 BX 3536 event 25: frame ...`
and `event 25 of the last pass never matched`).

## CI time

The CI form adds three runs to `tb/top/run.sh ci`, measured on the shared
machine at 5.3 to 5.7 us of simulated time per second.

| Run | Simulated | Wall |
|---|---|---|
| lane 0 disabled | 234 us | 48 s |
| lanes 0 and 12 stopped | 325 us | 84 s |
| right lane reset against the full input (must fail) | 267 us | 46 s |
| resets, longer than before | 508 us against 454 us | about 10 s more |

The stall run keeps its length (257 us against 259 us). In the resets run the
replays take the place of the wait for the forced reload at the next orbit
marker, and the reads of the mismatch counters add the rest. In all, the CI
form adds about 2.7 minutes at 5.5 us per second. The unit benches of the
front and back end now also run the `lane_loss` case (router, seed engine,
projection unit, match engine, ranker and frame builder all pass), which adds
a few seconds. The CI top-level group on the copy with the reference lane
rule took 703 s including its build, before the mismatch counters were
added, against 458 s recorded before, on a machine shared with
place-and-route runs.

## Planted faults

Each new check was seen to fail on a bad input.

| Planted fault | Check that fails |
|---|---|
| behavioural image sends the full input's frames during a right lane reset (`no_drop`) | `frame ..., expected without right ...` |
| behavioural image moves the right side's output by 10 ns after its reset (`shift`) | `latency lane 7 BX 500: 3485.26 ns, 3475.08 ns before the lanes were lost` |
| behavioural image sends stamp 0 on event 7 (`unstamped`) | `latency stamp lane 6 BX 140: 0 with the reference lane in use` |
| one expected bit of the replay after an SPI reset inverted | `event 1 of the replay after the spi reset never matched` |
| the full input's frames required during a right lane reset (`+expect_fault=full_while_off`) on the RTL with the reference lane rule | 3,200 passed, 96 failed, in `run.sh ci` |
| the same while lane 12 is stopped | 4,282 passed, 565 failed, in `run.sh release` |
| every lane held to a latency 10 ns above the nominal run's with lane 0 disabled | 1,583 passed, 696 failed (`latency lane 5 BX 0: 3553.08 ns, 3563.06 ns before the lanes were lost`), in `run.sh release` |
| one expected bit of the replay after a left lane reset inverted | 3,382 passed, 2 failed, in `run.sh release` |
| lane 0 stopped on the present RTL, for the mismatch counters | `PHASE_MISMATCH 0 to 106` |
| one expected bit of a `max_occupancy` event in the last pass of the two-orbit run inverted | 6,522 passed, 2 failed, in `run.sh release` |

## Not covered

- The testbench places the return of a lane at the rise of the aligned status
  pin, so it trusts that pin. A lane that reported aligned before its mailbox
  delivers frames would only be caught if that took more than two frames.
- Combinations of lost lanes other than one lane or one side have no model
  variant, and a run that overlaps two episodes fails.
- Stamps of the events within 7 us after a lost reference lane may be 0 or
  count from either lane, and stamps in the 13 us after a lane reset are not
  checked, as before.
- Reference changes between lanes that reach the pins more than one lane tick
  apart are not run. Every run uses lane phases 0.3 ns apart.
- The netlist was not run with any of these scenarios.
