t06: top on the corrected slice outline, and why its clock falls apart at global route
======================================================================================

Commit: 2734302 for synthesis to global route, on the clock-tree views of
the slice of run s05 (94.068 x 141.21 um); detailed route on twelve threads
from the same commit; ECO and final stage at f86070b, on s05's routed views;
recorded sign-off run with the configuration of 189d037 and the pending list
of 78424db. Placement, clock tree and global route on four
threads.

Floorplan and placement
-----------------------

The die follows from the wider slice: 408.24 x 192.24 um (78,480 um2), with
the slices at x = 3.888, 106.272, 208.224 and 310.176 um and channels of
8.316, 7.884 and 7.884 um. The spare grid placed 120 clusters (2.41%) and the
reach pass added 21, 141 in all. Placement repair ended at +19.6 ps.

Clock tree
----------

The slices' H-tree and the register tree met within 1.8 ps after the
balancing step (slice registers at 404.6 ps, top registers at 402.8 ps, on
placement parasitics). Hold repair then took 5,602 buffers (5,289 in t05),
and the tree stage ended at +0.2 ps setup and -0.1 ps hold on placement
parasitics.

Global route
------------

Global route had no overflow (M2 33%, M4 37%, M6 32% of their resources).
Timing on global-route parasitics, without repair, was far worse than after
the tree::

    worst slack max -143.56
    tns max -82717.60

The worst path is a response-crossbar register to another, and its launch
clock arrives 188 ps after its capture clock. We compared the register
tree's buffer outputs on placement and on global-route parasitics in the
same session (one thread, a probe outside the flow). The tree builder put
its root and its first two levels at the die's centre, in the channel
between slices 1 and 2 at y = 96 um, because the tree's sinks include 317
flops below the band (216 of them spares). The net from that level-1 buffer
to the level-2 buffers in the next channel east runs straight across
slice 2 in the placement estimate, about 120 um, but the global router must
take it up the channel, along the band and down again, about 320 um of M4
and M5. That one net adds 114 ps to the whole east half of the tree::

    buffer                      placement   global route   difference (ps)
    clkbuf_1_1_1_clk_mem_regs   248.2       259.4          +11.2
    clkbuf_2_2_0_clk_mem_regs   312.4       437.2          +124.8
    clkbuf_2_3_0_clk_mem_regs   311.9       440.2          +128.3
    clkbuf_2_0_0_clk_mem_regs   288.7       301.2          +12.5

