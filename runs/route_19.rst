route_19: a clean build of 8078718 at the default thread count
===============================================================

route_19 is ``make signoff`` (the default ``FLOW_THREADS`` of 8) in a clean
clone of commit 8078718 with an empty build folder on this host, started at
16:37 (UTC) on 2026-12-26 as a single command: the same command as the run
that was reported to fail sign-off on commit 8078718 with one net over the
antenna ratio (``net16962`` on met3 at ``wire16969/A``, ratio 848.71
against at most 400) and the ``core_clk`` port-register skew at ss
(0.852 ns against 0.5, 61 of 3,165 port registers over, worst
``g_context[0].u_context.prefetch[21]`` at 6.482 ns against a mean of
5.629 ns). At 17:15, during the first detailed route part, the clone was
moved forward to commit 7cfdd45, which changes only the routed repair's files
(flow/eco.tcl, flow/eco_route.tcl, flow/eco_procs.tcl, flow/clock_feed.tcl),
read by no stage before the routed repair; the make reads a stage's files
when the stage starts, so its routed repair will be 7cfdd45's.

The same files gave another netlist here: synthesis made 86,846 cells
where route_17 (42148f8, on the earlier host) made 86,838, so the layout
differs from synthesis on, not only by the thread count.

Stage times and results
-----------------------

==========  ==========  ==========  ==================================================
Stage       route_19 s  route_17 s  Result
==========  ==========  ==========  ==================================================
synthesis   107         76          86,846 cells
floorplan   15          13          utilization 45.14% of the frozen core
scan        9           --
placement   244         273
clock tree  565         374         58, then 13 of 3,165 port registers beyond the
                                    window, worst +0.634 ns (estimates); setup
                                    +0.252 ns, hold +0.078 ns
route       1,108       605         after repair setup +0.394 ns, hold +0.100 ns,
                                    121 overflows; diodes 3,283, 435 and 63
droute_1    6,274       3,207       125,426 after the first pass, 817 after the last
droute_2    1,630       1,087       270 after the last pass
droute_3    2,456       1,534       0 after 24 passes; 216 nets over the antenna
                                    ratio got 270 diodes
droute_4    3,009       1,775       0 after 24 passes; 15 nets got 18 diodes
droute      2,306       1,385       0 after 24 passes; 5 nets over the ratio;
                                    setup +0.373 ns, hold +0.061 ns (the stage
                                    reads the SDC before its extraction)
==========  ==========  ==========  ==================================================

The detailed route (about 4 h 20 min, 15,675 s) ended at 21:35; the routed
repair started then.

The new routed repair, tried before the route ended
----------------------------------------------------

Two sessions of an uncommitted harness (feed_test1, feed_test2) ran the
routed repair's new procedures on route_19's clock tree database, with
placement estimates standing in for the routed parasitics, at four threads:

- port figures: 26 port registers outside their clock's window at ss or ff,
  least room -0.193 ns, before the feed;
- the clock feed planned 38 far register groups and fed three clusters from
  their gated trees' tops (context 4: groups 2 to 6, and 9; context 0:
  groups 14 and 23 to 25), all kept; port figures after it: none outside,
  least room +0.049 ns;
- the trim read clusters 0 and 1 late (+0.370, +0.438 ns) with no balance
  cell to remove, and cluster 2 within 0.20 ns (-0.036 ns); with the balance
  cells' delays and the clock means altered by hand (feed_test2), its add
  and remove paths each changed cluster 2 and left a legal placement, and
  the hold step found no path under 0.05 ns.

A third session (feed_test3, at six threads, beside the build) ran
7cfdd45's whole routed repair (``openroad flow/eco.tcl``) on a stand-in for
the detailed route: route_19's saved first detailed route part (817 router
violations, 211 nets over the antenna ratio, before the diodes of parts 3
and 4), extracted as the detailed route stage extracts. It read setup
+0.216 ns at ss, hold +0.068 ns at ff, and 9 port registers outside their
window (least room -0.138 ns); it took the mending branch, fed two clusters
and undid the third on the new judgement:

::

    clock_feed_0     core_clk    30 2,3,4,5,6    +0.288  from clkbuf_0_g_context\[4\].u_context.datapath_clk, 616 um, 2 cells, +0.192 ns, kept
    clock_feed_1     core_clk    19      9,10    +0.338  from clkbuf_0_g_context\[4\].u_context.datapath_clk, 831 um, 3 cells, +0.551 ns, undone
    clock_feed_2     core_clk    26 14,23,24,25    +0.477  from clkbuf_0_g_context\[0\].u_context.datapath_clk, 466 um, 2 cells, -0.076 ns, kept

