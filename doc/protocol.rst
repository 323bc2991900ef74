Shootdown, merge, walk and fill protocol
========================================

The slice keeps three pieces of state that a shootdown must agree with: the
lookup array, the merge table with its walks, and the fills that those walks
send to the lookup array and to the page-walk cache (PWC). We checked the
protocol between them with two small Murphi models before the merge, walker and
shootdown RTL was written. Both are run by ``make model`` with rumur, once for
revision A0 and once for A1, and ``make model-faults`` shows that each of them
fails when one rule of the design is broken. The models are
``protocol/message.m`` and ``protocol/pipeline.m``, and ``protocol/check.sh``
builds and judges one run.

Rules modelled
--------------

Both models take the design rules as the plan states them:

* A miss is compared with every merge entry (key VPN and VMID) and merges or
  allocates in one cycle. A match counts only if the entry is not marked TLB
  no-fill.
* In A0 a miss that matches only a no-fill entry, finds its entry's waiter slots
  full or finds no free entry is answered with retry. In A1 a miss that matches
  only a no-fill entry allocates a new entry, unless that no-fill entry has
  already written the lookup array, in which case it is answered with retry.
* An entry stays matchable until every lookup that read its set before the fill
  has passed the merge stage.
* The tag write enable of a fill includes the entry's TLB no-fill flag. Every
  PWC fill carries the walk's PWC no-fill flag and the PWC drops a flagged fill.
* On a shootdown the slice marks TLB no-fill every merge entry whose key
  matches (a page shootdown by VMID and VPN whatever the ASID, any other kind
  every entry of the VMID), marks PWC no-fill every walk in flight and holds new
  walk starts. It then invalidates the matching ways and reports done once the
  invalidation has ended, every walk that was in flight at the marking has
  received its last L2 reply and written or dropped its fill, and every PWC
  credit is back. With all slices done the PWC clears, walks resume and
  ``sd_ack`` is pulsed.
* Channel credit counters reset to zero and the receiver returns one credit per
  queue entry once it has left reset (the slice after its reset sweep).

Properties
----------

==================  ==============================================================
property            check
==================  ==============================================================
ownership           a walk belongs to exactly one walking entry and that entry to
                    it, and a waiting request sits in exactly one entry
                    (pipeline model: every request is in exactly one place, the
                    input queue, S2, S3 or a waiter slot)
data                a request accepted after ``sd_ack`` never receives a
                    translation that the page table no longer held when the
                    shootdown was issued, no answer and no lookup or PWC entry
                    ever holds a word read from a page-table page that was
                    reused, and no two valid ways hold the same VPN, VMID and
                    ASID
order               a shootdown, done or resume message that the receiver does
                    not expect, a credit overflow and a second answer to one
                    request are errors
deadlock            from every reachable state a state can be reached in which
                    every request has been answered and the last shootdown
                    acknowledged (rumur ``liveness``)
==================  ==============================================================

The duplicate-way check is stricter than needed, since it also rejects two ways
with the same word. No run of the correct design breaks it, so we kept the
stricter form.

Message model
-------------

The message model has one slice, the PWC, the shootdown sequencer, the L2 side
and a driver. Every step is one message taken or sent. The page table has one
VMID and one leaf table that maps page X and has page Y unmapped, as in the case
that set the rule for walks in flight. The driver can unmap X together with a
page or VMID shootdown, and when the leaf table is left empty it also clears
the parent entry. Once ``sd_ack`` has been seen it may reuse the freed table as
data, after which a read of it returns a garbage word. The driver can also send
one ASID shootdown that leaves the page table alone.

========================  =====  ===================================================
item                      size   note
========================  =====  ===================================================
requests in flight        2      each picks its page and ASID when it is looked up
pages                     2      one TLB set, one leaf table
VMIDs                     1      a VMID shootdown stands for the all kind too
ASIDs                     2
TLB ways                  2      any way can be the victim
merge entries             2      2 waiter slots each
walks                     2      two levels, root pointer then leaf
PWC fill credits          1
shootdowns                2      an unmap of X with a page or VMID shootdown, and
                                 one ASID shootdown of ASID 0
