route_13: the build of release 1.2
===================================

route_13 is ``make signoff FLOW_THREADS=12`` in a clean clone of commit
0700f4f with an empty build folder, on one host, started once, with no other
job on the machine. Four earlier builds of this round did not finish; their figures led to the changes that
route_13 carries.

==========  ========  ==========================================================
Build       Commit    End
==========  ========  ==========================================================
route_9     e9929f3   cut off by the machine's shutdown after its placement;
                      its build folder was lost with the machine, so no figure
                      of it is recorded
route_10    cd92045   stopped in its detailed route, once its global route
                      ended at setup -0.311 ns (below)
route_11    b10eda1   stopped after its global route (setup +0.271 ns, one
                      hold endpoint at -0.023 ns)
route_12    2f1d713   stopped by an error of its tree stage (ODB-0440): the
                      clock slew edit took a dummy load of the tree builder,
                      a clock buffer without an output net, as the buffer to
                      move a register to
route_13    0700f4f   the build of release 1.2
==========  ========  ==========================================================

The host is not the one that made route_8, and its placement is a third one:
3,165 port registers (route_8 3,164, the other host's build of 3e97d10 3,166)
and 48 of them beyond the window before the tree stage's edits.

Repeatability on this host
--------------------------

route_10 to route_13 ran the same synthesis, floorplan, scan and placement
files at 12 threads, and route_10 and route_11 the same tree stage:

==============  ===========================================================
Stage           route_11 against route_10
==============  ===========================================================
synthesis       identical netlist (``cmp``)
placement       identical netlist (``cmp`` of ``4_place.v``)
clock tree      identical reports of port skew, clock slew, clock wires,
                skew and the stage summary; the clock balance and SRAM clock
                reports differ by 1 ps in one line each, and the netlists
                in the names of a few repair nets
==============  ===========================================================

route_12's placement, made while the landing test ran beside it at three
threads, differed from route_10's (``4_place.v`` differs; its tree stage
counted 3,163 port registers and 36 beyond the window before its edits),
although its synthesis and scan databases were identical. The placement at
12 threads therefore repeats only on an otherwise idle machine, and route_13
ran alone. The tree stage at three threads on route_10's placement (cts_8a, below) gave
the same port-skew, clock-slew and summary reports as at 12. The tree stage's
repair therefore leaves a trace of the thread schedule in net names and in
single picoseconds, and the stages after it start from databases that are
not bit-identical: route_11's first hold repair at global route ended at
+0.046 ns with 126 cells where route_10's ended at +0.097 ns with 136.

The tree stage on this placement
--------------------------------

The stage of e9929f3 (the same in every build of this round) left 31 of
3,165 port registers beyond the window after its edits, worst +0.707 ns on
its estimates, and one clock pin over 0.22 ns at ss: context 4's SRAM
``clk0`` at 0.263 ns on ``clknet_leaf_933_core_clk_regs``, an inner net of the
tree 270 um long, which the stage's edits do not change.

A report of every port register's clock path on route_10's tree database
(an uncommitted script, slow corner, placement estimates, mean 6.239 ns over
14,117 registers) put all 31 behind context 4's four far register groups
(``clock_leaf_18_1`` to ``clock_leaf_21_1``), at +0.628 to +0.704 ns. Each
group's repeater is fed by a ``buf_8`` (``wire23297`` to ``wire23300``) that
the stage's ``repair_clock_nets -max_wire_length 600``, meant for the root
wires, put halfway along the 640 um from the leaf buffer before the far-group
edit, so the group sits behind two stages of about 0.33 ns each. The
far-group edit sees a chain of one repeater there and leaves it alone.

Three probes of the tree stage, uncommitted, on route_10's placement:

======  ====================================================  ==================
Probe   Change                                                Result
======  ====================================================  ==================
cts_8a  placement estimates refreshed after the delay cells   no change in any
        and before the late moves are judged                  report
cts_8b  the same, and a plain buffer ahead of a one-repeater  one move tried
        chain taken as the chain's first repeater             (``wire23300``,
                                                              +0.286 to +0.428
                                                              ns), undone; no
                                                              change
cts_8c  cts_8b with the clock arrival of two of those         6.933 and 6.875 ns
        registers printed after each step of the stage        from the far-group
                                                              edit to the end
======  ====================================================  ==================

