t13: the top's register tree on a balanced trunk (tree stage only)
==================================================================

Commit: the tree stage at 139e390 (trial 1) and c63a87e (trial 2) on the
placement of run t12 (the slice's build s11, tree-stage views), four
threads. Only the tree stage was run again. Neither trial was routed,
globally or in detail.

Why
---

In t12 the tree builder built the top's register tree over the whole band.
Its leaves over the band are strips up to 109 um long, and the tree stage's
hold repair started from -111.5 ps (2,099 endpoints) and inserted 4,888
buffers, which crowded the band (first global route -224.6 ps). Run t11 had
hung the band from one tap per eighth of the band, with the taps joined by
the tree builder (review row 58).

Where the hold misses come from
-------------------------------

We took the 4,888 hold buffers out of t12's tree database again and sorted
every endpoint with negative hold slack by its startpoint (placement
estimates, one corner a session):

==========================  =============  =============
startpoint                  SS             FF
==========================  =============  =============
an input port               548, -23,200   582, -24,671
a register                  140, -2,463    261, -3,206
==========================  =============  =============

(endpoints, TNS in ps.) The input ports are the crossbar request data, the
shootdown request and ``scan_in``. The worst endpoint, ``u_pwc.valid_way1[8]/SI``,
is the first flop of chain 19. Its data comes from ``scan_in[19]``, whose
delay counts from a reference register at the registers' mean, and its leaf
came 89 ps after that register at FF, behind a 67 ps wire::

    236.2   u_pwc.pwc_rsp_data[15]$_DFF_P_/CLK       (reference, launch)
    233.0 ^ clkbuf_3_7_0_clk_mem_regs/Y
    299.7 ^ clkbuf_leaf_67_clk_mem_regs/A  (slew 200.5)
    325.2 ^ u_pwc.valid_way1[8]$_SDFFE_PP0P_/CLK     (capture)

The register-to-register misses are nearly all scan hops between leaves, the
capturing leaf 20 to 55 ps after the launching one at SS (a free leaf next to
a gated tree, for example ``gen_port[1].u_port.u_slot.gen_entry[0]`` after
``xbar_rsp_data[97]``, 52.0 ps apart and 4.5 um). The port misses have a
second cause that the tree does not remove. The reference register is
launched on the early clock path and the port register captures on the late
one, and sign-off's constraints give no common-path credit for an input
delay that counts from a register's clock pin. At 437 ps of latency the 5%
derates alone open about 60 ps at SS (trial 1, ``xbar_req4_data[5]``)::

    121.9 ^ clkbuf_trunk_root/Y                      (launch side, early)
    411.1 ^ u_pwc.pwc_rsp_data[0]$_DFF_P_/CLK
    141.0 ^ clkbuf_trunk_root/Y                      (capture side, late)
    474.6 ^ gen_port[4].u_port.entry[5]$_DFF_P_/CLK
      0.0   clock reconvergence pessimism
    -54.6   slack (VIOLATED)

The latency is set by the slices' insertion delay, which the top's registers
must meet, so these buffers stay whatever the tree.

The other large share of the repair is the 15 ps margin. Most scan hops run
from a flop's QN straight to the next SI on the same leaf (8,134 of 9,015 in
t12), and such a hop holds only a few ps at FF. In t12, 984 scan inputs were
under the margin at FF, and 778 of them met hold without it.

The t11 record compared 3,188 hold buffers with the zone taps against 168
with one region. The one-region repair had stopped short (RSZ-0064) at -57.4
ps. Before repair the zone taps were the better of the two (-97.8 ps and
-23,584 ps TNS against -114.4 ps and -34,776 ps).

Change
------

Before the tree, the band's registers and clock gates go to two taps in each
of eight zones, one for the free registers and one for the clock gates. The
zones hold equal numbers of flops, a clock gate counting for the flops
behind it (1,056 to 1,148 flops each). The taps stand at their sinks'
centroid. A binary trunk of BUFx12 along the middle of the band reaches them
from ``clk_mem``, with a node at the centre of each span of zones and a
repeater halfway along the two 98 um branches of the first level (17
buffers), so every tap sees the same buffers and wire length. The south taps
hang from the trunk's node above them. The tree builder then runs with
``-clk_nets`` on the tap nets and the clock gates' nets only.

After the tree, every register tap, south tap and clock gate whose registers
arrive on average more than 5 ps before a common target gets BUFx4f buffers
ahead of its clock input, one for every 20 ps it is early. The target is the
90th percentile of their means in the first round (placement estimates, SS).
The balance against the slices follows as before.

