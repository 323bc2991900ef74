# Edremit-TLB

Edremit-TLB is the memory-side translation unit of one memory partition of a
multi-die GPU. It takes translation requests from eight grouped L1 TLBs through
a request crossbar, looks them up in four identical slices of 1,024 entries
each, merges misses to the same page onto one page walk, walks the four-level
page table through the L2 slice beside each slice, and answers through a
response crossbar. The top level also holds a shared page-walk cache, a
shootdown sequencer and a decoder for in-band configuration packets. It is
built in ASAP7 at 1.0 GHz as two levels: the hardened slice `tlb_slice`, placed
four times, and the top `tlb_unit`.

![The routed top, run t08](runs/t08_tlb_unit_routed.png)

**Status: not signed off.** Both levels were built again from the RTL with
the walk-start fix (a change after RTL freeze, on a failing bench case, review
row 32), through the closure changes below, to GDS with a recorded full
sign-off run each: the slice in run s08 ends `SIGNOFF OPEN` and the top, on
s08's views, in run t08 ends `SIGNOFF OPEN` as well. Every miss stands in
`signoff/pending` and below. The figures come from the runs named in the last
column, whose records in `runs/` give their commits: s08 was built at d0c374f
(to the tree stage), 61dfbdc (route) and a6c4e48 (ECO and final stage) and
signed off with the pending list of 0d45cff; t08 was built at d0c374f
(synthesis), 61dfbdc (floorplan to detailed route) and a4db86b (ECO and final
stage), and signed off with the pending list and feed points of 1e2c245.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slice +9.4 ps; top -6.4 ps on six endpoints | s08, t08 |
| hold | SS and FF, 8 ps uncertainty | slice -0.8 ps at FF on one endpoint; top -54.1 ps at SS (372 endpoints), -33.3 ps at FF (569 endpoints) | s08, t08 |
| port skew | at most 50 ps about the mean | slice 44.5 ps; top 66.2 ps at SS on one of 1,172 port registers (a spare flop), within 50 ps at TT and FF | s08, t08 |
| hit latency at the pins | at most 9 cycles | 8 cycles, checked exactly by the bench | bench `workload` |
| lookups per 1,000 cycles | at least 3,800 | 4,000 | bench `workload`, b01 |
| placed cells | about 113,000 | over: 31,875 per routed slice, 48,569 in the top (fill and decap left out) | s08, t08 |
| slice utilization | 56% routed, spares included | 55.0% routed (under the 55.5% that the floorplan check requires) | s08 |
| channels between slices | at most 10 um | 7.992 um each | t08 |
| SLVT share | at most 32% of cells | slice 21.0%, top 7.0% | s08, t08 |
| spare cells | 2 to 3% of instances, within 25 um of every cell | slice 2.48%, 88 clusters, all cells in reach; top 2.54%, 137 clusters, farthest cell 17.5 um from a cluster | s08, t08 |
| static IR drop | 1.5% per rail in the slice, 1.5% at the top | slice 1.18% at 48.8 mW; top 1.22% at 214.9 mW, 204.0 mW of it in the slices | s08, t08 |
| outline | at most 13,130 um2 (slice) and 77,700 um2 (unit) | slice 90.072 x 141.21 um (12,719 um2), die 392.256 x 192.24 um (75,407 um2) | s08, t08 |

The kit's SRAMs have typical timing views only, so every slack on a path
through an SRAM, the SRAM power and the IR drop that follows from it are
estimates.

## What is closed and what is open

Closed at this commit:

- Interface specification, plan, integration notes, floorplans and the design
  review table (`doc/`), with a closure review of the first full pass and the
  changed plan (rows 27 to 37).
- RTL of both levels at full size, with the SRAMs and clock gates behind
  wrappers and the project's own SRAM models. After RTL freeze one change was
  made, on a failing bench case: walk starts are held in the cycle in which a
  slice marks its walks for a shootdown.
- The self-checking testbench: eleven runs pass on the RTL of both revisions.
  The mutant scores reach their bars: slice 26 of 30 and 19 of 20, unit 28 of
  30 and 17 of 20 (sign-off runs at the fixed RTL).
- Revision A1 RTL as a patch (`eco/a1/`), the reference model and protocol
  models with the A1 rules, A1 bench cases and sign-off configurations for
  the logic checks, which pass with the same mutant scores as A0.
- Protocol models (`make model`) and the reference model (`make model-test`).
- Both levels to GDS with no router violation, an ECO of threshold-voltage
  swaps for setup, slew and hold on extracted parasitics, fill, and GDS with
  fixed dates, so that a rebuild gives the same bytes.
