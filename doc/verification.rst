Edremit-TLB verification
========================

The top-level testbench ``tlb_unit_tb`` drives ``tlb_unit`` only through its
pins and checks every response against the interface specification. It was
written from that specification alone, without the RTL. It stands in for every
link partner of the unit: eight L1 TLB groups, four L2 slices and the shootdown
source, all reset by ``rst_mem_n`` together with the unit.

The bench is built by Verilator (``--binary --timing``) from the package, every
file in ``rtl/``, the SRAM models in ``tb/macros/``, the clock-gate model in
``tb/cells/`` and the two bench files, ``tb/tb_types.sv`` and
``tb/tlb_unit_tb.sv``. ``make bench`` builds it and runs every test, and fails
unless each run ends in ``BENCH PASS``. A run is chosen by ``+test=NAME`` and
``+seed=N``, and its clock period comes from ``+period_ns``. With
``+revision=a1`` the bench checks revision A1 instead (see Revision A1 below).

``make bench`` and ``make bench-a1`` also bind ``tb/lookup_probe.sv`` into the
bench and pass ``+lookup_probe`` to every run. The probe is the only part of
the bench that reaches inside the unit. In each slice it samples the lookup
array's slot signals (``fill_valid``, ``fill_ready``, ``fill_wait``,
``fill_go``, ``fill_no_fill``, ``fill_set`` and ``lookup_go`` of ``u_lookup``)
at the falling edge, and counts lookups, fills and fills that waited a cycle
behind a lookup of their set (``fill_ready`` and ``fill_wait`` both high).
It also records, for every fill, the no-fill flag in the cycle before its
grant and at its grant. The sign-off command does not let a bench reach
inside the design, so the sign-off designs list only the two bench files,
and there the runs make their checks at the pins alone. A run given
``+lookup_probe`` on a build without the probe fails.

Link partners
-------------

Every partner drives its inputs just after a rising edge and samples the unit's
outputs at the edge, so a reply is never given in the cycle of its request.
Every reset holds ``rst_mem_n`` low for at least 4 cycles, and the bench fails
a run whose reset is shorter. The lengths used are 4, 5, 11 and, in the second
random run, a drawn length of 4 to 12.

==================  =============================================================
partner             behaviour
==================  =============================================================
L1 request side     One FIFO of requests per port. A flit is sent in every cycle
                    in which the port has a credit and a free request id. The
                    counter starts at ``REQ_QUEUE_DEPTH`` when reset ends. A
                    retried request is sent again unless the test asks otherwise.
L1 response side    Takes every response and frees its slot after a delay drawn
                    per port, so credits return at one per cycle. A test can
                    withhold a port's credits for a while.
L2 partner          Queue of ``L2_CREDITS`` reads. One read per cycle moves from
                    the queue to the pending set and returns a credit. Pending
                    reads are answered in any order after a random latency,
                    with the entry read from the page-table memory at the time
                    of the reply. A test can hold the reads of chosen addresses
                    and let them go after a chosen number of cycles.
Shootdown source    Offers the next shootdown as soon as the previous one is
                    taken, and records the edges at which each is taken and
                    acknowledged.
==================  =============================================================

The page-table memory is an associative array of 64-bit entries by byte address.
A builder gives every VMID its own root (VMID 0 keeps the reset value, PPN 0) and
fills in the four levels as pages are mapped. Entries carry random values in the
bits that the walk ignores (63:48 and 11:10). Before traffic the bench programs
the table bases of VMIDs 1 to 15.

Checks
------

Every response is matched to the request with its port and id. A response with
no request outstanding is a duplicate or a stray and fails the run, and so does
a request still unanswered when the run drains or when no response has come for
3,000 cycles. A global cycle limit ends a run that hangs.

The expected outcome is computed when the response arrives, as the set of all
outcomes that the specification allows.

* Configuration reads may return any value written to the register that had not
  been overwritten before the read. A write counts as overwritten by a later
  one from the same port, or by one sent after the first was acknowledged, so
  writes from different ports in flight together may land in either order. A
  read always sees the earlier writes of its own port.
* A translate is bounced when the home-map entry of its bucket differs from
  the unit number. Both registers follow the rule above, except that a write
  only governs translates sent after its acknowledgement.
* A walk result is any chain of table base and page-table entries in which each
  value may still be seen by the request. A value replaced by the driver stays
  visible until the acknowledgement of a later shootdown that removes it (the
  page, its VMID, its ASID if the page is not global, or all). Faults are never
  cached, so any shootdown ends them. A pointer that was replaced can only be
  followed until the acknowledgement of the first shootdown after the change,
  so a table that is reused for data after ``sd_ack`` never shows through it.
* After a table-base write the old tables of that VMID stay visible, for every
  page of the VMID and also for pages never requested before, until a VMID or
  all shootdown taken after the write's acknowledgement is itself
  acknowledged. Shootdowns of other kinds do not end them, because walks in
  progress at the write may refill the page-walk cache with old pointers. A
  VMID with no translate sent before the write's acknowledgement never sees its
  old base.
* Retry cause 0 needs a shootdown covering the page's merge key that was taken
  while a request of the page was already in the unit and still unanswered.
  It is allowed after ``sd_ack`` too, for as long as such a request is
  unanswered, since a marked entry can still be answering its waiters.
  Cause 1 needs eight other requests of the page in the unit, and cause 2
  ``MERGE_ENTRIES`` (12) other pages of the slice.

Where a test knows the single correct answer it also checks that exact value.

Protocol assertions run in every cycle:

* no response without a response credit, no L2 read without an L2 credit, and
  no request credit without a flit held by the unit;
* at most one read per L2 tag, with bits 60:48 zero and an 8-byte address;
* response bits 54:48 zero;
* ``sd_ack`` high for one cycle only, and only for a shootdown in progress;
  ``sd_req_ready`` low from the cycle after a shootdown is taken to its
  ``sd_ack``;
* no ``sd_ack`` while an L2 read issued before the shootdown was taken is still
  outstanding;
