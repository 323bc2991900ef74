t11: the top's placement kept in the band, a taller band and a tap per zone
===========================================================================

Commit: synthesis and floorplan at the commit that carries this record, on
the tree-stage views of the slice of s10, four threads. The placement rule
below is in the flow from commit a931794. The taller band and the tap per
zone were tried on branches whose commits are not in this repository, and
neither is in the flow. None of these was routed in detail.

Why
---

t10 traced the top's setup and slew misses to band nets that the global
router leads round the crowded middle of the band, and proposed raising the
band to the outline's limit (50.49 um). A review of that change found that
5.4 um more band gives 160 tracks, while the placed top has 290 more
crossing nets than the plan's count, and that the placer packed the band's
cells into its middle at a density of 0.50, leaving the west end almost
empty. Both the band and the placement were tried.

Placement spilled out of the band
---------------------------------

At a density of 0.30 (first attempts, on the taller band's branch) global
placement put the top's logic into the channels between slices and into the
6 um margin under them: 5,613 cells below the band with the taller band and
8,369 with the present one. The registers of the configuration decoder's
table bases landed at y = 1 to 85 um, up to 400 um from their clock gate::

    [INFO CTS-0098] Clock net "u_config.gen_table_base\[4\].gated_clk"
    [INFO CTS-0099]  Sinks 38
    [INFO CTS-0101]  Average sink wire length 425.53 um

With the present band the tree stage stopped, because a buffer that the
clock-net repair put on such a net fell inside slice 3 (``DPL-0036`` on
``max_length16414`` at (323.3, 72.0)). The cells' share of the band's free
area is 33% at 45.09 um and 30% at 50.49 um, so a target of 0.30 cannot hold
them in the band.

The fix is a placement rule rather than a density: the channels, the end
strips and the south margin carry hard placement blockages while global
placement runs (``flow/tlb_unit/global_place_pre.tcl``), the hook after it
lifts them and moves the 536 L2 port buffers under their pins, and the
density is 0.40, a little over the band's share. A global placement of the
floorplan with the blockages left 0 logic cells below the band, against 907
without them at the same density.

Band height
-----------

Both heights were placed with the blockages and a density of 0.40, and
judged on a global route of the placed database
(``flow/tlb_unit/congestion.tcl``, usage per global-route cell over the
band) and on the first global route after the tree.

======================================  ===============  ===============
figure                                  band 45.09 um    band 50.49 um
======================================  ===============  ===============
setup after placement repair (ps)       -2.3             -3.9
band cells over 80% of capacity         46.5%            42.6%
band cells over 90% of capacity         17.2%            11.3%
mean usage of the band's cells          74.7%            74.9%
setup at the tree stage (ps)            -0.4             -1.1
hold at the tree stage (ps)             -57.4            +14.7
setup, first global route (ps)          -94.0            -136.6
setup after the slew repair (ps)        -138.6           -127.2
======================================  ===============  ===============

The taller band takes a third of the hottest cells away but leaves the
middle of the band between 80 and 90% (mean by 40 um of x, at 120 to
240 um: 90, 88 and 89% against 87, 86 and 84%), and its first global route
was no better. It also leaves no room in the outline for the slice to grow
by more than one site. The band stays at 45.09 um (review row 51), and the
run on the taller band was stopped after its slew repair.

With the blockages and 0.40 the first global route of the present band read
-94.0 ps against t09's -198.4 ps, with 44 slew and load violations against
t09's 138 slew misses. The congestion map of the placed top:

.. image:: t11_tlb_unit_placed_congestion.png
   :width: 90%

Global route of the present band
--------------------------------

The repair of t10 then ran on the present band with the placement rule of
commit a931794:

==============================  ==========  ==========
after                           t10e        t11
==============================  ==========  ==========
first global route, setup (ps)  -198.4      -94.0
slew repair, setup (ps)         -115.6      -138.6
setup repair, setup (ps)        -66.8       -53.5
setup repair, hold (ps)         -41.0       -68.2
hold repair, setup (ps)         -88.8       -87.6
hold repair, hold (ps)          -19.6       +5.4
slew misses at the end          65          48
worst slew at the end (ns)      0.410       0.574
==============================  ==========  ==========

The placement rule halves the first route's setup miss, but after the
repairs and their full reroutes setup ends where t10e ended, now on the
response crossbar (``gen_queue[1].u_queue.read_pointer[1]`` to
``xbar_rsp_data[483]``). Hold is met at global route (+5.4 ps, 26 buffers,
not all within the 15 ps margin), and there are fewer slew misses, with a
worse worst one. The band's crowding still sets the top's setup.

The tree stage's hold repair stopped short (``RSZ-0064``) on the scan input
ports of the east edge, whose first flops sit beside the pins
(``scan_in[19]`` to ``u_pwc.valid_way1[101]``, -57.4 ps at the tree stage).

Clock leaves
------------

The tree builder reports a solution with clusters of 20 registers and a
diameter of 15 um, yet its leaves over the band are strips up to 104 um long
and 2 to 8 um high (``clknet_leaf_96_clk_mem_regs``: 13 registers from
x = 141 to 245 um at y = 159 to 166 um). The builder sees the band as one
region of 268 x 30 um. With the band's registers and clock gates hung from
one tap per eighth of the band (``tap_registers_in_band``, on a branch of
its own), each zone is about as wide as the band is high, and the
leaves shrink:

================================  ===========  ===========
leaves with registers             one region   eight taps
================================  ===========  ===========
count                             925          989
half perimeter over 30 um         117          64
half perimeter over 60 um         20           4
================================  ===========  ===========

The four leaves still over 60 um hang from the south taps (spare flops along
the channels). The zones differ in size (160 to 402 sinks), and their taps
are joined by the tree builder, not by a balanced trunk: the tree stage's
hold repair inserted 3,188 buffers against 168 with one region, which points
at skew between the zones. A trunk to the taps balanced by construction, as
for the slices' H-tree, is the next step (review row 47).

What was not run
----------------

No detailed route, extraction or sign-off was run on any of these, so the
pending list keeps t09's figures. The global route of the zone taps was
stopped, to leave the cores to the slice's route and sign-off.
