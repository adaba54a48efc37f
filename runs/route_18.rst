route_18: route_17's detailed route with the clock feed of the routed repair
============================================================================

route_18 is the build of signoff_10 (runs/signoff_10.rst). Its stages up to
the detailed route are route_17's (runs/route_17.rst, commit 42148f8); its
routed repair (eco_14), finish stage, views, project checks and sign-off are
``make signoff FLOW_THREADS=12`` in a clean clone of commit 22e4ebb (moved
forward to a9b00f4, which adds only runs/signoff.csv, for the release run).

How the build was set up
------------------------

The clone's build folder was a copy of route_17's (``cp -a``). Between
42148f8 and 22e4ebb no file of the RTL, of the flow up to the detailed route
or of the scripts changed; design.json changed only in its bench entries
(three new ``+test=`` lines), which the RTL stamp also reads. The stamps of
every stage up to the detailed route were written from the clone's files
(``make build/flow/stamps/...``): all equal to route_17's but the RTL stamp.
``make -t build/flow/6_route.odb`` then marked synthesis to the detailed
route as current, so that ``make signoff`` ran only the routed repair, whose
content stamp had changed, and what follows it. A first ``make signoff``
(eco_14a, commit 9436fc2) stopped in the routed repair because eco.tcl did
not yet source flow/clock_feed.tcl (``invalid command name
"free_sites_init"``); 22e4ebb adds the line.

The cause
---------

On route_17, 17 port registers of ``core_clk`` lay beyond the sign-off
window of 0.5 ns at ss (signoff_9), all of context 0's prefetch and
``tp_rx_data`` registers. A trace of every far register group's clock path
on route_17's final database (an OpenSTA session with the ss view's SPEF,
``::clock_arrival::at_vertex`` at each register, not committed) gave:

- context 0's groups ``clock_leaf_18`` to ``clock_leaf_21`` (21 registers
  near x 750 to 830, y 1,485 to 1,590 um) were fed through the gated tree's
  top ``clkbuf_0`` (828, 1,118), ``clkbuf_2_1_0`` (743, 987) and the leaves
  ``clkbuf_4_6`` and ``clkbuf_4_7`` (743, 838 to 865), and for two of them a
  root-wire repeater at (755, 1,194), before their own chains: 1,017 to
  1,109 um of path against 404 to 502 um from the top, 0.46 to 0.77 ns
  after the mean at ss;
- context 4's groups ``clock_leaf_5`` and ``clock_leaf_15`` to
  ``clock_leaf_17`` detoured by 266 to 358 um and came 0.40 to 0.55 ns
  late; the other gated groups detoured by at most 64 um;
- reg_clk's groups near the register port (``clock_leaf_10`` to
  ``clock_leaf_14``, ``clock_leaf_22`` to ``clock_leaf_39``) detour by up
  to 1,905 um, behind the balance cells, and lie between -0.42 and +0.76 ns
  of reg_clk's mean, inside its window of 1.2 ns.

The mend (flow/clock_feed.tcl, in the routed repair)
-----------------------------------------------------

The routed repair follows each group's clock path up to its tree's top and
feeds a group below a clock gate whose path detours by more than 200 um from
the deepest buffer within that limit (here always the gated tree's top),
sharing one new chain among near groups with the same feed, with balance
cells where the feed leaves a cluster more than 0.20 ns early; each feed is
kept only where it brings the groups' mean closer to the clock's mean on the
routed parasitics. Hold paths under 0.05 ns then get hold cells; every new
cell goes on a free site and no placed cell moves.

Three probes on route_17's routed database (``openroad`` sessions that load
6_route.odb with its SPEF and run the rule without writing; not
committed) shaped it:

