Floorplan
=========

The LFE5U-85F is a grid of 127 by 96 tiles, with logic in X 2 to 124 and Y 2 to
93 except the block rows. The lanes sit against their banks on the left and
right edges, the control block along the top edge next to the SPI pins in bank
1, and the engines fill the middle. Every block RAM and multiplier is bound
before placement (below), and the three copies of every protected register are
kept in regions of their own.

Copy regions
------------

A copy cell is a cell whose hierarchical name holds a path component
``copy_a``, ``copy_b`` or ``copy_c``, which covers the kept ``tmr_cell``
instances of ``tmr_reg``, the sequencer, clock monitor and table port copies
and the transmit frame state copies (``tx_frame_copy``). The kept table port
and transmit frame state copies hold each copy's voter and next-state logic,
so the whole step is placed in the copy's region. The
three synchronizer chains of each transmit side's page-sequence crossing
(``tx_left.core.seq_crossing.sync_a`` and so on) count as copies of their
letter and go to the control regions, beside the voter of the frame builder's
page counter that feeds them, so that the crossing path stays short and the
way to the edge is timed on the lane clock behind the synchronizer.
``flow/regions.py`` assigns each one to one of twelve rectangles. A copy inside a
receive lane, recognised by an indexed instance such as ``rx[7]`` on its path,
goes to the lane regions of its side, and so do the copies of the lane timer
and transmit side of that side (``timer_left``, ``tx_left`` and their right
counterparts), which run on the same lane clock. The copies of the strobe
crossings between the two lane clocks go to the crossing regions (below), and
every other copy goes to the control regions.

The one exception is the copy of the cut limits that each seed engine keeps
(``core.seed[3].engine.cut_state``). It is reloaded from the voted registers on
every tick and only shortens the route from the control bands to the engine's
comparators, so its copies are placed freely beside the engine.

Two groups that are not lane or control copies have regions as well (7b6602b).
Each lane's aligned flag enters the processing clock through a chain of its
own (``status_lane[7].crossing``), and each side's loaded flag and mismatch
toggle through ``status_left_crossing`` or ``status_right_crossing``. These
chains sit in X 10 to 12 on the left and X 114 to 116 on the right, in the rows
of their lane group or of the transmit side, because their input must arrive
within the level window of 4.17 ns and the single free chain of 03dadad took
up to 4.961 ns. The last rank tree node of each sequencer copy
(``trees_a.rank_extra[1]`` and its peers) sits in one column among the ranker's
logic, X 60, 63 and 66 from Y 60 to 68, because the voted rank strobe starts
the ranker's longest path and the free nodes stayed beside the control bands.

Every other cell of a receive lane, the framer and its mailbox among them, is
kept on its side of the device (d2f32da): X 10 to 36 on the left and X 90 to
116 on the right, with the edge sites that the copies leave free. Left to the
placer, the framers followed their mailboxes towards the router, which reads
them on the processing clock (lane 1's framer around X 63 on seed 1 of
03dadad), and a lane tick then crossed from the lane columns to the framer and
back. The router's mailbox reads cross the distance instead, on the clock with
the longer period. The lane core (``rx_lane_core``) is a kept hierarchy, so
the rule takes exactly the cells under ``rx[n].lane_receiver.core``. Taken by
the lane index in flattened names, it also kept on the left two LUTs of the
right transmit side that synthesis had named after a left framer's net
(4421040).

.. list-table:: Regions, inclusive tile coordinates
   :header-rows: 1

   * - Region
     - X
     - Y
     - Logic tiles
     - Copy cells (3e96d2c)
   * - ``control_copy_a``
     - 20 to 106
     - 2 to 6
     - 435
     - 1,873
   * - ``control_copy_b``
     - 20 to 106
     - 8 to 13
     - 435
     - 1,873
   * - ``control_copy_c``
     - 20 to 106
     - 15 to 19
     - 435
     - 1,873
   * - ``left_lanes_copy_a``
     - 2 to 3
     - 2 to 93
     - 170
     - 461
   * - ``left_lanes_copy_b``
     - 5 to 6
     - 2 to 93
     - 170
     - 461
   * - ``left_lanes_copy_c``
     - 8 to 9
     - 2 to 93
     - 170
     - 461
   * - ``right_lanes_copy_a``
     - 123 to 124
     - 2 to 93
     - 170
     - 461
   * - ``right_lanes_copy_b``
     - 120 to 121
     - 2 to 93
     - 170
     - 461
   * - ``right_lanes_copy_c``
     - 117 to 118
     - 2 to 93
     - 170
     - 461
   * - ``crossing_copy_a``
     - 58 to 59
     - 20 to 93
     - 136
     - 30
   * - ``crossing_copy_b``
     - 61 to 62
     - 20 to 93
     - 136
     - 30
   * - ``crossing_copy_c``
     - 64 to 65
     - 20 to 93
     - 136
     - 30