========================  =====  ===================================================

A request is taken as accepted at its lookup. The PWC probe at a walk's start is
atomic, and an L2 read is modelled as one step in which the memory is read and
the reply lands.

Pipeline model
--------------

The pipeline model is one slice, cycle by cycle. Each rule firing is one clock
edge, and its parameters are the inputs of that cycle: a request arriving from
the crossbar with a credit, the walk whose last L2 reply lands (at most one per
cycle, as the L2 port gives), a shootdown arriving from the sequencer, and the
fill's LRU victim.

=======  ============================================================================
stage    modelled work
=======  ============================================================================
reset    one reset sweep slot, then four credits returned one per cycle
S0       input queue of four with credits back to the crossbar, bypassed when empty
S1       SRAM slot, taken first by a fill write, then by the invalidation read or
         write, then by the lookup at the head of S0
S2       the set as read in S1, compared per way
S3       hit or retry answer, or the merge decision, in one cycle
drain    one waiter answer per cycle, after an S3 answer
=======  ============================================================================

The sizes are 2 requests, 2 pages in the one set (Y always mapped), 2 ASIDs,
2 ways, 2 merge entries with 2 waiter slots, and 2 walks. A walk reads the page
table in the cycle it starts, the earliest that the L2 can serve it, and its
reply lands any number of cycles later. The first page or all shootdown unmaps
X, and an ASID shootdown leaves the page table alone. Done is followed one
cycle later by the PWC clear, the resume and ``sd_ack``. The PWC and the
page-table structure are left to the message model.

Results
-------

==========================  ===========  =========  =======================
run                         states       time (s)   result
==========================  ===========  =========  =======================
message, A0                 5,808,991    170        no error
message, A1                 9,326,699    262        no error
message, A0, PWC flag off   5,645,967    167        no error
pipeline, A0                470,592      113        no error
pipeline, A1                491,528      116        no error
==========================  ===========  =========  =======================

Times are with four threads, most of them in rumur's single-threaded liveness
pass. The correct design passes every check in both revisions. Every cover
statement (a stale word dropped by the no-fill check, a walk that reads its
leaf after the parent entry was cleared, a miss behind a no-fill entry, a lookup
that read before a fill merging after it, and a fill written between a sweep's
read and write) is reached.

The A1 RTL (``eco/a1/rtl.patch``) takes the models' A1 rule as it stands. A
miss that matches only no-fill entries allocates unless one of them has
written the lookup array, and the written flag is loaded with the fill's
completion, so a merge decision in the cycle of a fill still sees it clear.
That agrees with the pipeline model, where the S3 decision comes before the
fill in the same cycle. With a full table such a miss is retried with cause
2, which the models do not tell apart from other retries. We ran the A1
models again on three threads for that patch.

==================================  ===========  =========  ==============================
run                                 states       time (s)   result
==================================  ===========  =========  ==============================
message, A1                         9,326,699    266        no error
pipeline, A1                        491,528      87         no error
message, A1, past a filled entry    --           --         "one way per page and ASID"
pipeline, A1, past a filled entry   --           --         "one way per page and ASID"
==================================  ===========  =========  ==============================

The message model for A1 stays within the five-minute bound, at 266 s, so it
was not cut down. The last two runs allocate past a no-fill entry that has
written the lookup array (``BROKEN`` 3 and 1) and must fail. The bench's
``revision`` run holds the A1 RTL to the same rule at the pins.

Decisions
---------

The plan left the following open, and the models fix them. The specification
should state each of them.

#. The sequencer sends the shootdown and, after done, the resume on one
   in-order channel per slice that holds one message, and it takes no new
   shootdown until the resume has been sent. The PWC clear, the resume and
   ``sd_ack`` happen together. A walk can therefore never probe the PWC between
   the resume and the clear.
