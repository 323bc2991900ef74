Edremit-TLB plan
================

``tlb_unit`` is the memory-side translation unit of one GPU memory partition.
It takes translation requests from the eight L1 TLB groups, looks each one up in
one of four identical slices, merges misses to the same page, walks the page
table through the L2 slice beside each slice, and answers on the response port
of the request's own index. It is built in ASAP7 at 1.0 GHz as two levels: the
slice ``tlb_slice``, hardened once and placed four times (``u_slice0`` to
``u_slice3``, west to east), and the top, which holds the crossbars, the common
page-walk cache (PWC), the shootdown sequencer and the configuration decoder.

L1 misses come in bursts and many of them name the same page, as described in
"IGS-TLB: intra-group sharing for GPU L1 TLBs" (section 2.2). That is why each
slice merges misses onto one walk. The walkers follow the usual GPU hierarchy of
many concurrent walks behind a common page-walk cache (section 2.1.2 of the same
paper). What the unit does at its pins is specified in "Edremit-TLB interface".
This document says how it is built.

Request flow
------------

Stages are named by the clock edge at which their register is loaded, counting
from the edge that samples the request at the input pins.

=====  ====  =====  ==========================================================
stage  edge  level  work
=====  ====  =====  ==========================================================
P0     0     top    port register at the north pins
P1     1     top    home hash, home-map check, opcode decode, write into the
                    port queue
P2     2     top    request crossbar: per slice a round-robin grant over the
                    eight queue heads, taken only with a credit from that
                    slice, registered at the slice boundary
S0     3     slice  slice input register and input queue (4 entries,
                    bypassed when empty)
S1     4     slice  set index into all eight SRAMs (the SRAM's own address
                    register). Fill and invalidate writes take this slot first
S2     5     slice  tag, VMID and ASID compare per way, way select of the data
                    word, all registered
S3     6     slice  permission packing, hit or miss, LRU update. A hit is
                    loaded into the slice output register, a miss goes to the
                    merge table
P3     7     top    response crossbar: per port a round-robin grant over the
                    four slice response queues and the port's own replies,
                    registered at the pins
=====  ====  =====  ==========================================================

The L1 side samples the response at edge 8, so a lone hit takes 8 cycles at the
pins against a limit of 9. The spare cycle allows one repeater flop on either
side if the placed timing needs it. The SRAM read data is valid only in the cycle
after the read, so the compare and the way select both sit in S2 (about 0.55 ns
of the 0.94 ns left after uncertainty and derate).

A request whose home unit differs from ``UNIT_ID`` is marked as a bounce at P1,
and configuration packets and reserved opcodes are marked likewise. They travel
through the port queue in order with the translations. At the queue head a bounce
or an error reply goes to the port's own reply path, and a configuration packet
to the decoder. Because a port queue is a plain FIFO, a request waiting for a busy
slice holds up the requests behind it on the same port.

Slice units
-----------

Lookup array
~~~~~~~~~~~~

The lookup array has 4 ways and 256 sets. Way w is one ``fakeram7_256x34`` for the
tag and one ``fakeram_256x64`` for the data, read in the same cycle.

=====  =====================  ===========  ===================================
SRAM   bits                   field        note
=====  =====================  ===========  ===================================
tag    33                     valid
tag    32                     global       copy of PTE bit 6
tag    31:28                  vmid
tag    27:8                   vpn[35:16]
tag    7:0                    vpn[7:0]
data   63:28                  ppn
data   27:24                  vmid         fills the four bits left over
data   23:8                   asid         of the allocating request
data   7:0                    perm         PTE bits 9:2
=====  =====================  ===========  ===================================

The tag does not store ``vpn[15:8]``. The set index is ``vpn[15:8] ^
vpn[27:20] ^ {vpn[35:32], vmid}``, and every other term of it is in the tag, so
a stored entry's ``vpn[15:8]`` is the set index XOR those terms. A tag match on
``vmid``, ``vpn[35:16]`` and ``vpn[7:0]`` in the right set is therefore a match
on the whole VPN.

