Slice floorplan
===============

The slice is a rectangle with its eight SRAMs in a block at the middle, the
logic that faces the top north of the block, and the merge table, walker and
L2 port south of it. Its pins are all on the north edge except the L2 port,
which takes the south edge.

Outline
-------

The outline is sized so that the routed slice reaches 56% utilization. We
count standard-cell area (spares, taps, buffers and clock cells included,
fill and decap left out) over the core area less the SRAM area. Sign-off's
own utilization figure counts the SRAMs as well and reads higher.

The slice is built with ``MERGE_ENTRIES`` = 12, the setting within 12 to 24
that brings the unit's placed total nearest the planned size. Its first
synthesis at the slow corner gave 25,004 cells with 4,997 flip-flops and 140
clock gates, in 3,421 um2. The placed and clock-tree rows below are measured
on the first run at this size.

.. list-table::
   :header-rows: 1

   * - step
     - area (um2)
     - basis
   * - synthesis
     - 3,421
     - 25,004 cells
   * - scan flops
     - 365
     - 4,997 flops, SDFHx1 is 0.073 um2 larger than DFFHQNx1
   * - spare cells
     - 127
     - 87 clusters of nine, 1.46 um2 each
   * - well taps, ties and placement repair
     - 93
     - measured
   * - placed slice
     - 4,006
     - 28,825 instances, 49.9%
   * - clock tree
     - 226
     - measured, BUFx12 tree and SRAM clock buffers
   * - hold buffers after the tree
     - 320
     - 4,363 BUFx2, about 3,200 of them on scan inputs
   * - split clock leaves and repair at global route
     - 87
     - measured, 56 clock buffers and 985 repair buffers
   * - routed slice
     - 4,639
     - 35,271 instances

We keep the slice height at 141.21 um, so that the top band and the die height
stay as planned, and set the width. The core keeps a margin of 1.08 um (four
rows, twenty sites) on every side, so a die of width ``W`` has a core of
(``W`` - 2.16) x 139.05 um. The SRAMs take 4,309 um2 by their abstracts (four
8.93 x 42.0 um tag SRAMs and four 16.72 x 42.0 um data SRAMs).

The width was chosen before the tree was built at this size, from a trial of
the tree on the 16-entry placement, which added 13% to the placed area. That
gave about 4,500 um2 routed and a die of 90.94 x 141.21 um, with a core of
88.78 x 139.05 um (12,344 um2, 8,035 um2 free). The first routed slice came
out at 57.7%, because hold repair added more buffers than the trial had. About
five for each of the 472 SRAM inputs was planned, and the scan inputs took
most of them. For the measured 4,639 um2 the free core must be
4,639 / 0.56 = 8,284 um2, which is a core of 12,593 um2 and a core width of
90.57 um. The slice now takes a die of 92.77 x 141.21 um (1,718 sites) and a
core of 90.61 x 139.05 um, which puts it at 56.0% on the same growth. Built
at this outline, the slice stands at 48.3% placed, 54.9% after the tree and
56.7% after global routing, where hold repair took 1,238 buffers against 907
in the first run, and it was routed at 56.7% (run s04).

The width was then corrected from that routed figure. The routed slice held
4,700 um2 of cells, and 55.5% leaves room for a similar growth in another
run, so the free core must be 4,700 / 0.555 = 8,469 um2, a die of 94.068 x
141.21 um (run s05). That slice was routed at 54.2%, below the target.

The width was set a last time once the scan chains were restitched by clock
leaf after the tree. On s05's placement the restitched chains took 1,768
hold buffers at the tree instead of 4,053, and the cell area after the tree
fell from 4,511 to 4,345 um2. s05 grew by 77 um2 from the tree to the routed
slice, so we expect about 4,420 um2 routed. At 56% the free core is then
4,420 / 0.56 = 7,893 um2, a core of 12,202 um2 and a core width of 87.75 um.
On the site grid the slice takes a die of 90.072 x 141.21 um (1,668 sites,
12,719 um2) and a core of 87.912 x 139.05 um (12,224 um2, 7,915 um2 free).
The SRAM block stays centred. Built at this outline (run s07), the slice
stands at 50.6% placed and 54.8% after the tree.

It was routed at 55.3% (s07) and, from the RTL with the walk-start fix, at
55.0% with 4,351 um2 of cells (s08), because global route then took 235 to
350 hold buffers where s05 took 600. That is under the 56% of the
specification. For s08's area, 56% needs a free core of 4,351 / 0.56 = 7,770
um2, a core of 12,079 um2 and a die of 89.046 x 141.21 um (1,649 sites).

Run s09 added a fanout limit of 24 to the placement repair (664 buffers on
394 nets) and raised the hold margin from 10 to 15 ps, so at 89.046 um the
slice held 4,384 um2 after the tree, 56.4%, and would have been routed near
56.9%, over the target. It was stopped there. With s08's growth of 34 um2
from the tree to the routed slice and a few more hold buffers at global
route, we expect about 4,426 um2 routed. A die of 90.234 x 141.21 um (1,671
sites, 12,742 um2) gives a free core of 7,938 um2, which puts the routed slice
at 55.8% for that area and within the 55.5 to 56% that the floorplan check
accepts for anything from 4,407 to 4,445 um2.

