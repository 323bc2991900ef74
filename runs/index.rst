Runs
====

Every run that decided something has a record here. Figures come from the
run named in the first column, made from the commit or branch that its
record gives.

Slack is at the SS corner in mode ``func`` unless a record says otherwise.
Utilization is the project's measure (standard cells over core less SRAM
area). A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - `s01 <s01_slice_outline.rst>`_
     - slice
     - floorplan (failed)
     - --
     - --
     - --
     - --
     - --
     - 84 x 141 um, cells do not fit
   * - `s02 <s02_slice_placement.rst>`_
     - slice
     - placement with repair
     - +29.2
     - 0
     - +10.8
     - --
     - --
     - 99.79 x 141.21 um, 27,769 cells, 47.7%
   * - `s03 <s03_slice_tree_and_route.rst>`_
     - slice
     - clock tree, global route, detailed route (failed, then rerun)
     - -0.12
     - -0.12
     - +5.3
     - 0
     - --
     - 92.77 x 141.21 um, 36,123 instances, 56.7%
   * - `s04 <s04_slice_route.rst>`_
     - slice
     - detailed route, ECO, sign-off
     - +5.6
     - 0
     - +7.9
     - 0
     - 0
     - 92.77 x 141.21 um, 56.7%
   * - `t01 <t01_top_placement.rst>`_
     - top
     - placement with repair, global route
     - -1.2
     - -2.3
     - (before the tree)
     - 0
     - --
     - 368 x 192 um, 46,185 instances
   * - `t02 <t02_top_placement.rst>`_
     - top
     - placement, global route
     - +4.8
     - 0
     - -0.3 (ideal clock)
     - 0
     - --
     - 395.71 x 192.24 um
   * - `t03 <t03_top_clock_tree.rst>`_
     - top
     - clock tree (global route stopped at pin access)
     - +0.6
     - 0
     - -0.1
     - 0 (router alone)
     - --
     - 395.71 x 192.24 um, 3,729 hold buffers
   * - `t04 <t04_top_rehearsal.rst>`_
     - top
     - global route (repair stopped)
     - -109.8 at global route
     - -8,476
     - --
     - 0
     - --
     - 403.06 x 192.24 um, spares 2.70%
   * - `t05 <t05_top_route.rst>`_
     - top
     - detailed route (stopped in its second pass)
     - -86.9 at global route
     - -16,392
     - -0.0 (after the tree, estimate)
     - 0
     - 23,442 after the first pass
     - 403.06 x 192.24 um, 132 spare clusters
   * - `s05 <s05_slice_outline_route.rst>`_
     - slice
     - outline 94.068 um wide, detailed route, ECO, sign-off
     - +5.0
     - 0
     - +1.7
     - 0
     - 0
     - 94.07 x 141.21 um, 31,692 cells, 54.2%
   * - `s06 <s06_slice_tree_fix.rst>`_
     - slice
     - clock tree to ECO again, registers off trunk nets
     - -8.1
     - --
     - +1.1
     - 0
     - 0 router
     - 94.07 x 141.21 um
   * - `t06 <t06_top_route.rst>`_
     - top
     - detailed route, ECO, GDS, sign-off
     - -7.6
     - -12.6
     - -82.4
     - 0
     - 0 router, 4 LVS shorts
     - 408.24 x 192.24 um, 141 spare clusters
   * - `s07 <s07_slice_leaf_chains.rst>`_
     - slice
     - ECO, final and views (RTL before the walk-start fix)
     - +3.9
     - 0
     - +3.0
     - 0
     - 0 router
     - 90.072 x 141.21 um, 55.3% routed
   * - `t07 <t07_top_tree_in_band.rst>`_
     - top
     - global route (stopped in detailed route)
     - -82.1 (router estimate)
     - -11,418
     - -21.3
     - 0
     - --
     - 392.256 x 192.24 um, 2,216 hold buffers at the tree
   * - `s08 <s08_slice_closure.rst>`_
     - slice
     - sign-off (OPEN: slack, electrical)
     - +9.4
     - 0
     - -0.8 (FF)
     - 0
     - 0
     - 90.072 x 141.21 um, 55.0% routed, 31,875 cells
   * - `t08 <t08_top_closure.rst>`_
     - top
     - sign-off (OPEN: slack, clocks, electrical, levels)
     - -6.4
     - -20
     - -54.1 (SS)
     - 0
     - 0 router, 0 LVS shorts
     - 392.256 x 192.24 um, 48,569 cells, 137 spare clusters
   * - `s09 <s09_slice_closure.rst>`_
     - slice
     - sign-off (PASS)
     - +7.2
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 90.234 x 141.21 um, 55.6% routed, 32,791 cells
   * - `t09 <t09_top_closure.rst>`_
     - top
     - ECO and final, partial sign-off (slack, electrical, clocks, levels)
     - -21.8
     - --
     - -24.0 (SS)
     - 0
     - 0 router
     - 392.904 x 192.24 um, 52,308 cells
   * - `t10 <t10_top_global_route_repair.rst>`_
     - top
     - global route with repair (stopped before detailed route)
     - -88.8
     - -3,559
     - -19.6
     - 0
     - --
     - 392.904 x 192.24 um, 65 slew misses at global route
   * - `s10 <s10_slice_kept_decision.rst>`_
     - slice
     - sign-off (recorded), port skew over at SS and TT
     - +8.2
     - 0
     - +9.0
     - 0
     - 0
     - 90.234 x 141.21 um, 56.6% routed
   * - `a01 <a01_slice_metal_change.rst>`_
     - slice A1
     - metal change on s10, routed and extracted
     - +6.3
     - 0
     - +9.0
     - --
     - --
     - s10's layout, 2 spare gates
   * - `s11 <s11_slice_port_skew.rst>`_
     - slice
     - sign-off (recorded), slew over on 48 scan-enable pins at SS
     - +13.8
     - 0
     - +3.1
     - 0
     - 0
     - 91.638 x 141.21 um, 55.4% routed
   * - `s12 <s12_slice_buffers_kept.rst>`_
     - slice
     - sign-off (recorded), SIGNOFF PASS
     - +5.1
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 55.6% routed, 4,504 um2 of cells on 91.368 x 141.21 um
   * - `s13 <s13_slice_rebuilt.rst>`_
     - slice
     - sign-off of s12's inputs built again (not recorded), SIGNOFF PASS
     - +5.1
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - the same figures as s12
   * - `s14 <s14_slice_replacement_repair.rst>`_
     - slice
     - sign-off (recorded) on the repaired lookup replacement, SIGNOFF PASS
     - +7.1
     - 0
     - +10.4
     - 0
     - 0
     - 54.8% routed (under the check's 55.5%), 4,338 um2 of cells on 91.368 x 141.21 um
   * - `a02 <a02_slice_metal_change_s11.rst>`_
     - slice A1
     - sign-off (recorded) of the metal change on s11, frozen M1 and slew over
     - +37.8 through the patch
     - --
     - +92.8 through the patch at FF
     - --
     - --
     - s11's layout, 2 spare gates
   * - `x01 <x01_xor_slice_s11.rst>`_
     - slice A1
     - XOR against A0 through M1 on s11, five M1 slivers
     - --
     - --
     - --
     - --
     - --
     - s11's layout, 0.000972 um2 of M1 differs
   * - `a03 <a03_slice_frozen_m1.rst>`_
     - slice A1
     - metal change on s11 with A0's spare stubs, frozen and layout checks; with min-area patches the stage stops at its own route check
     - +32.3 through the patch
     - --
     - +95.1 through the patch at FF
     - --
     - 0 (deck); 3 LEF-rule items, 2 corner items after the patches
     - s11's layout with 460 output stubs, 2 spare gates
   * - `a04 <a04_slice_metal_change_s12.rst>`_
     - slice A1
     - sign-off (recorded), SIGNOFF OPEN on one routing corner, then SIGNOFF PASS with the stage's route check
     - +41.6 through the patch (+5.1 overall)
     - 0
     - +88.6 through the patch at FF
     - 0
     - 0 (1 corner on M3 before the check)
     - s12's layout, 2 spare gates, XOR through M1 empty
   * - `a08 <a08_slice_metal_change_s14.rst>`_
     - slice A1
     - metal change on s14, sign-off (recorded), SIGNOFF PASS
     - +29.2 through the patch
     - --
     - +75.3 through the patch at FF
     - --
     - --
     - s14's layout, 2 spare gates, XOR through M1 empty
   * - `t11 <t11_top_placement.rst>`_
     - top
     - global route with repair, on the tree-stage views of s10 (not routed)
     - -87.6
     - --
     - +5.4
     - 0
     - --
     - 392.904 x 192.24 um, 48 slew misses at global route; band 50.49 um and a tap per zone tried
   * - `t12 <t12_top_on_s11_tree_views.rst>`_
     - top
     - global route (stopped, GRT-0229)
     - -224.6 (first route)
     - --
     - -93.0 (first route)
     - --
     - --
     - 4,888 hold buffers at the tree stage; on s11's tree-stage views
   * - `t13 <t13_top_trunk.rst>`_
     - top
     - tree stage (two trials), global route of trial 2 with its repairs
     - -61.2
     - -3,478.8
     - +13.4
     - 0
     - --
     - 3,487 hold buffers at the tree stage against t12's 4,888; balanced trunk to zone taps
   * - `t14 <t14_top_port_lead.rst>`_
     - top
     - tree stage (two trials), not taken
     - -0.1 (tree stage)
     - --
     - -93.3 and -89.7 (before repair)
     - --
     - --
     - 2,991 and 3,571 hold buffers against t13's 3,487; port stage 50 or 30 ps ahead
   * - `t15 <t15_top_on_s12_views.rst>`_
     - top
     - first global route on s12's tree-stage views (repairs not finished)
     - -131.2 (first route)
     - --
     - -60.0 (first route)
     - --
     - --
     - 4,118 hold buffers at the tree stage
   * - `t16 <t16_top_decoder_box.rst>`_
     - top
     - first global route, decoder in a box at the band's centre (stopped, not taken)
     - --
     - --
     - --
     - 51,212 tracks after 25 extra iterations
     - --
     - 3,884 hold buffers at the tree stage
   * - `t17 <t17_top_on_routed_slice_views.rst>`_
     - top
     - global route with repairs on s12's routed views; detailed route lost with the machine
     - -76.2 (after repairs)
     - --
     - +12.6 (after repairs)
     - --
     - --
     - 4,266 hold buffers at the tree stage, 16 slew misses at global route
   * - `t18 <t18_top_second_slew_repair.rst>`_
     - top
     - global route with repairs, a second slew repair after setup (not routed)
     - -53.0 (after repairs)
     - --
     - -29.1 (after repairs, hold repair stalled)
     - --
     - --
     - 16 slew misses at global route
   * - `t19 <t19_top_hold_mend.rst>`_
     - top
     - routed, ECO and final; recorded sign-off `SIGNOFF OPEN`, 27 passed (slew and clock slew open)
     - +5.1 (sign-off, SS); -120.0 routed before the ECO; -190.2 at global route
     - 0.0 (sign-off)
     - +1.6 (sign-off, FF)
     - 0
     - 0
     - 19 slew misses at SS on eight nets, worst 0.448 ns; 486 threshold-voltage swaps in the ECO
   * - `t20 <t20_top_slice_feeds.rst>`_
     - top
     - global route with repairs, a buffer above each slice pin of the broadcast nets (not taken)
     - -49.7 (after repairs); -121.3 on a fresh global route of the same database
     - -1,937.0 (after repairs)
     - +8.2 (after repairs)
     - 0
     - --
     - first-route overflow 1,925 against t19's 32,040; 13 slew misses at global route
   * - `t21 <t21_top_routed_eco.rst>`_
     - top
     - routed ECO step on t19 for slew, far clock sinks and slice-input hold (stopped in the detailed router, not taken)
     - +5.1 before the step (its own extraction, equal to sign-off's SS)
     - 0.0 before the step
     - +0.8 before the step
     - --
     - 109 router-checker markers in t19's routed database (180 to 230 by 160 to 192 um)
     - 8 slew buffers, 5 clock buffers and 6 delay buffers placed; DRT-1231 at 40% of the first pass in five tries; with each stopped pin's net unrouted the router stopped on other scan pins, then stalled at 1,724 violations
   * - `t22 <t22_top_a1_read_margin.rst>`_
     - top
     - placement and clock tree with a 150 ps flow-mode reserve on the reply slots' bit 0 and spares in the east end strip; A1 rehearsed on it (-101.1 through the patch)
     - -0.0 (flow mode, placement estimates)
     - -0.0
     - +15.0
     - --
     - --
     - 45,075 cells at the tree stage, 149 spare clusters (2.57%), every cell within 22.1 um of one
   * - `t23 <t23_top_a1_decode_reserve.rst>`_
     - top
     - placement and clock tree with the reserve on every path from the decoder's command register; A1 rehearsed on it (+35.8 through the patch)
     - 0.0 (flow mode, placement estimates)
     - 0.0
     - +15.0
     - --
     - --
     - 45,478 cells at the tree stage, 4,098 hold buffers; reply slot bit 0 at +222.6 ps
   * - `t24 <t24_top_closure_candidate.rst>`_
     - top
     - placement, tree and global route (left unfinished) with the A1 reserve, east-strip spares, far clock sinks buffered, idle repeaters removed and a last slew repair
     - 0.0 after the tree (flow mode, placement estimates)
     - 0.0 after the tree
     - +15.0 after the tree
     - --
     - --
     - 45,489 cells and 4,101 hold buffers at the tree stage; A1 rehearsal +35.8 ps at SS
   * - `t25 <t25_top_flow_changes_again.rst>`_
     - top
     - global route stopped in its setup repair (GRT-0229), on s13's views
     - -66.8 (in the repair)
     - -7,456.5
     - -48.0 (before hold repair)
     - 0 (first route)
     - --
     - tree stage 0.0 / +15.0, 4,100 hold buffers, every cell within 22.3 um of a spare cluster
   * - `t26 <t26_top_on_s14.rst>`_
     - top
     - final, on s14's views; sign-off fails the slew limit on 3 pins at SS, flat timing -131.8 ps
     - +5.0
     - 0.0
     - +3.6 (FF)
     - 0 (first route)
     - 0 (router)
     - router clean in 2 h 12 min; ECO 528 swaps; every cell within 22.2 um of a spare cluster; SLVT 6.8%
   * - `t27 <t27_top_on_limited_views.rst>`_
     - top
     - final, on s14's views with the input slew limit; flat timing passes; sign-off fails clock slew on 11 spare flops, data slew open on 5 pins at SS
     - +2.8
     - 0.0
     - +4.0 (FF)
     - 0 (first route)
     - 0 (router)
     - router clean in 1 h 55 min; ECO 353 swaps; every cell within 21.7 um of a spare cluster; SLVT 6.8%
   * - `a05 <a05_unit_metal_change_rehearsal.rst>`_
     - top A1
     - metal change rehearsed on t15's tree stage, placement estimates, not routed
     - -776.0 through the patch
     - --
     - +48.4 through the patch at FF
     - --
     - --
     - t15's placed top, 27 spare gates and 1 spare flop, XOR through M1 empty (unrouted)
   * - `a06 <a06_unit_bounce_flag_from_pin_registers.rst>`_
     - top A1
     - flag set from the response pin registers, rehearsed on t15's tree stage, placement estimates, not routed
     - +3.1 through the patch
     - --
     - +30.5 through the patch at FF
     - --
     - --
     - t15's placed top, 25 spare gates and 1 spare flop, equivalent to A1
   * - `a07 <a07_unit_metal_change_on_t19.rst>`_
     - top A1
     - metal change on t19's routed top (failed: setup on estimates, then no room for an M2 patch)
     - -221.6 through the patch (-511.5 before the spare exchange)
     - --
     - +50.9 through the patch at FF
     - --
     - --
     - 25 spare gates and 1 spare flop; worst path the decoder's read select into a reply slot
   * - `a09 <a09_unit_metal_change_on_t26.rst>`_
     - top A1
     - metal change on t26e's routed top (failed: setup on estimates, then no room for an M2 patch)
     - -77.2 through the patch (-327.4 before the spare exchange)
     - --
     - +31.5 through the patch at FF
     - --
     - --
     - 25 spare gates and 1 spare flop; worst path the flag's set path from a response pin register through six spare gates
   * - `a10 <a10_unit_metal_change_bounce_tree.rst>`_
     - top A1
     - metal change on t26's routed top with planned spares (held route made, detailed route ended from outside twice)
     - +56.7 through the patch on estimates
     - --
     - +60.7 through the patch at FF on estimates
     - --
     - --
     - 25 spare gates and 1 spare flop; worst path the read mux; held route past the M2 patches
   * - `a11 <a11_unit_metal_change_on_t27.rst>`_
     - top A1
     - metal change on t27's routed top with planned spares (detailed route stuck at 5 violations, stopped)
     - +78.2 through the patch on estimates
     - --
     - +62.9 through the patch at FF on estimates
     - --
     - 5 (stopped)
     - 25 spare gates and 1 spare flop; 91 min-area patches in the held route
   * - `b01 <b01_throughput.rst>`_
     - unit RTL
     - bench
     - --
     - --
     - --
     - --
     - --
     - 3,200 to 4,000 lookups per 1,000 cycles
   * - `m01 <m01_mutants.rst>`_
     - both
     - mutants
     - --
     - --
     - --
     - --
     - --
     - slice 20 of 30, unit 23 of 30 caught at first
   * - `p01 <p01_protocol_models.rst>`_
     - protocol
     - model check
     - --
     - --
     - --
     - --
     - --
     - 4 runs pass, 9 broken rules fail
   * - `v01 <v01_top_views_rehearsal.rst>`_
     - top
     - hand-off views on a placed top (rehearsal)
     - --
     - --
     - --
     - --
     - --
     - 1,702 signal pins; three models and two SDCs pass the views check, GDS and SPEF absent
   * - `e01 <e01_top_eco_slice_output_hold.rst>`_
     - top
     - routed ECO and final again on t26's route, slice outputs judged as flat timing reads them; flat timing passes hold
     - +4.0 (on the final's parasitics; t26 +3.9 so read)
     - 0.0
     - +3.6 (FF; flat timing +3.6)
     - --
     - --
     - 530 swaps, two of them the H-tree buffers of slices 0 and 1; setup from slice 1 at SS +38.6 to +14.9