* every crossbar valid and credit, ``sd_req_ready`` and ``sd_ack`` low in every
  cycle of a reset, and the L2 read valid low from its fourth cycle on (cycle n
  of a reset is the one after the nth edge that samples ``rst_mem_n`` low, and
  the slices' retimed reset lets their reads show in cycles 1 to 3);
* no unknown value on a control output;
* after reset, no ``sd_req_ready`` and no lookup result within 256 cycles,
  because clearing the 256 sets takes at least that long.

Runs
----

=====================  ========================================================  ==============================
run                    what it does                                              covers
=====================  ========================================================  ==============================
``workload``           Maps 2,048 pages of one VMID, two per set in each slice,  review 3, 11 and 25;
                       and warms them. Then sends one lone hit from each port    throughput goal; hit-latency
                       into the idle unit. Each probe that hits in the lookup    limit and exact lone-hit
                       array must be answered exactly 8 cycles after it is       latency
                       sampled, and the run prints ``hit_latency_cycles``, the
                       largest count of edges from the one that samples the
                       request to the one that samples its response. Then ports
                       p and p+4 send hits homed on slice p in every cycle they
                       hold a credit for 4,000 cycles and the run prints
                       ``lookups_per_kcycle``, the translated responses per
                       1,000 cycles, and the window as ``window_start_ns`` and
                       ``window_end_ns`` for the power activity.
                       With the probe it also prints, per slice, the fills of    review 102
                       the warm-up that waited a cycle behind a lookup of
                       their set.
``merge``              Eight ports miss on one page (one leaf read). Twelve      review 10 (ASIDs on a
                       misses on one held walk (eight served, four retried with  merge); merge and retry
                       cause 1). Twenty misses to held walks in one slice        rules; faults; order case
                       (twelve served, eight retried with cause 2). A miss on a  "a miss while the page's
                       page whose entry a page shootdown marked (retry cause     walk is ending"
                       0). Eight misses on one held walk and a ninth (retry
                       cause 1), a page shootdown over them, and a miss sent
                       right after ``sd_ack`` (retry cause 0 or the new
                       translation), once with the waiters' response credits
                       withheld. Faults from an invalid entry and from a leaf
                       bit at levels 0 to 2, an invalid level-3 entry, a
                       level-3 entry with and without its leaf bit, each sent
                       twice to show that faults walk again. A private page
                       walks again for another ASID and a global one hits. On
                       every slice, a second miss swept over 40 cycles behind
                       the first always shares its walk or hits.
                       Then on each slice in turn, over eight rounds, eight      walk slots, merge keys and
                       misses to eight pages hold every walk at its leaf read,   merge entry release
                       and exactly eight L2 reads must be outstanding on the
                       slice's port. Each answered miss is replaced at once by
                       a page of the next round, and the pages of a round use
                       the eight VMIDs that have one VMID bit set, or clear,
                       each with its own table base. In every second round a
                       page shootdown is taken over the held walks and must not
                       be acknowledged before they end. Twelve held misses
                       fill the slice's merge table, and the same VPN in
                       another VMID, or a VPN one bit away in the same VMID,
                       must be retried with cause 2. Twelve rounds place a
                       page behind 0 to 11 held fillers, so that it takes each
                       merge entry in turn, and stream duplicates of it from
                       four ports while its walk ends, with the response
                       credits of some of those ports withheld. The page's
                       leaf must be read exactly once, because every duplicate
                       joins the walk or hits the new entry.
                       On slice 0, a lone miss takes each merge entry in turn    late misses around the
                       behind held faulting walks, and a second miss to its      fill in every merge entry
                       page is sent 2 to 12 cycles after the walk's last read
                       is let go, so that it reaches the lookup just before or
                       just after the fill. The single waiter drains at once,
                       and the leaf must still be read exactly once. Each entry
                       is swept twice, alone and beside hits from two other
                       ports.
``config``             Reset values of every register and of unknown addresses.  review 15 and 23; register
                       Writes with the unused bits set, read back on the same    map; order cases for
                       port. Two writes then a read on one port, and writes to   configuration packets and
                       one register from two ports in one cycle. The reserved    bounces
                       opcode on every port. Bounces with a unit number and
                       home map, then a changed unit number, and the reserved
                       register read after bounces. A home-map write with two
                       translates right behind it on the same port (either
                       outcome) and one after its acknowledgement (new
                       outcome).
                       Table-base writes, once with the VMID idle and once with
                       its walk held on the leaf read across the write. Before
                       the VMID shootdown that follows, pages requested before,
                       and one never requested, may come from either tables.
                       After its ``sd_ack`` all three must walk the new ones.
                       With the page-walk cache disabled a walk reads all four
                       levels.
``shootdown``          Traffic on ports 4 to 7 over two VMIDs. Each kind of      review 1, 10 and 20; order
                       shootdown after a remap of the pages it covers, then the  case "a shootdown in the
                       remapped pages from the other ports, each answered        cycle of a fill's write"
                       before the next remap. Five shootdowns
                       back to back. A page shootdown swept over 48 offsets
                       across the fill of the page's walk. A shootdown swept
                       over 32 offsets across a walk whose level-2 entry is
                       repointed, after which a neighbour page never requested
                       must walk the new leaf table (every eighth offset uses a
                       VMID shootdown). One page with two ASIDs on a held walk,
                       with a page and then an ASID shootdown. A walk in flight
                       for a neighbour page whose leaf table is unmapped, shot
                       down and refilled with valid-looking entries right after
                       ``sd_ack``, which must end in a fault.
                       On each slice, twelve rounds of twelve held misses and    no-fill marking of every
                       a page shootdown of one of the pages, a different one in  merge entry; sd_ack after
                       each round. A miss on that page is retried with cause 0,  walks in progress
                       one on another held page joins its entry, and ``sd_ack``
                       must wait for every walk that was in progress at the
                       take. One of those walks, a different one in each round,
                       is released 20 to 40 cycles after all the others. Every
                       fourth round shoots down a page one bit away in its VPN
                       or VMID instead, and the miss must join.
                       Six ASID, VMID and all shootdowns taken while 24 walks    fills during sweeps;
                       wait at their leaf reads and ports 4 to 7 offer hits on   fills after ``sd_ack``
                       pages the shootdown does not cover. The walks are let go
                       during the sweep, so that fills land in sets being
                       swept. After ``sd_ack`` the remapped pages that the
                       shootdown covers must walk the new tables, and the pages
                       it does not cover, in sets that no fill touched, must
                       never have missed. Pages filled afterwards into sets 0,
                       1, 254 and 255 of every slice, and into the set of a
                       page shootdown, must hit when they are requested again.
``credits``            1,024 pages warmed, one per set and slice. Hits to every  review 3, 4, 9, 17 and 24;
                       set in ascending order on port p and descending order on  replacement; hits and
                       port p+4. Hits at one per cycle on slice 0 while port 1   retries in one cycle; walk
                       sends 120 misses whose fills interleave. All ports busy   slots reused while waiters
                       while one port's response credits are withheld for 300    drain
                       cycles. Five pages in each of sixteen sets of every
                       slice get four fills, four hits in a random order and a
                       fifth fill, after which the page touched last must still
                       hit, since no pseudo-LRU evicts the most recently used
                       way. On each slice, hits at one per cycle from ports p
                       and p+4 while one other port is retried with cause 1 and
                       another with cause 2 in every cycle. On each slice,
                       eight rounds in which a page's walk ends while its eight
                       waiters sit on ports 0 to 3 with no response credit left
                       and 24 misses to other pages arrive from ports 4 to 7.
                       When the credits return, every waiter must get the
                       page's own translation. An ASID shootdown sweeps every
                       set while all ports keep sending, and some port must run
                       out of credits. Prints ``shootdown_sweep_cycles``.
``reset``              A reset of 5 cycles with L2 reads outstanding and a       review 2 and 22; reset rules
                       shootdown waiting on a held walk. In the first cycle
                       after reset each port sends one access: a home-map
                       write, reads of the unit number, the reserved register
                       and the control register, the reserved opcode, two
                       translates and a table-base write, and a shootdown is
                       offered. Configuration replies, errors and the bounce
                       that follows the home-map write must arrive within 17
                       cycles (the 8-cycle hold and a 9-cycle pass). A reset of
                       4 cycles, the shortest allowed, with response credits
                       withheld. Traffic with L2 replies on tags that have no
                       read outstanding, as from a partner that missed the
                       reset. Last, an 11-cycle reset in mid-traffic. Each
                       reset is followed by the same first-cycle accesses.
``drain``              The four slices side by side, 14 rounds each. In a round  walk results held until the
                       eight walks of the slice start one at a time and are      last waiter is answered; walk
                       held at their leaf reads, with exactly eight L2 reads     release by each merge entry,
                       outstanding, and two more misses wait for a walk. Two
                       held walks then fault a cycle apart, first that of a
                       page with one waiter and then that of the page under
                       test, which has eight. The single waiter's entry gives
                       back its walk while the eight are still being answered,
                       and the waiting misses start at once. All eight must get
                       the fault. Over the 56 rounds the two pages take every
                       ordered pair of start positions, and the run prints
                       which L2 tags the page under test held on each slice.
                       Then, on each slice, a faulting page with eight waiters
                       takes each of merge entries 8 to 11 in turn and is
                       given the last of eight held walks, while one more miss
                       waits for a walk. All eight waiters must get the fault.
                       Last, on each slice, four rounds of eight misses that     and the fault level of every
                       fault at level 0 or 1 and are held at their failing       walk
                       reads, so that every walk serves one. Each must get the
                       level of its failing entry, and then eight mapped pages
                       on the same walks must translate.
``random``, seed 1     Random mix over all sixteen VMIDs of mapped, global and   scoreboard over all rules
                       faulting pages from all ports, with configuration reads
                       and the reserved opcode. Some pages share their VPN
                       with a page of another VMID, and some are one VPN bit
                       away from another page. Every few hundred cycles it
                       remaps or unmaps pages and issues a shootdown of any
                       kind, moves buckets to other units and back, toggles the
                       page-walk cache, withholds a port's credits or changes
                       the L2 latency.
``random``, seed 2     The same mix crowded into four VMIDs of 68 pages each,    as above, with review 2
                       with L2 replies on tags that have no read outstanding
                       and a reset of 4 to 12 cycles at a random point, after
                       which the driver programs the table bases and shoots
                       down everything.
``revision``           The cases in which A0 and A1 differ, run on both (see     merge rule and bounce flag of
                       Revision A1). On A0, misses on a marked page are retried  both revisions
                       with cause 0 and every read of 0x02 returns zero.
``walk_start``         A neighbour walk against a page shootdown, at every       walks held from the marking
                       offset from 1 to 8 cycles on each slice (see Revision     cycle on
                       A1, Walk start in the cycle of the take).
``fill_pairs``         Two pages of one empty set miss together on each slice,   replacement, two fills of one
                       and their leaf replies are sampled 1, 2 and 3 cycles      set 1 to 3 cycles apart
                       apart, first in sets left empty by the reset and then in
                       the same sets after an all shootdown. A tree pseudo-LRU
                       never picks the way it filled last, so the two fills
                       take two ways, and each page, sent alone afterwards,
                       must hit in 8 cycles with no L2 read on its slice. The
                       page filled first missed at 1 and 2 cycles on every
                       slice while a fill read its victim before the updates
                       still in the lookup pipeline had reached the set's
                       replacement state.
                       Then misses in bursts on one set. On each slice, every    review 102, fills that wait
                       40 cycles a new page of one set is requested 16 times     under bursty misses
                       over 32 cycles from ports p and p+4, which send hits to
                       32 pages of other sets in their other cycles, for 3,000
                       cycles. With the probe the run prints the fills that
                       waited on each slice, and fails if none waited.
                       Then a marking in the wait cycle. On every slice a page   review 104, no-fill flag
                       of VMID 6 and ASID 1 has its leaf reply let go while      taken at the grant
                       ports p and p+4 send a hit in every cycle, either to a
                       page of the same set, so that the fill waits one cycle,
                       or to another set (the reference). An ASID shootdown of
                       ASID 3 of VMID 6 is taken -1 to 3 cycles after the
                       reply. It marks the walk but leaves ASID 1 in the lookup
                       array, so the page hits after ``sd_ack`` exactly when
                       its fill wrote. The waited fill is granted a cycle
                       later, so it must start to write at a take one cycle
                       later than the reference. With the probe, the fills
                       around each change must wait as stated, the page must
                       hit exactly when the no-fill flag was low at the grant,
                       and on each slice a waited fill must see the flag rise
                       between its wait and its grant.
                       Last, the written flag. A fill with eight waiters waits   review 104, written flag of
                       in the same way, and a page shootdown of its page is      A1
                       taken one cycle before a waited fill starts to write, so
                       that the marking falls in the wait. One miss on the page
                       follows from an idle port, 8 cycles before to 6 cycles
                       after the reply is let go, one trial for each. In A1 no
                       such miss may be retried with cause 0, since the entry
                       has not written. In A0 some must be, which shows that
                       the misses meet the marked entry. With the probe, every
                       such marking must fall in the wait.
=====================  ========================================================  ==============================

The throughput figure and the worst hit latency are judged against their goals
by the sign-off configuration. The bench itself requires the 8 cycles that the
interface specification gives for a lone hit in an idle unit. It prints a note
instead when a latency probe or the all-hit window misses in the lookup array,
since replacement is free within the specification.

Fills that wait
---------------

A fill whose set is being looked up in S2 waits one cycle, and no lookup
takes the slot meanwhile (plan, section Lookup array). Review row 102 asks how
often that happens under misses. A slice needs 950 lookups per 1,000 cycles,
and each waited fill takes a second slot, so 25 of them per 1,000 cycles would
use up the spare slots. The plan gives no limit for waited fills, so the runs
print the count and do not judge it, except that ``fill_pairs`` fails when no
fill waits at all in its bursts, since the count would then show nothing.

The figures below come from ``make bench`` and ``make bench-a1``, each as
waited fills of all fills in the part, and per 1,000 cycles.

=====  ========================  ========================  ======================  ======================
slice  ``workload`` warm-up, A0  ``workload`` warm-up, A1  ``fill_pairs`` bursts,  ``fill_pairs`` bursts,
                                                           A0                      A1
=====  ========================  ========================  ======================  ======================
0      0 of 512 (0.0)            0 of 512 (0.0)            18 of 74 (6.0)          18 of 74 (6.0)
1      0 of 512 (0.0)            0 of 512 (0.0)            27 of 74 (9.0)          27 of 74 (9.0)
2      0 of 512 (0.0)            0 of 512 (0.0)            23 of 74 (7.7)          23 of 74 (7.7)
3      0 of 512 (0.0)            0 of 512 (0.0)            32 of 74 (10.7)         32 of 74 (10.7)
=====  ========================  ========================  ======================  ======================

The warm-up of ``workload`` fills 512 pages per slice in 10,622 cycles. Its
misses come in waves of 48 spread over every set, two pages per set, so a
fill never met a lookup of its own set. In the bursts every fill lands in the
set that the burst's duplicates and their retries keep looking up, and 24
to 43% of the fills waited. The bursts fill 74 pages per slice
in 3,000 cycles, close to the 25 per 1,000 cycles at which the spare slots
would run out even if every fill waited, and the fills and waits together
took 31 to 35 slots per 1,000 cycles. That is inside the 50 spare slots of a
slice. The bursts window is not a throughput measurement. The slices took
882 to 884 lookups per 1,000 cycles there, and the idle slots beyond the
fills and waits were not traced to their cause.

The marking in the wait cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Review row 104 requires the no-fill flag and the written flag to be taken at
the fill's grant. The only marking is a shootdown's, and a shootdown's take
is timed at the pins, so a marking can fall between a fill's wait and its
grant. ``fill_pairs`` puts it there. On all four slices, and on both
revisions, the results were the same.

==============================  ==============================================================
case                            result
==============================  ==============================================================
reference fill                  writes the lookup array from take offset 1 (take edge less
                                leaf reply edge)
fill that waits on a lookup     writes from take offset 2
waited fill at take offset 1    the probe sees the no-fill flag low in the wait and high at
                                the grant, and the page misses after ``sd_ack``
page shootdown in the wait      A0: of 15 misses sent 8 cycles before to 6 after the release,
                                6 retried with cause 0 (3 before to 2 after), 5 with cause 1
                                and 4 translated by a new walk. A1: none with cause 0, 5
                                with cause 1 and 10 translated
==============================  ==============================================================

A0 and A1 take the same path up to the merge decision, and A0's six retries
with cause 0 show that the misses of those trials meet the marked entry. On
A1 the fault ``fault_written_at_ask`` below turns exactly those six into
retries with cause 0 on every slice. The pin checks of the first two rows
and of the last run in the sign-off bench too. The probe's checks run only
with ``make bench`` and ``make bench-a1``.

``make bench-lookup-faults`` shows that each new check fails on a bad input.
It builds the A1 RTL copy once more with three faults in the lookup array
from ``tests/cases/lookup_faults.patch``, each switched on by a plusarg, and
requires ``fill_pairs`` with ``+revision=a1`` to pass with none of them and
to fail with each. It also runs the A0 bench with each sweep moved off the
wait cycle by plusargs, which must fail too.

===========================  ================================  ========================================  ======
fault                        change                            first failing check                       errors
===========================  ================================  ========================================  ======
``+fault_no_wait``           a fill never waits                no fill waited during the bursts          80
``+fault_flags_at_ask``      the write and the written flag    the waited fill writes from the same      68
                             take the no-fill flag of the      take offset as the reference, and hits
                             wait cycle                        with the flag high at its grant
``+fault_written_at_ask``    only the written flag takes it    A1 misses on the marked entry retried     24
                             from the wait cycle               with cause 0 (sent 3 cycles before to 2
                                                               after the release)
takes off the wait cycle     A0 bench with takes swept 20 to   no change from unwritten to written       4
                             16 cycles before the reply
                             (``+marking_first=-20``,
                             ``+marking_last=-16``)
misses after the drain       A0 bench with misses sent 80 and  no miss retried with cause 0 on A0        4
                             81 cycles after the release
                             (``+written_first=80``,
                             ``+written_last=81``)
===========================  ================================  ========================================  ======

With ``fault_no_wait`` the run also fails every check of the two marking
cases, since no fill waits there either. The first part of ``fill_pairs``
passes with it, because its fills meet no lookup. ``fault_flags_at_ask`` puts
the written-flag trials a cycle early, since their take comes from the sweep
before, and there the probe reports that the marking missed the wait.

``fill_pairs`` grew from 3,218 to 21,161 cycles on A0 and 21,468 on A1, and
from 0.3 s to 2.6 to 3.7 s of simulation on a machine busy with layout runs.
``signoff run signoff/tlb_unit.toml --only design,bench`` built the bench
without the probe and passed all twelve runs, 35.8 s of simulation together
against the sign-off's 40 s. ``fill_pairs`` printed the same offsets and A0
retries there, and a note in place of the waited fills. The A1 sign-off
bench was not run, and neither revision's coverage or mutant check was run
on the new bench. Each mutant run now takes about 2.3 s longer.

Not covered
-----------

* Scan shift and the 20 chains, and the four-state reset simulation, which have
  their own scripts.
* How many levels a walk skips with the page-walk cache enabled, which the
  specification leaves open. Only the disabled case is counted.
* The order of configuration writes from different ports, which is free. The
  bench accepts either order.
* Exact retry counts under random traffic. Only the directed cases
  count them. A retry with cause 0 after ``sd_ack`` is allowed but not
  required, and ``merge`` prints how many of its two late misses got one.
* Which tables answer before the VMID shootdown that follows a table-base
  write. Either is accepted.
* The head-of-line stall behind a sweep is measured but not bounded.
* The page-walk cache's replacement. Its sets and ways are not part of the
  interface, so it is not checked at all. The lookup array's tree
  pseudo-LRU is checked by ``credits`` (see Mutants, Unit) and
  ``fill_pairs``.
* Arbitration fairness among merge entries and the latency of retry
  responses, which the interface leaves open.
* How long a merge entry stays allocated after its last waiter is answered,
  and when its walk slot is freed. Only their effects at the pins are
  checked: a miss while the page's walk is ending never walks again, and a
  waiter never gets another page's translation.
* The probe's counts and checks in the sign-off bench and in gate-level runs,
  which build the bench without ``tb/lookup_probe.sv``. There ``fill_pairs``
  makes its pin checks only, and prints a note instead of the waited fills.
* Clock-gate enables and the SRAM scan gating, which make no difference at
  the pins in functional mode.
* Gate-level runs, which sign-off performs on the same bench.

Mutants
-------

Slice
~~~~~

The sign-off mutant check of the slice (``signoff run signoff/tlb_slice.toml
--only mutants``) draws 30 mutants over all modules of ``tlb_slice`` and 20 more
in its control logic, and runs every bench run on each. The four slices share
the module, so a mutant is present in all of them. We ran the check before and
after the ``drain`` run and the exact lone-hit latency were added, on the same
draw.

=====================  ==============  ==============
bench                  all modules     control logic
=====================  ==============  ==============
before ``drain``       25 of 30        18 of 20
with ``drain``         26 of 30        19 of 20
bar                    26 of 30        14 of 20
=====================  ==============  ==============

The two mutants that ``drain`` catches both free a walk whose merge entry is
still answering its waiters. In one, the release of merge entry 1 also releases
walk 5 (``slice_merge.sv``, line 303). In the other, merge entry 10 is released
whenever it holds no waiter, in any state, and so frees the walk that its stale
walk number names (``slice_merge_entry.sv``, line 97). A waiting miss then
restarts that walk, which clears its fault flag, and the remaining waiters of
the faulting page are answered with a translation. The earlier runs missed
both, because a freed walk shows only when it is restarted while its old entry
still has waiters to answer. The seven survivors of the first check were also
run alone on the ``drain`` run, which fails on those two and passes on the five
below.

Five mutants survive. None of them changes anything that the interface
specification fixes, so the bench could only fail them by checking an order or
a latency that the specification leaves free.

=================================  ==========================================  ==========================================
module and line                    change                                      why no run can fail it
=================================  ==========================================  ==========================================
``slice_round_robin.sv``, 41       In the merge table's drain arbiter, mask    Only the order in which waiters of
                                   bit 11 is stuck at 1, so merge entry 11     different pages are answered changes, and
                                   keeps the drain grant while it has          that order is free.
                                   waiters.
``slice_response.sv``, 83          A retry never bypasses the empty output     Only the latency of a retry, and of a
                                   queue.                                      response right behind it, grows by one
                                                                               cycle. Retry latency is free, and a lone
                                                                               hit in an idle unit never follows a
                                                                               retry.
``slice_invalidate.sv``, 136       The decode of ``INV_READ_SECOND`` for       The sequence never enters code 7, so no
                                   ``inv_locked`` ignores state bit 2 and      output changes in any cycle. The
                                   also matches code 7.                        equivalence proof did not finish in its
                                                                               time limit.
``slice_merge_entry.sv``, 123      Merge entry 1 never loads its guard when    After a fill, the fill took the lookup
                                   its walk ends, so it can be freed one       slot that a late miss would need in that
                                   cycle sooner.                               cycle, so nothing changes. After a
                                                                               fault, a miss that read the lookup array
                                                                               in the cycle the fault returned walks
                                                                               again instead of joining. Faults are not
                                                                               cached and the specification fixes no
                                                                               such moment, so both are allowed.
``slice_merge_entry.sv``, 172      Waiter slot 0 of merge entry 6 loads a      A slot is read only while it is valid,
                                   port and id in every cycle while it is      and it becomes valid at the edge at
                                   free (a clock-gate enable).                 which it loads the request that takes
                                                                               it, so no output changes. The
                                                                               equivalence proof did not finish in its
                                                                               time limit.
=================================  ==========================================  ==========================================

A later check on commit 3f017cb (``signoff run signoff/tlb_slice.toml --only
design,bench,coverage,mutants``) reached only 25 of 30 over all modules. Four
of its survivors are in the table above (the retry bypass moved from line 81
to 83 when the response status bits changed), and one was new to the list.
In that one, the release term of merge entry 10 for walk 2 (``slice_merge.sv``,
line 303) is stuck at 1. Once entry 10 has started walk 2, the walk is given
back as soon as it has a result, even while the entry that owns it still has
waiters to answer. A waiting miss can then restart it and overwrite the
result under them.

To tell a moved draw from a weaker bench, we built the bench of commit 58c4289
against the same mutated RTL and ran its nine runs on this mutant. Its
``credits`` run failed in the part where the waiters of finished walks wait
behind responses held up by withheld credits. Walk 2 was restarted under such
a waiter on three slices, and each of the three got a wrong translation. The bench of 3f017cb passed all nine runs. The checks that
3f017cb added to ``credits`` run before that part and change its random
stream, so entry 10 no longer held walk 2 at the moment that mattered. The
earlier catch was therefore a matter of chance.

``drain`` now repeats the check of its first part for merge entries 8 to 11,
which a slice reaches only while misses wait for a walk. On each slice, eight
walks are held at their leaf reads, and misses queued behind them fill the
entries up to the chosen one, where the page under test waits with eight
waiters. Held walks are let go one at a time, each taken by a waiting miss,
and the chosen walk goes last, so the page under test gets it. One more miss
then waits for a walk while that walk faults, and all eight waiters must get
the fault. The 32 pairs of an entry from 8 to 11 and a walk are shared out
over the four slices. The pairing relies on this design handing out entries
and walks lowest first, but the check itself holds for any design. On the
mutant, the round of entry 10 and walk 2 fails on slice 2, where seven of the
eight waiters are answered with a translation.

=====================================  ==============  ==============
bench                                  all modules     control logic
=====================================  ==============  ==============
commit 3f017cb                         25 of 30        19 of 20
with the upper entries in ``drain``    26 of 30        19 of 20
bar                                    26 of 30        14 of 20
=====================================  ==============  ==============

Both checks ran on commit 3f017cb, the second with the new bench, and made
the same draw. Apart from the mutant of entry 10, the survivors are the five
in the table above, four over all modules and one in control logic. Design,
bench and coverage passed in both, with line coverage at 99.3% and branch
coverage at 98.6%. ``drain`` grew from 9,417 to 13,627 cycles. The nine runs
took 13.2 s of simulation together in the second bench check and 20.0 s in
the first, but these are processor times on a shared machine, and ``merge``,
which did not change, took 6.7 s in the first and 4.0 s in the second.

We also ran the unit's check on the new bench. It reached 28 of 30 and 18 of
20, with the four survivors listed below. Its draw again had the home-slice
hash mutant of port 2, which ``reset`` catches, in place of the page-set
mutant, which ``shootdown`` catches and this change does not touch.

Unit
~~~~

The unit's check (``signoff run signoff/tlb_unit.toml --only mutants``) draws
in the same way from all of ``tlb_unit``, 30 mutants over all modules and 20
in control logic. Here a mutant sits in one instance, so it changes a single
slice, merge entry or walk, and a run that exercises the same logic elsewhere
does not catch it. CI reported 25 of 30 over all modules, below the bar, with
five survivors. We added four checks to the bench for them.

* ``shootdown`` ends with page shootdowns that use every input of the set
  index. On each slice, eight pairs of pages whose VPN bits 35:8 and VMIDs
  are complements are filled, each together with a neighbour in its set.
  All sixteen are then remapped and shot down back to back. Every neighbour
  must still hit, and every page shot down must read its leaf exactly once
  more and return its new translation. The earlier page shootdowns took
  their pages from a few fixed regions, which left some set-index inputs
  untested on some slices.
* ``credits`` checks the victim choice of the tree pseudo-LRU that the
  interface specification fixes. In two sets per case and slice, four pages
  are filled first so that every way is valid, then four more, each hit once
  after its fill. A fill always goes to the half of the tree that was not
  touched last, so the first and third of these four share a half, whatever
  state the set was in. Two more hits, the second in the other half, and a
  ninth fill must then evict exactly the page that the tree points to. The
  four cases make the last fill read each bit of the tree in both of its
  states, and the other three pages must still hit. The check holds whether
  or not a fill counts as a touch, because every fill is followed by a hit.
* ``merge``, ``shootdown``, ``credits`` and ``drain`` end by holding eight
  misses at their leaf reads on every slice, and each slice must then have
  eight L2 reads outstanding. A walk that its merge entry never gave back
  stays busy for good, so this catches the loss however early in the run it
  happened.
* ``drain`` also sends, on every slice, a lone miss on a faulting page and a
  second miss to the same page 0 to 23 cycles after the walk's last read is
  let go. The second miss reaches the merge table around the cycle in which
  the entry answers its one waiter and is freed. Both must get the fault.

We ran the check with the old bench and then with the new one, each on a
copy of commit 58c4289, and last with the new bench on the working tree at
commit e320e4c. The last two runs made the same draw, in which every
survivor that CI listed has the same number as in CI, and gave the same
verdicts. Our run with the old bench drew one mutant differently (a
home-slice hash bit in the queue of port 2, which ``reset`` catches, in place
of the page-set mutant in the table below) and reached 26 of 30. We also ran
the old bench alone on that page-set mutant, and all nine runs passed, so on
CI's draw the old bench reaches 25 of 30, as CI reported.

================================  ==============  ==============
bench                             all modules     control logic
================================  ==============  ==============
old, CI's draw                    25 of 30        17 of 20
new, CI's draw                    28 of 30        18 of 20
bar                               26 of 30        14 of 20
================================  ==============  ==============

=================================  ==========================================  ==========================================
module and line                    change                                      run that now fails
=================================  ==========================================  ==========================================
``slice_merge.sv``, 303            The release of one merge entry of slice 2   ``credits`` and ``shootdown``, with seven
                                   never frees walk 6.                         L2 reads outstanding on slice 2 at the
                                                                               end.
``slice_lru.sv``, 34               In slice 3, a touch of way 0 or 1 clears    ``credits``. Way 3 is then never a
                                   the tree bit of ways 2 and 3 instead of     victim, so a fill into a full set
                                   keeping it.                                 evicts one of the four pages just
                                                                               filled.
``tlb_pkg.sv``, 161                Slice 1 computes the set of a page          ``shootdown``. Pages with VPN bit 23 set
                                   shootdown with VPN bit 23 taken as zero.    keep their old translation after
                                                                               ``sd_ack``.
``slice_merge_entry.sv``, 97       Merge entry 0 of slice 1 can be freed in    ``drain``. The miss that joins is never
(control)                          the cycle in which a miss joins it.         answered.
``slice_walk.sv``, 220             In walk 2 of slice 3, the level that a      ``drain``, in its fault-level rounds
(control)                          walk keeps when it stops has bit 1 stuck    (below). Faults at levels 0 and 1 on
                                   at 1.                                       that walk come back as levels 2 and 3.
=================================  ==========================================  ==========================================

Two mutants survive in each group. None of them changes anything that the
interface specification fixes.

=================================  ==========================================  ==========================================
module and line                    change                                      why no run can fail it
=================================  ==========================================  ==========================================
``unit_page_walk_cache.sv``, 328   A fill of a set whose index has bit 4 set   Only the way that a later fill overwrites
                                   updates the replacement bit of the set      changes, and so how many levels a later
                                   with bit 4 clear instead of its own.        walk can skip. The specification leaves
                                                                               that open and gives no sets, ways or
                                                                               replacement for the page-walk cache.
``clock_gate.sv``, 9               The clock gate of slice 3's L2 read         The register holds zero instead of the
                                   register is always open, so it loads in     last read while ``l2_req3_valid`` is
                                   every cycle.                                low. Every read with valid high is
                                                                               unchanged, and the read flit is defined
                                                                               only then.
``slice_merge_entry.sv``, 123      Merge entry 0 of slice 2 never loads its    As for merge entry 1 in the slice's
(control)                          guard when its walk ends.                   check above.
``unit_page_walk_cache.sv``, 331   The replacement bit of every set is         As for line 328.
(control)                          overwritten in every cycle, except in the
                                   set that a probe hits.
=================================  ==========================================  ==========================================

With the new bench the nine runs took 17.95 s of simulation together in the
bench check (``--only design,bench,coverage`` on the working tree), against
14.43 s with the old bench on commit 58c4289. Design, bench and coverage
passed in both, with line coverage at 99.5% and branch coverage at 99.1%.

A later check of the unit left a third survivor in control logic, number 106
of its draw. In walk 2 of slice 3, bit 1 of the level that a walk keeps when
it stops is stuck at 1 (``slice_walk.sv``, line 220). A walk keeps its level
when it reaches level 3 or meets a fault, and at level 3 that bit is already
set, so only a fault at level 0 or 1 changes. It comes back as a fault of
level 2 or 3, but the interface specification gives a fault the level of the
entry that failed. Nothing else changes at the pins. A walk reads nothing
more after its fault, and the next walk of the same slot takes its level from
the page-walk cache probe, so its L2 addresses are as before. The mutant
survived because no run made that one walk fault at level 0 or 1. The nine
fault cases of ``merge`` go to whatever slice their pages hash to, and each
takes whichever walk is free there.

``drain`` now ends with four rounds on each slice. In each round eight misses
fault at level 0 or 1 and are held at their failing reads, so all eight walks
of the slice serve them at once, whatever order the design hands walks out
in. Every walk thus faults twice at each level, once on an entry without its
valid bit and once on a valid entry with its leaf bit. Every fault must carry
its level, the eight failing reads must carry eight different tags, and eight
mapped pages must then translate on the same walks. ``drain`` grew from
13,627 to 14,973 cycles.

We made the mutant by hand in copies of the A0 and A1 RTL under ``build/``,
with bit 1 forced in that one instance alone, and ran every run on each.

======================  ==========================  ======================
RTL                     ``drain``                   the other ten runs
======================  ==========================  ======================
A0                      pass, 14,973 cycles         pass
A0 with the mutant      FAIL, 8 errors              pass
A1                      pass, 14,973 cycles         pass
A1 with the mutant      FAIL, 8 errors              pass
======================  ==========================  ======================

On both revisions the four faults of walk 2 in slice 3, two at each level,
come back with levels 2 and 3. Each is reported twice, by the response check
and by the round's own check. The parts of ``drain`` before the new rounds
pass on the mutant.

We then ran ``signoff run signoff/tlb_unit.toml --only mutants -j 3`` on
commit 73e48eb, which has the new bench. It ended ``PASS mutants 2 of 2 items
passed, 1045 s`` and caught mutant 106 in ``drain``. The RTL did not change,
so the draw is the one that left the survivor, and the other survivors are
the four in the table above (numbers 11, 13, 99 and 101). Two mutants (22
and 24) were set aside by rule and drawn again. The earlier figures below are
those of the recorded sign-off runs at the fixed RTL, since the old bench was
not run again on this draw.

The A1 check on the new bench was then run as ``signoff run
signoff/tlb_unit_a1.toml --only mutants -j 3`` on commit dd7de27. It ended
``PASS mutants 2 of 2 items passed, 929 s`` with 28 of 30 and 18 of 20
caught. Its survivors are the four of A0's draw in the table above (numbers
11, 13, 99 and 101), and two mutants (21 and 24) were set aside by rule and
drawn again.

