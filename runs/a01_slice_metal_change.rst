a01: revision A1's slice change on the routed s10 slice
=======================================================

Commit: 91607d3, on copies of s10's ``final.odb``, ``final.gds`` and
``final.spef`` (s10's slice RTL is the same as the RTL at that commit).
``make eco-a1-slice views-a1-slice eco-a1-slice-rejects`` from an empty
``build/tlb_slice_a1`` took 12 minutes on two threads beside the top's
trials: A1 synthesis, the change, GDS, parasitics, timing at SS and FF,
views and the compare's reject case. The GDS merged again from the A1 DEF
is the same byte for byte.

Change
------

The rehearsal on s10's global route found that the cone search rebuilt
``retry_cause[1]`` from three spare gates (NAND2, INV, NOR2 in place of an
AOI21), costing about 107 ps at SS, while a NAND2 and an INV at the decision
module's input cost about 69 ps. The search could not reach the input form,
for two reasons. The A1 netlist had no net carrying the block term, since
synthesis folded it into the AOI21 cells, and the search counted the net
that it replaces as changed, so a patch reading that net's old value looked
as large as the whole match logic.

The A1 patch now keeps ``allocate_blocked_by_no_fill`` as a net, and the
search lets a patch read the old value of the net that it replaces (its
driver stays, only its loads move). Of equal cones it takes the one that
reads fewer nets. The search now ends at::

    fix: A0 net u_merge/match_only_no_fill takes A1 net u_merge/u_decision/allocate_blocked_by_no_fill (34 endpoints, cone 1)
    eco:   _1_ on spare_11_nand (NAND2x1_ASAP7_75t_R) at (38.83, 18.50) um, farthest cell 11.29 um away (u_merge/_10921_)
    eco:   _2_ on spare_11_inv (INVx1_ASAP7_75t_R) at (39.77, 19.04) um, farthest cell 11.69 um away (u_merge/u_decision/_2_)
    compare: equivalent to A1 (ABC cec on 5947 endpoints, registers matched by name)

``make eco-a1-slice-rejects`` runs the same compare on A0's own netlist,
which fails at 35 endpoints with an ABC counterexample at
``u_merge.g_entry[1].u_entry.state[0]``. ``make bench-a1`` (11 runs) and
``make bench-a1-faults`` (four faults caught) pass on the changed patch.

Routing
-------

The first attempt routed the five touched nets in the editing session,
with the guides of every other net cleared. The detailed router kept the
other wires but visited every tile, and on two threads its first pass had
done a fifth of the slice after 22 minutes, after 17 minutes of pin access.
It was stopped. The touched nets are now routed in a session of their own
on a DEF that holds every other net near them as a special net and leaves
out the standard cells more than 20 um away (15,358 of 64,211 components
kept). That route took 1.3 minutes and ended with no violations in its
second pass. The wires then go back into the database, and the script
checks that no other net's wire changed. The slice has no metal fill.

Timing
------

Setup at SS and hold at FF in mode ``func``, on parasitics extracted from
each routed database.

=================================================  ========  ========
figure                                             A0 (s10)  A1
=================================================  ========  ========
setup slack through the patched paths, SS          +72.0 ps  +6.6 ps
hold slack through the patched paths, SS           +138.6    +137.7
hold slack through the patched paths, FF           +66.4     +61.2
worst setup slack of the slice, SS                 +8.2      +6.3
worst hold slack of the slice, FF                  +9.0      +9.0
=================================================  ========  ========

The worst patched path runs from ``u_merge/m_request[25]`` to
``g_entry[9].u_entry.waiter_valid[7]``. The patch costs 65.4 ps there,
close to the rehearsal's 69 ps on global routes. The slice's worst path in
A1 is the input ``sd_data[41]`` to ``u_invalidate.arrival_asid[5]``, whose
cells and wires A1 does not touch. Its input delay starts 3.3 ps later,
because the register clock pin nearest the mean clock arrival, which the
constraints take as the reference, is another one on the A1 parasitics.

Not checked
-----------

The XOR of A0 against A1 through M1 is not empty: three M1 shapes differ
at about (36.3, 27.2) um, which are via landings at the pins of
``u_merge/u_decision/_2_`` and ``_4_`` that the route placed elsewhere than
A0's. No DRC or LVS was run on the A1 layout, and sign-off was not run on
A1, since ``signoff/tlb_slice_a1.toml`` names no layout files yet.
