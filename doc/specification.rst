Track-trigger extender specification
====================================

The image receives the stubs of one phi slice of the outer tracker on 24
input lanes, forms tracklets from the two inner layers, projects them into the
two outer layers, matches stubs there, ranks the resulting candidates and sends
at most twelve of them on 8 output lanes. It runs on one LFE5U-85F, speed grade
8, CABGA554. Events arrive every 20 bunch crossings (500 ns). Every processing
stage owns a window of exactly 40 ticks of the 80 MHz processing clock per
event, so the latency is fixed by the schedule and never by the data.

This document is the reference for the RTL and for the Python model in
``model/``. Every width, rounding rule, processing order and truncation rule is
given here once, and both must follow it bit for bit. The ports, frame formats,
SPI protocol and register map are in ``interface.rst``.

Conventions
-----------

* All arithmetic is on two's complement integers. ``a >>> n`` is an arithmetic
  shift right, which rounds toward minus infinity (Python ``a >> n``).
* A signed field of n bits holds -2^(n-1) to 2^(n-1)-1. Bit vectors are
  written MSB first, ``{a, b}`` is concatenation.
* ``|x|`` is the absolute value of the full-width result.
* Tick numbers inside a window count from 0. A window of 40 ticks has ticks 0
  to 39.

Geometry and units
------------------

The slice is 2 pi / 12 rad wide in phi and uses a local phi coordinate that
starts at 0 on its lower edge. There are four barrel layers. Layers 1 and 2
(inner) seed, layers 3 and 4 (outer) are matched.

.. list-table:: Layer radii
   :header-rows: 1

   * - Layer
     - Radius (cm)
     - Radius in r units (``R_kr``)
     - Module type in the generator
   * - 1
     - 23.0
     - 736
     - PS (pixel and strip)
   * - 2
     - 35.75
     - 1144
     - PS
   * - 3
     - 50.75
     - 1624
     - 2S (two strip sensors)
   * - 4
     - 68.5
     - 2192
     - 2S

.. list-table:: Units of the integer quantities
   :header-rows: 1

   * - Quantity
     - Symbol
     - LSB
   * - stub phi
     - kphi
     - (2 pi / 12) / 2^14 = 3.196e-5 rad
   * - r offset
     - kr
     - 1/32 cm
   * - stub z
     - kz
     - 1/16 cm
   * - rinv
     - krho
     - kphi / 32 = 9.99e-7 cm^-1
   * - phi0
     - kphi / 4
     - 7.99e-6 rad
   * - tan theta (dz/dr)
     - kt
     - 2^-11
   * - z0 (internal)
     - kz
     - 1/16 cm

The stub radius is ``R_kr(layer) + roff`` in units of kr. The field called tan
theta follows the reference documents and is the slope dz/dr, which is the
cotangent of the polar angle.

Formats
-------

