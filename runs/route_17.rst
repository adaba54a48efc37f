route_17: one build of the repaired RTL at the frozen outline
==============================================================

route_17 is ``make signoff FLOW_THREADS=12`` in a clean clone of commit
42148f8 with an empty build folder, started once as a single command at
22:57 (UTC). It is the first layout of the RTL with seven repairs (below)
and of the flow that takes the frozen outline as given. During the first
detailed route part (23:57) the checkout was moved forward to commit
78ea2c2, which changes only the testbench, the bench entries of design.json
and documents. The make had by then evaluated every stage's content stamp,
so no stage ran again, and the sign-off stage (signoff_9) judged the layout
of 42148f8's RTL and flow with 78ea2c2's bench. A helper run of the
sign-off's gate-level simulations on this build's synthesized netlist at
78ea2c2 passed all twelve bench entries before the sign-off stage began
(break_wait, the longest, 20 s at gate level).

The repairs
-----------

==============================  ==============================================  ===================
Repair                          Change                                          Bench run that fails
                                                                                without it
==============================  ==============================================  ===================
BREAK wait                      After its own BREAK the engine waits for the    break_wait
                                answer or a 1 ms break timeout, with the phy
                                unavailable and PHY_STAT 8. A BREAK at an idle
                                phy is ignored, one in any other state is
                                answered once, and a connection ended by CLOSE
                                stays CLOSED.
outbound order                  A waiting outbound request stays valid in the   key_order
                                arbiter and meets every allocation with its
                                current wait time.
ranking race                    A register access that reaches the core         csr_spacing
                                during a ranking waits for it to end.
RRDY after CLOSE                RRDY is selected only inside a connection       link_edges
                                before our CLOSE.
PHY_ERR counts                  The engine reports the number of counted        error_count
                                events of each cycle, and the counter adds it.
first cycle of link up          The address frame parser runs in the first      link_edges
                                cycle of link up.
frozen outline                  flow/config.tcl holds the frozen die and core;  ``make
                                the floorplan check compares die, core,         floorplan-case``
                                keep-out and pin spans with them.
==============================  ==============================================  ===================

The link model checks the settled BREAK rule with a break timeout, and fails
as it should with a BREAK answered at idle or with no timeout (model/README.rst).

Stage times and results
-----------------------

==========  ==========  ==========  ==================================================
Stage       route_17 s  route_16 s  Result
==========  ==========  ==========  ==================================================
synthesis   76          71          86,838 cells (86,005 in route_16)
floorplan   13          --          utilization 45.14% of the frozen core
placement   273         149         run beside the bench work of the same hour
clock tree  374         367         65, then 27 of 3,164 port registers beyond the
                                    window, worst +0.912 ns (estimates)
route       605         591         after repair setup +0.380 ns, hold +0.100 ns,
                                    163 overflows (route_16 +0.262, +0.102, 180);
                                    diodes 3,378, 480 and 90
droute_1    3,207       3,178       124,846 after the first pass, 848 after the last
droute_2    1,087       1,128       10,942 (513 reset nets cleared), then 275
droute_3    1,534       2,901       10,025, then 0 after 20 passes; 260 nets over
                                    the antenna ratio got 315 diodes
droute_4    1,775       2,752       21,592, then 0 after 20 passes; 22 nets got 33
                                    diodes
droute      1,385       1,493       12,194 (510 reset nets cleared), then 0 after
                                    13 passes; 5 nets over the ratio
eco         944         1,713       5 nets got 7 diodes; one new session, 10,284
                                    then 0 (512 reset nets cleared), no net over
                                    the ratio
finish      103         94
==========  ==========  ==========  ==================================================

Routing took 2 h 46 min (9,932 s, five parts and the repair's session), 54
minutes less than route_16, mostly because parts 3 and 4 settled in 20
passes each where route_16's needed 24 and 22 from more violations.

The detailed route stage's summary read setup +0.261 ns at ss and hold
+0.079 ns at ff. The routed repair ran no timing repair (the route met setup,
hold, slew and capacitance with no clock leaf to split) and took its one
candidate:

::

    class                   6_route      7_eco_fix
    setup_wns                 0.261          0.257
    hold_wns                  0.079          0.079
    slew_pins                     0              0
    capacitance_pins              0              0
    antenna_nets                  5              0
    drc                           0              0
    taken: 7_eco_fix
    accepted

Sign-off
--------

signoff_9 (runs/signoff_9.rst), the sign-off inside this ``make signoff``,
ended::

    SIGNOFF FAIL scm_top (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

on one item, the port-register skew of ``core_clk`` at ss_100C_1v60 in func:
0.768 ns against 0.5, 17 of 3,162 port registers over, all of them context
0's prefetch and ``tp_rx_data`` registers. The clock reaches them from the
datapath gate (at y 1,118 um) through the gated tree's leaf buffers near
y 840 to 865 um and then the tree stage's far-register chains
(``clock_leaf_19`` to ``clock_leaf_21``) up to y 1,500 to 1,590 um. The tree
stage had seen two of these groups late (+0.804 and +0.710 ns on its
estimates) and moved them one level up, to +0.679 and +0.699 ns, and routing
kept them late (6.391 ns against a mean of 5.623 ns). The item is on the
pending list with its figure and cause. The make ended ``SIGNOFF TARGET
FAIL`` on the sign-off alone, with every project check passing: scan 406 s
(1,788 or 1,789 flops in each chain), xcheck, compliance (121,181 instances
of 136 masters, none outside the list), floorplan (die, core, keep-out and
pin spans at the frozen figures), lef-keepout, timing-model and
clock-report.

Setup +0.256 ns at ss, hold +0.072 ns at ff, worst slew 0.898 ns, clock slew
147.92 ps, no net over the antenna ratio, no router violation, DRC deck 0
markers, LVS clean.

What stays open
---------------

- Each route session still clears and routes again the 510 to 513 reset nets
  on flops' ``RESET_B`` pins before its first pass (flow/routed.tcl), so
  every session after the first starts at 10,025 to 21,592 violations and
  makes new nets over the antenna ratio (22, then 5, then 0).
- The tree stage's halfway root-wire buffer ahead of context 4's far groups
  is unchanged.
- The results repeat only at a fixed thread count on an idle machine. This
  build's placement and clock tree ran beside bench and mutant runs of the
  same hour, so they are not a reference for repeatability.
- The stage summary of the detailed route reads the SDC before the extracted
  parasitics (flow/droute.tcl); the routed repair's verdict is the figure the
  flow acts on.
