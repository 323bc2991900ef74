s05: slice at its corrected outline, with the response status bit tied low
==========================================================================

Commit: 2734302 (RTL from e320e4c) to detailed route, 074bf81 for the ECO,
78424db for the recorded sign-off run. Synthesis to global route on four
threads, detailed route on eight, while the top's stages shared the machine.

Changes
-------

Two misses of s04 called for a rebuild of the slice from synthesis.

The rtl check had found ``rsp_data[52]`` unmatched in cycle 0 of one random
run, before reset. That is status bit 2 of the response, which a slice never
sets, because its only answers are translated, fault and retry. The RTL kept
the bit in the response queue and the output register, which start random,
while synthesis had made it a constant. The output register now drives the
bit low, so RTL and netlist agree from the first cycle.

The routed slice stood at 56.7% against the 56% of the specification. The
width was set again from the routed cell area of s04, 4,700 um2, at 55.5%,
which gives a die of 94.068 x 141.21 um ("Slice floorplan", section
Outline).

Placement to global route
-------------------------

=============================  ============  ============
figure                         s04           s05
=============================  ============  ============
die (um)                       92.772 wide   94.068 wide
utilization placed             48.3%         47.1%
utilization after the tree     54.9%         53.3%
spares                         2.17% routed  2.72% placed
hold buffers at global route   1,238         600
worst slack at global route    -0.12 ps      +7.44 ps
=============================  ============  ============

Global route had no overflow (M3 at 57% of its resources, the fullest).

Detailed route
--------------

The route converged in nine iterations and 88 minutes, against five
iterations and 2 h 40 min in s04, with the top's route running beside it::

    iteration   violations   elapsed
    0           12,465       13.5 min
    1            1,943       26.6 min
    2            1,617       20.9 min
    3               79       12.9 min
    4 to 7       7, 5, 3, 3  6.8 min
    8                0        7.2 min

As before, most first-pass violations were end-of-line keep-outs and
rechecks on M2.

Timing ECO
----------

On extracted parasitics the routed slice read -3.9 ps of setup (six
endpoints) and +2.1 ps of hold. The threshold-voltage ECO fixed all six with
six swaps, but three of them left a hold slack under the 25 ps guard and
went back, which left -0.8 ps. The ECO now runs up to four rounds and keeps
each swap that went back out of the next round, so that the repair finds
another cell on the same path::

    eco: round 1, 3 swaps undone for hold
    eco: round 2, 1 swaps undone for hold
    eco: round 3, 1 swaps undone for hold
    eco: round 4, 1 swaps undone for hold
    eco: after the swaps, extracted
    worst slack max 4.4
    worst slack min 2.1

Sign-off
--------

The full run (``signoff run signoff/tlb_slice.toml -j 5``) on this database
passed 23 checks, among them routing, LVS, DRC, slack at every corner in both
modes, gate simulation, power, IR drop, mutants (26 of 30 and 19 of 20) and
coverage. Its figures::

    setup_slack_ns=0.005012  hold_slack_ns=0.001714  (FF)
    power_mw=48.95  ir_drop_pct=0.54  clock_skew_ns=0.074  port_skew_ns=0.040
    drc_violations=0  router_violations=0  placed_cells=31692

It failed five checks:

=============  =============================================================
check          cause
=============  =============================================================
rtl            passes now; the pending row of s04 for the status bit was
               left in, and a row under which nothing fails is itself a miss
structure      ``rsp_data[52]`` is now a constant output and was not listed
               under the allowed ones
clocks         ``spare_47_flop1/CLK`` at 132.6 ps against 60 ps at TT; the
               tree builder had left the flop on a level-4 trunk net, at its
               far end
electrical     two buffer inputs at 0.3254 ns against 0.32 ns at SS, on one
               net whose RVT AOI21x1 driver feeds two buffers 42 um away
record         cell area and wire length differ from the s04 figures in
               ``runs/signoff.csv``
=============  =============================================================

The project's floorplan check on the routed slice gave 54.2% utilization
(4,588 um2 of cells), the SRAM columns 9.97 and 10.01 um apart, four chains
of 1,288 flops and 2.27% spares in 88 clusters. The SLVT check (19.1% of
31,692 cells), scan shift
and the four-state reset check passed. The rejection case of the four-state
check could not build its broken copy of the RTL in a fresh build folder,
because make listed that copy's files before the recipe wrote them. The
files are now listed when the recipe runs, and the case fails as it must
(``X at edge 288: sd_req_ready``).

A second full run with ``--record`` on the same layout, after the pending
row was taken out and ``rsp_data[52]`` listed, ended ``SIGNOFF OPEN``: 25
checks passed, with the same figures, and clocks and electrical are open on
their pending rows. Its figures are in ``runs/signoff.csv``.

Fixes that followed (run s06): the pending row goes, ``rsp_data[52]`` is
listed with its reason, the tree stage moves every register that the tree
builder leaves on a trunk net to the nearest leaf below it (two such
registers, the spare flop and one LRU state flop), and the ECO takes the
driver of each net with a slew miss to SLVT when hold allows.