#. The marking compares the merge table and the walks as they are at the start
   of its cycle. An entry allocated or a walk started in that same cycle is not
   marked. This is safe only if the driver's page-table write is visible to
   every L2 read that a slice issues from the cycle in which the shootdown
   reaches it, so the interface must require the driver to complete its
   page-table writes before it sends the shootdown. A first run of the pipeline
   model, in which the unmap took effect at the end of the arrival cycle, found
   exactly this case: a miss on X allocated an entry and started its walk in the
   cycle of the page shootdown, neither was marked, and the walk's fill put the
   removed translation back after the sweep. If the driver cannot give that
   order, the marking must also compare the entry being allocated. The
   driver's order does not cover a table that the driver frees: such a walk
   can still follow the page-walk cache pointer into it after ``sd_ack``.
   The message model starts walks atomically and cannot reach this, and the
   bench's ``walk_start`` run shows it in the RTL (see the verification
   document, Revision A1).
#. A fill written in the cycle of the marking sees the flag unset and writes
   the old translation. The invalidation read comes later in S1, so it removes
   that way again, as the interface requires for a shootdown in the cycle of a
   fill's write.
#. A fill write has priority over the invalidation and can fall between its
   read and its write (the model reaches this). The invalidation write clears
   only the valid bits of the ways that matched at its read. A fill into one of
   those ways is then lost, which costs a later walk but never returns a wrong
   translation.
#. An S3 answer (hit or retry) and a waiter drain compete for the response
   queue. S3 goes first and the drain waits one cycle, so S3 never stalls.
#. "Read its set before the fill" is tracked per lookup in S2 and S3. An entry
   that has written the lookup array is freed only when neither stage holds a
   lookup of its page that read before the fill (at most two cycles after the
   fill write).
#. The PWC no-fill flag is not needed for correctness. Every flagged fill is
   sent by a walk that was in flight at the marking, so it is consumed before
   done and then removed by the PWC clear. A run of the message model with the
   PWC ignoring the flag finds no error. We keep the flag, because it costs one
   bit per fill and keeps a flagged pointer out of the PWC between the fill and
   the clear.
#. The slice input queue is modelled with four entries, as the credit rules
   for this block set it. The pipeline table of the architecture names three,
   so the specification must settle one figure.

Counterexamples
---------------

No counterexample was found against the design as stated. Each rule was then
broken on its own, and each run below ends with the error shown. Each trace is a
testbench case under the name given.

``sd_walk_in_flight`` (message model, done without waiting for walks)
  A request for page Y misses and its walk reads the root entry, so it holds the
  pointer to leaf table T. The driver unmaps X, the last page in T, clears T's
  parent entry and sends a page shootdown for X. The slice marks the walk,
  invalidates and reports done while the walk's leaf read is still out. The PWC
  clears, ``sd_ack`` is pulsed and the driver reuses T as data. The leaf read
  now returns a garbage word and the walk fills the lookup array with it.

``sd_pwc_fill_in_flight`` (message model, done without all PWC credits back)
  A walk for X reads the root entry. The driver unmaps X and shoots it down,
  and the walk sends its level-1 PWC fill before the slice takes the shootdown,
  so the fill is not flagged. The slice reports done while the fill is still on its channel, the PWC clears
  and ``sd_ack`` is pulsed, and then the PWC takes the fill. It now points at
  the freed table, which the next walk of that region would read after reuse.

``a1_nofill_after_fill`` (message model, A1 allocating past a filled no-fill entry)
  Entry E for (X, ASID 1) fills way 0. A lookup of (X, ASID 1) read the set before
  that fill and is on its way to the merge stage. An ASID-0 shootdown marks E (it
  marks every entry of the VMID) but its sweep leaves the ASID-1 way valid. The
  lookup reaches the merge stage, finds only the no-fill entry E and allocates
  E2. After the resume E2's walk fills way 1 with (X, ASID 1) too, so one lookup
  hits two ways. The correct A1 rule answers it with retry.

``sd_page_other_asid`` (message model, page shootdown marking by the allocating ASID)
  Entry E for X was allocated by ASID 1 and its walk has read the leaf.
  The driver unmaps X and sends a page shootdown that is taken as naming ASID
  0, so E is not marked. E's fill writes X again after the invalidation, and a
  request sent after ``sd_ack`` hits it. This is the first plan's fault, which
  the rule of marking by key removed.

