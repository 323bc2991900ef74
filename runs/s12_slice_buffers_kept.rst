s12: slice with every repair buffer kept, at 91.368 um
======================================================

Commit: every stage from floorplan to global route at 6541ace, in a build
folder seeded with s11's synthesis (the same netlist, by its digest), four
threads; detailed route on eight threads; the ECO and final stages again at
1916cd6, which adds the spare stubs after the timing ECO. Sign-off was
recorded (``signoff run signoff/tlb_slice.toml -j 8 --record``) from
bc97f0d; the commits after 1916cd6 change no input of the slice.

Changes
-------

s11 failed sign-off on the slew of 48 scan-enable pins of the walker (0.3403
ns at SS against 0.32 ns) and routed at 55.4%, under the floor of 55.5%.

- Timing repair keeps every buffer at the tree stage and at global route
  (``SKIP_BUFFER_REMOVAL``). In s11 the global route's setup repair removed
  159 buffers, one of them a scan-enable fanout buffer whose 24 loads joined
  its sibling's.
- The tree stage's repair takes the placement's fanout limit of 24 again.
  ORFS's setup repair after placement always removes buffers, and in this
  build it merged two scan-enable nets into one of 47 loads (``net5098``,
  the waiters of merge entry 7). The tree stage split it and one other net
  (8 buffers in 3 nets), and no net over 24 loads was left.
- The outline is 91.368 x 141.21 um, five site columns narrower, derived in
  the slice floorplan document.
- A VIA12 and a short M2 stub on every spare output and every output that
  drives nothing, after the timing ECO (run a03): 451 of 533 outputs, the
  other 82 have no free M2 track across the pin.

Results
-------

================================  ==============  ==============
figure                            s11             s12
================================  ==============  ==============
outline (um)                      91.638          91.368
utilization, project's check      55.4%           55.6%
cells (taps, fill left out)       30,359          30,441
hold buffers (``hold*``)          1,981           2,134
buffers removed by repair         6 / 18 / 159    3 / 0 / 0
(placement / tree / global route)
global route setup (ps)           -3.4            -12.2
routed, extracted setup (ps)      --              -12.6
ECO swaps                         16              49
slew at SS                        48 pins over    none over
setup, SS (ps)                    +13.8           +5.1
hold, FF (ps)                     +3.1            +8.9
port skew (ps)                    38.7            33.5
clock slew at TT (ps)             29.9            33.2
insertion delay, SS (ps)          334             329.5
SLVT share                        18.7%           18.6%
================================  ==============  ==============

The recorded sign-off run ends ``SIGNOFF PASS tlb_slice: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``. Its other
figures: static IR drop 0.86% at 49.1 mW, mutants 26 of 30 and 19 of 20,
line coverage 99.3% and branch coverage 98.6%, 30,441 placed cells. The detailed route converged in eight
passes in 2 h 18 min (12,118, 1,823, 1,450, 56, 6, 5, 5, 0). Sign-off's
worst paths at SS (setup) and FF (hold), func mode::

    u_merge/d_slot[2]            -> u_response/entries[279]      +5.1 ps  merge to response
    u_walker/g_walk[4].u_walk.state[1] -> u_walker/fill_data[49] +5.2 ps  walker
    u_lookup/s3_match[2]         -> u_response/entries[364]      +6.4 ps  way select
    req_data[31] (input)         -> u_input.arrival[31]          +6.5 ps  input queue
    u_lookup/s3_set[1]           -> u_lookup/u_lru.state[130][1] +6.6 ps  way select
    sd_data[13] (input)          -> u_invalidate.mark_vpn[13]    +8.9 ps  shootdown (hold)
    u_lookup/s2_request[63]      -> u_input.entries[256]         +9.1 ps  input queue (hold)

The project's own checks on the final database: the floorplan check passes
(55.6%, 4,504 um2 of cells on a free core of 8,095 um2, chains of 1,291
flops, spares 2.35% of instances), SLVT 18.6%, and the scan shift through
the four chains passes (``make check-scan-shift SCAN_ODB=build/tlb_slice/final.odb``).

Hold behind the inputs
----------------------

At the global route 1,184 of the slice's 2,134 hold buffers sat on input
paths, six on most inputs. At FF the input ports' registers stand about 35
ps after the budgets' reference register, and the derates add about 20 ps
with no common-path credit, so an input such as ``req_data[11]`` took seven
buffers for hold at FF and then missed setup by 12.2 ps at SS at the global
route (700 ps outside, 230 ps in the buffers). The ECO's swaps closed it.
The same mechanism sets two thirds of the top's hold buffers (run t14).

What failed or was not checked
------------------------------

The ECO's hold step read -2.3 ps in the flow's mode with both corners
loaded and left it, as buffering is off. Sign-off, one corner a session,
reads +8.9 ps at FF in both modes, so the flow's reading was not followed
up. Flat timing across the levels was not run on s12, and the top has not
been built on its views.