=====================================  ==============  ==============
bench                                  all modules     control logic
=====================================  ==============  ==============
before the fault-level rounds          28 of 30        17 of 20
with the fault-level rounds            28 of 30        18 of 20
A1, with the fault-level rounds        28 of 30        18 of 20
bar                                    26 of 30        14 of 20
=====================================  ==============  ==============

Four-state and scan shift checks
--------------------------------

Two short simulations cover what the Verilator bench cannot see. Each has a
make target that must pass and a second one that must fail on a broken input
made by a script in ``tests/cases/``.

``make check-reset-x`` builds ``tlb_unit`` from ``rtl/``, the SRAM models and
the clock-gate model in Icarus (``-g2012``) with the testbench
``scripts/check_reset_x.sv``. Every register starts unknown, as at power-up.
``rst_mem_n`` is held low for exactly 4 edges, the minimum in the interface
specification, and the run lasts 700 cycles. In the first cycle after reset
the bench sends a configuration read and two translates, takes a page
shootdown once ``sd_req_ready`` rises (edge 269, after the sweep) and sends
one more translate after ``sd_ack``. Its L2 partners answer every read with a
valid table entry. The run fails if a control output is unknown at a rising
edge, or if any request goes unanswered.

===============================================  ===============================
signal                                           checked from edge
===============================================  ===============================
crossbar ``valid`` and ``credit``,               2 (the one after the first
``sd_req_ready``, ``sd_ack``                     reset edge)
L2 read ``valid``, ``scan_out``                  5 (the fourth reset cycle)
channels driven by the top into each slice       5
(request, response credit, page-walk cache
credit and reply, shootdown)
channels driven by each slice (request credit,   6, because the slice retimes
response, page-walk cache request, done)         its reset once more
===============================================  ===============================

