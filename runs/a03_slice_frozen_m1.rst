a03: revision A1's slice change with M1 and V0 frozen
=====================================================

Commit: ac3ea00. A0 is s11's ``final.odb`` and ``final.gds`` with the spare
stubs of ``flow/lib/spare_stubs.tcl`` added by hand (through ORFS's ``run``
target, as the ``eco.odb`` rule now does), so not a rebuild at this
commit's outline. ``make eco-a1-slice views-a1-slice`` ran on two threads,
then ``signoff run signoff/tlb_slice_a1.toml -j 2`` with ``--only frozen``
and with ``--only drc,routing,equiv,lvs``.

Cause
-----

Sign-off of a02 failed the frozen check on M1 alone::

    fail layer/M1: 5 changes: a1_no_fill_0 (VIA12 new at 39.717 18.585), a1_no_fill_ecoout0 (VIA12 new at 36.639 27.459), spare_11_low (VIA12 new at 39.555 18.207), u_merge.match_only_no_fill (VIA12 new at 36.585 27.387), u_merge.no_fill_written (VIA12 new at 35.667 12.267)

The stage took the wires off every touched net and routed the nets again
from their pins, so the router chose its own pin access and placed 22 new
VIA12s, each with an M1 landing. Three pins had no VIA12 in A0 at all: the
outputs of the two spares, which drive nothing, and the output of
``u_merge/_10930_``, whose net ``no_fill_written`` A0 keeps without a load.
No metal-only change can reach those pins without a new M1 shape, so A0
itself must carry the access.

Fix
---

A0's slice flow runs ``flow/lib/spare_stubs.tcl`` at the end of the
``build/tlb_slice/eco.odb`` rule, after the hold repair and before the
final stage's fill. Each spare gate output, and each output whose net has
no load, gets a VIA12 on a vertical strip of its M1 pin and a 15 nm M2 stub,
as the wire of a one-pin net (``spare_10_nand_Y``, for example). A site
keeps clear of other nets' M2 and V1 shapes, of cell pins and obstructions
on M2 (XOR2 and SDFH draw them) and of the router's min-area patches. On
s11, 460 of the 534 outputs get a stub. The other 74 are spare outputs with
every M2 track across the pin taken. A spare whose output has no stub is no
longer offered to a change, which is why cluster 11's NAND gave way to
cluster 10's.

The A1 stage keeps A0's wiring. For every touched net, the part of its A0
wire that still joins its own pins stays, a VIA12 goes with the pin that it
lands on, and a stub goes whole to the net that its pin joins. A wire
touching an M2 pin shape counts as joining that pin, and a min-area patch
stays with the via that it widens. A piece that would come
closer to another net's piece than the M2 and M3 spacing rules allow is
dropped. In the held DEF the kept pieces of each net are pins of that net
on M2 and above, and the net has no other pin, so the router joins the
pieces without a VIA12. The splice writes the kept shapes back unchanged
and adds the routed ones.

Results
-------

The change found the same patch on cluster 10::

    eco:   _1_ on spare_10_nand (NAND2x1_ASAP7_75t_R) at (29.86, 18.77) um, farthest cell 15.23 um away (u_merge/_10921_)
    eco:   _2_ on spare_10_inv (INVx1_ASAP7_75t_R) at (29.73, 17.68) um, farthest cell 16.98 um away (u_merge/u_decision/_2_)
    compare: equivalent to A1 (ABC cec on 5947 endpoints, registers matched by name)

The frozen check (``--out /var/cache/edremit/frozen_try_4``) now passes on
every item, against A0 with stubs::

    layer/V0 pass 0 changes
    layer/M1 pass 0 changes

The route placed no VIA12 (no up-via from M1 in its summary), and every M1
shape and VIA12 of the two DEFs that the check writes is the same, 91,615 on
each side. The pending row for the frozen M1 item is removed.

==========================================  ==========================  ==========================
figure                                      a02 (s11)                   a03 (s11 with stubs)
==========================================  ==========================  ==========================
spare gates                                 spare_11 NAND and INV       spare_10 NAND and INV
VIA12s placed by the route                  22                          0
frozen, layer/M1                            5 changes                   0 changes
frozen, layer/V0                            0 changes                   0 changes
setup through the patch, SS (extracted)     +37.8 ps                    +32.4 ps
hold through the patch, SS / FF             +197.9 / +92.8 ps           +202.8 / +95.1 ps
worst setup at SS / hold at FF, slice       --                          +13.8 / +3.1 ps
routing check                               pass                        3 items fail
DRC, LVS, equivalence                       pass                        pass
==========================================  ==========================  ==========================

A0 with stubs (``--out /var/cache/edremit/frozen_a0_stubs_3``) passes
``drc``, ``routing`` and ``lvs``. On A1 (``--out
/var/cache/edremit/frozen_try_5``) ``lvs``, ``equiv`` and ``drc`` pass,
and ``routing`` fails on three items::

    fail rules/Corner_Spacing/M2: 1 in /var/cache/edremit/frozen_try_5/routing/violations.txt: net4398 and u_merge/no_fill_written at 35.340 12.213 um
    fail rules/Corner_Spacing/M3: 1 in /var/cache/edremit/frozen_try_5/routing/violations.txt: u_merge/_06203_ and u_merge/match_only_no_fill at 29.727 24.096 um
    fail rules/Min_Area/M2: 1 in /var/cache/edremit/frozen_try_5/routing/violations.txt: a1_no_fill_ecoout0 at 36.657 27.495 um

