# One lane clock per side

Until now one CLKDIVF at X126/Y46, fed from edge clock 1 of bank 3, gave the
lane clock to both sides, so the IDDRX2F and ODDRX2F of bank 6 took their lane
clock from a divider on the far side of the device. We split it into one
divider per side, each fed from the bridged edge clock of its own banks, and
timed the image with the two lane clocks.

## What the device offers

`runs/pnr/clock_resources.py` lists the clock sites and their dedicated inputs
from the nextpnr-ecp5 chip database
(`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --run runs/pnr/clock_resources.py`).
The `W2_CLKI1` and `E2_CLKI1` muxes of the Trellis tiles `ECLK_L` and `ECLK_R`
give the same divider inputs.

| Resource | Left | Right |
|---|---|---|
| CLKDIVF sites | X0/Y46/CLKDIV0 and CLKDIV1 | X126/Y46/CLKDIV0 and CLKDIV1 |
| Input of CLKDIVn | edge clock n of bank 6 or 7 | edge clock n of bank 2 or 3 |
| Bank ECLKSYNCB | two each in banks 6 and 7 | two each in banks 2 and 3 |
| Bridge | ECLKBRIDGECS1 with BRGECLKSYNC1 (inputs from the left PLLs and PCLK pins) | ECLKBRIDGECS0 with BRGECLKSYNC0 (right PLLs and PCLK pins) |

BRGECLKSYNC1 drives edge clock 1 of all four side banks, so the one bridged
edge clock reaches CLKDIV1 of both sides. A second bridge or sync stage is not
needed and could not take our PLLs, which are both on the left.

## Packer behaviour

With two CLKDIVF on the edge clock net, each carrying a BEL attribute for its
own side, packing stops:

```
Info: Promoted 'eclk_left' to bank 6 ECLK1.
Info: Promoted 'eclk_left' to bank 3 ECLK1.
ERROR: failed to route bank 3 ECLK1 to X126/Y46/CLKDIV1.CLKI
ERROR: Packing design failed.
```

The packer takes the first promoted edge clock of the divider's input net in
bank order (bank 3 before bank 6), picks the first CLKDIVF site of that index
on a matching side without checking whether it is taken, and overwrites the
BEL attribute. Both dividers get X126/Y46/CLKDIV1, and the second one cannot
be routed. The pins-only harness with a `LOCATE COMP` line per divider in a
copy of the LPF, and no BEL attribute, stops with the same error.

## Fix

`rtl/top/clocking.sv` has `left_divider` (BEL X0/Y46/CLKDIV1) and
`right_divider` (BEL X126/Y46/CLKDIV1), both on the bridged edge clock and both
reset by `divider_reset`. `flow/divider_sites.py` runs before packing and
again before placement in `flow/pnr.sh`. It takes the left divider off the
edge clock net for the packer, then connects it to the promoted bank 6 edge
clock, binds it at its site and locks the two pips to its CLKI:

```
divider_sites: clocks.right_divider at X126/Y46/CLKDIV1, placed by the packer
divider_sites: clocks.left_divider at X0/Y46/CLKDIV1 on eclk_left$eclk6_1 through X2/Y46/-2_-46_G_BANK6ECLK1->-2_0_CLKI1 X2/Y46/-2_0_CLKI1->-2_0_CLKI_CLKDIV1
```

The configuration of every routed image below holds both dividers and both
lane clock buffers:

```
arc: E2_CLKI1 G_BANK3ECLK1
enum: CLKDIV_R1.DIV 2.0
arc: W2_CLKI1 G_BANK6ECLK1
enum: CLKDIV_L1.DIV 2.0
arc: G_RDCC1CLKI E2_JRCDIVX1
arc: G_LDCC2CLKI G_JLCDIVX1
```

`make check-dividers` repeats this on the pins-only harness in about 10 s and
sees the packer error above when the hook is left out.

## Full-size runs

The netlist is that of the worktree with the two dividers. It has 59,878 logic
cells and 46,261 flip-flops after packing, against 59,768 and 46,258 on
72b9949. The three flip-flops are the right lane reset synchronizer, which
synthesis merged into the left one while both sides had one clock. We did not
trace the 110 logic cells (40,849 LUT4 after synthesis against 40,735). Each
seed ran on one core, seeds 1 and 4 side by side and then seeds 2 and 3:

