signoff_9: sign-off of route_17
===============================

route_17 (runs/route_17.rst) is ``make signoff FLOW_THREADS=12`` in a clean
clone of commit 42148f8, whose checkout was moved forward to 78ea2c2 (bench
and documents only) before its sign-off stage. signoff_9 is the sign-off
inside that command, ``signoff run signoff/scm_top.toml -j 12 --out
build/signoff-full --record`` (2,543 s), with no pending list (there was
none at 78ea2c2). signoff_9b is the same command with ``--out
build/signoff-open`` on the same build after the pending row below was
committed (356c0f0), beside the last project checks of the make.

Verdict
-------

signoff_9::

    SIGNOFF FAIL scm_top (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

The one failing item::

    fail port_skew/func/ss_100C_1v60/core_clk: 0.76763 ns (at most 0.5), g_context[0].u_context.prefetch[80]$_DFFE_PP_/CLK at 6.391, mean 5.623; 17 of 3162 port registers over

signoff_9b, with that item on the pending list::

    SIGNOFF OPEN scm_top (not signed off): 27 passed; open: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed, among them gatesim (24 of 24: all twelve bench
entries on the synthesized and the final netlist from four starts each),
placement (the die at 3,197.46 x 2,137.92 um, inside the locked bounds),
mutants (100%, control 95%, one equivalent survivor) and coverage (lines
99.17%, branches 98.73%). signoff_9b's ``--record`` wrote runs/signoff.csv,
the file committed with these records.

Figures
-------

From signoff_9's report (``build/signoff-full/report.json``):

- setup +0.256 ns at ss_100C_1v60 (``g_engine[0].u_engine.lookup_req`` to
  ``u_alloc.lookup_match[61]``), +2.933 ns at tt, +3.776 ns at ff; hold
  +0.072 ns at ff_n40C_1v95 in shift (``u_csr_bridge.core_rdata_q[10]`` to
  ``u_csr_bridge.csr_rdata[10]``) and +0.079 ns in func, +0.342 ns at ss;
  shift setup +19.371 ns at ss.
- slew: no pin over, worst 0.898 ns at ss (``_105744_/B1``); capacitance and
  fanout: no pin over.
- clock slew 147.92 ps at tt, none of 14,309 clock pins over; port-register
  skew of ``core_clk`` 0.768 ns at ss (17 of 3,162 over), 0.403 ns at tt and
  0.264 ns at ff; ``reg_clk`` 0.763 ns at ss (limit 1.2).
- antenna: no net breaks a rule. routing: 0 router violations, 0 of 116,221
  signal nets open, 0 shorts, none above met4. drc: 236 KLayout rules, 0
  markers (the SRAMs are the kit's black boxes). lvs: 621,813 instances,
  118,209 nets and 1,398 ports compared, no short or open.
- IR 0.042% (0.757 mV on VGND, 0.755 mV on VPWR); power 178.21 mW (67.67 mW
  in the SRAMs).
- 86,387 cells at sign-off's synthesis, 121,173 placed cells, cell area
  1,149,464 um2, wire length 8,574,178 um, 995,610 vias.

Before and after
----------------

==============================  ====================  ====================
Class                           signoff_8 (route_16)  signoff_9 (route_17)
==============================  ====================  ====================
setup at ss (ns)                +0.181                +0.256
hold at ff (ns)                 +0.073                +0.072
slew pins over at ss            0 (0.862 ns)          0 (0.898 ns)
clock slew at tt (ps)           137.29                147.92
port skew, core_clk at ss (ns)  0.455                 0.768, 17 over
antenna nets                    0                     0
routing, drc, lvs               passed                passed
bench entries                   9                     12
==============================  ====================  ====================

The port skew is the one miss. The late registers are context 0's prefetch
and ``tp_rx_data`` registers near y 1,500 to 1,590 um, clocked through the
tree stage's far-register chains ``clock_leaf_19`` to ``clock_leaf_21``,
whose first buffers are fed from the gated tree's leaves near y 840 to
865 um while the gate itself sits at y 1,118 um. The tree stage's estimates
left them 0.68 to 0.70 ns late after its edits, and routing kept them late.
The same registers read 0.403 ns at tt and 0.264 ns at ff, inside the limit.
Not checked: the release bars, which admit nothing open, were not run on
this build.
