a09: the top's A1 change on t26's routed top
============================================

Commit d2af970, on t26e's final database (t26's routing before its second
ECO, see t26) and the A1 slice views of a08, two threads::

    make eco-a1-unit

The change is change 2 of revision A1, the sticky bounce flag of register
0x02, as in a07. It failed in the same two places as a07, and A1 of the top
is not made.

Gates
-----

The change maps onto the same 25 spare gates and one spare flop as in a07::

    eco: bounce uses 25 spare gates and 1 spare flops
    eco:   2 INVx1_ASAP7_75t_R
    eco:   13 NAND2x1_ASAP7_75t_R
    eco:   6 NOR2x1_ASAP7_75t_R
    eco:   4 OAI22x1_ASAP7_75t_R
    eco: register u_config.bounce_flag on spare_119_flop1

Timing on placement estimates
-----------------------------

The spare exchange took the patch from -327.4 to -77.2 ps at SS, and the
stage stops there::

    eco: placement estimate, worst setup slack through the patch -327.4 ps (at spare_88_nand/Y) before the exchange
    eco: placement estimate, worst setup slack through the patch -77.2 ps after the exchange
    eco: placement estimate, the patch misses setup at slow by 77.2 ps (at spare_125_nand/Y)

The worst path is no longer the configuration read, as in a07, but the
flag's own set path. It starts at a response pin register of port 7 and
runs through six spare gates in five clusters along the band, each gate
driving 5 to 21 fF of wire::

    Startpoint: u_response_crossbar.xbar_rsp_data[510]$_DFF_P_
    Endpoint:   spare_119_flop1
      20.9  223.2  117.7  666.8 v spare_125_nand/Y (NAND2x1_ASAP7_75t_R)   x = 394.6 um
      15.0  275.2  224.3  891.2 ^ spare_121_oai/Y (OAI22x1_ASAP7_75t_R)    x = 290.9 um
      11.3  212.4  181.2 1072.3 v spare_120_nor/Y (NOR2x1_ASAP7_75t_R)     x = 210.8 um
       7.5  161.8  142.8 1215.2 ^ spare_87_nand/Y (NAND2x1_ASAP7_75t_R)
       5.2   94.0   92.6 1307.7 v spare_103_nor/Y (NOR2x1_ASAP7_75t_R)
       9.0  150.8   98.2 1405.9 ^ spare_102_nor/Y (NOR2x1_ASAP7_75t_R)
                              -77.2   slack (VIOLATED)

Hold through the patch holds (+75.2 ps at SS, +31.5 ps at FF).

Route
-----

The held route then found no room for a minimum-area patch on M2::

    held: no room for a min-area patch of net1365 on M2 at (186043 179388)
    Error: unit.tcl, 321 child process exited abnormally

Outcome
-------

The A1 read reserve of the flow (850 ps on the decoder's command register
and on bit 0 of the reply slots) took the configuration read off the worst
place (the stage reports only the worst path through the patch, so its
slack is not known), but the flag's set path gathers bits 61 to 63 of all eight
ports' response registers, which lie along the whole band, into one spare
flop through single-drive spare gates. That path has no reserve in the
flow, and the spare gates' own wires take most of the cycle. It would need
a reserve of its own on the response pin registers' outputs, or spare
places with a stronger drive in the band's middle, both changes of A0's
layout. The stage was not run again on t26 after its second ECO, which
swaps threshold voltages only and keeps every spare and wire of t26e.

Not run: the A1 top's views, XOR and sign-off, for want of a database.