So the registers are late from the moment their group is built, by the
halfway buffer, while the late-move step read the mean of
``wire23300``'s 12 registers at +0.286 ns. That reading and the +0.70 ns of
the same registers in cts_8c were not reconciled here. Moving the buffer up
one level lengthened its wire and made the group later, so the stage undid
it. Routed, these registers came inside the window (Sign-off, below), so
the stage's estimate was pessimistic here by about 0.2 ns. Left for the next
round, for a margin: build the far groups' chains from the leaf
buffer itself, with the halfway buffer taken out of the path,
and give an SRAM clock pin on an inner net a buffer of its own. The root
wire repair then needs to be limited to the root nets.

Global route
------------

==========  =========================================  =========  ==========  ========
Run         What                                       Setup ns   Hold ns     Overflow
==========  =========================================  =========  ==========  ========
route_10    stage of cd92045 after its repair          -0.311     +0.026      159
groute_16   route_10's stage with a last setup         +0.094     +0.026      --
            repair, buffers kept, at a 0.1 ns margin
            (uncommitted, two threads)
route_11    stage of b10eda1 (last setup repair at     +0.271     -0.023      152
            the stage's 0.4 ns margin)
route_13    stage of 0700f4f (and hold once more,      +0.250     +0.102      172
            its cells kept off paths under 0.1 ns)
==========  =========================================  =========  ==========  ========

Setup at ss and hold at ff, on global-route parasitics. In route_10 the
setup repair had ended at +0.194 ns; the worst path after the hold repair
and the diodes ran from the input ``phy_tx_ready[5]`` through a
``dlygate4sd3_1`` of 1.125 ns that the hold repair had put there, to
``g_engine[5].u_engine.phy_tx_dword[18]``.

Detailed route and the antenna round
------------------------------------

The detailed route's three saved parts took 2,522, 1,037 and 6,223 s (the
last with the antenna round). Its first route ended at 17 router violations
after 24 passes. ``check_antennas`` then found 266 nets over the ratio, and
``repair_antennas -diode_only`` placed 320 diodes and moved no cell. The
routes that followed did not settle as probe ant2 had:

=======================  =====================
Route after the diodes   Router violations
=======================  =====================
10 passes                322
24 passes                335
24 passes                340 (257 shorts, 83 metal spacing)
=======================  =====================

The stage ended with setup +0.183 ns at ss and hold +0.058 ns at ff on its
own extraction, no slew or capacitance miss, 15 nets over the antenna ratio
(against 266 before the diodes) and 340 router violations. So the diodes
after the route take the antenna nets from 266 to 15, but on this placement
the router could not place the diodes' nets and their neighbours without
shorts in 58 passes, where on route_8's database it came down to one
violation.

Routed repair
-------------

The routed repair (eco) started from that database and read it at setup
+0.099 ns on its own extraction. Its repair resized 181 cells, added 9
buffers and 22 hold cells, and routed 668 nets again, 542 of the 543 reset
nets on their first guides; its route came down to 0 violations. Its diode
candidate stopped on DRT-0352 again. Verdict (``7_eco_verdict.rpt``)::

    class                   6_route   7_eco_repair
    setup_wns                 0.099         -6.467
    hold_wns                  0.058          0.101
    slew_pins                     0             23
    capacitance_pins              0              3
    antenna_nets                 15             26
    drc                         340              0
    7_eco_repair   worse in setup_wns, slew_pins, capacitance_pins, antenna_nets
    7_eco_diodes   stopped: DRT-0352
    rejected: every candidate worse in some class

The candidate's worst path runs through ``_125847_`` (``nand2_1``), whose
rerouted net carried 0.445 pF and 7.1 ns of slew, into
``u_csr.bus_rdata[8]``: the reroute's detours again. The finish stage and
the views therefore took the detailed route's database, with its 340 router
violations.

Sign-off
--------

signoff_6 (runs/signoff_6.rst) signed off this build. The port registers
that the tree stage's estimates put beyond the window all came inside it
once routed: port skew 0.474 ns at ss, none of 3,163 port registers over,
with the register mean at 5.999 ns against 6.226 ns on the tree stage's
estimates. Clock slew read 134.94 ps at tt (context 4's SRAM ``clk0``,
0.263 ns at ss on the estimates, is not among the worst), and no signal pin
was over the slew limit. The classes that remain are the antenna (15 nets)
and the cluster of five routing errors with one short that the route after
the diodes left, in routing, drc and lvs.
