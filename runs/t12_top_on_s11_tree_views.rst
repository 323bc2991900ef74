t12: the top on the tree-stage views of the slice's build s11
=============================================================

Commit: 70753dc (flow as adopted in t11: band 45.09 um, placement
blockages during global placement, density 0.40), on the tree-stage views of
the slice's build s11 (``make views-cts-slice``), four threads. The top's
width follows the wider slice abstract: the slices stand at x = 3.888,
103.68, 203.472 and 302.832 um, with channels of 8.154, 8.154 and 7.722 um,
every slice on the 0.432 um grid (review row 61).

Result
------

Placement repair ended at -3.5 ps. The tree stage then found 2,099 hold
misses, worst -111.5 ps and -27,820 ps in all, nearly all of them on scan
inputs of the page-walk cache (``u_pwc.valid_way1[8]/SI``), and its repair
went through with 4,888 buffers to +15.0 ps. In t11 the same repair found
1,964 misses (-114.4 ps) but stopped after 168 buffers, and global route
mended hold later with few buffers.

The first global route read -224.6 ps of setup and -93.0 ps of hold, against
-94.0 ps of setup in t11. The slew repair brought setup to -150.4 ps. The
setup repair then ran 2,400 passes to its estimate of +0.1 ps, and the
incremental global route after it stopped the tool::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (280, 266) usage=65535 limit=3400
    Error: global_route.tcl, 121 GRT-0229

The hold buffers of the tree stage took band area that the crossbars' nets
needed, so the first route was far worse than t11's. The cause of the scan
hold misses is the skew between neighbouring leaves of the top's register
tree over the band (review rows 47 and 58). The run was not repeated, and the
top was not routed in detail. A register tree whose skew is small by
construction is being tried at the tree stage on a branch of its own.

Not run
-------

No global-route database was written, so there is no congestion picture or
path list for this run. The edge at (280, 266) was not traced.
