Edremit-TLB design review
=========================

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan. Each worked concrete cases through it and reported
the faults they could show. The plan was then fixed. A second pass over the
fixed plan added the cases in the second table. Two more faults were found
later, one while the queue depths were derived and one by the four-state reset
check, and they close the second table.

Every row names the test or run that covers it. A row whose test does not exist
yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A walk for VMID 2 has read levels 1 to 3 when a VMID 2 shootdown
       arrives. The page-walk cache clears at once, the walk's upper-level
       fills land afterwards, and a miss after ``sd_ack`` follows the stale
       level 3 pointer.
     - serious
     - Every walk in flight is marked PWC no-fill, fills carry the flag and are
       dropped on it, no walk starts during the shootdown, and the cache clears
       only after every slice is done with its fill channel empty.
     - message model; bench run ``shootdown`` (walk with fills in flight, then a
       miss after the ack)
   * - 2
     - Walk 5 has an L2 read outstanding at a reset. After the sweep a new
       walk 5 takes the old reply as its PTE.
     - serious
     - The L2 partner shares ``rst_mem_n`` and cancels its reads. The walker
       drops a reply whose tag has no outstanding read.
     - bench run ``reset`` (reset with reads outstanding)
   * - 3
     - One credit wire per port against per-slice queues: a burst of 16 misses
       to a slice in its sweep overflows a 4-deep queue, or 4 credits block the
       port.
     - serious
     - One FIFO per port, as deep as the port's credits. Head-of-line blocking
       is stated in the interface and the throughput goal uses ports p and p+4
       on slice p.
     - bench run ``credits`` (exhaustion during a sweep); bench run
       ``workload``
   * - 4
     - The SRAM read data is valid only in the cycle after the read. A way
       select in S3 returns another request's PPN.
     - serious
     - Compare and way select both in S2.
     - bench run ``credits`` (back-to-back hits to different sets); gate
       simulation of the routed slice in sign-off (run s04)
   * - 5
     - The centre of a 35 um band has about 690 usable tracks for about 970
       wires.
     - serious
     - Band of about 45 um sized from a centre-cut count, split request muxes,
       response buses along the band, page-walk cache at the east end.
     - centre-cut count in the plan; global route of the top, no overflow on
       any layer (run t05)
   * - 6
     - The home-map check from port 7 to a map at the west end takes about
       1,040 ps.
     - serious
     - Home map, its read ports and the decoder in the middle of the band.
     - placed timing of the top, +7.6 ps after placement repair (run t05); the
       P1 paths were not examined on their own
   * - 7
     - 56% at first placement grows to 60 to 69% after the tree, hold repair
       and spares.
     - moderate
     - Outline and ``MERGE_ENTRIES`` set against the placed count with growth
       allowed for, corrected after the first routed run.
     - run records s01 and s02 (slice outline and first placement); the routed
       slice reached 56.7% (run s04), over the target and listed as a miss
   * - 8
     - From slice 0 to the P3 register of port 7 takes 530 to 560 ps against
       a 0.50 ns budget, and a grant one cycle before the pop offers the same
       head twice.
     - moderate
     - Credit channels with a register on each side, response queues at the
       top, 0.70 ns outside on the slice's top-facing ports.
     - flat timing (``make check-flat-timing``, not run on routed netlists yet
       because the top is not routed); duplicate-response check in every bench
       run
   * - 9
     - A fill takes S1 while one request waits in S0, one sits in the P2
       register and one is granted. A one-entry S0 must drop one.
     - moderate
     - S0 is a queue with credits back to P2.
     - bench run ``credits`` (one hit per cycle with fills interleaved)
   * - 10
     - Entry E for VMID 2 and page X was allocated by ASID 7. A page
       shootdown naming ASID 9 leaves E unmarked, and a later ASID 9 request
       merges onto E and gets the old PTE.
     - moderate
     - Marking uses the merge key: a page shootdown marks VMID and VPN
       whatever the ASID, an ASID shootdown every entry of its VMID.
     - message model; bench run ``shootdown`` (two ASIDs on one page)
   * - 11
     - Hit latency counted between registers reads 7 where the pins see 8.
     - moderate
     - Latency defined at the pins, 8 as planned, one repeater flop allowed.
     - bench run ``workload`` (hit latency figure)
   * - 12
     - A sticky bounce flag decoded in each of the eight P1 stages needs 31 to
       48 spare gates.
     - moderate
     - One shared decoder and a single any-bounce strobe.
     - A1 gate count (revision A1 not built yet)
   * - 13
     - A spare flop on a gated leaf misses bounces when it becomes the A1
       flag.
     - moderate
     - Spare flops only on ungated ``clk_mem`` leaves.
     - floorplan and scan check, which traces each spare flop's clock to
       the ``clk_mem`` port (on the routed slice, 56 ungated leaves, run s04)
   * - 14
     - The kit's SRAM models OR each write into the old word and drive X with
       chip enable low, so the reset sweep leaves valid bits unknown.
     - moderate
     - The project writes behavioural models of all three macros.
     - every bench run uses them; four-state reset check
   * - 15
     - After a table-base write the page-walk cache still points into the old
       table.
     - minor
     - The write clears the cache, and the driver issues a VMID shootdown.
     - bench run ``config``
   * - 16
     - A bounce and the clearing read of the A1 flag in one cycle have no
       defined outcome.
     - minor
     - The read returns the old value and the flag stays set.
     - A1 bench case (revision A1 not built yet)
   * - 17
     - Valid bits and ASIDs sit in one-port macros, so a sweep takes two slots
       per set.
     - minor
     - Stated in the interface and counted in the lookup stall.
     - bench run ``credits`` (sweep stall)
   * - 18
     - Sign-off's utilization counts the SRAMs and reads about 74% for a 56%
       slice.
     - minor
     - The plan names the project's definition.
     - the project's floorplan check
   * - 19
     - With 0.40 ns at the slice the top had 50 ps for the L2 pin buffer,
       wire and skew.
     - minor
     - Slice L2 budget of 0.45 ns outside, 0.10 ns left at the top.
     - flat timing (``make check-flat-timing``, not run on routed netlists yet)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - Page X is the last page mapped by leaf table T. A walk for its unmapped
       neighbour Y has read the pointer to T and waits for its leaf read. The
       driver unmaps X and T and shoots down X. Y's walk is marked PWC no-fill
       only, ``sd_ack`` goes out, the driver reuses T for data, and the leaf
       read returns data that looks like a PTE.
     - serious
     - A slice reports done only when every walk in flight at the marking has
       finished. New walks are already held.
     - message model; bench run ``shootdown`` (walk in flight for a
       neighbour page)
   * - 21
     - In revision A1 a miss that read its set just before a fill, and then
       finds the fill's entry marked no-fill by an unrelated ASID shootdown,
       allocates and fills the same page into a second way. If the PTE has
       changed, two ways hit with different words.
     - serious
     - In A1 a miss keeps the retry when the no-fill entry has already written
       the lookup array. A0 keeps a per-entry written flag so that the change
       fits in 30 gates.
     - message model (A1 variant); A1 bench case (revision A1 not built yet)
   * - 22
     - A configuration write in the first cycle after reset reaches a decoder
       that is still in its retimed reset and is lost.
     - moderate
     - Configuration packets and bounces wait in the port queue until the
       decoder and the local reply path have left reset.
     - bench run ``reset`` (each opcode in the first cycle)
   * - 23
     - A home-map write followed at once by a translate on the same port: the
       translate's home check uses the old map, although packets on a port
       take effect in arrival order.
     - moderate
     - A configuration write governs requests sent after its acknowledgement.
       The order is free before that, and the reference model accepts either
       outcome.
     - bench run ``config``; reference model tests
   * - 24
     - Two rules for the first credits of a slice: the top starts with three
       and the slice sends three after its sweep, so six requests can reach a
       three-entry queue.
     - moderate
     - Internal sender counters reset to zero, and each receiver sends one
       credit per queue entry once it is out of reset.
     - pipeline model; bench run ``credits``
   * - 25
     - The credit loop of the slice input queue takes four cycles (P2
       register, slice input register, slice credit register, top credit
       register), so three entries give 0.75 lookups per cycle per slice and
       the unit cannot reach 3.8 hits per cycle.
     - serious
     - The slice input queue has four entries.
     - bench run ``workload`` (lookups per 1,000 cycles); run record b01
   * - 26
     - The response pin stage leaves reset with ``rst_mem_n`` while the
       slices are still in their retimed reset. After a four-cycle reset an
       empty response queue offered a slice's unknown ``valid`` to the port
       arbiter, so a response held from before the reset could go out and
       cost an L1 credit.
     - moderate
     - Each response queue offers nothing until the core reset has ended.
     - four-state reset check

