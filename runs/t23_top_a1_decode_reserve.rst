t23: the A1 reserve on the configuration decode, and the A1 rehearsal that passes
=================================================================================

The run was made on a branch whose commits are not in this repository,
placement and clock tree of the top with three threads, as in t22, on s13's
released slice views; the synthesis netlist is t19's. The A1 rehearsal then
ran on the tree-stage database with spare stubs laid as in a05::

    make build/tlb_unit/cts.odb NUM_CORES=3
    make eco-a1-unit-estimate A1_UNIT_BASE=build/tlb_unit/cts_stubs.odb \
        A1_UNIT_SLICE_VIEWS=build/tlb_slice_a1/views A1_THREADS=3

Cause
-----

t22's reserve of 150 ps on the reply slots' bit 0 did not reach A1's patch,
because the patch takes its select of register 0x02 from ``_49615_``, an
AND of the address decode that in A0 drives only the register banks'
clock-gate enables. On t19's routed top that gate's input comes 480 ps
after the clock edge, through six buffers that spread
``u_config.command_address[0]`` to 24 loads each::

     2    2.3   72.6  558.8 ^ u_config.command_address[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     3   30.0   37.2  596.0 ^ place11767/Y (BUFx6f_ASAP7_75t_L)
    21   29.5   80.2  676.2 ^ place11753/Y (BUFx5_ASAP7_75t_L)
     8    8.8   73.3  749.6 ^ place11752/Y (BUFx3_ASAP7_75t_L)
    24   19.7   76.6  826.2 ^ fanout12907/Y (BUFx2_ASAP7_75t_L)
    11   11.9   53.4  879.6 ^ place11751/Y (BUFx3_ASAP7_75t_L)
    24   21.8   85.4  964.9 ^ fanout12773/Y (BUFx2_ASAP7_75t_L)
     2    1.3   73.1 1038.1 ^ _49615_/Y (AND2x2_ASAP7_75t_R)

Fix
---

In the flow mode the reserve now also covers every path from the
decoder's command address, valid and write registers, at the same 850 ps,
so the decode itself has the margin wherever the cone mapper takes the
select from. Sign-off's modes are unchanged. The flow holds this reserve
from commit 2736a1c.

Results
-------

Placement estimates at SS. The bit 0 figure is at the full period in mode
``func``; the design figures are the flow's log lines in flow mode.

=======================================  ===============  ===============  ===============
figure                                   t19              t22              t23
=======================================  ===============  ===============  ===============
reply slot bit 0, tree stage             +27.7            +154.4           +222.6
setup / hold after the tree              +0.1 / +15.0     -0.0 / +15.0     0.0 / +15.0
hold buffers at the tree stage           4,266            3,776            4,098
cells after the tree                     45,567           45,075           45,478
A1 patch, SS setup before the exchange   -376.5           -267.9           -237.9
A1 patch, SS setup                       -97.7            -101.1           +35.8
A1 patch, SS hold                        +116.7           +108.9           +140.9
A1 patch, FF setup / hold                +373.3 / +50.9   +390.5 / +48.5   +445.7 / +63.1
=======================================  ===============  ===============  ===============

The rehearsal maps the change onto the same 25 spare gates (13 NAND2, 6
NOR2, 4 OAI22, 2 INV) and one spare flop, exchanges five gates for nearer
spares, and proves the patched netlist equivalent to the A1 netlist::

    eco: placement estimate, worst setup slack through the patch -237.9 ps (at spare_106_nand/Y) before the exchange
    eco: placement estimate, worst setup slack through the patch 35.8 ps after the exchange
    eco: placement estimate, SS, func, 0 patch pins miss
    compare: equivalent to A1 (ABC cec on 10864 endpoints, registers matched by name)

Not checked
-----------

Everything here is on placement estimates of an unrouted top; a07 lost
about 250 ps between the rehearsal on t15 and the routed t19, partly to the
read path's own slack, which the reserve now holds. The worst patched pin
still has only 35.8 ps, and some of the patch's wires run over 100 um
between spares (``spare_125_nand`` to ``spare_107_oai``). A routed top with
this reserve (t24) is the test.
