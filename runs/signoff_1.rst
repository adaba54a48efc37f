The first whole sign-off run of the routed block
================================================

signoff_1 ran every check of ``signoff run signoff/scm_top.toml`` (modes
``func`` and ``shift``, every corner) on the final database and GDS of the
flow of commit b300e1d: groute_13c's placement, the detailed route of route_4,
the routed repair of eco_1 and the finish stage (fill, the renamed clock-tree
nets, GDS stream, 91 s), with the hand-off views written beside it (four
sessions, one a corner). The ``make signoff`` target's parts were started by
hand side by side once the GDS existed, since its loop runs them one after the
other: ``make final-signoff`` (``signoff run ... -j 8 --record``), ``make
views`` and the project's own checks ``final-scan``, ``final-xcheck``,
``final-compliance`` and ``final-floorplan``. ``signoff/pending`` was that of
commit b300e1d, written before any routed database existed, so every check
that passed on its own items also failed the rule that a pending row must
name a miss ("nothing fails under the pending row ...: remove the row"). Those
rows are removed, and the pending file now lists the misses below.

Verdict
-------

::

    SIGNOFF FAIL scm_top (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions, record; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Each check in the failed list failed only on its stale pending row; all its
other items passed. The real misses are the four open checks: slack,
electrical, antenna and clocks. The DRC deck (2,335 s) found no violation in
the GDS (density not checked, the SRAMs read as black boxes), LVS matched
(the SRAMs black boxes), and the gate-level bench, the equivalence of the
final netlist with the synthesized one, the sampled RTL comparison,
structure, crossings, placement, macros, grid, power, IR, parasitics,
corners, sdc, constrained, exceptions and routing passed their items.

Checks
------

The tool's check lines, with the lock line's folder name left out (the detail
lines of the open checks are in signoff/pending and below)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         (no lock folder beside the checkout, so nothing was compared)
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 19 s
    FAIL  structure    7 of 8 items passed, 47 s
    PASS  bench        13 of 13 items passed, 83 s
    FAIL  equiv        6 of 7 items passed, 124 s
    FAIL  crossings    6 of 7 items passed, 218 s
    FAIL  grid         7 of 8 items passed, 250 s
    PASS  coverage     3 of 3 items passed, 360 s
    OPEN  antenna      0 of 1 items passed, 401 s
    FAIL  gatesim      18 of 19 items passed, 440 s
    FAIL  placement    4 of 5 items passed, 450 s
    PASS  mutants      2 of 2 items passed, 594 s
    FAIL  macros       7 of 8 items passed, 659 s
    FAIL  power        4 of 5 items passed, 736 s
    OPEN  electrical   7 of 19 items passed, 957 s
    FAIL  parasitics   3 of 4 items passed, 957 s
    FAIL  corners      12 of 13 items passed, 958 s
    OPEN  slack        43 of 45 items passed, 959 s
    FAIL  ir           2 of 3 items passed, 1016 s
    FAIL  rtl          7 of 8 items passed, 1025 s
    FAIL  routing      6 of 7 items passed, 1126 s
    FAIL  lvs          10 of 11 items passed, 1440 s
    FAIL  exceptions   3 of 4 items passed, 1484 s
    OPEN  clocks       14 of 16 items passed, 1484 s
    FAIL  constrained  19 of 20 items passed, 1484 s
    FAIL  sdc          21 of 22 items passed, 1486 s
    FAIL  drc          3 of 4 items passed, 2335 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s

Own checks on the routed netlist (``build/flow/checks/summary.txt``)::

    scan         PASS  404 s
    xcheck       PASS  23 s
    compliance   PASS  1 s
    floorplan    PASS  38 s

The scan shift simulation ran every chain of the final database with aligned
and skewed clocks; the four-state reset simulation found no control output
unknown after reset; the compliance report found no cell outside the list; the
floorplan check passed on the final database.

Figures
-------

The run's figures line, as written to runs/signoff.csv::

    bench_throughput_mbyte_s=2542.1 bench_open_latency_cycles=7
    bench_buffer_latency_cycles=4 synth_cells=86005 die_area_um2=6.8359e+06
    core_area_um2=6.7235e+06 cell_area_um2=1.0342e+06 wire_length_um=8.5171e+06
    power_mw=174.48 period_ns=12.5 setup_slack_ns=-13.658 hold_slack_ns=0.069165
    timed_endpoints=77348 exceptions=13 excepted_endpoints=18810 max_delays_ns=102.5

The IR analysis reported a worst drop of 0.755 mV on VPWR and 0.757 mV on
VGND (0.04%), for a total power of 174 mW. The configuration gives sign-off no
power sources of its own, so the grid is fed over all its met5 straps, which
shows little; the chip's real bump or pad points are not known here. The cell area is 1.034 mm2 against a core of
6.724 mm2.

Misses
------

- Setup: -13.658 ns at ss_100C_1v60 (75 of 28,889 endpoints, 135 ns in all)
  and -1.145 ns at tt_025C_1v80, from u_csr.rank_switch to the entry-6 clock
  gates of the address table and the ID table copies. The routed repair put
  two ``clkbuf_1`` repeaters on ``id_switch[6]`` and timed the new nets
  without parasitics; routed, the net between them carries 941 fF
  (runs/route_4.rst). Before that repair the routed block stood at -1.155 ns.
  Hold is met at every corner in both modes.
- Slew and capacitance: 586, 139 and 84 pins over the slew limit at the slow,
  typical and fast corners, 25, 13 and 11 over the capacitance limit, led by
  the same nets.
- Antenna: 1,463 nets over the ratio (worst 1,315.91 against 400 on met3).
- Clock slew at tt_025C_1v80: 247.12 ps against 150 on 49 of 14,205 clock
  pins, worst u_csr_bridge.bus_wdata[30] in the reg_clk tree.