Closure review
--------------

The first full pass through sign-off (runs s05, s06 and t06) and the changes
that followed it were reviewed in the same way. The first five rows come from
those runs, the sixth from a bench case written for revision A1, and the rest
from a review of the changed plan by a reviewer who saw only the requirements
and the plan. Rows 38 to 42 come from the runs of the second closure pass
(s08, t08, s09 and t09), and rows 43 to 45 from a rehearsal of revision A1's
metal change on the routed databases of s08 and t08. The rehearsal's scripts
ran outside make and were made on a branch whose commits are not in this
repository. They are not in the flow, except the cone search, spare mapping
and A1 synthesis, which the A1 stages took unchanged at commit 4becc5c.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 27
     - The slice's chains were stitched by location alone, so most scan
       neighbours sat on different clock leaves. The tree stage of s05 took
       4,053 hold buffers, about 3,200 of them on scan inputs, some 7% of the
       cell area.
     - moderate
     - The chains are stitched again after the tree, leaf by leaf, four
       chains of equal length.
     - probe on s05's placement (4,053 to 1,768 hold buffers at the tree);
       runs s07 and s08 (tree stage); scan shift check on the restitched
       chains
   * - 28
     - The top's register tree had its root and first levels in the channel
       between slices 1 and 2, pulled there by the spare flops below the
       band. The routed net to the east half ran around slice 2: hold
       -82 ps on 2,106 endpoints and port skew 83 ps (t06).
     - serious
     - Registers below the band hang from one tap per channel or end strip
       at the band's south edge, so the tree builder's H-tree spans the band
       alone.
     - probe on t06's placement; run t07 (tree in the band, 2,216 hold
       buffers at the tree against 5,602); sign-off clocks and slack of the
       top's recorded run
   * - 29
     - The top was laid out on the slice's tree-stage abstract, whose
       obstructions stopped at the core edge. The routed slice's wires reach
       0.167 um past it, and four top wires there shorted to them (t06 LVS).
     - serious
     - Every slice abstract covers the whole outline on M1 to M6. A project
       check compares the abstract that the top used with the routed
       slice's layout.
     - ``make check-abstract`` (fails on a core-only abstract); LVS of the
       top's recorded run
   * - 30
     - The slice's recorded run judged its GDS after a later rebuild of the
       final stage had rewritten it with a new header date, so the levels
       check found the top's copy different (t06).
     - moderate
     - GDS dates are fixed when the file is written, so a rebuild of the
       same layout gives the same bytes, and ``make signoff`` signs off the
       slice before the top on the same files.
     - levels check of the top's recorded run
   * - 31
     - The slice was routed at 54.2% against the 56% that the specification
       sets for die cost (s05).
     - moderate
     - The outline was set again from the cell area after the scan change:
       90.072 x 141.21 um.
     - the floorplan check on the routed slice (utilization)
   * - 32
     - A walk that starts in the cycle in which a slice takes a shootdown is
       neither marked PWC no-fill nor waited for by done. It can follow a
       cached pointer to a leaf table that the driver frees and reuses after
       ``sd_ack``, and a request accepted before the shootdown then gets a
       translation from the reused page.
     - serious
     - Walk starts are held in the marking cycle too (RTL change after
       freeze).
     - bench run ``walk_start`` (fails at offset 6 on every slice of the
       frozen RTL, passes after the fix)
   * - 33
     - The plan's floorplan still gave the die as 368 um wide, its centre as
       184 um and the top's area from 84 um slices, although the slices are
       built 90.072 um wide.
     - moderate
     - The plan gives the die as built (392.256 x 192.24 um, centre at
       196.128 um in the middle channel) and the band count's change for the
       top's chains.
     - "Edremit-TLB plan", section Floorplan; the top's floorplan check
   * - 34
     - The 56% of the new outline rests on the hold buffers that the scan
       change saves, which the plan did not show, and the plan's estimate of
       2,400 buffers on SRAM inputs disagrees with the measured split.
     - moderate
     - The routed utilization and the hold-buffer counts are given in the
       floorplan notes and the run records.
     - runs s07 and s08; "Slice floorplan", section Outline
   * - 35
     - The plan said the outline was frozen at RTL freeze, and then set it
       again.
     - minor
     - The plan says that the outline was set a last time before closure,
       and the locked limits hold it.
     - "Edremit-TLB plan", section Slice outline
   * - 36
     - Chain balance was not defined. Stripes of equal width hold different
       numbers of flops, because the SRAM block leaves less room in the
       middle stripes, and shift time follows the longest chain.
     - minor
     - Chains are cut by flop count, so they differ by at most one flop
       (slice 4 x 1,288, top 2,248 to 2,249 in run t07).
     - chain reports of the tree stage; scan shift checks
   * - 37
     - The spare flops below the band are on the southernmost top chain,
       which must leave its strip for them, about 140 um down a channel and
       back.
     - minor
     - The long hops are buffered by the repair that follows the
       restitching, and the chain order keeps each channel's flops together.
     - scan shift check of the unit; electrical checks of the top's recorded
       run
   * - 38
     - The router laid 60 to 70% of the clock wire on M2 and M3, at twice
       the resistance that the tree stage estimates. The top's gated
       registers came out 30 ps later on average than the ungated ones,
       which the tree had balanced within 3 ps, and the slices' routed
       latency rose 15 to 19 ps over their tree-stage views (s08, t08).
     - serious
     - Clock nets are routed on the upper layers: M3 and above in the slice,
       where M4 and above left one leaf east of the SRAM block without a
       vertical layer (s09, first route), and M4 and above at the top. The
       router holds only the nets that drive no register to this range
       (row 47).
     - clock reports of the routed top (``make unit-final-clock-reports``);
       clocks check of the slice's and the top's recorded runs
   * - 39
     - The top's H-tree trunk was one buffer driving two 100 um wires. On
       the global route its far end read 243 ps of slew and the slices'
       clock pins came 72 ps later at FF than the tree stage had balanced
       for, so the L2 feed-throughs missed hold (t09, first pass).
     - serious
     - A repeater halfway along each half of the trunk, placed by symmetry.
     - hold at FF of the top's recorded run
   * - 40
     - A placement repair buffer drove 89 loads of one way-select net over
       10 x 20 um and missed the slew limit once routed (s08).
     - moderate
     - The placement repair splits nets over 24 loads, at both levels.
     - electrical check of the slice's recorded run
   * - 41
     - A spare flop on one of the top's south taps ended a scan chain, so
       it was a port register of ``scan_out``, 66 ps before the others'
       mean at SS (t08).
     - minor
     - A chain ends on the last flop that is not a spare.
     - clocks check (port skew) of the top's recorded run
   * - 42
     - The buffer step of the hold ECO cannot route only its own nets: the
       detailed router visits every tile of the die in its first pass even
       when only a few nets lack wires (22 minutes on four threads for the
       slice), and a probe ended with spacing violations in untouched parts
       of the layout.
     - moderate
     - Open. Hold is met ahead of the route instead (margins of 15 ps at the
       tree and global route, clock wires on the upper layers), and the
       buffer step stays off.
     - not covered; listed in the README
   * - 43
     - The two terms that revision A1's slice change needs carry keep
       attributes in the RTL, but they have no loads in A0, and the
       floorplan step's dead-logic removal took them out with the twelve
       ``tlb_written`` registers (95 instances). Mapped onto spares from the
       A1 netlist, the change needs 769 gates and 12 flops, more than the
       slice holds.
       Kept to the tree stage by a dont_touch set ahead of the removal (a
       trial build of the slice at commit 0f60f61: 14 instances held, 92
       more instances kept, 55.5% after the tree against s09's 55.3%), the
       terms and registers survive, but the change still needs
       623 gates and no flops. Synthesis of the A1 RTL folds the allocate
       term into per-entry copies of the allocate logic, and the cone
       mapping substitutes whole A1 nets, so 16 of its 17 fixes rebuild a
       copy of 100 to 143 cells.
     - serious
     - Fixed in the RTL and the floorplan. A keep attribute on the net
       was not enough, since synthesis kept the net but let the entries
       read copies of its logic. The allocate, retry and retry-cause
       decision is now a module of its own that synthesis keeps, so the
       entries read its one allocate net and the A1 patch changes only that
       module. The floorplan holds the A1 terms and the ``tlb_written``
       flags with dont_touch, and dead-logic removal now takes 3 instances,
       none of them in the no-fill logic. Reviewed as rows 48 to 50.
     - the slice build of run s10; the A1 gate count of row 50
   * - 44
     - The sticky bounce flag of revision A1 collects a bounce from each of
       the eight ports, spread over 75 to 300 um of the band, into one spare
       flop. On spares the path misses setup at SS by 873 ps (routed and
       extracted on t08), and exchanging spares gained 115 ps.
     - serious
     - Fixed in the A1 RTL. The flag is set from the eight response pin
       registers, whose status field marks a bounce in the one cycle in
       which it is sent, so its set term starts at register outputs. A
       bounce now sets the flag at the edge after its response is
       registered at the pins, and a read in that cycle leaves it set. The
       cone mapping reads A0's inverted register outputs in place of
       inverters on the patch inputs.
     - the top's A1 stage on t15's tree stage (run a06: 25 gates and one
       flop, +3.1 ps of setup at SS on placement estimates); bench ``revision``
       (held reply and same-cycle parts); the earlier form in a05 (776 ps
       short) and on t08 (873 ps short routed)
   * - 45
     - Routing the patched nets leaves via landing pads on M1 at the spare
       pins, so the XOR of A0 and A1 through M1 would not be empty (101
       slivers in the rehearsal).
     - moderate
     - A0 carries a via and an M2 stub on every spare output and every
       output that drives nothing, and the change keeps A0's vias and the
       wiring that still serves each touched net, routing only between the
       kept pieces. On s12 the frozen check passes on V0 and M1 and the XOR
       through M1 is empty. A02 on s11 had added five vias.
     - sign-off's frozen check and ``make xor-a1-slice`` on A1 of s12 (run
       a04)
   * - 46
     - Band nets that the placement repair had buffered to the slew limit
       with a 20% margin came out up to 0.59 ns once routed (t09). The
       global router takes some of them far round the crowded middle of the
       band: a BUFx3 at 117 um from its five loads got 540 um of route
       guides, and the next gate took 609 ps (t10). Every net that the
       router lays again incrementally after a repair can detour the same
       way.
     - serious
     - Partly. Slew, load, setup and hold are repaired on the global
       routes' own parasitics, each repair followed by a full global route
       of every net (t10: setup -198.4 to -88.8 ps, slew misses 138 to 65
       at global route). The crowding of the band, which causes the
       detours, is not removed.
     - not covered; t10 stopped at global route, and the electrical and
       slack rows of the pending list stand
   * - 47
     - The global router applies the clock layer range only to clock nets
       that drive no register, so the top's leaves route on M2 and M3 with
       the signals. The register tree's leaves span up to 81 um, and a
       page-walk cache leaf of 80 um missed the clock slew limit at TT
       (88.9 ps, t09). Splitting every leaf over 30 um, as in the slice,
       loaded the parent nets to 445 ps of slew, and splitting those over
       60 um left a hold miss of 87 ps between two neighbouring port
       registers on opposite halves of the tree that the repair could not
       mend (t10, stopped at global route).
     - moderate
     - Open. The leaves must be clustered to a span that M2 can carry at
       the tree stage, where the balance is set, rather than split after it.
     - not covered; the clock slew row of the pending list

