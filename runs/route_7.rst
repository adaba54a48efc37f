route_7: the closure run's build, and the routed repair on it (eco_4, eco_5)
=============================================================================

route_7 is the build of the closure run signoff_3: ``make signoff
FLOW_THREADS=12`` in a clean clone of commit cb8b148 with an empty build
folder. Before its routed repair started, the clone was brought to commit
e569e39 (the new form of the repair, eco_4), and, after that repair stopped,
to commit a1288f4, with which ``make signoff`` was started again (eco_5). The
three commits differ only in ``flow/eco.tcl`` and in records, so every stage
before the routed repair ran on the same inputs, and the stages from the
repair on ran with the flow of a1288f4.

Up to the detailed route
------------------------

=============  =======  ===========================================================
Stage          Time     Result
=============  =======  ===========================================================
synthesis      72 s
placement      149 s
clock tree     207 s    setup +0.279 ns, hold +0.087 ns (placement estimates)
global route   414 s    183 overflows; setup +0.233 ns, hold +0.057 ns after repair
                        (global-route parasitics)
detailed 1     2,841 s
detailed 2     1,067 s
detailed 3     1,502 s  0 violations, then one jumper-only antenna round
=============  =======  ===========================================================

Two probes of two threads each ran beside the first part of the detailed
route, which took 47 minutes against route_6's 28 at the same thread count.

With extracted parasitics (reports/6_route_func.summary.rpt, SDC read before
the SPEF)::

    stage 6_route, mode func, extracted parasitics
    setup slow  WNS   -0.104 ns  TNS     -0.203 ns
    setup fast  WNS    4.008 ns  TNS      0.000 ns
    hold  slow  WNS    0.360 ns  TNS      0.000 ns
    hold  fast  WNS    0.044 ns  TNS      0.000 ns

The routed repair's own reading, with the SDC read again after the SPEF
(reports/7_eco_before_func.summary.rpt), is the same setup (-0.104 ns) and
+0.062 ns of hold at the fast corner. The worst setup path is the bounded
crossing from ``u_csr_bridge.bus_addr[0]`` (``reg_clk``) to
``u_csr.bus_rdata[11]``, whose launching registers sit on the ``reg_clk`` leaf
with 1.31 ns of clock slew at the slow corner.

==========================================  ==========  ==========
routed, before the routed repair            route_6     route_7
==========================================  ==========  ==========
setup WNS at ss_100C_1v60 (ns)              +0.195      -0.104
hold WNS at ff_n40C_1v95 (ns)               +0.072      +0.044
pins over the slew or capacitance limit     12          15
antenna nets                                240         267
router violations                           3           0
==========================================  ==========  ==========

The 15 slew pins (reports/6_route_func.electrical.rpt): 12 clock pins of
``u_csr_bridge.csr_rdata`` registers at 1.31 ns on one ``reg_clk`` leaf, the
SRAM pin ``g_context[0]...u_macro/din0[3]`` and its repeater's input at
1.06 ns, and ``clk1`` of context 5's SRAM at 1.05 ns, all against the SDC's
1.0 ns.

The routed repair, first form (eco_4, commit e569e39)
-----------------------------------------------------

Before it ran, its clock edits were tried on route_7's clock-tree database
(probe_7, below) and its first half, up to the legalization after the
repair, on the global-route database, both as uncommitted copies of the
stage (two to four threads). They found the three faults that commit e569e39
mends before the stage ran: new cells left off the site grid (DPL-0006) and
on locked cells (DPL-0005) by the legalizer, and the repair stopping on
parasitics left stale by the edits (EST-0104). After the repair that test
read setup +0.085 ns and hold +0.100 ns on placement estimates. The front half
of commit 61fe798 (a comment and one simplified line), run again the same
way, gave the same SRAM wire lengths and repeater counts.

- Clock leaves: 30 leaves with a clock pin over 0.200 ns at the slow corner,
  216 sinks, split into 61 groups, each under a ``clkbuf_8`` copy of the leaf
  buffer fed from the leaf buffer's input (reports/7_eco_clock_split.rpt).
- SRAM clock wires: 33 repeaters on the eight ``clk1`` wires, 850 to 2,074 um
  long, whose slew at the slow corner read 0.43 to 1.05 ns before
  (reports/7_eco_memory_clocks.rpt).
