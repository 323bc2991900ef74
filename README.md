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

**Status: the slice is signed off, the unit is not.** The slice `tlb_slice`
passed its recorded sign-off run s09 (`SIGNOFF PASS`, 28 checks), built at
f5d744f to the tree stage and at 9f9e877 from global route to its views,
with synthesis unchanged since d0c374f. The top `tlb_unit` was built again
on s09's views in run t09 (634623b to global route, then routed on twelve
threads), but only a partial sign-off run was made on it: its last recorded
run is t08, on the slice of s08, which ended `SIGNOFF OPEN`. The misses of
t09's partial run stand in `signoff/pending` and below. The top's global
route now repairs slew, setup and hold on its own routes (run t10), which
was judged at global route only and not routed further, because the crowded
band still leaves setup at -88.8 ps there. Figures come from the runs named
in the last column, whose records in `runs/` give their commits.

![The routed slice, run s09](runs/s09_tlb_slice_routed.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slice +7.2 ps; top -6.4 ps on six endpoints | s09, t08 |
| hold | SS and FF, 8 ps uncertainty | slice +6.1 ps; top -54.1 ps at SS (372 endpoints), -33.3 ps at FF (569 endpoints) | s09, t08 |
| port skew | at most 50 ps about the mean | slice 39.5 ps; top 66.2 ps at SS on one of 1,172 port registers (a spare flop), within 50 ps at TT and FF | s09, t08 |
| hit latency at the pins | at most 9 cycles | 8 cycles, checked exactly by the bench | bench `workload` |
| lookups per 1,000 cycles | at least 3,800 | 4,000 | bench `workload`, b01 |
| placed cells | about 113,000 | over: 32,791 per routed slice, 52,308 in the top (fill and decap left out), 183,472 in all | s09, t09 |
| slice utilization | 56% routed, spares included | 55.6% routed (the floorplan check accepts 55.5 to 56%) | s09 |
| channels between slices | at most 10 um | 7.992 um each | t08 |
| SLVT share | at most 32% of cells | slice 20.4%, top 7.0% | s09, t08 |
| spare cells | 2 to 3% of instances, within 25 um of every cell | slice 2.42%, 88 clusters, all cells in reach; top 2.54%, 137 clusters, farthest cell 17.5 um from a cluster | s09, t08 |
| static IR drop | 1.5% per rail in the slice, 1.5% at the top | slice 0.64% at 48.9 mW; top 1.22% at 214.9 mW, 204.0 mW of it in the slices | s09, t08 |
| outline | at most 13,130 um2 (slice) and 77,700 um2 (unit) | slice 90.234 x 141.21 um (12,742 um2); die 392.256 x 192.24 um (75,407 um2) in t08, 392.904 x 192.24 um (75,532 um2) from t09 on | s09, t08, t09 |

The kit's SRAMs have typical timing views only, so every slack on a path
through an SRAM, the SRAM power and the IR drop that follows from it are
estimates.

## What is closed and what is open

Closed at this commit:

- Interface specification, plan, integration notes, floorplans and the design
  review table (`doc/`), with closure rows 27 to 45 from the runs, the
  changed plan and the A1 rehearsal.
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
- Closure changes, each with its run: chains restitched by clock leaf after
  the tree, the top's register tree kept in the band, one slice abstract for
  every top stage whose obstructions cover the whole outline (checked by
  `make check-abstract`), spare clusters over every point of the free core
  (s07, s08, t07, t08); and, in this round, a fanout limit of 24 in the
  placement repair, hold margins of 15 ps, clock nets routed on the upper
  layers (M3 and above in the slice, M4 and above at the top), a repeater on
  each half of the top's H-tree trunk, chains that never end on a spare flop,
  and the slice outline set again for 56% (s09, t09). The router holds only
  clock nets that drive no register to those layers (review row 47).
- Repair of the top on its global routes (slew and load, then setup, then
  hold, each repair followed by a full global route), which took the global
  route from -198.4 to -88.8 ps of setup and from 138 to 65 slew misses
  (t10, at global route).
- The slice is signed off: its recorded run s09 ends `SIGNOFF PASS` with 28
  checks passed, setup +7.2 ps at SS, hold +6.1 ps at FF, clock slew 36.4 ps
  and port skew 39.5 ps, and mutants 26 of 30 and 19 of 20. Its floorplan
  check passes at 55.6% routed, and SLVT stands at 20.4%.
- The top's last recorded sign-off run (t08, on s08's slice) passed 25
  checks, among them LVS, routing, DRC, equivalence, rtl, gate simulation,
  crossings, power, IR drop, bench, coverage, mutants (28 of 30 and 17 of
  20) and the outline goals.