Replacement is tree pseudo-LRU with three flip-flops per set (768 per slice).
A hit or a fill updates its set's state from S3, and a fill reads its victim in
S1, where it writes the SRAMs. Up to two updates of the same set can therefore
still be in the pipeline when a fill reads the state, so the victim takes the
update in S3 (written in that cycle) and a fill's or a clear's update in S2
(written in the next), oldest first. A clear sets the state to zero, and a fill
with ``tlb_no_fill`` updates nothing. A lookup in S2 knows its hit way only
from the SRAM read in the same cycle, too late for the write enables in S1,
so a fill whose set matches a lookup in S2 waits one cycle, and no lookup
takes the slot meanwhile. Without this, two walks of one set that end one or
two cycles apart fill the same way, and the first line is lost.

After reset the slice writes zero into every tag word, all four ways at once,
one set per cycle. The sweep takes 256 cycles, and only then does the slice send
its first request credits.

Merge table
~~~~~~~~~~~

The merge table has ``MERGE_ENTRIES`` entries (16 planned, 12 to 24 allowed).
It is set to 12, the lowest allowed value, because that brings the placed
total nearest the planned 113,000 cells: the top's own logic synthesizes at
about 34,800 cells against the 17,000 estimated, and each slice places at
about 26,000 with 12 entries (see the slice floorplan document, section
Outline).

============  =====  ========================================================
field         bits   meaning
============  =====  ========================================================
state         2      free, waiting for a walk, walking, draining
vpn, vmid     40     merge key
asid          16     of the allocating request
tlb_no_fill   1      the walk's result must not be written to the lookup array
pwc_no_fill   1      the walk's upper-level pointers must not enter the PWC
tlb_written   1      the fill has written the lookup array
waiters       80     eight slots of valid, port and id
============  =====  ========================================================

A miss from S3 is compared with every entry and merges or allocates in the same
cycle. An entry's match is qualified by its ``tlb_no_fill`` flag, so a no-fill
entry never takes a merge. In A0 a miss that matches only a no-fill entry gets
retry cause 0, a miss whose entry has eight waiters gets cause 1, and a miss
with no entry and no free entry gets cause 2. An entry stays matchable until
every lookup that read its set before the fill has passed S3, so a miss in that
window still joins the walk.

Two reductions of the no-fill match are made: ``match_only_no_fill`` (a
no-fill entry matches and no other entry does) and ``no_fill_written`` (a
matching no-fill entry has written the lookup array). The allocate, retry and
retry-cause decision sits in a small module of its own, ``slice_merge_decision``,
which synthesis keeps as a unit. The entries read its one ``allocate`` net, and
A0 reads only the first reduction, so cause 0 follows ``match_only_no_fill``.
Both reductions carry keep attributes and the floorplan keeps the second one and
the twelve ``tlb_written`` flags that feed it, although A0 leaves them without
a load, because revision A1 reads them (see `Revision A1`_).

Walker
~~~~~~

The walker runs eight walks. The walk number is the L2 tag, and each walk holds
at most one L2 read, so an L2 reply always has a place to land. A walk starts with a probe of the PWC, which answers with the deepest table it
holds for the page and that table's level, or with the VMID's table base at level
0. The walk then reads the remaining levels through the L2 port, sends a PWC fill
for every level 0 to 2 entry that it read from L2, and ends with a fill of the
lookup array (tag and data write to the LRU victim) unless its entry is marked
``tlb_no_fill``. Every PWC fill carries the entry's ``pwc_no_fill`` flag, and the
PWC drops a fill that has it. A fault ends the walk without a lookup-array fill.
The entry then answers its waiters at one per cycle through the slice output
register.

Top units
---------

Port stage and request crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port has its P0 register, its P1 logic, a queue of ``REQ_QUEUE_DEPTH``
entries and its credit logic, all at its group of north pins. The request
crossbar is split. For each slice, a west half arbitrates over ports 0 to 3 and
an east half over ports 4 to 7, each beside its ports, and a two-way stage beside
the slice picks a half. The slice's credit count, the near half's request and
the round-robin turn are sent to the far half, which computes the same decision
and pops its own queue. No signal then crosses the band twice in one cycle.