Review of the A1 preparation and the top's placement
----------------------------------------------------

The kept decision module of the slice (row 43) and two changes of the top
that were tried after run t10, a band raised to the outline's limit and a
lower placement density, were reviewed by reviewers who saw only the
requirements and the changed plan. Rows 56 and 57 come from the slice's
run s10 and row 58 from the top's run t11.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 48
     - The bench's A1 fault patch still edited the block term in
       ``slice_merge.sv``, which moved into the decision module, so it no
       longer applied and the one fault test of the A1 allocate rule was
       lost. Three line citations of the verification notes pointed at the
       wrong line after the move.
     - moderate
     - Fixed. The fault patch edits the decision module, and the citations
       follow the moved lines.
     - ``make bench-a1-faults`` (four faults caught, the run without a fault
       passes)
   * - 49
     - A0 leaves ``no_fill_written`` without a load, so no A0 timing check
       sees its cone. Before wires it arrives at 398.4 ps against 404.6 ps
       for ``match_only_no_fill``, and in A1 it feeds the allocate decision
       of all twelve entries. A1 can add only wire and spare gates, while
       A0's setup closed through threshold-voltage swaps that A1 cannot use.
     - moderate
     - Open. On the global route of s10 the A0 paths through the module
       hold +68.1 ps at SS, and ``no_fill_written`` arrives 22.6 ps before
       ``match_only_no_fill``. The rehearsal's patch (three spares of the
       nearest cluster, 10 to 12 um from the module) read -38.7 ps with its
       nets routed globally, and the two-gate patch at the module's input
       -1.0 ps. A1 needs more margin on this path in A0 or a spare set
       beside the module, which means one more A0 build of the slice.
     - the A1 rehearsal on the global route of s10 (setup at SS, not
       routed in detail)
   * - 50
     - Three of the A0 module's six cells (AND3, AOI211, AND2) have no spare
       of their type. Rebuilt from its six inputs on the spare types, the A1
       module takes 9 to 11 gates over at least three clusters, not the
       "under ten" of the plan. Patched at the module's input instead (a
       spare NAND2 of the two terms and a spare INV, with every load of
       ``match_only_no_fill`` moved to the INV), it takes two gates and is
       equivalent to the A1 module on all 64 input combinations.
     - minor
     - Plan amended to at most 11 gates by the module's cones and two at
       its input. The rehearsal's cone search on s10 rebuilt
       ``retry_cause[1]`` from a NAND2, an INV and a NOR2 (three gates, one
       fix for all 34 changed endpoints, proved equivalent to the A1
       netlist by ABC).
     - the A1 rehearsal on the global route of s10 (3 gates)
   * - 51
     - Raising the band to the outline's limit (50.49 um) adds 160 tracks,
       while the placed top has 1,327 nets across the centre line, 290 more
       than the plan's count. At the plan's 78% they would need a 57.3 um
       band and an 80,412 um2 die, over the limit. The extra demand comes
       from the placement: at a density of 0.50 the band's cells were packed
       into its middle and the west 60 um held 2 to 10% cells.
     - serious
     - The band stays at 45.09 um. Global placement is kept in the band by
       blockages over the channels, end strips and south margin, with a
       density of 0.40. Placed and routed globally at both heights, the
       taller band took the band's cells over 90% from 17.2 to 11.3% but
       gave no better setup at the first global route (-136.6 against
       -94.0 ps). The taller band was made on a branch whose commits are
       not in this repository and is not in the flow.
     - run t11 (placement and global route at both heights)
   * - 52
     - At 197.64 um the outline leaves the slice no room to grow by more
       than one site (a slice 0.108 um wider gives 77,739 um2), and the
       floorplan script never compares the die with the limit.
     - moderate
     - Not adopted, since the band stays at 45.09 um, where a slice up to
       92.9 um wide still fits. The floorplan's own check against the limit
       is not written.
     - not covered; the outline goal of sign-off
   * - 53
     - On the taller die the committed feed points (VDD at y = 5.12 + 20k um)
       leave each VDD strap's north end 11.44 um from a feed, over the
       10 um reach.
     - moderate
     - Not adopted with the band. The feed points follow the die through
       ``make power-sources`` if the outline changes.
     - not covered; the feed-point check
   * - 54
     - The integration notes gave the block as 368 x 192 um with pin groups
       of 46 um, the plan's figures, while the block is 392.904 x 192.24 um
       with groups of 49 um.
     - moderate
     - Fixed in the integration notes.
     - not covered by a check
   * - 55
     - The top floorplan note opened with a 395.7 um die and kept a track
       table for the 45 um band's plan figures.
     - minor
     - Opening corrected. The note's tables stay those of the 90.94 um slice,
       as it says.
     - not covered by a check
   * - 56
     - Ten of the slice's 410 port registers stood up to 58.1 ps from their
       mean at SS in s10 (limit 50 ps). On placement estimates the tree
       database already spreads them 48.6 ps. The last buffer of the tree
       builder's H-tree above the worst one stands 40 to 58 um from its six
       leaf buffers, so that subtree is late, and its leaf stage takes
       63.5 ps (77.5 ps routed) against 20 to 30 ps elsewhere. The leaf
       split at global route changes the spread by 0.1 ps.
     - moderate
     - Closed. The tree stage moves every tree buffer over 20 um from its
       loads' centroid onto it, delays early port leaves, and writes the
       port registers' spread. s11's sign-off reads 38.7 ps at the worst
       corner.
     - run s11, sign-off's clocks
   * - 57
     - The kept decision module, the kept A1 terms and more hold buffers put
       about 1% more cell area into the slice, which routes at 56.6% on
       s09's outline against the specification's 56%.
     - moderate
     - s11 widened the outline to 91.638 um and routed at 55.4%, under the
       floor. At 91.368 um s12 routes at 55.6% (row 60).
     - the floorplan check on the final database of run s12
   * - 58
     - The tree builder leaves the top's register leaves as strips up to
       104 um long over the band, far beyond its cluster diameter of 15 um.
       Hung from one tap per eighth of the band, the leaves shrink (half
       perimeter over 60 um: 20 to 4), but the taps are joined by the tree
       builder and the tree stage then needed 3,188 hold buffers against
       168. Those zone taps of t11 were made on a branch whose commits are
       not in this repository and are not in the flow.
     - moderate
     - Partly. Two taps per zone of equal flop count (free registers and
       clock gates) hang from a binary trunk along the band, the tree
       builder runs below the taps only, and early taps and clock gates get
       delay ahead of them. On t12's placement the misses between registers
       fell from 140 to 14 at SS and the leaves over 60 um from 21 to 5,
       but the hold repair still took 3,487 buffers against 4,888, because
       most of it serves input ports and the 15 ps margin. The 168 of t11
       came from a repair that had stopped short. Not yet routed.
     - run t13 (tree stage only)

