a08: revision A1's slice change on s14
======================================

Commit 810c3b7's slice (s14) with the A1 stage as it stands, two threads,
then a recorded sign-off at commit daa648d::

    make eco-a1-slice views-a1-slice xor-a1-slice
    signoff run signoff/tlb_slice_a1.toml -j 4 --record

The stage took 11 min 22 s. A0's ECO stage laid a VIA12 and an M2 stub on
443 of 527 unused outputs and found no clear site for 84 (s12: 451 of
533).

Patch
-----

The change takes two gates of spare cluster 10, both with stubs::

    eco:   _1_ on spare_10_nand (NAND2x1_ASAP7_75t_R) at (28.78, 18.23) um, farthest cell 8.80 um away (u_merge/_10921_)
    eco:   _2_ on spare_10_inv (INVx1_ASAP7_75t_R) at (28.75, 18.50) um, farthest cell 9.15 um away (u_merge/u_decision/_2_)
    eco: route round 1 leaves no DRC item on a touched net
    compare: equivalent to A1 (ABC cec on 5947 endpoints, registers matched by name)

=============  ==========  ==========
corner         setup (ps)  hold (ps)
=============  ==========  ==========
SS             +29.2       +163.6
FF             +458.9      +75.3
=============  ==========  ==========

The setup figure is 12.4 ps under a04's on s12 (+41.6 ps); the paths were
not compared to find why. The flow keeps 80 ps in hand there for this
change.

M1 and below
------------

The XOR against A0 through M1 is empty::

    PASS: A0 and A1 of tlb_slice agree on all 20 layers through M1

The A1 GDS has MD5 ``b80e84f5e49889f9d85145b7a068d729``.

Sign-off
--------

The recorded run ends::

    SIGNOFF PASS tlb_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the frozen check's seven items, equivalence, slack at every corner
(setup +7.1 ps at SS, hold +10.4 ps, as the A0 slice) and mutants 26 of 30
and 19 of 20 among them.

Not checked
-----------

``make eco-a1-slice-rejects`` was not run on s14.