Configuration decoder and home map
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder, its registers and the home map with its eight read ports sit in the
middle of the band. A configuration packet from the west ports enters from the
west, one from the east ports from the east, and one packet is taken per cycle.
Replies go back on one reply bus along the band to the port's P3 stage. The table bases stay in the decoder,
and the PWC reads them over a read port when a probe misses at every level, so
table bases never travel to the slices.

Response queues and response crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has a response queue of 4 entries at the top, bypassed when empty.
The four queues sit in the middle of the band and their heads run along it to the
eight P3 stages. A head is popped in the cycle its port grants it, so the grant
must come back within the cycle. Placed in the middle, no queue is more than
about 160 um from any port arbiter, the same distance as the home map.

Page-walk cache
~~~~~~~~~~~~~~~

The PWC is 2-way with 128 sets, one ``fakeram7_128x64`` per way, at the east end
of the band. A word holds the entry's level (2 bits), its VMID (4), the VPN bits
above the next level's index that the set index does not imply (20), and the next
table's PPN (36). The set is taken from the low prefix bits XOR the VMID and the
level, so those seven bits can be rebuilt like the lookup array's ``vpn[15:8]``.
Valid bits are flip-flops, so the PWC clears in one cycle. A probe reads the
level 2, 1 and 0 sets in turn and stops at the first hit. The PWC serves the four
slices round-robin, one request at a time. With ``CONTROL`` bit 0 low it neither
hits nor fills, and a probe returns the table base.

Shootdown sequence
------------------

The sequencer sits at the west end of the band beside the shootdown pins. It
takes one shootdown at a time and runs it in five steps.

1. The sequencer broadcasts the shootdown to the four slices.
2. Each slice marks ``tlb_no_fill`` on every merge entry whose key matches and
   ``pwc_no_fill`` on every walk in flight. A page shootdown matches VMID and VPN
   whatever the ASID, an ASID shootdown every entry of its VMID (the merge key has
   no ASID), a VMID shootdown its VMID, and an all shootdown everything. No new
   walk starts until step 5.
3. Each slice invalidates matching lookup-array entries. A page shootdown reads
   and writes one set. The other kinds sweep all 256 sets, each a read slot and a
   write slot, so the slice takes no lookups for about 512 cycles.
4. Each slice reports done when its sweep has ended, every walk that was in
   flight at the marking has finished, and every PWC fill it has sent has been
   taken by the PWC (its PWC credit count is back at 2).
5. With all four done, the PWC clears its valid bits, the slices may start walks
   again, and ``sd_ack`` is pulsed.

The PWC keeps answering probes and takes fills throughout, so the walks that
step 4 waits for can finish. A walk in flight may still read a PWC pointer that
step 5 removes. Its result reaches only requests taken before ``sd_ack``, and
its lookup-array fill is suppressed when the shootdown matches its page. A page
shootdown matches only its own page, so a change to an upper-level entry needs a
VMID shootdown.

Internal credit channels
------------------------

Every channel between the top and a slice has a register on each side and is
credit based, so a grant never offers the same flit twice. Unlike the external
channels, the sender's counter resets to zero. The receiver sends one credit per
queue entry, one a cycle, once it is out of reset. A slice sends its four request
credits only after its reset sweep. The top sends its response and PWC credits to
a slice only after that slice's first request credit has arrived, because a
credit pulse that reaches a slice still in reset would be lost for good.

========================  ========  ========  =====  ========================
channel                   sender    receiver  depth  credits sent
========================  ========  ========  =====  ========================
request to slice s        top P2    slice     4      after the reset sweep
response from slice s     slice     top       4      after the first request
                                                     credit of slice s
PWC request of slice s    slice     top PWC   2      as for the response
PWC response to slice s   top PWC   slice     none   a walk has one probe
shootdown to slice s      top       slice     none   one shootdown at a time
========================  ========  ========  =====  ========================

Queue depths
~~~~~~~~~~~~

A queue that should pass one flit per cycle needs as many entries as the credit
round trip has cycles.

