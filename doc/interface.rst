Edremit-TLB interface
=====================

``tlb_unit`` translates 48-bit GPU virtual addresses for one memory partition.
Requests arrive on eight crossbar request ports from the grouped L1 TLBs, and
each one is answered exactly once on the response port of the same index with
the same request id. Misses are resolved by four-level page walks that read page
table entries through four L2 ports, one per slice. A separate shootdown port
removes translations, and in-band configuration packets on the request ports set
the unit number, the home map and the page-table bases.

Everything here is visible at the pins of ``tlb_unit`` and is what the testbench
checks. Field positions are also given by the package ``tlb_pkg``.

Clock and reset
---------------

Every port is synchronous to the rising edge of ``clk_mem`` (1.0 GHz). There is
no other functional clock. ``rst_mem_n`` is active low and sampled on the clock
edge.

``rst_mem_n`` must stay low for at least 4 cycles. From the first edge that
samples ``rst_mem_n`` low, the unit drives every crossbar and shootdown output
(``valid``, ``credit``, ``sd_req_ready`` and ``sd_ack``) low and ignores every
input. The L2 request outputs come from the slices, whose reset is a retimed
copy, and may still be driven in the first three cycles of reset. The L2
partners are in reset then and ignore them. A reset discards all state,
including requests in flight, which are never answered. The link partners (L1
TLB groups, L2 slices and the shootdown source) share ``rst_mem_n`` with the
unit, so their flits, credits and outstanding L2 reads are cancelled by the same
reset, and every credit counter restarts from the value given below.

After reset ends the unit behaves as follows.

* A request port takes a flit at the first edge that samples ``rst_mem_n``
  high, since the port registers and port queues are reset by ``rst_mem_n``
  directly.
* A flit waits in its port queue until the logic behind it has left reset.
  Configuration packets, bounces and error replies are held for at most 8
  cycles. Translations are held until every slice has cleared its lookup array
  (about 270 cycles).
* ``sd_req_ready`` rises once every slice has cleared its lookup array.

Parameters
----------

=====================  =======  ==================================================
parameter              value    meaning
=====================  =======  ==================================================
``REQ_QUEUE_DEPTH``    6        request flits the unit can hold per port
``RSP_CREDITS``        6        response flits the L1 side can hold per port
``L2_CREDITS``         4        read requests each L2 partner can hold
``MERGE_ENTRIES``      12       merge table entries per slice (12 to 24 allowed)
=====================  =======  ==================================================

Ports
-----

Indices run 0 to 7 for crossbar ports (p) and 0 to 3 for L2 ports (s).

==========================  ====  ======  =====================================================
signal                      dir   width   use
==========================  ====  ======  =====================================================
``clk_mem``                 in    1       clock, 1.0 GHz
``rst_mem_n``               in    1       synchronous reset, active low
``xbar_req{p}_valid``       in    1       request flit present
``xbar_req{p}_data``        in    64      request flit
``xbar_req{p}_credit``      out   1       one pulse per freed request queue slot
``xbar_rsp{p}_valid``       out   1       response flit present
``xbar_rsp{p}_data``        out   64      response flit
``xbar_rsp{p}_credit``      in    1       one pulse per freed slot at the L1 side
``l2_req{s}_valid``         out   1       PTE read present
``l2_req{s}_data``          out   64      PTE read
``l2_req{s}_credit``        in    1       one pulse per freed slot at the L2 partner
``l2_rsp{s}_valid``         in    1       PTE reply present
``l2_rsp{s}_tag``           in    3       tag of the read being answered
``l2_rsp{s}_data``          in    64      the PTE
``sd_req_valid``            in    1       shootdown offered
``sd_req_data``             in    64      shootdown flit
``sd_req_ready``            out   1       shootdown accepted when valid and ready are high
``sd_ack``                  out   1       one pulse when a shootdown has completed
``scan_en``                 in    1       scan shift enable, low in functional mode
``scan_in``                 in    20      scan chain inputs
``scan_out``                out   20      scan chain outputs
==========================  ====  ======  =====================================================

