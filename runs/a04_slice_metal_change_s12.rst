a04: revision A1's slice change on s12
======================================

Commit: first ``make eco-a1-slice views-a1-slice`` at 1916cd6 (two
threads) on the final database of s12, which carries the spare stubs, with
a recorded sign-off (``signoff run signoff/tlb_slice_a1.toml -j 8
--record``) from the commit that listed the route's one open corner in the
pending list. The stage was then run again at 713281d (four threads), with
the route's check and blockage rounds below, and sign-off was recorded again
from that commit. ``make xor-a1-slice`` and ``make eco-a1-slice-rejects``
ran on the final pair.

Patch
-----

The change takes the same two gates as on s11, now on cluster 11 whose
outputs have stubs::

    eco:   _1_ on spare_11_nand (NAND2x1_ASAP7_75t_R) at (40.39, 17.95) um, farthest cell 11.37 um away (u_merge/_10930_)
    eco:   _2_ on spare_11_inv (INVx1_ASAP7_75t_R) at (39.72, 18.23) um, farthest cell 7.42 um away (u_merge/u_decision/_2_)
    eco: spare_11_inv_Y removed, its stub now on another net
    eco: spare_11_nand_Y removed, its stub now on another net
    eco: 5 touched nets routed again, every other wire kept
    compare: equivalent to A1 (ABC cec on 5947 endpoints, registers matched by name)

The touched nets' route took under two minutes in its own session. Through
the patch, on the extracted A1 slice:

=============  ==========  ==========
corner         setup (ps)  hold (ps)
=============  ==========  ==========
SS             +41.6       +179.0
FF             +476.6      +88.6
=============  ==========  ==========

M1 and below
------------

Sign-off's frozen check passes all seven items, among them ``layer/V0`` and
``layer/M1`` with no change. The XOR through M1 is empty::

    19/0    m1         493288     493288          0        0.000000
    PASS: A0 and A1 of tlb_slice agree on all 20 layers through M1

Routing
-------

Sign-off's routing check fails on one item::

    fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: u_merge/_06824_ and u_merge/no_fill_written at 34.983 14.820 um

The change routes its nets in a session in which every other net is a
special net, and the detailed router does not apply corner spacing against
special nets' shapes. Read back with the neighbour as a regular net, the
router's own DRC reports the corner. On s11 (run a03) the same cause left two
corners, and a pad below the minimum area on M2.

Holding the neighbours as regular nets with fixed wiring, which would let
the router see the corner, made the global router give all 19,709 of them
guides and the detailed router route them again (40% of its first pass in
24 minutes), so that was dropped. The stage instead checks its own route
and clears what it finds, below.

First sign-off
--------------

The first recorded run ends ``SIGNOFF OPEN tlb_slice_a1 (not signed off): 28
passed; open: routing``, with the corner on the pending list. Equivalence
with the resynthesised A1 netlist, LVS, DRC, frozen, timing in both modes at
every corner, the bench, gate simulation and mutants pass. Setup is +5.1 ps
at SS and hold +8.9 ps at FF, as in A0, since the patched paths keep more.

Corner against a held net
-------------------------

Commit: 54a54e7, ``make eco-a1-slice views-a1-slice`` (four threads) on a
new build folder seeded with s12's ``tlb_slice``, ``tlb_slice_a1`` and
``a1``. The branch's min-area patches and route check are now in the stage.

The corner of the routing check lies between the new M3 wire of
``u_merge/no_fill_written`` and ``u_merge/_06824_``, which the held route
sees as a special net. The detailed router does not apply corner spacing
against special nets' shapes, so its own session reports no item, while the
check on the written layout, every net regular, finds it.

The stage now routes, splices and checks in rounds. Every item that the
check finds on a touched net becomes a routing blockage on its layer in the
held session, the item's box grown by 50 nm on each side, and the touched
nets are routed again from the same kept pieces. After the third round the
stage fails if any item remains. The written ``final.def`` is checked once
more at the end, so fill laid again near the touched nets is covered too.
On s12 the first round gives the sign-off item and the second clears it::

    eco: check Corner Spacing: u_merge/_06824_ and u_merge/no_fill_written, bbox = (34.9740, 14.8190) - (34.9920, 14.8220) on Layer M3
    eco: check in (32046 8610 44526 22170) dbu: 1 DRC items on touched nets, 0 between other nets
    eco: route round 1 leaves 1 DRC items on touched nets, 1 blockages for the next
    eco: blockage on M3 (34924 14769) (35042 14872)
    eco: check in (32046 8610 44526 22170) dbu: 0 DRC items on touched nets, 0 between other nets
    eco: route round 2 leaves no DRC item on a touched net

In the second round the M3 wire of ``u_merge/no_fill_written`` ends at
y = 14.940 um instead of 14.844 um, with its M4 and M5 legs moved to match.
Against the recorded layout the net also has two M2 min-area patches, from
the branch's earlier commit.
Neither round placed a VIA12 (no up-via from M1 in either summary). The
equivalence compare in the stage passes (ABC cec on 5947 endpoints), every
untouched wire is kept, and the slack through the patch is as before.

==========================================  ==================  ==================
figure                                      s12, recorded       s12, with rounds
==========================================  ==================  ==================
route check, items on touched nets          not run             1, then 0
routing, ``Corner_Spacing/M3``              1 item              0 items
frozen (V0, M1 and five other items)        pass                pass
DRC                                         pass                pass
setup / hold through the patch, SS          +41.6 / +179.0 ps   +41.6 / +179.0 ps
``make eco-a1-slice``                       --                  8.8 min
``make views-a1-slice``                     --                  2.4 min
==========================================  ==================  ==================

Sign-off then ran on ``routing``, ``frozen`` and ``drc`` only, in a build
folder of its own. The first such run passed ``frozen`` and every routing
rule, and failed only on the pending row of the corner, which had no item
left under it. The row was removed and that run was stopped during DRC.
The second gives::

    PASS  frozen       7 of 7 items passed, 151 s
    PASS  routing      6 of 6 items passed, 326 s
    PASS  drc          3 of 3 items passed, 744 s

The DRC deck ran on its default sample of 36 of the die's 150 windows. No
run has reached the stop after the third round.
A blockage keeps every touched net out of its box, so an item whose touched
wire is a kept piece, which the router can't move, would stay and stop the
stage.

Recorded sign-off with the rounds
---------------------------------

The stage at 713281d gives the same two rounds and the same patch in 10 min
on four threads, the XOR through M1 is empty again, and ``make
eco-a1-slice-rejects`` still sees the compare reject A0's netlist
(``compare: ABC counterexample at reg:u_merge.r_cause[1]``).

The recorded run ends ``SIGNOFF PASS tlb_slice_a1: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record``: frozen (V0 and M1
with no change), routing, DRC, LVS, equivalence with the resynthesised A1
netlist, timing in both modes at every corner (setup +5.1 ps at SS, hold
+8.9 ps at FF), the bench, coverage, gate simulation and mutants (26 of 30
and 19 of 20) all pass, and the pending list holds no row of the A1 slice.

