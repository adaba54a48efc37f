cts_7: a repeatable build, and the clock tree stage on two placements
=====================================================================

A clean build of 3e97d10 made on another machine did not reproduce route_8:
its tree stage put 322 port registers beyond the window before its edits
(route_8 25) and its register count differed by two (3,166 against 3,164).
We first checked whether the flow repeats on the host that made route_8, and then changed
the tree stage until it held on more than one placement.

Repeatability (rep_1)
---------------------

rep_1 is ``make cts FLOW_THREADS=12`` in a clean clone of 3e97d10 with an
empty build folder, compared stage by stage with route_8's build (97f9a6f,
also 12 threads, whose build folder was still on that host):

==============  ==========================================================
Stage           rep_1 against route_8
==============  ==========================================================
synthesis       identical netlist (``cmp``)
floorplan       identical database file
scan            identical database file
placement       every one of 168,028 instances at the same place and of
                the same master (the database files differ in bytes only)
clock tree      identical reports (port skew, clock wires, clock balance,
                skew, summary) and every instance at the same place
==============  ==========================================================

So at a fixed thread count on that host the flow repeats through the tree
stage, and the review commit e3c5e3c changed nothing there. The same stages at
eight threads (place_10, a placement of 3e97d10's flow on route_8's scan
database) put 108,598 instances elsewhere, with setup -0.193 ns after
placement against -0.251 ns. The other machine's build therefore started from
another placement, most likely from a different host. Its scan chains are
stitched by location, which also changes which registers the scan-in ports
reach, hence the two extra port registers. We could not repeat that build
here, and the later stages (global and detailed route, routed repair) were
not run twice.

Where the late port registers were
----------------------------------

A report of every core_clk register's arrival on route_8's tree (placement
estimates, slow corner, mean 6.177 ns) showed that all 25 port registers
beyond the window sat behind far-group repeater chains of context 4's gated
datapath tree (``clock_leaf_17`` to ``clock_leaf_21``), 0.70 to 0.725 ns
late. The edits of 97f9a6f delay early leaves and move late clock gates, so
they could not reach them. On the routed block five of them were still over
(0.509 ns, signoff_4).

Clock pins at the slow corner, read the same way: 229 clock pins of
registers, clock gates and SRAMs over 0.18 ns on the tree stage's estimates,
281 routed (route_8's extraction). The pin that failed sign-off, ``g_engine[0].u_engine.connected``,
read 0.242 ns estimated and 0.245 ns routed. It hangs on an inner net of the
tree (``clknet_7_8__leaf_core_clk_regs``, nine clock buffers and one
register).

Tests of the tree stage
-----------------------

Each test ran the tree stage alone at four threads on route_8's placement
and on a second one: place_10 for cts_7b to cts_7d, place_11 (route_8's flow
at 12 threads with the 520 um split) for cts_7e and cts_7f. cts_7a ran on
route_8's placement only. Port registers are counted
beyond 0.5 ns of core_clk's mean after the stage's edits; clock pins over
0.22 ns at ss; setup and hold are the stage's summary.

======  ==========================================  ==================  ==================
Run     Change                                      route_8's place     second placement
======  ==========================================  ==================  ==================
cts_7a  ``-balance_levels`` (obsolete in this        25, +0.721 ns,      --
        OpenROAD, a warning and no other change)    identical result
cts_7b  the stage of 3e97d10                        25, +0.721 ns       37, +0.684 ns;
                                                                        setup -0.653 ns
cts_7c  first repeater of a late chain moved up to  31, +1.143 ns       21, +0.837 ns
        the leaf driver's input net, in place
cts_7d  the same, moved beside its new driver;      15, +0.748 ns;      21, +0.711 ns;
        clock slew edits (upsize, inner-net move)   pins 34 to 13       pins 42 to 22
cts_7e  single-repeater chains left alone           25, +0.748 ns;      41, +0.775 ns;
                                                    pins 24 to 3        pins 33 to 21
cts_7f  clock gates moved from 0.20 ns late (was    0, -0.468 ns;       15, +0.714 ns;
        0.30); a leaf of registers alone over the   pins 24 to 0;       pins 33 to 0;
        slew target cut in two behind a copy of     setup +0.301 ns,    setup -0.076 ns,
        its buffer                                  hold +0.080 ns      hold +0.084 ns
======  ==========================================  ==================  ==================

In cts_7c the moved repeaters hung long wires on the upper nets of context
4's tree, and the rest of that tree came out late (+1.143 ns). Placing the
moved repeater beside its new driver (cts_7d) removed that, but a single
repeater moved so drives its whole group from afar (0.26 ns of clock slew on
``clock_leaf_20``), so cts_7e leaves those alone. What brought context 4 in
was moving its clock gate itself, 0.26 ns late, which the 0.30 ns threshold
had skipped (cts_7f).

cts_7f is the stage of commit e9929f3. On place_11 it still leaves 15 port
registers beyond the window, so the structure does not yet hold on every
placement; those registers were not traced. place_11 also read setup
-0.076 ns after the tree against +0.301 ns on route_8's placement, and place_10
-0.653 ns, so the placement keeps the 600 um split and the tree stage splits
at 520 um (doc/plan.rst, Wire lengths and margins).

Global route of cts_7f (groute_15)
----------------------------------

route.tcl of e9929f3 on cts_7f's database (route_8's placement), four
threads: 246 overflows (route_8 235), setup +0.195 ns and hold +0.070 ns
after repair on global-route parasitics (route_8 +0.286 and +0.042 ns), no
slew or capacitance miss, 1,132 antenna nets before diodes and 9 after.
