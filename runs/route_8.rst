route_8: the clock tree edits before routing, and the routed repair on them
===========================================================================

route_8 is ``make signoff FLOW_THREADS=12`` in a clean clone of commit
97f9a6f with an empty build folder. That commit moved the SRAM clock
repeaters and the split of far leaf registers from the routed repair into the
clock tree stage, delays early port leaves, moves late clock gates up the
tree, and repairs the core_clk/reg_clk crossing's hold in every stage (doc/plan.rst,
Clocks, resets and modes).

Tests of the clock tree stage before the build
----------------------------------------------

Four runs of the new clock tree stage (uncommitted working copies of what
became 97f9a6f) on route_7's placed database, at four threads, with
FLOW_BUILD on a folder of their own; placement estimates:

- cts_6a: setup +0.347 ns, hold +0.087 ns; no early leaf was delayed, since
  the port registers' names from the timer did not match the database's (the
  bracket escapes), and 37 clock gates moved up the tree, some later after the
  move.
- cts_6b: stopped with a Tcl error on an input port's pin, which has no
  database instance.
- cts_6c: 100 early leaves delayed, 37 gate moves; 173 of 3,165 port
  registers beyond the 0.5 ns window before these edits (clock gates were
  then split off with far registers and came out late); setup +0.280 ns.
- cts_6d: clock gates left out of the far-register split and each gate move
  undone when it made the gate's registers later: 28 far groups, 94 leaves
  delayed, 22 moves kept, 29 port registers beyond the window before the
  edits; its count after them read 0 of 0 on stale timing (mended before the
  commit); setup +0.213 ns, hold +0.087 ns.