A data bus is checked only in cycles in which its ``valid`` is high.
``make check-reset-x-rejects`` runs the same bench on a copy of the RTL under
``build/checks/`` in which the shootdown sequencer's busy flag has lost its
reset (``tests/cases/lost_reset.sh``), and requires ``sd_req_ready`` to be
reported unknown.

``make check-scan-shift`` checks the placed slice. OpenROAD writes the netlist
from ``build/tlb_slice/placed.odb`` and traces each chain from ``scan_in`` to
``scan_out`` through the scan flops and any buffers or inverters on the way.
Length and inversion must equal the flow's chain report. Every ``SDFH`` flop
has only ``QN``, so a chain inverts when its length is odd. Yosys makes the
cell models from the kit's typical Liberty files, and the clock gate and SRAMs
use the models in ``tb/``. Icarus then holds ``scan_en`` high, clocks at
10 ns and shifts into all four chains for the longest chain plus 160 cycles.
Each chain gets a walking one, its complement and a pseudo-random run, placed
differently per chain, and every one of the 160 bits must come out of
``scan_out`` after exactly the chain's length with the chain's inversion. The
whole check takes under a minute. ``SCAN_ODB`` and ``SCAN_REPORT`` select
another database, such as a later stage of the same run.
``make check-scan-shift-rejects`` leaves the scan input of the 600th flop of
chain 2 open (``tests/cases/cut_scan_chain.tcl``). Both the trace and the shift
must then fail on chain 2 alone.

