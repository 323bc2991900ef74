s10: slice with the merge decision kept as a module
===================================================

Commit: every stage at 0778f95 (merged into main by 5cd3489, whose slice
inputs are the same), from an empty build folder. Placement to global route
on four threads and detailed route on eight, beside the top's trials of t11.

Changes
-------

Revision A1's slice change could not be made in metal on s09's layout: the
floorplan removed the two no-fill terms that it needs as dead logic, and
synthesis folded the block term into each merge entry's allocate logic
(review row 43). Two changes went into this run, neither of which changes
the function:

- The allocate, retry and retry-cause decision is a module of its own,
  ``slice_merge_decision``, which synthesis keeps. A keep attribute on the
  net alone was tried first: synthesis kept the net but let the entries
  read copies of its logic, so the kept net had one load.
- A hook before the floorplan sets dont_touch on the two no-fill terms'
  drivers and the twelve ``tlb_written`` flags. Dead-logic removal now takes
  3 instances instead of 95.

Placement to route
------------------

================================  ============  ============
figure                            s09           s10
================================  ============  ============
worst slack at global route       +0.2 ps       -0.2 ps
global route overflow             0             0
leaves split at global route      --            60
detailed route passes             7             8
================================  ============  ============

The detailed route converged in eight passes (2 h 43 min, slower than s09's
1 h 25 min because the top's trials ran beside it)::

    iteration    0       1      2      3   4  5  6  7
    violations   13,045  1,982  1,498  47  4  2  2  0

On extracted parasitics the ECO took setup from -6.6 to +6.2 ps with 20
threshold-voltage swaps (three more for slew, four undone for hold). Its
own extraction after the swaps read hold at -1.5 ps, where before them it
read +9.2 ps. Sign-off's extraction reads hold at +9.0 ps.

Sign-off
--------

The recorded sign-off run of this layout (``signoff run
signoff/tlb_slice.toml -j 8 --record``, 20 minutes) ends ``SIGNOFF FAIL
tlb_slice: 27 passed; failed: clocks``. Slack (setup +8.2 ps, hold +9.0 ps),
electrical, equivalence against the new RTL, LVS, DRC, routing, the bench,
gate simulation, IR drop (0.67% at 49.0 mW) and mutants (26 of 30 and 19 of
20) pass, as does clock slew (33.1 ps at TT). The pending rows of the port
skew were written after the run had started, so it ends FAIL rather than
OPEN::

    fail port_skew/func/SS/clk_mem: 0.058114 ns (at most 0.05),
         u_walker/l2_arrival[25]$_DFF_P_/CLK at 0.3283, mean 0.2702;
         10 of 410 port registers over
    fail port_skew/func/TT/clk_mem: 0.050059 ns (at most 0.05), ...
         1 of 410 port registers over

The late port register hangs from ``clknet_leaf_76_clk_mem_regs``, a leaf
of seven loads (four spare flops, the port register and a CKINVDCx11 that
the tree builder put there as a dummy load). Its leaf buffer takes 77.5 ps
from its parent's output at SS, against 29 to 46 ps for the other stages of
the path. The cause is already in the tree database: on placement estimates
the same stage takes 63.5 ps and the port registers spread 48.6 ps about
their mean, with or without the leaf split of global route (a probe applied
the split to the tree database both as it is and with the new buffer left
beside the old one, and the spread moved by 0.1 ps). The leaf's parent,
``clkbuf_4_13__f_clk_mem_regs``, the last buffer of the tree builder's
H-tree, stands at (26.3, 99.9) um, 40 to 58 um west of its six leaf buffers
(x = 63 to 85 um), so its whole subtree is late. That distance matches an
SRAM column's width: the buffer stands at the west edge of the data SRAMs
(x = 28.4 to 61.9 um) and its leaves east of them. The tree builder already
counts the SRAMs as blockages (its ``-obstruction_aware`` is obsolete and
always on): the tree stage run again from s10's placement with that option
gave the same buffer place and the same spread. s09 read 39.5 ps.

A probe on s10's tree database moved every clock buffer that stood more
than 20 um from the centroid of its loads onto that centroid (23 buffers,
the H-tree's root and branch buffers, the walker's gated trees and the SRAM
clock buffers among them, moved 20 to 82 um) and legalized them. On
placement estimates the port registers' spread fell from 48.6 to 27.4 ps
about their mean, and the mean rose by 10 ps. The probe did not rebalance
the tree or look at the SRAMs' clock, so it shows the cause, not the fix.

Project checks on the final database:

==============================  =====================================
check                           result
==============================  =====================================
floorplan check                 FAIL: utilization 56.6% (cells 4,492 um2, at most 56%)
SLVT share                      pass, 18.5% (5,599 of 30,231 cells)
scan shift, four chains         pass, 1,291 flops each
spares                          792 cells in 88 clusters, 2.36%
==============================  =====================================

The slice holds 30,231 cells (3,266 taps, fill and decap left out), with
2,211 hold buffers, 792 spare cells and 1,084 clock cells. The kept terms
and the decision module's boundary add about 100 cells, and the hold
buffers grew, so the outline of s09 now routes at 56.6%, above the
specification's 56%. The outline's lock allows 13,130 um2; a slice 0.6 um
wider (12,826 um2) would bring it back to 56%.

Revision A1 on this layout
--------------------------

The A1 rehearsal's cone search, run on a copy of the global-route database,
rebuilt the A0 net ``u_merge/retry_cause[1]`` from a spare NAND2, INV and
NOR2 of cluster 11, 10 to 12 um from the decision module. Three gates
replace 623 before the change, and ABC proves the patched netlist equivalent
to the resynthesized A1 netlist. Setup through the patch misses at SS on the
global routes:

=======================================  ===========
path through the decision module          setup (SS)
=======================================  ===========
A0                                       +68.1 ps
A1, the search's three-gate patch        -38.7 ps
A1, a two-gate patch at the input        -1.0 ps
=======================================  ===========

A0 must keep more than 68 ps on these paths, or a spare set beside the
module, for the metal change to close (review row 49).

Trial of the next build's changes
---------------------------------

Three changes were taken to the tree stage at commit 71c0f1b (four
threads, at the end of the session): the outline 0.6 um wider
(90.828 um), a ``set_max_delay`` of 920 ps through the decision module's
outputs in the flow's own mode only (80 ps kept in hand for revision A1,
sign-off's modes keep the full period), and the leaf split's new buffer left
beside the old one. At the tree stage the decision paths held +43.8 ps
against the 920 ps, that is +123.8 ps against the period, and the slice stood
at 55.7% (4,465 um2 of cells) against s10's 55.8% (4,433 um2) at the same
stage. s10 gained 0.8 points from the tree to the route, so the wider outline
alone would still route near 56.5%, and the next build needs about 1.2 um
more width or fewer cells. The trial was not taken further.

What was not run
----------------

The A1 patch was not routed in detail or extracted. No ECO was tried for
the port skew, since the flow's ECO cannot route changed clock nets alone
(review row 42).

The routed slice:

.. image:: s10_tlb_slice_routed.png
   :width: 50%