================  ===============================================================
Probe             Result
================  ===============================================================
feed_probe1       each of 8 gated groups and 22 reg_clk groups fed from its
                  tree's top by its own chain: gated groups 0.12 to 0.38 ns
                  early; reg_clk's 0.77 to 1.81 ns early, all undone; setup
                  +0.159 ns, hold at ff -0.022 ns (context 4's ``u_buffer.read_data[9]`` to an
                  engine's ``queue_data`` SCD pin, no data delay)
feed_probe2       as 1, with balance cells for a group over 0.20 ns early: 26
                  of 30 feeds kept, 18 reg_clk groups among them with two or
                  three delay cells each on one root buffer (``wire23957``),
                  hold at ff still -0.022 ns
feed_probe3       gated trees only, near groups sharing a chain: 3 feeds (8
                  groups), -0.299, +0.094 and -0.129 ns from the mean, setup
                  +0.261 ns, hold at ff +0.054 ns; the fourth rule (the
                  smallest balance cell for a rest over half its delay) came
                  after it
================  ===============================================================

The committed rule is probe 3 with that rounding. It leaves the reg_clk
groups as built (the file's header says why).

eco_14, the routed repair
-------------------------

reports/7_eco_clock_feed.rpt of eco_14:

::

    feed             clock     regs    groups offset ns  new feed
    clock_feed_0     core_clk     6         5    +0.407  from clkbuf_0_g_context\[4\].u_context.datapath_clk, 629 um, 1 cells, -0.299 ns, then clkdlybuf4s15_2 ahead: +0.036 ns, kept
    clock_feed_1     core_clk    21  15,16,17    +0.482  from clkbuf_0_g_context\[4\].u_context.datapath_clk, 761 um, 3 cells, +0.094 ns, kept
    clock_feed_2     core_clk    21 18,19,20,21    +0.603  from clkbuf_0_g_context\[0\].u_context.datapath_clk, 457 um, 2 cells, -0.129 ns, kept
    3 of 3 new feeds kept

The hold repair found one endpoint under 0.05 ns (0.033 ns,
``u_csr_bridge.csr_rdata[7]`` SCE, with the scan enable free) and added no
cell (RSZ-0064); 8 nets lost their wires. The two new route sessions went
from 11,019 violations (512 reset nets cleared) to 0, one net over the
antenna ratio and one diode, then from 10,164 (513 reset nets) to 0 with no
net over the ratio. The verdict took the candidate:

::

    class                   6_route      7_eco_fix
    setup_wns                 0.261          0.261
    hold_wns                  0.079          0.079
    slew_pins                     0              0
    capacitance_pins              0              0
    antenna_nets                  5              0
    drc                           0              0
    taken: 7_eco_fix
    accepted

Stage times: eco 1,700 s (route_17's 944 s), finish 100 s, views 17 s and
90 s a corner.

eco_14r, the routed repair of bf43cc8 (one procedure in place of two copies
of the code that leaves the trees untouched around a repair; no other
change) run alone at 12 threads on a copy of this build, gave the same clock
feed report, verdict and stage summaries, and a slow-corner SPEF equal to
eco_14's but for its date line.

The groups once routed
----------------------

The same trace on route_18's final database (mean of ``core_clk``'s
registers 5.620 ns at ss):

=================  =========  ==========  ==========  ==================
Feed               Registers  route_17    route_18    Rule's judgement
=================  =========  ==========  ==========  ==================
clock_feed_0       6          +0.408      +0.362      +0.036
clock_feed_1       21         +0.483      +0.573      +0.094
clock_feed_2       21         +0.603      +0.100      -0.129
=================  =========  ==========  ==========  ==================

The rule judged the new feeds without the new wires, which the routed
parasitics do not hold (``report_parasitic_annotation`` on the repair's
saved database lists the seven new drivers as unannotated and the feed
buffers as partly so), and read 0.23 to 0.48 ns early. Context 0's
groups came to within 0.11 ns of the mean; context 4's ``u_buffer``
read-data groups (``clock_feed_1``, not port registers) came 0.09 ns later
on average than before, behind a chain of three repeaters and their last
buffers. ``core_clk``'s register skew at ss fell from 1.247 to 1.063 ns
(``make clock-report``).

Project checks
--------------

``make signoff`` ended ``SIGNOFF TARGET PASS``: signoff (2,371 s), scan
(480 s; 1,788 or 1,789 flops in each chain), xcheck, compliance (121,184
instances of 136 masters, none outside the list), floorplan, lef-keepout,
timing-model (144 arcs, worst 13.7 ps, ``csr_ack``) and clock-report.

What stays open
---------------

- The rule's judgement does not see the new wires (above); a feed that it
  keeps can come out later than the group was.
- The tree stage still builds the far-register chains from their leaf's
  buffer; the routed repair re-feeds the gated ones after the route.
- reg_clk's groups near the register port keep their detours of up to
  1,905 um (inside reg_clk's window).
- As in route_17: each route session clears and routes again the 512 or 513
  reset nets; the tree stage's halfway root-wire buffer ahead of context 4's
  far groups; the detailed route stage's summary reads the SDC before the
  extracted parasitics; results repeat only at a fixed thread count on an
  idle machine.