=====  ======  =========  ================
chain  length  inverting  shift result
=====  ======  =========  ================
0      1,289   yes        160 of 160 bits
1      1,290   no         160 of 160 bits
2      1,290   no         160 of 160 bits
3      1,290   no         160 of 160 bits
=====  ======  =========  ================

These figures come from the placed slice, before clock tree synthesis.

The first run of ``check-reset-x`` failed. After a reset of exactly 4 cycles
``xbar_rsp0_valid`` was unknown at edge 6, because the response pin stage
leaves reset with ``rst_mem_n`` while the slices' reset passes four retiming
flops, and the empty response queue offered the slice's unknown ``valid`` to
the port arbiter. In silicon a slice still holding a response from before the
reset could have sent a spurious response and lost an L1 credit. Each response
queue now offers nothing until the core reset has ended, and the check passes
with every request answered.

Revision A1
-----------

Revision A1 is the A0 RTL with the patch ``eco/a1/rtl.patch`` applied.
``make a1-rtl`` writes the patched copy to ``build/a1/rtl/``, and
``make bench-a1`` builds the same testbench on that copy and runs every run
with ``+revision=a1``. The sign-off configurations ``signoff/tlb_slice_a1.toml``
and ``signoff/tlb_unit_a1.toml`` point the design and the bench at the copy
and pass the same plusargs.

