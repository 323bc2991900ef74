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

![The routed top, run t06](runs/t06_tlb_unit_routed.png)

**Status: not signed off.** Both levels are routed to GDS, repaired by a
timing ECO and have a full sign-off run: the slice in run s05 and the top, on
s05's views, in run t06. Their misses stand in `signoff/pending` and below.
RTL freeze is declared ("Edremit-TLB plan", section Slice outline). The
figures below come from the runs named in the last column, whose records in
`runs/` give their commits: s05's layout is from commit 074bf81 and t06's
from f86070b, and both recorded sign-off runs used the configuration and
pending list of commit 78424db (the top's with 189d037's sign-off SDC). The flow at this commit builds the slice of run
s06, which fixes s05's clock-slew miss but misses setup by 10.5 ps; the
slice of record stays s05.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slice +5.0 ps; top -7.6 ps (two endpoints) | s05, t06 |
| hold | SS and FF, 8 ps uncertainty | slice +1.7 ps (FF); top -82.4 ps, 2,106 endpoints at FF | s05, t06 |
| hit latency at the pins | at most 9 cycles | 8 cycles, checked exactly by the bench | bench `workload` |
| lookups per 1,000 cycles | at least 3,800 | 4,000 | bench `workload`, b01 |
| placed cells | about 113,000 | over: 31,692 per routed slice, 45,297 in the top | s05, t06 |
| slice utilization | 56% routed, spares included | 54.2% routed | s05 |
| channels between slices | at most 10 um | 8.316, 7.884 and 7.884 um | t06 |
| SLVT share | at most 32% of cells | slice 19.1%, top 7.3% routed | s05, t06 |
| spare cells | 2 to 3% of instances, within 25 um of every cell | slice 2.27% routed, 88 clusters, all cells in reach; top 2.42%, 141 clusters, 2 repair buffers 51 and 59 um from a cluster | s05, t06 |
| static IR drop | 1.5% per rail in the slice, 1.5% at the top | slice 0.54% at 49.0 mW; top 1.16% at 215.9 mW, 204.5 mW of it in the slices | s05, t06 |
| outline | slice from 56% utilization | slice 94.068 x 141.21 um (13,283 um2), die 408.24 x 192.24 um (78,480 um2) | s05, t06 |

The kit's SRAMs have typical timing views only, so every slack on a path
through an SRAM, the SRAM power and the IR drop that follows from it are
estimates.

## What is closed and what is open

Closed at this commit:

- Interface specification, plan, integration notes, floorplans and the design
  review table (`doc/`). RTL freeze, with the outline figures above.
- RTL of both levels at full size, with the SRAMs and clock gates behind
  wrappers and the project's own SRAM models.
- The self-checking testbench: nine runs pass on the RTL at both levels. The
  mutant scores reach their bars at both levels: slice 26 of 30 and 19 of 20,
  unit 28 of 30 and 18 of 20 on the draw that CI made.
- Protocol models (`make model`) and the reference model (`make model-test`).
- Both levels to GDS through detailed route with no router violation, a
  threshold-voltage timing ECO on extracted parasitics, and fill. The slice
  has its hand-off views (LEF, Liberty at SS, TT and FF each from a session of
  its own, netlist, SPEF, SDC, GDS).
- Full sign-off runs at both levels (s05, t06), recorded in
  `runs/signoff.csv`. The slice's recorded run ends `SIGNOFF OPEN`: 25
  checks passed, among them routing, LVS, DRC, slack at every corner, gate
  simulation, power, IR drop, mutants and coverage, and clocks and electrical
  are open on their pending rows. The top's recorded run passed 24 checks,
  among them routing, DRC, equivalence, crossings, gate simulation, power,
  IR drop (1.16%), mutants (28 of 30) and coverage; slack, clocks,
  electrical and LVS are open on their pending rows, and levels failed
  because the slice's run judged a later copy of the slice's GDS (see t06).
- The project's own checks, each seen to reject a bad input: floorplan and
  scan targets of the slice, four-state reset check, scan shift through the
  slice's chains and through all twenty chains of the top, the top's
  channels, spares, pins and layers, SLVT share at either level, the top's
  feed points, and flat timing across the hierarchy.

Open:

- The top misses hold by up to 82 ps at every corner, port skew by up to
  33 ps and setup by 7.6 ps (t06), and has 131 slew misses at SS on long band
  nets. Its register tree was built on placement estimates with its root in
  the channel between slices 1 and 2, and the routed net to the east half
  runs around slice 2, 114 ps longer than estimated. The tree needs a trunk
  of its own in the band, and hold then needs buffers placed and routed by
  an ECO. Flat timing across the hierarchy gives the same figures.
- The top's LVS found four shorts between top wires and the slices' own
  shapes. The top was laid out on the LEF of the slice's clock tree, whose
  obstructions end 0.167 um short of the routed slice's on its east side.
- The slice of record (s05) misses clock slew on one spare flop (132.6 ps
  against 60 ps at TT) and data slew on two pins of one net (0.325 ns
  against 0.32 ns). The tree stage now moves such flops to a leaf, which
  cleared the clock miss in s06, but s06's route came out 10.5 ps short of
  setup with slew misses at every corner.
- The top's spare reach misses two repair buffers added after placement, and
  one VDD strap at the east end of the top ends 17 um from its nearest feed
  point (project checks).
- The placed total is well above the planned 113,000 cells even with the
  lowest allowed merge table, because the top's port queues, reply slots and
  response queues make its own logic twice the estimate.
- Revision A1 exists as RTL (a patch in `eco/a1/`) and passes the sign-off bench, but
  its metal change on the A0 databases and its layout sign-off are not built.
- The bench's `walk_start` run fails on both revisions: a walk that starts in
  the cycle in which a slice takes a shootdown is neither marked nor held, and
  can read a page-table page that the driver reuses after `sd_ack`. It is
  listed in `signoff/pending`, so `make bench` fails until the design is fixed.

CI (`make ci`) passed from a clean clone of commit 8658cdd, seven steps in
17 minutes on a machine that was running two sign-off runs at the time.
Later commits change the top's sign-off configuration, whose early run and
lock and design checks were run again and pass, the pending list, the
records and this file.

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
| `make check-floorplan`, `make check-reset-x`, `make check-scan-shift`, `make check-unit`, `make check-slvt`, `make check-power-sources`, `make check-scan-shift-unit`, `make check-flat-timing` | the project's own checks; each has a `-rejects` target that must fail on a bad input |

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
