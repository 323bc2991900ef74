v01: the top's hand-off views rehearsed on a placed top
========================================================

Commit: 998b55b. No routed top was at hand, so the new view targets ran on a
top built from this commit's RTL through placement with repair (synthesis and
floorplan 5 min 53 s, placement 16 min 26 s, four threads), on the released
slice views in ``views/tlb_slice``. Parasitics were estimated from placement,
and the clock net was still one unbuffered net. The run decided how the check
reads an SDC and what it takes for the models' supply pins.

The views were made into a folder of their own::

    make views-unit UNIT_VIEWS_STAGE=placed UNIT_VIEWS_SPEF= \
      UNIT_VIEWS_DIR=build/tlb_unit/views_placed \
      UNIT_VIEWS_SLICE_LIBS="views/tlb_slice/tlb_slice_slow.lib views/tlb_slice/tlb_slice_slow.lib views/tlb_slice/tlb_slice_fast.lib"

The released slice views hold no typical model, so the slow one stood in for
the TT session. The real target takes ``build/tlb_slice/views``, which has all
three.

========================================  ===============  =========
view                                      size (kB)        time (s)
========================================  ===============  =========
``tlb_unit_slow.lib`` with ``.lef``       1,266 and 288    56
``tlb_unit_typical.lib``                  1,263            54
``tlb_unit_fast.lib``                     1,263            59
``tlb_unit_func.sdc`` (5,284 lines)       834              117
``tlb_unit_shift.sdc`` (5,200 lines)      803              78
``tlb_unit.v`` (from ``placed.odb``)      5,725            1
check                                     --               27
rejects                                   --               30
========================================  ===============  =========

Each SDC session loads all three corners, which makes it the longest step.
The models' sessions load one corner each.

Check
-----

The first check ran its SDC session in ``openroad``, which stopped at the
netlist because it reads Verilog only onto a technology::

    [ERROR ORD-2010] no technology has been read.

The session is now ``sta``, which needs no LEF, started with an empty
environment in a folder of its own. ``write_timing_model`` lists VDD and VSS
as plain input pins, as in the slice's released models, so the check sets the
supply names aside before it compares pins with the netlist. On the rehearsal
folder the check then reads::

    FAIL: build/tlb_unit/views_placed/tlb_unit.gds: missing
    FAIL: build/tlb_unit/views_placed/tlb_unit.spef: missing
      7 of 9 views present and not empty
      tlb_unit.v: 1702 ports
      tlb_unit.lef: 397.44 x 192.24 um, 1702 pins as the netlist's ports, supplies VDD VSS, obstructions on M1 M2 M3 M4 M5 M6 M7
      tlb_unit_fast.lib: tlb_unit_fast at 0.77 V 0.0 C, 1702 pins as the netlist's ports, arcs setup_rising 813 hold_rising 813 rising_edge 690
      tlb_unit_func.sdc: reads alone with no environment, clock clk_mem period 1000, scan_en at 0
      tlb_unit_shift.sdc: reads alone with no environment, clock scan_clk period 10000, scan_en at 1
      tlb_unit_slow.lib: tlb_unit_slow at 0.63 V 100.0 C, 1702 pins as the netlist's ports, arcs setup_rising 813 hold_rising 813 rising_edge 690
      tlb_unit_typical.lib: tlb_unit_typical at 0.7 V 25.0 C, 1702 pins as the netlist's ports, arcs setup_rising 813 hold_rising 813 rising_edge 690
    views check: 2 failures

A placed stage has no layout or extracted parasitics to copy, so those two
fail as they must. The rejects target found all six faults of its edited
copy, among them::

    FAIL: .../tlb_unit_func.sdc: reads a file or the environment (source /opt/signoff/sdc.tcl)
    FAIL: .../tlb_unit_shift.sdc: does not read cleanly alone, exit 0, 3 complaints (Warning 366: tlb_unit_shift.sdc line 2356, port 'sd_acknowledge' not found.)

The func SDC with the sign-off file sourced still read without a warning, so
only the text check catches a source of an installed file.

Not checked
-----------

The models' figures rest on an unbuilt clock tree (insertion 90.8 to
2,866 ps at SS) and placement estimates, so none is a hand-off figure. The
slice's own views were not made again with the changed views script, and the
A1 targets have no A1 top to run on.