With ``+revision=a1`` the bench changes only what the interface
specification gives differently for A1.

=============================================  ================================  ==================================
check                                          A0                                A1
=============================================  ================================  ==================================
read of 0x02                                   zero                              bounce flag rule below
retry cause 2                                  12 other pages of the slice in    each such page counts once more for
                                               the unit                          every covering shootdown taken
                                                                                 after one of its requests was sent,
                                                                                 and the request's own page counts
                                                                                 for those shootdowns alone
``merge``, miss on a page whose entry a page   retry, cause 0                    the new translation, from its own
shootdown marked                                                                 walk after ``sd_ack``
``merge``, every retry cause seen              causes 0, 1 and 2                 causes 1 and 2
``shootdown``, miss on the marked page behind  retry, cause 0                    retry, cause 2, since the marked
twelve held misses                                                               entry has not written and the table
                                                                                 is full
``config``, read of 0x02 once 16 bounces are   zero                              one
answered
``reset``, read of 0x02 in the first cycle     zero                              judged by the flag rule, because
                                                                                 the translate on port 6 may bounce
                                                                                 first
=============================================  ================================  ==================================

A read of 0x02 must return one when a bounce surely came before it and no
other read of 0x02 can have come in between. A bounce surely came before a
read when its response was sampled before the read was sent. A read surely
came before a bounce or read that was sent after it on its own port, or after
its response was sampled. A bounce sent just ahead of a read on the read's own
port is not ordered, because its response can wait in the reply slot. The read
may return one when some bounce may have come before it, with no read surely
in between. Bounces still in flight count when the home-map values that the
request may see can bounce it. Otherwise the read must return zero. A reset
empties both lists.

