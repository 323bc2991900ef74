t26: the top on the repaired slice's views
=========================================

Commit daa648d, every top stage from synthesis to global route with the
flow's own thread counts, on the released views of s14 (the slice on the
repaired lookup replacement)::

    make build/tlb_unit/grt.odb

The detailed route, the routed ECO and the final stage were run in a later
session on that global route's database, first at commit d2af970 and then,
with the ECO changed, at commit 03fe0eb (twelve threads)::

    make build/tlb_unit/final.odb

The layout of record is the second (t26 below); the first is t26e.

Tree stage
----------

==============================================  ===============  ===============
figure (placement estimates, SS, flow mode)     t25 (s13 views)  t26 (s14 views)
==============================================  ===============  ===============
setup / hold after placement repair             -5.7 / -0.1      -4.5 / -22.0
setup after the tree's setup repair             0.0              +0.0
hold buffers at the tree stage                  4,100            3,890
setup / hold at the end of the tree stage       0.0 / +15.0      -42.4 / +15.0
spare clusters                                  149              150
buffers beside far clock sinks                  6                6
idle repeaters removed before the global route  17               18
==============================================  ===============  ===============

In t26 the tree stage's hold repair took setup from +0.0 to -42.4 ps; the
path was not read.

Global route
------------

The first global route has no overflow and reads -140.3 ps of setup and
-78.5 ps of hold. The stage's steps then read, each after a full route:

=========================================  ===========  ==========
after                                      setup (ps)   hold (ps)
=========================================  ===========  ==========
first route                                -140.3       -78.5
slew repair (106 misses)                   -86.4        -29.2
setup repair                               -53.5        -41.3
second slew repair (69 misses)             -62.5        -54.2
hold repair (314 buffers)                  -84.9        -51.8
hold mend (200) and last slew repair (63)  -114.4       -16.2
=========================================  ===========  ==========

The setup repair ran past the iteration at which t25 stopped with
GRT-0229 (row 108) and finished. The hold mend gave 200 endpoints a buffer
each, its limit, and the bounded hold repair after it added 4; the last
slew repair found 63 misses and added 12 buffers on incremental routes.
The stage ends at -114.4 ps of setup (TNS -17.8 ns) and -16.2 ps of hold,
with five pins over the slew limit (worst 351.7 ps). The worst setup
endpoints are bit 34 of port 2's reply slots, on the configuration read::

    gen_port[2].u_port.u_slot.gen_entry[1].word[34]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1238.4 1352.8 -114.4 (VIOLATED)

Each full route moves the worst setup path by tens of picoseconds, as in
t19 and t20.

Reading the global route's paths
--------------------------------

The worst endpoints at the end of the stage are the A1 read reserve, not
sign-off's constraint. In the flow's own mode every path from the
decoder's command register has 850 ps, and the -114.4 ps path runs from
``u_config.command_address[1]`` through the read select's buffers to bit 34
of a reply slot, 214 ps of it in one AND2 whose input net crosses the band
(351 ps of slew at its pin). Against the full period the same path has
about +36 ps.

A fresh global route of the stage's database in a session of its own
(outside make, two threads), timed in sign-off's func mode at SS, reads
-52.5 ps (TNS -2.8 ns), with the worst path from a port's entry register
whose QN drives 18.9 fF at 246 ps of slew::

    gen_port[4].u_port.u_queue.gen_entry[4].word[63]$_DFF_P_/D   -52.5 (VIOLATED)

With no overflow and sign-off's setup within about 50 ps at global route,
which the closing notes put at 20 to 45 ps worse than routed, the detailed
route was started.

Detailed route
--------------

The route took 2 h 12 min on twelve threads (25.6 GB peak) and ended
clean::

    violations by pass   24,410   4,129   3,227   60   7   7   0

Routed ECO and final
--------------------

The ECO judges the routed top on its own extraction in the flow's mode
(both corners, the A1 reserve included). The first ECO (t26e, commit
d2af970) read the routed top at -97.1 ps of setup and -7.5 ps of hold,
swapped 525 cells (72 of them for slew) and left 3 slew misses. Its own
view after the swaps read +5.0 ps of setup and +0.2 ps of hold.

Timed alone in func mode on the final parasitics, t26e's fast corner read
-1.3 ps of hold on one scan input (``spare_93_flop1/QN`` to
``u_pwc.pwc_rsp_valid[0]$_SDFF_PN0_/SI``), which sign-off confirmed. The
ECO had read its SPEF once with two corners loaded; its hold step after the
swaps read -29.2 ps where the final analysis reads +3.6 ps, so its fast
corner was not judged on the extracted wires. The second ECO (commit
03fe0eb) reads the file into each corner, sends cells under 3 ps of hold
to a slower threshold voltage, and runs another setup round while setup
misses its 5 ps margin (its first round ended at -0.1 ps with no swap
undone, where the old loop stopped).

An optional step that swapped registers starting failing paths to SLVT
was in the first ECO and swapped none; in a trial of the second its
swaps, each undone, left the session's timing at -1841.6 ps, and it was
taken out before the run of record.

