s11: slice with the tree balanced for its port registers
========================================================

Commit: every stage at 70753dc, from an empty build folder. Placement to
global route on four threads and detailed route on eight, beside the top's
runs t12 and t13 and the A1 change's trials. Sign-off was recorded
(``signoff run signoff/tlb_slice.toml -j 8 --record``) from d3a9faf with the
pending list of eaa3d62; neither changes the slice's inputs.

Changes
-------

s10 failed sign-off on port skew (58.1 ps at SS against 50 ps) and routed at
56.6%, above the specification's 56%. Three changes went into this build:

- The outline is 91.638 x 141.21 um (1,697 sites, was 90.234), derived in the
  slice floorplan document.
- At the tree stage every clock buffer of the tree builder that stands over
  20 um from the centroid of its load pins moves onto it (16 buffers), and
  every leaf whose port registers arrive more than 25 ps before the mean of
  all registers gets buffers ahead of it (18 buffers in four rounds). The
  constraints are then read again, since the port budgets count from the
  mean, and timing is repaired. The tree stage writes the spread to
  ``port_spread.rpt``.
- The flow's own mode keeps 80 ps in hand through the merge decision's
  outputs (``set_max_delay 920``), for revision A1's change in spare gates.
  Sign-off's modes time those paths at the full period.

Port registers' clock
---------------------

Offsets of the 403 port registers (the flow's count; sign-off counts 410) from the mean arrival of all registers,
on placement estimates until sign-off:

=====================================  ============  ============
stage                                  s10           s11
=====================================  ============  ============
tree builder (s11: buffers centred)    +48.6 ps      -39.0 / +37.4 ps
end of the tree stage                  --            -24.4 / +36.9 ps
global route, SS / TT / FF (latest)    --            +36.6 / +30.9 / +28.3 ps
sign-off, worst corner                 58.1 ps       38.7 ps
=====================================  ============  ============

The early side was a gated tree of the walker's page-walk cache port,
whose leaves the balance delayed. The late side is the walker's L2 arrival
registers, whose leaf is not mended (review row 64). Sign-off's clocks pass:
clock slew 29.9 ps at TT, insertion 334 ps.

Route and timing
----------------

The detailed route converged in seven passes in 2 h 16 min (violations
11,666, 1,980, 1,297, 28, 7, 7, 0). The ECO stage swapped 16 cells and left
hold alone. Sign-off's worst paths at SS (setup) and FF (hold), func mode::

    u_walker/g_walk[6].u_walk.state[2]  -> u_walker/fill_set[0]            +13.8 ps  walker
    u_walker/g_walk[7].u_walk.state[2]  -> u_walker/fill_data[32]          +16.7 ps  walker
    u_walker/g_walk[6].u_walk.state[2]  -> u_walker/u_stage_gate.u_icg     +16.7 ps  walker
    u_lookup/s3_set[1]                  -> u_lookup/u_lru.state[53][2]     +17.1 ps  way select
    pwc_rsp_data[20] (input)            -> u_walker/pwc_arrival[20]        +3.1 ps   L2 port (hold)
    req_data[37] (input)                -> u_input.arrival[37]             +3.4 ps   input queue (hold)

Through the merge decision's outputs the routed slice has +107.5 ps at SS
in func mode, and +27.5 ps against the flow's 920 ps, whose required time
is exactly 80 ps earlier (review row 66).

Sign-off
--------

``SIGNOFF FAIL tlb_slice``, 27 passed, failed: electrical. 48 scan-enable
pins of the walker see 0.3403 ns of slew at SS in both modes, against
0.32 ns::

    fail slew/func/SS: 48 pins over; worst u_walker/fill_data[1]$_DFF_P_/SE 0.3403 ns (at most 0.32)

All 48 hang on one net, driven by ``fanout5087``, a BUFx2 that the
placement repair put in the scan-enable tree, with 47 loads and 47 to 59 fF.
The ECO stage swapped it to SLVT for that slew, which was not enough. The
net had 24 loads after placement and the tree stage; the setup repair after
global routing removed 159 buffers, among them its sibling, and merged the
two nets. The global route's repair now keeps every buffer. Run again on
s11's tree database with that change, the net keeps its 24 loads, 5
scan-enable nets stand over 24 loads against 14, and the global route ends
at -4.0 ps against -3.4 ps. Placement already leaves two such nets over 24
(47 loads at most), which the next build must still look at.
Setup +13.8 ps, hold +3.1 ps, IR drop 0.79% at 49.1 mW, mutants 26 of 30
(control 19 of 20) as in s10; DRC, LVS,
equivalence, gate simulation and mutants pass.

Project checks
--------------

==============================  =====================================
check                           result
==============================  =====================================
floorplan check                 FAIL: utilization 55.4% (cells 4,504 um2, at least 55.5%)
SLVT share                      pass, 18.7% (5,668 of 30,367 cells)
spares                          792 cells, 2.6% of the cells
==============================  =====================================

The slice holds 30,367 cells (3,266 taps, fill and decap left out), with
2,709 hold buffers (2,211 in s10), 792 spare cells and 1,115 clock cells.
The outline was set for about 4,530 um2, and the slice grew by less than
s10 from the tree to the route, so it routed 0.1 point under the floor.

.. image:: s11_tlb_slice_routed.png
   :width: 45%

Not run
-------

The project's flat timing across the levels and the scan-shift flush were
not run on this slice. The top was not built on its routed views.