The ``revision`` run has seven parts.

* Back-to-back shootdowns. On each slice, a page's first miss is held at its
  leaf read and four page shootdowns of the page are queued back to back. Six
  misses on the page follow the first take and one more follows each later
  take. A0 must retry the six with cause 0. A1 must answer all nine with the
  page's new translation, each within 300 cycles of being sampled.
* Every merge entry. On each slice a page takes merge entry k behind k held
  fillers (k from 0 to 10, fillers past the eighth wait for a walk), and a
  page shootdown marks it. A miss on the page must be retried with cause 0
  on A0 and, on A1, take entry k+1 and return the page's new translation.
* A marked entry that has written the lookup array. On each slice, eight
  private pages with eight waiters each have their walks held at the leaf
  reads and let go together. As soon as the first waiter of one page is
  answered, its entry has filled, and a page shootdown of the page is taken.
  A miss of another ASID then meets the marked, written entry and must be
  retried with cause 0 on both revisions. The entry outlives that miss only
  because this design drains the eight entries in turn, so the check relies
  on that order.
* Walks held. On each slice a neighbour page misses 2 to 4 cycles before a
  page shootdown that clears the upper entry of its leaf table, and the
  table is refilled with valid-looking entries right after ``sd_ack``. The
  neighbour must get a fault, which it does only if its walk waits for
  ``sd_ack`` and then finds the page-walk cache cleared. A1 relies on this
  hold more than A0, because its misses on marked pages start walks during
  shootdowns.
* The flag from every port. A bounce on port p is followed by a read of 0x02
  on port p+3 (one in A1) and a second read on port p+5 (zero). A write of
  all ones to 0x02 with the flag clear, and of zero with the flag set, must
  leave it as it was.