Credit channels
---------------

The request, response and L2 request channels are credit based. A sender holds a
counter that starts at the receiver's queue depth when reset ends, spends one
credit for each cycle in which it asserts ``valid``, and gains one for each cycle
in which the receiver asserts ``credit``. A sender never asserts ``valid``
without a credit. A receiver may assert ``credit`` in any cycle after the flit
that used the slot was sampled, at most once per flit received.

==================  ===========  ============  ==========================
channel             sender       receiver      sender's counter at reset
==================  ===========  ============  ==========================
request port p      L1 side      unit          ``REQ_QUEUE_DEPTH``
response port p     unit         L1 side       ``RSP_CREDITS``
L2 request s        unit         L2 partner    ``L2_CREDITS``
==================  ===========  ============  ==========================

The L2 reply channel has no credit. The unit accepts a reply in every cycle. Each
walk holds at most one read, so a reply always has a slot. A reply whose tag
has no outstanding read is dropped without effect (for example a reply to a
read that was issued before a reset, from a partner that was not reset).

Request flit
------------

==========  ======  ===========================================================
bits        field   meaning
==========  ======  ===========================================================
63:62       opcode  0 translate, 1 configuration write, 2 configuration read, 3 reserved
61:56       id      request id, returned unchanged in the response
55:52       vmid    virtual machine id (translate)
51:36       asid    address space id (translate)
35:0        vpn     virtual page number, bits 47:12 of the virtual address (translate)
==========  ======  ===========================================================

A configuration packet keeps the opcode and id fields and carries the register
address in bits 55:48 and the write data in bits 47:0. A read ignores the data.

Response flit
-------------

==========  =======  ==========================================================
bits        field    meaning
==========  =======  ==========================================================
63:61       status   see below
60:55       id       id of the request
54:48       zero
47:0        payload  depends on the status
==========  =======  ==========================================================

======  ===========  ==============================================================
status  name         payload
======  ===========  ==============================================================
0       translated   PPN in bits 43:8, permissions (PTE bits 9:2) in bits 7:0
1       fault        level of the PTE that failed in bits 1:0
2       bounce       home unit of the page in bits 2:0
3       retry        cause in bits 1:0: 0 no-fill entry, 1 waiter slots full, 2 no free entry
4       config ack   zero (write done)
5       config data  register value in bits 47:0
6       error        zero (reserved opcode)
======  ===========  ==============================================================

Unused payload bits are zero. Every request, translate or configuration, gets
exactly one response.
Each slice's responses leave it in order, so a port whose L1 side withholds
response credits can hold up responses from the same slice to other ports.
Responses on one port may come back in any order, and ids are not checked for
uniqueness, so the L1 side must not reuse an id while it is outstanding if it
needs to tell the answers apart.

Home and slice selection
------------------------

Each page (VPN and VMID) has a home bucket, a slice and a set:

