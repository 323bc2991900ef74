t27: the top on slice views with an input slew limit
====================================================

Commit db5a11f, every top stage from the floorplan to the global route with
the flow's own thread counts, on the released views of s14 that give every
slice input a ``max_transition`` of 320 ps (synthesis was unchanged)::

    make build/tlb_unit/grt.odb

The detailed route, the routed ECO and the final stage followed at commit
eb95dce, whose parent 5caa96a adds the ECO's early derate on the slice
instances (e01)::

    make build/tlb_unit/final.odb

Placement and tree stage
------------------------

With the limit in the views, the placement's slew repair sees the slice
inputs. Its three passes found 945, 199 and 12 slew misses (t26: 944, 173
and 150), and the tree stage's hold repair no longer costs setup.

==============================================  ===============  ===============
figure (placement estimates, SS, flow mode)     t26              t27
==============================================  ===============  ===============
setup / hold after placement repair             -4.5 / -22.0     -4.5 / -21.8
hold buffers at the tree stage                  3,890            3,877
setup / hold at the end of the tree stage       -42.4 / +15.0    -0.9 / +14.9
spare clusters                                  150              150
buffers beside far clock sinks                  6                6
idle repeaters removed before the global route  18               19
==============================================  ===============  ===============

Global route
------------

No overflow in any route of the stage. Each step reads after a full route:

=========================================  =================  =================
after                                      t26 setup / hold   t27 setup / hold
=========================================  =================  =================
first route                                -140.3 / -78.5     -162.6 / -18.7
slew repair                                -86.4 / -29.2      -91.7 / -26.5
setup repair                               -53.5 / -41.3      -48.4 / -21.3
second slew repair                         -62.5 / -54.2      -55.8 / -26.5
hold repair                                -84.9 / -51.8      -73.6 / -2.3
hold mend and last slew repair             -114.4 / -16.2     -73.6 / +13.1
=========================================  =================  =================

The slew repairs found 37, 15 and 10 misses (t26: 106, 69 and 63). The hold
mend buffered 16 slice inputs (t26: 200, its limit) and the bounded hold
repair after it added 347. The stage ends at -73.6 ps of setup (TNS
-2.5 ns) in the flow's mode, on a local path of the response crossbar,
where t26 ended on the A1 read reserve::

    u_response_crossbar.gen_queue[3].u_credit.owed[3]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1325.0 1398.5  -73.6 (VIOLATED)

With no overflow, hold met, and t26's routed ECO having closed -97.1 ps by
threshold-voltage swaps, the detailed route was started.

Detailed route
--------------

The route took 1 h 55 min on twelve threads (25.2 GB peak) and ended
clean::

    violations by pass   23,683   4,014   2,920   103   6   0

Routed ECO and final
--------------------

The ECO read the routed top at -73.6 ps of setup (TNS -9.4 ns, 562
endpoints) and -0.6 ps of hold in the flow's mode. Its first setup round
swapped 348 cells and ended at +2.8 ps; three more rounds found nothing
more to swap under the 5 ps margin. One cell went to SLVT for slew and four
to a slower threshold voltage for hold, 353 swaps in all. With the early
derate on the slice instances (e01) its hold steps read the slice outputs
as flat timing does.

=========================================  ==============  ==============
final top, func mode, a session a corner   t26             t27
=========================================  ==============  ==============
cells swapped by the ECO                   528             353
setup at SS (ps)                           +5.0            +2.8
hold at FF (ps)                            +3.6            +4.0
hold at SS (ps)                            +16.6           +20.0
pins over the slew limit at SS             3 (290 with     5
                                           the limited
                                           views)
worst slew (ps, limit 320)                 329.5 (1207)    335.7
=========================================  ==============  ==============

The five slew misses are the loads of one net, ``net11090``, driven by a
BUFx3 that the ECO moved to SLVT (``place11091``). A larger driver or a
buffer needs a detailed route of the routed top, which the routed ECO does
not run (t21). No slice input is over the limit.

.. image:: t27_tlb_unit_routed.png

Flat timing
-----------

``make check-flat-timing`` passes in both modes at both corners::

    func SS: setup 0.3 ps (0 endpoints failing), across slices 0.3 ps, hold 9.2 ps (0 endpoints failing), ...; PASS
    func FF: hold 4.0 ps (0 endpoints failing), across slices 9.5 ps, ...; PASS
    shift SS: setup 8862.2 ps (0 endpoints failing), ... hold 9.2 ps (0 endpoints failing), ...; PASS
    shift FF: hold 4.0 ps (0 endpoints failing), across slices 9.5 ps, ...; PASS

t26 failed it by 131.8 ps of setup (slew at a slice pin) and 2.6 ps of hold
(the slice views' late clock-to-output). Setup in flat timing is 0.3 ps,
2.5 ps under the views' figure, so the slice inputs keep little margin.

Project checks
--------------

``make check-unit CHECK_ODB=build/tlb_unit/final.odb`` passes::

    spares 1350 cells in 150 clusters, 2.49% of 54290 instances (47171 cells and 7119 taps)
    farthest cell 21.7 um from a spare cluster
    spare flops 300 on 62 ungated leaves of the clk_mem tree, 31 of them with spares alone
    tlb_unit: 47171 cells (LVT 17364, RVT 26618, SLVT 3189), SLVT 6.8%

Hand-off views
--------------

``make views-unit check-views-unit`` built the top's abstract, SS, TT and
FF Liberty models and the func and shift SDC from t27's final database and
parasitics (10 minutes, four threads), and the check passes::

    tlb_unit.lef: 397.44 x 192.24 um, 1702 pins as the netlist's ports, supplies VDD VSS, obstructions on M1 M2 M3 M4 M5 M6 M7
    views check: passed

Sign-off
--------

The recorded sign-off of t27 (started at commit 52c2582, ten cores,
57 minutes, beside the A1 stage and CI) ends::

    SIGNOFF FAIL tlb_unit (not signed off): 27 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ===============================================================
check                  t27
=====================  ===============================================================
slack                  passes: setup +2.8 ps at SS, hold +4.0 ps at FF, both modes
electrical             open on the pending rows: 5 pins over the slew limit at SS,
                       worst ``_31852_/C1`` 335.7 ps (``net11090``)
clocks                 fails the clock slew limit at TT on 11 register clock pins,
                       worst ``spare_130_flop1/CLK`` 84.1 ps (clusters 130 and 137 at
                       83 to 84 ps, clusters 6 to 9 at 60.6 to 63.0 ps); port skew
                       24.8 ps
ir                     1.26% on VDD and 1.24% on VSS at 216.6 mW
drc, lvs, levels       pass
equiv, gatesim         pass
mutants, bench         pass
=====================  ===============================================================

t26 passed the clock slew limit (57.6 ps) with the same six buffers beside
far clock sinks; in t27's placement 11 spare flop clock pins are over it.
Why these clusters' leaves slew more was not read. Pending rows now list
them for the next top run.

Not run on t27: the top's A1 change to a routed database (a11 stopped in
its detailed route).
