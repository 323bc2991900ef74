Edremit-TLB top floorplan
=========================

The top of ``tlb_unit`` is a 397.4 x 192.2 um block (2.07:1) with the four
hardened slices in one row along its south edge and a band of top logic above
them along the north edge. The band holds the port stages, both crossbars, the
configuration decoder with the home map, the shootdown sequencer and the
page-walk cache (PWC) with its two SRAMs. The slices own M1 to M6 inside their
outlines, and the top routes on M1 to M7 everywhere else. This note derives the
outline, the macro and pin positions, the power grid and the clock plan from the
figures in "Edremit-TLB plan" (sections Floorplan and Band height). The flow's
floorplan script finds every object by query (master names, instance names and
the nets that reach each slice pin), so the numbers below come out of it and are
not typed into it.

Outline
-------

Every size is a whole number of placement sites (0.054 um) and rows (0.27 um),
so the macros and the rows share one grid. The die follows the slice. The flow
reads the slice's size from the ``SIZE`` line of its abstract and computes the
outline from it, so a new abstract moves the die edge and everything placed
against it without an edit.

=================================  ===============  ===========================
item                               size (um)        derivation
=================================  ===============  ===========================
slice outline                      90.936 x 141.21  from the slice's abstract
die width                          395.712          4 x 90.936 + 3 x 7.992 +
                                                    2 x 3.996
die height                         192.24           5.94 + 141.21 + 45.09
core                               1.08 inside      four rows and twenty sites
                                   the die edge
south margin under the slices      5.94             6 um, on the row grid
channels between slices            7.992            8 um, on the site grid
ends beside slices 0 and 3         3.996            4 um, on the site grid
band above the slices              45.09            from the centre-cut count
=================================  ===============  ===========================

The slice of 90.94 um comes from the slice floorplan with ``MERGE_ENTRIES`` at
12 ("Slice floorplan", section Outline), as its clock-tree abstract gave it for
the placement of run t02. It is 6.9 um wider than the planned 84 um, so the die
is 27.6 um wider than the plan's 368 um and the ratio goes from 1.92:1 to
2.06:1. A later abstract of the same slice is 92.772 um wide, which by the same
sum gives a die of 403.056 um (2.10:1). The slice at its corrected width of
94.068 um ("Slice floorplan", section Outline) gave a die of 408.24 x
192.24 um (2.12:1, 78,480 um2) in run t06, and the width of 90.072 um gave
392.256 x 192.24 um (2.04:1, 75,407 um2) in runs t07 and t08, the width of
90.234 um gave 392.904 x 192.24 um (2.04:1, 75,532 um2) in run t09, and the
released width of 91.368 um gives 397.44 x 192.24 um (2.07:1, 76,404 um2) from
run t15 on, inside the 77,700 um2 that the outline allows. The figures in this
note are those of the 90.94 um slice. The channels stay at 8 um, under the limit
of 10 um, and the ends at 4 um, which leaves 1.9 um of rows beside slices 0 and
3 once the core margin and the macro halo are taken off. The height is
unchanged. The floorplan script stops when the row of slices does not fit the
die, or when the band left above it is thinner than 45 um.

The band height comes from the wires that cross the die's centre line
(x = 197.86 um), which falls in the middle of the channel between slices 1 and
2. With the slices owning M1 to M6 and M7 vertical, every east-west wire of the
top must run on M2, M4 or M6 inside the band. The count in "Edremit-TLB plan"
(section Band height) gives 1,037 such wires, from the buses alone, so it does
not depend on the die width. The band's tracks do not depend on it either.

=====  ================  ===============  =======  ==============
layer  tracks per um     tracks in 45 um  usable   usable tracks
=====  ================  ===============  =======  ==============
M2     22.2 (6 a row)    1,000            35%      350
M4     20.8              937              60%      562
M6     15.6              703              60%      422
total                    2,640                     1,334
=====  ================  ===============  =======  ==============

The 1,037 wires take 78% of the 1,334 usable tracks, a margin of 297 tracks.
The placed top has 1,327 nets with pins on both sides of the centre line. That
is more than the count, because it also takes in the scan, reset and enable
nets and the local nets of the logic that the placer put across the line, and
not every such net needs a track across the cut. Global routing of the placed
top ends with no overflow, with M2, M4 and M6 at 28%, 36% and 35% of their
derated capacity over the whole block.

The band is sized by its wires, not by its cells. The synthesis of the top gives
34,578 standard cells (8,719 flip-flops and 113 clock gates). After placement,
with scan flops, taps and repair buffers, they take about 6,000 um2 of the
22,700 um2 of free core outside the slices and the PWC SRAMs, or 26%. The top
is therefore placed at a low density, and the placer is left free to spread the
port logic along the north edge.

Macros
------

=====================  ===================  ===========  ============  ======
instance               master               x (um)       y (um)        orient
=====================  ===================  ===========  ============  ======
``u_slice0``           ``tlb_slice``        3.996        5.94          R0
``u_slice1``           ``tlb_slice``        102.924      5.94          R0
``u_slice2``           ``tlb_slice``        201.852      5.94          R0
``u_slice3``           ``tlb_slice``        300.780      5.94          R0
PWC way 0              ``fakeram7_128x64``  351.216      149.04        MY
PWC way 1              ``fakeram7_128x64``  377.892      149.04        R0
=====================  ===================  ===========  ============  ======

