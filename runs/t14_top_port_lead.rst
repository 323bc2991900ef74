t14: the top's port stage clocked ahead of its other registers (tree stage only)
================================================================================

The run was made on a branch whose commits are not in this repository (its
second and third commits, trials b and c below), on the placement of t13,
with s11's tree-stage views and four threads. Only the tree stage was run.
Neither trial reached global routing. The change is not in the flow, which
keeps t13's tree.

Why
---

At the end of t13's tree stage we followed every input port's net through
buffers and counted the hold buffers on the way. 2,320 of the 3,487 hold
buffers sat behind input ports, four or five on most crossbar inputs. The
slice shows the same thing (s12 below). An input's hold check counts from
the reference register at the mean arrival, derated early, to the pin
register, derated late, and takes no common-path credit, so at 440 ps of
latency the derates alone open about 44 ps at SS. The same check at the
slice, on s12's global route at FF::

    180.4   u_walker/l2_req_data[10]$_DFF_P_/CLK   (reference, early)
    274.4 v u_input.arrival[11]$_DFF_P_/D           (after seven hold buffers)
    235.9 ^ u_input.arrival[11]$_DFF_P_/CLK         (capture, late)
     25.4   slack (MET)

Change
------

The port stage is every register and clock gate of the request ports
(their pin registers and the queues that copy them without logic), plus
the other registers that an input reaches through buffers alone: 4,891
registers and clock gates, 570 of them pin registers, about half the top's
flops. Each zone gets taps of its own for the port stage's registers and for
its clock gates (the latter without a tree, like the other gate taps), and
the balance holds those taps and gates a lead ahead of the common target.
The budgets' reference register is read again after the balance.

Two ways of setting the target were tried. In b the target is the 90th
percentile of the other taps and gates, with a lead of 50 ps. In c the
target is the 90th percentile of all of them with the lead added, so that
the others are delayed where the port stage cannot be advanced, with a lead
of 30 ps.

Results
-------

Tree stage, hold before its repair over both corners as the repair reports
it. Port registers are given against the mean of all registers on
placement estimates, one corner a session (the flow's own
``report_port_spread`` on each database).

==============================================  ===========  ==========  ==========
figure                                          t13 trial 2  t14 b       t14 c
==============================================  ===========  ==========  ==========
port lead (ps)                                  --           50          30
delay buffers at the taps and gates             127          82          273
delay buffers at the root (slice balance)       7            7           6
hold WNS before repair (ps)                     -71.3        -93.3       -89.7
hold TNS before repair (ps)                     -19,594      -5,901      -19,647
endpoints under the margin                      1,700        2,683       1,797
hold buffers inserted                           3,487        2,991       3,571
of them behind input ports                      2,320        1,561       2,244
setup after repair (ps)                         0.0          -0.1        -0.1
port registers about the mean, SS (ps)          -40.7, +9.3  -48.3,      -20.6,
                                                             +21.7       +24.4
port registers about the mean, FF (ps)          -25.2, +7.7  -27.7,      -15.6,
                                                             +12.4       +14.1
==============================================  ===========  ==========  ==========

Trial b took 496 hold buffers
fewer than t13 and 759 fewer behind the inputs, but its earliest pin
register stands 48.3 ps before the mean at SS, 1.7 ps inside the 50 ps that
port registers are allowed, before any routing. In trial c most port-stage
taps and gates were late after the balance (52 of 134 units over the target
after four rounds), so the lead was not reached and the count rose.

The worst hold before repair in both trials is a scan hop,
``u_response_crossbar.xbar_rsp_data[508]/SI``. The chains are restitched by
leaf in strips along the band, so port-stage leaves and other leaves
alternate along a chain, and every hop from an early leaf to a late one
carries the lead into its hold check.

Decision
--------

The lead is not taken. The port stage's own spread (the pin registers on an
ungated tap, the queues two levels deeper behind their clock gates) already
puts the pin registers 40 ps before the mean in t13, so a lead large enough
to pay for itself pushes them against the port skew limit, and the balance
only measures SS. The findings of the review of this change are rows 68 to
75 of the design review. What stays from t14 is the count itself: two
thirds of the top's hold buffers and over half of the slice's (1,184 of
2,134 at s12's global route) serve input ports.

Not run
-------

No trial was routed, globally or in detail. The hold of the paths the
review names (pin register to queue, queue head to the request crossbar,
queue head to the reply slot and to the credit output) was not reported
separately. The port spreads at TT were not measured.
