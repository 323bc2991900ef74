t19: hold mended on its own pins; the global route's worst path moves with each full route
==========================================================================================

Commit: f3f84c6, from synthesis to global route with its repairs, four
threads, on the released views of the routed slice (run s13). The flow is
t18's with two changes in the global route's repair hook: every net is
routed again after the bounded hold repair, and each endpoint still under
zero hold then gets a buffer (BUFx2) on its own pin, after which hold is
repaired once more.

The run repeated t18 to the picosecond up to the end of the first hold
repair: 4,266 hold buffers at the tree stage, and the same slack after the
first route and after each repair.

==============================  ==================  ==================
step                            t18 setup / hold    t19 setup / hold
==============================  ==================  ==================
first global route              -101.1 / -30.0      -101.1 / -30.0
after slew and load repair      -58.4 / -12.5       -58.4 / -12.5
after setup repair              -76.2 / -14.9       -76.2 / -14.9
after the second slew repair    -53.0 / -78.2       -53.0 / -78.2
after the hold repair           -53.0 / -29.1       --
every net routed again          --                  -190.2 / -16.9
after the mend and hold repair  --                  -190.2 / +15.0
==============================  ==================  ==================

All figures are in ps at the global route's own timing, with the flow's
slow and fast corners loaded (the worst setup path is at the slow corner,
the worst hold path at the fast one).

Hold
----

The global route after the hold repair left three endpoints under zero,
which the mend buffered on their own pins::

    hold mend: u_config.gen_home_map[0].bank[1]$_DFF_P_/SI at -16.9 ps
    hold mend: gen_port[6].u_port.u_slot.gen_entry[0].word[23]$_DFF_P_/SI at -3.7 ps
    hold mend: u_config.gen_home_map[1].bank[40]$_DFF_P_/D at -1.1 ps
    hold mend: 3 buffers

The repair that followed found 89 endpoints under its 15 ps margin and
inserted 49 buffers; hold then reads +15.0 ps. t18's stall on the home
map's scan input is thus mended. The hold repairs at global route add few
cells (the first reports 4 buffers, the second 49), so the setup figures
below do not come from hold buffers.

Setup: one net's route
----------------------

Setup fell from -53.0 to -190.2 ps when every net was routed again after
the hold repair, and the worst path is a new one::

    Startpoint: gen_port[7].u_port.u_queue.read_pointer[0]
    Endpoint:   u_request_crossbar.slice_req_data[29]      -190.2 ps

     Cap   Slew  Delay   Time
    44.3  105.0   75.1 1086.6 v place10152/Y (BUFx3_ASAP7_75t_L)
     0.7   38.2  366.9 1453.5 v _57263_/Y (AO222x2_ASAP7_75t_R)

The BUFx3 stands at (234.5, 167.1) um and drives five AO222 gates at
x = 122.8 to 124.8 um, 111 um to the west, and its net's guide holds 265
boxes that staircase on M2 and M3 through the band. The slew at those five
inputs is 612 ps against the limit of 320 ps, and the gate after it takes
367 ps. Of the 33 slew misses after this route, the five worst (612 ps) are
this net's loads.

A full global route of the stage's saved database, with the same layer
settings, gives another picture (a session of its own, outside make, on
the same database):

======================================  ===========  ========  ===============
global route of the saved database      setup (ps)   hold      slew misses
======================================  ===========  ========  ===============
as in the flow                          -71.6        +0.9      15, worst 399.9
with -critical_nets_percentage 10       -71.6        +0.9      15, worst 399.9
======================================  ===========  ========  ===============

The saved database differs from the one routed after the hold repair by
the mend's 3 buffers and the second hold repair's 49, all on hold paths,
yet its worst setup path reads 119 ps better on a fresh full route. The
worst path thus moves with each full route, according to which long band
nets the router's
overflow iterations send round the crowded middle of the band. Giving the
worst tenth of the nets priority in those iterations changed nothing in
this router. Each repair at global route judges the route that it is given,
and the next full route moves the detours elsewhere, which is why the
repair steps of t17 to t19 do not converge. The cause to take on next is
the band's congestion on the long nets themselves (every east-west wire of
the top runs on M2, M4 or M6 inside the band), not the repair order.

