signoff_10: sign-off of route_18 and release 1.5
================================================

route_18 (runs/route_18.rst) is route_17's detailed route with the routed
repair, finish stage, views and project checks of commit 22e4ebb, in which
the routed repair feeds far register groups below a clock gate anew where
their clock path detours. signoff_10 is the sign-off inside its ``make
signoff FLOW_THREADS=12``, ``signoff run signoff/scm_top.toml -j 12 --out
build/signoff-full --record`` (2,371 s), at commit 22e4ebb, whose pending
list is empty (commit 7a1d1b9 removed the list's one row). release_6 is
``signoff run signoff/scm_top.toml --release -j 8 --out
build/signoff-release`` on the same build, with the clone moved forward to
a9b00f4, which commits signoff_10's runs/signoff.csv, started after
signoff_10 beside the make's last project checks.

Verdict
-------

signoff_10::

    SIGNOFF PASS scm_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The item that failed in signoff_9::

    pass port_skew/func/ss_100C_1v60/core_clk 0.36894 ns (at most 0.5), u_csr_bridge.core_rdata_q[14]$_DFFE_PP_/CLK at 5.993, mean 5.624; 0 of 3162 port registers over

release_6, whose record check compared all 18 figures of runs/signoff.csv::

    SIGNOFF PASS scm_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Figures
-------

From signoff_10's report (``build/signoff-full/report.json``):

- setup +0.260 ns at ss_100C_1v60 (``g_engine[0].u_engine.lookup_req`` to
  ``u_alloc.lookup_match[61]``), +2.934 ns at tt, +3.776 ns at ff; hold
  +0.072 ns at ff_n40C_1v95 in shift (``u_csr_bridge.core_rdata_q[10]`` to
  ``u_csr_bridge.csr_rdata[10]``) and +0.079 ns in func, +0.342 ns at ss;
  shift setup +19.371 ns at ss.
- slew: no pin over, worst 0.898 ns at ss (``_105744_/B1``); capacitance and
  fanout: no pin over.
- clock slew 147.92 ps at tt (``u_csr_bridge.bus_wdata[30]``), none of
  14,309 clock pins over; port-register skew of ``core_clk`` 0.369 ns at ss,
  0.223 ns at tt and 0.148 ns at ff, none of 3,162 port registers over;
  ``reg_clk`` 0.763 ns at ss (limit 1.2).
- antenna: no net breaks a rule. routing: 0 router violations, 0 of 116,223
  signal nets open, 0 shorts, none above met4. drc: 236 KLayout rules, 0
  markers (the SRAMs are the kit's black boxes). lvs: 621,812 instances,
  118,211 nets and 1,398 ports compared, no short or open.
- IR 0.042% (0.757 mV on VGND, 0.755 mV on VPWR); power 178.21 mW (67.67 mW
  in the SRAMs).
- 86,387 cells at sign-off's synthesis, 121,176 placed cells, cell area
  1,149,491 um2, wire length 8,573,594 um, 995,697 vias.
- gatesim 24 of 24, mutants 100% (control 95%), coverage lines 99.17%,
  branches 98.73%; bench throughput 2,542.1 MB/s, OPEN answer 7 cycles,
  buffer latency 4 cycles.

Before and after
----------------

==============================  ====================  ====================
Class                           signoff_9 (route_17)  signoff_10 (route_18)
==============================  ====================  ====================
setup at ss (ns)                +0.256                +0.260
hold at ff (ns)                 +0.072                +0.072
slew pins over at ss            0 (0.898 ns)          0 (0.898 ns)
clock slew at tt (ps)           147.92                147.92
port skew, core_clk at ss (ns)  0.768, 17 over        0.369, none over
port skew, core_clk at tt (ns)  0.403                 0.223
port skew, core_clk at ff (ns)  0.264                 0.148
port skew, reg_clk at ss (ns)   0.763                 0.763
antenna nets                    0                     0
routing, drc, lvs               passed                passed
verdict                         FAIL (clocks)         PASS
==============================  ====================  ====================

The worst port register of ``core_clk`` is now ``u_csr_bridge.core_rdata_q[14]``
(+0.369 ns at ss), which the routed repair did not touch; context 0's
prefetch and ``tp_rx_data`` registers lie within +0.11 ns of the mean.