```
make synth check-tmr pack
PNR_OPTIONS="--post-route $PWD/flow/clock_insertion.py" make pnr RUN=clock_per_side_seed1 SEED=1
PNR_OPTIONS="--post-route $PWD/flow/clock_insertion.py" make pnr RUN=clock_per_side_seed4 SEED=4
PNR_OPTIONS="--post-route $PWD/flow/clock_insertion.py" make pnr RUN=clock_per_side_seed2 SEED=2
PNR_OPTIONS="--post-route $PWD/flow/clock_insertion.py" make pnr RUN=clock_per_side_seed3 SEED=3
```

All four report `report: all clocks met`. `make pnr` still exits 1 on each,
because the placement check fails on the copy regions (6,768, 6,710, 6,778
and 6,801 cells outside their regions on seeds 1 to 4, known issue 1).

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| processing | 80 MHz | 83.20 MHz (+0.481 ns) | 81.93 MHz (+0.295 ns) | 82.51 MHz (+0.380 ns) | 81.23 MHz (+0.189 ns) |
| lane, left | 120 MHz | 127.21 MHz (+0.472 ns) | 133.24 MHz (+0.828 ns) | 124.91 MHz (+0.327 ns) | 129.00 MHz (+0.581 ns) |
| lane, right | 120 MHz | 130.80 MHz (+0.688 ns) | 128.16 MHz (+0.530 ns) | 129.48 MHz (+0.610 ns) | 124.49 MHz (+0.300 ns) |
| router1 | | 39.4 min | 43.6 min | 42.7 min | 38.0 min |

On the netlist of 72b9949, with one lane clock (`runs/pnr/record.md`), the
same seeds gave:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| processing | 80 MHz | 81.91 MHz | 86.50 MHz | 79.54 MHz | 81.69 MHz |
| lane | 120 MHz | 123.56 MHz | 118.55 MHz | 117.50 MHz | 123.17 MHz |

Seeds 2 and 3 now meet every clock. We do not credit the split for that, since
a change of this size moves the placement and the earlier misses were
placement (known issue 1). No hold violation is reported, and the shortest
same-clock arrival is 0.60 ns on both lane clocks and 0.41 ns on the
processing clock on every seed, as before.

## Crossings between the lane clocks

The only paths from `sclk_left` to `sclk_right` are the two toggles of
`strobe_sync`, and no path runs from right to left:

```
$glbnet$sclk_left -> $glbnet$sclk_right: mark_crossing.sync (1 bits) 0.77 ns, limit 4.17 ns ok
$glbnet$sclk_left -> $glbnet$sclk_right: reference_crossing.sync (1 bits) 0.77 ns, limit 4.17 ns ok
```

That is seed 1. Seeds 2 to 4 give 0.91 to 0.97 ns. Every other synchronizer
input stays within its limit on every seed (at most 2.44 ns against 4.17 ns
between lane and processing clocks), and every clock pair within two
destination periods (at most 14.86 ns from SPI to processing clock against
25 ns).

## Edge clock to lane clock skew

nextpnr reports no skew between the edge clock and either lane clock. CLKDIVF
has no timing arc in nextpnr, its CDIVX output is a new clock, and the post-route
hook `flow/clock_insertion.py` shows that every load of the edge clock and
lane clock networks has zero routed delay in its model (seed 4, the other
seeds give the same):

```
clock insertion: $glbnet$sclk_left from $gbuf$sclk_left.CLKO to 4460 CLK pins, 0.000 to 0.000 ns
clock insertion: eclk_left$eclk6_1 from eclk_left$eclk6_1$buffer.ECLKO to 16 ECLK pins, 0.000 to 0.000 ns
clock insertion: eclk_left$eclk6_1 from eclk_left$eclk6_1$buffer.ECLKO to 1 CLKI pins, 0.000 to 0.000 ns
clock insertion: sclk_left from clocks.left_divider.CDIVX to 1 CLKI pins, 0.150 to 0.150 ns
```

The skew is therefore still not analysed on either side. What changed is that
each side now has the usual arrangement, a divider fed from the edge clock of
its own banks and its lane clock on a primary network of its own side.

## Not checked

* The edge clock to lane clock skew at the IOLOGIC and the 240 MHz edge clock
  itself, as above.
* Nothing was tried on a device. The divider placement relies on the packer
  of nextpnr-ecp5 0.11.1, and `make check-dividers` fails if a later version
  stops reporting the error above, so the hook is reviewed then.