``sd_fill_nofill`` (message model, fill tag write without the no-fill check)
  A request for X misses, and its walk reads the root and the leaf. The driver
  unmaps X and sends a page shootdown. The slice marks the entry and
  invalidates, and the walk's fill then writes X. The entry drains, done and
  ``sd_ack`` follow, and a new lookup of X hits the removed translation.

``merge_read_before_fill`` (message model, entry freed as soon as it drains)
  Two lookups of (X, ASID 0) miss. The first allocates E, its walk fills way 0
  and E drains its one waiter and is freed. The second lookup, which read the
  set before the fill, reaches the merge stage, finds no entry, allocates one
  and fills way 1 with X, so X is in two ways.

``sd_walk_start_held`` (message model, walks not held during a shootdown)
  A walk for X has put the level-1 pointer to T into the PWC. The driver unmaps
  X, clears T's parent entry and shoots X down. After the marking a walk for Y
  starts, hits the PWC pointer to T and is not marked, so done does not wait for
  it. ``sd_ack`` is pulsed, T is reused, and the walk's leaf read returns
  garbage that it fills into the lookup array.

``a1_nofill_after_fill_cycles`` (pipeline model, A1 allocating past a filled no-fill entry)
  The same case cycle by cycle. Cycle 1 is the reset sweep. Request 0 (X,
  ASID 1) is taken through the bypass in cycle 2 and allocates entry E0 in S3
  in cycle 4, where its walk starts. Request 1 (X, ASID 1) reads the set in
  cycle 5 and misses, and the walk's reply lands. In cycle 6 the fill writes
  way 0 and an ASID-0 shootdown arrives and marks E0. In cycle 7 request 1
  reaches S3, finds only E0 (no-fill, written) and allocates E1. After the
  sweep and ``sd_ack`` E1's walk runs, and its fill in cycle 12 writes (X,
  ASID 1) into way 1.

``sd_fill_nofill_cycles`` (pipeline model, fill tag write without the no-fill check)
  Request 0 (X, ASID 0) allocates E0 in cycle 4 and its walk reads X. Request 1
  (X, ASID 0) reads the set in the same cycle. In cycle 5 a page shootdown for
  X arrives and marks E0 and the walk. In cycle 6 request 1 is answered with
  retry at S3 while the sweep reads the set, which holds no X yet. The walk's
  reply lands in cycle 7 and its fill writes X in cycle 8, after the sweep's
  read. The slice reports done, ``sd_ack`` follows, and request 1, sent again
  in cycle 9, hits the removed translation at S3 in cycle 11.

Three rules could not be broken to an error in the pipeline model at its size.
A merge that ignores the no-fill flag would hand an old word to a request sent
after ``sd_ack`` only if the marked entry were still draining when that request
reaches S3. With two waiters the drain ends first, so the testbench must cover
this with full waiter slots and S3 answers holding the drain back
(``sd_merge_nofill``). Done without
waiting for walks protects the reuse of page-table pages and the PWC, which
this model leaves out, and the message model covers it. Freeing an entry as
soon as its last waiter is answered is safe in this pipeline. The first drain
answer comes in the cycle after the fill write, and the one lookup that read
the set before the fill reaches S3 in that same cycle, ahead of the free. The
message model, which has no such timing, shows the failure
(``merge_read_before_fill``), so the RTL must keep the rule or this timing.

What the models leave out
-------------------------

* One slice. The wait for all four slices and the PWC port shared by them are
  not modelled. Each slice's done follows the same rule, and the PWC clears
  only after the last one.
* One VMID, and no global pages. The VMID and all kinds are one kind here.
* Two requests in flight, so the retry for full waiter slots and for no free
  entry is never reached. Both are plain decisions on counters in the merge
  stage and are left to the testbench.
* One set. The 256-set sweep is one read and one write, and the page shootdown
  and the sweep look the same.
* Walks have two levels in the message model and one read in the pipeline
  model. A fault ends the walk without a fill. Configuration packets, table
  base writes, bounces, reset in mid-traffic, and the response and L2 credit
  channels are not modelled.
* The driver unmaps at most once and sends at most two shootdowns in the
  message model. Back-to-back shootdowns are in the pipeline model only.