*Slice input queue, 4.* A credit spent by a grant at P2 in cycle n goes through
the top's P2 register (edge n+1), the slice input register (n+2), the slice's
credit register (n+3) and the top's credit register (n+4), so it can pay for a
grant in cycle n+4. With 3 entries a slice would take 3 lookups every 4 cycles
(0.75 per cycle). With 4 it takes one per cycle. The same queue absorbs the
cycles in which fills and sweeps take S1, since credits simply stop coming back.

*Port request queue, 6.* The loop runs through the L1 side's send register, our
P0, our P1 (the queue write), the pop, our credit register and the L1 side's
credit register, about six cycles, so ``REQ_QUEUE_DEPTH`` is 6.

*Top response queue, 4.* The slice output register, the queue's pop, the top's
credit register and the slice's credit register make a four-cycle loop like the
request side.

*PWC input, 2 per slice.* A walk sends one probe and at most three fills, and
lasts at least one L2 read, so a slice with eight walks offers on average far
less than one request per cycle. The PWC takes one request at a time from the
four slices in turn, and over its 4-cycle loop it needs 4 credits in all to stay
busy. Two per slice keep it busy whenever two slices are sending, and let a slice
that sends alone keep a probe waiting behind a fill. Deeper queues would only
hold more requests in front of a port that serves four slices.

Memories
--------

=====================  =====  ============  ==============  =========  =======
macro                  count  where         size (um)       area um2   power
=====================  =====  ============  ==============  =========  =======
``fakeram7_256x34``    16     4 per slice   8.93 x 42.0     375.1      2.5 mW
``fakeram_256x64``     16     4 per slice   16.72 x 42.0    702.2      2.5 mW
``fakeram7_128x64``    2      top, east     16.72 x 21.6    361.2      1.5 mW
=====================  =====  ============  ==============  =========  =======

Each SRAM sits behind a wrapper that forces chip enable low while ``scan_en`` is
high. The kit's models OR a write into the old word and drive X when chip enable
is low, and ``fakeram7_128x64`` has none, so the project models all three itself,
with a plain write and read data valid only in the cycle after a read. The SRAM
libraries are typical-only, so sign-off derates them by 10% and every timing
figure that rests on them is an estimate.

Floorplan
---------

The die is 368 x 192 um (1.92:1). The four slices sit in a row along the south
edge, 6 um from it, with 8 um channels between them and 4 um at each end
(4 + 4 x 84 + 3 x 8 + 4 = 368 um). The top band of 45 um runs above them along
the north edge (6 + 141 + 45 = 192 um). The centre of the die (x = 184 um) falls
in the middle channel.

The released slices are wider than 84 um, so the die is wider too (section
Slice outline). The band count below is made at the plan's 368 um. The wires that cross the centre do not
depend on the width, but the top's four scan chains now run the length of the
band and each crosses the centre twice, which adds 8 to the scan row.

The crossbar pins take the north edge in eight groups of equal width, one per
port pair, in port order from west to east. Clock and reset enter at the centre
of the north edge, the shootdown pins on the west edge and the scan pins on the east
edge. Each slice's L2 pins sit on the south edge, and the die's L2 pins directly
below them with their buffers in the 6 um margin. The shootdown sequencer sits at
the west end of the band, the PWC and its two SRAMs at the east end, and the
decoder, home map and response queues in the middle.

A slice places its eight SRAMs as a block in its middle, in four columns of two.
From west to east the columns are tags of ways 0 and 1 (mirrored, pins east),
data of ways 0 and 1 (pins west), data of ways 2 and 3 (mirrored, pins east) and
tags of ways 2 and 3 (pins west). Two channels of about 10 um each face four SRAMs
and hold their compare and way-select logic. The block is 8.93 + 10 + 2 x 16.72 +
10 + 8.93 = 71.3 um wide and 84 um tall. North of it are the input queue, the
response path and the PWC and shootdown interfaces, south of it the merge table,
the walker and the L2 port. Every slice pin is on its north edge except the L2
port, on the south edge.

Band height
~~~~~~~~~~~

