t10: repair of the top on its global routes
===========================================

Commit: the tree database of t09 (floorplan to clock tree at 634623b on the
tree-stage views of s09, synthesis d0c374f), global route and its repair at
the commit that carries this record, four threads; detailed route on twelve.

Why
---

t09 skipped every repair after the tree stage. Its global route read
-198.4 ps of setup and 138 slew misses at SS, and the ECO's threshold-voltage
swaps could only bring setup to -21.8 ps and left 129 slew misses and 50
hold misses. The worst setup path at global route shows the cause::

    Startpoint: gen_port[6].u_port.u_queue.read_pointer[0]$_SDFFE_PN0P_
    Endpoint: u_config.command_data[29]$_DFF_P_
         5   43.4   92.8   50.5 1098.0 v place8962/Y (BUFx3_ASAP7_75t_L)
         1    0.6   39.3  398.8 1496.8 v _36019_/Y (AO222x2_ASAP7_75t_R)
                                -198.4   slack (VIOLATED)

The BUFx3 stands at (239, 176) and its five loads at (146, 152). The
placement repair judged the net on a Steiner estimate of 117 um at the
average wire resistance. The global router led it round the crowded middle
of the band on 42 fF of wire (about 240 um, much of it on M2), so its loads
saw 0.59 ns of slew, and the AO222 after it took 399 ps. The same nets make
most of the slew misses (the configuration registers' write data, whose 20
loads lie along the band).

The page-walk cache's clock slew miss at TT has a cause of its own. The
router holds only the clock nets that drive no register to M4 and above;
leaves route with the signals. The leaf ``clknet_leaf_86_clk_mem_regs``
spans 74 um, from x = 296 to 370 um, and was routed on 69 um of M2, 52 um
of M3 and 6 um of M4.

Attempts
--------

Each attempt started from the same tree database and was judged at global
route.

============  ===============================================  ==============  ===============
attempt       change                                            setup (ps)      hold
============  ===============================================  ==============  ===============
t09           no repair after the tree                          -198.4          -34.7 ps
t10a          leaves over 30 um split                           stopped         parents at 445 ps slew
t10a          leaves over 60 um split, repair with the          -67.7           stopped, -87.5 ps
              placement's margins (20% slew, 24 loads)                          left unrepairable
t10b          no split, 10% slew margin, no fanout limit        -25.4           stopped, sweeping
t10c          t10b's repair in a session of its own             GRT-0228        --
t10d          t10b with hold at 15 ps and 1,500 passes          -226.1          stopped
t10e          t10d, each repair followed by a full route        -88.8           -19.6 ps
============  ===============================================  ==============  ===============

Splitting the leaves as the slice does (every leaf over 30 um, 141 splits)
put the new buffers up to 89 um from their parents, whose nets then read up
to 445 ps of slew at the buffers' inputs. With only the 30 splits over
60 um, the repairs ran, but the hold repair stalled at -87.5 ps on a scan
hop between two neighbouring port registers whose gated clocks come from
opposite halves of the tree. On the unsplit route the same hop reads
-21.1 ps. The split was dropped, and the clock slew miss stays open
(review row 47).

The placement's repair settings strung load buffers onto the page-walk
cache's select nets, took setup from -188 to -487 ps and left the setup
repair 3,169 iterations of work. Without the fanout limit and with a 10%
slew margin, the slew repair added 56 buffers and resized 51 cells, and
setup still fell from -198.4 to -406.2 ps: the incremental route after it
led the net of the BUFx3 above (now ``net8957``) over 540 um of guides,
and the AO222 took 609 ps. The setup repair then brought the worst slack to
-25.4 ps within its 2,000 iterations. The hold repair at a 20 ps margin
found 7,692 endpoints, reached -31.3 ps (margin included) on the L2 credit
inputs of ``u_slice1`` and then swept for 40 minutes with the total flat,
so its passes are now bounded. Run in a session of its own on the routes
read back from the database, the setup repair's first incremental route
stopped with GRT-0228 (an edge usage of 65534), so the repair stays in the
global route's session.

t10d showed that the setup repair's own result does not survive its
incremental route: the repair ended at -25.4 ps and the route of its
changed nets read -226.1 ps. In t10e every repair is followed by a full
global route of all nets, so that the repaired nets are laid together with
the rest. This is the recipe now in ``flow/tlb_unit/global_route_repair.tcl``.

Result at global route (t10e)
-----------------------------

From the hook's reports, at SS for setup and slew and over both corners for
hold::

    after global route      worst slack max -198.4   min -34.7
    slew repair, rerouted   worst slack max -115.6   min -24.7   42 slew misses
    setup repair            final |  ...  |    0.015 | ... | 0 endpoints
    setup repair, rerouted  worst slack max  -66.8   min -41.0   59 slew misses
    hold repair (15 ps)     Inserted 216 hold buffers.
                            RSZ-0064 Unable to repair all hold checks within margin.
    at the end              worst slack max  -88.8   min -19.6   65 slew misses, worst 0.410 ns

================================  ==========  ==========
at global route                   t09         t10e
================================  ==========  ==========
setup WNS at SS (ps)              -198.4      -88.8
setup TNS at SS (ns)              -41.7       -3.6
hold WNS (ps)                     -34.7       -19.6
slew misses at SS                 138         65
worst slew (ns)                   0.842       0.410
================================  ==========  ==========

The worst setup path now ends at ``u_slice0/pwc_rsp_data[11]``, a reply from
the page-walk cache at the east end to the westmost slice. The worst hold
endpoints are the scan hop between the reply slots of ports 0 and 3
(-19.6 ps), which the repair did not buffer, and the entries of port 4's
queue (-9.7 ps), as in t09. Each full route moves the detours rather than
removing them: the slew misses after the last route sit on nets that the
earlier routes had laid well (the page-walk cache's input queue, the
configuration registers' data).

The congestion map of the same placement (``flow/tlb_unit/congestion.tcl``
on t09's global route) shows why. The band runs at 80 to 100% of its
routing resource from x = 70 to 330 um, hottest around the middle, where
the home map, the decoder and the request crossbar's halves meet:

.. image:: t10_tlb_unit_congestion.png
   :width: 90%

Decision
--------

With setup at -88.8 ps, hold at -19.6 ps and 65 slew misses, the global
route is not near enough to closure for a detailed route of two and a half
hours, so t10 stops here. The repair on the global routes stays in the flow,
since it gains on every figure. What limits the top is the band's crowding,
which no repair removes. The locked outline allows the die to grow by
5.4 um (392.904 x 197.64 um is 77,654 um2 against the limit of 77,700),
which would give the band 12% more horizontal tracks; that changes the top
floorplan and needs its review before it is built.

The hold buffers of t09
-----------------------

t09's record left open why its final database held 4,501 hold buffers
against the 399 that it quoted from the tree stage's log. The tree database
of t09 already holds 4,501 instances named by the hold repair, and its
placement none, so all of them come from the tree stage; the figure of 399
was not the stage's total. That log was overwritten and cannot be read
again.

What was not run
----------------

No detailed route, ECO, final stage or sign-off was run on t10, so the
pending list keeps t09's figures. The page-walk cache's clock slew miss is
unchanged (review row 47).
