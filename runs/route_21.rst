route_21: a clean build of 05f2e15 at the default thread count, and its routed repair again with the port-register move (route_21b)
===================================================================================================================================

route_21
--------

route_21 is ``make signoff`` (the default ``FLOW_THREADS`` of 8) in a clean
clone of commit 05f2e15 with an empty build folder, started at 00:13 (UTC)
on 2026-12-27 as a single command, with nothing else running beside it but a
landing check (``.ci/run``, about 9 minutes) during synthesis and
placement, and, from about 04:15, the probes below and route_21b's routed repair
beside its sign-off. The clone stayed at 05f2e15 throughout.

==========  ==========  ==================================================
Stage       seconds     Result
==========  ==========  ==================================================
synthesis   87          86,846 cells, as route_19
floorplan   13
scan        7
placement   191
clock tree  424         setup +0.252 ns, hold +0.078 ns
route       668         after repair setup +0.394 ns, hold +0.100 ns
droute_1    4,686       770 violations after 10 passes
droute_2    1,213       344 after 10 passes
droute_3    1,521       0 after 24 passes; 249 nets over the antenna
                        ratio got 288 diodes
droute_4    1,666       0 after 24 passes; 14 nets got 25 diodes
droute      1,058       0 after 24 passes; 3 nets over the ratio
eco         1,745       mending candidate 7_eco_fix accepted
finish      111
views       19          then 106 to 117 s for each corner's session
==========  ==========  ==================================================

The detailed route took 10,144 s (2 h 49 min), against 15,675 s for
route_19, which ran beside other sessions.

The routed repair
~~~~~~~~~~~~~~~~~

On its own extraction of the route it read setup +0.215 ns at ss, hold
+0.063 ns at ff, no router violation, 3 nets over the antenna ratio, and
9 port registers outside their clock's window (least room -0.139 ns, context
0's prefetch cluster at +0.639 ns). The route met timing, so it took the
mending branch. The clock feed planned 38 far register groups and judged
three clusters as on route_19 (reports/7_eco_clock_feed.rpt):

::

    clock_feed_0     core_clk    30 2,3,4,5,6    +0.299  from clkbuf_0_g_context\[4\].u_context.datapath_clk, 616 um, 2 cells, +0.203 ns, kept
    clock_feed_1     core_clk    19      9,10    +0.339  from clkbuf_0_g_context\[4\].u_context.datapath_clk, 831 um, 3 cells, +0.553 ns, undone
    clock_feed_2     core_clk    26 14,23,24,25    +0.474  from clkbuf_0_g_context\[0\].u_context.datapath_clk, 466 um, 2 cells, -0.079 ns, kept

No hold path read under 0.05 ns; the 3 nets over the ratio got 4 diodes.
The first new route session stopped on DRT-1231 at ``clock_leaf_10_1/X``
after two passes (9,842 and 1,535 violations); its second attempt, with the
two nets on that cell unrouted, went 9,789, 1,480, 978, 55, 2, 2 and then 0
violations, with no net over the antenna ratio. On that extraction the trim
found both kept feeds within 0.20 ns of core_clk's mean (+0.125 and
-0.007 ns) and added no hold cell (hold at ff +0.058 ns), so the session
was the candidate. The verdict:

::

    class                   6_route      7_eco_fix
    setup_wns                 0.215          0.216
    hold_wns                  0.063          0.058
    slew_pins                     0              0
    capacitance_pins              0              0
    antenna_nets                  3              0
    drc                           0              0
    port_over                     9              1
    port_margin              -0.139         -0.024
    taken: 7_eco_fix

Sign-off
~~~~~~~~

The build's own sign-off (``signoff run ... --record``, 2,614 s, with
05f2e15's pending list of two rows) ended:

::

    SIGNOFF FAIL scm_top (not signed off): 26 passed; failed: antenna; open: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

- antenna failed only on the pending row: "nothing fails under the pending
  row scm_top:antenna:nets: remove the row". No net is over the ratio.
- clocks: ``port_skew/func/ss_100C_1v60/core_clk`` 0.52478 ns against 0.5,
  ``u_alloc.g_copy[0].g_entry[13].address_q[6]`` at 6.284 ns against a mean
  of 5.76 ns, 1 of 3,163 port registers over (under the pending row, so
  open).
- every other class passed: slack (45 items; setup +0.211 ns, hold
  +0.057 ns), electrical, routing, drc, lvs, ir, power and the rest.

The one register outside the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An OpenSTA probe (uncommitted, four threads) on the accepted candidate with
its own extraction read the same register alone outside a window:
``address_q[6]`` of allocator entry 13 at +0.524 ns at ss and +0.176 ns at
ff from core_clk's mean (room -0.024 ns); the next port registers had
+0.047 ns of room (context 3's ``end_*`` registers, early). The same probe
on the detailed route read it at +0.523 ns (room -0.023 ns), beside context
0's prefetch cluster at up to +0.639 ns, which the feed then brought in.
Its clock runs through the entry's clock gate
(``u_entry_gate.u_gate``, behind a 16-load repeater at 5.30 ns), the gated
tree's top buffer and one more buffer level
(``clkbuf_3_5__f_..._entry_clk``). It is not a far group of the tree stage,
so the clock feed leaves it alone.

Commit 34a771b adds the port-register move to the routed repair: a late
port register with less than 20 ps of room is moved to the net ahead of its
leaf's buffer, judged by its routed offset plus the change on placement
estimates. An uncommitted harness ran it on route_21's accepted candidate:
it moved that register alone and judged its room at +0.359 ns, and the
port figures then read no register outside (least room +0.047 ns).

route_21b
---------

route_21b is ``make signoff`` in a clone of 34a771b on a copy of route_21's
build folder (``cp -a``), started at 04:23: the content stamps of every
stage up to the detailed route were unchanged, so make ran the routed
repair (whose files changed), the finish stage, the views, the project
checks and sign-off. At 04:53, while its routed repair ran, the clone was
moved to dfac559, which empties the pending list and changes doc/plan.rst;
no stage reads either. So route_21b is not a clean build of one commit: its
layout up to the detailed route is route_21's, from 05f2e15.

Its routed repair's move, before the mending round
(reports/7_eco_port_lift.rpt): ``address_q[6]`` of entry 13, room
-0.026 ns, judged +0.357 ns, kept. Its first route session stopped on
DRT-1231 at ``clock_leaf_10_1/X`` after two passes (9,885 and 1,761
violations), as in route_21, and ran again.
On its second attempt, with the two nets on that cell unrouted, the session
reached 0 violations and extracted; the move's second call (in the trim
phase) then stopped on an unset variable, the 20 ps guard, which only
eco.tcl set, so that session made no candidate and make was stopped. Commit
9144153 sets the guard in eco_procs.tcl, which both scripts source.

trim_test is an uncommitted harness that ran eco_route.tcl's trim block
(the move's second call, the feed trim and the hold check) on that stopped
session's saved database with its own extraction, at four threads: it read
no port register outside its window (least room +0.048 ns), moved nothing,
found both kept feeds within 0.20 ns of core_clk's mean (+0.119 and
-0.007 ns) and added no hold cell. It ran to its end without an error.

make was then started again in the same clone at 9144153, at 04:58. Its
routed repair kept the move again and its first route session stopped on
DRT-1231 as before; the session's second attempt started at 05:19. The host
was shut down at about 05:32, during that attempt, and the build folder was
lost with it. route_21b made no candidate, no final database and no
sign-off.