::

   bucket = vpn[5:0]  ^ vpn[17:12] ^ vpn[29:24] ^ {2'b00, vmid}
   slice  = vpn[7:6]  ^ vpn[19:18] ^ vpn[31:30]
   set    = vpn[15:8] ^ vpn[27:20] ^ {vpn[35:32], vmid}

A translate request whose home map entry for its bucket differs from the unit
number is answered with a bounce that carries the home map entry, and is not
looked up. Otherwise it is looked up in the slice given by the hash. The slice
bits do not depend on the home bucket, so any subset of buckets spreads over all
four slices.

Page-table walk
---------------

Each VMID has a table base, the PPN of its root table. A walk reads up to four
levels. The entry of level L is read from the 8-byte address
``{table_ppn, 12'b0} + 8 * index``, where the index is ``vpn[35:27]`` at level 0,
``vpn[26:18]`` at level 1, ``vpn[17:9]`` at level 2 and ``vpn[8:0]`` at level 3.

A page-table entry is 64 bits:

=======  ===========================================================
bits     field
=======  ===========================================================
0        valid
1        leaf
9:2      permissions, returned as they are (bit 6 is global)
47:12    PPN of the next table, or of the page at level 3
=======  ===========================================================

At levels 0 to 2 an entry without its valid bit, or with its leaf bit, ends the
walk with a fault of that level. At level 3 an entry without its valid bit gives a
fault of level 3, and otherwise a translation. The leaf bit is ignored at level
3, and so are bits 11:10 and 63:48 at every level. Faults are not cached, so a
later request to the same page walks again. A walk that ends in a fault may still
leave the upper-level pointers it read in the page-walk cache.

The page-walk cache keeps the upper-level pointers that walks have read, so a
walk can skip levels. The driver must shoot down after changing any page-table
entry, because every shootdown also empties the page-walk cache.

L2 read and reply
-----------------

================  =======  ====================================================
bits              field    meaning
================  =======  ====================================================
63:61             tag      walk number within the slice
60:48             zero
47:0              address  byte address of the PTE, a multiple of 8
================  =======  ====================================================

The reply carries the tag on ``l2_rsp{s}_tag`` and the entry on
``l2_rsp{s}_data``. Replies may return in any order and after any delay, but a
reply answers a read only if it is sampled after the edge at which the partner
sampled that read. An earlier reply is dropped.

Lookup and miss handling
------------------------

A slice takes one lookup per cycle. The lookup array is 4-way with 256 sets.
An entry hits when it is valid and its VPN and VMID match, and either its
global bit is set or its ASID matches the request's. A hit is answered with the
stored PPN and permissions.

A miss goes to the slice's merge table, whose entries are keyed by VPN and VMID.

* If an entry for the page exists, is not marked no-fill and has a free waiter
  slot, the request joins it and is answered with that entry's result.
* If the entry's eight waiter slots are full, retry, cause 1. The request that
  allocated the entry holds one of the eight, so seven more can join.
* If the page has only entries marked no-fill, revision A0 answers retry,
  cause 0. Revision A1 answers retry, cause 0, only if one of them has
  already written its translation to the lookup array, and otherwise treats
  the page as having no entry.
* If there is no entry for the page and no free entry, retry, cause 2.
* Otherwise the request allocates an entry and a walk starts for it.

In A1 a page can therefore hold several entries at once: the marked ones
that are still answering their waiters and at most one that takes merges.
Every one of them counts towards a full table. The exception for a written
entry keeps a page out of two ways of the lookup array. For example, a miss
of ASID 2 can meet the entry that has just filled the page for ASID 1 and was
then marked by an ASID shootdown of ASID 3. That shootdown leaves the filled
way in place, so a second walk would write a second way.

When the walk ends, the translation is written to the lookup array (unless the
entry is marked no-fill), tagged with the VMID and the ASID of the request that
allocated the entry, and every waiter is answered with the walk's result. The
waiters may have different ASIDs. They all receive the translation, because page
tables belong to a VMID. A request whose ASID differs from the stored one and
whose page is not global will miss later and walk again.

A retry response means the request had no effect, and the L1 side may send it
again at any time.

Replacement within a set is tree pseudo-LRU, and a fill counts as a use of the
way it writes, as a hit does. Two pages filled into one set therefore take two
ways, however close together their walks end. Replacement shows at the pins
only as hits and misses.

Configuration registers
-----------------------

=============  ==========  ======  =====  ============================================
address        name        bits    reset  meaning
=============  ==========  ======  =====  ============================================
0x00           UNIT_ID     2:0     0      this unit's number
0x01           CONTROL     0       1      page-walk cache enable
0x02           BOUNCE      0       0      A0: reserved, reads as zero. A1: sticky bounce flag. Writes ignored
0x08 to 0x0B   HOME_MAP_n  47:0    0      home of buckets 16n to 16n+15, 3 bits each, bucket 16n+k in bits 3k+2:3k
0x10 to 0x1F   TABLE_BASE  35:0    0      root table PPN of VMID (address - 0x10)
=============  ==========  ======  =====  ============================================

Every register reads back what was written, in the bits shown, with the other
bits zero. A write to any other address is acknowledged and ignored, and a read
from it returns zero. A write to a table base also empties the page-walk cache,
which walks still in progress can fill again from the old tables. With CONTROL
bit 0 low the page-walk cache neither hits nor fills. Clearing the bit keeps the
cached pointers, which hit again once it is set.

After reset every unit is unit 0 and every bucket is homed on unit 0, so each
unit translates every request until the driver programs it. The driver programs
a VMID's table base before it sends translations for that VMID.

In revision A1, bit 0 of BOUNCE is a sticky flag. A read of BOUNCE returns 1
when one or more bounces have left the response pins since the previous read
of BOUNCE that the decoder executed, or since the reset, and 0 otherwise. It
then clears the flag. The flag does not count bounces and does not name their
ports. Writes to BOUNCE are acknowledged and ignored in both revisions, and a
read on A0 always returns 0.

A bounce sets the flag at the edge after its response is registered at the
response pins, which is the edge at which the L1 side samples it. The
decoder executes one configuration packet per cycle and takes the read's
value in that cycle, which is also the cycle in which the reply enters the
port's reply slot. A read that meets a bounce at the pins in that cycle
returns the flag as it was, and the flag is set after the read, so the next
read reports that bounce. A response held in its reply slot for want of an L1
credit sets the flag only once it is sent, and a read whose reply waits for a
credit still carries the value taken when it was executed.

The flag is set only from the pins. In a cycle in which a port sends nothing,
outside reset, its ``xbar_rsp{p}_data`` is zero, so status bits 63 to 61 equal
to 2 mark exactly one bounce flit. Every response is one flit with its status
in those bits, and no payload reaches them.

The decoder takes packets from different ports in round-robin order, not in
the order in which they were sent, so the flag must have one reader per unit.
With one reader, a read reports every bounce whose response was sampled
before the read was sent. With two readers, only the first read that the
decoder executes after a bounce reports it, so a driver that has seen a bounce
can still read 0 if another port's read was executed first.

A read never reports a bounce whose request arrived after it on the same
port, however long the read waits for the decoder. The port queue is in order,
and a bounce behind a configuration packet leaves the queue no earlier than
the second cycle after the packet was executed, so it reaches the pins at
least three cycles after the read. A read never reports a bounce whose request
arrived after the read's response was sampled. A bounce whose request arrived
just ahead of the read on the read's own port may be reported by that read or
by the next, since its response can still wait in the reply slot while the
read passes the decoder. Between these bounds the order is free.

A reset of ``rst_mem_n`` clears the flag. A bounce that is in a reply slot or
at the pins when the reset starts is discarded with everything else, is never
seen by the L1 side, and does not set the flag. A read of BOUNCE sent in the
first cycle after reset returns 0. After scan shift the pin registers and the
flag hold shift data, so a reset must follow scan before functional use.

Neither revision carries a revision number. A driver can tell A1 from A0 from
the reset state, with no other traffic: it homes one bucket on another unit,
sends one translate request to a page of that bucket, which bounces, reads
BOUNCE (1 on A1, 0 on A0) and then programs the home map as usual.

Shootdown
---------

=========  ========  ======================================================
bits       field     meaning
=========  ========  ======================================================
63:62      kind      0 page, 1 ASID, 2 VMID, 3 all
61:56      reserved  ignored
55:52      vmid      for page, ASID and VMID shootdowns
51:36      asid      for ASID shootdowns
35:0       vpn       for page shootdowns
=========  ========  ======================================================

Fields that a kind does not use are ignored. An offer may be withdrawn or
changed until it is accepted.

================  ==========================================================
kind              translations removed
================  ==========================================================
page              VMID and VPN match, whatever the ASID, global or not
ASID              VMID and ASID match, and the entry is not global
VMID              VMID matches
all               every translation
================  ==========================================================

When the shootdown is taken, every merge entry whose page it covers is marked
no-fill: for a page shootdown the VMID and VPN match whatever the ASID, for an
ASID shootdown every entry of the VMID is marked, for a VMID shootdown every
entry of the VMID, and for all every entry. A marked entry still answers its
waiters but writes nothing into the lookup array. In A0 a miss on its page
gets retry, cause 0, until the entry has answered every waiter, which can
continue briefly after ``sd_ack``. In A1 such a miss takes a new entry, whose
walk starts after ``sd_ack``, as described under Lookup and miss handling.

The unit takes one shootdown at a time. ``sd_req_ready`` is low from the cycle
after a shootdown is taken through the cycle of its ``sd_ack``, and high again
in the next cycle. ``sd_ack`` is a one-cycle pulse. Every shootdown also empties
the page-walk cache.

A translate request sampled at the pins after the cycle in which ``sd_ack`` is
high never receives a translation that the shootdown removed. A request sampled
before the shootdown was taken may receive it, and one sampled in between may or
may not.

A page shootdown costs each slice two lookup slots. The other kinds sweep all
256 sets at two slots each, so each slice takes no lookups for about 512 cycles.
Requests for that slice wait in their port queues meanwhile, and because a port
queue is in order, requests behind them on the same port wait too, whatever
their slice.

No walk starts from the second cycle after a shootdown is taken through the
cycle after its ``sd_ack``, so under back-to-back shootdowns a slice starts at
most one walk per shootdown, in round-robin order over its waiting entries.

The driver must make its page-table writes visible to L2 reads before it offers
the shootdown, because walks that start in the cycle the shootdown is taken are
not marked. The unit acknowledges a shootdown only after every walk that was in
progress when it was taken has finished. The driver may therefore reuse a page-table
page as soon as ``sd_ack`` has been seen.

Order and outcomes
------------------

Where requests meet on one page, register or resource, the outcome is as
follows.

==============================================  =======================================================
case                                            outcome
==============================================  =======================================================
two ports send to one slice                     served in round-robin order, each answered once
one port sends to two slices                    responses may come back in either order
several misses to one page                      one walk, every request gets its result
a miss while the page's walk is ending          joins the walk, or hits the newly written entry
a miss on a page whose entry is marked no-fill  A0: retry, cause 0. A1: a new entry and walk, or retry, cause 0, if a marked entry has written the lookup array
a shootdown in the cycle of a fill's write      the shootdown removes the translation
configuration write then translate, one port    the translate sees the write only if sent after the write's acknowledgement arrives (for a table base, see the table-base row); before that either outcome
two configuration packets on one port           take effect in arrival order, a read returns every earlier write of that port
configuration packets on different ports        order free
table base write and translations of its VMID   translations may still come from the old tables (lookup array, walks in progress) until the VMID shootdown that the driver issues after the write is acknowledged. Requests sampled after that acknowledgement see the new tables
bounce and a read of BOUNCE                     A0: the read returns zero. A1: see Configuration registers
==============================================  =======================================================

Latency and throughput
----------------------

A lone translate request that hits in an idle unit is answered 8 cycles after
it is sampled: the response is sampled by the L1 side at the eighth rising
edge after the one that sampled the request (at most 9 allowed). A miss takes at
least the latency of the reads that its walk needs.

Each slice takes one lookup per cycle, so the unit can answer four hits per
cycle. With every port busy and pages spread evenly over the slices, the in-order
port queues limit the unit to about 3.3 lookups per cycle. With ports p and
p + 4 sending only to slice p, the unit sustains at least 3.8 hits per cycle.

Scan
----

With ``scan_en`` high the unit shifts its 20 scan chains, ``scan_in[i]`` to
``scan_out[i]``, on the scan clock at 100 MHz, which enters on ``clk_mem``. Chains
0 to 15 run through the slices (slice s holds chains 4s to 4s+3) and 16 to 19
through the top. The SRAMs are disabled and the functional outputs are not
defined during shift.
