route_14 and route_15: diodes routed in sessions of their own
=============================================================

route_14 is ``make signoff FLOW_THREADS=12`` in a clean clone of commit
9554bb5 with an empty build folder, started once, alone on the machine up to
its detailed route. route_15 is the same build from its detailed route on,
with the routed repair of commit 8d8e03d (below). route_14 carries two changes of
this round:

- commit ca31797: the detailed route runs in five saved parts, each a
  session of its own (10, 10, 24 and 24 passes, then the last stage's 24).
  Parts 3 and 4 end with a round of antenna diodes (``repair_antennas
  -diode_only``, no cell moved), and the route after each round starts in
  a new session from the saved database. route_13 had routed after its
  diodes in the session that placed them and held at about 340 router
  violations for 58 passes, where probe ant2, a new session on route_8's
  diodes, had come down to one (runs/antenna_2.rst, runs/route_13.rst).
- commit 9554bb5: the routed repair runs no timing repair on a route that
  meets setup, hold, slew and capacitance with no clock leaf to split. Its
  one candidate is then the route's own violations routed again: the nets
  that the router's report names lose their wires and are routed on their
  own guides, judged like the repair's candidates.

A first start of the build at ca31797 (route_14a) was stopped by hand in
its synthesis, two minutes in, so that the change to the routed repair
(9554bb5) went into the same build; it left no figure.

The host is a third one, about 1.4 times slower than route_13's in every
stage (tree stage 399 s against 258 s, first route part 3,556 s against
2,522 s).

Repeatability
-------------

The tree stage's reports repeat route_13's on this host: 48 of 3,165 port
registers beyond the window before its edits and 31 after them, worst
+0.707 ns, the same figures as route_13's (runs/route_13.rst). route_13's
build folder was lost with its machine, so its netlists could not be
compared byte for byte. The global route after its repair read setup
+0.280 ns and hold +0.102 ns with 159 overflows, against +0.250 ns, +0.102 ns
and 172 in route_13: the tree stage's repair leaves a trace of the thread
schedule (runs/route_13.rst), and the stages after it differ in detail.

Detailed route
--------------

Router violations after each pass, from the stage logs. Each part is a
session of its own that starts from the previous part's saved database; its
first pass also routes again the 539 to 541 reset nets whose wires a session
clears before its first route (flow/routed.tcl).

======  =======  ======  =====================================================
Part    Time s   Passes  Violations
======  =======  ======  =====================================================
1       3,556    10      126,351 after the first pass, 1,456 after the last
2       1,308    10      12,363, then 2,876 down to 810
3       3,272    24      11,287, then 1,684 down to 11; then 266 nets over the
                         antenna ratio got 325 diodes, no cell moved
4       2,980    22      24,024 after the first pass (the diodes' nets and
                         their neighbours), then 6,080, 2,213, 969, 582, 287,
                         139, 83, 74, 13, 8 and 0 after the 22nd pass, where
                         the router stopped; then 24 nets over the ratio got
                         42 diodes, no cell moved
last    1,734    14      13,020, then 1,844, 422, 165, 136, 50, 21 and 0
                         after the 14th pass; 9 nets over the ratio
======  =======  ======  =====================================================

So the route after the diodes, started in a new session, settled: parts 4
and the last ended at no violation, where route_13's routes in the session of
its diodes held at 322 to 340. But each new session routes again the 539
reset nets that it clears before its first route, and with them its reroute
left new nets over the ratio: 24 after part 4, 9 after the last part (one of
them ``core_rst_sync_n_fanout_0_97_net``, a reset net). The stage ended with
setup +0.272 ns at ss and hold +0.061 ns at ff on its own extraction, no slew
or capacitance miss, no router violation and 9 nets over the antenna ratio.

route_14's routed repair (commit 9554bb5) had no candidate to try, since the
route left no router violation and that stage did not act on antenna nets,
and it took the route as it was. route_14's finish stage and views were
written, and its sign-off was stopped once route_15 (below) had a better
route: no figure of route_14's sign-off is recorded.

route_15: the routed repair mends the antenna nets
--------------------------------------------------

Commit 8d8e03d changed only the routed repair (flow/eco.tcl, and the new
flow/eco_route.tcl and flow/eco_procs.tcl; flow/backend.mk names them in the
stage's stamp). On a route that meets setup, hold, slew and capacitance, it
now mends what the route still misses as one candidate, ``7_eco_fix``: the
nets named in the router's violations lose their wires, the nets over the
antenna ratio get diodes (no cell moved), the database is saved, and a new
session routes it; a session that still leaves nets over the ratio places
their diodes for the next one, up to two sessions. A candidate counts as
worse in setup or hold only where its slack falls below 20 ps.

route_15 is ``make signoff FLOW_THREADS=12`` in a clone of 8d8e03d whose
build folder was a copy of route_14's made as route_14's detailed route
ended. No input of a stage up to the detailed route differs between
9554bb5 and 8d8e03d, so make's content stamps kept those stages, which
``make route`` confirmed by running none, and ran the routed repair, the
finish stage, the views and the checks; route_14's sign-off ran beside it at
a lower priority until it was stopped. The pending list in route_15's clone
is that of commit 375538e (empty), pulled in before its sign-off began.
route_15 is therefore not one ``make signoff`` from a clean checkout of one
commit: its stages up to the detailed route ran at 9554bb5.

==============  =====  ===================================================
Session         Time   Result
==============  =====  ===================================================
routed repair   2,273  9 nets over the ratio got 17 diodes, no cell moved
(all of it)     s
new session 1   --     15 passes: 11,087, 940, 357, 120, 49, 2, 1 and 0;
                       3 nets over the ratio (``_060250_`` among them,
                       with a diode from the first round), 6 diodes
new session 2   --     11 passes: 11,023, 889, 286, 51, 1 and 0; no net
                       over the ratio
==============  =====  ===================================================

Verdict (``7_eco_verdict.rpt``)::

    class                   6_route      7_eco_fix
    setup_wns                 0.272          0.269
    hold_wns                  0.061          0.061
    slew_pins                     0              0
    capacitance_pins              0              0
    antenna_nets                  9              0
    drc                           0              0
    7_eco_fix      no class worse
    taken: 7_eco_fix
    accepted

Its setup slack fell by 3 ps, still 249 ps above the guard; under the rule
before 8d8e03d, which counted any fall as worse, the candidate would have
been rejected. The finish stage and the views took ``7_eco_fix``.

Sign-off
--------

signoff_7 (runs/signoff_7.rst) signed off route_15: antenna, routing, drc
and lvs passed with every other class, setup +0.269 ns and hold +0.060 ns,
clock slew 136.73 ps and port skew 0.477 ns.

What stays open
---------------

- route_15 is not one ``make signoff`` from a clean checkout of one commit.
  A clean build of the final commit (about 5 h 30 min on this host) was not
  run.
- Each new route session routes again the reset nets that it clears first
  (flow/routed.tcl), and their reroute left new nets over the antenna ratio
  in every session (24, 9, 3 and then 0). Keeping their wires, with the
  access problem that the clearing works round solved another way, would
  make each session shorter and leave fewer new nets.
- Routing took 4 h 12 min (15,123 s) of the build on this host, in five
  parts and the two sessions of the repair.
