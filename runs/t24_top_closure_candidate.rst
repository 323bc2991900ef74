t24: the top with the A1 reserve, east-strip spares, idle repeaters removed and far clock sinks buffered (in progress)
======================================================================================================================

The run was made on a branch whose commits are not in this repository, on
t19's synthesis netlist and s13's released slice views, the flow's own
thread counts::

    make build/tlb_unit/grt.odb

What the run carries against t19:

- the flow-mode reserve of 150 ps on the decoder's command register and the
  reply slots' bit 0 (t22, t23);
- the placement hooks reading the constraints again after the scan swap,
  and the spare-reach grid's column on the east edge (t22);
- a buffer beside every flop over 45 um from its leaf's driver, at the tree
  stage;
- repeaters that drive nothing removed before the global route;
- a last slew and load repair at the end of the global route.

The flow holds these changes from commit 2736a1c, except that its floorplan
script reads the constraints again right after the scan swap, instead of
the placement hooks.

Two tries of the tree stage stopped in its repair after the idle repeaters
had been removed in the same session (``[ERROR ORD-2018] Pin is not ITerm
or BTerm or modITerm``), also when they were removed through the timer; on
t19's tree-stage database in a session of its own the same removal and
repair ran clean. The removal therefore moved to the hook before the global
route, and the third try passed the tree stage.

Tree stage
----------

=======================================  ===============  ===============
figure (placement estimates, SS)         t19              t24
=======================================  ===============  ===============
setup / hold after the tree (flow mode)  +0.1 / +15.0     0.0 / +15.0
hold buffers at the tree stage           4,266            4,101
cells after the tree (no taps, fill)     45,567           45,489
spare clusters / cells                   144 / 1,296      149 / 1,341
buffers beside far clock sinks           --               9
reply slot bit 0 (func, full period)     +27.7            +222.6
A1 patch, SS setup / hold                -97.7 / +116.7   +35.8 / +140.9
A1 patch, FF setup / hold                +373.3 / +50.9   +445.7 / +63.1
=======================================  ===============  ===============

::

    clock: 2 far sinks of clknet_2_0_0_clknet_south_tap_2 on clkbuf_far_6 at 176.5 3.8
    clock: 9 buffers beside far clock sinks
    eco: placement estimate, worst setup slack through the patch 35.8 ps after the exchange
    compare: equivalent to A1 (ABC cec on 10864 endpoints, registers matched by name)

The A1 rehearsal (``make eco-a1-unit-estimate`` on the tree-stage database
with spare stubs) gives the same figures as on t23, since the tree stage's
changes do not touch the decoder.

Global route
------------

The hook before the global route removed 17 idle repeaters. The global
route stage was still running when this record was written; its first
reads after the first repairs were -145.8 and -115.6 ps of setup. Its
final figures, the detailed route, the ECO and sign-off are owed.

Why the global route ends with a slew repair
--------------------------------------------

A fresh global route of t19's final global-route database (a probe in a
session of its own) reads 306 pins over the 320 ps limit, 652 over 256 ps
and 1,004 over 240 ps, while the routed band nets read about twice their
global-route slew::

    slew probe: net10151 driver place10152/Y worst load slew 202.7 ps     (448 ps routed)
    slew probe: net10863 driver place10864/Y worst load slew 508.2 ps

So no slew margin at the global route singles out the routed misses.
t19's own global route stage ended with 43 slew misses after its hold
steps had laid every route again (worst 612 ps), and nothing repaired them
before the detailed route; the stage now ends with one more repair on its
final routes, with only the repaired nets laid again.

Not checked
-----------

No detailed route, extraction or sign-off of t24 exists yet. The flat hold
miss into u_slice2 (t19) is not addressed by this run.
