a02: revision A1's slice change on the routed s11 slice
=======================================================

Commit: 67f318e's stage (``make eco-a1-slice views-a1-slice
eco-a1-slice-rejects``) on s11's final database, two threads. Sign-off
recorded (``signoff run signoff/tlb_slice_a1.toml -j 6 --record``) from
eaa3d62.

Change
------

The stage found the same fix as on s10 (run a01): the two loads of
``u_merge/match_only_no_fill`` move to a NAND2 of that net and
``no_fill_written``, followed by an INV, both from spare cluster 11::

    eco: no_fill uses 2 spare gates and 0 spare flops
    eco:   _1_ on spare_11_nand (NAND2x1_ASAP7_75t_R) at (39.74, 18.50) um, farthest cell 12.20 um away (u_merge/_10921_)
    eco:   _2_ on spare_11_inv (INVx1_ASAP7_75t_R) at (39.61, 18.77) um, farthest cell 12.34 um away (u_merge/u_decision/_2_)
    compare: equivalent to A1 (ABC cec on 5947 endpoints, registers matched by name)

Five nets were routed again and every other wire was kept. The compare's
reject case (A0's own netlist) fails at 35 endpoints, as it must.

Timing through the patch
------------------------

==========================  ============  ============
re-extracted, func mode     A0 (s11)      A1
==========================  ============  ============
setup at SS                 +107.5 ps     +37.8 ps
hold at SS                  --            +197.9 ps
hold at FF                  --            +92.8 ps
==========================  ============  ============

The 80 ps that s11 kept in hand on these paths covers the change's cost of
about 70 ps at SS. On s10, without that margin, the same patch kept
+6.6 ps.

Sign-off
--------

``SIGNOFF FAIL tlb_slice_a1``, 27 passed, failed: frozen, electrical.
Sign-off's equivalence check proves the patched layout against the
resynthesised A1 netlist, and routing, DRC, LVS, slack and the function
checks pass.

- frozen: the change adds five M1-to-M2 vias, on the two spares, their
  tie net and the two decision nets whose loads moved (review row 45)::

      fail layer/M1: 5 changes: a1_no_fill_0 (VIA12 new at 39.717 18.585), a1_no_fill_ecoout0 (VIA12 new at 36.639 27.459), spare_11_low (VIA12 new at 39.555 18.207), u_merge.match_only_no_fill (VIA12 new at 36.585 27.387), u_merge.no_fill_written (VIA12 new at 35.667 12.267)

  The configuration of this run also named the layers Gate and Active,
  which the layout does not have, so those two items failed as errors of
  the configuration. It now names V0 and M1 only.
- electrical: the same 48 scan-enable pins as A0's s11 (0.3403 ns at SS).

Placement, base layers, clock tree, pins and outline are unchanged from A0.