Routed at that outline (s10), the slice held 4,492 um2 and stood at 56.6%,
because the kept merge decision, the A1 terms and more hold buffers added
about 1%. The next build also keeps 80 ps in hand on the decision's paths
and adds delay buffers to early clock leaves, and a trial of those changes
held 4,467 um2 at the tree stage. With s10's growth of 63 um2 from the tree
to the routed slice we expect about 4,530 um2. A die of 91.638 x 141.21 um
(1,697 sites, 12,940 um2) gives a core of 89.478 x 139.05 um and a free core
of 8,133 um2, which puts 4,530 um2 at 55.7% and accepts anything from 4,514
to 4,554 um2. One site column more or less moves the figure by about 0.05
points.

Routed at that outline (s11), the slice held 4,504 um2, 55.4%, under the
floor. From s11's tree database, a global route whose timing repair keeps
every buffer held 11 um2 more, so we expect about 4,515 um2. A die of
91.368 x 141.21 um (1,692 sites, 12,902 um2) gives a core of 89.208 x
139.05 um and a free core of 8,095 um2, which puts 4,515 um2 at 55.8% and
accepts anything from 4,493 to 4,533 um2.

SRAM block
----------

Each SRAM has all its signal pins on its west edge in M4. The block is four
columns of two SRAMs, with way 0 (or 2) to the south and way 1 (or 3) to the
north of each column. Every SRAM stands on a multiple of 2.16 um, the least
common multiple of the row height (0.27 um) and the M4 track pitch
(0.048 um), so that all its pins lie on M4 tracks. The two SRAMs of a column
are therefore 43.2 um apart, which leaves a gap of 1.2 um between them. In
the first routed run they stood 42.12 um apart, the southern SRAMs' pins fell
half a pitch off the tracks, and the detailed router could not reach the pins
of the tag SRAM of way 2.

.. list-table::
   :header-rows: 1

   * - column (west to east)
     - SRAMs
     - orientation
     - pins face
   * - 1
     - tags of ways 0 and 1
     - MY
     - east
   * - 2
     - data of ways 0 and 1
     - R0
     - west
   * - 3
     - data of ways 2 and 3
     - MY
     - east
   * - 4
     - tags of ways 2 and 3
     - R0
     - west

Columns 1 and 2 face each other across a 10 um channel, and so do columns 3
and 4. Each channel faces four SRAMs and holds the tag compare and way select
of two ways. Columns 2 and 3 stand back to back. The block is 71.3 um wide
and 85.2 um tall, centred east to west, which leaves a strip of 9.7 um on
each side. North to south, 55% of the remaining core height lies south of the
block, because the merge table and walker are larger than the input queue and
response path.

Every SRAM has a keep-out of 1.0 um, which is a hard placement blockage, and
the rows stop 1.0 um (east and west) and 1.08 um (north and south) from it.
Every row, the short ones in the channels too, ends in a tap cell at both
ends, so no row is left without a tap. The floorplan script finds the SRAMs by
master and takes the way from the last number in the instance name, so it
does not depend on the hierarchy of the RTL.

Pins
----

All pins are on M5, evenly spread on the track grid.

.. list-table::
   :header-rows: 1

   * - edge
     - span
     - ports, in order
   * - north, west half
     - core edge to centre
     - ``sd_*``, ``rst_mem_n``, ``scan_en``, ``scan_in``, ``req_*``
   * - north, centre
     - one track
     - ``clk_mem``
   * - north, east half
     - centre to core edge
     - ``rsp_*``, ``pwc_*``, ``scan_out``
   * - south
     - full core width
     - ``l2_req_*``, ``l2_rsp_*``

The shootdown sequencer sits at the west end of the top band and the
page-walk cache at its east end, which sets the order along the north edge.
The L2 pins lie directly above the top's L2 pins in the south margin of the
die.

Power grid
----------

The grid uses M1 and M2 rails on every row, M5 straps across the whole slice
and M6 straps, both 5.4 um apart, as on the kit's reference grid. The M6
straps are the slice's supply pins, and the top's M7 straps cross and join
them. The SRAMs' M4 rails are tied to the M5 straps that run over them.

Scan and spares
---------------

After synthesis every flip-flop is replaced by the scan flop of the same
drive. After global placement the flops are cut into four stripes of equal
count from west to east, and chain k runs from ``scan_in[k]`` down the west
half of its stripe and back up the east half to ``scan_out[k]``, so both ends
are near the north edge. The scan flops have only an inverted output, so
every stage inverts and a chain of odd length inverts from input to output.
The flow reports each chain's length and whether it inverts.

