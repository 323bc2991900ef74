e01: the top's routed ECO reads hold from the slice outputs as flat timing does
=================================================================================

Flat timing of t26 failed hold at FF by 2.6 ps on 13 endpoints, all from
slice 1's ``pwc_req_data`` registers into the page-walk cache's input queue,
where the top's flow and sign-off read the same paths on the slice views at
+9.3 ps or more. This run finds the term that differs, changes the top's
routed ECO to judge those paths as flat timing does, and runs the ECO and
final stages again on t26's routed database.

Commit c25443f (branch ``flat-hold``, on 03fe0eb, where t26's ECO and final
ran), with t26's build copied and the slice views that t26's ECO read::

    make build/tlb_unit/final.odb

Every stage hash up to the detailed route matched t26, so only the ECO and
the final stage ran (30 minutes, twelve threads for the ECO). The copied
floorplan hash had been rewritten from a checkout with the later slice views
and was newer than the floorplan database, so make would have placed the top
again. It was put back to the hash of the build in which t26's ECO ran,
which is also what this commit computes.
Flat timing was run on the new final netlist and parasitics, a session for
each mode and corner, as ``make check-flat-timing`` runs it.

A first ECO run had one more step, a swap of a slice's own clock driver when
its outputs still missed hold after the hold swaps. It swapped nothing and
was taken out. The run of record, at c25443f, made the same 530 swaps and the
same final netlist.

Cause
-----

The worst path, at FF in func mode, read both ways:

=============================================  ============  ============
term (ps)                                      flat          slice view
=============================================  ============  ============
clock at the H-tree buffer of slice 1          97.6          99.8
H-tree buffer to the slice output pin          191.4         201.2
slice output to the queue register's D         58.8          58.7
data arrival                                   347.8         359.7
capture clock, uncertainty, hold time          350.3         350.3
clock reconvergence credit                     0.0           0.0
slack                                          -2.6          +9.3
=============================================  ============  ============

The capture side and the top's wire and hold buffers agree. All of the
11.9 ps is in the slice's clock-to-output arc with the wire to its clock pin
(9.8 ps) and in the H-tree buffer that drives that pin (2.2 ps). The launch and capture clocks
part at the ``clk_mem`` port, so there is no reconvergence credit either way.

``write_timing_model`` gives each output a single arc, the late arrival of
the slice's own analysis, with the derates set aside. The top then applies
its early derate (0.95) to that arc, so the view's early clock-to-output is
0.95 of a late figure. In the kit every pin has a capacitance range, and
early analysis takes the low end (a BUFx12f input is 2.24 fF early and
2.71 fF late), so the slice's clock tree and output stage are faster early
than late before any derate. A session of the slice alone at FF, with no
derate, puts ``pwc_req_data[14]``'s register clock pin at 148.8 ps early
and 158.4 ps late, and the output, with the constraints' 10 fF load, at
208.4 ps early and 220.4 ps late. The view's clock pin capacitance is the
late one as well (18.07 fF against 17.12 fF early), which slows the top's
buffer ahead of it.

It is the same on every output of every slice. Early arrival at the top's
first loads, view less flat, over all 1,054 loads of slice outputs:

=========================  ===============  ===============
outputs                    FF (ps)          SS (ps)
=========================  ===============  ===============
``pwc_req_data``           10.7 to 12.4     21.9 to 23.7
``rsp_data``               8.4 to 10.4      19.1 to 20.6
``l2_req_data``            9.0 to 10.4      17.5 to 20.2
single-bit outputs         8.2 to 10.0      15.1 to 18.1
all, median                10.0             20.0
=========================  ===============  ===============

The walker's outputs sit behind its clock gate, on the slice's longest clock
path, and show the largest gap. The late arrivals agree within 2 ps on the
buses. On the single-bit outputs the view is up to 3.1 ps early at SS, and on
``scan_out`` up to 14.6 ps at FF, which those paths' setup slack covers.

Slice 1 is the one that fails only because its outputs have the least hold
in the views (+9.3 ps at FF against +16.3 ps for slice 0 and
+20.7 ps for slices 2 and 3).

In the slice views
~~~~~~~~~~~~~~~~~~

``flow/lib/views.tcl`` cannot write an early arc. The installed
``write_timing_model`` takes only ``-scene``, ``-library_name`` and
``-cell_name`` and always writes the late analysis. A fix there needs a
second, early model of each corner read with ``read_liberty -min``, or a
clock-to-output table of the early analysis written by a script of our own,
which is more than a small change, so the views are unchanged. The largest
gaps, 12.4 ps at FF and 23.7 ps at SS on the walker's outputs, are 5.9% and
6.8% of arcs of about 209 and 350 ps.

Fix
---