- cts_6e: the stage after the review that moved the SRAM repeater code into
  one procedure for both stages (commit after e7b6469's records), on the same
  input at the same thread count: its clock wire report, setup and hold are
  those of cts_6d line for line, and its port-skew report too but for the
  count after the edits, now read on fresh timing: 29 of 3,165, worst +1.122
  ns, so on these estimates the edits moved no port register inside the
  window. The routed repair's front half on route_7's database gave the same
  SRAM repeater and leaf split reports as eco_6 (then stopped).

Up to the detailed route
------------------------

=============  =======  ===========================================================
Stage          Time     Result
=============  =======  ===========================================================
synthesis      52 s
placement      150 s
clock tree     270 s    setup +0.391 ns, hold +0.080 ns (placement estimates)
global route   379 s    235 overflows; setup +0.286 ns, hold +0.042 ns after repair
                        (global-route parasitics)
detailed 1     2,746 s
detailed 2     1,154 s
detailed 3     1,437 s  0 violations, then one jumper-only antenna round
=============  =======  ===========================================================

The clock tree stage (reports/5_cts_clock_wires.rpt, 5_cts_port_skew.rpt,
5_cts_clock_balance.rpt):

- 30 clkbuf_8 repeaters on the eight SRAM clk1 wires (988 to 1,987 um from
  the SRAM's own clkbuf_16); the clk1 pins arrive 1.4 to 2.8 ns after the
  register mean at the slow corner on placement estimates
  (reports/5_cts_memory_clocks.rpt), and the repair after the tree times the
  read paths with it;
- 26 groups of registers farther than 300 um from their leaf's driver, behind
  41 clkbuf_8, among them the twelve ``u_csr_bridge.csr_rdata`` registers whose
  leaf read 1.313 ns of clock slew on route_7;
- reg_clk's root behind four clkdlybuf4s50_2 and one clkdlybuf4s15_2 (mean
  2.413 to 6.209 ns against core_clk's 6.151 ns);
- 42 early ungated leaves holding port registers behind one clkdlybuf4s15_2
  each, and 7 of the clock gate moves up the tree kept (the others made their
  registers later and were undone). On placement estimates 25 of 3,164 port
  registers lay more than 0.5 ns from the core_clk mean before these edits
  and after them, worst +0.721 ns, so the edits moved none across the window
  there; sign-off's figure on the routed block is in runs/signoff_4.rst;
- 1,334 hold buffers, the crossing included.

A shift-mode report of the stage's database (probe_8: flow/backend_report.tcl
on a copy, uncommitted run) read hold +0.080 ns at the fast corner and +0.371 ns at
the slow one, against -0.432 ns at ss in signoff_3 on the crossing
``u_csr_bridge.core_rdata_q`` to ``csr_rdata``.

With extracted parasitics (reports/6_route_func.summary.rpt)::

    stage 6_route, mode func, extracted parasitics
    setup slow  WNS    0.195 ns  TNS      0.000 ns
    setup fast  WNS    3.586 ns  TNS      0.000 ns
    hold  slow  WNS    0.211 ns  TNS      0.000 ns
    hold  fast  WNS    0.036 ns  TNS      0.000 ns

==========================================  ==========  ==========
routed, before the routed repair            route_7     route_8
==========================================  ==========  ==========
setup WNS at ss_100C_1v60 (ns)              -0.104      +0.195
hold WNS at ff_n40C_1v95 (ns)               +0.044      +0.036
pins over the slew or capacitance limit     15          2
antenna nets                                267         273
router violations                           0           0
==========================================  ==========  ==========

The two slew pins (reports/6_route_func.electrical.rpt) are one net:
``u_csr.below_q[0]`` SCE and a diode on it, 1.25 ns against 1.0.

The routed repair (eco_8)
-------------------------

The repair of commit 97f9a6f split one leaf (``clknet_7_8__leaf_core_clk_regs``,
one sink at 0.245 ns at the slow corner), legalized with every cell free,
added 61 cells and routed 244 changed nets again, with the wires of the
reset nets removed beforehand as the route from saved wires does. Its
verdict (reports/7_eco_verdict.rpt)::

    class                   6_route   7_eco_repair
    setup_wns                 0.195          0.197
    hold_wns                  0.036          0.075
    slew_pins                     2            124
    capacitance_pins              0              2
    antenna_nets                273            278
    drc                           0              0
    7_eco_repair   worse in slew_pins, capacitance_pins, antenna_nets
    7_eco_diodes   stopped: DRT-0352
    rejected: every candidate worse in some class

The list of 124 slew pins was led by RESET_B pins at up to 3.31 ns
(``g_engine[2]``'s ``lookup_addr`` registers; the report was overwritten by
eco_9 before the pins were counted by kind): the reset nets, which the
repair did not touch, lose their wires before the route and came back from
the incremental global route round long detours. The finish stage took 6_route. Stage time 1,789 s.

Routed repair probes on route_7's database
------------------------------------------

Each ran the eco stage with FLOW_BUILD on a copy of route_7's 6_route
database and SPEF, at three threads beside route_8.

- eco_6, the eco stage of 97f9a6f: 14 leaves split, 33 SRAM clock
  repeaters (route_7 had none before routing), 150 cells added, 444 nets
  routed again; the candidate read setup -2.775 ns, hold -0.590 ns at slow
  and -0.270 ns at fast. The worst path ran through the output net of
  ``_123559_``, a 6-pin net whose driver was resized from nand2_2 to nand2_4:
  0.092 pF before, 0.649 pF after, its global-route guides (148) reaching
  about 100 um west of its westmost pin. Stopped during its diode candidate.
- eco_6b, uncommitted: the same with no congestion rounds in the incremental
  global route's end. The candidate's figures and that net's 0.649 pF were
  unchanged, so the rounds were not the cause.
- eco_7, uncommitted: each net routed without wires (1,077, the reset nets
  included) got guides of its own, its pins' bounding box one global-route
  cell wider on every signal layer. The detailed route left 17,855
  violations after its first pass and 1,680 after its fifth (eco_8's route of its
  changed nets read 14,143 and 413 after the same passes, and 0 after 15); it was stopped before sign-off started
  beside route_8, since it was converging too slowly to finish.

The routed repair again (eco_9)
-------------------------------

After signoff_4, the clone was brought to commit e7b6469, in which the
routed repair gives each reset net whose pins did not change the global-route
guides that it was first routed with, and ``make eco FLOW_THREADS=12`` ran the
repair again on route_8's database (1,811 s). It split the same leaf, added
61 cells, routed 244 changed nets again, and restored the guides of all 494
reset nets. Its verdict (reports/7_eco_verdict.rpt)::

    class                   6_route   7_eco_repair
    setup_wns                 0.195          0.148
    hold_wns                  0.036          0.076
    slew_pins                     2             86
    capacitance_pins              0              2
    antenna_nets                273            279
    drc                           0              0
    7_eco_repair   worse in setup_wns, slew_pins, capacitance_pins, antenna_nets
    7_eco_diodes   stopped: DRT-0352
    rejected: every candidate worse in some class

Slew pins fell from 124 to 86: 58 SCE pins, 6 RESET_B pins and 22 data
pins, up to 3.16 ns, many of them on ``g_engine[2]``'s ``lookup_addr``
registers and the gates they drive. These are scan-enable and data nets that
the legalizer's moves or the repair changed, routed again by the incremental
global route; so the repair's reroute of changed nets, not only of the reset
nets, takes the detours, and bounding their guides by their pins (eco_7) did
not let the detailed router converge. The finish stage took 6_route again,
and signoff_5 (runs/signoff_4.rst) signed
off the same route with the pending list of e7b6469.
