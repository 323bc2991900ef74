s09: slice with clock wires on the upper layers
===============================================

Commit: synthesis as in s08 (d0c374f, the same inputs, taken from s08's
build), floorplan to the first route, ECO and final stage at f5d744f (the
later commits to 634623b change only the top's files), and the second route
and what follows at 9f9e877. Placement to global route on four
threads, detailed route on eight, beside the top's stages.

Changes
-------

s08 missed hold by 0.8 ps at FF on one input path and the slew limit on one
net, which a placement repair buffer drove with 89 loads, and it was routed
at 55.0%. Three changes went into this run:

- The placement repair splits nets over 24 loads (a fanout limit set only
  for that step). It found 385 such nets and added 664 buffers (+0.6% area).
- The hold margin of the tree stage and of global route is 15 ps instead of
  10, because hold inside the slice reads 4 to 6 ps worse in flat timing.
- Clock nets are routed on the upper layers only. In s08 and t08 the router
  laid 60 to 70% of the clock wire on M2 and M3, at twice the resistance of
  the M5 that the tree stage estimates, and the routed slice's clock latency
  came out 15 to 19 ps above its tree-stage view.

The outline was first set to 89.046 um from s08's routed area. With the
repair buffers and the larger margin the slice held 4,384 um2 after the tree
there (56.4%), so it would have been routed near 56.9%, over the target. It
was stopped after the tree and the outline set to 90.234 x 141.21 um
("Edremit-TLB floorplan", section Outline).

Placement to route
------------------

=================================  ============  ============
figure                             s08           s09
=================================  ============  ============
cell area after the tree           4,317 um2     4,393 um2
hold buffers at the tree           1,378         1,698
hold buffers at global route       235           94
global route overflow              0             0
worst slack at global route        -1.2 ps       +0.2 ps
=================================  ============  ============

First route: clock on M4 to M6
------------------------------

With the clock nets held to M4 and above the routed slice's clock latency
matched its tree-stage view: the longest clock path of the Liberty view went
from 184.6 to 181.4 ps at FF (s08: 187.9 to 207.0 ps), and the hold that the
view asks at ``l2_req_credit`` fell from 100.6 to 96.8 ps (s08 rose from 107.6
to 118.1 ps). The detailed route converged in seven passes (1 h 25 min)::

    iteration    0       1      2      3   4  5  6
    violations   13,314  1,764  1,388  28  5  5  0

On extracted parasitics the ECO's threshold-voltage swaps took setup from
-6.8 to +8.7 ps with two swaps, and hold stood at +6.9 ps. A sign-off run of
the slack, electrical, clocks and routing checks passed slack and electrical
outright (setup +7.0 ps at SS, hold +9.1 ps at FF, no slew miss) and
missed the clock slew limit on two clock pins at TT::

    slew/func/TT  84.029 ps (at most 60), u_merge/g_entry[7].u_entry.g_waiter[4].id[4]$_DFF_P_/CLK; 2 of 5152 pins over

That leaf has five loads within 20 um east of the SRAM block, where M3 is
the only free vertical layer under M5, and global route led it 121 um round
over the SRAMs on M5 and M6. The routed slice stands at 55.8% (4,432 um2 of
cells), and the floorplan check passes.

Second route: clock on M3 to M6
-------------------------------

The clock nets may use M3 as well, and the slice was routed again from the
same tree stage.
