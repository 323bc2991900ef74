Edremit-TLB integration notes
=============================

``tlb_unit`` is placed once per memory partition, eight times on the GPU, each
beside its HBM3E stack and its four L2 slices. It is a 397.44 x 192.24 um hard block
on M1 to M7 with one clock, ``clk_mem``. Its ports, flit formats and registers
are specified in "Edremit-TLB interface", and this note covers what the chip
around it must provide.

Pins
----

====================  =================================================  ==========
group                 placement                                          budget
====================  =================================================  ==========
crossbar ports 0-7    north edge, eight groups of 49.68 um, port 0 west  0.50 ns
clock and reset       north edge, centre
L2 ports 0-3          south edge, under slice s                          0.35 ns
shootdown             west edge                                          0.45 ns
scan                  east edge
supply                M7 straps across the block
====================  =================================================  ==========

The budget is the input or output delay the chip may use outside the block. The
crossbar ports reach the far side of the die, the L2 ports abut their L2 slice.

Reset and link partners
-----------------------

The L1 TLB groups, the four L2 slices and the shootdown source must reset their
port logic with the same ``rst_mem_n``. A reset then cancels every flit, credit
and L2 read in flight on both sides of every channel, and both ends restart from
the counts below. The walker still drops an L2 reply whose tag has no read
outstanding, so a stray reply from a partner on another reset does no harm, but
the partner must not rely on that reply being used.

=================  ==========  =========================  ===================
channel            sender      sender's count at reset    receiver must hold
=================  ==========  =========================  ===================
request port p     L1 side     ``REQ_QUEUE_DEPTH`` = 6    (the unit)
response port p    unit        ``RSP_CREDITS`` = 6        6 response flits
L2 request s       unit        ``L2_CREDITS`` = 4         4 PTE reads
L2 reply s         L2 partner  no credit                  (the unit, any cycle)
shootdown          source      valid and ready            (the unit)
=================  ==========  =========================  ===================

A request port takes a flit at the first edge that samples ``rst_mem_n`` high.
Translations wait in the port queue until the slices have cleared their lookup
arrays, and ``sd_req_ready`` rises only then.

The L1 side must keep returning response credits and the L2 partners must answer
every read while a shootdown is in progress. ``sd_ack`` waits for every walk that
was in flight when the shootdown was taken, and a walk ends only when its reads
are answered and its waiters have been sent their responses.

Driver duties
-------------

*After a PTE change.* The driver must issue a shootdown after changing any
page-table entry, because only a shootdown empties the page-walk cache. A change
to a level 3 entry needs a page shootdown of that page. A change to a level 0 to 2
entry affects every page below it, so it needs a VMID shootdown (or an all
shootdown). The page may be reused once ``sd_ack`` has been seen.

*After a table-base write.* A write to ``TABLE_BASE`` empties the page-walk cache
but leaves the lookup array as it is. The driver must then issue a VMID
shootdown for that VMID and wait for its ``sd_ack``. Requests sent after that see
the new base.

*Programming.* After reset every unit is unit 0 and owns every bucket. The driver
writes ``UNIT_ID`` and the four ``HOME_MAP`` registers on every unit before it
relies on bounces.

Supply
------

The block's supply pins are the top's M7 straps, which run north to south across
the slices in VSS and VDD pairs every 5.4 um. The chip's M8 straps must cross them
and connect by vias at every crossing. The block's IR-drop analysis assumes an M8
pair every 20 um, VDD at y = 5.12 + 20k um and VSS 2 um above it (block
coordinates), so no point of an M7 strap is more than 10 um from a feed of its
net. The feed points that sign-off uses are generated from the routed top by
``make power-sources`` and checked against this rule by ``make check-power-sources``. The block is held to 3% static
drop per rail below those feed points, 1.5% in each slice and 1.5% in the top,
and the chip's own drop above M8 is not part of it. A wider M8 pitch needs the
block's analysis to be run again.

The SRAMs are taken at 2.5 mW per 256-word SRAM (32 in the block) and 1.5 mW per
page-walk cache SRAM (2), 83 mW in all. The logic's power comes with the
hand-off from the sustained workload run.

Scan
----

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]`` with
``scan_en``, all on the east edge. Chains 0 to 15 run through the slices and 16
to 19 through the top. The scan clock, 100 MHz, must come from the chip's test
clock controller on ``clk_mem``. There is no clock multiplexer inside the block.
While ``scan_en`` is high the SRAMs are disabled and the functional outputs are
not defined, so the link partners must ignore them during shift.

Hand-off views
--------------

Each revision is handed off as one folder of views, which make builds from
that revision's routed database and extracted parasitics.

========  ==================================  ====================================================
view      file                                content
========  ==================================  ====================================================
GDS       ``tlb_unit.gds``                    full layout, the revision's slices merged in
LEF       ``tlb_unit.lef``                    abstract: pins, supply pins on the M7 straps, and
                                              one obstruction over the whole outline on each of
                                              M1 to M7
Liberty   ``tlb_unit_slow.lib``,              timing model at SS (0.63 V, 100 C), TT (0.70 V,
          ``tlb_unit_typical.lib``,           25 C) and FF (0.77 V, 0 C)
          ``tlb_unit_fast.lib``
netlist   ``tlb_unit.v``                      Verilog of the routed top, ``tlb_slice`` as a cell
SPEF      ``tlb_unit.spef``                   parasitics of the top; each slice's are in the
                                              slice's own views
SDC       ``tlb_unit_func.sdc``,              constraints of the ``func`` and ``shift`` modes
          ``tlb_unit_shift.sdc``