The slices are found as the instances of ``tlb_slice`` and ordered by the number
in their names, so ``u_slice0`` lands at the west end. They are centred on the
die, which puts the middle channel on the centre line and the clock pin there
too. A slice's pins are 24 nm wide and lie on the slice's own M5 tracks, so
every slice must stand a whole number of M5 pitches (48 nm) and of sites
(54 nm) from the die's origin, that is on a 0.432 um grid. The positions in
the table are 12 nm off that grid, and the router found no access to the slice
pins there. The floorplan script now rounds each slice's x to the grid, which
moves a channel by up to 0.22 um (with the 90.234 um abstract of run t09 the
slices stand at 3.888, 102.384, 200.448 and 298.512 um, with channels of
8.262, 7.83 and 7.83 um). It stops when a slice pin is still off the top's M5 tracks. No slice is mirrored, so the four copies are the same layout and take the
same abstract.

The PWC SRAMs sit at the east end of the band and low in it, 1.9 um above
slice 3. Their pins are all on one edge (M4), so way 0 is mirrored and the two
face each other across a channel of 9.96 um that holds the cache's tag compare,
its word select and the SRAM input hold buffers (about five per input). Placed
low, they leave the north strip of the band free for port 7's port register and
queue, which take their pins from the north edge. Slice 3's pins under them
are reached on M5, which the SRAMs do not obstruct. Each SRAM has a placement
keep-out of 1 um, and every macro cuts the rows within 1 um (x) and 1.08 um (y)
of it.

Configuration decoder
---------------------

The decoder and the home map are left where global placement puts them. The
page-walk cache at the east end reads one of the 16 table bases for every
probe, so the table bases settle between x = 250 and 300 um and the command
register near x = 145 um (run t17). A configuration read thus selects its
table base in the east and returns along the band to every port's reply
slot in one cycle, a path that the repairs on the global routes must close.
A box of 24 um at the band's centre that held the whole decoder, as the
architecture draws it, was tried in run t16: it drew the eight queue heads,
the reply data and the home map's read ports into the box, and the first
global route overflowed by some 50,000 tracks around it.

Pins
----

==========================  =====  =====  =====================================
group                       count  edge   placement
==========================  =====  =====  =====================================
crossbar port pair p        132    north  49.5 um group p from the west, 1 um
                                          in from each end, about 0.36 um apart
``clk_mem``                 1      north  die centre (x = 197.86 um)
``rst_mem_n``               1      north  0.7 um west of the clock
L2 port s                   134    south  directly below the slice pin that
                                          its net reaches
shootdown                   68     west   within the band, about 0.63 um apart
scan                        41     east   within the band above the PWC SRAMs
==========================  =====  =====  =====================================

North and south pins are on M5 and west and east pins on M4, all on their layer's
tracks. A crossbar group lists the request port's pins first and then the
response port's, so each pair's 132 pins take its 47.5 um. The two middle groups
stop 1 um short of the centre to leave it to the clock and the reset.

The L2 pins are placed by tracing each slice's ``l2_*`` pin through its net, and
through any buffer that synthesis put on the feed-through, to the port. The die
pin then sits at the slice pin's x, so the path is a 6 um vertical wire on M5
with the port buffer in the south margin.

Power grid
----------

=====  ==========  ===========  =========  ===================================
layer  direction   width (um)   pitch      where
=====  ==========  ===========  =========  ===================================
M1     horizontal  0.018        rows       followpins of the top's rows
M2     horizontal  0.018        rows       followpins of the top's rows
M5     vertical    0.12         5.4 um     band, channels and margin
M6     horizontal  0.288        5.4 um     band, channels and margin
M7     vertical    0.544        5.4 um     whole die, block supply pins
=====  ==========  ===========  =========  ===================================

The M7 straps come in VSS and VDD pairs, 0.544 um apart, every 5.4 um from the
core's west edge, so that every channel between slices and both end strips
carry a strap of each net. At a 10.8 um pitch two of those strips missed a VDD
strap, and pdngen filled them with strap pieces of its own that stopped short of
the band, leaving their ends 17 um from the nearest M8 crossing.

The M7 straps cross the slices and land on their M6 supply straps through a
macro grid for ``tlb_slice`` that only adds M6 to M7 vias. pdngen's default V6
array puts cuts 34 nm apart where the rules want 45 nm, so every M6 to M7 array
is laid on a 78 nm cut pitch. The PWC SRAMs bring their supply out as M4 rails,
which the band's M5 straps cross and join.

The static drop limit of 3% per rail is shared, 1.5% inside a slice and 1.5% at
the top ("Edremit-TLB plan", section Power and IR drop). The top's drop is
counted from the feed points where the chip's M8 straps cross the M7 straps.
"Edremit-TLB integration notes" (section Supply) takes those M8 straps every
20 um, so no point of an M7 strap is more than 10 um from a feed.

