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

**Status: on the present RTL the slice `tlb_slice` is signed off in
both revisions, A0 and A1. The top `tlb_unit` is routed on it and misses
sign-off on the clock slew limit at 11 spare flops and the data slew limit
on the five loads of one net; revision A1 of the top is not made.**
The RTL was repaired after both levels had signed off: a fill's victim in
the lookup array could repeat the way that a fill one or two cycles ahead
of it had taken, and lose that line (review row 100). The victim now takes
the replacement updates still in the lookup pipeline, and a fill behind a
lookup of its set waits one cycle. The bench's run `fill_pairs` fails on the
RTL before the repair and passes after it, and all twelve runs pass on both
revisions. The repaired slice, s14, ends its recorded sign-off
`SIGNOFF PASS` with 28 checks passed (setup +7.1 ps at SS, hold +10.4 ps,
port skew 28.1 ps, clock slew 37.6 ps, IR drop 0.91%, mutants 26 of 30 and
19 of 20), and its routed views are the top's released views. It routes at
54.8% on the released outline, under the project check's floor of 55.5%
(review row 109). Revision A1's change on s14 takes two spare gates, is
equivalent to the resynthesised A1 netlist, keeps +29.2 ps of setup
through the patch at SS, its XOR against A0 through M1 is empty, and its
recorded sign-off ends `SIGNOFF PASS` with 29 checks passed (a08).

The top of record is t27, laid out on s14's views with a 320 ps slew limit
on every slice input. It routed with no router violation and ends its
routed ECO at +2.8 ps of setup at SS and +4.0 ps of hold at FF in func
mode. The project's flat timing, with the slices' netlists and
parasitics, passes in both modes (setup +0.3 ps at SS, hold +4.0 ps at FF);
the routed ECO now judges hold from the slice outputs with an early derate
on the slices (e01, review row 111). Its recorded sign-off ends
`SIGNOFF FAIL` with 27 checks passed (slack in both modes at every corner,
port skew 24.8 ps, IR drop 1.26% at 216.6 mW, DRC, LVS, equivalence,
mutants); it fails the clock slew limit at TT on 11 spare flops (84.1 ps
against 60 ps) and holds open the data slew limit at SS on the five loads
of one net (335.7 ps against 320 ps). No slice input is over the limit.
The top's A1 change now meets setup through its patch on placement
estimates (+78.2 ps at SS on t27, a spare search in place of a greedy
exchange, a10); its detailed route stayed at five violations and was
stopped (a11), so A1 of the top has no database, sign-off, XOR or views. Figures come from the runs named in the
last column, whose records in `runs/` give their commits.

![The routed slice, run s14](runs/s14_tlb_slice_routed.png)

