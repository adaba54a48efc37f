Clock tree and route of the column floorplan
============================================

cts_5 built the clock trees on the groute_10 placement (commit 0ca3a34), and
the route stage took it on from there. The tree stage is unchanged from the
row floorplan's. With placement parasitics it ends at a setup WNS of
+0.069 ns at ss_100C_1v60 and a hold WNS of +0.090 ns at ff_n40C_1v95, with
a mean ``core_clk`` arrival of 5.36 ns at the registers. Its electrical
report keeps five nets over the 1.0 ns slew limit (1.19 to 1.72 ns), each an
``inv_1`` whose input is a tie cell: bit 2 of every engine's reject reason is
constant, synthesis maps the units one at a time, and the inverter behind
that port survives. Repair leaves constant nets alone. The routed repair
stage replaces such inverters with tie cells (see below).

In the shift mode (one tester clock on both clock pins), the tree gives a
setup WNS of +19.536 ns and a hold WNS of -0.088 ns at ff_n40C_1v95, on the
path from ``u_csr_bridge.request_q`` (reg_clk) to the first stage of the
request synchronizer (core_clk)::

    2.241   data required time
   -2.153   data arrival time
   -0.088   slack (VIOLATED)

That path is a crossing in the functional mode and is not repaired there.
The routed repair stage is written to repair its hold, but has not yet run
on a routed database.

Global route after the tree
---------------------------

route_2a ran the route stage of 47f632b, with 30 congestion rounds. It left
181 overflows, but its timing with global-route parasitics fell apart::

    setup slow  WNS   -4.033 ns  TNS    -77.844 ns
    hold  fast  WNS   -0.138 ns  TNS     -0.858 ns

The worst path ran through ``_123559_`` (``nand2_2``), whose net of 470 um
between the ranking scan select and five buffers carried 0.570 pF: a detour
of about 2.5 mm. A global route of the same tree with five congestion rounds
gave that net 0.091 pF (0.084 pF with placement parasitics) and a worst
path of -0.777 ns. The last congestion rounds had bought the final few
hundred overflows with long detours through the busy middle. The repair at
global route then did nothing visible, and the incremental route after it
stopped on GRT-0232, because it did not allow congestion.

route_2b started the same stage with repair_design on global-route
parasitics ahead of timing repair. It had not finished a tenth of the
107,421 nets after 20 minutes and was stopped.

route_2c (commit 9a2f39a) uses ten congestion rounds and repairs timing
only, each repair followed by legalization and an incremental route that
allows congestion::

    met1           1044637        391628           37.49%             4 /  2 / 79
    met2            917134        406630           44.34%             1 /  7 / 135
    met3            695713        190078           27.32%             2 /  1 / 151
    met4            435526        103895           23.86%             1 /  2 / 68
    Total          3093010       1092231           35.31%             8 / 12 / 433

==========  ===========  ===========  ==========  ==========
Run         Rounds       Overflow     Setup WNS   Hold WNS
==========  ===========  ===========  ==========  ==========
route_2a    30           181          -4.033      -0.138
route_2c    10           433          -0.792      +0.066
route_2c,   10           433          -0.040      -0.076
repaired
==========  ===========  ===========  ==========  ==========

Setup is at ss_100C_1v60 and hold at ff_n40C_1v95, both with global-route
parasitics. Timing repair inserted 5 buffers, resized 13 cells and added 48
hold buffers.

route_2c then repaired antennas at global route. It found 2,830 violations
and inserted 1,470 jumpers and 5,390 diodes, and its reroute of the touched
nets was still in the maze router after 25 minutes. Every global_route call
sets the congestion rounds again (50 unless given), so the reroute ran with
50, and it was stopped. route_2d gave the incremental routes the stage's ten
rounds and was stopped the same way after 17 minutes. route_2e (the stage as
committed) checks antennas at global route without repairing them, and
repairs them after detailed routing.

Detailed route
--------------

route_2e (commit 9a2f39a, with antenna repair moved after detailed routing)
reproduced route_2c's global route, repair and timing exactly. Its antenna
check at global route found 1,444 nets (1,570 pins) over the ratio. It then
started the first detailed route of the full design, at eight threads::

    [INFO DRT-0199]   Number of violations = 136998.
    [INFO DRT-0267] cpu time = 02:47:07, elapsed time = 00:21:38, memory = 9380.33 (MB), peak = 9467.06 (MB)
    [INFO DRT-0199]   Number of violations = 95139.
    [INFO DRT-0199]   Number of violations = 91523.
    [INFO DRT-0199]   Number of violations = 32219.
    [INFO DRT-0199]   Number of violations = 15035.
    ...
    [INFO DRT-0199]   Number of violations = 4332.

=========  ==============  ==========
Pass       Violations      Time (min)
=========  ==============  ==========
0          136,998         22
1          95,139          about 20
2          91,523          about 20
3          32,219          about 10
4          15,035          about 10
5          9,111           about 7
6          6,541           about 7
7          5,208           about 5
8          4,332           about 5
=========  ==============  ==========

The first three passes cut little, and the fourth cut two thirds. The next
two took about a third of what was left each, and by the ninth pass each
took only a sixth. The violations that remain are the hard core of the
crowded middle, and the route may end its 64 passes with some of them
left. The route was stopped after its ninth pass, before it finished, so
there is no routed database yet, and the routed repair stage, the GDS and
the sign-off run have not run. The global route after the tree is saved
(6_groute.odb), and the detailed route starts again from it.

With the flat layer derate of 0.2, the global route puts 37% of met1's
tracks to use, and met1 is also where the detailed router must reach the
cells' pins. Global routes with derates of 0.6, 0.45, 0.2 and 0.15 on met1 to
met4, which on other blocks of this kit halved the detailed route, show how
crowded the middle really is:

============  ==============  ========  ==========  ========
Run           Placement       Clock     Overflow    Rounds
                              nets
============  ==============  ========  ==========  ========
route_2f      0.40 (cts_5)    routed    42,968      10
groute_11a    0.40            skipped   157,904     20
groute_11b    0.30            skipped   60,118      20
============  ==============  ========  ==========  ========

With these derates the overflow covers the whole south half of the middle
(x 600 to 2,000 um, y 0 to 1,000 um), and the nets named most in its report
are the reset and scan enable buffer trees, the lookup address buses, the
allocator's table copies and their clock gates, the receive lanes and the
arbiter's keys. A density of 0.30 takes away 62% of that overflow, but
costs 0.77 ns of placed setup slack (-0.392 ns against +0.382 ns). The flow
keeps the flat 0.2 and a density of 0.40 until the detailed route's result
is known.

The stage is now split in two: a global route after the tree, which saves
6_groute.odb, and a detailed route that starts from it, so that the detailed
route can be run again without the global route.

The routed repair stage (flow/eco.tcl) was tried on 6_groute.odb, with
placement parasitics and without its detailed route. It replaced 10 tied
inverters and buffers, fixed 10 slew violations by resizing, found no setup
violation and added 17 hold buffers. Its first form stopped with EST-0104
(inconsistent parasitics state), because the parasitics were read before the
tie cells were put in through the database. They are now read after.
