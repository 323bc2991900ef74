t16: the configuration decoder in a box at the band's centre (not taken)
========================================================================

The run was made on a branch whose commits are not in this repository, with
four threads, from the floorplan on with t15's synthesis. This is the first
top run laid out on the routed slice's views (s12) instead of its tree-stage
views, and it put the configuration decoder into a box at the middle of the
band. It was stopped during its first global route, so nothing after the
first route's overflow iterations is part of this record.

Why
---

In t13 the worst setup path after the global route's repairs (-61.2 ps) ran
from the decoder's command address in the west of the band through the
table-base read mux in the east and back to the reply slots of ports 0 to 2.
Global placement splits the decoder because the page-walk cache at the east
end reads one table base for every probe. The architecture puts the decoder
and the home map in the middle of the band, so we tried to hold it there.

Change
------

The first try made the decoder a group in an inclusive region 24 um wide
over the band's full height, seen by global placement. The placer counted
the blockages below the band (about 7,000 um2) against the region's 1,056
um2, set its target density to -0.04, and its timing-driven repair then
stopped with ``RSZ-2008`` (no wire step options) on the reset input's port
buffer. The region was then created after global placement instead: the
hook moves the 866 decoder cells into the box in their placed order along x,
and the detailed placer keeps them there. Its check first failed on 27 flops
that stood 30 nm past the box's east edge, which was off the site grid, so
the box became 444 sites wide (23.976 um).

Result
------

Placement and the tree stage were as good as t17's (the same flow without
the box, below): setup +0.061 ps after the placement repair, 5 delay buffers
at the root for the slices' balance, hold -80.1 ps before repair and 3,884
hold buffers (t17: -88.9 ps and 4,266).

The first global route did not converge. After 25 of its 30 extra
iterations 10,090 routing cells still overflowed, by 51,212 tracks in all,
nearly all of it between x = 160 and 260 um, around the box at 186.7 to
210.7 um::

    x (um)        120  140    160    180     200     220   240  260  280
    overflow        8   80  3,118  7,349  28,927  10,641 1,021   45   23

The router then took the non-default rule off the clock nets and started a
second round, where the overflow stood at 50,117 tracks after five
iterations. We stopped the run there, 55 minutes into the route. The box
draws the eight ports' queue heads (62 bits each), the reply data, the home
map's eight read ports and the PWC's table-base read into 24 um of the band,
which the band's wires cannot serve. The placement picture shows the box and
the empty rows that the legaliser left on either side of it.

.. image:: t16_tlb_unit_placed_units.png
   :width: 90%

Decision
--------

Not taken. The decoder stays where global placement puts it, and t17 carries
the rest of this run's flow (the routed slice's views) without the box. The
setup path that t13 showed is left to the repairs on the global routes.
In t17 the reply slots are no longer among the ten worst endpoints after
them. The box is not in the flow. The run's branch also held a second slew
and load repair after the setup repair, never run there, which the flow
took later with t18.