DEF       ``tlb_unit.def``                    A1 only: the database as the metal change wrote it
========  ==================================  ====================================================

========  ======================  ============================  ==========================================
revision  target                  folder                        built from
========  ======================  ============================  ==========================================
A0        ``make views-unit``     ``build/tlb_unit/views``      ``build/tlb_unit/final.odb`` and
                                                                ``final.spef``, slices from
                                                                ``build/tlb_slice/views``
A1        ``make views-a1-unit``  ``build/tlb_unit_a1/views``   ``build/tlb_unit_a1/final.odb`` and
                                                                ``final.spef``, slices from
                                                                ``build/tlb_slice_a1/views``
========  ======================  ============================  ==========================================

A0's folder is delivered, built from the routed top of run t27, and passes
its check. A1's folder is not delivered: the top's A1 change meets setup
through its patch on placement estimates (run a10), but its routed stage
has not written a database, so no A1 view of the top exists yet.

The GDS, netlist, SPEF and DEF are copies of the revision's final files. The
abstract is written by ``write_abstract_lef``, and its obstructions are then
replaced by the whole outline on every routing layer, as for the slice, so
that no chip wire below M8 enters the block. A1 moves no pin, so its abstract
has A0's pins and outline.

Each timing model is written by ``write_timing_model`` in an OpenROAD session
that loads only its own corner: the kit's cells, the slices' models and the
page-walk cache SRAM's typical model. With several corners loaded, the fast
model took the slow delays. The constraints are read in the flow's own mode,
with ``scan_en`` free, so the scan ports have arcs as well as the functional
ports. The clock is propagated from the port with no source latency, so the
arcs include the top's insertion delay. The input drivers are left out,
because ``write_timing_model`` would add the clock port's driver to every
arc.

The setup and hold constraints of the models are scalar, so they hold
only for inputs with a sharp edge. Every input pin therefore carries the
kit's data slew limit (``max_transition : 320``), which the chip's repair
and slew checks must keep. Without it a slice input at 1207 ps went unseen
by the top's flow and sign-off (review row 110). The slices' released
views carry the limit, and no top has been laid out on them yet.

The SDC of each mode is the block's constraints read as sign-off reads them,
with the mode set and the clock tree built, in a session with all three
corners and the parasitics, and then written out by ``write_sdc``. The port
budgets count from the mean clock arrival at the top's registers, and in the
file they name the register nearest that mean at all three corners
(``-reference_pin``). The file therefore reads with the installed tools
alone, with no file of the sign-off installation and no environment
variable. Mode, clock and port names are those of the block's constraints:

======  ============  ===============================  ===========
mode    clock         period                           ``scan_en``
======  ============  ===============================  ===========
func    ``clk_mem``   1.0 ns                           0
shift   ``scan_clk``  10 ns, on the ``clk_mem`` pin    1
======  ============  ===============================  ===========

``make check-views-unit`` judges A0's folder as it stands, and ``make
check-views-a1-unit`` judges A1's. A view that was never made fails it.

=======  ====================================================================
view     the check fails when
=======  ====================================================================
any      the file is missing or empty
LEF      its pins differ from the netlist's ports in name or direction, its
         supply pins are not VDD and VSS, one of M1 to M7 has no obstruction,
         or an obstruction or pin lies above M7
Liberty  the library name, the corner (nominal voltage and temperature), the
         cell or the ``clk_mem`` clock pin is wrong, its pins differ from the
         netlist's ports, or it has no setup, hold or clock-to-output arc
SDC      it sources a file or reads the environment, ``scan_en`` is not held
         at the mode's value, its clock is not the mode's, or a fresh ``sta``
         session with no environment, reading only the folder's netlist, the
         kit's SS cells, the SRAM and the slice's SS model, gives any warning
         or error while reading it
=======  ====================================================================

``make check-views-unit-rejects`` must see the check fail on a copy of the
views with the ``sd_ack`` pin and the M7 obstruction taken out of the
abstract, the slow model marked at the typical corner, the typical model
emptied, a ``source`` line in the func SDC and a port that the top lacks in
the shift SDC.

The views that rest on the SRAM models carry the same caveat as the block's
timing: the SRAM libraries are typical-only and derated by 10%, so their
figures are estimates. No routed top has been built with these targets yet.
They were rehearsed on a placed top with placement estimates (run v01), where
every view that a placed stage can give was made and passed the check, but
its figures are not for hand-off.

Revisions
---------

Revision A0 tapes out first and A1 follows. A1 changes only metal and vias above
M1, so both revisions have the same placement, pins and abstract, and both ship.

================================  ==================  ==========================
behaviour                         A0                  A1
================================  ==================  ==========================
miss on a page whose only entry   retry, cause 0      a new entry and a new
is marked no-fill                                     walk (retry only if the
                                                      entry already wrote the
                                                      lookup array)
register 0x02                     reads zero          bit 0: sticky bounce flag,
                                                      cleared by reading it
================================  ==================  ==========================

The unit has no revision register, so the driver must take the revision from
the chip. On A0 the driver works around both changes.

* Under back-to-back shootdowns, retried requests on A0 can keep finding no-fill
  entries and starve. The A0 driver must not issue shootdowns back to back. It
  collects pending invalidations into one shootdown of the widest kind needed,
  and after each ``sd_ack`` it leaves the unit free of shootdowns for longer than
  a page walk takes in the system, so retried requests can complete.
* A0 has no bounce flag, and a read of 0x02 returns zero whatever happened. The
  A0 driver must poll for bounces at the L1 side, which receives every bounce
  response.

On A1 a read of 0x02 returns the flag and clears it. A bounce in the same cycle
as the clearing read is not lost, because the flag then stays set.