.. list-table:: Stub word (36 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Type
   * - 35:29
     - roff
     - signed 7, kr
   * - 28:17
     - z
     - signed 12, kz
   * - 16:3
     - phi
     - unsigned 14, kphi
   * - 2:0
     - bend
     - signed 3

A stub index is 7 bits, ``{lane[4:0], slot[1:0]}``, and is unique within an
event. Index 0 is a legal index (lane 0, slot 0). Absent stubs in a candidate
are written as 0 and are identified by the outer hit mask.

Lanes 6L-6 to 6L-1 carry layer L, so lanes 0 to 5 carry layer 1, 6 to 11 layer
2, 12 to 17 layer 3 and 18 to 23 layer 4. The upstream system packs the stubs of
one layer in ascending phi into its six lanes, four per lane, and drops stubs
beyond 24 per layer. The model's generator does the same and reports the drop
count.

.. list-table:: Tracklet word (72 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Type
   * - 71:58
     - rinv
     - signed 14, krho
   * - 57:40
     - phi0
     - signed 18, kphi/4
   * - 39:26
     - tan theta
     - signed 14, kt
   * - 25:14
     - z0
     - signed 12, kz
   * - 13:7
     - inner stub index (layer 1)
     - 7
   * - 6:0
     - outer stub index (layer 2)
     - 7

.. list-table:: Projection word (36 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Type
   * - 35:25
     - phi within the region
     - unsigned 11, kphi
   * - 24:16
     - z
     - signed 9, 8 kz
   * - 15:10
     - tracklet number within its projection unit
     - unsigned 6
   * - 9:4
     - rinv slope, ``rinv >>> 8``
     - signed 6
   * - 3:0
     - tan theta slope, ``tan theta >>> 10``
     - signed 4

The region and layer of a projection are implied by the match engine that
holds it, and its projection unit by the store it sits in.

.. list-table:: Candidate word (96 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Type
   * - 95:82
     - rinv
     - signed 14, krho
   * - 81:64
     - phi0
     - signed 18, kphi/4
   * - 63:50
     - tan theta
     - signed 14, kt
   * - 49:40
     - z0, ``z0 >>> 1``
     - signed 10, 2 kz
   * - 39:33
     - layer 1 stub index
     - 7
   * - 32:26
     - layer 2 stub index
     - 7
   * - 25:19
     - layer 3 stub index (0 if absent)
     - 7
   * - 18:12
     - layer 4 stub index (0 if absent)
     - 7
   * - 11:10
     - outer hit mask, bit 10 layer 3, bit 11 layer 4
     - 2
   * - 9:2
     - quality
     - unsigned 8
   * - 1:0
     - spare, always 0
     - 2

Lane frames
-----------

Every lane, input or output, carries exactly one frame per event. A frame is 24
8b/10b characters (240 line bits, 500 ns at 480 Mb/s) with no idle characters
between frames: K28.5, five header bytes and eighteen payload bytes. The 40
header bits are sent as bytes 1 to 5, MSB first, and the payload bits as bytes 6
to 23, MSB first. Byte 5 is the CRC-8.

The CRC-8 uses the polynomial x^8 + x^2 + x + 1 (0x07), initial value 0, no
reflection and no final inversion. It covers bytes 1 to 4 and then bytes 6 to
23, in that order. The 8b/10b code is the standard one, with the running
disparity carried across frames and bit ``a`` of each 10-bit character sent
first. Field layouts are in ``interface.rst``.

An input frame payload is ``{stub0, stub1, stub2, stub3}``. Output lanes work
in pairs. Pair j (lanes 2j and 2j+1) carries candidates 3j, 3j+1 and 3j+2 as
the 288-bit word ``{c3j, c3j+1, c3j+2}``. Lane 2j sends bits 287:144 and lane
2j+1 bits 143:0. Empty candidate slots are all zero.

Event schedule
--------------

A triplicated sequencer counts a 40-tick event phase in the processing domain
and an event number. Every unit starts its window on a voted strobe from the
sequencer at a fixed phase and works on the event page that the sequencer gives
it. The event page is the event number modulo 8.

.. list-table:: Stage windows, in processing ticks from the router start
   :header-rows: 1

   * - Stage
     - Window start
     - Window length
     - Pipeline budget after the window
   * - Router
     - 0
     - 25
     - 2
   * - Seed engines
     - 27
     - 40
     - 12
   * - Projection units
     - 79
     - 40
     - 6
   * - Match engines
     - 125
     - 40
     - 12
   * - Ranker
     - 177
     - 40
     - 6
   * - Output frame ready
     - 223
     -
     -

A unit must have written its last output by the end of its pipeline budget,
and at the latest two ticks before the next stage's strobe, because that stage
registers its page fills and reads its first slot in the tick before its
strobe. For the match engines this is tick 50 after the match strobe
(``tb_match`` fails a later result).
A stage only reads memory pages that the stage before it has finished, so the
results do not depend on pipeline depths. The simple dual-port block RAMs are
therefore built without read-during-write logic. A read and a write of one
address in one tick would return undefined data on the device, so the RAM
model reports an error in simulation if one occurs.

Latency
~~~~~~~

Latency is measured from the first stub bit of the reference lane on the pins
to the first payload bit of the output frame on the pins. The table derives it
in processing ticks (12.5 ns). The input frame starts at tick -10, its first
stub bit is at tick 0 and its last bit ends at tick 30.

.. list-table:: Latency budget
   :header-rows: 1

   * - Step
     - Ticks
     - Ends at tick
   * - Rest of the input frame
     - 30
     - 30
   * - Deserializer, word alignment, decode, CRC check and mailbox write
       (6 lane ticks)
     - 4
     - 34
   * - Mailbox sequence crossing into the processing domain
     - 3
     - 37
   * - Lane skew allowance (``PHASE_OFFSET``)
     - 5
     - 42
   * - Router, seed, projection, match and ranking windows with pipelines
     - 223
     - 265
   * - Output page publish crossing into the lane clock
     - 4
     - 269
   * - Output K28.5 and header (6 characters)
     - 10
     - 279
   * - Encoder, gearbox and ODDRX2F depth (3 lane ticks)
     - 2
     - 281

The design latency is 281 ticks (3.51 us) against the specification's limit
of 3.6 us (288 ticks), a margin of 7 ticks. In the RTL the receive mailbox
advances 8 lane ticks after the last bit instead of 6, and the output frame is
started by the transmit frame counter, which is loaded from the reference lane
frame strobe and placed far enough after it for the page pick
(``TX_FRAME_OFFSET``). The reference lane is lane 0 unless it is disabled or
not aligned (see Reference lane).

The next table counts lane ticks (8.33 ns) from the lane clock edge that opens
the input word in which IDDRX2F samples the first bit of the reference lane's
K28.5.

.. list-table:: Pin latency in lane ticks
   :header-rows: 1

   * - Step
     - Lane ticks
   * - IDDRX2F, the rest of the comma, decode and framer to ``frame_strobe``
     - 9
   * - side reference delay (``STROBE_TICKS``)
     - 4
   * - count 0 of the event's output frame (``TX_FRAME_OFFSET`` 52 and six
       frame periods)
     - 412
   * - six characters and ODDRX2F to the first payload bit on the pin
     - 17
   * - less the 60 line bits from the first bit of K28.5 to the first stub bit
     - -15
   * - Total
     - 427 (3,558.33 ns)

The latency is these 3,558.33 ns plus the time from the start of the first
K28.5 bit on the pin to that edge, which is negative when the edge comes first.
Three things set it.

* The input phase against the lane clock. The bit is sampled d + u after its
  start, where d is the DELAYF delay (0 to 3.175 ns) and u the sampling point
  inside the delayed bit (0 to 2.083 ns), by one of the four sampling edges of
  its word, which lie 0 to 6.25 ns after the edge that opens the word. The
  latency therefore lies between 3,552.1 and 3,563.6 ns. For one phase the eye
  search keeps the centre of the widest run of good taps. As the phase moves,
  the latency falls with it and jumps back by one lane tick where the sampling
  edge passes into the next word, so over all phases it fills one lane tick.
  The tap that the search keeps sets where that lane tick lies. With the
  IDDRX2F window of the simulation models (0.382 ns) and ``TAP_STEP`` 4 it is
  3,553.7 to 3,562.0 ns.
* The clock source. The phase holds while the lanes run on the bunch clock.
  During an outage they run on the crystal and every frame is invalid. When the
  bunch clock returns, the edge and lane clocks restart, the lanes realign and
  the transmit frame counters load again, so the latency can take another value
  in the range.
* A reference change within one lane tick. The transmit frame counters keep
  the timing of the lane that they were loaded from, so from the new reference
  lane the latency moves by the skew between the two lanes, up to one lane tick
  either way (3,543.8 to 3,571.9 ns).

Router
------

The router starts its window on the sequencer strobe. At tick 0 it reads the
mailbox status of every lane. A lane's frame for this event is used only if a
complete frame is waiting, its CRC is correct, it had no code or disparity
error, its valid flag is set, its lane field equals its lane number, its BX
field equals the sequencer's event BX, and the lane is enabled in the lane
enable register. Otherwise the lane gives no stubs for this event and the
router counts a lane error.

The four layers are routed in parallel, one stub per layer per tick. At tick
1 + 4 i + s (i = 0 to 5, s = 0 to 3) the router takes slot s of lane 6(L-1) + i
for layer L. A stub is written only if its lane is usable and its slot valid
bit is set.

Each stub memory belongs to one reader and holds eight event pages of 64 words.
A stub memory word is the 36-bit stub, its 7-bit index and a 7-bit SECDED code
(50 bits, two EBRs). Stubs are written at the next free address of the page, in
the router's order, so the order within a page is lane then slot. Each memory
receives at most one stub per tick and at most 24 per event, so no stub
memory ever overflows.

Seed engine stub memories
~~~~~~~~~~~~~~~~~~~~~~~~~

Seed engine k (0 to 11) owns an inner memory with the layer 1 stubs whose phi
is in ``[B(k), B(k+1))`` and an outer memory with the layer 2 stubs whose phi is
in ``[B(k) - 1366, B(k+1) + 1366)``, where ``B(k) = 1366 k`` for k = 0 to 11 and
``B(12) = 16384``. A layer 2 stub can be written into up to three outer
memories in the same tick. The margin of 1366 kphi covers
``(r2 - r1) rinv / 2`` up to rinv = 6856 at the nominal radii, which is above
the default RINV_MAX of 6340. At the largest radius difference of the
generator's modules (443 kr) it covers rinv up to 6315 only, so a pair just
below the cut can miss its memory there. It is the largest margin that keeps
a layer 2 stub in at most three outer memories. Window set 1 uses a margin of
1771 kphi (Low-momentum window set).

Match engine stub memories
~~~~~~~~~~~~~~~~~~~~~~~~~~

Match engine (L, m), with L = 3 or 4 and region m = 0 to 7, owns a memory with
the layer L stubs whose phi is in ``[2048 m - 256, 2048 m + 2048 + 256)``. A
stub near a region edge is written into both neighbouring memories.

Seed engine
-----------

Seed engine k works through the stub pairs of its two memories for the page of
its event. With n1 stubs in the inner memory and n2 in the outer memory, the
pairs are taken in the order ``(i, j)``, i = 0 to n1-1 outer loop, j = 0 to
n2-1 inner loop, one pair per tick. Only the first 40 pairs are taken; the rest
are dropped and counted.

For a pair of stubs 1 (layer 1) and 2 (layer 2) the engine computes:

.. code-block:: text

   droff   = roff2 - roff1                          signed 8
   invdr   = INVDR[droff mod 256]                   unsigned 12, from table
   dphi    = phi1 - phi2                            signed 15
   dz      = z2 - z1                                signed 13
   rinv    = (dphi * invdr) >>> 9
   tanl    = (dz * invdr) >>> 8
   r1      = 736 + roff1                            unsigned 10
   phi0    = (phi1 << 2) + ((r1 * rinv) >>> 9)
   z0      = z1 - ((r1 * tanl) >>> 12)
   bendok  = BEND[{bend1, bend2}] bit 0             from table

The pair gives a tracklet when ``bendok`` is 1, ``|rinv| <= RINV_MAX``,
``|tanl| <= TANL_MAX`` and ``|z0| <= Z0_MAX``. In window set 1 the bend word
and the rinv cut come from the set 1 half of the table and from
RINV_MAX_SET1 (Low-momentum window set). The three limits are
configuration registers with ``RINV_MAX <= 8191``, ``TANL_MAX <= 8191`` and
``Z0_MAX <= 1023``, so an accepted tracklet fits its fields and no
saturation is needed. phi0 always fits 18 bits. The intermediate products must
be kept at full width; ``rinv`` and ``tanl`` are checked before they are
narrowed.

Accepted tracklets are written in pair order into the engine's tracklet memory
(512 x 72, eight pages of 64), at most 40 per event.

The default tables are produced by the model:
``INVDR[a] = (2^21 + d) // (2 d)`` with ``d = 408 + sext8(a)``, and
``BEND[{b1, b2}] = 1`` when ``|b1 - b2| <= 1``.

Projection unit
---------------

Projection unit p (0 to 5) serves seed engines 2p (A) and 2p+1 (B). In its
window it reads one tracklet per tick, alternating between A and B and
starting with A; when one engine has no tracklet left, the other is read on
every tick. At most 40 tracklets are read; the rest are dropped and counted.
The t-th tracklet read (t = 0 to 39) gets tracklet number t.

Each tracklet read is written unchanged at address ``{page, t}`` of the unit's
parameter store, which the ranker reads later. For each outer layer L with
radius ``R = R_kr(L)`` the unit computes:

.. code-block:: text

   phi4  = phi0 - ((R * rinv) >>> 9)          kphi/4
   phip  = phi4 >>> 2                         kphi
   zp    = z0 + ((R * tanl) >>> 12)           kz

The projection is kept when ``0 <= phip < 16384`` and ``-2048 <= zp <= 2047``.
Its region is ``m = phip >>> 11`` and its word is
``{phip[10:0], zp >>> 3, t, rinv >>> 8, tanl >>> 10}``. It is written into the
projection store for unit p in match engine (L, m).

Projection stores
~~~~~~~~~~~~~~~~~

Every match engine has one projection store for each projection unit that can
reach its region. A store has one writer, so writes never collide. A store
holds four event pages of four projection slots; the projection is written in
slot ``n`` of page ``event mod 4``, where n counts the projections that the
unit has already written to that engine in this event. A fifth projection from
the same unit to the same engine in one event is dropped and counted. The slot
occupancy of each store and page is kept in flip-flops.

Which units reach which engines is a property of the geometry and of
RINV_MAX. The model's reach statistic (``runs/model/study.md``) finds 58 of the
96 unit and engine pairs used at the default RINV_MAX. A store is built only
where the geometric reach at the largest RINV_MAX (8191) allows a projection,
which gives 66 stores. A projection to an engine without a store for its unit
is dropped and counted.

.. list-table:: Projection units connected to each match engine
   :header-rows: 1

   * - Engine
     - Layer 3 units
     - Engine
     - Layer 4 units
   * - 0
     - 0, 1, 2
     - 8
     - 0, 1, 2
   * - 1
     - 0, 1, 2
     - 9
     - 0 to 3
   * - 2
     - 0 to 3
     - 10
     - 0 to 4
   * - 3
     - 0 to 4
     - 11
     - 0 to 5
   * - 4
     - 1 to 5
     - 12
     - 0 to 5
   * - 5
     - 2 to 5
     - 13
     - 1 to 5
   * - 6
     - 3, 4, 5
     - 14
     - 2 to 5
   * - 7
     - 3, 4, 5
     - 15
     - 3, 4, 5

Match engine
------------

Match engine (L, m) works on the page of its event. Its projections are taken
in order of unit number p, then slot n. With s stubs in the engine's stub
memory page, each projection takes exactly s ticks, comparing one stub per tick
in memory order. If s is 0, nothing is compared, the engine produces no
result and nothing is counted as dropped. Only projections whose last comparison falls within the 40-tick window
are completed, so ``floor(40 / s)`` projections at most are matched; the rest
are dropped and counted.

For a projection ``{pphi, pz, t, rs, ts}`` and a stub ``{roff, z, phi, bend}``:

.. code-block:: text

   phif  = (m << 11) + pphi
   dphi  = phi - (phif - ((roff * rs) >>> 3))
   dz    = z - ((pz << 3) + ((roff * ts) >>> 2))
   wphi  = WINDOW[{set, bend}] bits 7:0
   wz    = WINDOW[{set, bend}] bits 11:8
   pass  = |dphi| <= wphi and |dz| <= (wz << 3)

The best stub of a projection is the passing stub with the smallest
``|dphi|``; on a tie the earlier stub in memory order is kept. When a
projection has a best stub, the engine emits the result
``{p, t, stub index, score}`` with ``score = min(255, |dphi|)``. ``set`` is the
window set of the event (Low-momentum window set). The engine's result buffer holds four
event pages of 16 results; a seventeenth result in one event is dropped and
counted. Four pages are needed because the engine writes event k+2 while the
ranker still reads event k.

The default window table is produced by the model. It holds 16 entries per
layer, addressed by ``{set, bend}``.

Ranker
------

In its window the ranker takes at most one match result per tick from the 16
result buffers, round robin: a pointer starts at engine 0 at tick 0, and at each
tick the ranker takes the next result of the first engine, from the pointer
upward and wrapping, that has results left, then sets the pointer to the engine
after it. Engines 0 to 7 are layer 3 regions 0 to 7, engines 8 to 15 layer 4
regions 0 to 7. At most 40 results are taken.

For each result the ranker reads the tracklet at ``{page, t}`` from the
parameter store of unit p. It keeps a list of at most 16 entries, sorted by
quality from high to low. An entry is a tracklet with one or two outer stubs
and their scores. The quality is

.. code-block:: text

   quality = (hits << 6) | (63 - min(63, (score3 + score4) >>> 2))

where ``hits`` is the number of outer stubs and a missing score counts as 0.

A result whose tracklet ``(p, t)`` is already in the list, for the other outer
layer, is merged into that entry: the entry is taken out, completed and put
back by its new quality. Otherwise a new entry is inserted. An entry is placed
after every entry whose quality is greater than or equal to its own. If the
list then holds 17 entries, the last one is dropped and counted.

After the window the ranker removes duplicates. It walks the list from the top
and keeps an entry unless it shares two or more stubs with an entry already
kept. Two entries share a stub when they have the same stub index in the same
layer and both have that layer. The first twelve kept entries are the event's
candidates, in that order, and their number is the candidate count of the
output header.

Low-momentum window set
-----------------------

Window set 1 finds tracks down to 1.6 GeV instead of 2 GeV. The host selects
it with CONTROL bit 0. Set 0 is the default and behaves exactly as the
sections above describe. The set of an event chooses the items below, and
everything else (TANL_MAX, Z0_MAX, INVDR, the match stub memories, the
projection stores and every limit) is shared by both sets.

.. list-table:: Items chosen by the window set
   :header-rows: 1

   * - Item
     - Set 0
     - Set 1
   * - Outer memory margin of the seed engines
     - 1366 kphi, at most three writes per layer 2 stub
     - 1771 kphi, at most four writes per layer 2 stub
   * - rinv cut of the seed engines
     - RINV_MAX (0x03, default 6340)
     - RINV_MAX_SET1 (0x0B, default 8191)
   * - Bend table word
     - ``BEND[{0, bend1, bend2}]``
     - ``BEND[{1, bend1, bend2}]``
   * - Window table word
     - ``WINDOW[{0, bend}]``
     - ``WINDOW[{1, bend}]``

RINV_MAX_SET1 is a triplicated configuration register at 0x0B with 13 bits,
reset to 8191 by the board reset only. The bend table grows to 128 words
(SPI table 0x1, addresses 0x00 to 0x7F), still inside the one DP16KD of each
seed engine. Its set 1 half holds the set 0 rule ``|b1 - b2| <= 1`` by
default, because the generator's bend noise does not depend on the momentum.
It is loaded separately so that a detector with another bend resolution at
low momentum can be served.

Threshold
~~~~~~~~~

rinv is the track curvature in krho. With the field of 3.8 T, a track of
transverse momentum pT (GeV) has a curvature of 0.29979 x 3.8 / 100 / pT
cm^-1, which is ``rinv(pT) = 0.011392 / (pT x 9.9869e-7) = 11407 / pT``.

* A 2 GeV track has rinv 5704. The set 0 cut of 6340 lies 11.2 % above it.
  That room takes the helix bend between layers 1 and 2 (the chord measures
  0.36 % more than the curvature at 2 GeV) and the stub resolution. Half a
  strip pitch in each inner layer plus the rounding of phi moves dphi by at
  most 12.4 kphi, which is 68 krho at the smallest radius difference (373 kr).
* The 13-bit cut reaches 8191 at most, the curvature of a 1.393 GeV track.
  With the same relative room as set 0 it serves 11407 x 1.1116 / 8191 =
  1.548 GeV, which is the lowest threshold the register allows.
* We fix the set 1 threshold at 1.6 GeV. A 1.6 GeV track has rinv 7129. Its
  chord is 0.56 % steeper, so its measured rinv stays below
  7129 x 1.0056 + 68 = 7237, and RINV_MAX_SET1 = 8191 keeps 954 krho
  (13 %) of room.

Tracks between 1.39 and 1.6 GeV are found whenever their measured rinv passes
the cut, but the efficiency target applies above 1.6 GeV only.

Outer margin
~~~~~~~~~~~~

The router margin must hold the outer stub of every pair that can pass the
set 1 cut. A pair passes when ``|(dphi x INVDR[droff]) >>> 9| <= 8191``, so
the largest passing dphi grows with the radius difference. The difference is
largest with the layer 1 stub on an inner module (roff -16) and the layer 2
stub on an outer one (roff 19). Then ``d = 408 + 35 = 443`` and
``INVDR = 2367``, and the cut allows ``|dphi| <= 1771`` exactly
(1771 x 2367 / 512 = 8187.5, while 1772 gives 8192). The inner stub lies in
``[B(k), B(k+1))``, so the outer stub of a passing pair lies in
``[B(k) - 1771, B(k+1) + 1771)``, which is the set 1 range of outer memory k.

In set 1 the router writes a layer 2 stub into every outer memory whose range
holds its phi, up to four in one tick. A range is 1366 + 2 M kphi wide for a
margin M, so a stub reaches at most four memories while
``1366 + 2 M <= 4 x 1366``, that is up to M = 2049. A margin of 2050 or more
would need a fifth write. The stagger values are the generator's, and a
detector with a larger radius difference needs the margin derived again.

Each outer memory still receives at most one stub per tick and 24 per event,
so no page overflows. A wider range holds more stubs, which gives the seed
engine more pairs for the same 40 ticks. The model's study reports the pairs
dropped in each set.

No neighbour reads
~~~~~~~~~~~~~~~~~~

The seed engine cannot read a neighbour's outer memory instead of the wider
margin. The outer memory is a 50-bit simple dual-port memory whose read port
the engine uses on every tick of its window, while the router writes the next
event's page through the write port. A second copy of the 12 outer memories
would take 24 more DP16KD, and the device has 8 left.

The match engine needs no neighbour read in either set, because it compares
every projection with every stub of its own memory, which holds its region
and 256 kphi on each side. A projection of region m has ``phif`` in
``[2048 m, 2048 m + 2047]``, and a stub passes only when
``|phi - (phif - c)| <= w`` with the radius correction
``c = (roff x rs) >>> 3``. The widest set 1 window is 104 kphi (layer 4, bend
3, default table). rs is ``rinv >>> 8`` in -32 to 31, and ``|roff|`` is at
most 26 in layer 4 and 22 in layer 3, so ``|c| <= 26 x 32 / 8 = 104``. Every
stub that can pass therefore lies within 208 kphi of the region, 48 kphi
inside the memory. A loaded window above 152 kphi in layer 4 (168 kphi in
layer 3) can miss a stub outside the memory, so the window tables must stay
below these limits.

Set of an event
~~~~~~~~~~~~~~~

The set is sampled once per event, and every stage of the event uses it.

* Each sequencer copy loads the voted CONTROL bit 0 in the tick in which it
  sends the event's router strobe (phase 0, which is ``TREE_DEPTH`` = 3 ticks
  before tick 0 of the router window). The router strobe carries the bit as
  it stands in that tick. The bit enters a history of the events in flight at
  the end of the phase 0 tick, one tick after the valid flag, because a bit
  shifted in with the valid flag would be CONTROL of the phase 39 tick.
* The strobes of the router, the seed engines and the match engines carry
  the bit of the event they start, through the three trees, and each engine
  votes it with the event number. A stage uses the bit of its own event, never
  the register.
* In the sequencer copies and the trees the bit is triplicated like the event
  number. After an engine's vote it is datapath, so an upset there spoils only
  the event in flight. CONTROL itself is protected configuration.

A CONTROL write is executed in one processing tick, and the register holds the
new value from the next tick. The write applies from event n when it is
executed before the phase 0 tick of event n, and in or after the phase 0 tick
of event n - 1. Event n - 1 then keeps the old set, and event n and every
later event use the new one.

Seen from the SPI slave, the write is handed over on SCLK edge 40. The request
crosses two flip-flops and the register file executes it, so the register
holds the new value from 3 to 5 processing ticks (37.5 to 62.5 ns) after that
edge. Hence a write whose edge 40 comes at least 5 ticks before the phase 0
tick of event n applies from event n. One whose edge 40 comes 3 ticks or less
before that tick applies from event n + 1, and in between the crossing
decides. A host (or testbench) that needs the change at event n puts edge 40
no earlier than 3 ticks before the phase 0 tick of event n - 1 and at least 5
ticks before that of event n, a window of 38 ticks. The phase 0 tick lies
``TREE_DEPTH`` ticks before tick 0 of the router window, so the window moves
with ``TREE_DEPTH``, and with ``TREE_DEPTH`` = 3 it runs from 6 ticks before
the router start of event n - 1 to 8 ticks before that of event n.

Invalid events
--------------

An event is valid when the sequencer phase is loaded and the bunch clock is
present for the whole event. The output frames of an invalid event keep the
event's BX and orbit marker, and have the valid flag cleared, a candidate count
of 0 and an all-zero payload. The same
holds for the frames sent while the processing domain is in reset: the
transmit side marks a frame invalid unless the output frame buffer page was
rewritten since the previous frame. Before the first phase load the BX and
orbit fields of the invalid frames are free.

Spy buffers
-----------

The control block keeps a spy copy of one event for the host: the input frames
of all 24 lanes as the router reads them from the mailboxes, and the output
pages of all 8 lanes as the frame builder writes them. The host chooses the
next valid event or a BX in SPY_TRIGGER, arms a capture by writing SPY_STATUS,
waits for SPY_STATUS to show complete and reads 12-bit words at 0x5000 to
0x51FF. The spy only listens to the router's mailbox reads and layer streams
and to the frame builder's page writes, so it never delays or changes the data
path. Its trigger register and capture state are triplicated. Its six block
RAMs carry no code, because they hold a copy of data that has already passed
and feed nothing back, so an upset there changes only words that the host
reads back from the spy. The word layout, timing and resets are in
``interface.rst``.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Users
   * - Bunch clock
     - 40 MHz
     - LVDS pair on a PLL input
     - reference of PLL_BX
   * - Crystal
     - 40 MHz
     - LVCMOS33 pin on a PLL input
     - reference of PLL_XO, clock monitor
   * - Edge clock
     - 240 MHz
     - PLL_BX or PLL_XO through the edge clock bridge select, then
       ECLKSYNCB
     - IDDRX2F, ODDRX2F on both sides
   * - Lane clock, left and right
     - 120 MHz
     - CLKDIVF divide by two of the edge clock, one divider per side
     - gearing, alignment, decode, encode of that side
   * - Processing clock
     - 80 MHz
     - DCSC select between PLL_BX and PLL_XO
     - all processing, registers, tables
   * - SPI clock
     - up to 20 MHz
     - SPI pin
     - SPI shift register

The edge clocks of the left and right banks can only be selected between
the two PLLs through the edge clock bridge, which drives both sides, so both
sides share one edge clock. Each side divides it with its own CLKDIVF. The two
dividers are reset together while the edge clock is stopped, so the two lane
clocks start on the same edge and are in phase. Each side keeps its own lane
reset, its own frame counter and its own asynchronous crossings, so nothing in
the logic relies on the two sides being in phase.

Both PLLs run all the time. The clock monitor runs on the crystal. It declares
the bunch clock lost when PLL_BX loses lock or no bunch-clock edge is seen for
four crystal periods, and then selects PLL_XO. The processing clock never
stops, so tables and configuration are kept, and every frame sent meanwhile is
invalid. When PLL_BX has been locked for ``HOLDOFF`` crystal periods the
monitor selects it again, and the lanes are reset and realigned. After a board
reset the image runs on the crystal and takes the bunch clock in the same way,
after ``HOLDOFF`` crystal periods of lock. At the default ``HOLDOFF`` the lanes
have aligned about 150 us after PLL_BX locks (100 us of lock and about 50 us of
eye search), and the first phase load comes at the next orbit marker frame, at
most one orbit (89.1 us) later.

Reference lane
~~~~~~~~~~~~~~

One input lane is the timing reference of the sequencer and of both transmit
frame counters, and its frame gives the event's start time for the latency
stamp. A lane is usable as the reference when it is enabled in LANE_EN and
aligned. While the phase is not loaded, the reference is the lowest-numbered
usable lane, so it is lane 0 in normal operation. Once the phase is loaded,
the reference stays where it is as long as it is usable, and a lower-numbered
lane that becomes usable again does not take over. When the reference has not
been usable for two consecutive processing ticks, the lowest-numbered usable
lane becomes the reference. With no usable lane the reference is kept.

A change of reference never loads the phase or a frame counter. In the tick of
the change the sequencer only samples the new lane's frame count, and from then
on it compares the new lane's frames with the phase that it already has. The
transmit frame counters do the same. All input lanes come from one upstream
clock, so their frames reach the pins within a few nanoseconds of each other,
and the new reference falls inside the compare window. A board whose lanes
differ by more than one lane tick (8.33 ns) at the pins can see mismatches
after a change, and three of them reload the phase as below.

The choice is held in a triplicated register. It is made in the processing
domain from the lane enables and the aligned flags of the lanes, which cross
from the lane clocks through two flip-flops. A flag counts once two successive
processing samples agree, and the counted flags are held in a triplicated
register, so that one upset of a flag or of its synchronizer moves neither the
choice nor status bit 2. Each transmit side receives the
chosen lane number through three voted two-flop chains and takes the frame
strobe of that lane from its own side, or through a toggle synchronizer from
the other side. Both paths are three lane ticks long.

Lanes align in no fixed order after a reset, and the choice moves down to
lane 0 as the lanes come up. The transmit sides therefore see no reference
strobe until every enabled lane is aligned or the phase is loaded, so that
their first load takes the same lane as the phase load.

Phase load
~~~~~~~~~~

The sequencer's event phase is loaded from the reference lane's frame strobe,
crossed into the processing domain, on the first frame that carries the orbit
marker. Tick 0 of the router window is placed a fixed number of ticks
(``PHASE_OFFSET``, 5 by default) after the crossed strobe. The load happens at
power-up, after a processing reset and after the bunch clock returns, and valid
processing resumes with that event.

Afterwards the reference frames are compared with the phase, one verdict per
frame period.

* A frame within one tick of its expected tick is a hit and clears the
  mismatch count. One tick is accepted because the asynchronous crossing can
  move the frame by one tick.
* A frame period with frames but none within one tick is a mismatch and is
  counted.
* A frame period with no reference frame at all is neither. The phase runs on
  and the mismatch count is kept. A reference lane that stops, or whose side
  is in reset, therefore never moves the phase.

Only three consecutive mismatches force a reload, at the next frame of the
reference lane that carries the orbit marker, so a single upset or a single
bad frame on the reference lane spoils no event. Events stay valid until the
reload.

The transmit frame counters follow the same rule in lane ticks. After three
consecutive mismatches a counter keeps its timing, so every event up to the
reload leaves on its usual lane tick, and it counts a mismatch in every
further frame period until it reloads. A hit in between does not cancel the
reload. The side that holds the reference lane reloads on the reference strobe
that follows the lane's next frame with the orbit marker and a good frame
check. The sequencer reloads from the same frame, so the two move within a few
lane ticks of each other. The other side never sees that frame's header. Once
its own reload is due, it reloads on the first mark of the other side that
arrives more than one lane tick away from its expected count, which comes one
frame period after the other side's reload.

A counter that is not loaded takes its load from the other side's frame
counter when that side is loaded, and from the reference strobe otherwise. A
side that comes out of its own lane reset therefore continues the frame timing
of the other side and never moves it. The other side marks count 4 of every
frame, and the mark reaches the side through a toggle synchronizer four lane
ticks later, at the count where its reference strobe is expected.

The orbit (3564 crossings) is not a multiple of 20, so frames are periodic and
independent of the orbit. The BX field of a frame is the number of its first
crossing, and the orbit marker is set on the frame whose BX is below 20.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
synchronously. The board reset pin resets every domain.

.. list-table:: Resets of one domain alone
   :header-rows: 1

   * - Domain
     - Effect
   * - Processing
     - Sequencer, pages and counters restart, and the spy buffer returns to
       idle with its contents kept. Tables and configuration
       registers are kept (they are reset only by the board reset). The
       phase is reloaded at the next orbit marker. The SPI side reports
       processing-in-reset and refuses commands. Transmit frames are invalid
       until new events are written.
   * - Lane clock, one side
     - That side's lanes lose alignment and realign. The lane reset clears
       the mailbox header and stops the frame count, while the mailbox words
       keep their contents, so the router sees no new frame from them until
       they have realigned, and events are sent without their stubs. The side's
       transmit frame counter is loaded again from the other side's. The
       other side's output is not affected (``interface.rst``, output when
       an input lane is lost).
   * - SPI
     - The shift register and command state restart at the next CS_N
       assertion. A command already handed to the processing side completes.

No port accepts a transfer while the logic behind it is in reset. An SPI
command sent while the processing domain is in reset is refused, and its
status byte shows it.

Single-upset protection
-----------------------

Protected state is every register whose value outlives the event in flight
plus the tables and stub memories.

* The sequencer, page counters, event, BX and orbit counters, clock monitor,
  error and latency counters, configuration registers, scrubber state and held
  word, SPI command state with its held command and data, the spy buffer's
  capture state, and the lane alignment state are triplicated. Each copy is a separate instance of a
  module marked ``keep_hierarchy``, named by copy (``copy_a``, ``copy_b``,
  ``copy_c``), holding its flip-flops and its own majority voter. Every copy
  loads the voted value, so a flipped copy is repaired on the next tick.
* Each sequencer copy drives its own pipelined distribution tree, and every
  engine votes the three copies of its strobes and page numbers locally.
* Tables (bend, inverse radius difference, window) and stub memories carry a
  SECDED code and every read corrects a single error. Tables are true
  dual-port memories. Port A serves the engine, port B the scrubber and SPI
  table writes.
* Each reset synchronizer is three chains (``sync_a``, ``sync_b``,
  ``sync_c``) whose last stages are voted into the reset, so an upset in one
  chain neither resets its domain nor, for the board reset of the processing
  domain, the configuration registers.
* Each pulse crossing between the two lane sides (``strobe_sync``: the frame
  mark of the lane timers, the reference strobes and the transmit side marks)
  stretches the pulse into a triplicated two-tick level, synchronizes it in
  three voted chains and keeps the last voted level triplicated, so an upset
  cannot send a false mark.
* Every other register is datapath. It is reloaded every tick or cleared at
  every event boundary, so an upset spoils at most the event in flight. On the
  transmit side this holds for the gearbox strobe, which is decoded from the
  protected frame count on every tick, and for the registered 8b/10b
  characters, which are reloaded on every character while the running
  disparity is kept in its own register. A flip there changes at most one
  character on the line.

SECDED code
~~~~~~~~~~~

A k-bit data word is coded as an extended Hamming code. Codeword bit 0 is the
overall parity, bits 1 to n-1 are Hamming positions. Positions that are powers
of two hold check bits; the data bits fill the other positions in ascending
order, data bit 0 at position 3. Check bit 2^j is the XOR of the positions
whose index has bit j set. Bit 0 makes the XOR of the whole codeword zero.
Tables use k = 12 (18-bit codeword), stub memories k = 43 (50-bit codeword,
``{index, stub}`` with the stub in data bits 35:0).

On read, the syndrome is the XOR of the indices of all set bits in positions
1 to n-1 and the parity is the XOR of the whole word. Parity 1 means a single
error at the syndrome's position (bit 0 when the syndrome is 0), which is
corrected. Parity 0 with a non-zero syndrome is an uncorrectable double error,
which is counted; the data is then used as read.

Scrubber
~~~~~~~~

The scrubber walks every table word through port B, one read every
``SCRUB_INTERVAL`` ticks. A single error is written back as the codeword that
was read with the flagged bit inverted. A double error, or a parity error whose
syndrome points beyond the word, is counted as uncorrectable and left alone.
The scrubber never re-encodes data, so an upset in its held word leaves at most
one correctable error. A scrub read-modify-write and an SPI table write share
one port sequencer and never interleave; an SPI write waits until a scrub
write-back has finished.

Fault campaign
~~~~~~~~~~~~~~

The campaign flips state inside the running image while the top-level
testbench sends events generated by the model, and compares every output pin
event with a fault-free run of the same testbench on the same events. Faults
are batched into a few long runs.

The events carry three tracks down to 1.6 GeV with a pileup of 12 per layer,
so that about a third of them give other frames in the other window set. The
case selects window set 1 from its first event and changes the set every 24
events from the 20th input frame on, so the set bits in flight hold both
values, and in the full form set 1 is in use during part of every round of
register flips. The testbench writes
each change with SCLK edge 40 1 ns inside the late end of its window (Set of
an event), timed from the router start 16 events earlier, and holds the SPI
bus for the 4 us before the write. The netlist form has no router strobe to
time a change by, so its case stays in set 1.

``scripts/fault_campaign.py`` reads the fault list from the elaborated
netlist, so state added to the design joins the list without a change to the
script. It sorts the list by one rule:

* A flip-flop is protected when one of its enclosing instances is named
  ``copy_a``, ``copy_b``, ``copy_c``, ``sync_a``, ``sync_b`` or ``sync_c``.
* A memory word is protected when its instance is a table (``bend_table``,
  ``invdr_table``, ``window_table``) or a stub memory (``inner_memory``,
  ``outer_memory``, or ``stub_memory_low`` with ``stub_memory_high``, which
  hold one codeword between them).
* Every other flip-flop is datapath. Other memories are not flipped.

A flip-flop is named by the variable that drives it in the elaborated netlist.
The testbench inverts one bit of that variable, or of a table or stub word, by
a blocking write through its hierarchical name, from a process that only the
flip wakes. A force, or a write from a process that waits on delays, makes
Verilator evaluate the logic behind the variable at every time step, and the
image then runs twenty to thirty times slower. Every flip is reported by the
simulation as applied, and the script fails when a scheduled flip is missing
from that report, when an armed stub page was never written, when a class of
the list is empty, and when a name does not resolve, which stops the build.

Output frames of a flipped run and the fault-free run are paired on each lane
by event. A frame is known by the BX in its header and its start to within
half a frame (250 ns), and a frame whose header is spoiled by its start alone.
A frame that differs, is missing from the flipped run or appears only in it
counts against its own event, and an extra frame against the event of the
nearest fault-free frame. The script checks this pairing on a copy of the
fault-free trace with one frame dropped, one BX changed and one frame added,
which must differ in exactly those three events.

.. list-table:: Campaign runs
   :header-rows: 1

   * - Run
     - Faults
     - Spacing
     - Passes when
   * - protected
     - every protected flip-flop once, in three rounds of one copy each; then
       one bit of every word written into every page of every stub memory;
       then one bit of every used table word
     - 40 ns between flip-flops and 8 us between rounds; 100 ns between the
       arming of stub pages; 30 ns between table words
     - every output frame, status pin change and MISO sample equals the
       fault-free run, the testbench reports no failure that the fault-free
       run does not, and in the full form every flipped table word reads back
       as it was before the flip
   * - datapath
     - datapath flip-flops drawn by seed, at least 24 from every unit, in four
       runs, and the flip-flops of the top level (reset synchronizers, clock
       switch, reference strobe crossing) in a fifth
     - 5 us
     - every output frame that differs, is missing or is extra belongs to the
       one event in flight at a flip, and status pins 2 to 0 and MISO are
       unchanged
   * - plant_voter
     - every bit of ``copy_a`` of RINV_MAX, with the voter of that copy
       forced to pass its own value
     - 40 ns
     - must fail
   * - plant_secded
     - one bit of every word of the inverse radius table of seed engine 5,
       with its decoder forced to pass the data bits uncorrected
     - 30 ns
     - must fail

Each flip must be a single upset, so the spacing follows the time that the
design takes to remove it.

* A copy on the processing, lane, crystal or bunch clock is repaired on its
  next clock edge, at most 25 ns after the flip, so 40 ns between flips leaves
  one flipped copy in the image at a time.
* Copies on SCLK (the SPI transaction, the held command and the SCLK
  synchronizers) are repaired only by the next transaction. The campaign reads
  the ID register back to back through the whole window, one read every 3 us.
  A window set change holds the bus for 4 us before its write, so up to 7 us
  can pass without a transaction, and the rounds are 8 us apart so that two
  copies of one bit are never wrong together. Within one round several bits of
  one SPI copy can be wrong at the same time, which is harder than a single
  upset and is still masked because the other two copies agree on every bit.
* Every used table word is flipped once, so no codeword ever holds two
  errors. The campaign writes ``SCRUB_INTERVAL`` 6, which makes one scrub
  pass of the 4,864 words (12 bend tables of 128 words, 12 inverse radius
  tables of 256 and 16 window tables of 16) take 4,864 x 6 x 12.5 ns = 365 us,
  and the full form runs one pass past the last table flip so that the
  scrubber has rewritten every flipped word. The script takes the pass length
  from the initialized table words that it finds in the netlist.
* A stub page stays armed until the router next writes into it. Every word
  written into it in that window is flipped once, on the falling clock edge
  after its write, so every read of that word in its event sees exactly one
  error. The page is live until the end of the match pipeline (177 ticks,
  2.2 us) and is rewritten eight events later, and it is flipped in one event
  only. Stub and table flips overlap in time, each in its own codeword.
* Datapath flips are 5 us apart, longer than the latency of 3.55 us plus one
  frame, so the frames that one flip can spoil never overlap those of the
  next.

The event in flight at a datapath flip is the one whose output frames start
between 0.52 us before the flip (a frame on the wire) and 4.2 us after it (an
input frame entering the receive lanes). Status pin 3 (error seen) may rise
after a datapath flip, because a spoiled frame is counted as an error. Each
flip is judged on the frames from its own window to the next flip's. A flip
that spoils more than the event in flight is a failure, and the next flips are
judged as usual unless its differences reach the last event before the next
flip's window. The output may then have changed for good, so the later flips
of the run are reported as not judged. A status pin difference is reported
with the last flip before it. The fault-free run must
also pass the testbench's own checks against the model.

The full form also fails unless at least one flip of each of these groups is
applied while CONTROL selects set 1: the copies of RINV_MAX_SET1, the set
history of the sequencer copies, the set bits of the tree nodes, and the set 1
halves of the bend and window tables. Both forms fail when the traffic never
selected both sets.

The control copies must also survive synthesis, so a sample of 240 flip-flops
of the kept copies is flipped in the synthesized netlist in one run with the
same rounds, against a fault-free run of the netlist. Their names are taken
from the netlist, where the kept copies remain instances.

The campaign reads no spy buffer word over SPI, because the captured words are
not protected state (Spy buffers).

Internal interfaces
-------------------

A memory between two stages belongs to its reader, which instantiates it. The
writer drives a write interface and the reader keeps the fill count of every
page in flip-flops. The match engine keeps its stub page counts in LUT RAM
instead, with a flip-flop per page that reads the page as empty until it is
written after a reset. The writer pulses ``clear`` with the page it is about to
fill together with its first write slot, because the previous event's last
writes may still be on the shared bus at tick 0 of the window. The reader
zeroes that page's count, and a write in the same tick goes to address 0.

.. list-table:: Stage-to-stage memories
   :header-rows: 1

   * - Memory
     - Writer
     - Reader
     - Write interface
   * - Seed inner and outer stub memories (24)
     - router
     - seed engine
     - ``clear``, ``we``, ``page[2:0]``, ``code[49:0]``
   * - Match stub memories (16)
     - router
     - match engine
     - ``clear``, ``we``, ``page[2:0]``, ``code[49:0]``
   * - Tracklet memories (12)
     - seed engine
     - projection unit
     - ``clear``, ``we``, ``page[2:0]``, ``data[71:0]``
   * - Parameter stores (6)
     - projection unit
     - ranker
     - ``we``, ``page[2:0]``, ``number[5:0]``, ``data[71:0]``
   * - Projection stores (6 per match engine)
     - projection unit, one bus per outer layer
     - match engine
     - ``clear``, ``we``, ``page[1:0]``, ``region[2:0]``, ``word[35:0]``
   * - Result buffers (16)
     - match engine
     - ranker
     - ``clear``, ``we``, ``page[1:0]``, ``result[23:0]``
   * - Output frame pages (2, three EBRs per transmit side)
     - frame builder
     - transmit sides
     - ``we``, ``addr[3:0]`` (``{page, chunk}``) and ``data[23:0]`` of every
       lane; per page in flip-flops ``crc[63:0]`` (payload CRC-8 of lanes 7
       to 0) and ``fields[31:0]``; the Gray count ``seq[1:0]`` of completed
       pages

The ranker finishes its list 6 ticks before the frame must be published and
holds the candidates for one tick only, which is too short to write twenty
buffer words. The frame builder therefore takes all twelve candidates into
flip-flops in that tick, loads the page's fields word and advances the Gray
count in the same tick. In the six ticks after it, the payload goes to the
transmit sides in chunks of 24 bits per lane, chunk k being bits
``143 - 24 k`` down to ``120 - 24 k`` of the lane payload. Each side keeps the
payload of its four lanes in three EBRs written on the processing clock and
read on its own lane clock. EBR r holds the bytes r, r + 3, r + 6 and so on of
the four lanes, one 32-bit word per chunk at address ``{page, chunk}`` with
the side's first lane in the top byte. The payload CRC of every lane is
accumulated over the six chunks as they are written and is loaded into the
page's CRC word with the last chunk.

A page is rewritten two events after it was loaded, so the transmit sides
read it as stable data. The payload and its CRC arrive after the Gray count,
and the crossing rule that keeps them ahead of the first read is in the clock
and reset plan. The fields word is ``{bx[11:0], orbit, valid, count[3:0],
rx_time[9:0], 3'b0, no_reference}``, where ``rx_time`` is that of the
reference lane in force at the router's tick 1, ``no_reference`` is set when
the router refused that lane's frame of the event, and the transmit side then
sends stamp 0. The payload CRC of a lane covers its 18 payload bytes with
initial value 0. The transmit side computes the CRC-8 of header bytes 1 to 4,
advances it over 144 zero bits and adds the payload CRC, which by linearity
equals the CRC over bytes 1 to 4 and 6 to 23.

The router encodes the SECDED code once per layer stream. Receive lanes hand
frames to the router through a mailbox of two frame pages. Each page holds
four stub words and one status word ``{crc_ok, code_ok, header[39:0],
rx_time[9:0]}``, and a 2-bit Gray frame sequence number crosses into the
processing domain with two flip-flops. A page is rewritten two frames after it
was completed, so the router's asynchronous reads always see stable data.

Each stage gets its window strobe and event number from the three sequencer
copies on three separate pipelined trees and votes them locally. Configuration
registers are voted once and reach the engines as single nets.