Trial 2 also leaves the gate taps without a tree of their own, so each drives
its zone's 9 to 22 clock gates directly.

Results
-------

Hold is before the hold repair and over both corners, as the repair reports
it. Arrivals are the registers' clock arrivals at SS on placement estimates,
after the repair. The misses between registers are counted at zero margin,
one corner a session, on the tree database with its hold buffers taken out.

==========================================  ==========  ==========  ==========
figure                                      t12         trial 1     trial 2
==========================================  ==========  ==========  ==========
hold WNS before repair (ps)                 -111.5      -81.6       -71.3
hold TNS before repair (ps)                 -27,820     -25,154     -19,594
endpoints under the margin                  2,099       1,786       1,700
hold buffers inserted                       4,888       3,853       3,487
setup after repair (ps)                     -0.1        -0.3        0.0
delay buffers at the taps and gates         --          193         127
delay buffers at the root (slice balance)   5           5           7
register arrivals, SS (ps)                  378 to 467  398 to 459  398 to 460
1st to 99th percentile (ps)                 394 to 466  429 to 446  432 to 451
mean arrival, SS (ps)                       429.0       437.2       438.9
leaves with registers                       928         1,021       1,003
half perimeter over 30 um                   109         48          50
half perimeter over 60 um                   21          5           8
register-to-register misses, SS / FF        140 / 261   14 / 85     14 / 63
their TNS, SS / FF (ps)                     -2,463      -179        -127
                                            / -3,206    / -448      / -358
==========================================  ==========  ==========  ==========

The trunk and the tap balance take the skew between neighbouring registers
out of the hold repair: the misses between registers fall to a tenth, and
98% of the registers arrive within 18 to 19 ps of each other at SS against
72 ps. The hold repair still inserts 3,487 to 3,853 buffers, because the
input ports and the margin, not the skew, set most of it. Without a tree
below the gate taps the gated branches are two levels shorter, so trial 2
needs 127 delay buffers at the taps and gates instead of 193 and starts the
hold repair 10 ps and 5,560 ps of TNS better. We take trial 2 for the next
top run.

The port misses move by thousands of ps of TNS between sessions, because
the constraints pick as reference the register nearest the mean, and a few
ps of its offset count at some 600 port endpoints. The figures above are the
flow's own, with both corners loaded.

First global route
------------------

Trial 2 was then taken to global route at c63a87e (``make unit-grt``, four
threads). Its first route reads -192.6 ps of setup and -98.5 ps of hold,
against t12's -224.6 and -93.0 ps on the same placement. After the slew
repair it read -148.9 ps of setup and -13.5 ps of hold (t12: -150.4 ps of
setup). The 3,487 hold buffers still crowd the band, so the crossbars' nets
stay long.

The global route was run again to its end from the same tree database
(same commit and threads, 1 h 34 min). The repairs on the global routes
(slew and load, then setup, then hold, each followed by a full route) end
as follows, with no overflow on any layer:

========================  ==========  ==========  ==========  ==========
figure                    first       after slew  after       after hold
                          route       repair      setup       repair
========================  ==========  ==========  ==========  ==========
setup WNS, SS (ps)        -192.6      -148.9      -61.2       -61.2
hold WNS (ps)             -98.5       -13.5       -36.3       +13.4
buffers inserted          --          44          41          430 (hold)
========================  ==========  ==========  ==========  ==========

Setup TNS ends at -3,478.8 ps and 44 pins stay over the slew limit (worst
375.7 ps against 320 ps). t10 had ended its repair at -88.8 ps. The ten
worst setup endpoints are the reply slots' words of ports 0 to 2 and the
decoder's command address, then the request crossbar's slice words. The
worst path starts at the decoder's ``command_address[0]`` in the middle of
the band and fans out through six buffers (place and fanout buffers with 6
to 24 loads, 476 ps) to the read-data logic of every port's reply slot::

    534.9 ^ u_config.command_address[0]$_DFF_P_/CLK
    644.5 ^ place11987/Y (BUFx10)              6 loads
   1011.5 ^ fanout13153/Y (BUFx3_SL)          24 loads
   1374.0 v place9814/Y (BUFx3)                7 loads
   1524.1 v _40160_/Y (AND2x2)
    -61.2   slack (VIOLATED)

So the configuration read's select is decoded once and broadcast along the
band in the same cycle in which every port's reply slot takes the data.

What was not run
----------------

Arrivals and leaves are on placement estimates at the tree stage. The
typical corner's clock slew was not measured, and in trial 2 each gate tap
drives 9 to 22 clock gates over its zone with no tree, which the global
route must confirm.
