x01: revision A1 against A0 through M1 on the s11 slice
=======================================================

Commit: 87460dd (``make xor-a1-slice xor-a1-slice-rejects``) on s11's A0
layout and the A1 layout of run a02, in a build folder that holds only the
two ``final.gds`` files. Two threads were allowed, and one was used.

The hand-over requires that an XOR of A0 against A1 on every layer at or
below M1 is empty. ``eco/xor.py`` takes every layer in either file except
the numbers that the kit's DRC deck (``asap7.lydrc``) gives V1 to V9, M2 to
M9 and Pad, with all their datatypes. Geometry is merged before the XOR, so
a new via's M1 landing that lies inside a cell's M1 is no difference.

Result
------

The check fails. Nineteen of the 20 layers through M1 are equal, and M1
differs in five slivers::

    xor: A0 build/tlb_slice/final.gds, top cell tlb_slice, dbu 0.00025 um
    xor: A1 build/tlb_slice_a1/final.gds, top cell tlb_slice, dbu 0.00025 um
    xor: 20 layers through M1, 15 above M1 left out (20/0 20/251 21/0 25/0 30/0 35/0 40/0 45/0 50/0 50/2 50/251 55/0 60/0 60/2 60/251)
    layer    name    A0 shapes  A1 shapes xor shapes  xor area (um2)
      1/0    nwell       64878      64878          0        0.000000
      1/251  -           61611      61611          0        0.000000
      2/0    fin        649710     649710          0        0.000000
      3/251  -           61611      61611          0        0.000000
      7/0    gate       517644     517644          0        0.000000
     10/0    gcut       252660     252660          0        0.000000
     11/0    active     150105     150105          0        0.000000
     12/0    nselect      64971      64971          0        0.000000
     13/0    pselect      64971      64971          0        0.000000
     16/0    lig        340698     340698          0        0.000000
     17/0    lisd       644390     644390          0        0.000000
     18/0    v0        1473829    1473829          0        0.000000
     19/0    m1         493455     493458          5        0.000972
     19/251  -          224831     224831          0        0.000000
     31/0    -               8          8          0        0.000000
     88/0    sdt        663735     663735          0        0.000000
     97/0    slvt        11181      11181          0        0.000000
     98/0    lvt         25195      25195          0        0.000000
    100/0    -           64878      64878          0        0.000000
    235/0    -               1          1          0        0.000000
    xor: difference shapes in build/tlb_slice_a1/xor/xor.gds
    FAIL: tlb_slice: XOR not empty on 1 of 20 layers (19/0)

Every sliver is 0.018 um wide and 0.010 or 0.011 um long, the end of a
VIA12 landing (0.018 x 0.022 um) that overhangs the cell's M1. Three belong
to new A1 vias. Two belong to A0 vias that A1 no longer has, each replaced
by a via about 40 nm away (the A1 via in the table is the nearest one):

=================================  ==============  =======  ======================
sliver, corners (um)               A1 via (um)     side     net of that via
=================================  ==============  =======  ======================
(39.708, 18.574) (39.726, 18.585)  39.717, 18.585  A1 only  ``a1_no_fill_0``
(39.636, 18.675) (39.654, 18.686)  39.645, 18.675  A1 only  ``a1_no_fill_ecoout0``
(39.600, 18.196) (39.618, 18.206)  39.609, 18.207  A1 only  ``spare_11_low``
(39.528, 18.232) (39.546, 18.243)  39.555, 18.207  A0 only  ``spare_11_low``
(36.648, 27.484) (36.666, 27.495)  36.639, 27.459  A0 only  ``a1_no_fill_ecoout0``
=================================  ==============  =======  ======================

The landings of the two new vias on ``u_merge`` nets (36.585, 27.387 and
35.667, 12.267) lie inside their pins and give no difference. A1 as built
on s11 therefore does not meet the hand-over rule. To pass, the route of
the change must place each new VIA12 so that its landing stays within the
pin's M1, and must leave A0's vias where they are, because a removed landing
that overhung its pin changes M1 as well. Neither was tried here.

The same script on run a01's pair (s10) finds three M1 slivers of
0.000594 um2, so the overhang is not new with s11.

Reject cases
------------

The rejects target writes three copies of the good A1 and holds each
against that A1, not A0, so that only its own change can decide it. The
spare is the lowest XOR2x1 (all 88 XOR2x1 cells of s11 are spares)::

    reject moved_spare: XOR2x1_ASAP7_75t_R at (28.080, 6.188) um moved 0.054 um to the right
    reject extra_m1: M1 rectangle 0.018 x 0.072 um added at (45.819, 70.605) um
    accept via_in_pin: V1 with M1 landing (28.098, 6.335; 28.116, 6.357) um on pin A of XOR2x1_ASAP7_75t_R
    PASS: A0 and A1 of tlb_slice agree on all 20 layers through M1
    FAIL: tlb_slice: XOR not empty on 16 of 20 layers (1/0 1/251 2/0 3/251 7/0 10/0 11/0 12/0 13/0 16/0 17/0 18/0 19/0 19/251 88/0 100/0)
    FAIL: tlb_slice: XOR not empty on 1 of 20 layers (19/0)

=============  ========  =========================================  ==========
copy           expected  XOR                                        exit
=============  ========  =========================================  ==========
via_in_pin     pass      0 shapes (M1 count 493,458 to 493,459)     0
moved_spare    fail      16 layers, 34 M1 shapes, 0.037068 um2 M1   1
extra_m1       fail      M1 only, 1 shape, 0.001296 um2             1
=============  ========  =========================================  ==========

Run time and memory
-------------------

``make xor-a1-slice`` took 1 min 18 s with a peak of 0.36 GB, and
``make xor-a1-slice-rejects`` 4 min 0 s for the three copies. Neither
started a flow stage.

Not run
-------

The unit was not compared. It has no routed A1 layout, and ``make
xor-a1-unit`` stops at once on the missing ``build/tlb_unit_a1/final.gds``.
Its time on a real unit is therefore not known. A layout made only to time
the script, eight s11 slices with two copies of the slice's top level beside
them (about 130,000 cells placed at the top), took 3 min 55 s and 0.8 GB
against itself.

The checks of top cell names, database units, the set of layers and read
errors were seen to fail only on small layouts made for the purpose, which
are not kept. No target of the project exercises them.