The slices own M1 to M6 and M7 runs vertically, so every east-west wire of the
top runs on M2, M4 or M6 inside the band. We size the band from the wires that
cross its centre (x = 184 um). Where a unit sits on the centre line, each of its
buses is counted on the side it arrives from.

======================================================  =====
wires crossing x = 184 um                               count
======================================================  =====
request buses from the far halves, 4 x (65 + valid)     264
far-half grant inputs, 4 x (credit, request, turn)      12
slice response buses, 4 x (56 + valid)                  228
response pops from the far ports, 4 x 1                 4
configuration packets from the far ports                67
configuration replies                                   59
home-map read ports of the far ports, 4 x (6 + 4)       40
table-base read port, PWC enable and clear              42
PWC requests of slices 0 and 1, 2 x (74 + 2)            152
PWC responses of slices 0 and 1, 2 x (41 + valid)       84
shootdown to slices 2 and 3, and the PWC clear          63
clock, reset, scan enable and scan chains               21
any-bounce strobe (A1)                                  1
total                                                   1,037
======================================================  =====

The buses are ``slice_request_t`` (65 bits), ``slice_response_t`` (56),
``pwc_request_t`` (74) and ``pwc_response_t`` (41). A configuration packet
carries valid, write, port, id, address and data (66 bits) and gets a ready
back. The shootdown trunk carries the 58 used bits of the flit, valid and resume,
with a done line from each east slice. The scan pins are on the east edge, so the
16 chain ends of slices 0 and 1 cross, with both ends of one top chain.

The kit's technology LEF gives M2 a 36 nm pitch (45 nm beside the power rail),
M4 48 nm and M6 64 nm, all horizontal, and the platform's ``make_tracks`` agrees
for M4 and M6. For M2 it lays seven tracks per 270 nm row, one of them on the
follow-pin rail, which leaves six signal tracks per row.

=====  ==========  ==========  ===============  ======  ===============
layer  pitch       tracks/um   tracks in 45 um  usable  usable tracks
=====  ==========  ==========  ===============  ======  ===============
M2     6 per row   22.2        1,000            35%     350
M4     48 nm       20.8        937              60%     562
M6     64 nm       15.6        703              60%     422
total                          2,640                    1,334
=====  ==========  ==========  ===============  ======  ===============

We take 60% of M4 and M6, leaving the rest to power straps, vias and detours, and
only 35% of M2, which the band's own cells use for pins and short nets. That
gives 29.7 usable tracks per um of band height. The 1,037 crossing wires fill
78% of the 1,334 tracks, a margin of 297 tracks. A 35 um band would give 1,038
tracks and no margin at all, which is why the band is 45 um.

Slice outline
~~~~~~~~~~~~~

Utilization, as the project's own script measures it, is

   standard-cell area (spares, taps, buffers and clock cells included, fill and
   decap excluded) / (core area - SRAM area)

A slice of 84 x 141 um has 11,844 um2. Its SRAMs take 4 x 375.1 + 4 x 702.2 =
4,309 um2 (36%), which leaves 7,535 um2. At 56% that holds 4,220 um2 of cells, or
0.176 um2 for each of the 24,000 cells estimated (about 12 placement sites). The
sign-off utilization counts the SRAMs as well, and reads (4,220 + 4,309) / 11,844
= 72% for the same slice.

Cell area grows from the scan netlist through clock-tree synthesis and repair.
The SRAM inputs alone (4 x 44 + 4 x 74 = 472 per slice, clocks excluded) need
about five hold buffers each, some 2,400 cells. The outline is therefore set from
the first placement with that growth allowed for, so that the routed slice lands
at 56%. It was frozen at RTL freeze and set a last time before closure, as
below. The figures of the first synthesis and placement are added in
"Slice floorplan".

RTL freeze was declared with a slice outline of 94.068 x 141.21 um
(13,283 um2), routed at 54.2% (run s05), and a die of 408.24 x 192.24 um
(78,480 um2). The outline was then set again from 56% routed, once the scan
chains were restitched by clock leaf and the repair and hold buffers of closure
were known ("Slice floorplan", section Outline). The RTL is unchanged. From
here on an RTL change needs a reason from a report, a review or a failing
test.

