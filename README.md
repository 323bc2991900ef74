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

**Status: neither level is signed off on the present RTL.** The slice
passed its recorded sign-off run s09 on the RTL as it stood before the merge
decision was made a module of its own for revision A1. Rebuilt with that
change from an empty build folder in run s10 (0778f95, merged by 5cd3489),
its recorded sign-off run ends `SIGNOFF FAIL` with 27 checks passed and one
failed: port skew at SS and TT (58.1 ps against 50 ps on 10 of 410 port
registers). It also routes at 56.6% against the specification's 56%. The top `tlb_unit` was
last routed in t09 and last signed off in a recorded run in t08 (`SIGNOFF
OPEN`). Its placement is now held in the band, which was judged at global
route in run t11 and not routed further, because setup there still stands
at -87.6 ps. Figures come from the runs named in the last column, whose
records in `runs/` give their commits.

![The routed slice, run s10](runs/s10_tlb_slice_routed.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slice +8.2 ps; top -6.4 ps on six endpoints | s10, t08 |
| hold | SS and FF, 8 ps uncertainty | slice +9.0 ps; top -54.1 ps at SS (372 endpoints), -33.3 ps at FF (569 endpoints) | s10, t08 |
| port skew | at most 50 ps about the mean | slice 58.1 ps at SS on 10 of 410 port registers, 50.06 ps at TT on one (39.5 ps in s09); top 66.2 ps at SS on one of 1,172 port registers (a spare flop), within 50 ps at TT and FF | s10, s09, t08 |
| hit latency at the pins | at most 9 cycles | 8 cycles, checked exactly by the bench | bench `workload` |
| lookups per 1,000 cycles | at least 3,800 | 4,000 | bench `workload`, b01 |
| placed cells | about 113,000 | over: 33,497 per routed slice with 3,266 taps, 52,308 in the top (fill and decap left out), 186,296 in all | s10, t09 |
| slice utilization | 56% routed, spares included | 56.6% routed, over (the floorplan check accepts 55.5 to 56%); 55.6% in s09 | s10 |
| channels between slices | at most 10 um | 7.992 um each | t08 |
| SLVT share | at most 32% of cells | slice 18.5%, top 7.0% | s10, t08 |
| spare cells | 2 to 3% of instances, within 25 um of every cell | slice 2.36%, 88 clusters; top 2.54%, 137 clusters, farthest cell 17.5 um from a cluster | s10, t08 |
| static IR drop | 1.5% per rail in the slice, 1.5% at the top | slice 0.67% at 49.0 mW; top 1.22% at 214.9 mW, 204.0 mW of it in the slices | s10, t08 |
| outline | at most 13,130 um2 (slice) and 77,700 um2 (unit) | slice 90.234 x 141.21 um (12,742 um2); die 392.256 x 192.24 um (75,407 um2) in t08, 392.904 x 192.24 um (75,532 um2) from t09 on | s09, t08, t09 |

The kit's SRAMs have typical timing views only, so every slack on a path
through an SRAM, the SRAM power and the IR drop that follows from it are
estimates.

## What is closed and what is open

Closed at this commit:

- Interface specification, plan, integration notes, floorplans and the design
  review table (`doc/`), with closure rows 27 to 58 from the runs, the
  changed plans and the A1 rehearsals.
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
- The slice's RTL before the kept decision module was signed off: its
  recorded run s09 ends `SIGNOFF PASS` with 28 checks passed, setup +7.2 ps
  at SS, hold +6.1 ps at FF, clock slew 36.4 ps and port skew 39.5 ps, and
  mutants 26 of 30 and 19 of 20.
- The slice's merge decision (allocate, retry and retry cause) is a module
  of its own that synthesis keeps, and the floorplan holds the two no-fill
  terms and the twelve `tlb_written` flags that revision A1 reads (review
  rows 43 and 48 to 50). The A1 patch changes only that module. On the
  global route of s10 the A1 rehearsal's cone search patched the change
  with 3 spare gates (623 before), proved equivalent to the A1 netlist by
  ABC. The bench, coverage and mutants pass on both revisions of the new
  RTL, and `make bench-a1-faults` catches its four faults.
- The top's global placement is kept in the band by blockages over the
  channels, end strips and south margin, lifted once it has run, with the
  L2 port buffers moved under their pins (t11). At a density of 0.30 the
  placer had put up to 8,369 cells below the band.
- The top's last recorded sign-off run (t08, on s08's slice) passed 25
  checks, among them LVS, routing, DRC, equivalence, rtl, gate simulation,
  crossings, power, IR drop, bench, coverage, mutants (28 of 30 and 17 of
  20) and the outline goals.
