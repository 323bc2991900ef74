a10: the top's A1 change with a planned bounce tree, on t26's routed top
========================================================================

Commits 8148485 to 4cc8cd9 (branch ``a1-bounce``), on t26's final database
and the A1 slice views of a08, three threads. The A0 slice database is not in
this build folder, so make is told to take the slice views as they are::

    make eco-a1-unit-estimate A1_THREADS=3 -o build/tlb_slice_a1/views/tlb_slice.lef \
        -o build/tlb_slice_a1/views/tlb_slice_slow.lib -o build/tlb_slice_a1/views/tlb_slice_fast.lib \
        -o build/tlb_slice_a1/views/tlb_slice.gds
    make eco-a1-unit A1_THREADS=3 (same options)

The change is the sticky bounce flag of register 0x02, as in a09. It maps
onto the same 25 spare gates and one spare flop.

Cause
-----

In a09 the gates went to the spare nearest the mean of their pins, and the
exchange then moved one gate at a time towards the middle of its path. ABC
pairs the ports' compares in its own order (ports 3 and 6, 5 and 1, 0 and 2,
7 and 4), so each pair's OAI22 sat between two ports up to 190 um apart and
drove the band on a single-drive output. The OAI22 and NOR2 outputs took
180 to 225 ps each on 11 to 15 fF.

Fix
---

``eco/a1/spare_plan.py`` places the patch on a delay model before the edit:
the NLDM tables of the spare types, a star wire from each driver with the
flow's signal wire estimate, late derating, the arrival and slew of every A0
net that the patch reads, and the required time of the net that it changes.
A descent tries every free spare of each gate's type, every free spare flop
on an ungated branch of ``clk_mem``, each net that carries an input, and each
exchange of two ports, restarted from eight random kicks. The ports may trade
places because the flag ORs their compares: the nets of one port's three bits,
in both polarities, replace those of another throughout. The search took the
model from -369.5 to +79.2 ps and reordered the ports::

    plan: model after the search, worst slack 79.2 ps, 2948 um of new wire
    plan: groups 0->2 1->1 2->0 3->3 4->5 5->4 6->6 7->7
    eco: register u_config.bounce_flag on spare_119_flop0 by the plan

The model reads 22 to 34 ps worse than the timer on the flag's path (a09's
assignment before and after its exchange) and 23 ps better on the read path,
so the exchange of a09 stays behind it as a check on the timer. It found
nothing to gain.

Two kinds of pad stopped the held route, in a09 and in our first full run
with the plan:

* A VIA12 cut from its tie wire leaves its M2 pad 13 nm from the corner of
  another net's wire one track away (spare_101_oai, ``net1305``). A patch of
  exactly the missing area can't clear that corner, so a patch may now run up
  to two tracks past its need to lie alongside that wire, as A0's wire did.
* Pins B1 and B2 of ``spare_119_oai`` have pads 26 nm apart on one M2 track.
  They can only carry one net, and the OAI22 of the tree needs four. This is
  where a09 stopped (``net1365``), and our first full run stopped there
  too once the corner was cleared::

      held: no room for a min-area patch of net1365 on M2 at (186043 179388)

  The plan now reads A0's layout and leaves out any spare on which a gate
  would put two nets on pads closer than the held route's own check allows
  (90 spares have such a pair, 187 gate and spare pairs left out).

Results
-------

Placement estimates through the patch, in ps:

==========  =====  =============  =============  ============  ============
corner      mode   setup a09      setup a10      hold a09      hold a10
==========  =====  =============  =============  ============  ============
SS          func   -77.2          +56.7          +75.2         +134.0
SS          shift  --             +9,094.5       --            +134.0
FF          func   +461.4         +464.7         +31.5         +60.7
FF          shift  --             +9,502.9       --            +60.7
==========  =====  =============  =============  ============  ============

The worst path at SS is now the read mux of a06, not the flag's set path,
which the model puts at +79.2 ps (its timer figure was not printed)::

    Startpoint: u_config.command_address[0]$_DFF_P_
    Endpoint: gen_port[7].u_port.u_slot.gen_entry[1].word[0]$_DFF_P_
       4   17.0  101.0   98.5  847.6 v _49615_/Y (AND2x2_ASAP7_75t_R)
       1    7.5  133.6   99.5  947.2 ^ spare_123_nand/Y (NAND2x1_ASAP7_75t_R)
       1    3.9   70.1   63.9 1011.1 v spare_106_nand/Y (NAND2x1_ASAP7_75t_R)
                                56.7   slack (MET)

On these estimates the whole patched top reads +10.1 ps of setup at SS and
+14.7 ps of hold at FF. A0's own figures on estimates were not taken, so
whether the new loads on the pin registers' nets cost A0's paths anything is
not known from this run. The edit keeps 145,784 instances.

Route
-----

Two full runs reached the held route with the new plan, and neither
finished. At 84ee741 the held DEF was made with 104 min-area patches and one
note::

    held: VIA12s of spare_103_low and _31331_ too close
    held: 1864 kept shapes of 101 touched nets in 147 pins

The detailed route went from 705 violations to 4 by its fifth iteration and
kept those 4 to its 19th, when its process was ended by a termination signal
from outside the flow, 75 min into the stage::

    [INFO DRT-0199]   Number of violations = 4.
    Viol/Layer          M2     M3
    Metal Spacing        0      1
    Short                3      0
    Error: unit.tcl, 354 child killed: software termination signal

A DRC check of that held DEF before routing (kept pieces and held metal
alone) gave no marker, so the four come with the router's own wires. Where
they lie was not found, because the router writes its report only at its
end. At 4cc8cd9 the route was halfway through its first iteration (381
violations) when its process ended without a message, 38 min into the stage,
while another detailed route ran on the machine.

Not run
-------

The routed stage did not finish, so there is no A1 top: no splice, check or
fill of the touched nets, no extraction and timing on routed parasitics, no
GDS, and neither ``make xor-a1-unit`` nor ``make eco-a1-unit-rejects``
(whose prerequisite is the stage's database). The equivalence of the patched
netlist with the A1 netlist was proved on the estimate database of 8148485::

    compare: equivalent to A1 (ABC cec on 10864 endpoints, registers matched by name)

The held route's four stubborn violations are the next work. The new pad
rule of 4cc8cd9 counts pads of two spares in one cluster, which 84ee741 did
not, and may or may not remove them. ``make eco-a1-slice`` rebuilds the
slice's A1 stage, since ``eco/a1/cone.py`` changed. Run at f4f7e67 on s14 in
a build of its own (10 minutes), it wrote a final DEF, netlist and GDS
identical in every byte to a08's, with the same +29.2 ps of setup at SS and
+75.3 ps of hold at FF through the patch.
