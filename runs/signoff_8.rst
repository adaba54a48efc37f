signoff_8: sign-off of route_16, and release run 1.4
====================================================

route_16 (runs/route_16.rst) is ``make signoff FLOW_THREADS=12`` in a clean
clone of commit 799ba7a with an empty build folder, as one command: every
stage, the views, the sign-off and the project's checks. signoff_8 is the
sign-off inside that command, ``signoff run signoff/scm_top.toml -j 12 --out
build/signoff-full --record`` (2,373 s, alone on the machine), and release_5
the release run on the same build after it. The pending list is that of
799ba7a, where ``signoff/pending`` does not exist (no misses).

Verdict
-------

::

    SIGNOFF PASS scm_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``make signoff`` ended ``SIGNOFF TARGET PASS``: sign-off and every project
check passed, scan 359 s (1,775 or 1,776 flops in each of the eight chains),
xcheck 18 s, compliance (121,149 instances of 139 masters, none outside the
list), floorplan 36 s, lef-keepout, timing-model 138 s (144 arcs, worst
``csr_ack`` clock-to-output 11.8 ps at ss) and clock-report 133 s.

Check lines (status, items passed of items, seconds from the run's start)::

    PASS design 14/14       PASS size 2/2          PASS structure 7/7
    PASS bench 13/13        PASS equiv 6/6         PASS placement 4/4
    PASS crossings 6/6      PASS coverage 3/3      PASS mutants 2/2
    PASS antenna 1/1        PASS gatesim 18/18     PASS grid 7/7
    PASS power 4/4          PASS macros 7/7        PASS parasitics 3/3
    PASS electrical 19/19   PASS corners 12/12     PASS slack 45/45
    PASS ir 2/2             PASS rtl 7/7           PASS exceptions 3/3
    PASS constrained 19/19  PASS clocks 16/16      PASS sdc 21/21
    PASS lvs 10/10          PASS routing 6/6       PASS drc 3/3 (2,363 s)
    PASS goals 4/4

Its ``--record`` wrote runs/signoff.csv, the file committed with these
records.

Figures
-------

From signoff_8's report (``build/signoff-full/report.json``):

- setup +0.181 ns at ss_100C_1v60 (``phy_tx_ready[5]`` to
  ``g_engine[5].u_engine.phy_tx_dword[18]``), +2.789 ns at tt and +3.663 ns
  at ff; hold +0.073 ns at ff_n40C_1v95 in both modes
  (``g_context[0].u_context.read_address[5]`` to the scan input of
  ``u_csr.g_counter_bank[2].opens_q[8]``), +0.305 ns at ss and +0.133 ns at
  tt; shift setup +18.577 ns at ss (``csr_req`` to
  ``u_csr_bridge.bus_addr[0]``).
- slew: no pin over, worst 0.862 ns at ss (``_105825_/B``); capacitance and
  fanout: no pin over.
- clock slew 137.29 ps at tt, none of 14,205 clock pins over; port-register
  skew of ``core_clk`` 0.455 ns at ss (none of 3,163 over), 0.245 ns at tt,
  0.167 ns at ff; ``reg_clk`` 0.626 ns at ss (limit 1.2).
- antenna: no net breaks a rule. routing: 0 router violations, 0 of 115,749
  signal nets open, 0 shorts, none above met4. drc: 236 KLayout rules, 0
  markers (the SRAMs are the kit's black boxes; density not checked). lvs:
  623,304 instances, 117,716 nets and 1,398 ports compared, no short or open.
- IR 0.042% (0.757 mV on VGND, 0.754 mV on VPWR), grid fed over every met5
  strap; power 177.84 mW (67.66 mW in the SRAMs).
- cell area 1,141,395 um2, 121,141 placed cells, wire length 8,536,969 um,
  996,258 vias; line coverage 98.80%, branch coverage 98.50%, mutants 100%.

Before and after, by class
--------------------------

==============================  ===================  ====================  ====================  ====================
Class                           clean build 3e97d10  signoff_6 (route_13)  signoff_7 (route_15)  signoff_8 (route_16)
==============================  ===================  ====================  ====================  ====================
setup at ss (ns)                +0.056 (routed)      +0.098                +0.269                +0.181
hold at ff (ns)                 +0.055 (routed)      +0.058                +0.060                +0.073
slew pins over at ss            3                    0 (0.838 ns)          0 (0.911 ns)          0 (0.862 ns)
clock slew at tt (ps)           166.82, 10 over      134.94                136.73                137.29
port skew, core_clk at ss (ns)  0.600, 21 over       0.474                 0.477                 0.455
antenna nets                    281                  15                    0                     0
routing, drc, lvs               passed               5 errors, 1 short     passed                passed
one build of one commit         yes                  yes                   no (two commits)      yes
==============================  ===================  ====================  ====================  ====================

Setup is 88 ps lower than route_15's. The worst path is now the input
``phy_tx_ready[5]`` to ``g_engine[5].u_engine.phy_tx_dword[18]``, which the
routed repairs of both builds timed (``7_eco_func.setup.rpt``, slow corner):
+0.182 ns on route_16 against +0.285 ns on route_15. Its clock terms nearly
cancel (the port budget's mean arrival 6.290 against 6.223 ns, the capture
clock 5.716 against 5.642 ns, 7 ps in all), and its data path is 111 ps
longer, 94 ps of that at one cell: ``_097289_``, the buffer ahead of the
path's last two gates, is a ``buf_4`` in route_16 and a ``buf_6`` in
route_15. The two builds' repairs sized it differently from databases that
differ by the thread schedule's trace in the tree stage (runs/route_16.rst),
so the setup figure of a build of this flow is known to about 0.1 ns.

Release run
-----------

release_5: ``signoff run signoff/scm_top.toml --release -j 8 --out
build/signoff-release`` on route_16, started at 07:28 once signoff_8 had
written runs/signoff.csv, beside the last project check of the ``make
signoff`` (clock-report) and then alone, ending at 08:03 (2,137 s for drc,
the longest check)::

    SIGNOFF PASS scm_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check of signoff_8 passed again under the release bars, and the record
check passed, 18 of 18 figures within their tolerance of runs/signoff.csv.
