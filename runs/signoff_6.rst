signoff_6: sign-off of route_13, and release run 1.2
====================================================

signoff_6 is the sign-off part of ``make signoff FLOW_THREADS=12`` in a clean
clone of commit 0700f4f with an empty build folder (route_13,
runs/route_13.rst), run once and alone on the machine. The routed repair was
rejected by its own verdict, so the finish stage (69 s) and the hand-off
views came from route_13's detailed route, ``6_route.odb``. ``make
final-signoff`` then ran ``signoff run signoff/scm_top.toml -j 12 --out
build/signoff-full --record`` (1,706 s), followed by the project's own
checks, all started by that one command. ``signoff/pending`` was that of
commit 0700f4f, which still held route_8's rows.

Verdict
-------

::

    SIGNOFF FAIL scm_top (not signed off): 22 passed; failed: routing, drc, lvs, clocks, electrical; open: antenna; not applicable: lock, frozen, rebuilt, levels, faults, record

clocks and electrical failed only on their pending rows ("nothing fails under
the pending row scm_top:clocks: remove the row", and the same for
electrical): every other item under them passed, so both classes are closed
on this build. The rows are removed from ``signoff/pending`` after this run,
and rows for routing, drc and lvs are added.

Check lines (status, items passed of items)::

    PASS design 14/14       PASS size 2/2          PASS structure 7/7
    PASS bench 13/13        PASS equiv 6/6         PASS crossings 6/6
    PASS placement 4/4      OPEN antenna 0/1       PASS coverage 3/3
    PASS mutants 2/2        PASS gatesim 18/18     PASS parasitics 3/3
    FAIL electrical 19/20   PASS corners 12/12     PASS slack 45/45
    PASS grid 7/7           PASS power 4/4         PASS rtl 7/7
    PASS macros 7/7         PASS exceptions 3/3    FAIL clocks 16/17
    PASS constrained 19/19  PASS sdc 21/21         PASS ir 2/2
    FAIL lvs 9/10           FAIL routing 4/8       FAIL drc 3/5
    PASS goals 4/4

The misses (from the run's log):

- antenna: 15 nets over the ratio, worst ``_037420_`` on met3 at
  ``_112916_/C`` at 1,680.06 against 400, then ``net23334`` (1,016.82) and
  ``_058030_`` (974.69), both on met3.
- routing: ``rules/Metal_Spacing/met1`` 2 (``_041360_`` and ``_041361_`` at
  1465.980 975.120 um, ``_041900_`` and ``_041966_`` at 1456.305 999.940
  um), ``rules/Metal_Spacing/met2`` 2 (``_041284_`` at 1464.865 975.375 um),
  ``rules/Short/met2`` 1 and ``shorts`` 1 (``_041541_`` to ``_041542_`` at
  1468.090 961.360 um).
- drc: ``m1.2`` 4 at (1456.31, 999.94) and (1465.98, 975.12), ``m2.2`` 1 at
  (1465.00, 975.38).
- lvs: 1 short, ``_041541_`` with ``_041542_``.

All of them lie within about 12 x 40 um, where the detailed route after the
antenna diodes ended (runs/route_13.rst).

Figures of the passing classes: setup +0.098 ns at ss_100C_1v60
(``phy_tx_ready[5]`` to ``g_engine[5].u_engine.phy_tx_dword[18]``), hold
+0.058 ns at ff_n40C_1v95 in both modes; shift setup +18.615 ns at ss; worst
slew 0.838 ns at ss (``clock_leaf_26_2/A``), no slew, capacitance or fanout
miss; clock slew 134.94 ps at tt, none of 14,205 pins over; port skew of
``core_clk`` 0.474 ns at ss (none of 3,163 port registers over), of
``reg_clk`` 0.643 ns against 1.2; IR drop 0.042% (0.757 mV); power 177.86 mW;
cell area 1,141,300 um2. runs/signoff.csv holds the 16 recorded figures.

The project's own checks, in the same command::

    signoff      FAIL  1706 s
    scan         PASS  227 s
    xcheck       PASS  13 s
    compliance   PASS  1 s
    floorplan    PASS  29 s
    lef-keepout  PASS  0 s
    timing-model PASS  114 s
    clock-report PASS  113 s

and the command's target line ``SIGNOFF TARGET FAIL: signoff``.

Before and after
----------------

=============================  ====================  ====================  ====================
Class                          clean build of        signoff_4 (route_8,   signoff_6 (route_13,
                               3e97d10               97f9a6f)              0700f4f)
=============================  ====================  ====================  ====================
setup at ss (ns)               +0.056                +0.195                +0.098
hold at ff (ns)                +0.055                +0.028                +0.058
antenna nets                   281                   273                   15
slew at ss                     3 pins, worst         2 pins, 1.245 ns      none, worst 0.838 ns
                               1.10 ns
clock slew at tt               166.82 ps, 10 pins    153.33 ps, 1 pin      134.94 ps, none
port-register skew at ss       0.600 ns, 21 over     0.509 ns, 5 over      0.474 ns, none over
routing, DRC deck, LVS         clean                 clean                 5 router-rule and 5
                                                                           deck errors, 1 short,
                                                                           in one cluster
=============================  ====================  ====================  ====================

Release run (release_3)
-----------------------

``signoff run signoff/scm_top.toml --release -j 8 --out
build/signoff-release`` on route_13's build, in the same clone, so with the
pending list of commit 0700f4f (about 31 minutes, started once the sign-off
run had ended, beside the project's last checks of the same build)::

    SIGNOFF FAIL scm_top (not signed off): 23 passed; failed: routing, antenna, drc, lvs, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars nothing may be open, so antenna fails there. clocks
and electrical failed only on the stale rows of that pending list, as in
signoff_6 (every other item passed); routing, drc and lvs failed on the same
cluster of five errors and one short. Every other check passed, the record
of runs/signoff.csv (18 of 18) among them.

Check lines::

    PASS design 14/14       PASS size 2/2          PASS structure 7/7
    PASS bench 13/13        PASS equiv 6/6         PASS placement 4/4
    PASS grid 7/7           PASS coverage 3/3      PASS crossings 6/6
    FAIL antenna 0/1        PASS gatesim 18/18     PASS macros 7/7
    PASS mutants 2/2        PASS power 4/4         PASS rtl 7/7
    PASS parasitics 3/3     FAIL electrical 19/20  PASS slack 45/45
    PASS corners 12/12      PASS ir 2/2            PASS constrained 19/19
    FAIL clocks 16/17       PASS exceptions 3/3    PASS sdc 21/21
    FAIL lvs 9/10           FAIL routing 4/8       FAIL drc 3/5
    PASS goals 4/4          PASS record 18/18

release_3b is the same release run on the same build with the pending list
of commit 06c499e copied into the build's clone (``--out
build/signoff-release-2``, ``-j 12``, about 40 minutes, alone)::

    SIGNOFF FAIL scm_top (not signed off): 25 passed; failed: routing, antenna, drc, lvs; not applicable: lock, frozen, rebuilt, levels, faults

With the stale rows gone, clocks and electrical passed; what fails are the
routing cluster (routing, drc, lvs) and the 15 antenna nets.
