t15: the top on s12's tree-stage views (to the first global route)
==================================================================

Commit: 713281d's flow for the top (t13's tree), from the floorplan on, with
t13's synthesis and s12's tree-stage views, four threads. The run was
stopped during the global route's repairs at the end of the session, so
nothing after the first global route is part of this record.

The slices are 91.368 um wide now, so the floorplan placed them at x =
3.888, 103.248, 202.608 and 301.968 um, 7.992 um apart as before. The
slices' insertion delay in their views is 271.9 ps at SS (s11: 274.4 ps).

==============================================  ==========  ==========
figure                                          t13         t15
==============================================  ==========  ==========
placement repair, setup (ps)                    --          -3.0
delay buffers at the taps and gates             127         219
delay buffers at the root (slice balance)       7           6
hold WNS before repair (ps)                     -71.3       -75.3
hold TNS before repair (ps)                     -19,594     -27,307
endpoints under the margin                      1,700       1,836
hold buffers inserted                           3,487       4,118
setup after the tree stage's repair (ps)        0.0         -0.1
first global route, setup / hold (ps)           -192.6 /    -131.2 /
                                                -98.5       -60.0
==============================================  ==========  ==========

t13 ran on t12's placement and s11's views. On this placement the balance
ended with 63 of 126 taps and gates over its target after five rounds, and
the hold repair took 631 buffers more, most of them again behind input ports
(run t14). The first global route reads 61 ps less setup miss than t13's.

Not run: the repairs on the global routes, the detailed route and sign-off.