Review of the slice's build s11
-------------------------------

The changes of the slice's build s11 (a wider outline, tree buffers moved
onto their loads, delay ahead of early port leaves, and 80 ps kept in hand
through the merge decision in the flow's mode) were reviewed by a reviewer
who saw only the requirements and the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 59
     - The utilization window of 55.5 to 56% cannot hold on both the placed
       and the routed slice, since the slice grows by about 60 um2 from the
       tree to the route.
     - low
     - No change. The floorplan check holds every database to 56% at most
       and only the routed one to 55.5% at least.
     - ``make check-floorplan`` (placed) and ``check-floorplan-final``
   * - 60
     - The routed area is predicted from one run's growth (s10), and the
       window is only 40 um2 wide at the new outline. New repairs after the
       tree could push the slice out of it either way.
     - moderate
     - s11 routed at 4,504 um2 against the 4,530 expected, under the
       floor. The outline was set again on s11's routed area plus the
       buffers that the kept repair adds (about 4,515 um2), which centres
       the window. s12 routed at 4,504 um2, 55.6%.
     - runs s11 and s12, floorplan check on the final database
   * - 61
     - At 91.638 um the slices stand 99.638 um apart, which is not a whole
       number of M3 or M5 pitches, so three of the four slices would have
       their pins off the top's tracks.
     - high
     - No change. The top's floorplan rounds every slice's x to the
       0.432 um grid and stops when a slice pin is still off the top's M5
       tracks, so the channels differ by up to 0.43 um.
     - the top's floorplan stage (run t12)
   * - 62
     - A load centroid can fall inside the SRAM block or far from a
       minority of loads, so a moved buffer can leave some clock pins with
       a slow edge, and it makes every leaf below it later.
     - moderate
     - The moves are listed in the tree stage's log (16 in s11), and the
       clock slew at every register pin is judged by sign-off at the
       typical corner: 29.9 ps in s11.
     - sign-off's clock slew on run s11
   * - 63
     - Delay ahead of a leaf costs hold on scan hops from an unchanged leaf,
       and ahead of a clock gate it would cost the gate's enable hold.
     - moderate
     - The buffers go ahead of leaf buffers only, below any clock gate. The
       flow's mode leaves scan enable free, so one repair covers the shift
       hops' hold with the functional paths. s11's sign-off passes hold in
       both modes at every corner (+3.1 ps), with 2,709 hold buffers
       against s10's 2,211.
     - sign-off's hold in both modes on run s11
   * - 64
     - Late port leaves are not mended. After the balance the latest port
       registers stand about 35 ps after the mean, and s10 gained 9.5 ps
       from the tree stage to sign-off, which leaves about 5 ps. The leaf
       split at global route and the typical and fast corners are not
       measured by the tree stage.
     - high
     - On s11's global route the latest port registers stood +36.6, +30.9
       and +28.3 ps after the mean at SS, TT and FF, and sign-off read
       38.7 ps at the worst corner, inside the limit. A remedy for late
       leaves (a stronger or better placed parent) is open.
     - sign-off's port skew on run s11
   * - 65
     - One mean arrival for every corner would hide hold at the fast corner
       on input paths and make output hold too strict, and the top would
       inherit the error.
     - low
     - No change. The budgets name a reference register nearest the mean
       at every corner, so the latency term follows each corner.
     - flat timing across the levels at SS and FF
   * - 66
     - The 80 ps kept for revision A1 is set only in the flow's mode, so
       sign-off never checks it, and the exception could match nothing on a
       flat database or more pins than intended.
     - moderate
     - The slack through the decision's outputs at the full period is
       measured on the routed slice at SS and written in the run record:
       +107.5 ps in func mode on s11, and +27.5 ps in the flow's mode,
       whose required time is exactly 80 ps earlier. The exception matched
       the module's six output pins.
     - run s11 record
   * - 67
     - The 80 ps and the spare count rest on one rehearsal: a larger patch
       from the A1 netlist or farther spares on the new outline would need
       more, and the spares are 2 to 3% of the cells only at the slice's
       real count.
     - moderate
     - A1 change 1 on s11 took two spare gates at the decision module's
       input, 12.3 um from the farthest cell they drive, with +37.8 ps of
       setup through the patch at SS. The 792 spares are 2.6% of s11's
       30,367 cells.
     - A1 change 1 on s11 (run a02)