![The routed top, run t27](runs/t27_tlb_unit_routed.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slice +7.1 ps; top +2.8 ps on its views, +0.3 ps in the project's flat timing | s14, t27 |
| hold | SS and FF, 8 ps uncertainty | slice +10.4 ps; top +4.0 ps at FF, +20.0 ps at SS on its views, +4.0 ps at FF in flat timing | s14, t27 |
| port skew | at most 50 ps about the mean | slice 28.1 ps; top 24.8 ps | s14, t27 |
| slew | 320 ps on data, 60 ps on register clock pins at TT | slice passes (clock 37.6 ps); top misses on 5 data pins at SS (worst 335.7 ps, the loads of one net) and on the clock pins of 11 spare flops (worst 84.1 ps) | s14, t27 |
| hit latency at the pins | at most 9 cycles | 8 cycles, checked exactly by the bench | bench `workload` |
| lookups per 1,000 cycles | at least 3,800 | 4,000 | bench `workload`, b01 |
| placed cells | about 113,000 | over: 29,640 standard cells per routed slice as the SLVT check counts them, 52,308 in the top (t09) | s14, t09 |
| slice utilization | 56% routed, spares included | 54.8% routed, under the floorplan check's 55.5 to 56% (55.6% in s12) | s14 |
| channels between slices | at most 10 um | 7.992 um each | t19, t25 |
| SLVT share | at most 32% of cells | slice 19.0%, top 6.8% | s14, t27 |
| spare cells | 2 to 3% of instances, within 25 um of every cell | slice 2.38% of instances (783 cells); top 2.49% of instances, every cell within 21.7 um of a spare cluster, 300 spare flops | s14, t27 |
| static IR drop | 1.5% per rail in the slice, 1.5% at the top | slice 0.91% at 49.0 mW; top 1.26% on VDD, 1.24% on VSS at 216.6 mW | s14, t27 |
| outline | at most 13,130 um2 (slice) and 77,700 um2 (unit) | slice 91.368 x 141.21 um (12,902 um2); die 397.44 x 192.24 um (76,404 um2) | s14, t27 |

The kit's SRAMs have typical timing views only, so every slack on a path
through an SRAM, the SRAM power and the IR drop that follows from it are
estimates.

## What is closed and what is open

Closed at this commit:

- Interface specification, plan, integration notes, floorplans and the design
  review table (`doc/`), with closure rows 27 to 110 from the runs, the
  changed plans, the A1 rehearsals and the review of the replacement repair.
- RTL of both levels at full size, with the SRAMs and clock gates behind
  wrappers and the project's own SRAM models. After RTL freeze two changes
  were made, each on a failing bench case: walk starts are held in the
  cycle in which a slice marks its walks for a shootdown, and a fill's
  victim takes the replacement updates still in the lookup pipeline.
- The self-checking testbench: twelve runs pass on the RTL of both
  revisions. The `shootdown` run now waits for each kind's translates before
  the next remap, since a retried translate could outlast it and get the
  newer entry, which the general rules allow. `fill_pairs` also counts the
  fills that wait behind a lookup of their set (6.0 to 10.7 per 1,000 cycles
  in its bursts) and puts a shootdown's marking in that wait (review rows
  102 and 104). The slice's mutant scores at the repaired RTL reach their
  bars, 26 of 30 and 19 of 20 (s14), with the
  five survivors of "Edremit-TLB verification".
  The unit's scores at this RTL are 28 of 30 and 18 of 20 (CI's function
  check at commit 16b2dee), with the four survivors listed there too.
- Revision A1 RTL as a patch (`eco/a1/`), the reference model and protocol
  models with the A1 rules, A1 bench cases and sign-off configurations for
  the logic checks.
- Protocol models (`make model`) and the reference model (`make model-test`).
- Both levels to GDS with no router violation, an ECO of threshold-voltage
  swaps for setup, slew and hold on extracted parasitics, fill, and GDS with
  fixed dates, so that a rebuild gives the same bytes (s13).
- The slice on the repaired RTL (s14): recorded sign-off `SIGNOFF PASS`, 28
  checks passed; SLVT 19.0% and the scan shift through its four chains pass
  on the project's checks. Its routed LEF and slow and fast Liberty are
  committed as the top's released views (`views/tlb_slice`), and
  `make check-slice-views` passes on them.
- Revision A1 of the slice on s14 (a08): two spare gates, equivalent to the
  resynthesised A1 netlist, +29.2 ps of setup at SS and +75.3 ps of hold at
  FF through the patch, XOR through M1 empty; its recorded sign-off ends `SIGNOFF PASS` with 29
  checks passed. A0 carries an
  M1-to-M2 via and M2 stub on every spare output, and the A1 change keeps
  A0's vias and routes only between kept pieces (a04).
- The top on the repaired slice's limited views (t27): routed with no
  router violation; after its routed ECO, setup +2.8 ps at SS and hold
  +4.0 ps at FF in func mode. Sign-off passes 27 checks, slack at every
  corner in both modes, port skew, LVS, DRC, equivalence and IR drop among
  them (SIGNOFF FAIL on clock slew, data slew open). The project's flat timing
  passes in both modes at both corners, and the top check passes with every
  cell within 21.7 um of a spare cluster and SLVT at 6.8%. The flow that
  made it holds the A1 read reserve in the flow's own mode, the
  constraints read again after the floorplan's scan swap, the spare-reach
  grid on the core's far edges, buffers beside far clock sinks, idle
  repeaters removed ahead of the global route, a last slew repair at its
  end, and a routed ECO that reads the parasitics into each corner,
  repairs setup until it is met, and judges hold from the slice outputs
  with an early derate of 0.885 on the slices (e01, review row 111).
