t09: top with the trunk repeaters and clock wires on the upper layers
=====================================================================

Commit: synthesis as in t08 (d0c374f, the same netlist), floorplan to global
route at 634623b, on the tree-stage views of s09, and the detailed route,
ECO and final stage on the routed views of s09. Floorplan to global route on
four threads, detailed route on twelve.

Changes
-------

t08 missed hold by 54 ps at SS on scan hops between port registers and by
33 ps at FF on the L2 feed-throughs into the slices. Both came from clock
arrivals that the tree stage had not seen. The clock report of t08, once on
the tree stage's estimate and once on the routed top's parasitics
(``make unit-final-clock-reports``), gave at SS::

                          tree stage    routed
    slice clock pins      150 to 152    169 to 194 ps
    gated registers       379.7         421.9 ps (mean)
    ungated registers     382.9         391.7 ps (mean)

The router had laid 72% of the gated branches' wire and most of the H-tree
on M2 and M3. The clock nets are now held to M4 and above, the same change
as in the slice (s09). The tree stage also repairs hold with a margin of
15 ps instead of none, the placement repair keeps margins of 20% on slew and
15% on load and splits nets over 24 loads, and a chain no longer ends on a
spare flop (t08's port skew miss was a spare on a south tap that ended a
chain).

First pass: the trunk
---------------------

The first pass at these settings reached global route at -128.3 ps of setup,
about as t08, and its report showed the L2 feed-throughs short of hold at FF
already::

    Startpoint: l2_req1_credit (input port clocked by clk_mem)
    Endpoint: u_slice1 (rising edge-triggered flip-flop clocked by clk_mem)
     2   55.00   12.56   15.97   25.13 ^ clkbuf_htree_root/Y (BUFx12f_ASAP7_75t_L)
                243.53   81.82  106.95 ^ clkbuf_htree_west/A (BUFx12f_ASAP7_75t_L)
                        100.59  276.10   library hold time
                                -26.67   slack (VIOLATED)

The H-tree's trunk was one buffer driving two wires of about 100 um. Its far
end read 243 ps of slew and 82 ps of wire delay on the global route, where
the tree stage had estimated about 20 ps, so the slices' clock pins came
72 ps later at FF than the register tree had been balanced for. Each half
of the trunk now has a repeater at its middle, and the run went on from the
tree stage.

Second pass
-----------

With the repeaters the tree stage balanced the register tree against the
slices as before (one delay buffer, gap 6.9 ps at SS), the slices' clock pins
at 157 to 158 ps at SS on placement parasitics, and hold repair took 399
buffers for 2,328 endpoints (t08: 1,937 for 778). Global route had no
overflow and read -198.4 ps of setup (TNS -41.7 ns), worse than the first
pass's -128.3 ps and t08's -113.3 ps, and -34.7 ps of hold on a top path
from a port's reply slot to a response-crossbar arbiter, no longer on the L2
feed-throughs. The cause of the larger setup miss was not traced in this
round.

The first detailed route at these settings was killed by the kernel for
memory after 57 minutes, when a rehearsal of the A1 change ran beside the
two routes. It was run again on twelve threads and converged in nine passes
(2 h 22 min)::

    iteration    0       1      2      3    4   5  6  7  8
    violations   25,273  4,651  3,894  119  14  9  7  7  0

On extracted parasitics the routed top read -172.5 ps of setup and -25.2 ps
of hold before the ECO (t08: -140.1 and -51.0 ps). The swaps left 129 slew
misses, against 64 in t08.
The hold step moved 117 cells to a slower threshold voltage in two rounds
and left -24.6 ps; the buffer step is off (review row 42)::

    eco: after the swaps, extracted
    worst slack max -18.7
    worst slack min -24.6
    eco hold: worst hold slack -24.6 ps, left for the pending list (buffering off)

Sign-off
--------

Only a run of the slack, electrical, clocks and levels checks was made
(``--only``, on the pending list of t08), so t09 has no recorded sign-off.
Its findings::

    setup/func/SS -0.021774 ns, u_pwc.fill_word[62]$_DFF_P_/QN to u_pwc.replace[45]$_DFFE_PP_/D; 71 endpoints
    hold/func/SS  -0.023982 ns, gen_port[3].u_port.entry[23]$_DFF_P_/QN to gen_port[3].u_port.u_queue.gen_entry[1].word[23]$_DFF_P_/D; 50 endpoints
    hold/func/FF  -0.020164 ns, gen_port[4].u_port.entry[36]$_DFF_P_/QN to gen_port[4].u_port.u_queue.gen_entry[5].word[36]$_DFF_P_/D; 104 endpoints
    slew/func/SS  129 pins over; worst _34495_/B2 0.5947 ns (at most 0.32)
    slew/func/TT  (clocks) 88.871 ps (at most 60), u_pwc.compare_key_high[6]$_DFF_P_/CLK; 6 of 8993 pins over

Against t08, hold improved from -54.1 to -24.0 ps at SS (372 to 50
endpoints) and from -33.3 to -20.2 ps at FF, and the L2 feed-throughs no
longer miss. Port skew passes at every corner, since no chain ends on a spare
flop, and the levels check passes on s09's recorded run. Setup is 15 ps
worse, the slew misses doubled on the band nets even with the placement
repair's margin, and six clock pins of the page-walk cache miss the clock
slew limit at TT, which t08 did not. The pending list now holds t09's
figures for these rows.

The project's checks on the final database: the top check passes (channels
8.262, 7.83 and 7.83 um, spares 2.36% in 137 clusters, farthest cell 17.7 um
from a cluster), SLVT stands at 7.8%, and the tree-stage abstract of s09
covers its routed layout. The feed points were written again for the wider
die. Scan shift, the reset check and flat timing were not run on t09.

.. image:: t09_tlb_unit_routed.png
   :width: 90%

Cells
-----

``make cell-count`` on the final database gives 52,308 placed cells: logic
23,002, scan flops 8,719, well taps 7,075, repair and port buffers 5,884,
hold buffers 4,501, clock tree 1,810, spares 1,233 and ties 84. The count of
hold buffers is above the 399 that the tree stage's log reports, and the
difference was not traced.
