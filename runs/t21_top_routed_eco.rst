t21: a routed ECO step for slew on t19's top, stopped by the router
===================================================================

The run was made on a branch whose commits are not in this repository, and
the step is not in the flow. It started from t19's routed database (the flow
at main repeats t19; its database was kept from the previous session), with
twelve threads for each ECO session and the released views of the routed
slice s13. The step did not finish: its detailed route stopped five times on
the same pin. The layout of record stays t19.

What the step is for
--------------------

t19's sign-off fails the slew limit on 19 pins at SS on eight nets whose
drivers the ECO had already swapped to SLVT, and the clock slew limit at
TT (60 ps) on 10 spare-flop clock pins. The ECO stage only swaps threshold
voltages, which keeps every wire. The new step (``flow/lib/eco_slew.tcl``,
after the swaps) adds cells and routes only the touched nets:

- a BUFx6f (SLVT) halfway to the farthest load of each net that still
  misses slew, taking every load past that point;
- a BUFx4f beside each register clock pin over 60 ps at SS, taking the
  leaf's sinks within 10 um (at SS the spare flops read about 4 ps more
  than at TT, and only spare flops are over 60 ps at SS);
- a delay buffer (BUFx2) at each slice input with under 6 ps of hold on
  the slices' views and at least 30 ps of setup, since t19's flat analysis
  read -1.6 ps of hold into u_slice2 where the views read +1.6 ps;
- optionally, the removal of repeaters that drive nothing (see below).

Found on the way
----------------

The ECO's own report after its swaps leaves nets out. ``eco_timing.tcl``
extracts a second time after the swaps, in the session whose incremental
global route and swaps have changed the database in memory. That SPEF holds
46,725 nets against the final SPEF's 48,632; the 1,907 missing ones are the
nets of the swapped cells (and the spare outputs, which get their wires
only later). The worst slew nets were among them, so the ECO's figures
after its swaps (t19: +5.9 ps setup) are not the layout's. A fresh
extraction of the same database in a session of its own
(``flow/lib/eco_extract.tcl``) gives exactly the sign-off's slow-corner
figures: setup +5.1 ps, the same 19 slew pins, worst 447.554 ps on
``_57263_/C1``::

    eco extract: routed, extracted
    worst slack max 5.1
    worst slack min 0.8
    _57263_/C1        320.000  447.554 -127.554 (VIOLATED)

Metal fill adds up to 6% to the capacitance of the eight nets, and the
worst pin reads 447.554 ps both before fill (this extraction) and in the
final SPEF, so the ECO's search takes the libraries' limits as they stand. A design-wide ``set_max_transition`` 10 ps under the limit picked
161 nets instead of 8, most of them nets into slice pins, which the slices'
views leave free.

Repeaters that drive nothing: t19 holds 20 (12 BUFx4f on spare flops'
outputs in the channels and the east end strip, 8 BUFx16f on scan inputs
in the band). The placement repair buffered scan hops that the stitching
after the tree later replaced. Three of them are among the 12 cells beyond
the spares' 25 um reach; the other nine are live repeaters on the scan hop
and scan enable between the band and the south margin's spare flops, which
run up the east end strip where there is no cluster.

The flat check's port budgets: the flat session has no database, so
sign-off's port budget helper counted the slices' registers into the mean
clock arrival and took a register in u_slice2 (514 ps at SS) as reference
against the top's mean of 445 ps. The check now keeps the top's own
registers, as at the level (merged into main; t19 func SS setup -10.8 to
+2.3 ps, and the check still rejects its two bad inputs).

