route_20 and eco_e1: a second clean build at eight threads, and the mending sessions on route_19's route
========================================================================================================

route_20
--------

route_20 is ``make signoff`` (the default ``FLOW_THREADS`` of 8) in a clean
clone of commit eed9510 with an empty build folder, started at 22:45 (UTC)
on 2026-12-26 on the same host as route_19. At about 23:50, during the first
detailed route part, the clone was moved forward to 05f2e15, which changes
only the routed repair's files (flow/eco.tcl, flow/eco_route.tcl) and
doc/plan.rst.

Its stages against route_19's (files compared with ``cmp`` and the stage
reports read):

- synthesis: the same netlist, byte for byte (86,846 cells);
- floorplan and scan: the same databases, byte for byte;
- placement and clock tree: different databases. About seven ``wire*``
  buffers (``buf_6``) of the placement's repair stand in other orientations
  (MY for R0, MX for R180) than in route_19. The tree stage's port-register
  report is the same as route_19's; hold at ff after the tree stage
  +0.078 ns;
- global route: hold at ff +0.100 ns after repair.

So the flow is not repeatable to the byte at a fixed thread count on one
host from placement on: route_19 ran beside other sessions, route_20 beside
eco_e1, and the same files and thread count gave two placements. A result
tied to one saved layout does not stand for the build of a commit.

The host was shut down during the detailed route; the build folder did not
survive, and route_20 has no routed result.

eco_e1
------

eco_e1 ran 05f2e15's routed repair (``openroad flow/eco.tcl``, eight threads)
on a copy of route_19's detailed route, from a snapshot of the tree outside
the repository's build folder:

- the feed and the first diodes came out as in eco_15 (five cells fewer, 8
  nets changed, 11 diodes on 5 nets over the antenna ratio);
- session 1, attempt 1 stopped on DRT-1231 at ``clock_leaf_10_1/X`` after
  two passes (11,402, then 1,661 violations), as eco_15's first session did
  at the same pin;
- session 1, attempt 2, with the nets on that cell unrouted: 11,353, 1,609,
  1,012, 74, 22, 22 and then 0 violations; 2 nets over the antenna ratio
  (one of them drives RESET_B pins), which got 4 diodes;
- session 2 (reset nets left as session 1 routed them): 241, 84, 57, 42, 29,
  29 violations over its first passes, when the host was shut down.

A session took 15 to 25 minutes at eight threads, about 5.5 of them in pin
access. eco_e1 reached no extraction, so the trim, the verdict and sign-off
were not run on it.