* The same cycle. A bounce is sent from 4 cycles before to 5 cycles after a
  read of 0x02 on another port, and the reading port reads again once both
  are answered. Exactly one of the two reads must report the bounce in A1,
  and neither in A0. In A1 the first read reports it at offsets -4 to -2 and
  not from -1 on, on both port pairs. Each offset moves the bounce by one
  cycle against the idle read. A bounce needs three cycles more than a read
  from its request pins to the point where it acts (its queue, its reply
  slot and the response pins, against the decoder's command register), so at
  offset -1 the bounce's response is at the pins in the cycle of the clearing
  read.
* A held reply. Port 4 gets no L1 credits back, sends six error replies and
  then holds a bounce in its reply slot. A read of 0x02 after the errors, and
  two more while the bounce waits, must return zero in both revisions. Once
  credits return and the bounce is answered, one read returns one in A1 and
  the next zero. Then come a bounce followed by 50 idle cycles and two reads
  20 cycles apart (1, then 0), a read whose reply waits for an L1 credit and
  one held behind a full reply slot while a bounce is sent (both 1), two
  ports that read 0 to 2 cycles apart after one bounce (exactly one 1), and a
  read followed on its own port by a bounce while the other seven ports keep
  the decoder busy, at eight skews (0). Replies with all-ones payloads leave
  the flag clear. The run ends with eleven resets of 4 cycles, 0 to 9 cycles
  after a bounce and once with a bounce held in its reply slot, each followed
  by a read of 0x02 in the first cycle after reset, which must return zero.
  After the first reset a probe with one bucket homed on unit 1 reads 1 in
  A1 and 0 in A0. Every run also checks that response data is zero while
  valid is low.

``make bench-a1-rejects`` runs ``revision`` with ``+revision=a1`` on the A0
RTL and requires it to fail. It ends in ``BENCH FAIL`` with 117 errors, 15
of them from the cases added for the review rows 76 to 90, and before them 72
misses on a marked page retried with cause 0, 10 reads of 0x02 that returned
zero where one was expected, and 20 offsets of the same-cycle sweep at which
neither read reported the bounce.

``make bench-a1-faults`` builds the A1 copy once more with eleven faults from
``tests/cases/a1_faults.patch``, each switched on by a plusarg, and requires
the ``revision`` run to pass with none of them and to fail with each. It
also lints the bench with a package in which ``ST_BOUNCE`` is zero, which the
bench's elaboration check must stop, since an idle response pin carries
zero.

==================================================  ==========================================  ======
fault                                               first failing check                         errors
==================================================  ==========================================  ======
a miss allocates past a written no-fill entry       the written-entry miss is translated        4
a read in the cycle of a bounce clears the flag     same-cycle sweep, offset -1 on both pairs   2
a write to 0x02 clears the flag                     read after the write of zero returns 0      9
the any-bounce strobe leaves out port 7             read after the bounce on port 7 returns 0   1
the flag is set from the reply slot's head          both reads while the bounce is held         2
                                                    return 1
the status compare leaves out bit 63                read after six error replies returns 1      3
a pin register holds its flit while the port idles  response data with valid low                84
the flag is cleared from the grant, a cycle early   held read of 0x02 returns 0                 43
a read of 0x02 does not clear the flag              two readers both report one bounce          56
the flag is set from the P1 bounce terms            same-port read reports the later bounce     26
the flag keeps its value through reset              read after reset returns 1                  18
==================================================  ==========================================  ======

The second fault fails at offset -1 alone, which confirms that offset -1 puts
the bounce's response at the pins in the cycle of the clearing read. The fifth
sets the flag in every cycle in which a bounce waits in its slot, so the read
after a clearing read returns one again.

Walk start in the cycle of the take
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``walk_start`` run repeats the walks-held case at every offset from 1 to 8
cycles on each slice. It fails at offset 6 on every slice of both revisions.
There the neighbour's walk starts in the cycle in which the slice takes the
shootdown. The marking compares the walks as they stand at the start of that
cycle and the hold begins one cycle later, so the walk is neither marked nor
held, and ``sd_ack`` does not wait for it. Its probe finds the page-walk cache
pointer to the leaf table, which is cleared only with ``sd_ack``, and its leaf
read is issued two cycles after ``sd_ack`` and returns an entry of the
refilled table. The neighbour is answered with a translation from the reused
page. Its own entry is not marked, so the next request for the neighbour
gets the same translation.

::

   trace 1301: shootdown 6 kind 0 vmid 4 asid 0000 vpn 0301a8fba taken
   trace 1312: shootdown 6 acknowledged
   trace 1314: L2 0 read tag 0 address 000000000011bdc0
   trace 1325: L2 0 reply tag 0 data 0000d221227bc3ff
   ERROR edge 1332 (1332000): slice 0: neighbour miss 6 cycles before the shootdown got translated ppn=d221227bc perm=ff after its table was reused

The interface allows the driver to reuse a page-table page as soon as it has
seen ``sd_ack``, so this was a fault of the design in both revisions, not of
the bench. The RTL now holds walk starts in the marking cycle as well as
after it (``walks_blocked`` in the slice's invalidation unit), a change made
after RTL freeze on the strength of this failing run (design review row 32).
With it every run passes on both revisions, and ``walk_start`` is one of the
sign-off designs' runs. The run on the frozen RTL is the case that shows the
run fails on a bad design.

Results
~~~~~~~

``make bench`` and ``make bench-a1`` on the RTL before and after the
replacement repair (design review row 100). The columns after the repair
also carry the ``shootdown`` run's wait for its translates before each remap.

=====================  ==============  ==============  ==============  ==============
run                    A0, before      A1, before      A0              A1
=====================  ==============  ==============  ==============  ==============
``workload``           pass, 17,056    pass, 17,056    pass, 15,063    pass, 15,063
``merge``              pass, 73,576    pass, 73,570    pass, 73,624    pass, 73,618
``config``             pass, 2,240     pass, 2,240     pass, 2,240     pass, 2,240
``shootdown``          pass, 42,173    pass, 42,254    pass, 43,446    pass, 43,365
``credits``            pass, 22,433    pass, 22,433    pass, 22,482    pass, 22,482
``reset``              pass, 4,275     pass, 4,275     pass, 4,296     pass, 4,296
``drain``              pass, 14,973    pass, 14,973    pass, 14,973    pass, 14,973
``random``, seed 1     pass, 10,207    pass, 10,520    pass, 9,293     pass, 9,626
``random``, seed 2     pass, 9,705     pass, 9,914     pass, 9,679     pass, 9,551
``revision``           pass, 14,707    pass, 16,725    pass, 14,707    pass, 16,725
``walk_start``         pass, 6,272     pass, 6,272     pass, 6,272     pass, 6,272
``fill_pairs``         FAIL, 3,538     FAIL, 3,538     pass, 21,161    pass, 21,468
=====================  ==============  ==============  ==============  ==============

Figures are cycles. The throughput and latency figures of ``workload`` are
4,000 lookups per 1,000 cycles and 8 cycles in every column. The last two
figures of ``fill_pairs`` include its bursts and marking cases (section Fills
that wait), without which the run took 3,218 cycles on both revisions. Before the
repair ``fill_pairs`` lost the first page of every pair whose leaf replies
came one or two cycles apart (16 errors, 4 of 8 pages hit in each such
group) and kept both at three cycles. ``workload`` is shorter after the
repair, we take it because its warm-up no longer has to fill raced pages
again (it only notes a probe that misses).

With the repair and the ``shootdown`` run as it was, that run failed once on
A1: a translate checked against the answer after the ASID shootdown was
retried 15 times with cause 2, sent again two cycles before the next VMID
shootdown, and walked only after the all-kinds step had remapped the same
page, so it got the newer entry, which the general rules allow. The run now
waits for each kind's translates before the next remap.

The A0 sign-off designs also run ``revision``. With it, ``signoff run
signoff/tlb_unit.toml --only design,bench`` passes all ten runs. The A0
coverage and mutant checks were not run again, and since they only gain a
run, their figures can only rise.

Sign-off
~~~~~~~~

``make a1-rtl`` must run before sign-off, since the A1 configurations read
the patched copy. Each run below had an output folder of its own.

=====================================  ==============================  ==============================
``signoff run`` on A1                  slice                           unit
=====================================  ==============================  ==============================
``--only lock,design,bench``           design and bench pass (10 of    design and bench pass (10 of
                                       10 runs), lock fails            10 runs), lock fails
``--only coverage,mutants``, first     lines 99.3%, branches 98.6%,    lines 99.5%, branches 99.1%,
bench                                  26 of 30, 19 of 20              27 of 30, 17 of 20
``--only coverage,mutants``, final     lines 99.3%, branches 98.6%,    lines 99.5%, branches 99.1%,
bench                                  26 of 30, 19 of 20              28 of 30, 18 of 20
bar                                    26 of 30, 14 of 20              26 of 30, 14 of 20
=====================================  ==============================  ==============================

Lock fails for A1 as it does for A0. The locked copies of both limits files
carry the die-area goals that were added at RTL freeze, and the project's
copies do not yet. The limits files were left as they are.

The slice's survivors are the five that the slice's list above gives for A0.
On the unit, the first A1 check left two survivors that A0 does not have,
and the ``revision`` run gained a part for each. One mutant sets the written
flag of merge entry 7 in slice 0 when the entry is allocated, so in A1 a
miss on its page after a marking is retried instead of allocating. The bench
had marked only entry 0 of each slice while its walk was held, so the case
now runs in every entry. The other holds walk starts in slice 0 for one
cycle only. A0's ``shootdown`` run catches it only because the neighbour
page of its reuse case falls in slice 0 by chance, and A1's changed timing
moved the random stream. The walks-held part puts that case on every slice. The final unit check has the survivors of CI's A0 draw, two
in each group, with the same figures as CI.