The decisions of the step on t19::

    eco slew: 19 pins over the limit
    eco slew: 6 slice inputs under 6 ps of hold slack
    eco slew: net10151, driver place10152, 5 of 5 loads to eco_slew_1 at 178.8 161.6 um (farthest load 123.2 um)
    eco slew: net10863, driver place10864, 2 of 3 loads to eco_slew_5 at 205.1 147.9 um (farthest load 225.6 um)
    ...                                   (8 nets in all)
    eco slew: 15 register clock pins over 60 ps
    eco slew: spare_131_flop1/CLK at 88.9 ps, 1 sinks of clknet_2_1_0_clknet_south_tap_2 to eco_clock_1 at 149.5 3.6 um
    ...                                   (5 buffers in all)
    eco slew: u_slice2/pwc_rsp_valid hold 0.8 ps, setup 692.5 ps: a delay buffer at its pin
    ...                                   (6 in all, five on u_slice3's req_data)

The route
---------

The detailed router, started on a database whose nets keep their wires,
runs its first three passes in its incremental mode, which routes only nets
without wires; each pass still visits the whole die (pin access 3.6 min,
each tenth of the first pass about 2 to 3 min on twelve threads). Five
tries stopped at the same place::

    Completing 20% with 0 violations.
    Completing 30% with 390 violations.
    [ERROR DRT-1231] Pin u_response_crossbar.xbar_rsp_data\[267\]$_DFF_P_/SE does not have access point

==========================================  =====================  =======================
try                                         fillers                result
==========================================  =====================  =======================
1: every filler removed and placed again    all placed again       DRT-1231 at 40%
2: only decaps beside new cells removed     kept                   placement failed (5 delay buffers)
3: fillers beside new cells, buffers moved  kept                   DRT-1231 at 40%
   out of the slices
4: as 3, idle repeaters kept                kept                   DRT-1231 at 40% (388 violations)
5: as 4, and the 319 nets on the 791        kept                   DRT-1231 at 40% (1,343 violations)
   markers of the router's checker over
   the whole die lose their wires too
==========================================  =====================  =======================

The pin's net (``net12728``, a scan-enable fanout) is not touched by the
step. The router's own checker, run on t19's routed database before any
change (``drt::check_drc`` over 180 to 230 um by 160 to 192 um), finds 109
violations there, the same on the database before and after the swaps::

     12 Corner Spacing
     70 Lef58EolKeepOut
      5 Lef58SpacingEndOfLine
     15 Metal Spacing
      7 Min Width

The route stage had ended with 0 violations in its own session, and
sign-off's DRC passes t19. So the written routed database, read back by the
router, holds markers in the band's middle that the router then tries to
repair, and that repair meets a pin it cannot reach. Not traced further:
whether the markers come from the write and read of the routed database or
from the fill-cell step after the route (``5_3_fillcell``).

The fifth try takes the nets on every marker of the router's checker (run
over the whole die in the same session, after the new cells were placed)
out of the incremental pass's skip list by removing their wires. The
router stopped at the same pin and point, so the stop does not come from
those markers alone.

Probes without the step
-----------------------

To find whether the step's changes matter, ``detailed_route`` (the same
arguments, eight threads) was started on three databases of t19 with no
change at all: the database after the ECO's swaps, the routed database
before them (after the fill-cell step), and the route stage's own output
before the fill cells (``5_2_route.odb``). All three stopped the same way::

    Completing 20% with 0 violations.
    Completing 30% with 253 violations.
    [ERROR DRT-1231] Pin u_response_crossbar.xbar_rsp_data\[267\]$_DFF_P_/SE does not have access point

So the stop does not come from the step, the swaps or the fill cells: the
route stage's database, read back in a new session, carries 253 markers
of the router's checker where the route stage ended its own session with
none, and the router's repair of them cannot reach that pin. The ECO's
extra markers (388 against 253) are the new cells' nets before they are
routed.

Retries with the stopped pin's net unrouted
-------------------------------------------

A later commit of the same branch takes the workaround for DRT-1231
that the sign-off tool's notes on closing give: the stopped pin's net loses its wires too, keeping
its guides, and the route starts again. The step now catches the error in
its own session, reads the pin from the router's log, removes that net's
wires and routes again, up to six times (``ECO_ROUTE_TRIES``). The
checker's markers are no longer routed again (try 5 above). The whole ECO
stage ran again from t19's routed database, twelve threads::

    eco slew: 8 buffers on data nets, 5 on clock leaves and 6 at slice inputs added, 0 repeaters removed, 34 nets routed again
    eco slew: try 1 stopped on u_response_crossbar.xbar_rsp_data\[267\]$_DFF_P_/SE; its net net12728 loses its wires
    eco slew: try 2 stopped on u_response_crossbar.gen_queue\[0\].u_queue.gen_entry\[0\].word\[26\]$_DFF_P_/SE; its net net12551 loses its wires
    eco slew: try 2 stopped on gen_port\[2\].u_port.u_queue.gen_entry\[0\].word\[37\]$_DFF_P_/SI; its net net14972 loses its wires

==============  ==================================  ============================================
try             router passes                       result
==============  ==================================  ============================================
1               first pass to 40%                   DRT-1231 on net12728's SE pin (as before)
2               1,664, then 1,065 violations        DRT-1231 on two more scan pins in the third
                                                    pass (one SE, one SI), about an hour in
3               2,344, 1,736, 1,724 violations      stopped by hand in the fourth pass, 80 min
                                                    in: no convergence
==============  ==================================  ============================================

Unrouting the stopped pin's net does get the router past that pin, but
the next pass stops on another scan pin elsewhere in the band. In one
session the router also keeps the markers of the stopped try: try 2 began
with the 388 markers of try 1, and try 3 began with 2,344, so its passes
stayed near 1,700 where try 2 had fallen to 1,065. Each pass visits the
whole die (about 27 min on twelve threads). A fourth try in a new session
with all three nets unrouted was not made, since each new stop came on a
pin that no earlier pass had flagged.

Outcome
-------

The slew, clock slew and slice-input hold fixes stay open on t19, which
stays the layout of record. With every detailed route that starts from the
written database stopping on some scan pin, the fixes move to the stages
where the cells are made: the tree stage buffers the far clock sinks, the
hook before the global route removes the idle repeaters, and the global
route ends with one more slew and load repair on the long band nets (tried
in run t24, in the flow from commit 2736a1c). The routed ECO keeps to
threshold voltage swaps, which need no new route.
