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
("Slice floorplan", section Outline).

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
same tree stage. Global route took 168 hold buffers (94 in the first route)
and read +0.1 ps of setup, with no overflow. The detailed route converged in
seven passes again, in 2 h 6 min, slower than the first because the top's
route ran on twelve threads beside it::

    iteration    0       1      2      3   4  5  6
    violations   12,596  1,871  1,613  50  3  3  0

The ECO's swaps took setup from -6.1 to +7.2 ps, and hold stood at +3.9 ps.
The routed slice holds 4,416 um2 of cells, 55.6%, and the floorplan check
passes. The longest clock path of the Liberty view is 194.1 ps at FF against
184.6 ps in the tree-stage view, between the first route (181.4 ps) and s08
(207.0 ps), since some leaves now run on M3, and the hold that it asks at
``l2_req_credit`` rose from 100.6 to 113.3 ps, within the top's 15 ps margin.

Sign-off
--------

A run of the slack, electrical, clocks and routing checks came first and
passed all four, clocks at every corner (clock slew 36.4 ps at most). The
recorded full run (``signoff run signoff/tlb_slice.toml -j 6 --record``, 18
minutes, beside the top's ECO) ends ``SIGNOFF PASS tlb_slice: 28 passed``::

    setup_slack_ns=0.007173 (SS)  hold_slack_ns=0.006057 (FF)
    clock_skew_ns=0.067  port_skew_ns=0.040  clock_slew_ps=36.4
    power_mw=48.9  ir_drop_pct=0.64  drc_violations=0
    die_area_um2=12742  mutants 26 of 30 and 19 of 20

The project's checks on the final database: the floorplan check passes
(55.6%, four chains of 1,288 flops, spares 2.42% in 88 clusters) and SLVT
stands at 20.4% of the cells.

.. image:: s09_tlb_slice_routed.png
   :width: 45%

Cells
-----

``make cell-count`` on the final database::

    logic                         19,712
    scan flops                     4,976
    well taps                      3,266
    hold buffers                   1,715
    repair and port buffers        1,230
    clock tree                     1,035
    spares                           792
    ties                              65
    placed, macros left out       32,791
