a06: the top's A1 flag set from the response pin registers, rehearsed on t15
============================================================================

Commit: c886886, the top's stage on the same stand-in as a05 (t15's placed
top with its clock tree and spare stubs, s12's tree-stage views of the
slice), two threads::

    make eco-a1-unit-estimate A1_UNIT_BASE=build/standin/tlb_unit/cts_stubs.odb \
        A1_UNIT_SLICE_VIEWS=build/standin/tlb_slice/views/cts A1_THREADS=2

Cause
-----

In a05 the flag was set from the eight P1 bounce terms, which A0 computes
beside each port from the home map's answer. They arrive at SS within 10 to
105 ps of the flag's required time, so no choice of spares could close the
path (776 ps short). A0 has a register per port that marks a bounce in exactly
one cycle: the response pin register. It loads the flit that the P3 arbiter
takes, or zero when the port sends nothing, so its status field (bits 63 to
61) equals ``ST_BOUNCE`` in the one cycle after a bounce's response is taken,
however long the response waited in its reply slot. The A1 RTL now ORs the
eight compares of those fields into the any-bounce strobe.

The rule changes with it. A bounce sets the flag at the edge after its
response is registered at the pins, three cycles later than before when the
port is idle. A read whose command is in that cycle returns the old value and
leaves the flag set. Every bounce is still reported by exactly one read, and a
read after the L1 side has seen a bounce still reports it. A bounce just ahead
of a read on the read's own port is no longer ordered before it, since its
response can wait in the slot while the read passes the decoder.

Fix
---

Mapped as it came from the A1 netlist, the change took 34 spare gates, four
over the limit::

    eco: bounce needs 34 spare gates and 1 spare flops
    Error: unit.tcl, 44 eco: bounce needs 34 spare gates, over the limit of 30

Each per-port compare reads bits 63 and 61 at the registers' QN and bit 62 at
the true output, and on the spare types each port's AND of three then needs
an inverter. A0 has both polarities of every pin register (QN, and the
inverter that drives the output buffer), so the cone mapping now reads the
A0 net of the inverted value in place of an inverter on a patch input::

    gates: 9 inverters on patch inputs taken from A0 nets
    eco: bounce needs 25 spare gates and 1 spare flops
    eco: register u_config.bounce_flag on spare_120_flop0
    compare: equivalent to A1 (ABC cec on 10864 endpoints, registers matched by name)

=================  =====  ======================================================
spare type         count  use
=================  =====  ======================================================
NAND2x1            13     bits 63 and 62 of each port, the OR, read decode, mux
NOR2x1             6      the OR, the clear and the reset
OAI22x1            4      pairs of ports with bit 61
INVx1              2      the read mux
SDFHx1 (flop)      1      the flag, ``spare_120_flop0`` at about (210, 156) um
=================  =====  ======================================================

The exchange moved three gates (worst setup through the patch from -243.8
to -59.1 ps) and kept the rest where they were placed::

    eco: _47_ from spare_126_nand to spare_125_nand, worst setup slack -185.3 ps
    eco: _61_ from spare_121_oai to spare_144_oai, worst setup slack -177.5 ps
    eco: _63_ from spare_104_nand to spare_103_nand, worst setup slack -59.1 ps

Timing on placement estimates
-----------------------------

==========  =====  ============  ============  ==========  ==========
corner      mode   setup a05     setup a06     hold a05    hold a06
==========  =====  ============  ============  ==========  ==========
SS          func   -776.0        +3.1          +108.3      +70.8
SS          shift  +8,224.0      +9,040.1      +108.3      +70.8
FF          func   +68.2         +438.9        +48.4       +30.5
FF          shift  +9,068.2      +9,480.7      +48.4       +30.5
==========  =====  ============  ============  ==========  ==========

All figures are in ps, through the patch pins (27 of 27 timed in func, 23 of
27 in shift, none missing). The worst setup path at SS no longer runs through
the set term. It is the read mux: ``u_config.command_address[0]`` through
A0's read-select buffers (``fanout12918``, 24 loads) to the spare inverter and
NAND of bit 0 and on to port 0's reply slot, 3.1 ps to spare. The set term
reaches the flag's D at 1,306 ps in the shift report, against a required time
near 1,350 ps in func. The pin registers' outputs leave at about 540 ps, and
the longest leg, from port 7's pins to ``spare_144_oai``, is 123 um.

Note that the nearest-net choice took the port net (the output buffer's
output) for three of the inputs (``output1366``, ``output1482``,
``output1714``), so those ports' output pins carry the wire to a spare. The
port budget paths were not timed here.

The stage was then changed at 290bf0a. Patch inputs now read the pin
registers' own nets instead of the response port nets, and the stage fails
unless the flag's spare flop is clocked from ``clk_mem`` through buffers
alone. The rehearsal on t15 again took 25 spare gates and one flop, tapped no
port net, and kept +30.8 ps of setup at SS on placement estimates. Only that
figure was read from its log before t15's database was lost with the
machine, so the table above is the run at the earlier commit.

Logic checks
------------

