a07: the top's A1 change on t19's routed top
============================================

The run was made on a branch whose commits are not in this repository, with
the A1 scripts as at c5ad2a5. The top's A1 stage ran on t19's final database
and s13's A1 slice views, two threads::

    make eco-a1-unit views-a1-unit xor-a1-unit

This is the first run of change 2 (the sticky bounce flag of register 0x02)
on a routed top; a05 and a06 were rehearsals on t15's placed top. It failed
in two places, and A1 of the top is not made.

Gates
-----

The change maps onto 25 spare gates and one spare flop, as in a06::

    eco: bounce uses 25 spare gates and 1 spare flops
    eco:   2 INVx1_ASAP7_75t_R
    eco:   13 NAND2x1_ASAP7_75t_R
    eco:   6 NOR2x1_ASAP7_75t_R
    eco:   4 OAI22x1_ASAP7_75t_R
    eco: register u_config.bounce_flag on spare_119_flop1

Fourteen of its inputs are the response pin registers' own nets (bits 61 to
63 of the eight ports' response data), read in place of the port nets.

Timing on placement estimates
-----------------------------

Before the stage's spare exchange the patch missed setup at SS by 511.5 ps;
seven exchanges took it to -221.6 ps, and the stage stops there::

    eco: placement estimate, worst setup slack through the patch -511.5 ps (at spare_88_nand/Y) before the exchange
    eco: placement estimate, worst setup slack through the patch -221.6 ps after the exchange
    eco: placement estimate, the patch misses setup at slow by 221.6 ps (at spare_120_nand/Y)

The worst path is the configuration read of register 0x02 into a port's
reply slot: the decoder's read select fans out along the band (four
buffers, 24 loads at the last) before the patch's two NAND gates, which sit
25 um apart on a 13 fF wire::

    Startpoint: u_config.command_address[0]$_DFF_P_
    Endpoint:   gen_port[1].u_port.u_slot.gen_entry[0].word[0]$_DFF_P_
      24.6  194.4  141.2 1085.0 ^ _49615_/Y (AND2x2_ASAP7_75t_R)
       5.3   85.8   81.6 1166.6 v spare_120_nand/Y (NAND2x1_ASAP7_75t_R)
      13.1  225.9  125.8 1292.4 ^ spare_119_nand/Y (NAND2x1_ASAP7_75t_R)
      ...
                              -221.6   slack (VIOLATED)

Hold through the patch holds (+117.4 ps at SS, +50.9 ps at FF).

On t15's placed top the same change met setup by 30.8 ps (a06). On t19 the
read select reaches the patch's input 622 ps after the launching clock
edge, and the path has no room left for two more gates and their wire.

Route
-----

The stage's held route then found no room for a minimum-area patch on M2
at the reconnected output of one load::

    held: no room for a min-area patch of a1_bounce_ecoout1 on M2 at (242203 162108)
    Error: unit.tcl, 321 child process exited abnormally

Outcome
-------

Revision A1 of the top is not made on t19: the spare gates are too far
from the decoder's read path and the path too long for them. What it needs
is in A0: a spare-gate place on the read data of register 0x02 near the
decoder (the read select's last stage), which is a change of A0's RTL and
layout; or a top whose read select meets timing with the margin that the
patch costs. Neither was tried in this session.