- Repair: 51 cells resized and 2 buffers for slew, 3 resized for setup
  (+0.119 ns on the repair's estimate), 194 hold buffers (+0.100 ns); 280
  cells added and 706 nets routed again. The detailed route ended with 0
  violations.
- On its own extraction (candidate 7_eco_repair): setup -3.055 ns (TNS
  -18.263), hold -0.370 ns at slow and -0.124 ns at fast, 74 slew pins up to
  4.85 ns, 5 capacitance pins, 279 antenna nets.
- Cause, from the two slow-corner SPEF files: 33 nets came back with more
  than twice their routed capacitance and over 20 fF. Some are expected (the
  feeds of the split leaves now reach their groups: ``clknet_2_3_0_reg_clk``
  0.066 to 0.663 pF), but data nets whose only change was a resized driver or
  a moved neighbour were routed again with long detours: ``net21665``, a
  two-pin net, 0.022 to 0.387 pF; ``_054246_`` 0.092 to 0.663 pF;
  ``net15095`` 0.032 to 0.488 pF. The incremental global route works in the
  capacity that the finished route leaves, with congestion allowed, and the
  detailed route follows its guides.
- The diode candidate: 720 diodes on the repaired wires, then the detailed
  route from the saved wires stopped on DRT-0352 (input route guides
  congested), and with it the stage. Commit a1288f4 leaves a stopped
  candidate out of the verdict with its reason.

The routed repair, second run (eco_5, commit a1288f4)
-----------------------------------------------------

The same repair ran again from the routed database and gave the same
candidate; the diode candidate stopped again on DRT-0352 and was left out.
Its verdict (reports/7_eco_verdict.rpt)::

    class                   6_route   7_eco_repair
    setup_wns                -0.104         -3.055
    hold_wns                  0.062         -0.124
    slew_pins                    15             74
    capacitance_pins              0              5
    antenna_nets                267            279
    drc                           0              0
    7_eco_repair   worse in setup_wns, hold_wns, slew_pins, capacitance_pins, antenna_nets
    7_eco_diodes   stopped: DRT-0352
    rejected: every candidate worse in some class

So the finish stage, and with it sign-off, took the detailed route's database
(6_route.odb) without any routed repair. The stage took 1,555 s.

Port skew on route_7 (probe_7)
------------------------------

Uncommitted probe scripts (two threads) read the clock arrival at
ss_100C_1v60 of the registers on port paths, against the mean of each
clock's registers, as sign-off's window does (0.5 ns with macros):

=================================================  =========  ===========  ==========
database                                           core_clk   reg_clk      worst
=================================================  =========  ===========  ==========
5_cts.odb, placement estimates                     1 beyond   0 beyond     +0.932 ns
5_cts.odb, leaf split with a buffer below          37 beyond  0 beyond     +0.909 ns
5_cts.odb, leaf split by copies (commit e569e39)   1 beyond   0 beyond     +1.032 ns
6_route.odb, extracted parasitics                  118 beyond 14 beyond    +1.081 ns
=================================================  =========  ===========  ==========

On the routed database, 117 of the 118 ``core_clk`` registers beyond the
window are early (-0.40 to -0.53 ns at 0.4 ns and more): port registers of
contexts 0 to 3 (``end_address``, ``req_awt``, ``tx_lane``, ``tx_credit``,
``read_address``) on about 60 ungated ``clkbuf_16`` leaves of 4 to 11 pins.
The one late register, ``u_csr.address[473]`` at +1.08 ns, sits behind the
clock gate of ``u_csr`` entry 10. The gated trees come out late already after
the tree: the clock tree stage's balance report gives 6.5 to 6.9 ns for the
allocator's copy-0 entries and ``u_csr``'s counter banks 4 to 7 against the
ungated mean of 6.10 ns, and the balance adds delay to early trees only. The
14 ``reg_clk`` registers beyond are late ``u_csr_bridge`` registers. So the
port-skew miss has two causes in the tree itself: late gated trees, which
the tree stage cannot speed up, and early ungated leaves on the west side;
a delay cell ahead of each early leaf's buffer should bring the early ones
inside the window, and the gated trees need their gates nearer the root or a
lighter tree below them. Neither is in the flow yet.

A further probe on the routed database put one ``clkdlybuf4s15_2`` (0.35 ns
at slow) ahead of the buffer of each ungated ``core_clk`` leaf whose port
registers all lie more than 0.40 ns early and would stay within +0.40 ns
after it: 85 leaves. Timed again with the route's SPEF (the new short nets on
placement estimates, no legalization, no reroute), 1 ``core_clk`` port
register stays beyond the window, ``u_csr.address[473]`` at +1.066 ns, with
the mean moved from 5.888 to 5.902 ns. The probe's ``reg_clk`` count uses the
same 0.5 ns window, while sign-off allows ``reg_clk`` 3% of its 40 ns period
(1.2 ns), which is why sign-off reports no ``reg_clk`` port skew; the probe's
``core_clk`` count (118) is close to sign-off's (121) but not equal, since it
finds the port registers by its own fan-in and fan-out search.