The released slice is 91.368 x 141.21 um (12,902 um2, at most 13,130 um2),
built from run s12 on. The die around it, from run t15 on, is 3.996 + 4 x
91.368 + 3 x 7.992 + 3.996 = 397.44 um wide on whole sites and 5.94 + 141.21
+ 45.09 = 192.24 um high on whole rows, which gives 76,404 um2 (at most
77,700 um2) and a ratio of 2.07:1. Its centre (x = 198.72 um) falls in the
middle channel. The eight crossbar pin groups on the north edge are
397.44 / 8 = 49.68 um wide.

The top band is 368 x 45 um, and with the channels and margins the top owns
70,656 - 4 x 11,844 = 23,280 um2. Its 17,000 cells need about 3,000 um2, so the
top is sized by its wires, not by its cells.

The unit is estimated at 24,000 cells per slice and 17,000 at the top, 113,000
placed with 34 SRAMs. After the first synthesis ``MERGE_ENTRIES`` is set between
12 and 24 so that the placed total, with scan, spares and the SRAM hold buffers,
comes nearest 113,000, and the setting is checked at the first placement.

The built unit is larger, with ``MERGE_ENTRIES`` at its floor of 12. Counted
on the final databases of runs s09 and t09 (``make cell-count``, fill and
decap left out, well taps included):

==========================  ===========  ===========
part                        slice        top
==========================  ===========  ===========
logic from synthesis        19,712       23,002
scan flops                  4,976        8,719
well taps                   3,266        7,075
repair and port buffers     1,230        5,884
hold buffers                1,715        4,501
clock tree                  1,035        1,810
spares and constant ties    857          1,317
placed                      32,791       52,308
==========================  ===========  ===========

Four slices and the top place 183,472 cells, against the 113,000 planned.
The slice's logic is near its estimate: its merge table (7,367 cells), lookup
(6,875) and walker (5,528) make most of it, and scan, taps and buffers add
the rest. The top is twice its estimate because its own logic holds the
eight port queues with their reply slots, the four response queues and the
page-walk cache's input queues, which the estimate did not count, and the
band's length adds repair and hold buffers on every crossbar net. The
corrected planned size is therefore about 33,000 cells per slice and 52,000
at the top, 183,000 placed. The design is neither padded nor cut to meet the
old figure.

Timing budgets
--------------

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV and 30 ps uncertainty, and
hold at SS and FF with 8 ps. The SRAMs are derated a further 10%.

Every slice port is registered next to its pin, so inside the slice a port path
is a clock-to-output or a buffer and a setup.

=====================  ================  =========================================
ports                  outside budget    what the outside covers
=====================  ================  =========================================
slice, top-facing      0.70 ns           the top's wire and its register or queue
slice, L2              0.45 ns           0.35 ns of the top's L2 budget, and
                                         0.10 ns for the top's pin buffer, 6 um
                                         of wire and clock skew
top, crossbar          0.50 ns           the far side of the die
top, L2                0.35 ns           the abutting L2 slice
top, shootdown         0.45 ns           the shootdown source
=====================  ================  =========================================

The L2 and scan paths pass through the top without a register. A slice
top-facing port leaves 1.00 - 0.70 - 0.03 = 0.27 ns inside the slice, which is
ample for a clock-to-output and a buffer.

Long paths in the band are checked against about 1 ps per um of buffered M4 or
M6 wire at SS, an estimate until placed timing replaces it. The P1 home-map check
is the longest. From port 7 the map is under 160 um away, so the round trip is
0.32 ns of wire. With 0.38 ns for the hash, the read of 3 bits out of 64 entries,
the compare and the queue write, and 0.08 ns for clock-to-output and setup, the
path is 0.78 ns, or 0.82 ns with 5% derate. Adding 0.03 ns of uncertainty gives
0.85 ns, a margin of 0.15 ns. With the map at one end of the band the path would
carry about 620 um of wire and fail by about 0.15 ns. The response pop (queue
head to the farthest port arbiter and back) follows the same layout rule.