As a check on the M7 pitch we take the unit at 250 mW until the workload run
gives the logic's share (83 mW of it is SRAM), which is 357 mA at 0.70 V or
5.0 uA per um2. One M7 strap of a net collects the current of a strip 5.4 um
wide, so between two feeds 20 um apart it carries 0.54 mA. At about 0.4 ohm per
square the strap has 0.74 ohm per um, and the drop at the midpoint is
0.74 x 0.54 mA x 20 um / 8 = 1.0 mV, or 0.14% of the supply. The M6 straps of a
slice between two M7 straps (5.4 um) add about 0.2 mV. The two straps of a pitch
take 20% of M7, which the band's signals can spare, because no top signal
crosses a slice. The sign-off analysis must be given the M8 crossings as its feed points,
since feeding every point of the M7 straps would hide the drop along them.

Spares
------

The top's spares are the slice's clusters (``flow/lib/spares.tcl``) on a square
grid sized for 2.4% of the top's instances. Grid points that fall on a slice
move sideways into the channels, so the grid alone leaves the south margin, with
its L2 port buffers, and the band's east end out of reach. After the grid, every
cell and every signal pin more than 24 um from a cluster gets a cluster of its
own at its place (``cover_spare_reach`` in the top's setup). The pins count
because their port buffers are added after this step. The limit of 24 um keeps
1 um for legalization against the 25 um target. The spare flops join the top's
chains 16 to 19 and hang on ungated leaves of the register tree.

Clock plan
----------

``clk_mem`` enters at the centre of the north edge and drives an H-tree in the
band, with one branch to each slice's clock pin at the centre of the slice's
north edge. The tree builder first builds the top's register tree with the
slices and the SRAMs taken off the clock. The flow then builds the H-tree
itself. It computes the nodes from the clock pin and the slices' clock pins,
places a BUFx12 at each, and puts each slice's pin on its leaf net. Detailed
placement then moves the band's cells out of their way. A placement blockage
would keep the sites free from the start, but a fixed tap under one fails the
placement check, and the band has room enough.

==========  ===================  =============================================
node        position (um)        drives
==========  ===================  =============================================
root        197.87, 169.67       the two mid nodes
mid, west   98.93, 169.67        leaf drivers of slices 0 and 1
mid, east   296.78, 169.67       leaf drivers of slices 2 and 3
leaf s      above slice s's      that slice's ``clk_mem`` pin (x = 49.46,
            clock pin, y 150.11  148.39, 247.32 and 346.25 um)
==========  ===================  =============================================

Every slice branch is the same length: 22.6 um from the pin down to the root,
98.9 um across to a mid node, 69 um (49.5 um across and 19.6 um down) to a
leaf and 3 um to the pin, 193.5 um in all.

The H-tree is kept away from the tree builder because the builder balances
every branch it sees. Given the slices, or an H-tree leading to them, it took
their insertion delay as a target and padded the register branches with 128
delay buffers, which gave 600 ps of latency and left the clock gates' branches
up to 156 ps apart (run t03).

The register tree has a trunk of its own. The band is cut into eight zones
of about 1,100 flops each, a clock gate counting for the flops behind it,
and each zone has two taps at the centroids of their sinks, one for the free
registers and one for the clock gates. A binary tree of BUFx12 along the
middle of the band reaches the taps from ``clk_mem``, with a node at the
centre of each span of zones and a repeater halfway along the two 98 um
branches of the first level, so every tap sees the same buffers and wire.
The registers below the band hang from taps at its south edge, fed from the
trunk's node above them. The tree builder builds only below the register
and south taps and behind each clock gate, and it does not balance those
trees against each other. The flow therefore measures the mean arrival
below every tap and clock gate at SS and puts delay buffers ahead of the
early ones, up to a common target (run t13).

A slice's registers see the H-tree's delay plus the slice's own insertion
delay, which its timing model folds into every arc of the slice's Liberty
view. We take that insertion delay as the mean of the view's shortest and
longest clock paths (206 and 306 ps at SS in the clock-tree views, 256 ps on
average). The top is laid out on the routed slice's views (273.3 ps by the
same measure for s12), since the tree-stage views put every output 22 ps
later on average at SS, and a tree balanced to them would be off at sign-off.
The routed views are committed with the repository (``views/tlb_slice``,
written by ``make release-slice-views``), so the top's layout starts while the
slice is built again, and ``make check-slice-views`` requires the copy to equal
the views of the slice that the top merges. After the tree is built, the flow compares the mean latency of the
top's registers with the H-tree's arrival at the slice pins plus that delay,
at SS. Whichever side is early gets a buffer at its root, and this is
repeated until the two are within 10 ps or the next buffer would turn the
difference over. Delay is never added in one slice branch, so the four slices
stay equal. Flat timing of the top with the four slices' netlists checks the
result once the routed slice exists.

The PWC SRAMs are disconnected from the clock before clock-tree synthesis, so
that the tree builder does not put them on a macro tree of their own with an
arrival far from the registers around them. After the tree is built, each SRAM
clock pin is driven by a buffer of its own beside the pin, fed from the
register tree two levels above the nearest ungated leaf.