- The project's own checks, each seen to reject a bad input: floorplan and
  scan targets of the slice, four-state reset check, scan shift through the
  slice's chains and through all twenty chains of the top, the top's
  channels, spares, pins and layers, SLVT share at either level, the top's
  feed points, the slice abstract against the routed slice, and flat timing
  across the hierarchy. On s10 SLVT (18.5%) and the scan shift through its
  four chains pass, and the floorplan check fails on utilization (56.6%);
  on s09 all three passed. On t09 with s09 the top check, SLVT, the
  abstract check, the feed points and the scan shift through all twenty
  chains pass, and the four-state reset check passes on the RTL. Flat timing
  fails on t09 with the top's own misses (setup -34.3 ps and hold -24.0 ps at
  SS, hold -20.2 ps at FF, -12.9 ps across the slice boundary at SS).

Open:

- The slice on the present RTL is not signed off. Its recorded run s10
  misses port skew at SS (58.1 ps on 10 of 410 port registers) and TT
  (50.06 ps on one). The tree stage already spreads them 48.6 ps: an
  H-tree buffer of the tree builder stands 40 to 58 um from its leaves, and
  the subtree below it is late (review row 56). The slice routes at 56.6%
  against 56%, and the next build widens its outline by 0.6 um (row 57).
- Revision A1's slice change is a make stage (`make eco-a1-slice`). On the
  routed s10 slice it takes the change at the decision module's input with
  two spare gates, and the patched netlist is equivalent to the A1 netlist.
  Re-extracted, the patched paths keep +6.6 ps of setup at SS (A0 has
  +72.0 ps there) and +61.2 ps of hold at FF. The next A0 slice keeps 80 ps
  in hand on these paths (row 49). The M1 XOR against A0 is not empty: three
  via landings at the decision cells' pins moved.
- The top is not signed off. Run t09 was routed on s09's views, and its
  partial sign-off run gave setup -21.8 ps at SS on 71 endpoints, hold
  -24.0 ps at SS and -20.2 ps at FF, 129 slew misses on band nets and six
  clock pins over the clock slew limit at TT; port skew and the levels
  check pass (t09). The last recorded top run, t08, missed hold by up to
  54.1 ps at SS and 33.3 ps at FF, setup by 6.4 ps, the slew limit on 64
  pins and port skew on one spare flop. The misses come from the band's
  crowding. With the placement held in the band (t11) the global route's
  repair ends at setup -87.6 ps and hold +5.4 ps, with 48 slew misses. A
  band raised to the outline's limit took a third of the hottest cells
  away but gave no better setup, so the band stays at 45.09 um (row 51).
- The top's register leaves are strips up to 104 um long. Hung from one tap
  per eighth of the band they shrink (half perimeter over 60 um: 20 to 4),
  but the taps then need a trunk balanced by construction, since the tree
  stage took 3,188 hold buffers with them (t11, rows 47 and 58).
- The hold ECO's buffer step cannot route only its own nets: the detailed
  router visits every tile in its first pass, and a probe ended with spacing
  violations in untouched areas (review row 42). Hold is repaired ahead of
  the route instead, and the step stays off.
- The placed total is well above the planned 113,000 cells even with the
  lowest allowed merge table, because the top's port queues, reply slots and
  response queues make its own logic twice the estimate.
- Revision A1 is not made. The top's sticky flag on spares missed setup at
  SS by 873 ps in a rehearsal on t08 (row 44), and the patch's pin access
  adds M1 shapes (row 45). The top's rehearsal scripts are on the branch
  `a1-eco-rehearsal`, outside make; the branches `top-band-50` and
  `top-zone-taps` hold the taller band and the zone taps of t11.

CI (`make ci`) passed from a clean clone of commit efec0e2, seven steps in
17 minutes on a machine loaded with other runs. The commits after it change
only documents, run records and the pending list, and the one that carries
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
| `make eco-a1-slice`, `make views-a1-slice`, `make eco-a1-slice-rejects` | revision A1's slice change on the routed A0 slice, with its GDS, parasitics, patched-path timing and hand-off views under `build/tlb_slice_a1/`; the last must see the compare reject A0's own netlist |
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
