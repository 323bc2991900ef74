a04: revision A1's slice change on s12
======================================

Commit: ``make eco-a1-slice views-a1-slice`` at 1916cd6 (two threads) on the
final database of s12, which carries the spare stubs. Sign-off was recorded
(``signoff run signoff/tlb_slice_a1.toml -j 8 --record``) from the commit
that lists the route's one open corner in the pending list; no commit
after 1916cd6 changes an input of the change. ``make xor-a1-slice`` ran on
the same pair.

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

Branch ``a1-frozen-m1`` beyond the merged commits holds two changes that
are not in the flow: a min-area patch on every kept piece that needs one,
which clears the M2 item of a03, and a check of the spliced route with the
router's DRC over the touched nets' cells, which stops the stage on any item
of a touched net. They are left out because the stage would now stop on the
corner that remains. Holding the neighbours as regular nets with fixed
wiring, which would let the router see the corner, made the global router
give all 19,709 of them guides and the detailed router route them again (40%
of its first pass in 24 minutes), so that was dropped too.

Sign-off
--------

The recorded run ends ``SIGNOFF OPEN tlb_slice_a1 (not signed off): 28
passed; open: routing``, with the corner on the pending list. Equivalence
with the resynthesised A1 netlist, LVS, DRC, frozen, timing in both modes at
every corner, the bench, gate simulation and mutants pass. Setup is +5.1 ps
at SS and hold +8.9 ps at FF, as in A0, since the patched paths keep more.

Not run
-------

``make eco-a1-slice-rejects`` was not run on s12.
