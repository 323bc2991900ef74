t22: read margin for the top's A1 change, and spares in the east end strip
==========================================================================

The run was made on a branch whose commits are not in this repository,
placement and clock tree of the top, three threads, on the released views of
the routed slice (run s13). Synthesis and floorplan are t19's, copied into
the build folder::

    make build/tlb_unit/cts.odb NUM_CORES=3

Make was told to take ``synth.v`` and ``floorplan.odb`` as they are, because
the thread count enters every stage digest. The floorplan did run once with
the new constraints before the hook fix below, and came out identical to
t19's in every instance, master, location and pin.

The flow holds the reserve (as widened in t23), the second read of the
constraints and the reach grid's far column and row from commit 2736a1c.
There the floorplan script reads the constraints again right after the scan
swap, instead of the placement hooks below.

Cause
-----

a07 found the top's A1 change 221.6 ps short at SS, on the configuration
read of register 0x02 into a port's reply slot. In A0 that read has 12 to
41 ps of slack at sign-off on ports 0 to 3, and the patch puts two NAND2x1
spares into it. The slice keeps 80 ps in hand for its own change, and the
top had no such reserve.

t19's tree stage also leaves 12 repair buffers out of spare reach. They sit
in the east end strip, between slice 3 and the core edge, on the scan hop and
scan enable that run down to the south margin's spare flops. The reach grid
of ``cover_spare_reach`` steps 5 um from the core's west edge, and its last
column (392.1 um) falls inside slice 3, so the 2.9 um strip got no target and
no cluster.

Fix
---

In the flow mode only, the reply slots' bit 0 (both entries of all eight
ports) gets ``set_max_delay 850``. The margin comes from a07's gate delays at
SS: each NAND2x1 costs about 45 ps beside the path and about 80 ps with 25 um
of wire (about 5 fF), so the pair costs about 90 ps at best and about 180 ps
at the limit of the 25 um reach, and 150 ps covers spares up to about 15 um
away. Sign-off's modes are unchanged.

In the first attempt the reserve never reached placement. The floorplan's
scan swap deletes and recreates every flop, so the pins of the constraint
are gone and ``2_floorplan.sdc`` carries a bare ``set_max_delay 850.0000``,
which the timer applies to no path. The hooks before global placement and
before the placement repair now read the constraints again, as the tree
stage already did. The floorplan rule also copies the constraints afresh,
since ORFS copies them at synthesis only.

The reach grid now ends with a column and a row on the core's far edges, so
the east end strip gets clusters like every other free area::

    spares: 121 clusters, 1089 cells, 2.41% of instances
    spares: 28 clusters added for reach, 149 in all

(t19: 23 added, 144 in all.)

Results
-------

Slack at SS in mode ``func``, placement estimates. Reply slot bit 0 is the
worst of its 16 endpoints, and the figure in brackets is against the flow's
850 ps. The tree-stage reads are sessions of their own on each database. The
design figures are the flow's own log lines (flow mode). Cells are standard
cells without taps and fill.

=======================================  ===================  ===================
figure                                   t19                  t22
=======================================  ===================  ===================
reply slot bit 0, placed (ideal clock)   +72.5 (-77.5)        +158.9 (+8.9)
reply slot bit 0, tree stage             +27.7 (-122.3)       +154.4 (+4.4)
setup / hold after placement repair      -4.1 / -0.3          -2.2 / -0.3
TNS after placement repair               -46.2                -14.9
cells after placement                    39,237               39,245
setup / hold after the tree              +0.1 / +15.0         -0.0 / +15.0
hold buffers at the tree stage           4,266                3,776
cells after the tree                     45,567               45,075
spare clusters / cells / share           144 / 1,296 / 2.46%  149 / 1,341 / 2.57%
cells beyond 25 um of a cluster          12 (75.3 um)         0 (22.1 um)
=======================================  ===================  ===================

The placement hold figures are from ideal clocks and are not repaired at that
stage. The reach figures are ``scripts/check_unit.tcl`` on each tree-stage
database. t22's check passes (``unit check: passed``), and t19's fails on
the same 12 cells as its routed database::

    FAIL: wire13373 at 395.0 82.8 is 75.3 um from the nearest spare cluster
    FAIL: 12 cells are beyond 25.0 um of every spare cluster

A1 rehearsal
------------

``eco-a1-unit-estimate`` ran on each tree-stage database, with spare stubs
laid as in a05, and with A1's slice views (s13)::

    make eco-a1-unit-estimate A1_UNIT_BASE=build/tlb_unit/cts_stubs.odb \
        A1_UNIT_SLICE_VIEWS=build/tlb_slice_a1/views A1_THREADS=3

==================================  ===================  ===================
through the patch                   t19 tree stage       t22 tree stage
==================================  ===================  ===================
SS setup, before the exchange       -376.5               -267.9
SS setup                            -97.7                -101.1
patch pins that miss at SS          12                   2
SS hold                             +116.7               +108.9
FF setup / hold                     +373.3 / +50.9       +390.5 / +48.5
spare gates and flops               25 and 1             25 and 1
==================================  ===================  ===================

Both map to 13 NAND2x1, 6 NOR2x1, 4 OAI22x1 and 2 INVx1, with the flag on a
spare flop (``spare_119_flop1`` on t19, ``spare_119_flop0`` on t22). Shift
mode passes on both.

The reserve did not reach the patch. On t22 the flag's set and clear paths
pass, and the two pins that miss are the read path's NAND gates::

      13.8  112.3  103.1 1044.4 ^ _49615_/Y (AND2x2_ASAP7_75t_R)
       7.4  117.8   71.0 1115.4 v spare_123_nand/Y (NAND2x1_ASAP7_75t_R)
       2.9   73.2   70.5 1185.9 ^ spare_105_nand/Y (NAND2x1_ASAP7_75t_R)
      ...
                              -101.1   slack (VIOLATED)

The pair costs 141.5 ps, inside the estimate above. However, the patch takes
the select of register 0x02 from ``_49615_``, an AND of the address decode
whose A0 loads are two other decode gates (``_49616_`` among them). The
reserve on bit 0 does not bound its arrival, which is 1044.4 ps against
1019.6 ps on t19. A0's own worst bit-0 path now runs through another branch
of the decode and arrives 253 ps earlier at the read mux (``_53195_``).

Next
----

Two of the changes stand on their own: the placement hooks' second read of
the constraints, and the reach grid's far column. The reserve needs to cover
the decode that the cone mapper takes for the select, for example every path
from ``u_config.command_address`` to all bits of the reply slots, and the A1
rehearsal on the tree stage should pass before the top is routed again.

Not checked
-----------

No route was run, so none of these figures has routed parasitics. The three
repair buffers that drive nothing (t19) were not looked at. The A1 rehearsal
judges the patch on the two placed databases only. The tree stage of t22
ends at -0.0 ps of setup with 980 endpoints at the start of its repair (t19:
1,059), and no route shows what the reserve costs after detours.