It found no hold path under 0.05 ns, placed 272 diodes for the 211 nets and
cleared the wires of the 302 nets that the route's report names. Its first
new route session restarted once on DRT-1231 (one pin without an access
point) and then stopped on DRT-0206 (a connectivity error in the router's
post-processing, at 59,754 violations) before any extraction, so the
verdict read "not run" and the trim was not reached; the stage then stopped
copying the stand-in's timing reports, which the stand-in had not written.
A route session that stops leaves the routed repair without a candidate,
and the finish stage then takes the detailed route as it is.

The detailed route's result
---------------------------

An OpenSTA probe (uncommitted, two threads) read route_19's detailed route
with its extracted parasitics and 7cfdd45's port figures: 16 port registers
outside their clock's window at ss or ff, least room -0.143 ns; at ss,
``core_clk``'s worst port register ``g_context[0].u_context.prefetch[72]``
+0.643 ns from a mean of 5.748 ns, and ``reg_clk``'s worst
``u_csr_bridge.bus_addr[8]`` -1.012 ns from 5.573 ns (window 1.2). The
routed repair re-read setup +0.210 ns at ss and hold +0.061 ns at ff, no
router violation, 5 nets over the antenna ratio and no clock leaf to split,
so it took the mending branch.

The cause of the reported skew
------------------------------

8078718's routed repair (eco_orig: ``openroad flow/eco.tcl`` of 8078718 at
six threads on a copy of route_19's detailed route) judged its new feeds on
the routed parasitics alone, which hold none of the new wires:

::

    clock_feed_0     core_clk    30 2,3,4,5,6    +0.292  from clkbuf_0_g_context\[4\].u_context.datapath_clk, 616 um, 2 cells, -0.139 ns, kept
    clock_feed_1     core_clk    19      9,10    +0.343  from clkbuf_0_g_context\[4\].u_context.datapath_clk, 831 um, 3 cells, +0.032 ns, kept
    clock_feed_2     core_clk    26 14,23,24,25    +0.481  from clkbuf_0_g_context\[0\].u_context.datapath_clk, 466 um, 2 cells, -0.225 ns, then clkdlybuf4s15_2 ahead: +0.190 ns, kept

Context 0's prefetch cluster (``clock_feed_2``) read 0.225 ns early without
its wires and got a 0.35 ns balance cell ahead of its last repeaters. On
route_18 the same rule read kept feeds 0.23 to 0.48 ns earlier than they
came out once routed; with that error the cluster's mean would come out
+0.42 to +0.67 ns late, its latest registers later still, against the
reported worst port register ``prefetch[21]`` at +0.852 ns and the
detailed route's own worst at +0.643 ns. The judgement does not depend on the thread count, so this is
the feed that the reported run made, if its detailed route was route_19's.
7cfdd45 judged the same clusters with the change on placement estimates:

::

    clock_feed_0     core_clk    30 2,3,4,5,6    +0.292  from clkbuf_0_g_context\[4\].u_context.datapath_clk, 616 um, 2 cells, +0.196 ns, kept
    clock_feed_1     core_clk    19      9,10    +0.343  from clkbuf_0_g_context\[4\].u_context.datapath_clk, 831 um, 3 cells, +0.557 ns, undone
    clock_feed_2     core_clk    26 14,23,24,25    +0.481  from clkbuf_0_g_context\[0\].u_context.datapath_clk, 466 um, 2 cells, -0.072 ns, kept

No balance cell went in, no hold path read under 0.05 ns, and the 5 nets
over the antenna ratio got 11 diodes before the first new route session.
State when this was written
---------------------------

At 22:04 the routed repair (eco_15) was in its first new route session:
506 reset nets cleared, 9,556 violations after the first pass and 1,661
after the second, then a restart on DRT-1231 (one pin without an access
point, the wires of two nets removed). At 22:20 that session ended its 24
passes with 1,265 router violations and 3 nets over the antenna ratio (7
diodes placed for the next session): unlike route_18's sessions, the
restarted route did not settle, and a candidate with violations left is
rejected by the verdict. Its second session started at 22:21 (505 reset
nets cleared); eco_orig was still in its first session at 22:25. eco_orig, beside it at six threads,
was in its first new route session too. Neither had reached an extraction,
so 7cfdd45's trim, its verdict with the port figures, the finish stage and
sign-off were not run on route_19, and the pending rows stand. The build
folder is not committed; a later run takes route_19's detailed route only
if its folder is still there, and otherwise starts again from synthesis.