The regions follow the placement that the block floorplan gives without them.
There the control copies spread along the top edge (X 18 to 124, nine tenths
of them above row 15) and the lane copies along the edges (the left ones in X 2
to 21, the right ones in X 116 to 124), with the three copies of a register
side by side. Bands across the top and columns along the edges therefore keep
every copy close to where it would be placed anyway, and a cell moves only
across the bands or columns to reach its copy's region. Row 10 holds
multipliers only, so each control band has five rows of logic.

A control copy is 1,873 cells after packing, so it fills about a third of the
sites of its band, and the other logic of the top edge shares the band. A lane
copy of one side is 461 cells, about a sixth of the sites of its column. The
lane columns are two tiles wide, so that a lane copy's voter reads its peers at
most seven tiles away. With columns of five tiles a lane voter path of copy c
was the worst lane-clock path of one seed on 72b9949.

Within its column a receive lane keeps its copies in one of three row ranges,
four lanes to a range (Y 36 to 51, 52 to 66 and 67 to 81, around the pin rows
47 to 56 and 71 to 74), and the transmit sides, timers and crossing chains
take Y 83 to 93. Spread over the whole column height, the copies of one lane
were placed up to 60 rows apart. The ranges do not overlap, and every other
logic cell is kept out of the lane columns from Y 36 down, because the static
placer's legaliser never moves a packed pair out of the way: with bands that
overlapped, or with other logic beside the copies, it did not finish
(``runs/pnr/record.md``). One tile row or column separates neighbouring
regions, so no tile holds two copies and a single upset of a routing or tile
configuration bit can reach at most one copy. A configuration upset is outside
the scope of the image and is repaired by reloading from slow control.

Meeting the regions
-------------------

nextpnr 0.11 cannot place the copies into their regions by the region
constraints alone, for two reasons that hold for both of its placers:

* The packer ties a flip-flop to the LUT that drives its DI pin, in one slice.
  In 2,014 copy flip-flops that LUT lies outside the copy, because the next
  state of an ``ALWAYS_LOAD`` register is computed outside ``tmr_cell``, and in
  34 of them it is the voter of another copy (``control.spi.transaction``), so
  for those no legal placement exists at all.
* The packer adds feed-in and feed-out cells to the carry chains of the
  sequencer and clock monitor copies, named ``$nextpnr_CCU2C_...``, which carry
  no copy name and no region, while the rest of their chain does.

``make pnr`` selects one of two ways around this with ``REGIONS``.

.. list-table:: Region methods of ``flow/pnr.sh``
   :header-rows: 1

   * - ``REGIONS``
     - Before packing
     - Before placement
     - Before routing
   * - ``constrained``
     - ``flow/copy_buffers.py``
     - ``flow/region_floorplan.py``
     - ``flow/region_mover.py``
   * - ``moved``
     -
     - ``flow/block_floorplan.py``
     - ``flow/region_mover.py``
   * - ``blocks``
     -
     - ``flow/block_floorplan.py``
     -

With ``constrained``, ``flow/copy_buffers.py`` puts a LUT (Z = A) in front of
every copy flip-flop whose D input comes from anything other than a LUT of its
own region, so the packer pairs the flip-flop with that buffer instead.
``flow/region_floorplan.py`` then binds the block RAMs and multipliers and
constrains every copy cell to its region, together with every cell packed with
a copy cell (the buffers, the carry feed cells and LUTs or flip-flops that share
a slice with a copy cell). It fails if a packed group holds cells of two
regions. The static placer then legalises the image on every seed tried, and
the analytical placer did as well on a variant of the netlist
(``runs/pnr/record.md``). The annealing refinement that follows legalisation
can still swap a copy cell a tile or two out of its region, because it tests
the region of the cell it moves but not of the cell it displaces. On seed 1
that left 898 LUTs outside, so ``flow/region_mover.py`` runs before routing in
this mode as well and returns them.

With ``moved``, the image is placed with the block floorplan alone, and
``flow/region_mover.py`` moves every copy cell that lies outside its region
into it before routing. The search starts from the median tile of the cells
that share a net of at most 32 loads with the copy cell and goes outward
through the tiles of its region. In each tile a free site of the cell's type is
taken first, and otherwise a site whose plain logic (and for a flip-flop the
plain logic on the other flip-flop site of the slice) can move to the nearest
free site around it. A carry chain is moved whole, keeping its offsets. A
flip-flop that is separated from the LUT driving its DI pin is switched to its
M input, and no cell is moved into a tile with a distributed RAM, whose write
port uses the inputs of slice C. The script fails if a copy cell is left
outside its region.

On the release netlist (f2bbfff) the ``constrained`` flow routes every seed
with every copy cell inside its region, and the placement check passes. The
regions as placed are the rectangles above. The lane clocks were not met,
because the strobe crossings' copies then sat in the control bands, and the
crossing regions were added for that reason. The figures and the paths are in
``runs/pnr/record.md``.