Review of the top's port-stage lead
-----------------------------------

A lead for the top's port stage (pin registers and port queues clocked
ahead of the other registers, to cut the hold buffers behind the inputs)
was reviewed by a reviewer who saw only the requirements and the changed
plan, and was then tried at the tree stage in run t14. It is not taken. The
change was made on a branch whose commits are not in this repository and is
not in the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 68
     - The pin registers and the queues' clock gates hang from one port
       tap, so the queue words stand a gate and its tree after the pin
       registers. With a 50 ps lead the pin registers would stand about
       43 ps before the mean, and with the leaves' spread past the 50 ps
       port skew limit.
     - high
     - The clock gates moved to a tap of their own without a tree. Even
       so, trial b put the earliest pin register 48.3 ps before the mean at
       SS. The lead is not taken.
     - run t14, port spread at SS and FF
   * - 69
     - The port stage found by following buffers misses the inputs behind
       the synchronous reset gate (``pin_valid``, ``credit_in``),
       ``sd_req_valid`` and ``scan_in``. Those registers would stand later
       than before and need more hold delay.
     - moderate
     - The trials also took every register and clock gate of the request
       ports by name. The other inputs stay as in t13, since the lead is
       not taken.
     - run t14
   * - 70
     - A target taken with the port stage's lead added rises, so the other
       taps are delayed and the port stage is not advanced, and latency
       grows.
     - moderate
     - Both targets were tried. The latency is set by the slices' insertion
       delay either way (six or seven buffers at the root), but with the
       lead added to the target (trial c) 52 of 134 taps and gates stayed
       late and the lead was not reached.
     - run t14
   * - 71
     - The budgets' reference register is chosen before the balance, so it
       can be a port-stage register that later moves by the lead.
     - moderate
     - The trials read the constraints again after the balance. The flow's
       t13 tree moves no register group against the others, so it is
       unchanged.
     - run t14
   * - 72
     - Scan hops from a port-stage leaf to a later leaf carry the lead into
       their hold check, and the restitch by strips alternates the groups
       along each chain.
     - moderate
     - Seen: the worst hold before repair in both trials is such a hop
       (-93.3 and -89.7 ps against t13's -71.3 ps). Not mended, since the
       lead is not taken.
     - run t14
   * - 73
     - Paths from the queue head to the reply slot, to the credit output
       register and to the decoder, and from the shootdown data registers
       to the slices, lose hold by the lead.
     - moderate
     - Not measured separately. Not mended, since the lead is not taken.
     - none (not measured)
   * - 74
     - Output registers and the slice boundary stand later by the mean's
       shift, about 20 ps, which costs output setup and the slices' hold.
     - low
     - Not taken. The slices are balanced against the mean of all the top's
       registers, as in t13.
     - flat timing across the levels
   * - 75
     - An SRAM clock of the page-walk cache could hang from a port-stage
       leaf and arrive by the lead early.
     - low
     - Not taken. The SRAM clock attachment is unchanged.
     - run t14

Review of the top's A1 change from the pin registers
----------------------------------------------------

A design review of the changed plan for the top's A1 change, in which the
sticky bounce flag is set from the eight response pin registers, found the
cases below. Each was decided on the RTL. Rows that only a layout run can
settle name the stage check, whose run on A0's routed top is owed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 76
     - A pin register that kept its last flit while its port is idle would
       set the flag in every cycle after one bounce, and every read would
       report it. Equivalence cannot see this, since both netlists ignore
       the valid bit.
     - serious
     - Answered from the RTL. The pin data register loads the grant's OR of
       flits in every cycle, which is zero when nothing is granted, and the
       valid register loads the same grant, so outside reset the data is
       zero whenever valid is low. A0's netlist is proved equivalent to that
       RTL. No qualifier is added. The interface now states the zero.
     - bench check in every run that the data is zero while valid is low,
       and bench ``revision`` (one bounce, 50 idle cycles, reads 20 cycles
       apart return 1 and 0); fault ``fault_pin_hold`` is caught
   * - 77
     - A decoder that held a read valid while its reply waits would clear
       the flag before the reply takes its value.
     - serious
     - Answered from the RTL. The command register is loaded from a one-hot
       grant that pops the queue, so a command is valid for exactly one
       cycle, and its reply enters the reply slot at the end of that cycle
       unconditionally. A read waits at its queue head, with no effect,
       until the slot has room.
     - bench ``revision``: a read whose reply waits 12 cycles for an L1
       credit, and one held behind a full reply slot while a bounce is sent,
       both return 1; fault ``fault_clear_early`` is caught
   * - 78
     - The setup slack of the set term and of the read path into the reply
       slot rests on placement estimates of other databases, not on A0's
       routed top.
     - serious
     - Open. The stage times every patch pin at SS and FF in both modes on
       extracted parasitics and fails on any miss, but no A0 routed top
       exists yet, so the run on it is owed and not yet made. The last
       rehearsal on t15's placement estimates gave +30.8 ps at SS (3.1 ps
       in a06).
     - ``make eco-a1-unit`` (owed on A0's routed top); rehearsal a06
   * - 79
     - The compares load the status bits of the response pin registers,
       which drive north pins with a 500 ps output budget.
     - moderate
     - Partly answered. The stage takes every patch input from the pin
       register's own net and fails if only a port net is offered, and it
       picks spares near their inputs. The output paths, slew and
       capacitance on those nets are judged by the A1 top's sign-off, whose
       run on A0's routed top is owed. The top has no Liberty view, so its
       hand-off netlist and parasitics carry the change.
     - stage check on patch inputs in ``make eco-a1-unit``; A1 top sign-off
       (owed)
   * - 80
     - The count of 25 gates rests on an unstated spare mix and may leave
       out the reset gate, the read qualifier and the read mux input.
     - moderate
     - Answered. The count is the mapped patch from the A1 netlist, reset
       and read mux included, proved equivalent, and the stage fails above
       30 gates or on any flop count other than one. The count on A0's
       routed top is owed.
     - spare limit check in ``make eco-a1-unit`` (owed on A0's routed top);
       25 gates in a06
   * - 81
     - The flag's spare flop could sit behind a clock gate, and its reset
       and scan hop are not stated.
     - moderate
     - Answered. The stage fails unless the flop's clock reaches ``clk_mem``
       through buffers alone. The synchronous reset is a gate of the mapped
       patch, and the flop's scan hop is timed in shift mode at SS and FF.
       Equivalence, the scan shift through that chain and the hold figures
       on A0's routed top are owed.
     - clock check and shift-mode timing in ``make eco-a1-unit`` (owed)
   * - 82
     - With two readers, a read sent after a bounce was sampled can return 0
       because another port's read was executed first.
     - moderate
     - Fixed in the interface: reads are reported in the decoder's order,
       the flag must have one reader per unit, and the one-reader guarantee
       is stated.
     - bench ``revision`` (two ports read 0 to 2 cycles apart after one
       bounce, exactly one returns 1); model test of both orders; fault
       ``fault_read_keeps`` is caught
   * - 83
     - A read that waits for the decoder could report a bounce whose request
       arrived after it on the same port.
     - moderate
     - Answered from the RTL. The bounce waits behind the read in the in-
       order port queue and cannot pop in the cycle in which the read
       executes, so it reaches the pins at least three cycles after the
       read. The interface now gives the reason.
     - bench ``revision`` (the other seven ports keep the decoder busy,
       eight skews, the read returns 0); model test; fault
       ``fault_p1_bounce`` is caught
   * - 84
     - A reset in mid-traffic could lose or report a stale bounce, and an X
       pin register could make the flag unknown.
     - moderate
     - Answered from the RTL. The pins load zero from the third cycle of
       reset, and the flag is held clear until two cycles after reset ends.
       The interface names ``rst_mem_n``, states that a held bounce is
       discarded and that a reset must follow scan.
     - bench ``revision`` (reset 0 to 9 cycles after a bounce and with one
       held in its slot, read in the first cycle after reset returns 0;
       fault ``fault_flag_no_reset`` is caught); ``make check-reset-x-a1``
       with its rejects
   * - 85
     - The plan does not give the status codes or show that bits 63 to 61 carry
       the status in every flit.
     - moderate
     - Answered. ``ST_BOUNCE`` is 2, every response is one flit with its status
       in bits 63 to 61, and no payload reaches them. The interface says so.
     - elaboration check in the bench that ``ST_BOUNCE`` is not zero (seen to
       stop a build in ``make bench-a1-faults``); bench ``revision`` with
       all-ones payloads; model test of every code
   * - 86
     - A driver cannot tell A0 from A1 by reading 0x02.
     - moderate
     - Fixed in the interface: a probe from the reset state, one bucket
       homed elsewhere and one bounce, reads 1 on A1 and 0 on A0. No
       revision bit is added. Writes to 0x02 are acknowledged and ignored in
       both revisions.
     - bench ``revision`` on both revisions (``make bench``, ``make
       bench-a1``); model test of both
   * - 87
     - Reusing tied spare inputs could change M1, and a merged unit XOR
       could compare A0's slice with itself.
     - moderate
     - Open. The frozen check, DRC and ``make xor-a1-unit`` on the merged
       units are owed on A0's routed top. The unit's A1 layout merges A1's
       slice by its own path. A check that the slice cell in the A1 unit's
       GDS equals the A1 slice is not written.
     - ``make xor-a1-unit`` and sign-off's frozen check (owed)
   * - 88
     - The interface wording promised a report per bounce and did not cover
       a read that meets a bounce with the flag at 0.
     - minor
     - Fixed in the interface: a read returns 1 when one or more bounces
       have left the pins since the previous executed read or reset, and in
       the same-cycle case the flag is set after the read.
     - bench ``revision`` same-cycle sweep (fault ``fault_clear_wins``);
       model test of three bounces and one report
   * - 89
     - Hold on the shortest path from a pin register to the flag is not
       shown.
     - minor
     - Open. The stage judges hold at FF and SS on every patch pin in both
       modes. On t19's routed top, on placement estimates, hold through the
       patch reads +50.9 ps at FF and +117.4 ps at SS, but the stage stopped
       on setup (-221.6 ps) before its route, so the routed figure is owed.
     - ``make eco-a1-unit`` timing; run a07 (estimates only)
   * - 90
     - The slice patch still retries a miss on a written no-fill entry, and
       its bound and cost are not shown.
     - minor
     - Answered. The exception and its reason are in the interface under
       Lookup and miss handling. The retry lasts until the written entry has
       answered its waiters. The change took 2 gates on s12's routed slice.
     - bench ``revision``: the miss sent again under four back-to-back page
       shootdowns must end within 16 attempts and 300 cycles; run a04
   * - 91
     - The ECO's report after its threshold-voltage swaps leaves out the
       swapped cells' nets, so its figures after the swaps are not the
       layout's.
     - moderate
     - Open. The extraction after the swaps, in the session that made
       them, holds 46,725 of the final SPEF's 48,632 nets, and the worst
       slew nets were among those left out. The decisions of the swap
       rounds and the written database are not affected; sign-off reads the
       layout. A fresh extraction in a session of its own gives sign-off's
       slow-corner figures exactly (t21). Its script was made on a branch
       whose commits are not in this repository and is not in the flow.
     - run t21 (``flow/lib/eco_extract.tcl``)
   * - 92
     - Twenty repeaters in t19's top drive nothing: the placement repair
       buffered scan hops that the stitching after the tree replaced.
     - minor
     - In the flow from commit 2736a1c. The hook before the global route
       removes repeaters that drive nothing, and then their drivers if
       those drive nothing either. On t19's tree-stage database the removal
       finds exactly the 20. No top has been routed with it yet, and the
       first run with it is t25.
     - run t21; runs t24 (not routed) and t25 (owed); ``make check-unit``
       spare reach (fails on t19)
   * - 93
     - The flat check counted the slices' registers into the mean clock
       arrival of the top's port budgets, since its session has no
       database to tell a hardened block's registers.
     - moderate
     - Fixed: the flat session keeps the top's own registers, as sign-off
       does at the level. On t19 func SS setup reads +2.3 ps instead of
       -10.8 ps. The hold miss of -1.6 ps at FF into u_slice2 stays.
     - ``make check-flat-timing`` and its reject cases on t19
   * - 94
     - The top's A1 change cannot meet setup on a routed top: the read of
       register 0x02 passes through two spare NAND gates placed on the
       decoder's read select, the band's longest path.
     - major
     - Open. On t19 the patch misses setup at SS by 221.6 ps on placement
       estimates after seven spare exchanges, and its held route finds no
       room for an M2 patch (a07). From commit 2736a1c the flow's own mode
       keeps 150 ps in hand on every path from the decoder's command
       register and into the reply slots' bit 0 (the slice keeps 80 ps for
       its change the same way). A reserve on bit 0 alone missed the patch,
       whose select of register 0x02 comes from the address decode for the
       banks' clock gates (t22: -101.1 ps); with the decode covered the
       rehearsal on the tree stage passes at +35.8 ps (t23). No top has
       been routed with the reserve yet. The first run with it is t25, and
       the A1 change on it is owed.
     - ``make eco-a1-unit`` on t19; runs a07, t22, t23;
       ``make eco-a1-unit-estimate`` on t23's tree stage
   * - 95
     - A detailed route cannot start again from the top's written routed
       database, so no routed ECO that adds cells can run as a stage of its
       own.
     - major
     - Open. On t19's route-stage output, before fill and with no change,
       the router's first pass finds 253 markers of its own checker and
       stops on a scan-enable pin without an access point (DRT-1231); the
       route stage had ended its own session with none. The same happens
       after the fill cells and after the swaps. With the stopped pin's net
       unrouted and the route started again in the same session, the router
       passed that pin, stopped on two other scan pins a pass later, and
       then stalled near 1,700 markers, since it keeps a stopped try's
       markers. Cells are therefore added in the stages that make them (the
       tree stage and the global route's repair, in the flow from commit
       2736a1c), and the routed ECO keeps to threshold-voltage swaps. The
       step of t21 that adds cells after the route was made on a branch
       whose commits are not in this repository and is not in the flow.
     - run t21, its probes without the step, its retries
   * - 96
     - The floorplan's scan swap makes every flop anew, so a constraint on
       a flop's pins in the flow's own mode reaches placement as a bare
       ``set_max_delay`` that applies to no path.
     - moderate
     - Fixed in the flow from commit 2736a1c. The floorplan script reads
       the constraints again right after the scan swap, and the floorplan
       rule copies them afresh. In t22 the hooks before global placement
       and before the placement repair read them again instead. No top has
       been routed with the fix yet, and the first run with it is t25.
     - run t22
   * - 97
     - The spare-reach grid stepped 5 um from the core's west edge and had
       no column in the east end strip, so twelve repair buffers there
       stood up to 75.3 um from a spare cluster.
     - minor
     - Fixed in the flow from commit 2736a1c. The grid's last column and
       row stand on the core's far edges. On t22's tree stage every cell is
       within 22.1 um of a cluster, with spares at 2.57% of instances. No
       top has been routed with the fix yet, and the first run with it is
       t25.
     - run t22; ``scripts/check_unit.tcl`` spare reach on t22's tree stage
   * - 98
     - The south taps' leaves run along the margin under the slices, and
       spare flops at their far ends missed the clock slew limit at TT
       (85.1 ps on t19).
     - minor
     - Met. The tree stage gives every flop over 45 um from its leaf's
       driver a buffer beside it (from commit 2736a1c), and the routed top
       t26 passes sign-off's clock slew at every corner in both modes.
     - run t26, sign-off clock slew at TT
   * - 99
     - A fresh global route of t19's final global-route database reads
       306 pins over the slew limit, and the routed band nets read about
       twice their global-route slew (net10151 203 ps against 448 ps
       routed), so no slew margin at the global route singles them out.
     - moderate
     - Open, smaller. From commit 2736a1c the global route stage ends with
       one more slew and load repair on the final routes. The routed top
       t26 misses the limit on 3 pins at SS (worst 329.5 ps), against 19
       on t19 (448 ps), all BUFx2 drivers of broadcast nets into the slice
       pins that the ECO had already swapped to SLVT.
     - run t26, sign-off slew
   * - 100
     - A fill reads its victim in S1 from the stored replacement state,
       which hits and fills write only from S3, so two walks of one set
       whose fills come one or two cycles apart fill the same way, and the
       first line is lost. A third or fourth page of the set ending with
       them is lost the same way.
     - fault
     - Fixed in the RTL: the victim takes the S3 update of its set and a
       fill's or clear's update in S2, oldest first, and a fill behind a
       lookup of its set in S2 waits one cycle with no lookup issued.
       The slice was laid out again on the repaired RTL (s14).
     - bench run ``fill_pairs``, which fails on the RTL before the repair;
       run s14
   * - 101
     - The plan's stage table gave the replacement update in S2, "all
       registered", while the text gave it in S3. Built as the table
       reads, an update formed in S2 from a state that an older update had
       not yet reached would drop that update, and a third update in flight
       would go unseen by the victim.
     - minor
     - The state of a set is written at the end of S3 from its stored
       value, which by then holds every older update, so two updates are
       in flight and both are taken by the victim. The table now gives the
       update in S3.
     - bench run ``fill_pairs`` (fills one, two and three cycles apart)
   * - 102
     - The wait costs a slot whenever a fill follows a lookup of its set,
       which in bursty traffic is often a second miss to the page being
       filled. A slice needs 950 lookups per 1,000 cycles, so 25 waited
       fills per 1,000 cycles would use up its spare slots.
     - minor
     - Measured, with no limit set, since the plan gives none. The probe of
       ``make bench`` counts the fills that wait. In the warm-up of
       ``workload`` (512 fills per slice from waves of misses over every
       set) no fill waited. In the bursts of ``fill_pairs``, a new page of
       one set every 40 cycles requested 16 times, 18 to 32 of 74 fills per
       slice waited in 3,000 cycles, 6.0 to 10.7 per 1,000 cycles on both
       revisions, and fills and waits together took 31 to 35 slots per
       1,000 cycles against the 50 spare. A fill waits at most one cycle,
       since no lookup enters the waiting slot.
     - bench runs ``workload`` and ``fill_pairs`` (figures with the lookup
       probe of ``make bench`` and ``make bench-a1`` only)
   * - 103
     - A fill that lands between an invalidate read and the clear that its
       compare selects could take the way that the clear then empties, and
       lose a line that the shootdown does not cover.
     - minor
     - Not possible in the RTL: the invalidate sequence locks fills out from
       the grant of its first read to its last write. Settled by reading
       the sequencer; no bench case forces a fill into that window.
     - ``rtl/slice_invalidate.sv`` read; bench run ``shootdown``
   * - 104
     - The no-fill flag and the written flag must be taken when the fill is
       granted, not when it first asks for the slot, or a marking in the
       wait cycle would still write the array (A0) or set ``tlb_written``
       (A1).
     - minor
     - Both are taken at the grant. ``fill_pairs`` times an ASID shootdown of
       another ASID so that the marking falls in a fill's wait cycle. The
       fill writes nothing, and a waited fill writes only from a take one
       cycle later than one that does not wait (2 against 1 cycles after
       the leaf reply on every slice, both revisions). A page shootdown in
       the wait leaves the written flag clear, so in A1 none of the misses
       that meet the marked entry is retried with cause 0 (six per slice
       in A0). Each check fails on a lookup array copy that takes the
       flags in the wait cycle.
     - bench run ``fill_pairs``; ``make bench-lookup-faults``
   * - 105
     - The victim now passes two set compares and two tree updates on its
       way to the SRAM write enables in S1, and the fill's grant takes a set
       compare too, so setup at SS may be lost there.
     - moderate
     - Met: on the signed-off slice the worst path into an SRAM write
       enable runs from the walker's fill set through the state select
       with +32.3 ps at SS, and the slice's worst setup path is elsewhere
       (+7.1 ps).
     - run s14, setup at SS
   * - 106
     - The replacement state has no reset; a fill before the set's first
       clear would read an unknown state.
     - minor
     - The reset sweep clears every set before the slice sends its first
       credits, and a clear writes state zero. The four-state reset check
       runs on the repaired RTL.
     - ``make check-reset-x``
   * - 107
     - The plan did not say what a clear or a no-fill fill does to the
       replacement state, which the forwarding has to copy.
     - minor
     - A clear sets the state to zero and a no-fill fill updates nothing,
       in the forwarding as in the write; the plan now says so.
     - bench run ``fill_pairs``; bench run ``shootdown``
   * - 108
     - The global route's setup repair can stop in its incremental route
       with GRT-0229, an edge usage of 65,535 (a count below zero), and no
       database of the stage is written.
     - major
     - Open. t25 stopped so after 900 of 2,000 iterations at -66.8 ps, as
       t12 had; t19 with the same repair steps did not, and neither did
       t26 on s14's views, which went on to a clean detailed route. The
       cause in the router was not looked into, nor whether the idle
       repeaters removed just before the stage play a part.
     - runs t25 and t26
   * - 109
     - The repaired slice routes at 54.8% on the released outline, under
       the floorplan check's floor of 55.5% and the specification's 56%,
       because its cells take 71 um2 less than s13's.
     - minor
     - Open. A narrower outline changes the slice's abstract and the top's
       die, so it waits for the next slice run.
     - run s14; ``scripts/check_floorplan.tcl`` on the final database
   * - 110
     - The slices' Liberty views give their input pins no max_transition,
       and their setup and hold constraints are scalar. A long top net into
       a slice pin can then have any slew without a repair or a sign-off
       slew miss, and the views time it with the constraint of a sharp
       edge. On t26, 287 slice input pins are over 320 ps at SS (worst
       1207 ps at ``u_slice0/pwc_rsp_data[18]``, a 69 fF net driven by a
       BUFx4), and flat timing reads -131.8 ps of setup on that pin's
       register where the views read +69.7 ps.
     - major
     - Closed. The views give every input ``max_transition : 320``, and
       the released slice views of s14 carry it. t27, laid out on them, has
       no slice input over the limit in sign-off, and flat timing passes
       (setup +0.3 ps at SS).
     - project flat timing on t26 and t27; sign-off slew on t26 with the
       limited views and on t27
   * - 111
     - The slices' Liberty views give each output one clock-to-output arc,
       the late arrival of the slice's own analysis, and the top applies its
       early derate to that figure. In flat timing the slice outputs arrive
       8 to 12 ps sooner at FF and 15 to 24 ps sooner at SS, since early
       analysis takes the low end of each pin's capacitance range, so the
       top's flow and sign-off read hold from the slices that much better
       than the layout has it. On t26 flat timing missed hold at FF by
       2.6 ps on 13 endpoints from slice 1's ``pwc_req_data``.
     - major
     - Mended in the top's routed ECO, which judges hold with an early
       cell derate of 0.885 on the slice instances (0.95 less the largest
       gap, 6.8% of the arc); on t26's route flat hold at FF goes to
       +3.6 ps. The views still carry the late arc only, since
       ``write_timing_model`` writes no early model.
     - run e01; project flat timing on t27 (hold +4.0 ps at FF)
