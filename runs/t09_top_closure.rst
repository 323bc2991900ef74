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
