t17: the top on the routed slice's views (to detailed route, lost)
==================================================================

Commit: the top's flow at 32dadaf (the later commits of its branch, which
main took in with merge 6f54d72, change only the ECO stage, the sign-off
configurations and documents), from the floorplan on, on s12's routed
views, four threads and twelve for detailed route. The configuration decoder
is left where global placement puts it (run t16 boxed it). The machine was
shut down during detailed route's first pass, and its databases and logs
were lost with it. The figures below were read from the stage logs while the run
went on.

The die is 397.44 x 192.24 um on s12's slices, and the feed points were
written again from the floorplan (74 M7 strap pairs). The routed views give
the slices 273.3 ps of insertion delay at SS.

==============================================  ==========  ==========
figure                                          t15         t17
==============================================  ==========  ==========
slice views                                     tree stage  routed
placement repair, setup (ps)                    -3.0        -292.0 to
                                                            +0.278
delay buffers at the taps and gates             219         184
delay buffers at the root (slice balance)       6           6
hold WNS before repair (ps)                     -75.3       -88.9
hold TNS before repair (ps)                     -27,307     -31,823
endpoints under the margin                      1,836       1,834
hold buffers inserted                           4,118       4,266
first global route, setup / hold (ps)           -131.2 /    -101.1 /
                                                -60.0       -30.0
==============================================  ==========  ==========

Global route with its repairs
-----------------------------

The global route and its three repairs took 1 h 16 min:

==============================  ============  ===========
step                            setup (ps)    hold (ps)
==============================  ============  ===========
first global route              -101.1        -30.0
after slew and load repair      -58.4         -12.5
after setup repair              -76.2         -14.9
after hold repair               -76.2         +12.6
==============================  ============  ===========

The setup repair's own reroute left the worst path 17.8 ps worse than the
slew repair had, and 16 slew misses stood after the last step (worst 396.6
ps). The worst setup path ran from port 6's input queue read pointer
through three BUFx2 fanout buffers to the request crossbar's
``slice_req_data[210]``. The decoder's ``command_data`` path stood at -19.4
ps. The reply slots, worst in t13, were not among the ten worst endpoints.
Left free, the decoder spread again along the band (table bases at x = 248
to 304 um, command registers near 145 um), without the setup cost that t13
had read on it.

Detailed route
--------------

Detailed route had run its first pass to about 90% with some 14,700
violations open when the machine stopped.

Not run: detailed route to the end, the ECO and final stages, sign-off and
the project's checks. No layout picture of this run was committed. The
slew misses and the 76.2 ps of setup at global route are open for the next
run of the top, which has to start again from the floorplan.