- Closure changes of this round, each with its run: chains restitched by
  clock leaf after the tree (hold buffers at the slice's tree 4,053 to 1,378),
  the top's register tree kept in the band by taps for the registers below it,
  one slice abstract for every top stage whose obstructions cover the whole
  outline (checked against the routed slice by `make check-abstract`), spare
  clusters over every point of the free core, and the slice outline set for
  56% (s07, s08, t07, t08).
- The slice's recorded sign-off run (s08) passed 26 checks, among them
  clocks at every corner, routing, LVS, DRC, equivalence, gate simulation,
  power, IR drop, mutants and coverage.
- The top's recorded sign-off run (t08) passed 25 checks, among them LVS
  (the four shorts of t06 are gone), routing, DRC, equivalence, rtl, gate
  simulation, crossings, power, IR drop, bench, coverage, mutants (28 of 30
  and 17 of 20) and the outline goals. The top's spare reach and feed points
  now pass the project's checks.
- The project's own checks, each seen to reject a bad input: floorplan and
  scan targets of the slice, four-state reset check, scan shift through the
  slice's chains and through all twenty chains of the top, the top's
  channels, spares, pins and layers, SLVT share at either level, the top's
  feed points, the slice abstract against the routed slice, and flat timing
  across the hierarchy. On s08 and t08 the reset check, the scan shift
  through all twenty chains, the top check, the feed points, the abstract and
  SLVT pass; the slice's floorplan check fails on utilization and flat timing
  fails on the top's hold and setup, both listed.

Open:

- The slice misses hold by 0.8 ps at FF on one input-port path
  (`pwc_rsp_data[40]`), and 38 to 44 pins of one way-select net miss the
  0.32 ns slew limit, because a placement repair buffer drives 89 loads. Both
  need buffers placed and routed after the route, and the ECO's buffer step
  is off, since the detailed router lays every net again when it runs.
- The slice is routed at 55.0%, under the 56% of the specification: the
  outline was set for 4,420 um2 of cells and s08 holds 4,351 um2. A die of
  89.046 um gives 56.0% for that area.
- The top misses hold by up to 54.1 ps at SS (372 endpoints) and 33.3 ps at
  FF (569 endpoints), on scan hops between port registers of neighbouring
  ports and on the L2 feed-throughs into the slices, setup by 6.4 ps on six
  endpoints, slew on 64 pins at SS on long band nets (the top's placement
  repair has no slew margin yet), and port skew by 16 ps on one spare flop
  at SS (t08). Hold needs buffers placed and routed after the route, which
  waits for a buffer step that routes the touched nets alone. Flat timing
  across the hierarchy gives setup -10.0 ps and hold -54.1 ps at SS and
  -25.0 ps at FF, the same misses.
- The top's levels check stays open while the slice's run is OPEN.
- The placed total is well above the planned 113,000 cells even with the
  lowest allowed merge table, because the top's port queues, reply slots and
  response queues make its own logic twice the estimate.
- Revision A1 has no metal change yet: its ECO scripts, its layout sign-off
  and the XOR wait for an A0 layout that passes.

CI (`make ci`) passed from a clean clone of commit 5afe9e8, seven steps in
9 minutes on an otherwise idle machine. The commit that carries this
sentence changes only this file.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also uses OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, KLayout, OpenSTA, Python 3 with pytest, and
`rumur` (Debian package) for the protocol models.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration (about 15 minutes from a clean clone on an idle machine) |
| `make bench` | builds the testbench with Verilator and runs every test |
| `make a1-rtl`, `make bench-a1`, `make bench-a1-rejects`, `make bench-a1-faults` | the revision A1 RTL copy under `build/a1/`, the bench on it, the A1 cases on the A0 RTL, and four faults in the A1 copy; the last two must fail the A1 cases |
| `make model-test` | tests of the reference model |
| `make model` | the protocol models, outside CI (about 11 minutes) |
| `make place-slice`, `make cts-slice`, `make route-slice`, `make eco-slice`, `make final-slice`, `make views-slice` | the slice's flow by stage |
| `make unit-place`, `make unit-cts`, `make unit-route`, `make unit-eco`, `make unit-final` | the top's flow by stage, on the slice's views |
| `make signoff` | every level to GDS, sign-off and the project's checks (hours, outside CI) |
| `make check-floorplan`, `make check-reset-x`, `make check-scan-shift`, `make check-unit`, `make check-slvt`, `make check-power-sources`, `make check-scan-shift-unit`, `make check-flat-timing`, `make check-abstract` | the project's own checks; each has a `-rejects` target that must fail on a bad input |
| `make cell-count COUNT_ODB=...` | placed cells of a database by kind, for the size figures |

Every stage's digest includes its thread count, so a stage run with another
`NUM_CORES` or `ROUTE_CORES` than the pinned defaults is built again from
synthesis. `build/` holds every generated file and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, SRAM and clock-gate models for simulation |
| `model/` | transaction-level reference model and its tests |
| `protocol/` | Murphi models of the shootdown, merge and fill protocol |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | Tcl and make files of the flow on ORFS, per level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions that sign-off reads |
| `scripts/` | the project's own checks and the CI driver |
| `doc/` | specification, plan, floorplans, verification, review |
| `runs/` | table and records of the runs that decided something |
| `tests/cases/` | bad inputs that the project's checks must reject |
| `eco/` | revision A1: the RTL patch and the make rules that apply it |
