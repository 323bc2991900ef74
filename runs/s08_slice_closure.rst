s08: slice from the fixed RTL, first closure pass
=================================================

Commit: d0c374f (the walk-start fix) for synthesis to the tree stage, 61dfbdc
for global and detailed route (the same flow for those stages), a6c4e48 for
the ECO, final stage and views, and 0d45cff (its pending list) for the
recorded sign-off run. Synthesis to global route on four threads, detailed route on
eight, beside the top's stages. The flow is that of s07.

Placement to route
------------------

=================================  ============  ============
figure                             s07           s08
=================================  ============  ============
utilization after the tree         54.8%         54.6%
hold buffers at the tree           1,614         1,378
hold buffers at global route       350           235
worst slack at global route        +8.36 ps      -1.2 ps
hold at global route               --            +7.4 ps
route, iterations to 0             5             9 (84 min)
=================================  ============  ============

Global route had no overflow (34.9% of the resources used). The detailed
route converged as before::

    iteration    0       1      2      3   4   5  6  7  8
    violations   11,645  1,978  1,342  44  10  9  5  5  0

Timing ECO
----------

On extracted parasitics the routed slice read -6.5 ps of setup on three
endpoints (an SRAM chip enable and two clock-gate enables of the input
queue) and -15.9 ps of hold. Three threshold-voltage swaps took setup to
+9.4 ps, and the hold step took 19 cells on the missing paths to a slower
threshold voltage, which left -2.1 ps on five SRAM write-data inputs::

    eco: routed, extracted
    worst slack max -6.5
    worst slack min -15.9
    eco: hold round 1, 19 swaps to a slower threshold voltage
    eco: after the swaps, extracted
    worst slack max 9.4
    worst slack min -2.1

The ECO's buffer step was tried on this database first. It placed five hold
buffers, but the detailed router then laid every net again (its guides are
kept for every net), and the new wires' timing would not have been checked
again, so the step was stopped and turned off. The buffer step stands in the
flow, off, until the router can keep the untouched nets.

Sign-off
--------

A run of the slack, electrical and clocks checks came first, to set the
pending rows. Clocks passed at every corner: the tree stage's move of
registers off the trunk nets and the leaf split hold every register clock pin
under 60 ps, and port skew passes. Setup passed at every corner. Sign-off
found one hold miss where the ECO had seen five, and one net with a slew
miss::

    hold/func/FF   -0.000831 ns, pwc_rsp_data[40] to u_walker/pwc_arrival[40]$_DFF_P_/D
    slew/func/SS   38 pins over; worst u_lookup/_08149_/B 0.3325 ns (at most 0.32)

The slew miss is one net: a placement repair buffer (``u_lookup/place4011``,
BUFx10) drives 89 loads of a way-select net spread over 10 x 20 um, which
repair left whole even with its 15% margin. It needs a fanout limit in the
placement repair, or buffers placed and routed by an ECO.

The routed slice holds 4,351 um2 of cells, 55.0% of the free core, under the
55.5% that the floorplan check requires. The outline was set for 4,420 um2
routed, but global route took 235 hold buffers where s05 took 600. A die of
89.046 um (1,649 sites) gives 56.0% for this area.

The recorded full run (``signoff run signoff/tlb_slice.toml -j 6 --record``,
15 minutes) ends ``SIGNOFF OPEN``: 26 checks passed, among them routing, LVS,
DRC, equivalence, rtl, gate simulation, clocks, power, IR drop, bench,
coverage and mutants, and slack and electrical are open on their pending
rows. Its figures::

    setup_slack_ns=0.00941 (SS)  hold_slack_ns=-0.000831 (FF)
    clock_skew_ns=0.078  port_skew_ns=0.045  clock_slew_ps=38.6
    power_mw=48.8  ir_drop_pct=1.18  drc_violations=0
    die_area_um2=12719  mutants 26 of 30 and 19 of 20

.. image:: s08_tlb_slice_routed.png
   :width: 45%

Cells
-----

``make cell-count`` on the final database::

    logic                         19,387
    scan flops                     4,976
    well taps                      3,266
    hold buffers                   1,389
    clock tree                     1,009
    repair and port buffers          991
    spares                           792
    ties                              65
    placed, macros left out       31,875