The strobe crossings at the top level (``mark_crossing`` and the reference
and mark crossings of each side) pass a strobe from one side's lane clock to
the other's, so their source and destination logic lie at opposite edges.
Their copies take three columns of two tiles in the middle of the device
(``crossing_copy_a`` to ``crossing_copy_c``), so that the path on each lane
clock crosses half the device and the synchronizer chains, which the placer
puts beside the copies, see a short input. In the control bands at the top
edge the same copies left 10.3 to 11.0 ns of lane-clock routing on the worst
paths of a routed run (``runs/pnr/record.md``).

Lanes and engines
-----------------

* Receive lanes 0 to 11 and transmit lanes 0 to 3 are placed beside bank 6 (Y 47
  to 93) on the left, lanes 12 to 23 and 4 to 7 beside bank 3 on the right. The
  gearing registers are in the IOLOGIC and the lane copies in the lane
  columns. The rest of each framer (header, nibbles and the mailbox write
  side) is not constrained, and on the routed seeds of 5b91184 most of it sits
  around X 49 on the left and X 93 on the right, beside the mailbox it writes.
* The control block sits at the top centre beside the SPI pins.
* Each of the 28 engines votes the three sequencer copies locally.

Block RAM and multipliers
-------------------------

The image uses 194 of the 208 DP16KD sites, so without constraints every block
RAM row fills from end to end and a unit's block RAMs land wherever a site is
left. On the netlist of commit 41c0911 the nets that touch a block RAM were 8%
of the nets and 38% of the placed wire length, with an average span of 25 tiles
against 3.4 for logic nets. The ranker, whose 28 block RAMs were spread along
the rows, had cells in 10 of the 13 ten-column strips of the device.

``flow/block_floorplan.py`` runs before placement and binds every DP16KD and
MULT18X18D. Each unit's blocks sit together, and the units follow the data flow
from the top of the device to the bottom. The logic is not constrained and the
placer pulls it around its blocks.

.. list-table:: Block rows, units from left to right
   :header-rows: 1

   * - Row (tile Y)
     - Contents
   * - MULT 10
     - seed engines 0, 2, 4, 6, 8, 10
   * - DP16KD 22
     - for p = 0 to 5: seed engine 2p, first tracklet memory of projection unit p
   * - MULT 34
     - for p = 0 to 5: seed engine 2p + 1, projection unit p
   * - DP16KD 46
     - for p = 0 to 5: seed engine 2p + 1, second tracklet memory of projection unit p
   * - MULT 58
     - match engines, regions 7 to 0, both layers of a region side by side
   * - DP16KD 70
     - layer 3 match engines for regions 7 to 4, the ranker's 16 result buffers,
       regions 3 to 0
   * - DP16KD 82
     - left transmit side, layer 4 match engines for regions 7 to 4, the ranker's
       12 parameter stores, regions 3 to 0, right transmit side

The match regions run from right to left because region r takes the projections
of the units near 5 - r (``UNIT_MASK`` in ``rtl/core/extender_core.sv``), so each
match engine sits below the projection units that feed it. The stub router is
left to the placer between the two lane groups. The script fails when a block
RAM or multiplier has no group or a row has too many, so a renamed instance
cannot fall out of the floorplan unnoticed.

Checks
------

* ``flow/placement_check.py ROUTED_JSON`` reads the routed netlist, confirms that
  every copy cell lies inside its region, that each region group has three
  non-empty copies of equal size and that no two regions overlap. It fails when
  no copy cell is found, because then nothing was checked.
* ``flow/placement_picture.py ROUTED_JSON PNG`` draws the used tiles (copy a in
  red, b in green, c in blue, other logic in grey) with the region outlines, at
  4 pixels per tile (508 by 384 pixels, a few kB). With ``--units``, which
  ``make pnr`` uses, each tile takes the colour of the unit with most cells in
  it: seed engines orange, projection units magenta, match engines blue,
  ranker red, router cyan, receive lanes green, transmit sides and frame
  builder yellow, control violet.

``make regions-test`` (part of ``make test``, about 40 s) places a small design
(``flow/regions_test``) four times with its ports left free. It holds a
triplicated register in each region group and one with ``ALWAYS_LOAD`` whose
copies all load copy a's voted value, the case that the packer pairs across
copies.

.. list-table:: Region test runs
   :header-rows: 1

   * - Run
     - Expected
     - Result
   * - ``region_mover.py`` before routing
     - check passes
     - 528 copy cells moved in, 80 cells in each control region and 48 in each
       lane region
   * - ``copy_buffers.py``, ``region_floorplan.py`` and ``region_mover.py``
     - check passes
     - 33 buffers, every copy cell inside, none moved
   * - ``region_floorplan.py`` without the buffers
     - nextpnr stops
     - ``regions: 1 packed groups hold cells of two regions``
   * - no region script
     - check fails
     - 528 cells outside their regions
