t18: a second slew and load repair after the setup repair (global route)
========================================================================

Commit: 9c5af3c, from synthesis to global route with its repairs, four
threads, on the released views of the routed slice (run s13, the same
figures as s12). Detailed route was not started, since it would not have
ended within the session.

The flow through the setup repair is t17's, and the run repeated t17 to the
picosecond: 4,266 hold buffers at the tree stage, and the same slack after
the first route and after each of the first two repairs. The change is a
second slew and load repair after the setup repair, because t17's setup
repair had left 16 slew misses that the routed ECO's threshold-voltage swaps
cannot mend.

==============================  ==================  ==================
step                            t17 setup / hold    t18 setup / hold
==============================  ==================  ==================
first global route              -101.1 / -30.0      -101.1 / -30.0
after slew and load repair      -58.4 / -12.5       -58.4 / -12.5
after setup repair              -76.2 / -14.9       -76.2 / -14.9
after the second slew repair    --                  -53.0 / -78.2
after hold repair               -76.2 / +12.6       -53.0 / -29.1
==============================  ==================  ==================

All figures are in ps at the global route's own timing. The second repair
found 63 slew misses and took 23.2 ps off the worst setup path, but 16 pins
are still over the limit afterwards (worst ``_53930_/Y`` at 365.8 ps against
320 ps, several of them the D pins of bit 36 of the home map's banks). The
worst setup path is still of t17's kind::

    Startpoint: gen_port[5].u_port.u_queue.read_pointer[1]
    Endpoint:   u_request_crossbar.slice_req_data[196]    -53.0 ps

Hold then stalls. The repair found 956 endpoints under its margin and
inserted only 4 buffers in 1,200 passes, stuck at -29.0 ps on a scan
input of the home map::

    Startpoint: u_request_crossbar.slice_req_data[192]
    Endpoint:   u_config.gen_home_map[0].bank[1] (SI)     -29.1 ps
    hold TNS -40.4 ps

The cause was not traced in this run. The second repair stays in the flow,
since it gains 23 ps of setup, but the top is not routed on it until the
hold repair's stall on this scan hop is understood and mended.

Not run: detailed route, the ECO and final stages, sign-off and the
project's checks.
