t26: the top on the repaired slice's views (to global route)
============================================================

Commit daa648d, every top stage from synthesis with the flow's own thread
counts, on the released views of s14 (the slice on the repaired lookup
replacement)::

    make build/tlb_unit/grt.odb

The run ended its global route (the stage's database is written) and
nothing after it was started.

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
t19 and t20, and the stage is far from the "timing nearly met" that a
detailed route needs, so no detailed route was started.

Not checked
-----------

The paths of the tree stage's -42.4 ps and of the global route's -114.4 ps
were not read beyond their endpoints. No detailed route.
