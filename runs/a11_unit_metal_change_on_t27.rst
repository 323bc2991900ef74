a11: the top's A1 change on t27's routed top
============================================

Commit f4f7e67 (the spare search of a10 merged), on t27's final database and
the A1 slice views of a08, four threads. The A1 slice stage was taken as
built, since its rebuild at this commit gives a08's files byte for byte
(a10)::

    make eco-a1-unit A1_THREADS=4 -o build/tlb_slice_a1/views/tlb_slice.lef \
        -o build/tlb_slice_a1/views/tlb_slice_slow.lib -o build/tlb_slice_a1/views/tlb_slice_fast.lib \
        -o build/tlb_slice_a1/views/tlb_slice.gds

Placement estimates
-------------------

The change takes 25 spare gates and one spare flop (``spare_119_flop1``).
The search left out 68 spares whose input pads are too close for two nets,
and its model read -236.5 ps before the search. Through the patch:

==========  ====================  ====================
corner      setup (ps)            hold (ps)
==========  ====================  ====================
SS          +78.2                 +140.5
FF          +473.4                +62.9
==========  ====================  ====================

The greedy exchange after the search found nothing to gain.

Route
-----

The held route wrote its DEF with 91 min-area patches. The detailed route
then went from 595 violations to 5 in six passes and stayed at 5 (9 in two
passes) through 28 stubborn-tile passes, so it was stopped after 71
minutes of the stage::

    violations by pass   595  19  15  8  8  5  5  5  5  5  5  5  9  5 ...

The router writes its report of the markers only at its end, so where the
five lie was not read. As in a10, the held patches passed the layout check
before the route, so the markers come from the router's own wires.

Not run: routed timing of the patch, GDS, XOR, the rejects case, the A1
top's views and its sign-off, for want of a database.
