signoff_7: sign-off of route_15, and release run 1.3
====================================================

route_15 is the build of runs/route_14.rst: route_14's stages up to the
detailed route (``make signoff FLOW_THREADS=12`` in a clean clone of commit
9554bb5 with an empty build folder), then, in a clone of commit 8d8e03d over
a copy of that build folder, the routed repair (candidate ``7_eco_fix``
taken), the finish stage (86 s), the views and the project's checks. Before
its sign-off began, the clone took commit 375538e, which only empties
``signoff/pending``.

That first ``make signoff`` in route_15's clone ran its sign-off beside the
first release run (release_4a, below). The machine ran out of memory, and
the kernel stopped the ``make final-signoff`` process (11 GB) after its
``sdc`` check, so that sign-off wrote no report; the project's checks that
followed it all passed (scan 427 s, xcheck, compliance, floorplan,
lef-keepout, timing-model 129 s, clock-report 140 s). signoff_7 is the second
``make signoff FLOW_THREADS=12`` in the same clone at 375538e, alone on the
machine: make found every stage up to date and ran ``signoff run
signoff/scm_top.toml -j 12 --out build/signoff-full --record`` and the
project's checks again.

Verdict
-------

::

    SIGNOFF PASS scm_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``make signoff`` ended ``SIGNOFF TARGET PASS``: sign-off (2,449 s) and every
project check passed, scan 468 s, xcheck 19 s, compliance, floorplan 38 s,
lef-keepout, timing-model 139 s (144 arcs, worst ``csr_ack`` 11.8 ps at ss)
and clock-report 147 s.

Check lines of release_4a (status, items passed of items), on the same
build with the same pending list::

    PASS design 14/14       PASS size 2/2          PASS structure 7/7
    PASS bench 13/13        PASS equiv 6/6         PASS crossings 6/6
    PASS antenna 1/1        PASS placement 4/4     PASS coverage 3/3
    PASS grid 7/7           PASS gatesim 18/18     PASS macros 7/7
    PASS mutants 2/2        PASS power 4/4         PASS rtl 7/7
    PASS parasitics 3/3     PASS electrical 19/19  PASS corners 12/12
    PASS slack 45/45        PASS constrained 19/19 PASS clocks 16/16
    PASS exceptions 3/3     PASS sdc 21/21         PASS ir 2/2
    PASS lvs 10/10          PASS routing 6/6       PASS drc 3/3
    PASS goals 4/4          FAIL record 17/18

release_4a's one miss was the record: ``excepted_endpoints: 18938, recorded
as 18904 (within 0.02)``, since runs/signoff.csv in the clone was still
route_13's. The ``--record`` of signoff_7 wrote it anew (runs/signoff.csv).

Figures
-------

From release_4a's report (signoff_7 reads the same build):

- setup +0.269 ns at ss_100C_1v60 (``g_engine[0].u_engine.lookup_req`` to
  ``u_alloc.lookup_match[3]``); hold +0.060 ns at ff_n40C_1v95 in both modes
  (``g_context[0].u_context.read_address[4]`` to the SRAM's ``addr1[4]``),
  +0.206 ns at ss and +0.087 ns at tt; shift setup +19.321 ns at ss.
- slew: no pin over, worst 0.911 ns at ss (``_109494_/Y``); capacitance and
  fanout: no pin over.
- clock slew 136.73 ps at tt, none of 14,205 clock pins over; port-register
  skew of ``core_clk`` 0.477 ns at ss (none of 3,163 over), 0.254 ns at tt,
  0.175 ns at ff; ``reg_clk`` 0.604 ns at ss (limit 1.2).
- antenna: no net breaks a rule. routing: 0 router violations, 0 of 115,687
  signal nets open, 0 shorts, none above met4. drc: 236 KLayout rules, 0
  markers (the SRAMs are the kit's black boxes; density not checked). lvs:
  623,365 instances, 117,654 nets and 1,398 ports compared, no short or open.
- IR 0.042% (0.757 mV on VGND, 0.754 mV on VPWR), grid fed over every met5
  strap; power 177.89 mW (67.65 mW in the SRAMs).
- cell area 1,140,768 um2, 121,090 placed cells, wire length 8,543,113 um,
  996,904 vias.

Before and after, by class
--------------------------

=============================  ====================  =====================  ======================
Class                          clean build 3e97d10   signoff_6 (route_13)   signoff_7 (route_15)
=============================  ====================  =====================  ======================
setup at ss (ns)               +0.056 (routed)       +0.098                 +0.269
hold at ff (ns)                +0.055 (routed)       +0.058                 +0.060
slew pins over at ss           3                     0 (0.838 ns)           0 (0.911 ns)
clock slew at tt (ps)          166.82, 10 pins over  134.94                 136.73
port skew, core_clk at ss (ns) 0.600, 21 over        0.474                  0.477
antenna nets                   281                   15                     0
routing, drc, lvs              passed                5 errors, 1 short      passed
=============================  ====================  =====================  ======================

Release run
-----------

release_4a: ``signoff run signoff/scm_top.toml --release -j 8 --out
build/signoff-release`` on route_15, started when its views were written,
beside the first sign-off of the build (2,150 s for drc, the longest check)::

    SIGNOFF FAIL scm_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

release_4b: the same command after signoff_7 had written runs/signoff.csv
(the file committed with these records), started beside the project checks
of signoff_7's ``make signoff`` and ending alone (about 35 min)::

    SIGNOFF PASS scm_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