- The project's own checks, each seen to reject a bad input: floorplan and
  scan targets of the slice, four-state reset check, scan shift through the
  slice's chains and through all twenty chains of the top, the top's
  channels, spares, pins and layers, SLVT share at either level, the top's
  feed points, the slice abstract against the routed slice, and flat timing
  across the hierarchy. On s09 the floorplan check, SLVT and the scan shift
  through its four chains pass; on t09 with s09 the top check, SLVT, the
  abstract check, the feed points and the scan shift through all twenty
  chains pass, and the four-state reset check passes on the RTL. Flat timing
  fails on t09 with the top's own misses (setup -34.3 ps and hold -24.0 ps at
  SS, hold -20.2 ps at FF, -12.9 ps across the slice boundary at SS).

Open:

- The top is not signed off. Run t09 was routed on s09's views with the
  changes above, but its full sign-off run was not made in this round. A
  partial run (slack, electrical, clocks and levels) gave setup -21.8 ps at
  SS on 71 endpoints, hold -24.0 ps at SS and -20.2 ps at FF, 129 slew misses
  on band nets and six clock pins over the clock slew limit at TT; port skew
  and the levels check pass (t09). The last recorded top run, t08, missed
  hold by up to 54.1 ps at SS and 33.3 ps at FF, setup by 6.4 ps, the slew
  limit on 64 pins and port skew on one spare flop. The misses come from
  the band's crowding: the router leads nets far round its middle, and the
  repair on the global routes (t10) moves the detours rather than removing
  them. The locked outline leaves room for a band 5.4 um taller (12% more
  horizontal tracks), a floorplan change that waits for its review.
- Six clock pins of the page-walk cache miss the clock slew limit at TT on
  a leaf of 80 um routed on M2 and M3. Splitting leaves after the tree broke
  hold (t10), so the leaves must be clustered smaller at the tree stage
  (review row 47).
- The hold ECO's buffer step cannot route only its own nets: the detailed
  router visits every tile in its first pass, and a probe ended with spacing
  violations in untouched areas (review row 42). Hold is repaired ahead of
  the route instead, which closed it in the slice, and the step stays off.
- The placed total is well above the planned 113,000 cells even with the
  lowest allowed merge table, because the top's port queues, reply slots and
  response queues make its own logic twice the estimate.
- Revision A1 is not made. A rehearsal on s08 and t08 showed that the slice
  change cannot be metal-only on the present A0 (the terms that it needs
  were removed as dead logic at the floorplan, review row 43), that the
  sticky flag on spares misses setup at SS by 873 ps (row 44), and that the
  patch's pin access adds M1 shapes (row 45). A trial build of the slice that
  keeps the terms (branch `a0-a1-terms`, to the tree stage) still needs 623
  spare gates, because synthesis folds the change into every merge entry's
  allocate logic; A0 must keep the allocate request as one net (row 43). The
  rehearsal scripts are on the branch `a1-eco-rehearsal`, outside make.

CI (`make ci`) passed from a clean clone of commit 3f17ee7, seven steps in
about 7 minutes on a machine loaded with other runs. The commit that carries
this sentence changes only this file.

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
