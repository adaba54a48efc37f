route_22: a clean make signoff of 9144153 at the default thread count
======================================================================

route_22 is ``make signoff`` (the default ``FLOW_THREADS`` of 8) in a clean
clone of commit 9144153 with an empty build folder, started at 05:39 (UTC)
on 2026-12-27 as a single command; it ended ``SIGNOFF TARGET PASS`` at
11:04 (5 h 25 min). The clone stayed at 9144153 throughout; beside the
sign-off, the project checks also ran on their own (below) and ``make
image`` made the layout picture of the README from the final database.

route_22b, the same command in a second clean clone of 9144153 with its own
empty build folder, started at the same minute under ``nice -n 10``, was
stopped at 06:47 in the first pass part of its detailed route, so that
route_22 had the machine alone from then on; until then both ran side by
side (16 threads on 15 cores). Its figures up to that point:

- its scan database (3_scan.odb) was the same file as route_22's, byte for
  byte (the same MD5); its placement (4_place.odb) and everything after it
  differed;
- the clock tree stage read the same slack in both builds (setup +0.218 ns,
  hold +0.083 ns, placement estimates);
- after the global route's repair, route_22 read setup +0.158 ns and hold
  +0.100 ns with an overflow of 183, route_22b +0.188 ns, +0.102 ns and
  178.

So two clean builds of one commit at the same thread count, started
together on one host, lay the block out differently from placement on.

route_22 synthesized 86,838 cells (82,317 without buffers and ties, 14,340
flops), the count of route_17, where route_19 and route_21 had 86,846 from
the same RTL.

==========  ==========  ==================================================
Stage       seconds     Result
==========  ==========  ==================================================
synthesis   74          86,838 cells
floorplan   11
scan        7
placement   176
clock tree  387         setup +0.218 ns, hold +0.083 ns; port registers
                        beyond core_clk's window (placement estimates)
                        51 before the tree's edits, 6 after (worst
                        +0.578 ns)
route       973         after repair setup +0.158 ns, hold +0.100 ns,
                        overflow 183
droute_1    3,902       957 violations after the last of 10 passes
droute_2    1,084
droute_3    1,832       2 violations after the last pass; 225 nets over
                        the antenna ratio got 273 diodes
droute_4    2,352       4 violations after the last pass; 19 nets got 27
                        diodes
droute      1,281       1 violation after the last pass; 4 nets over the
                        ratio
eco         4,276       mending candidate 7_eco_fix accepted
finish      81
views       12          then 66 to 71 s for each corner's session, 34
                        and 31 s for each mode's
==========  ==========  ==================================================

The detailed route took 10,451 s (2 h 54 min); the first 41 minutes of
droute_1 ran beside route_22b. The first two parts run 10 passes, the
others 24, as the flow sets them.

The routed repair
~~~~~~~~~~~~~~~~~

On its own extraction of the route it read setup +0.205 ns at ss, hold
+0.080 ns at ff, 1 router violation, 4 nets over the antenna ratio, and 4
port registers outside core_clk's window (least room -0.003 ns). The route met timing, so it took the mending branch. The clock
feed planned 35 far register groups and judged four clusters
(reports/7_eco_clock_feed.rpt):

::

    clock_feed_0     core_clk    20   1,3,4,5    +0.159  from clkbuf_0_g_context\[4\].u_context.datapath_clk, 624 um, 2 cells, +0.090 ns, kept
    clock_feed_1     core_clk     8         7    +0.127  from clkbuf_2_0_0_g_context\[0\].u_context.datapath_clk, 352 um, 1 cells, -0.144 ns, undone
    clock_feed_2     core_clk    36 9,10,11,20,21,22,23    +0.188  from clkbuf_0_g_context\[0\].u_context.datapath_clk, 478 um, 2 cells, -0.181 ns, kept
    clock_feed_3     core_clk    20 16,17,18,19    +0.344  from clkbuf_0_g_context\[4\].u_context.datapath_clk, 751 um, 3 cells, +0.458 ns, undone

The port-register move found no late port register with less than 20 ps
of room; the registers it listed were early (context 0's ``prefetch`` and
``tp_rx_data`` registers, down to -0.001 ns of room on placement estimates
after the feed), which it leaves alone (reports/7_eco_port_lift.rpt). The
feed's hold check inserted 3 hold buffers (RSZ-0064 on 2 of 5 endpoints
within the margin); the 4 nets over the ratio got 4 diodes, and the 2 nets
named in the route's one violation lost their wires.

The first new route session stopped on DRT-1231 at
``clkbuf_0_g_context[0].u_context.datapath_clk/X`` (the kept feed's source
buffer) after two passes (12,861 and 2,844 violations). Its second attempt,
with the two nets on that cell unrouted, went from 12,754 violations after
the first pass to 1 after the 24th, with 4 nets over the antenna ratio; they
got diodes, and the nets of the violation lost their wires. The second
session went 448, 176, 99, 77, 77, 3, 3, 1, 1 and then 0 violations, with no
net over the ratio, and extracted. On that extraction the trim found both
kept feeds within 0.20 ns of core_clk's mean (+0.027 and -0.089 ns), the
move again found no late port register (reports/7_eco_fix_port_lift.rpt:
four early registers of context 0 with +0.016 to +0.019 ns of room), and no
hold cell was added (hold at ff +0.080 ns), so the session was the
candidate. The verdict (reports/7_eco_verdict.rpt):