Spare-cell clusters (NAND2, NOR2, INV, AOI22, OAI22, XOR2, two scan flops and
a tie cell) are inserted after global placement on a square grid no coarser
than 35 um, so that every cell is within 25 um of a cluster. Their number
makes the spares 2.7% of the instances at that point, which leaves them above
2% after the clock tree and hold repair. Gate inputs and flop data inputs are
tied low, and the spare flops are clocked straight from ``clk_mem`` and
stitched into the chain of their stripe.

Every pin that a metal-only change may connect to must already have its
M1-to-M2 via in A0, because a new via's M1 landing is a change on M1. The
tied inputs get theirs from the tie net's route. After the timing ECO, each
spare output and each output that drives nothing gets a via and a short M2
stub, as the wire of a net of its own, wherever an M2 track across the pin
is free (460 of 534 on s11). A metal change only uses spares whose output
has a stub (run a03).

Clock tree
----------

``clk_mem`` enters at the centre of the north edge and the slice builds its own
tree from that pin. The tree uses BUFx12 buffers (LVT) throughout, and its
wires are estimated on M5 (19 ohm/um) rather than at the platform's 51 ohm/um,
since the tree is routed on the upper layers. Leaves are clustered in groups
of at most 20 registers and 15 um across. The tree builder still sizes the
leaves of the gated trees by the buffer's load limit alone, so before global
routing every leaf whose registers spread over more than 30 um (half
perimeter) is split in two along its longer side, until none does.

The SRAM clock pins are taken off the net before the tree is built, so the
tree builder balances registers alone. Afterwards each SRAM gets a BUFx12 of
its own beside its clock pin, fed from the net two levels above the nearest
ungated leaf. The SRAMs are then clocked at 225 to 238 ps at the typical
corner, against a mean of 244 ps over the registers. Hung straight on a leaf
they came last, at 262 ps, because an SRAM clock pin (25 fF) loads a leaf like
a whole cluster of flops, and every SRAM input needed hold buffers for it. The constraints are then read again, so that the port budgets count
from the tree's mean arrival, and timing is repaired at SS for setup and at SS
and FF for hold, with a hold margin of 10 ps. The spare flops are clocked from
``clk_mem`` before the tree and so end on its ungated leaves.

.. list-table::
   :header-rows: 1

   * - figure (first run, after the tree, placement estimates)
     - value
   * - clock buffers
     - 713 BUFx12 and 20 delay buffers from the tree builder, 8 for the SRAMs,
       56 from split leaves
   * - dummy loads
     - 292
   * - insertion delay at typical
     - 175 to 276 ps
   * - skew at typical
     - 99 ps
   * - worst clock pin slew at typical
     - 29 ps (limit 60 ps)
   * - hold buffers
     - 4,363
   * - spare flops
     - on 60 ungated leaves, 5 of them clocking spares alone

Most of the skew lies between the gated and ungated registers. A gate's own
tree is one or two buffers shallower than the register tree, so gated flops
are clocked up to 100 ps early. The scan inputs between neighbours of the
two kinds take most of the hold buffers.

Routing and views
-----------------

The slice routes signals on M2 to M6. Fill and decap cells are placed before
detailed routing, so the router sees their metal. ``make final-slice`` builds
the routed database, netlist, parasitics and GDS under ``build/tlb_slice``
(``final.odb``, ``final.v``, ``final.spef``, ``final.gds``).

The top reads the slice through the views that ``make views-slice`` writes to
``build/tlb_slice/views``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tlb_slice.lef``
     - abstract, with supply pins on the M6 straps
   * - ``tlb_slice_slow.lib``, ``tlb_slice_fast.lib``
     - timing models at SS and FF, from the extracted parasitics
   * - ``tlb_slice.v``, ``tlb_slice.spef``
     - netlist and parasitics for flat timing
   * - ``tlb_slice.gds``, ``tlb_slice.sdc``
     - layout and constraints

Each timing model is written in a session that loads only its own corner,
because with both loaded the fast model took the slow clock-to-output. The
models are written from the slice's constraints without the input driver,
because ``write_timing_model`` counts the clock port's driver into every arc.
They keep the slice's derates and uncertainty, so the top times the slice's
arcs with some pessimism. ``make views-cts-slice`` writes the same abstract
and models from the clock-tree database to ``build/tlb_slice/views/cts`` for
early work at the top. Its clock latency comes from placement estimates and
differs from the routed slice's, so the top is balanced again on the final
views.

Checks
------

``make check-floorplan`` holds the placed slice and the flow's settings to
the targets above: utilization, keep-outs, pin edges and layers, SRAM
orientation and column order, channel widths, chain count, balance and
coverage, routing layers, and the spare share, reach and clocking.
``make check-floorplan-rejects`` shows it failing on a copy of the database
with one SRAM flipped. ``make check-floorplan-cts`` runs the same check on the
clock-tree database, where each spare flop is traced through the tree's
buffers to ``clk_mem`` and must not be left on the port net, and
``make check-floorplan-cts-rejects`` shows it failing on a copy with a spare
flop moved behind a clock gate.