The top's ECO derates the slice instances' early cell delays by
``ECO_SLICE_EARLY_DERATE`` (``UNIT_ECO_SETTINGS``), in both of its sessions.
At 0.885, which is 0.95 less 6.8%, it covers the largest gap above at either
corner. In a view session of t26 an instance derate of 0.893 reproduces flat
timing's hold on the worst path at FF (-2.62 ps against -2.6 ps) and on
slice 1's worst at SS (+6.85 ps against +6.7 ps). The slice's own ECO does
not set it, and a top without a ``tlb_slice`` instance stops with an error,
because an empty object list would derate every cell. A session of the
slice's own netlist with the setting stops with::

    eco: ECO_SLICE_EARLY_DERATE is set and there is no tlb_slice instance

The hold swaps were left as they were. The top's hold buffers behind the
slice outputs are RVT already, so no data cell on those paths can be slowed.
The hold step does, however, take any cell with an output under 3 ps of
hold, and the H-tree buffers ahead of a slice carry the slice's launch
paths. It sent two of them to RVT::

    eco: hold round 1, 10 swaps to a slower threshold voltage
    clkbuf_htree_trunk_west BUFx12f_ASAP7_75t_R
    clkbuf_htree_west BUFx12f_ASAP7_75t_R

These drive slices 0 and 1, whose mean clock at the registers moves from
266.0 and 264.3 ps to 274.4 and 272.7 ps at FF, next to slices 2 and 3
(276.5 and 277.0 ps). The spread of clock arrival over the die falls from
124.3 to 115.9 ps at FF. The two buffers are the only change from t26's
swaps (530 against 528).

Results
-------

Flat timing, t26's final against this run's:

==========================  ==================  ==================
flat timing                 t26                 e01
==========================  ==================  ==================
func FF hold                -2.6 (13 failing)   +3.6
func FF hold across slices  -2.6                +5.2
func SS hold                +6.7                +16.6
func SS hold across slices  +6.7                +22.3
func SS setup               -131.8 (1 failing)  -110.9 (1 failing)
shift FF hold               -2.6 (13 failing)   +3.6
shift SS setup / hold       +8728.4 / +6.7      +8749.4 / +16.6
==========================  ==================  ==================

::

    func FF: hold 3.6 ps (0 endpoints failing), across slices 5.2 ps, clock at registers 115.9 ps apart, mean 276.2 ps (top 278.7 ps, slices 272.7 to 277.0 ps); PASS

The worst path across slices is the same one, now at +5.2 ps. The worst
hold at FF is now a scan input inside the top (``spare_55_flop0`` into a
queue register), at the +3.6 ps that the views give the top's worst. The
func SS setup miss is the slice 0 input of review row 110, which the later
clock of slice 0 reduces by 20.9 ps.

Timed on the slice views as sign-off times them (the top's final netlist and
parasitics, both SDC files of the mode, a session for each mode and corner;
sign-off extracts its own parasitics, and read +5.0 ps of setup on t26):

===============================  ===============  ===============
slice views (ps)                 t26              e01
===============================  ===============  ===============
func SS setup / hold             +3.9 / +16.6     +4.0 / +16.6
func FF hold                     +3.6             +3.6
shift SS setup / hold            +8890.4 / +26.3  +8911.3 / +26.3
shift FF hold                    +4.3             +4.3
hold from slices 0 / 1 at FF     +16.3 / +9.3     +24.1 / +17.1
setup from slices 0 / 1 at SS    +75.0 / +38.6    +51.3 / +14.9
hold into slices 0 / 1 at FF     +56.0 / +68.8    +46.9 / +59.7
setup into slices 0 / 1 at SS    +69.7 / +185.4   +90.6 / +206.3
clock pin slew at TT (limit 60)  57.6             57.6
pins over the slew limit at SS   3                3
===============================  ===============  ===============

Slices 2 and 3 are unchanged. The cost is setup on the outputs of slices 0
and 1 at SS, where the two RVT buffers add about 24 ps to the slice clock.
Slice 1's worst is now bit 484 of the response crossbar's output register at
+14.9 ps, which still clears the ECO's 5 ps setup margin. No cell was added
or moved.

The ECO's own figures::

    eco: routed, extracted
    worst slack max -97.1
    worst slack min -9.3
    eco: hold round 1, 10 swaps to a slower threshold voltage
    worst slack min 3.5

The flow's final report reads +5.01 ps of setup, as t26 did.

Not run
-------

The sign-off command was not run on this top. The hand-off views of the top
were not built from it, and revision A1 was not tried on it. The ECO's
figures after its second extraction (-33.7 ps of hold) and the hold step's
(-29.2 ps, one SPEF read for both corners) are the same reading faults as
in t26 and were not looked into.
