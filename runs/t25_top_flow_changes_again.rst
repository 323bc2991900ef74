t25: the top's flow changes of t22 to t24 made again in the flow of record, on s13's views
==========================================================================================

Commit a5bc6fa, every top stage from synthesis to global route with the
flow's own thread counts, on the released views of s13's slice, which the repaired
slice replaces::

    make build/tlb_unit/grt.odb

t22 to t24 were made on a branch whose commits are not in this repository.
Commit 2736a1c makes their changes again from their records: the A1 read
reserve in the flow's mode, the constraints read again after the scan swap
(now in the floorplan script, right after the swap), the reach grid's
column and row on the core's far edges, a buffer beside every flop over
45 um from its leaf's driver, idle repeaters removed before the global
route, and a last slew and load repair at the end of the global route. This
run checks that the flow gives t24's figures again, since the next top is
laid out on the repaired slice, where no earlier figure compares.

A first try (commit 2736a1c) set the reserve on the reply slots' cells. On
scan flops that also bounds the scan-enable pin, whose ten-cycle path in
the flow's mode the reserve then overrode, and the tree stage ended at
-58.6 ps on a slot's SE pin::

    final | 24 | 163 | 46 | 1 | 18 | +0.0% | -58.601 | -5583.4 | -814.2 | 16 | gen_port\[1\].u_port.u_slot.gen_entry\[0\].word\[0\]$_DFF_P_/SE

It was stopped in the global route. The reserve now bounds the 16 data
pins only (a5bc6fa), and the constraints stop with an error when they do
not find the ten command registers and 16 data pins; a netlist with the
slots' bit 0 renamed makes them stop::

    Error: sdc_bad.tcl, 9 tlb_unit.sdc: A1 reserve found 10 command registers and 0 reply slot data pins, expected 10 and 16

Results
-------

=======================================  ===============  ===============
figure (placement estimates, SS)         t24              t25
=======================================  ===============  ===============
setup / hold after placement repair      --               -5.7 / -0.1
setup / hold after the tree (flow mode)  0.0 / +15.0      0.0 / +15.0
hold buffers at the tree stage           4,101            4,100
spare clusters / cells                   149 / 1,341      149 / 1,341
buffers beside far clock sinks           9                6
idle repeaters removed                   17               17
=======================================  ===============  ===============

The project's top check on the tree-stage database passes, with every cell
within 22.3 um of a spare cluster (t19: 12 cells beyond 25 um, the farthest
75.3 um)::

    spares 1341 cells in 149 clusters, 2.55% of 52604 instances (45485 cells and 7119 taps)
    farthest cell 22.3 um from a spare cluster
    unit check: passed

Global route
------------

The first global route has no overflow on any layer (649,643 um of wire on
45,695 nets) and reads -145.8 ps of setup and -69.8 ps of hold, as t24's did. The first
slew repair (86 misses, 13 buffers) and the full route after it give
-115.6 ps and -48.0 ps, close to t24's first reads. The setup repair then
ran 900 of its 2,000 iterations, down to -66.8 ps on the request
crossbar's slice data, and stopped in its incremental route::

    900* | 15 | 318 | 26 | 0 | 23 | +0.0% | -66.849 | -7456.5 | -5576.5 | 902 | u_request_crossbar.slice_req_data\[198\]$_DFF_P_/D
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (562, 281) usage=65535 limit=3400

A usage of 65,535 is a count that went below zero, the same stop as t12's
after its setup repair (review row 108). t19's global route, with the same
repair steps, did not stop. No database of the stage was written, so the
last slew repair and the hold steps were not reached.

What went unchecked
-------------------

No detailed route. Whether the removal of idle repeaters ahead of the
global route plays a part in the stop was not looked at. t24 read the same
-145.8 and -115.6 ps before its session ended, and whether it passed the
setup repair is not on record.