::

    class                   6_route      7_eco_fix
    setup_wns                 0.205          0.204
    hold_wns                  0.080          0.080
    slew_pins                     0              0
    capacitance_pins              0              0
    antenna_nets                  4              0
    drc                           1              0
    port_over                     4              0
    port_margin              -0.003          0.016
    taken: 7_eco_fix

So on route_22 the move had nothing to do; the routed repair's mending
round and its clock feed brought the port registers inside the window, with
16 ps of room on the flow's own extraction.


Sign-off
~~~~~~~~

The build's own sign-off, signoff_12 (``signoff run signoff/scm_top.toml -j 8
--out build/signoff-full --record``, 2,113 s, with 9144153's empty pending
list), ended:

::

    SIGNOFF PASS scm_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures (``build/signoff-full/report.json``; runs/signoff.csv is its
record):

- setup +0.203 ns at ss_100C_1v60 (``g_engine[0].u_engine.lookup_req`` to
  ``u_alloc.lookup_match[63]``), +2.876 ns at tt, +3.786 ns at ff; hold
  +0.079 ns at ff_n40C_1v95 in both modes (``u_csr.id_load_address[44]``
  to ``u_alloc.g_copy[0].g_entry[1].address_q[44]``), +0.165 ns at tt,
  +0.392 ns at ss; shift setup +18.736 ns at ss.
- slew: no pin over, worst 0.910 ns at ss (``_110360_/B1``); capacitance and
  fanout: no pin over.
- clock slew 140.73 ps at tt, none of 14,309 clock pins over. Port-register
  skew of ``core_clk``: 0.484 ns at ss, 0.302 ns at tt, 0.205 ns at ff
  (limit 0.5), none of 3,162 port registers over; the worst is
  ``g_context[0].u_context.prefetch[80]``, early (5.336 ns against a mean
  of 5.819 ns at ss), 16 ps inside the window, as the routed repair's own
  extraction read it. ``reg_clk``: 1.014 ns at ss (limit 1.2),
  ``u_csr_bridge.csr_rdata[5]``.
- antenna: no net breaks a rule. routing: 0 router violations, 0 of 116,482
  signal nets open, 0 shorts, none above met4. drc: 236 KLayout rules, 0
  markers (the SRAMs are the kit's black boxes). lvs: 622,761 instances,
  118,449 nets and 1,398 ports compared, no short or open.
- IR 0.042% (0.757 mV); power 177.88 mW (67.65 mW in the SRAMs).
- 86,387 cells at sign-off's own synthesis, 121,572 placed cells, cell area
  1,150,885 um2, wire length 8,584,397 um, 996,033 vias.
- gatesim passed on the synthesized and final netlists, mutants 100%
  (control 95%), coverage lines 99.17%, branches 98.73%; bench throughput
  2,542.1 MB/s, OPEN answer 7 cycles, buffer latency 4 cycles.

Project checks
~~~~~~~~~~~~~~

The project's own checks ran twice on the final database: once beside
signoff_12, from 10:19, each as ``make final-RUN`` in the same clone (the
commands of ``make signoff``'s loop), and then in ``make signoff``'s own
loop after signoff_12. Beside signoff_12 every one passed:

::

    scan PASS 429 s
    xcheck PASS 19 s
    compliance PASS 1 s
    floorplan PASS 34 s
    lef-keepout PASS 1 s
    timing-model PASS 125 s
    clock-report PASS 120 s

``make signoff``'s own loop, after signoff_12 (build/flow/checks/summary.txt),
ended ``SIGNOFF TARGET PASS`` at 11:04:

::

    signoff      PASS  2113 s
    scan         PASS  361 s
    xcheck       PASS  13 s
    compliance   PASS  1 s
    floorplan    PASS  25 s
    lef-keepout  PASS  0 s
    timing-model PASS  112 s
    clock-report PASS  103 s

- scan: all eight chains shift through with aligned and skewed clocks, 1,788
  or 1,789 flops each.
- compliance: 121,580 instances of 140 masters, none outside the list.
- clock-report (insertion delay from the clock port, no driver, no
  derates):

::

    corner        clock     sinks      pins   min ns  mean ns  max ns  skew ns
    ss_100C_1v60  core_clk  registers  14222  5.102   5.586    6.930   1.828
    ss_100C_1v60  core_clk  sram       16     5.285   6.246    7.550   2.265
    ss_100C_1v60  reg_clk   registers  87     5.192   5.860    6.872   1.680
    tt_025C_1v80  core_clk  registers  14222  2.822   3.123    3.854   1.032
    tt_025C_1v80  core_clk  sram       16     2.976   3.509    4.245   1.269
    tt_025C_1v80  reg_clk   registers  87     2.889   3.261    3.842   0.953
    ff_n40C_1v95  core_clk  registers  14222  1.841   2.046    2.522   0.680
    ff_n40C_1v95  core_clk  sram       16     1.962   2.305    2.793   0.831
    ff_n40C_1v95  reg_clk   registers  87     1.910   2.143    2.520   0.609

The register skew of ``core_clk`` at ss is 1.828 ns here, against 1.063 ns
on route_18; sign-off limits only the port registers' spread, which is
0.484 ns. Which registers come as late as 6.930 ns was not looked into.
