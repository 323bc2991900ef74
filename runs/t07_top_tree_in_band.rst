t07: top with its register tree in the band (stopped at detailed route)
=======================================================================

Commit: 9cf9c43 to global route (the flow of 94fbd5e is the same for these
stages), on the tree-stage views of slice run s07 (90.072 um). Four threads,
detailed route on eight. The route was stopped in its first pass when the
walk-start fault of the slice RTL was found (review row 32), because the
layout had to be built again from the fixed RTL (run t08).

Cause in t06
------------

The tree builder builds an H-tree over the bounding box of the sinks on
``clk_mem``. In t06 that box reached from the band down to the south margin,
because 216 spare flops in the channels and end strips were on the net, and
the tree's root and first two levels stood at y = 96 um in the channel between
slices 1 and 2. The routed net to the east half then ran around slice 2.

Change
------

Before the tree is built, the registers below the band move to one tap buffer
per channel or end strip, at the band's south edge, and the tree builder treats
each tap's net as a tree of its own::

    clock: 14 registers below the band on a tap at 10.51 148.15
    clock: 78 registers below the band on a tap at 99.37 148.15
    clock: 42 registers below the band on a tap at 197.59 148.15
    clock: 57 registers below the band on a tap at 294.54 148.15
    clock: 27 registers below the band on a tap at 387.19 148.15

An own trunk with the tree builder run only below its taps was not tried. The
tree builder then builds each listed net alone and leaves gated branches
unbalanced against free ones, and the top has 113 clock gates.

The same stage restitches the top's four chains leaf by leaf, in strips along
the band (2,248 to 2,249 flops each), and buffers the new scan hops.

Results
-------

A probe on t06's own placement first showed the effect: the root and first
levels at y = 164 to 170 um in the band, estimated port-register spread 23.4 ps
about the mean against 37.8 ps, and 4,689 hold buffers at the tree against
5,602 (before the top's chains were restitched).

=================================  ==============  ==============
figure                             t06             t07
=================================  ==============  ==============
die (um)                           408.24 wide     392.256 wide
hold endpoints at the tree         2,378           812
hold buffers at the tree           5,602           2,216
port registers off their mean      37.8 ps         27.7 ps
(placement estimate, SS)
global route overflow              0               0
setup at global route              -120.6 ps       -82.1 ps
hold at global route               --              -21.3 ps (453)
=================================  ==============  ==============

The global-route figures come from the router's own estimate, which reads the
congested clock nets pessimistically, and the top does not repair there. On
placement estimates the same database met setup (+1.2 ps). The routed figures
come from t08.