On the A1 RTL all eleven bench runs pass, among them ``revision`` with its
new held-reply part. ``make bench-a1-rejects`` fails on the A0 RTL as it
must (102 errors), and ``make bench-a1-faults`` catches all six faults, the
two new ones in the set term among them. ``signoff run
signoff/tlb_unit_a1.toml --only design`` and ``--only bench`` pass (14 of 14
items each, the bench in 165 s). The model tests pass (74).

Not run
-------

The coverage and mutant checks of the A1 unit, which were out of time here.

As in a05: the route of the stage, extraction and the timing on it, the unit's
XOR on routed layouts and the unit's A1 sign-off. The read-mux path is A0's
worst band net (t13), and on routed parasitics 3.1 ps will likely not hold.
The slice's A1 stage was not run again. The cone mapping's new option is used
only by the top's stage.

Review of the changed plan
--------------------------

A design review of the changed plan found fifteen cases (review rows 76 to
90). We decided each on the RTL, and none needed an RTL change, so the A1
patch is as in this run. The pin data register loads the arbiter's OR of
flits in every cycle, which is zero with no grant, and a configuration
command is valid for exactly one cycle, with its reply loaded into the reply
slot in that cycle. A bounce behind a read on the same port cannot pop in the
cycle in which the read executes. The pins are zero from the third cycle of
reset, and the flag stays clear until two cycles after it. What the reviews
showed was wording in the interface that promised more than the flag gives,
and that is corrected.

New tests, all on commit 8fb4b1a:

=====================================  ============================================  ==============================
test                                   what it checks                                seen to fail on
=====================================  ============================================  ==============================
idle pin data                          zero data while valid is low, every run       ``fault_pin_hold``
one bounce, 50 idle cycles             reads 20 cycles apart return 1 and 0          ``fault_pin_hold``
held reads                             12 cycles for a credit, and behind a full     ``fault_clear_early``
                                       slot, both return 1
two readers                            exactly one of two reads reports a bounce     ``fault_read_keeps``
same-port order                        eight skews, the read returns 0               ``fault_p1_bounce``
reset in mid-traffic                   11 passes, read in the first cycle returns 0  ``fault_flag_no_reset``
bounce code                            elaboration stops when ``ST_BOUNCE`` is 0     a package with the code at 0
all-ones payloads                      the flag stays clear                          not shown
revision probe                         1 on A1, 0 on A0                              ``make bench-a1-rejects``
retry bound on a written entry         16 attempts and 300 cycles (A1)               not shown
``make check-reset-x-a1``              flag and pin status bits known after reset    two bad A1 copies
model tests (7 new)                    orders, reset, probe, codes                   two model mutations
=====================================  ============================================  ==============================

The model's mutations were made in a copy outside the repository: a read
that does not clear the flag failed five tests, and a reset that keeps it
failed two. The all-ones payload case and the retry bound were not seen to
fail. No response format carries data in bits 63 to 61, and no fault was
found that stretches the retry.

From the ``revision`` run of ``make bench-a1``::

    revision: slice 0, the miss sent again under 4 page shootdowns took 3 attempts and 114 cycles
    revision: reads of 0x02 held 39 and 29 cycles at port 5 returned config data 000000000001 and config data 000000000001
    revision: probe from the reset state reads config data 000000000001
    run revision seed 1: 16725 cycles, 1079 requests, 1015 L2 reads, 104 shootdowns, retries 11/0/0, 0 stray replies

The retried miss took 2 to 3 attempts and 91 to 120 cycles on the four
slices.

Results on commit 8fb4b1a, with at most three compile jobs per build:

=============================  ===================================================
target                         result
=============================  ===================================================
``make bench-a1``              11 of 11 runs pass, ``revision`` in 16,725 cycles
``make bench``                 11 of 11 runs pass on the A0 RTL
``make bench-a1-rejects``      fails on the A0 RTL as required, 117 errors (102 before)
``make bench-a1-faults``       11 of 11 faults caught, the zero bounce code stopped
``make model-test``            81 passed (74 before)
``make check-reset-x``         passes on the A0 RTL with the pin status bits added
``make check-reset-x-a1``      passes, and its rejects fail on both bad copies
=============================  ===================================================

On the A0 RTL the retried miss also took 3 attempts, so the bound separates
nothing there. The revision cases of A0 see no retry from a written entry
under these shootdowns either.

Not run: the top's stage on A0's routed top, its extraction, the patched and
output paths at SS and FF, equivalence on the final netlist, the scan shift
through the flag's chain, the unit XOR and the A1 top's sign-off. No A0
routed top exists on this machine, so rows 78 to 81, 87 and 89 stay owed.
Coverage and mutants of the A1 unit ran afterwards at 3bbe0e9 (``signoff
run signoff/tlb_unit_a1.toml --only bench,coverage,mutants``, not recorded).
Bench, coverage and mutants pass, at 28 of 30 and 17 of 20 against bars of 26
and 14. The survivors are the five of the A0 unit's draw in CI (11, 13, 99,
101 and 106).
