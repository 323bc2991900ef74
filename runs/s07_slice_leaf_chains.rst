s07: slice at 90.072 um with its chains restitched by clock leaf
================================================================

Commit: 9cf9c43 to detailed route, 61dfbdc for the ECO, final stage and
views, on the RTL frozen before the walk-start fix (review row 32), which is
why this layout was not signed off. Synthesis to global route on four
threads, detailed route on eight, beside the top's stages.

Changes
-------

The scan chains are stitched again after the tree, leaf by leaf. A probe on
s05's own placement, with the tree built again, took 1,768 hold buffers at the
tree instead of 4,053. Counted by the pin that each buffer chain ends on::

                     SI pins   D pins   other
    s05              1,977     205      312
    s05 restitched     278     209      247

The outline was narrowed to 90.072 um for 56% routed on that saving. Repair
now keeps a margin of 15% on the library's slew limit and 10% on its load
limit. The abstract's obstructions cover the whole outline.

Results
-------

=================================  ============  ============
figure                             s05           s07
=================================  ============  ============
die (um)                           94.068 wide   90.072 wide
utilization placed                 47.1%         50.6%
utilization after the tree         53.3%         54.8%
hold buffers at the tree           4,053         1,614
hold buffers at global route       600           350
worst slack at global route        +7.44 ps      +8.36 ps
route, iterations to 0             9             5
setup, extracted, before ECO       -3.9 ps       -26.7 ps (6)
hold, extracted, before ECO        +2.1 ps       -8.5 ps
after the ECO (setup / hold)       +4.4 / +2.1   +3.9 / +3.0
utilization routed                 54.2%         55.3%
=================================  ============  ============

The six setup misses were clock-gate enables of one merge entry's waiter
slots and one walker input; six threshold-voltage swaps fixed them. The
hold misses were taken by the ECO's new hold step, which moved eleven cells
on the missing paths to a slower threshold voltage::

    eco: hold round 1, 11 swaps to a slower threshold voltage
    eco: hold round 2, 0 swaps to a slower threshold voltage
    eco hold: worst hold slack 3.0 ps, nothing to repair

The tree-stage and routed abstracts are the same file byte for byte, and the
abstract check passes on the routed layout. The GDS header carries the fixed
date.

.. image:: s07_tlb_slice_routed.png
   :width: 45%

What fell short
---------------

The routed slice holds 4,375 um2 of cells, 45 um2 less than expected, because
global route took 350 hold buffers where s05 took 600. That puts it at 55.3%,
under the 55.5% that the floorplan check now requires of a routed slice. The
same outline carries the slice of run s08.

The setup miss of s06 was traced on its routed database before this run. Its
ten worst paths, and s05's, are the top-facing inputs of the walker
(``pwc_rsp_data`` to ``pwc_arrival``), each behind seven or eight hold
buffers (about 230 ps at SS). The input's hold requirement at FF takes them,
since the inputs are held to arrive no earlier than the mean clock. The worst
s06 path had 3.8 and 4.6 fF of wire on its last two stages where s05's had
under 1.1 fF, 35 ps more: the hold buffers of that path were placed further
from the register, not a different tree. In s07 the setup repair ended with a
walker input (``pwc_arrival[31]``) as its worst endpoint, at +12.4 ps.