Where the overflow comes from
-----------------------------

The router needs 13 overflow iterations on every full route of the top. A
first route of the saved database with no overflow iterations (a session of
its own, outside make) shows what they remove::

    Layer   Total Overflow
    M2      2,733
    M3        233
    M4     22,927
    M5      1,174
    M6      1,438
    Total  28,505

Of that overflow, 24,903 is on edges that have no capacity at all, all of
them between y = 132 and 150 um, that is inside the top 15 um of the slices'
outline (the slices end at y = 147.15 um) along their whole row. The nets
named there are broadcast nets that reach several slices, such as
``sd_data[24]``, whose BUFx3 stands above slice 0 at x = 81.3 um and drives
the pin of slices 1, 2 and 3, about 270 um of wire. Their pins all lie on
the slices' north edge, so their first trees run along that edge, where the
slice abstract leaves no capacity, and the overflow iterations must send
them and their neighbours elsewhere. The top has 108 such nets:
``sd_data`` (58), ``pwc_rsp_data`` (47), ``sd_valid``, ``sd_resume`` and
``rst_mem_n``. Several of their drivers are among the slew misses above
(``place10843``, ``place10860``, ``place10864``).

The picture is the congestion map of that first route, drawn by
``flow/tlb_unit/congestion.tcl`` with ``IMAGE_ITERATIONS=0`` on the stage's
database (its own layer settings, M2 to M7 for signals and clocks, gave a
total overflow of 28,536). The band runs at 60 to 100% of its derated
capacity along most of its length, with the hottest part over slices 1 and
2, and the slices' outlines are full by construction.

.. image:: t19_tlb_unit_first_route_overflow.png

In the same kind of session, a BUFx4f placed 1.5 um above each of those
slice pins (339 buffers) took the first route's overflow from 28,505 to 921,
and that on edges of no capacity from 24,903 to 66. Without a slew repair
after the insertion, the buffers' own inputs were then over the slew limit,
so that session's timing says nothing. The next run puts the buffers in the
placement, ahead of its slew and load repair (run t20).

Detailed route, ECO and sign-off
--------------------------------

Detailed routing was started on the stage's own database (its guides read
-190.2 ps), to learn the figures after detailed routing and extraction,
which the global route's estimate does not give. It ended with no router
violation after 2 h 13 min on twelve threads. Then ``make
build/tlb_unit/final.odb`` ran the ECO and the final stages on the routed
slice of the same session's build (s13's bytes).

On extracted parasitics the routed top read::

    eco: routed, extracted
    worst slack max -120.0      (TNS -18,213.8 ps, 850 endpoints)
    worst slack min -2.8

The ECO's threshold-voltage swaps for setup, 73 swaps for slew and 2 for
hold (486 cells in all) left::

    eco: 73 swaps for slew, 19 slew misses left
    eco: after the swaps, extracted
    worst slack max 5.9
    worst slack min 1.5
    eco hold: worst hold slack 1.4 ps, nothing to repair

So the detailed route and extraction came out near the fresh global
route's -71.6 ps rather than the -190.2 ps of the stage's last estimate,
and the swaps closed the rest.

