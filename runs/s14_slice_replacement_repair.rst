s14: the slice on the repaired lookup replacement
=================================================

Commit 810c3b7, every stage from synthesis on with the flow's pinned threads
(four, eight for the detailed route), from an empty build folder::

    make views-slice

Sign-off was recorded at commit e1ba7d9, whose later changes touch no input
of the slice (``signoff run signoff/tlb_slice.toml -j 6 --record``).

Cause
-----

A fill read its victim from the stored replacement state in S1, while hits
and fills write that state from S3. A fill two cycles behind another fill
of the same set, or behind a hit still in the pipeline, read the state
before the earlier update reached it and took the same way, so the line
filled just before was lost and walked again on its next lookup (design
review row 100). The bench's new ``fill_pairs`` run shows it on every
slice with leaf replies one and two cycles apart, and not at three::

    ERROR edge 366 (366000): slice 0 set 183, leaf replies at edges 313 and 314: the page whose reply came first (vmid 11 vpn 0e403fccf) missed after both fills, with 1 L2 reads and its answer after 28 cycles, expected a hit after 8 cycles

Repair
------

The victim now applies the S3 update of its set (written in that cycle) and
the S2 fill or clear (written in the next), oldest first. A lookup in S2
has its hit way only from the SRAM read in that cycle, too late for the
write enables in S1, so a fill behind a lookup of its set waits one cycle
and no lookup takes the slot meanwhile. All twelve bench runs pass on both
revisions, ``fill_pairs`` among them (see "Edremit-TLB verification",
Results), and the four-state reset check passes.

The victim path passes two set compares and two tree updates on its way to
the SRAMs' write enables. On the signed-off layout its worst path at SS
runs from the walker's fill set through the state select into a tag way's
write enable with +32.3 ps::

    u_walker/fill_set[1]$_DFF_P_/CLK ... u_lookup/_11482_/Y (AO21x1_ASAP7_75t_SL)
    1122.2 u_lookup/u_tag_way3/u_macro/we_in (fakeram7_256x34)
      32.3   slack (MET)

Results
-------

Detailed route ended with no violation. The ECO swapped 25 cells. The
recorded sign-off ends::

    setup_slack_ns=0.007143 hold_slack_ns=0.010379 cell_area_um2=4337.7
    wire_length_um=2.3928e+05 power_mw=48.983 die_area_um2=12902
    SIGNOFF PASS tlb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ===============  ===============
figure                              s13              s14
==================================  ===============  ===============
setup at SS (ps)                    +5.1             +7.1
hold (ps)                           +8.9             +10.4
port skew at SS (ps)                33.5             28.1
clock slew at TT (ps)               33.2             37.6
IR drop, VSS / VDD                  0.86%            0.91% / 0.60%
power on ``workload`` (mW)          49.1             49.0
cell area (um2)                     4,408.6          4,337.7
mutants, all / control              26/30, 19/20     26/30, 19/20
routed utilization (project check)  55.6%            54.8%
SLVT share                          18.6%            19.0%
==================================  ===============  ===============

The surviving mutants are the five listed in "Edremit-TLB verification".
The scan shift through the slice's four chains passes (``make
check-scan-shift``). The final GDS has SHA-256 ``103dbda2113c6b0bf2c5956b2b6a434ec5ac6466aa480c76e5dc3b87a07c84c5``.

The routed views are released as the top's views (``make
release-slice-views SLICE_VIEWS_RUN=s14``). The LEF differs from s13's only
in its header line, since the outline and the pins are unchanged; the
Liberty views differ. The slice views written again with the hand-off
views script of commit daa648d, which now takes its obstruction layers from
the caller, are the same bytes, and ``make check-slice-views`` passes.

What failed or went unchecked
-----------------------------

The project's floorplan check (``scripts/check_floorplan.tcl``, run with
``CHECK_ODB=build/tlb_slice/final.odb``) fails: the routed
utilization is 54.8%, under the check's floor of 55.5% (the specification's
56%). The cells take 71 um2 less than in s13 on the same outline, and no
narrower outline was tried, since it changes the slice's abstract and the
top's die. The placement-stage run of the check passes (49.7%, before the
tree and the repairs)::

    utilization 54.8% (cells 4433 um2, core 12404 um2, SRAMs 4309 um2)
    FAIL: routed utilization 54.8% is under 55.5%

A run of ``make check-slvt`` with its default database started the top's
synthesis step in the build folder of the top's run t26 while that run was
in its tree stage; the step stopped on a moved log file, t26 went on, and
the slice's SLVT share above was read with the check's script on the slice's
final database instead.
