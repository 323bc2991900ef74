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

**Status: the slice `tlb_slice` is signed off in both revisions, A0 and
A1; the top `tlb_unit` is not.** The slice's recorded sign-off run s12 ends `SIGNOFF
PASS` with 28 checks passed (setup +5.1 ps at SS, hold +8.9 ps at FF, port
skew 33.5 ps, IR drop 0.86%), on an outline of 91.368 x 141.21 um where it
routes at 55.6%. Revision A1's slice change, made on s12 in two spare gates,
ends its recorded sign-off `SIGNOFF PASS` with 29 checks passed, among them
the frozen check on V0 and M1 and equivalence with the resynthesised A1
netlist, and its XOR against A0 through M1 is empty (run a04). The slice rebuilds from an empty folder to the same GDS bytes, and the
A1 slice too (s13, built again at dd7de27). The top `tlb_unit` (t19, on
s13's slice) has a recorded sign-off run that ends `SIGNOFF OPEN` with 27
checks passed, among them DRC, LVS, levels, equivalence, gate simulation,
mutants and slack in both modes at every corner (setup +5.1 ps at SS, hold
+1.6 ps at FF). Open are the slew limit on 19 pins of eight long nets at SS
(worst 0.448 ns), whose drivers are already SLVT, and the clock slew at TT
on 10 spare-flop clock pins (85.1 ps against 60 ps). A routed ECO step that
buffers those nets and sinks was tried eight times on t19 (t21); its
detailed route stopped on scan pins without access point or stalled, so the
routed ECO keeps to threshold-voltage swaps. Revision A1 of the top, tried
on t19, misses setup by 221.6 ps on placement estimates (a07), because the
configuration read it patches had 12 ps of slack. The next top run (t24,
branch `top-a1-margin`, global route reached in this round) keeps 150 ps in
hand on the decoder's paths for A1, adds spares in the east end strip,
removes idle repeaters, buffers far clock sinks at the tree stage and ends
the global route with a last slew repair; on its tree stage A1's rehearsal
passes at +35.8 ps of setup at SS on placement estimates. Figures come from the runs
named in the last column, whose records in `runs/` give their commits.

![The routed slice, run s12](runs/s12_tlb_slice_routed.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slice +5.1 ps; top +5.1 ps | s12, t19 |
| hold | SS and FF, 8 ps uncertainty | slice +8.9 ps; top +1.6 ps at FF, +23.7 ps at SS | s12, t19 |
| port skew | at most 50 ps about the mean | slice 33.5 ps; top 24.7 ps at SS | s12, t19 |
| slew | 320 ps on data, 60 ps on register clock pins at TT | slice passes; top misses on 19 data pins at SS (worst 448 ps) and on 10 spare-flop clock pins (85.1 ps) | s12, t19 |
| hit latency at the pins | at most 9 cycles | 8 cycles, checked exactly by the bench | bench `workload` |
| lookups per 1,000 cycles | at least 3,800 | 4,000 | bench `workload`, b01 |
| placed cells | about 113,000 | over: 33,707 per routed slice with 3,266 taps, 52,308 in the top (fill and decap left out), 187,136 in all | s12, t09 |
| slice utilization | 56% routed, spares included | 55.6% routed, within the floorplan check's 55.5 to 56% (55.4% in s11) | s12 |
| channels between slices | at most 10 um | 7.992 um each | t19 |
| SLVT share | at most 32% of cells | slice 18.6%, top 7.0% | s12, t19 |
| spare cells | 2 to 3% of instances, within 25 um of every cell | slice 2.35% of instances (792 cells); top 2.37%, 144 clusters, 12 repair buffers beyond 25 um, the farthest 75.3 um from a cluster | s12, t19 |
| static IR drop | 1.5% per rail in the slice, 1.5% at the top | slice 0.86% at 49.1 mW; top 1.26% at 216.9 mW, 204.9 mW of it in the macros | s12, t19 |
| outline | at most 13,130 um2 (slice) and 77,700 um2 (unit) | slice 91.368 x 141.21 um (12,902 um2); die 397.44 x 192.24 um (76,404 um2) | s12, t19 |

The kit's SRAMs have typical timing views only, so every slack on a path
through an SRAM, the SRAM power and the IR drop that follows from it are
estimates.

## What is closed and what is open

Closed at this commit:

- Interface specification, plan, integration notes, floorplans and the design
  review table (`doc/`), with closure rows 27 to 95 from the runs, the
  changed plans and the A1 rehearsals.
- RTL of both levels at full size, with the SRAMs and clock gates behind
  wrappers and the project's own SRAM models. After RTL freeze one change was
  made, on a failing bench case: walk starts are held in the cycle in which a
  slice marks its walks for a shootdown.
- The self-checking testbench: eleven runs pass on the RTL of both revisions.
  The mutant scores reach their bars: slice 26 of 30 and 19 of 20, unit 28 of
  30 and 18 of 20 (sign-off runs at the fixed RTL, the unit's with the
  fault-level rounds of `drain`).
- Revision A1 RTL as a patch (`eco/a1/`), the reference model and protocol
  models with the A1 rules, A1 bench cases and sign-off configurations for
  the logic checks. On the bench with the fault-level rounds A1's mutant
  check reaches A0's scores, 28 of 30 and 18 of 20, with the same four
  survivors (sign-off's mutant check alone, at dd7de27).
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
- The slice is signed off on the present RTL: its recorded run s12 ends
  `SIGNOFF PASS` with 28 checks passed, setup +5.1 ps at SS, hold +8.9 ps at
  FF, clock slew 33.2 ps, port skew 33.5 ps, IR drop 0.86% and mutants 26 of
  30 and 19 of 20. Timing repair keeps every buffer after placement, and
  the tree stage holds the fanout limit of 24 again, so no scan-enable net
  is merged back over the slew limit (s11's miss). On the project's checks
  the slice routes at 55.6%, SLVT is 18.6%, and the scan shift through its
  four chains passes. The earlier RTL, before the decision module was kept,
  had signed off in s09.
- The slice's merge decision (allocate, retry and retry cause) is a module
  of its own that synthesis keeps, and the floorplan holds the two no-fill
  terms and the twelve `tlb_written` flags that revision A1 reads (review
  rows 43 and 48 to 50). The A1 patch changes only that module. On the
  global route of s10 the A1 rehearsal's cone search patched the change
  with 3 spare gates (623 before), proved equivalent to the A1 netlist by
  ABC. The bench, coverage and mutants pass on both revisions of the new
  RTL, and `make bench-a1-faults` catches its four faults.
- The slice's port registers are balanced at the tree stage: tree buffers
  far from their loads move onto their centroid, and early port leaves are
  delayed (review rows 56 and 62 to 64). s11's sign-off reads 38.7 ps of
  port skew against s10's 58.1 ps, with clock slew 29.9 ps and hold met.
- Revision A1 of the slice is signed off: its recorded run a04 on s12 ends
  `SIGNOFF PASS` with 29 checks passed. A0 carries an M1-to-M2 via and an
  M2 stub on every spare output and every output that drives nothing (451
  of 533 on s12), and the A1 change keeps A0's vias and the wiring that
  still serves each touched net, routing only between the kept pieces. The
  stage checks its own route with the router's DRC, every net regular, and
  routes again around what it finds (a corner against a neighbour that its
  route session had held as a special net). The frozen check passes on V0
  and M1, and `make xor-a1-slice` finds A0 and A1 equal on all 20 layers
  through M1 (runs a03 and a04). The XOR target is seen to reject a spare
  moved by one site and an added M1 rectangle (x01).
- Revision A1's slice change is a make stage (`make eco-a1-slice
  views-a1-slice eco-a1-slice-rejects`) on A0's final database. From the
  resynthesised A1 RTL it takes the change at the decision module's input
  in two spare gates, routes only the five touched nets and proves the
  patched netlist equivalent to the A1 netlist, and its reject case fails on
  A0's netlist. On s12 the patched paths keep +41.6 ps of setup at SS and
  +88.6 ps of hold at FF, since the flow kept 80 ps in hand there (a04).
- The top's global placement is kept in the band by blockages over the
  channels, end strips and south margin, lifted once it has run, with the
  L2 port buffers moved under their pins (t11). At a density of 0.30 the
  placer had put up to 8,369 cells below the band.
- The top's recorded sign-off run on t19 (on s13's slice) passes 27
  checks, among them DRC, LVS, routing, levels (the slice's recorded run on
  the same GDS), equivalence, rtl, gate simulation, crossings, power, IR
  drop, bench, coverage, mutants, slack and the outline goals; it ends
  `SIGNOFF OPEN` on the pending slew and clock-slew rows.
- The project's own checks, each seen to reject a bad input: floorplan and
  scan targets of the slice, the XOR of A1 against A0 through M1, four-state reset check, scan shift through the
  slice's chains and through all twenty chains of the top, the top's
  channels, spares, pins and layers, SLVT share at either level, the top's
  feed points, the slice abstract against the routed slice, and flat timing
  across the hierarchy. On s12 the floorplan check (55.6%), SLVT (18.6%) and the
  scan shift through the slice's four chains pass. On t19 with s13 the SLVT share (7.0%), the abstract check, the feed points
  and the scan shift through all twenty chains pass, and the four-state
  reset check passes on the RTL. The top check fails on spare reach (12
  repair buffers in the east end strip beyond 25 um of every cluster, the
  farthest 75.3 um; three of them drive nothing, review row 92), and flat
  timing fails on hold, -1.6 ps at FF on one endpoint into u_slice2; its
  setup passes at +2.3 ps since the flat session counts the port budgets
  from the top's own registers, as sign-off does at the level (t19, review
  row 93).

Open:

- Revision A1 of the top is not made. Its change 2 (the sticky bounce
  flag) is a make stage (`make eco-a1-unit`) on A0's final top. Run on
  t19's routed top it takes 25 spare gates and one spare flop, misses setup
  at SS by 221.6 ps on placement estimates after seven spare exchanges, and
  its held route finds no room for an M2 patch (a07, review row 94). The
  configuration read that it patches had only 12 ps of slack on t19, and
  the patch takes its select of register 0x02 from the address decode for
  the banks' clock gates. The flow's own mode now keeps 150 ps in hand on
  every path from the decoder's command register and into the reply slots'
  bit 0, as the slice does for its change (branch `top-a1-margin`): on the
  tree stage the rehearsal passes at +35.8 ps of setup at SS (t23), against
  -101.1 ps with bit 0 alone covered (t22). The unit's sign-off, the unit's
  XOR on routed layouts and the hand-off release are open. The flag is set
  from the eight response pin registers, so a bounce sets it at the edge
  after its response is registered at the pins.
- The top is not signed off. Its recorded run on t19 is `SIGNOFF OPEN`:
  the slew limit fails on 19 pins at SS, 16 at TT and 11 at FF, on eight
  nets whose drivers are already SLVT (five long band nets, one laid as a
  staircase on M2 and M3, a page-walk cache queue input and three
  shootdown data buffers that drive slices 1 to 3), and the clock slew at
  TT on 10 spare flops in the south margin at the far ends of south-tap
  leaves. A routed ECO step that buffers those nets and sinks (branch
  `top-run-13b`) never finished its detailed route: the router, started on
  any written routed database of t19 even with no change, stops on a scan
  pin without access point (DRT-1231), and with each stopped pin's net
  unrouted it stopped on two more scan pins, then stalled near 1,700
  markers (t21, review row 95). The fixes therefore move to the stages that
  make the cells (t24, branch `top-a1-margin`): the tree stage buffers
  every flop over 45 um from its leaf's driver (9 buffers on t24), idle
  repeaters go before the global route, and the global route ends with one
  more slew repair after its hold steps, which on t19 had left 43 misses
  (review rows 92, 98, 99). t24's global route was still running when
  this file was last changed; its figures and its route are owed.
- Spare reach: t19 has 12 repair buffers in the east end strip beyond 25 um
  of every cluster, since the reach grid had no column there. With a column
  on the core's far edge every cell of t22's tree stage is within 22.1 um
  (review row 97). Constraints written on flop pins were lost in the
  floorplan's scan swap until placement read them again (row 96).
- Flat timing: -1.6 ps of hold at FF on one endpoint into u_slice2 (t19);
  no stage adds the slice-input delay buffers yet.
- The ECO's report after its swaps leaves out the swapped cells' nets
  (1,907 of 48,632), so its post-swap figures are not the layout's; the
  written database is not affected, and sign-off reads the layout (review
  row 91, t21).
- 87% of the top's first global route overflow lies on edges of no
  capacity along the slices' north edge, from 108 nets that reach several
  slices; buffers above their slice pins remove it (32,040 to 1,925), but
  the global route's worst setup path still moves by 70 to 120 ps from one
  full route to the next, so that change is not taken (t19, t20, branch
  `top-slice-feeds`).
- The top on s11's tree-stage views took 4,888 hold buffers at the tree
  stage, its first global route read -224.6 ps, and the global route
  stopped with GRT-0229 after the setup repair (t12). A register tree with a
  trunk balanced by construction to two taps per zone of equal flop count
  (t13, now the flow's tree) cut the tree stage's hold misses between
  registers from 140 to 14 and its hold buffers to 3,487. Its global route
  with repairs ends at -61.2 ps of setup (TNS -3.5 ns) and +13.4 ps of hold
  with 44 slew misses, worst on the configuration decoder's read select,
  which fans out along the band to every port's reply slot in one cycle.
  Two thirds of the top's hold buffers and over half of the slice's sit
  behind input ports, whose hold check counts from the mean register with
  no common-path credit. Clocking the top's port stage ahead of the other
  registers took a third of them away in one trial but put a pin register
  48.3 ps before the mean, so it is not taken (t14, review rows 68 to 75).
  On s12's tree-stage views the top's tree stage took 4,118 hold buffers
  and its first global route read -131.2 ps of setup and -60.0 ps of hold;
  the repairs after it were not finished (t15).
- The hold ECO's buffer step cannot route only its own nets: the detailed
  router visits every tile in its first pass, and a probe ended with spacing
  violations in untouched areas (review row 42). Hold is repaired ahead of
  the route instead, and the step stays off.
- The placed total is well above the planned 113,000 cells even with the
  lowest allowed merge table, because the top's port queues, reply slots and
  response queues make its own logic twice the estimate.
- The top's A1 change keeps only 30.8 ps of setup at SS on placement
  estimates (3.1 ps before its patch inputs were moved to the pin registers'
  own nets), on the decoder's read select into the reply slots, which is the
  band's worst net once routed (a06, t13). Its earlier form, set from A0's
  P1 bounce terms, missed by 873 ps routed on t08 and by 776 ps on t15's
  estimates (row 44, a05). The t08 rehearsal's scripts are on the
  branch `a1-eco-rehearsal`, outside make; the branches `top-band-50`
  and `top-zone-taps` hold the taller band and the zone taps of t11, and
  `top-port-lead` the port-stage lead of t14.

CI (`make ci`) passed from a clean clone of commit 8ecf03e, seven steps in
about 13 minutes on a machine shared with other runs. The later commits
change only run records, the design review table and this file.

The slice built again from an empty folder repeats s12's sign-off figures
and GDS bytes (s13), and its routed views are committed in `views/tlb_slice`
for the top. The top routed in t19 passes sign-off's slack check and fails
its slew check (19 pins at SS); its global route's worst setup path moves
by 70 to 120 ps from one full global route to the next (t19, t20), so the
global route's figures judge the top only roughly.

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
| `make a1-rtl`, `make bench-a1`, `make bench-a1-rejects`, `make bench-a1-faults` | the revision A1 RTL copy under `build/a1/`, the bench on it, the A1 cases on the A0 RTL, and eleven faults in the A1 copy; the last two must fail the A1 cases |
| `make eco-a1-slice`, `make views-a1-slice`, `make eco-a1-slice-rejects` | revision A1's slice change on the routed A0 slice, with its GDS, parasitics, patched-path timing and hand-off views under `build/tlb_slice_a1/`; the last must see the compare reject A0's own netlist |
| `make eco-a1-unit`, `make views-a1-unit`, `make eco-a1-unit-rejects`, `make eco-a1-unit-estimate` | revision A1's top change on the routed A0 top and the A1 slice, with its GDS (the A1 slices merged in), parasitics, patched-path timing in both modes and hand-off files under `build/tlb_unit_a1/`; the third must see the compare reject A0's own netlist; the last rehearses the edit and its timing on placement estimates of another database (`A1_UNIT_BASE`, `A1_UNIT_SLICE_VIEWS`) |
| `make xor-a1-slice`, `make xor-a1-unit`, `make xor-a1-slice-rejects` | XOR of A1 against A0 on every layer through M1, for the slice and the merged unit, with the difference shapes in `xor/xor.gds` of the A1 folder; the last must see the XOR reject a moved spare gate and an extra M1 rectangle and pass a via landed inside a pin |
| `make model-test` | tests of the reference model |
| `make model` | the protocol models, outside CI (about 11 minutes) |
| `make place-slice`, `make cts-slice`, `make route-slice`, `make eco-slice`, `make final-slice`, `make views-slice` | the slice's flow by stage |
| `make unit-place`, `make unit-cts`, `make unit-route`, `make unit-eco`, `make unit-final` | the top's flow by stage, on the slice's views |
| `make views-unit`, `make check-views-unit`, `make check-views-a1-unit`, `make check-views-unit-rejects` | the top's hand-off views of A0 under `build/tlb_unit/views/` (abstract, timing models at SS, TT and FF, self-contained SDC of the `func` and `shift` modes, and copies of the GDS, netlist and parasitics; A1's join `make views-a1-unit`), and their check on either revision's folder; the last must see the check fail on an edited copy |
| `make signoff` | every level to GDS, sign-off and the project's checks (hours, outside CI) |
| `make check-floorplan`, `make check-reset-x`, `make check-reset-x-a1`, `make check-scan-shift`, `make check-unit`, `make check-slvt`, `make check-power-sources`, `make check-scan-shift-unit`, `make check-flat-timing`, `make check-abstract` | the project's own checks; each has a `-rejects` target that must fail on a bad input |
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
