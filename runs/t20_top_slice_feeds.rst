t20: a buffer above each slice pin of the nets that reach several slices
========================================================================

The run was made on a branch whose commits are not in this repository, from
placement to global route with its repairs, four threads, on the released
views of the routed slice (run s13). Synthesis and floorplan are t19's,
copied into the build folder unchanged.

The change follows t19's trace: 87% of the top's first-route overflow lay
on edges of no capacity along the slices' north edge, from the 108 nets
that reach two or more slices (the shootdown data, the page-walk cache's
responses, ``sd_valid``, ``sd_resume`` and ``rst_mem_n``). Ahead of the
placement's slew and load repair, each of their slice pins now gets a BUFx2
1.5 um above it, so that the net's tree runs in the band and the repair
buffers the trunks there::

    slice feeds: 340 buffers on 108 nets

Placement and tree
------------------

===================================  ===============  ===============
figure                               t19              t20
===================================  ===============  ===============
slew repair at placement             1,044 buffers    1,284 buffers
after the placement repair           -4.1 ps setup    -7.4 ps setup
area after the placement repair      58,679 um2       58,772 um2
hold buffers at the tree stage       4,266            4,026
===================================  ===============  ===============

A first global route of each tree-stage database with no overflow
iterations (a session of its own, outside make, with the flow's layer
settings) gives:

===================================  ===============  ===============
first route's overflow               t19              t20
===================================  ===============  ===============
total                                32,040           1,925
on edges of no capacity              26,347           471
inside the band                      3,316            1,448
===================================  ===============  ===============

The flow's own first route still runs 19 overflow iterations, as t19's did,
so the count of iterations does not show the change.

Global route with repairs
-------------------------

==============================  ==================  ==================
step                            t19 setup / hold    t20 setup / hold
==============================  ==================  ==================
first global route              -101.1 / -30.0      -129.9 / -19.2
after slew and load repair      -58.4 / -12.5       -64.4 / -17.1
after setup repair              -76.2 / -14.9       -34.6 / -19.4
after the second slew repair    -53.0 / -78.2       -85.3 / -42.9
every net routed again          -190.2 / -16.9      -49.7 / -36.1
after the mend and hold repair  -190.2 / +15.0      -49.7 / +8.2
==============================  ==================  ==================

All figures are in ps at the global route's own timing. The mend buffered
40 endpoints in t20 (3 in t19), and the bounded hold repairs inserted 3
buffers each. At the end, 13 pins are over the slew limit (t19: 33), the
worst at 600.5 ps on the input of one of the new buffers
(``slice_feed_4112366/A``), whose trunk the router detoured.

A fresh global route of t20's saved database, as was done for t19, reads
-121.3 ps of setup, -1.5 ps of hold and 21 slew misses, against -49.7 ps on
the stage's own guides (t19: -71.6 ps fresh against -190.2 ps on its
guides). The buffers remove the overflow along the slices' edge, but the
worst setup path still moves by about 70 to 120 ps from one full route to
the next, so this run does not show that they improve the route's timing.

Decision: not taken into the flow. t19's flow, routed in the same
session, passes setup and hold at sign-off (see t19), and no routed run has
shown what the slice feed buffers gain.