- The slice views give every input a 320 ps slew limit, so the top's
  repair buffers long nets into the slices (review row 110).
- Hand-off views of A0's top: `make views-unit` builds the LEF, the SS, TT
  and FF Liberty models and a self-contained SDC for each of `func` and
  `shift`, beside the GDS, netlist and parasitics, from t27's final
  database, and `make check-views-unit` passes on them; its rejects case
  fails on six edited views (v01).
- Earlier closure changes, each with its run: chains restitched by clock
  leaf, the top's register tree kept in the band, one slice abstract for
  every top stage, spare clusters over the free core, a fanout limit of 24,
  hold margins of 15 ps, clock nets on the upper layers, the top's repair on
  its global routes and its hold mend (s07 to s13, t07 to t19).

Open:

- The top's sign-off (t27): the clock slew limit at TT on the clock pins
  of 11 spare flops (worst 84.1 ps at `spare_130_flop1`, against 60 ps;
  clusters 130 and 137 at 83 to 84 ps, clusters 6 to 9 at 60.6 to 63.0
  ps), which the buffers beside far clock sinks do not cover in this
  placement, and the data slew limit at SS on the five loads of one net
  (335.7 ps, `net11090` from a BUFx3 already at SLVT). Both need changes
  before the detailed route, since the routed ECO keeps to
  threshold-voltage swaps because a detailed route of the written
  database stopped on scan pins without access point (t21).
- Revision A1 of the top: with the spare search of a10 the change meets
  setup through its patch on t27's placement estimates (+78.2 ps at SS,
  +62.9 ps of hold at FF), and the held route gets past the M2 patches
  that stopped a09. On t27 its detailed route stayed at five violations through 28 passes and was stopped (a11). So A1's top has no sign-off, XOR or
  hand-off views yet, and release 1.0 waits on it.
- The slice views carry only the late clock-to-output arc, so the top's
  flow and sign-off read hold from the slices 8 to 12 ps better at FF than
  flat timing; only the routed ECO allows for it (review row 111).
- Slice utilization 54.8% routed, under the check's floor (review row 109).
- The top's global route can stop in the setup repair with GRT-0229 (t25,
  review row 108); t26 and t27 did not, and the cause was not looked into.
- The ECO's report after its swaps leaves out the swapped cells' nets, so
  its post-swap figures are not the layout's (review row 91).
- 87% of the top's first global-route overflow (t19) lay on edges of no
  capacity along the slices' north edge; buffers above the slice pins
  removed it but not the global route's swing of 70 to 120 ps from one full
  route to the next (t20), so the change is not in the flow.
- The hold ECO's buffer step cannot route only its own nets (review row
  42), so hold is repaired ahead of the route and the step stays off.
- The placed total is well above the planned 113,000 cells, because the
  top's port queues, reply slots and response queues make its own logic
  twice the estimate.
- The A1 stages' RTL copy (`build/a1/rtl.stamp`) and netlists follow file
  dates, not content, so a fresh checkout runs the A1 slice stage again;
  it gave a08's spare gates and slack again here.

No script or patch of an ECO or a metal change became unneeded with the
repaired slice: the slice's A1 change and the top's A1 stage run on it as
they are, at this commit.

CI (`make ci`) passed from a clean clone of commit 52c2582, seven steps in
about 24 minutes on a loaded machine. The later commits change only the
records, the review table, the integration notes, the pending list and
this file.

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
| `make bench` | builds the testbench with Verilator, with the lookup probe bound in, and runs every test |
| `make a1-rtl`, `make bench-a1`, `make bench-a1-rejects`, `make bench-a1-faults` | the revision A1 RTL copy under `build/a1/`, the bench on it, the A1 cases on the A0 RTL, and eleven faults in the A1 copy; the last two must fail the A1 cases |
| `make bench-lookup-faults` | three faults in a copy of the A1 lookup array (no wait behind a lookup of the set, both flags or the written flag taken in the wait cycle) and two sweeps moved off the wait cycle; each must fail `fill_pairs` |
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