=========================================  ==============  ==============
final top, func mode, a session a corner   t26e            t26
=========================================  ==============  ==============
cells swapped by the ECO                   525             528
setup at SS (ps)                           +5.0            +5.0
hold at FF (ps)                            -1.3            +3.6
pins over the slew limit at SS             3               3
worst slew (ps, limit 320)                 329.5           329.5
=========================================  ==============  ==============

The three slew misses are BUFx2 drivers, already SLVT, of broadcast nets
into the slice pins: ``place10924`` drives slices 1 to 3 from x = 101 um
(329.5 ps), ``place11039`` slices 0 to 2 from x = 290 um (322.5 ps) and
``place11547`` slice 3 (321.1 ps). Only a larger driver or a buffer on the
routed top can mend them, which the routed ECO does not do (t21).

.. image:: t26_tlb_unit_routed.png

Project checks
--------------

``make check-unit CHECK_ODB=build/tlb_unit/final.odb`` passes on t26: the
farthest cell is 22.2 um from a spare cluster, 300 spare flops sit on 62
ungated leaves, and SLVT is 6.8% of 48,112 cells. The east column of the
spare grid thus mends t19's 12 cells out of reach.

``make check-flat-timing`` (t26 with s14's netlist and parasitics in every
slice, a session a mode and corner) fails::

    func SS: setup -131.8 ps (1 endpoints failing), ... hold 6.7 ps (0 endpoints failing)
    func FF: hold -2.6 ps (13 endpoints failing)
    shift SS: setup 8728.4 ps (0 endpoints failing), ... hold 6.7 ps; PASS
    shift FF: hold -2.6 ps (13 endpoints failing)

The setup miss runs from ``u_pwc.pwc_rsp_data[18]`` into slice 0's walker.
Its net from a BUFx4 (``place10934``) carries 69.1 fF, and the slice pin
sees 1207 ps of slew; inside the slice the first hold buffer then takes
599 ps. The slices' Liberty views give their inputs no max_transition and
scalar setup and hold, so the flow never repaired this net, sign-off's
slew check does not list the pin, and the views read +69.7 ps on that
path. In the views' timing at SS, 287 slice input pins are over 320 ps,
worst that one (review row 110). The hold misses run from slice 1's
``pwc_req_data`` registers into the page-walk cache's input queue, where
the views read the slice outputs a few ps later at FF than flat timing.

Hand-off views
--------------

``make views-unit check-views-unit`` built the top's abstract, SS, TT and FF
Liberty models and the func and shift SDC from t26's final database and
parasitics, and the check passes::

    tlb_unit.lef: 397.44 x 192.24 um, 1702 pins as the netlist's ports, supplies VDD VSS, obstructions on M1 M2 M3 M4 M5 M6 M7
    tlb_unit_slow.lib: tlb_unit_slow at 0.63 V 100.0 C, 1702 pins as the netlist's ports, arcs setup_rising 813 hold_rising 813 rising_edge 690
    tlb_unit_func.sdc: reads alone with no environment, clock clk_mem period 1000, scan_en at 0
    views check: passed

Sign-off
--------

The recorded sign-off of t26 (started at commit 03fe0eb, eight cores, 50 min)
ends::

    SIGNOFF FAIL tlb_unit (not signed off): 27 passed; failed: clocks, electrical

=====================  ===============================================================
check                  t26
=====================  ===============================================================
slack                  passes: setup +5.0 ps at SS, hold +3.6 ps at FF, both modes
electrical             fails the slew limit at SS in both modes on 3 pins, worst
                       ``place10924/Y`` 329.5 ps
clocks                 the clock slew passes (57.6 ps at TT against 60 ps) and port
                       skew too (36.9 ps at SS); fails only on the two pending rows
                       of t19's clock slew, which nothing fails under any more
ir                     1.26% on VDD and 1.24% on VSS at 216.7 mW
drc, lvs, levels       pass
equiv, gatesim         pass
mutants, bench         pass
=====================  ===============================================================

The run read the pending list as it stood before this record, whose rows
for the clock slew and for the slew at TT and FF failed as rows that
nothing fails under. They are removed. A run of only the clocks and
electrical checks on the same top, with the list as it now stands, is
given below.

With the slice views that now give every input 320 ps
(``flow/lib/views.tcl``, released for s14 afterwards), a run of only the
electrical check on t26 lists the slice pins too::

    fail slew/func/SS: 290 pins over; worst u_slice0/pwc_rsp_data[18] 1.207 ns (at most 0.32), u_slice0/scan_in[3] 0.9532 ns
    fail slew/func/TT: 241 pins over; worst u_slice0/pwc_rsp_data[18] 1.155 ns
    fail slew/func/FF: 231 pins over; worst u_slice0/pwc_rsp_data[18] 1.128 ns

and a run of only the clocks and electrical checks with the pending list
as it stands and the old views passes clocks and leaves electrical open on
the 3 pins.

A first recorded sign-off, of t26e, was stopped after every check but drc
and mutants had reported, once t26 was built; its failures were the slew
misses above, the hold miss of t26e at FF in both modes, and the same
pending rows.

Not checked
-----------

The tree stage's -42.4 ps path was not read. The A1 change on this top is
run a09.
