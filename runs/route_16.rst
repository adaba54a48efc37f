route_16: one clean build of commit 799ba7a
===========================================

route_16 is ``make signoff FLOW_THREADS=12`` in a clean clone of commit
799ba7a with an empty build folder, started once as a single command, alone
on the machine. Every stage, from synthesis to the views, the sign-off
(signoff_8) and the project's checks, ran in that one command. No input of
a flow stage differs between 799ba7a and 8d8e03d, the flow of route_15: the
commits between them change records and remove the (then empty) pending
list, which only the sign-off reads.

Stage times on this host (``build/flow/reports/runtimes.txt``), against
route_14's on the same host:

==========  ==========  ==========
Stage       route_16 s  route_14 s
==========  ==========  ==========
synthesis   71          88
placement   149         188
clock tree  367         399
route       591         775
droute_1    3,178       3,556
droute_2    1,128       1,308
droute_3    2,901       3,272
droute_4    2,752       2,980
droute      1,493       1,734
eco         1,713       2,273 (route_15)
finish      94          93
==========  ==========  ==========

The make ran from 02:29 to 07:29 (UTC, one day; 4 h 59 min), its sign-off
from 06:37 to 07:17.

Repeatability against route_14
------------------------------

==============  ===========================================================
Stage           route_16 against route_14 (same flow, same host)
==============  ===========================================================
synthesis       identical netlists (``cmp`` of ``synth/*.v``)
scan            identical database (``cmp`` of ``3_scan.odb``)
placement       identical netlist (``cmp`` of ``4_place.v``)
clock tree      identical reports of port skew (48, then 31 of 3,165 port
                registers beyond the window, worst +0.707 ns), clock slew,
                clock wires, skew and the stage's setup and summary; the
                clock balance and SRAM clock reports differ by 1 ps in one
                line each, and ``5_cts.v`` differs (repair net names)
global route    before repair setup -0.423 ns (route_14 -0.411), hold
                -0.142 ns (-0.137); after repair setup +0.262 ns (+0.280),
                hold +0.102 ns (+0.102); 180 overflows (159); diodes
                3,677, 554 and 158 in three rounds (3,657, 550 and 171)
==============  ===========================================================

So the build repeats route_14 exactly up to the tree stage's repair, which
leaves a trace of the thread schedule (runs/route_13.rst), and the stages
after it agree within some tens of picoseconds and a few overflows.

Detailed route
--------------

Router violations after each pass, from the stage logs. Each part is a
session of its own that starts from the previous part's saved database and
first clears the wires of the reset nets on flops' ``RESET_B`` pins
(flow/routed.tcl).

======  =======  ======  =====================================================
Part    Time s   Passes  Violations
======  =======  ======  =====================================================
1       3,178    10      125,664 after the first pass, 1,431 after the last
2       1,128    10      12,293, then 2,950 down to 669 (541 reset nets
                         cleared first)
3       2,901    24      11,086, then 1,618 down to 0 after the 24th pass;
                         then 266 nets over the antenna ratio got 325 diodes,
                         no cell moved
4       2,752    22      24,551 after the first pass, then 6,213, 4,958,
                         2,558 ... 8, 1 and 0 after the 22nd (502 reset nets
                         cleared); then 21 nets over the ratio got 35 diodes,
                         no cell moved
last    1,493    9       12,009, then 1,311, 783, 193, 132, 83, 67, 67 and 0
                         (534 reset nets cleared); 5 nets over the ratio
======  =======  ======  =====================================================

The stage's own summary read setup +0.341 ns at ss and hold +0.073 ns at ff
with the SDC read before the extracted parasitics. The routed repair, which
reads the SDC after them so that the port budgets count from the routed
tree's mean arrival, read the same route at setup +0.177 ns, on the input
path ``phy_tx_ready[5]`` to ``g_engine[5].u_engine.phy_tx_dword[18]``
(the stage summary's worst, +0.341 ns, was ``g_engine[0].u_engine.lookup_req``
to ``u_alloc.lookup_match[8]``, which the repair read at +0.323 ns).

Routed repair (eco_12)
----------------------

The route met setup, hold, slew and capacitance with no clock leaf to split,
so the repair ran no timing repair and mended the 5 nets over the antenna
ratio as its one candidate, ``7_eco_fix`` (1,713 s in all):

==============  =========================================================
Session         Result
==============  =========================================================
repair          5 nets over the ratio got 7 diodes, no cell moved
new session 1   7 passes: 10,700, 866, 293, 55, 40, 40 and 0 (540 reset
                nets cleared); 1 net over the ratio, 1 diode
new session 2   7 passes: 10,773, 820, 295, 21, 11, 11 and 0 (541 reset
                nets cleared); no net over the ratio
==============  =========================================================

Verdict (``7_eco_verdict.rpt``)::

    class                   6_route      7_eco_fix
    setup_wns                 0.177          0.182
    hold_wns                  0.073          0.073
    slew_pins                     0              0
    capacitance_pins              0              0
    antenna_nets                  5              0
    drc                           0              0
    7_eco_fix      no class worse
    6_route meets setup, hold, slew and capacitance and has no clock leaf to split: no timing repair run
    7_eco_fix: routed in 2 new sessions (reports/7_eco_fix_*.diodes.rpt)
    taken: 7_eco_fix
    accepted

The finish stage, the views (one session for each corner's timing and for
each mode's constraints) and the sign-off took ``7_eco_fix``.

Sign-off
--------

signoff_8 (runs/signoff_8.rst), the sign-off inside this ``make signoff``,
ended::

    SIGNOFF PASS scm_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and the make ended ``SIGNOFF TARGET PASS`` with every project check (scan,
xcheck, compliance, floorplan, lef-keepout, timing-model, clock-report).
Setup +0.181 ns at ss, hold +0.073 ns at ff, worst slew 0.862 ns, clock slew
137.29 ps, ``core_clk`` port skew 0.455 ns, no net over the antenna ratio,
no router violation, DRC deck 0 markers, LVS clean.

What stays open
---------------

- Each route session still clears and routes again the 502 to 541 reset nets
  on flops' ``RESET_B`` pins before its first pass (flow/routed.tcl): the
  first pass of every session after the first starts at 10,700 to 24,551
  violations, and the reroute made new nets over the antenna ratio in each
  (21, 5, 1, then 0).
- The tree stage's halfway root-wire buffer ahead of context 4's far groups
  (runs/route_13.rst) is unchanged; the 31 port registers beyond the
  stage's window on its estimates are within the sign-off limit once routed.
- The results repeat at 12 threads on an idle machine only; the tree stage's
  repair leaves a trace of the thread schedule.
- The stage summary of the detailed route reads the SDC before the extracted
  parasitics (flow/droute.tcl), so its port budgets count from the tree's
  mean arrival before routing: it read the input path ``phy_tx_ready[5]``
  at +0.461 ns where the routed repair read +0.177 ns on the same route. The
  repair's verdict, which reads the SDC after the parasitics, is the figure
  that the flow acts on.
- Routing took 3 h 40 min (13,165 s) of the build, in five parts and the two
  sessions of the repair.
