t08: top from the fixed RTL on the slice of s08
===============================================

Commit: d0c374f for synthesis, 61dfbdc for floorplan to detailed route,
a4db86b for the ECO and final stage, and 1e2c245 (its pending list and feed
points) for the recorded sign-off run. The top was laid out on the tree-stage
views of s08 and finished on its routed views, which share one abstract,
byte for byte. Floorplan to global route on four threads, detailed route on
eight beside the slice's.

Floorplan to global route
-------------------------

The die is 392.256 x 192.24 um with channels of 7.992 um. The spare grid
placed 120 clusters and the reach pass, which now covers every point of the
free core, added 17. The tree stage hung 218 registers below the band on five
taps at its south edge, restitched the top's chains in strips along the band
(2,248 and 2,249 flops) and balanced the register tree against the slices'
H-tree within 4.5 ps at SS on placement parasitics.

=================================  ============  ============
figure                             t06           t08
=================================  ============  ============
hold endpoints at the tree         2,378         778
hold buffers at the tree           5,602         1,937
port registers off their mean      37.8 ps       33.3 ps
(placement estimate, SS)
global route overflow              0             0
setup at global route (router)     -120.6 ps     -113.3 ps
hold at global route (router)      --            -42.1 ps
detailed route                     6 passes      6 passes, 1 h 55 min
=================================  ============  ============

Timing ECO
----------

On extracted parasitics the routed top read -140.1 ps of setup (TNS
-22.7 ns) and -51.0 ps of hold, about what t06 read before its ECO. The
threshold-voltage swaps took setup to -0.5 ps with 326 swaps, none of them
undone for hold, 148 slew swaps left 64 slew misses, and the hold step moved
609 cells to a slower threshold voltage in three rounds without moving the
worst hold path::

    eco: round 1, 0 swaps undone for hold
    eco: 148 swaps for slew, 64 slew misses left
    eco: hold round 1, 503 swaps to a slower threshold voltage
    eco: hold round 2, 90 swaps to a slower threshold voltage
    eco: hold round 3, 16 swaps to a slower threshold voltage
    eco: after the swaps, extracted
    worst slack max -0.5
    worst slack min -53.1
    eco hold: worst hold slack -53.1 ps, left for the pending list (buffering off)

Sign-off
--------

A run of the slack, electrical, clocks, LVS and levels checks came first, to
set the pending rows. LVS passed: the four shorts of t06 are gone with the
full-outline abstract. Port skew passed at TT and FF and missed at SS on one
of 1,172 port registers, a spare flop 66 ps before the mean. The hold misses
are of two kinds::

    hold/func/SS  -0.054114 ns, gen_port[2].u_port.entry[61]$_DFF_P_/QN to gen_port[1].u_port.u_slot.gen_entry[1].word[12]$_DFF_P_/SI; 372 endpoints
    hold/func/FF  -0.033271 ns, l2_req1_credit to u_slice1/l2_req_credit; 569 endpoints
    setup/func/SS -0.006401 ns, rst_mem_n to u_shootdown.sd_ack$_SDFF_PN0_/D; 6 endpoints
    slew/func/SS  64 pins over; worst _34382_/A1 0.4467 ns (at most 0.32)

The first kind are scan hops between port registers of neighbouring ports on
different leaves, whose skew the routed tree made larger than the tree stage
estimated. The second are the L2 feed-throughs into the slices: the tree
stage repaired their hold on the slice's tree-stage views, and the routed
slice's view asks for more at FF. Both need buffers placed and routed after
the route, and the ECO's buffer step is off, since the detailed router lays
every net again when it runs (a probe on s06 took 51 minutes on two threads
for iteration 0 alone).

The recorded full run (``signoff run signoff/tlb_unit.toml -j 8 --record``,
38 minutes, most of it in DRC and mutants) ends ``SIGNOFF OPEN``: 25 checks
passed, among them LVS, routing, DRC, equivalence, rtl, gate simulation,
crossings, power, IR drop, bench, coverage, mutants and goals, and slack,
clocks, electrical and levels are open on their pending rows. Its figures::

    setup_slack_ns=-0.006401  hold_slack_ns=-0.054114
    clock_skew_ns=0.132  port_skew_ns=0.066  clock_latency_ns=0.414
    power_mw=214.9 (204.0 in the slices)  ir_drop_pct=1.22
    drc_violations=0  router_violations=0  die_area_um2=75407

Flat timing across the hierarchy (``make check-flat-timing``) gave setup
-10.0 ps and hold -54.1 ps at SS and hold -25.0 ps at FF, with -18.7 ps
across the slice boundary at FF, the same misses as sign-off. The scan shift
through all twenty chains passes on the final databases.

The project's checks on the final database: the top check passes (channels
7.992 um, spares 2.54% in 137 clusters, farthest cell 17.5 um from a
cluster), the feed-point check passes (every strap point within 10.0 um of a
feed, 730 points a net), and the slice abstract covers the routed slice.

.. image:: t08_tlb_unit_routed.png
   :width: 90%

Cells
-----

``make cell-count`` on the final database::

    logic                         23,002
    scan flops                     8,719
    well taps                      7,075
    repair and port buffers        4,769
    hold buffers                   1,937
    clock tree                     1,750
    spares                         1,233
    ties                              84
    placed, macros left out       48,569
