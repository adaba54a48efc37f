route_14: diodes routed in a session of their own
=================================================

route_14 is ``make signoff FLOW_THREADS=12`` in a clean clone of commit
9554bb5 with an empty build folder, started once, with no other job on the
machine until its views were written. It is the first build of the two
changes of this round:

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
last    LAST_TIME    LAST_PASSES    LAST_TRACE
======  =======  ======  =====================================================

So the route after the diodes, started in a new session, settled: part 4
ended at no violation where route_13's in-session routes held at 322 to 340.