Sign-off, not recorded (``signoff run signoff/tlb_unit.toml --only
parasitics,slack,clocks,electrical,power,ir,placement,routing,levels,goals,macros,grid,antenna,corners
-j 6``, from the branch at 030ad64, whose top flow is this run's):

==============  =====================================================
check           result
==============  =====================================================
slack           every setup and hold item passes in both modes at
                SS, TT and FF: setup +5.1 ps at SS; hold +23.7 ps at
                SS, +13.4 ps at TT, +1.6 ps at FF. It fails only on
                the seven pending rows for those items, which must go.
electrical      fails on slew: 19 pins over 0.32 ns at SS (worst
                0.448 ns), 16 at TT, 11 at FF, in both modes
clocks          fails on clock slew at TT in both modes: 85.1 ps
                against 60 ps on 10 of 9,007 clock pins, worst
                ``spare_131_flop1/CLK`` (not traced); the other eight
                items, port skew among them, pass
levels          fails: the slice's sign-off runs of this session were
                written to folders of their own (``--out``), where this
                check does not look (it reads the slice's run under
                ``build/signoff``); the recorded slice run on this same
                slice GDS ends ``SIGNOFF PASS`` (see s13)
goals           error: the bench's figures were not measured, since the
                bench was left out of this run
placement,      pass
grid, routing,
macros,
corners,
parasitics,
power, ir
==============  =====================================================

The worst setup path at SS::

    Startpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk_mem)
    Endpoint:   u_response_crossbar.xbar_rsp_data[93]
    slack (MET) 0.0051 ns

The 19 slew misses at SS lie on eight nets. Five are the loads of
``place10152`` (BUFx3, 0.448 ns), the net whose staircase route gave the
global route's -190.2 ps; five more are on ``place10146`` (BUFx3,
0.344 ns); three on ``place9811`` (BUFx3) and one on ``place10003`` (BUFx5),
0.40 to 0.42 ns; two on one page-walk cache queue input net (0.372 ns);
and three are the outputs of the BUFx2 that drive ``sd_data[42]``,
``sd_data[47]`` and ``sd_data[54]`` to slices 1, 2 and 3 (0.32 to 0.36 ns),
the broadcast nets of the overflow trace above. Every one of those drivers
is SLVT already, so only a larger driver or a buffer on the routed top
can mend them; the ECO stage does neither.

.. image:: t19_tlb_unit_routed.png

Project checks on the final databases
-------------------------------------

Run from the same build, on t19's final top and the slice of the same
session:

======================  =====================================================
check                   result
======================  =====================================================
flat timing             fails: setup -10.8 ps at SS on 6 endpoints (+2.3 ps
                        across the slice boundary), hold -1.6 ps at FF on
                        one endpoint across the slice boundary, in func and
                        shift; shift at SS passes; clock at the registers
                        128.5 ps apart at SS, 103.9 ps at FF
top check               fails on spare reach: 12 cells beyond 25 um of every
                        spare cluster, the farthest 75.3 um (``wire13373``),
                        all repair buffers in the east end strip at
                        x = 394.7 to 395.1 um; channels 7.992 um, spares
                        2.37% of instances in 144 clusters, highest wire
                        layer M7
SLVT share              passes, 7.0% (3,355 of 47,607 cells)
power feed points       passes, farthest strap point 10.0 um from a feed
slice abstract          passes on M1 to M6
scan shift, top         passes on all twenty chains
======================  =====================================================


Recorded sign-off
-----------------

Run again in a later session on the same build (t19's final top on s13's
slice, whose own recorded run under ``build/signoff/tlb_slice`` ends
``SIGNOFF PASS`` with 29 checks passed), from commit c5ad2a5 with the
lock compared::

    signoff run signoff/tlb_unit.toml -j 6 --record

It ends ``SIGNOFF OPEN tlb_unit (not signed off): 27 passed; open: clocks,
electrical``, the open items being the pending slew rows (19 pins at SS,
worst 0.448 ns) and the clock slew at TT (85.1 ps on 10 spare-flop clock
pins). Among the checks that pass: drc, lvs, levels (the slice's run on the
same GDS), equivalence, rtl, gate simulation, bench, coverage, mutants,
goals, slack (setup +5.1 ps at SS, hold +1.6 ps at FF), port skew
24.7 ps at SS, IR drop 1.26% at 216.9 mW. ``runs/signoff.csv`` holds its
figures.

With the flat check's port budgets counted from the top's own registers
(as at the level), flat timing on t19 reads setup +2.3 ps at SS (func) and
still fails hold by 1.6 ps at FF on the one endpoint into u_slice2. The
routed ECO step that was to close the slew, clock slew and that hold is
run t21, which did not finish.