Synthesis maps to LVT first, with RVT and SLVT as needed, and SLVT stays at or
below 32% of cells.

Power and IR drop
-----------------

The static IR-drop limit of 3% per rail (21 mV at 0.70 V) is split between the
levels because their drops add: 1.5% (10.5 mV) inside a slice, from its M6 supply
pins down, and 1.5% at the top, from the chip's feed points down to the slices'
M6 straps. The SRAMs are taken at 2.5 mW per 256-word SRAM and 1.5 mW per
``fakeram7_128x64``, so a slice carries 8 x 2.5 = 20 mW of SRAM (29 mA at
0.70 V), the top 3 mW, and the unit 83 mW. The logic's share comes from the
activity of the sustained workload run.

Slices bring their supply out on M6 straps. The top's M7 straps cross the slices
and connect to them, and the top's drop is computed from feed points where the
chip's M8 straps cross its M7 straps, at the pitch given in
"Edremit-TLB integration notes".

Clocking and reset
------------------

There is one clock domain, ``clk_mem`` at 1.000 ns, so the design has no
clock-domain crossing and no synchronizer. The scan clock (``scan_clk``, 10.0 ns)
enters on the same port from the chip's test clock controller. ``clk_mem`` enters
at the centre of the north edge and drives an H-tree in the band with one branch
to each slice's clock pin, at the centre of the slice's north edge. Each slice
builds its own tree. The top balances its branches against each slice's insertion
delay as the slice's timing model gives it, and flat timing checks the result.
SRAM clock pins are hung on the register tree after clock-tree synthesis. Clock
gates are ``ICGx*`` cells behind a wrapper, with the test enable tied to
``scan_en``.

The top's register tree stays in the band. Registers below it (the spare flops
in the channels, the end strips and the south margin) hang from one tap buffer
per channel or end strip, placed at the band's south edge, and the tree builder
treats each tap's net as a tree of its own, as it does a clock gate's. The
tree builder's H-tree over the remaining sinks then has its root and first
levels in the band beside the slices' H-tree. Left on ``clk_mem``, those spare
flops spread the sinks' bounding box down to the south margin, and the root
and first levels stood in the channel between slices 1 and 2 (run t06). An
own trunk with the tree builder run only below its taps was not used, because
the tree builder then leaves gated branches unbalanced against free ones.

``rst_mem_n`` is synchronous and active low. The port stage (P0, the port
queues and the credit logic towards the L1 side) takes it directly, so it accepts
a flit in the first cycle after reset ends. Everything else takes retimed copies
from two flops in the middle of the band, and each slice registers its copy once
more at its pin. The decoder therefore leaves reset two cycles after the pin.
Configuration packets and bounces wait in the port queue until the decoder and
the port's reply path have left reset, and
translations wait until the slices return credits after their sweep, about 3 +
256 + 4 cycles. ``sd_req_ready`` stays low until every slice has swept.

Scan
----

Every flip-flop is a scan flop (``SDFH*``, swapped in after synthesis). There are
20 chains: 4 per slice (slice s holds chains 4s to 4s+3) and 4 at the top (16 to
19). Chains are stitched by location after placement and stitched again after
the clock tree, leaf by leaf, so that neighbours in a chain share a clock leaf
wherever they can. A scan hop between leaves needs hold buffers for their skew,
and in the slice about 3,200 of 4,000 hold buffers sat on scan inputs before
this. A slice's chains run in four stripes from the north edge and back, and
the top's in four strips along the band that start and end at its east edge,
where the scan pins are. The chain ports are declared in the RTL. Shift runs at 100 MHz with the SRAMs disabled by their
wrappers, and hold is closed in the ``shift`` mode as well as in ``func``.

Spare cells
-----------

Spares are 2 to 3% of instances. A cluster holds NAND2, NOR2, INV, AOI22, OAI22,
XOR2 and two scan flops, with inputs tied through M2 and each output carried up
to a short M2 stub, so that a metal change adds no via on M1. Clusters are at most 35 um
apart, so no cell is more than 35 / sqrt(2) = 24.7 um from one. At 2.5%, a slice
of about 26,000 placed instances carries about 650 spare cells in 80 clusters,
far denser than the distance rule needs. Spare flops sit on ungated ``clk_mem``
leaves and in the local chain, because a flop on a gated leaf would miss events
whenever its gate is closed.