Two probes on the tree's database show what a fix must do. Moving the nine
trunk buffers that lie below the band up into it, at the same x, took the
global-route figure from -120.6 ps and -29.9 ns TNS to -95.4 ps and -16.9 ns
(both probes routed without the flow's layer settings, so the figures differ
from the stage's). The leaf buffers' inputs still spread from 385 to 540 ps,
because the band's congestion lengthens other branches as well. Delaying
every early leaf to the latest one, with 1,000 buffers sized by a fixed
16 ps step, overshot and left the slices 75 ps early, at -142.9 ps. Neither
probe went into the flow.

The register tree therefore needs a trunk of its own in the band, built like
the slices' H-tree with equal branches by construction, and the tree builder
used only below its taps, where the estimate follows the real route. That is
the next change to the top's clock.

Detailed route
--------------

The route ran from this global route as it stands, so that the top reaches
a GDS and a full sign-off run and every other miss is known. It converged in
six iterations and 94 minutes, beside the slice's own route for most of that
time::

    iteration   violations   elapsed
    0           23,415       24.6 min
    1            4,415       29.8 min
    2            3,265       23.3 min
    3              158       13.4 min
    4, 5          1, 0        3.3 min
    [INFO DRT-0199]   Number of violations = 0.

t05's route had reached 4,038 violations after its second pass when it was
stopped; this one took the same course and finished.

Timing ECO
----------

On extracted parasitics the routed top read -137.5 ps of setup (1,520
endpoints, TNS -70.6 ns) and -82.8 ps of hold. The threshold-voltage ECO
took setup to -1.8 ps in three rounds, with twelve swaps sent back for hold,
and took the drivers of 127 nets with slew misses to SLVT; 131 slew misses
were left. Its first attempt stopped on its own guard, because the repair's
last-gasp phase had upsized five buffers, which would change the routed
footprints. The ECO now skips that phase. Hold is not repaired by the ECO,
which adds no cells::

    eco: routed, extracted
    worst slack max -137.5
    worst slack min -82.8
    eco: round 1, 10 swaps undone for hold
    eco: round 2, 2 swaps undone for hold
    eco: round 3, 0 swaps undone for hold
    eco: 127 swaps for slew, 131 slew misses left
    eco: after the swaps, extracted
    worst slack max -1.8
    worst slack min -77.9

Sign-off
--------

The full run (``signoff run signoff/tlb_unit.toml -j 6``, 58 minutes, most
of it in DRC) on the top's final database, with the slice's s05 views,
passed 22 checks, among them placement, grid, routing, DRC, equiv, rtl,
gate simulation, power, IR drop, mutants (28 of 30 and 18 of 20) and
coverage. Its figures::

    setup_slack_ns=-0.007568  hold_slack_ns=-0.082376
    clock_skew_ns=0.147  port_skew_ns=0.083  clock_latency_ns=0.431
    power_mw=215.9 (204.5 in the slices)  ir_drop_pct=1.16
    drc_violations=0  router_violations=0  placed_cells=45297

=============  =============================================================
check          failed items and cause
=============  =============================================================
slack          setup -7.6 ps on two page-walk cache endpoints; hold -82.4 ps
               at SS and -77.5 ps at FF (2,106 endpoints) in both modes. The
               register tree's east half arrives late, as described above
clocks         port skew 78 to 83 ps against 50 ps, the same cause
electrical     slew over 0.32 ns on 131 pins at SS, on long band nets
lvs            four shorts between top wires and shapes inside the slices.
               The top was laid out on the slice's clock-tree LEF, whose
               obstructions end 0.167 um short of the routed slice's
crossings      the slices' tied status bit 2 (``rsp_data[52]``) has no arc in
               their timing view and reads as asynchronous
constrained    the same tied bits, and the L2 address bits that each slice
               ties low, leave 80 endpoints unconstrained
levels         the slice's own run (s05) failed
record         no row yet in ``runs/signoff.csv``
=============  =============================================================

A second sign-off SDC for the top (``constraints/tlb_unit_views.sdc``) now
holds those slice outputs at their constant. A first static crossing entry
for them matched nothing once they were constant, and was taken out again.

A second full run (``signoff run signoff/tlb_unit.toml -j 8 --record``, 36
minutes) on that configuration and the same database passed 24 checks, now
with crossings and constrained, and recorded its figures in
``runs/signoff.csv``. Slack, clocks, electrical and LVS are open on their
pending rows, with the figures above. It failed one check::

    FAIL  levels       0 of 1 items passed, 0 s
            fail tlb_slice: no run of its own has judged this GDS
    SIGNOFF FAIL tlb_unit (not signed off): 24 passed; failed: levels;
      open: lvs, slack, clocks, electrical

The slice's recorded run judged ``build/tlb_slice/final.gds`` after a make
target of a project check had rebuilt the slice's ECO and final stages (with
the same swaps), while the top had merged the copy in the slice's views,
written an hour before. The two files have the same size and differ from
byte 18, the GDS header's date. The miss is listed; a slice run that passes
on the views' own GDS is what the check needs, and the slice's run is open
anyway.

Flat timing across the hierarchy (``make check-flat-timing``, one sta session
per mode and corner with every slice's SPEF) agreed with the sign-off run::

    func SS: setup -7.6 ps (2 endpoints failing), hold -82.4 ps (773 endpoints
    failing), clock at registers 146.9 ps apart, mean 427.4 ps
    func FF: hold -77.5 ps (2275 endpoints failing), clock at registers
    133.2 ps apart

The project's top checks on the final database: channels 8.316, 7.884 and
7.884 um, spares 2.42% in 141 clusters, pins on their sides and no wire above
M7 pass, but two repair buffers in the east end strip lie 51.0 and 59.1 um
from a spare cluster. SLVT is 7.3% of 45,297 cells. Scan shift through all
twenty chains passes. The feed-point check fails on one VDD strap at
x = 404.624 um, which ends at y = 142.161 um below the page-walk cache SRAMs,
17.0 um from its nearest feed. Each check was seen to reject its bad input.
The rejection case of the top check first crashed on the routed database,
because it added an M8 wire to a net that already had one; it now replaces
that net's wire.

What the next top run needs
---------------------------

A register-tree trunk in the band, so that hold and port skew close; a slice
LEF whose obstructions cover the routed slice on M1 to M6 from the start, so
that the top cannot route into it; and spare coverage checked after repair.
