signoff_4: sign-off of route_8
===============================

signoff_4 is the sign-off part of ``make signoff FLOW_THREADS=12`` in a clean
clone of commit 97f9a6f with an empty build folder (route_8,
runs/route_8.rst). The routed repair (eco_8) was rejected by its own verdict,
so the finish stage (81 s) and the hand-off views came from route_8's
detailed route, ``6_route.odb``. ``make final-signoff`` then ran ``signoff
run signoff/scm_top.toml -j 12 --out build/signoff-full --record`` (2,031 s),
alone on the machine, followed by the project's own checks, all started by
that one command. ``signoff/pending`` was that of commit 97f9a6f, which still
named signoff_3's misses.

Verdict
-------

::

    SIGNOFF FAIL scm_top (not signed off): 24 passed; failed: slack; open: antenna, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Slack failed only because ``signoff/pending`` still held its row from
signoff_3 ("nothing fails under the pending row scm_top:slack: remove the
row"): every setup and hold item passed, so the slack class is closed on this
build. The row is removed in commit e7b6469.

Check lines (status, items)::

    PASS design 14/14       PASS size 2/2          PASS structure 7/7
    PASS bench 13/13        PASS equiv 6/6         PASS crossings 6/6
    PASS placement 4/4      OPEN antenna 0/1       PASS mutants 2/2
    PASS coverage 3/3       PASS gatesim 18/18     OPEN electrical 17/19
    PASS parasitics 3/3     PASS corners 12/12     FAIL slack 45/46
    PASS grid 7/7           PASS macros 7/7        PASS power 4/4
    PASS rtl 7/7            PASS constrained 19/19 OPEN clocks 13/16
    PASS exceptions 3/3     PASS sdc 21/21         PASS ir 2/2
    PASS lvs 10/10          PASS routing 6/6       PASS drc 3/3
    PASS goals 4/4

The misses:

- electrical: slew at ss_100C_1v60 on 2 pins in both modes, one net:
  ``u_csr.below_q[0]`` SCE and ``ANTENNA_2944`` on it, 1.245 ns against the
  SDC's 1.0 ns.
- clocks: clock slew at tt_025C_1v80 153.33 ps against 150 on 1 of 14,205
  pins in both modes, ``g_engine[0].u_engine.connected`` CLK (the one-register
  leaf that eco_8 split at 0.245 ns at the slow corner); port skew in
  ``func`` at ss_100C_1v60 0.5091 ns against 0.5, 5 of 3,162 port registers
  over, worst ``g_context[4].u_context.tp_rx_data[9]`` at 6.316 ns against the
  mean of 5.807 ns.
- antenna: 273 nets break the rule, the first listed ``_005481_`` on met2 at
  401.43 against 400.

Figures (runs/signoff.csv, written by this run): synthesized cells 86,005,
placed cells 120,592, cell area 1.1289e6 um2, power 177.62 mW, IR drop
0.042% (0.757 mV), wire 8.5451e6 um, 990,869 vias, utilisation 51.73%, worst
setup slack +0.195 ns (func, ss_100C_1v60), worst hold slack +0.028 ns (func
and shift, ff_n40C_1v95), clock latency 6.283 ns, clock skew 1.239 ns, clock
slew 153.33 ps. Hold in shift: +0.209 ns at ss, +0.092 ns at tt, +0.028 ns at
ff.

Against signoff_3
-----------------

=============================================  ===============  ===============
class                                          signoff_3        signoff_4
=============================================  ===============  ===============
setup WNS, func, ss_100C_1v60 (ns)             -0.107           +0.195
hold WNS, worst mode and corner (ns)           -0.432 (shift)   +0.028
slew pins over the limit, ss_100C_1v60         15               2
capacitance pins over the limit, ss            0                0
antenna nets                                   267              273
clock slew at tt_025C_1v80 (ps, pins)          934.34 (66)      153.33 (1)
port skew, func, ss (ns)                       1.082            0.509
router violations and DRC deck                 0, deck clean    0, deck clean
LVS                                            matched          matched
checks with real misses                        5                3
=============================================  ===============  ===============

Both runs signed off the detailed route without a routed repair. The
difference is the clock tree stage of commit 97f9a6f: the far reg_clk and
SRAM clock wires are buffered before routing, the crossing has hold repair
in every stage, early port leaves are delayed and late clock gates moved up
the tree (runs/route_8.rst).

signoff_5: the same route with the pending list of e7b6469
----------------------------------------------------------

After eco_9 was rejected (runs/route_8.rst), ``make signoff FLOW_THREADS=12``
ran again in the same clone, brought to commit e7b6469: the finish stage took
route_8's ``6_route.odb`` again (85 s), the views were written anew, and the
same sign-off command ran alone, with the pending list of e7b6469 (the slack
row removed, the other rows restated with signoff_4's figures). It ended::

    SIGNOFF OPEN scm_top (not signed off): 25 passed; open: antenna, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

No check failed; the three open classes are exactly the pending rows, each
with its figure, cause and attempts. Check lines (status, items)::

    PASS design 14/14       PASS size 2/2          PASS structure 7/7
    PASS bench 13/13        PASS equiv 6/6         PASS placement 4/4
    OPEN antenna 0/1        PASS coverage 3/3      PASS mutants 2/2
    PASS gatesim 18/18      PASS crossings 6/6     PASS grid 7/7
    PASS macros 7/7         PASS power 4/4         PASS ir 2/2
    PASS parasitics 3/3     OPEN electrical 17/19  PASS corners 12/12
    PASS slack 45/45        PASS rtl 7/7           PASS exceptions 3/3
    PASS constrained 19/19  OPEN clocks 13/16      PASS sdc 21/21
    PASS lvs 10/10          PASS routing 6/6       PASS drc 3/3
    PASS goals 4/4

The misses and every figure in runs/signoff.csv are signoff_4's, to the last
digit (the two runs' records are identical).

The project's own checks, started by the same command after sign-off, all
passed again (scan 386 s, xcheck 15 s, compliance 1 s, floorplan 34 s,
lef-keepout 1 s, timing-model 163 s, clock-report 162 s). The target's
summary then listed the sign-off line as PASS and ended "SIGNOFF TARGET
PASS", because it judged the tool by its exit status, which is 0 on an OPEN
verdict. The target now takes the tool's own verdict line and passes only on
SIGNOFF PASS (flow/checks.mk; tried by hand on signoff_5's log, which it
reads as OPEN and failed, on a SIGNOFF PASS line and on an empty log, which
it reads as FAIL).

Release run 1.1
---------------

``signoff run signoff/scm_top.toml --release -j 8 --out
build/signoff-release`` ran on the same build after signoff_5's sign-off had
finished, beside the project's own checks (about 43 minutes). It ended::

    SIGNOFF FAIL scm_top (not signed off): 26 passed; failed: antenna, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars nothing may be open, so the three classes on the
pending list fail, with signoff_5's figures; every other check passed, slack
(45 of 45), routing (6 of 6), LVS (10 of 10), the DRC deck (3 of 3) and the
record of runs/signoff.csv (18 of 18) among them. This is release 1.1: the
block goes out from route_8's detailed route, not signed off, with those
three classes open.