Revision A1
-----------

A0 tapes out first. A1 changes only metal and vias above M1, using spares placed
in A0, and both revisions ship. Placement, fillers, spares and the clock tree stay
as in A0. Each change is a script on A0's routed database, proved equivalent to
the changed RTL, and signed off again. An XOR of the A0 and A1 GDS on every layer
up to M1 must be empty.

*Slice: allocate on a no-fill match.* In A1 a miss that matches only a no-fill
entry allocates a new entry, unless that entry has already written the lookup
array, in which case it still gets retry cause 0. A miss that read its set just
before a fill can find the fill's entry marked by an ASID shootdown of another
ASID, whose sweep keeps the written translation. Allocating would put the page in
a second way, and if the PTE had changed, two ways would hit with different
words. The retried request hits the written entry instead. In A0 every such miss
retries, and under back-to-back shootdowns they can starve. The change is
confined to ``slice_merge_decision``: its block term becomes
``match_only_no_fill & no_fill_written`` instead of ``match_only_no_fill``. At
most one entry per page is then free of no-fill, so a merge never has two
candidates.

The A0 netlist is built for this patch. Without the module boundary,
synthesis folds the block term into every entry's copy of the allocate logic,
and the patch taken from the A1 netlist rebuilt those copies (623 gates in a
trial on an earlier A0). With the boundary the parent's logic is the same in
both revisions, and the patch is the changed cones of the module's four
outputs down to its six inputs. Three of the A0 module's six cells have no
spare of their type, so rebuilt on the spare types the module takes 9 to 11
gates. Patched at the module's input instead, with a spare NAND2 of the two
terms and a spare INV in place of ``match_only_no_fill``, it takes two. A0
leaves ``no_fill_written`` without a load, so no A0 timing check sees it, and
its arrival and the slack through the module are read on the routed A0 slice.

*Top: sticky bounce flag.* Register 0x02 (``REG_BOUNCE_STATUS``) bit 0 is set by
every bounce the unit sends and cleared by a configuration read of 0x02, which
returns the value before the clear. The flag is set from the response pin
registers of the eight ports. Outside reset a pin register loads zero in a
cycle in which its port sends nothing, so its status field (bits 63 to 61) equal to ``ST_BOUNCE``
marks a bounce sent in that cycle, once, however long the response waited in
its reply slot. A bounce therefore sets the flag at the edge after its response
is registered at the pins. A clearing read in that cycle returns the old value
leaves the flag set, or sets it after the read. A0 has these registers, but it has neither the
any-bounce strobe nor a read select for 0x02. A1 builds both from spares, with
one spare flop for the flag: the eight status compares, their OR, the address
compare, the next state and the read mux.

=======================  ===========  =================================
change                   spare flops  gates (limit 30)
=======================  ===========  =================================
allocate on no-fill      0            2 (run a04)
sticky bounce flag       1            25
=======================  ===========  =================================

The top's change is made like the slice's, from the A1 netlist of the flow's
own synthesis steps onto the spares of A0's routed top, and takes 25 gates
and one flop (run a06, a rehearsal on the placed top of t15). The A1 unit holds A1's
slices, since both revisions ship whole: the top's change is timed with the
A1 slice's views, and the A1 unit's layout merges the A1 slice's. Its XOR
against A0's unit, which merges A0's slice, then judges every layer through
M1 of both levels at once.

An earlier form of the change set the flag from the P1 bounce terms, which A0
computes beside each port from the home map's answer. On t15's placement those
eight terms arrive at SS within 10 to 105 ps of the flag's required time, up to
146 um from it, and the change missed setup by 776 ps on placement estimates
(run a05) and by 873 ps routed on t08 (review row 44). The pin registers' outputs
arrive early in the cycle, so the set term has the cycle for its wire along
the band.
