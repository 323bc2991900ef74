a05: revision A1's top change as a make stage, rehearsed on t15's tree stage
============================================================================

Commit: caad5f3, the top's stage (``eco/a1/unit.tcl``, rules in
``eco/eco.mk``), four threads, and again at 8f2b0ea with the same patch,
spares and slacks. No routed top exists yet, so the stage ran in its
rehearsal form on the placed top of run t15 with its clock tree,
``cts.odb``, with s12's tree-stage views of the slice::

    make eco-a1-unit-estimate A1_UNIT_BASE=build/standin/tlb_unit/cts_stubs.odb \
        A1_UNIT_SLICE_VIEWS=build/standin/tlb_slice/views/cts A1_THREADS=4

The t15 database has no spare stubs, because the top's flow lays them only in
its ECO stage after the route. The stand-in got them the same way, through
ORFS's ``run`` target with ``flow/lib/spare_stubs.tcl`` on a copy of
``cts.odb`` (877 of 877 unused outputs, nothing being routed). The A1 netlist
of the top came from the flow's synthesis steps on ``build/a1/rtl``
(``make build/tlb_unit_a1/a1.v``, 2 min).

Patch
-----

The cone search finds one A1-only register, ``u_config.bounce_flag``, and one
A0 net to replace, the read data bit that feeds every port's reply slot::

    registers: 9009 in A0, 8720 in A1, 8719 in both
    registers only in A1: 1, read by the change: u_config.bounce_flag
    fix: A0 net _12588_ takes A1 net _12450_ (6 endpoints, cone 2)
    fixes proved equivalent to A1 by ABC
    gates: 27 spare gates in build/tlb_unit_a1/estimate/work/patch.tcl
    eco: bounce needs 27 spare gates and 1 spare flops
    eco: register u_config.bounce_flag on spare_118_flop1
    eco: 52603 instances before and after the edit
    compare: equivalent to A1 (ABC cec on 10864 endpoints, registers matched by name)

=================  =====  ======================================================
spare type         count  use
=================  =====  ======================================================
NAND2x1            9      the OR tree, the read decode and the read mux
NOR2x1             7      the OR tree, the read decode, the clear and the reset
INVx1              8      term polarity, the reset and the read mux
AOI22x1            3      pairs of bounce terms
SDFHx1 (flop)      1      the flag, ``spare_118_flop1`` at (162.35, 179.15) um
=================  =====  ======================================================

The 27 gates are under the limit of 30. The flag's next state reads the reset,
the read decode of 0x02 and eight A0 nets, one per port, that carry the
port's bounce; four gates (``_48_`` to ``_51_``) put the flag on the read data
bit. The spares lie between x = 13.6 and 321.2 um along the band, and the
farthest cell that one of them meets is 171 um away.

The compare in ``eco-a1-unit-rejects`` was run by hand on the rehearsal's A0
netlist, and rejects it::

    compare: ABC counterexample at reg:gen_port[5].u_port.u_slot.gen_entry[0].word[0]

The two limits were seen to stop the stage: with a limit of 26 gates
(``needs 27 spare gates, over the limit of 26``) and with two flops planned
(``needs 1 spare flops, where the plan gives it 2``).

Timing on placement estimates
-----------------------------

==========  =====  ============  ==========  ========================
corner      mode   setup (ps)    hold (ps)   patch pins timed
==========  =====  ============  ==========  ========================
SS          func   -776.0        +108.3      29 of 29, 20 miss setup
SS          shift  +8,224.0      +108.3      25 of 29
FF          func   +68.2         +48.4       29 of 29
FF          shift  +9,068.2      +48.4       25 of 29
==========  =====  ============  ==========  ========================

In shift mode the four gates of the read mux lie on no timed path, and the
other 25 patch pins, the flag's scan hop among them, are timed. The worst
path at SS starts at a port-1 register (``gen_port[1].u_port.entry[55]``)
and runs through fourteen cells and buffers of A0's port logic to
``_49445_`` (AND3x1), then into ``_37_`` on ``spare_119_aoi`` at x = 186 um
and through five more spares to the flag. ``_49445_`` drives 26.9 fF once
the spare's wire is added, with 424 ps of slew.

The eight bounce nets, each in the fan-in of one port's registers alone,
come too late for any spare. Without the patch they arrive at 1,255 to
1,350 ps at SS (absolute, with the launching register's clock at 463 ps),
while the flag's data is required at 1,360 ps, and their drivers lie at x =
29 to 309 um, up to 146 um from the flag. The flag's clock arrives 62 ps
before that launching register's. Of the 20 pins that miss, the least
missed are the clear term through the read decode (23.9 ps), a port-7 term
(11.1 ps) and the read mux into the reply slots' data (0.6 ps).

The exchange tried one move on the worst path and kept none::

    eco: _37_ on spare_115_aoi would give -1020.5 ps of setup and 110.7 ps of hold, so it stays on spare_119_aoi

``_37_`` pairs the bounce terms of ports 1 and 7 (x = 51 and 309 um),
so moving it towards one end lengthens the other term's wire. The other gates
on the path already sit on the spare of their type nearest their neighbours
on it. The stage's rule fails on the SS report, as it should::

    build/tlb_unit_a1/estimate/timing_slow.log: the patched paths miss

This is the cause of review row 44 again, now with the make stage: run on
t08 routed and extracted, the same change missed by 873 ps. Exchanging spares
cannot reach the bounce terms' arrival. The route, which adds wire, and
t16's decoder region at the band's centre do not move the terms, which A0
computes beside each port from the home map's answer.

Layout through M1
-----------------

With no routed top, the unit XOR ran on layouts of the stand-in itself: A0 is
the stubbed ``cts.odb`` merged with s12's slice, A1 the rehearsal's edited
database merged with the slice stage's A1 layout of s12, both through ORFS's
``do-gds`` with the fixed dates::

    make xor-a1-unit XOR_UNIT_A0=build/standin/unit_a0.gds XOR_UNIT_A1=build/standin/unit_a1.gds XOR_THREADS=4
    xor: 20 layers through M1, 21 above M1 left out (...)
     19/0    m1        4896847    4896847          0        0.000000
    PASS: A0 and A1 of tlb_unit agree on all 20 layers through M1

It took 2 min 9 s. The pair holds the four slices, so the same compare
judges the slice's change and the top's; the top's edit, unrouted, changes
no shape.

The held DEF of the route was written from the edited database by
``cone.py held`` (95 touched nets, 54 kept shapes in 27 pins, a region from
-7.2 to 342.2 um by 135.0 to 209.5 um that keeps 42,435 components) and read
back by OpenROAD with the top's LEFs. On an unrouted database every other
net in that region stays a regular net (45,770), so the held route would
route the whole band, and it was not run.

Not run
-------

The routing part of the stage: the held route on the top's layers (M2 to M7,
clocks on M4 to M7), the splice, the route check and its blockage rounds,
fill, the final database, DEF, netlist and GDS, and extraction with the
timing reports on them. A detailed route of the top took 2 h 22 min on twelve
threads (t09), so no routed stand-in could be made within the time allowed
on four threads, and none exists on this machine. The route code is the
slice's (run a04) with the top's layers and LEFs, and runs first on t16's
final database. The timing script's extraction ran at SS in both modes on
the edited stand-in once its 27 pinless stub nets were taken off, as the
stage does after its route; with them, OpenRCX writes an empty connection
section that ``read_spef`` refuses (STA-1670). On an unrouted database the extraction
finds no wire, so its figures (+89.9 ps of setup through the patch) say
nothing about the change. Sign-off of the unit's A1 was not run.