The VIA12 of ``u_merge/u_decision/_4_`` A sits on an M2 track between the
VIA12s of ``_10921_`` Y and ``u_decision/_0_``, 44 nm from each. In A0 an M2
wire from ``_10921_`` gave the pad its area. In A1 that wire belongs to
another net, the router reaches the pad by a via from above, and since the
pad is a pin to it, it adds no patch. The two corners lie between new wires
and nets held as special nets, which the router did not flag in its own
session. The held route also takes about 16 minutes on two threads against
1.3 before, because one short at that pad stays open for about 30 passes
until the router takes the via.

Min-area patches and the route check
------------------------------------

Commits: aa3a441 and 17b754b. Both causes lie in the held route, which sees
the kept pieces as pins and the other nets as special nets. The detailed
router never widens a pin, and it checks no minimum area on metal that
includes a pin, so the lone VIA12 pad of ``u_decision/_4_`` A kept 504 of
the 666 nm2 that M2 needs. Against a special net's shapes it skips corner
spacing, which ``drt::check_drc`` shows on the same geometry. Read from
``held_routed.def`` the corner at (35.340, 12.213) gives no item, and read
from ``final.def``, where ``net4398`` is a regular net, it gives one.

``cone.py held`` now gives every kept piece below the minimum area of its
layer a patch of its own net along the track, at least 31 nm end to end and
18 nm across from other nets' metal and cell pins, and the splice writes it
back with the kept shapes. On s11 eight pads get one, among them::

    held: a1_no_fill_ecoout0 gets a min-area patch M2 ( 36657 27495 ) RECT ( -23 -9 14 9 ) (504 of 666 nm2)

``eco/a1/check_route.tcl`` then reads the written ``final.def`` in a
session of its own, runs the detailed router's DRC over the touched nets'
cells widened by 3 um, and stops the stage on any item that names a touched
net. Items between untouched nets are A0's and are only counted. On a03's
result (before) and after the patches it reports::

    eco: check Corner Spacing: u_merge/_06203_ and u_merge/match_only_no_fill, bbox = (29.7180, 24.0940) - (29.7360, 24.0970) on Layer M3
    eco: check Corner Spacing: net4398 and u_merge/no_fill_written, bbox = (35.3390, 12.2040) - (35.3420, 12.2220) on Layer M2
    eco: check Min Area: a1_no_fill_ecoout0, bbox = (36.6430, 27.4860) - (36.6710, 27.5040) on Layer M2
    eco: check in (24972 9150 39774 31080) dbu: 3 DRC items on touched nets, 8 between other nets

    eco: check Corner Spacing: u_merge/_06203_ and u_merge/match_only_no_fill, bbox = (29.7180, 24.0940) - (29.7360, 24.0970) on Layer M3
    eco: check Corner Spacing: net4398 and u_merge/no_fill_written, bbox = (35.3390, 12.2040) - (35.3420, 12.2220) on Layer M2
    eco: check in (24972 9150 39774 31080) dbu: 2 DRC items on touched nets, 8 between other nets

=============================================  ===================  ==========================
item                                           a03                  with patches and check
=============================================  ===================  ==========================
Min_Area on M2 at (36.657, 27.495)             1                    0
Corner_Spacing on M2 (``net4398``)             1                    1
Corner_Spacing on M3 (``_06203_``)             1                    1
``make eco-a1-slice``                          passes               fails at the check
held route, two threads                        about 16 min         14.5 min
whole ECO stage                                --                   18.5 min
=============================================  ===================  ==========================

The equivalence compare inside the stage still passes (ABC cec on 5947
endpoints). The route still spends about 20 passes on a single item before
it clears, so the patches did not shorten it. The corners are not fixed.
Writing the neighbours as regular nets with ``FIXED`` wiring was tried on
the held DEF alone: the global router gave the 19,709 neighbour nets guides
and the detailed router routed them again, 40 % of its first pass after 24
minutes, so it was stopped and that change was dropped. With their
connections taken off as well, the global router had nothing to route, but
the detailed router's first pass reached 10 % only after 5.5 minutes
(against under a minute for the whole pass with special nets) and was
stopped too.

Every M1 statement and VIA12 of the NETS section in the new ``final.def``
is the same as in a03's, 92,513 on each side, by a plain text compare of the
two files.

Not checked
-----------

The stage now stops at its own check, so ``build/tlb_slice_a1/final.odb``
is still a03's while ``final.def`` and ``final.v`` come from the failed
run. Sign-off (``routing``, ``drc``, ``frozen``) was not run on it, nor
``make eco-a1-slice-rejects``, whose prerequisite is the stage. The M1
compare above is no substitute for the frozen check. A patch is placed
clear of regular nets and cell shapes only, not of special nets, which the
check covers. Of a03's routing failures, the Min_Area item is gone from the
check and the two corners remain. A wire that runs more than 3 um outside
the box of the touched nets' cells is not checked.

A0 of record is still s11 without stubs, so the hand-over needs A0 rebuilt through the new
``eco.odb`` step and signed off again, and A1 then made on that A0. This
run's A0 stubs were laid on s11's ``final.odb``, which has no fill, so the
order against fill was not tried. The DRC deck ran on 36 of the die's 150
windows, its default sample. Benches, timing sign-off and the other
checks of ``signoff/tlb_slice_a1.toml`` were not run. A change that needs an XOR2 or SDFH input
would move a wire touching the cell's M2 pin to the new net whole, which no
run has exercised.
