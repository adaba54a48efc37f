signoff_3: the closure run's sign-off, and release run 1.0
==========================================================

signoff_3 is the sign-off part of ``make signoff FLOW_THREADS=12`` in a clean
clone of commit cb8b148 with an empty build folder, brought to commit a1288f4
before its routed repair ran (runs/route_7.rst says how, and that the stages
before the repair ran on the same inputs). The routed repair (eco_5) was
rejected by its own verdict, so the finish stage (fill, GDS, 90 s) and the
hand-off views (about 6 minutes) came from route_7's detailed route,
``6_route.odb``. ``make final-signoff`` then ran ``signoff run
signoff/scm_top.toml -j 12 --out build/signoff-full --record`` (2,186 s),
followed by the project's own checks, all started by that one command.
``signoff/pending`` was that of commit a1288f4, which still named signoff_2's
misses.

A release run (``signoff run ... --release -j 3``) was started beside it once
the views were written. The machine then ran out of memory: the kernel killed
one of sign-off's routing tile sessions (11.7 GB), and the routing check
reported an error in place of a result. The release run was stopped, the
routing check was run again without it (below, beside the project's checks),
and the release run was made again on its own after the project's checks had
finished.

Verdict
-------

::

    SIGNOFF FAIL scm_top (not signed off): 22 passed; failed: lvs; open: routing, antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

LVS matched; it failed only because ``signoff/pending`` still held its row
from signoff_2 ("nothing fails under the pending row scm_top:lvs: remove the
row"). The DRC deck passed on the GDS (0 violations). The lock item is not
applicable in a clean clone, where the lock folder is absent.

Check lines (status, items)::

    PASS design 14/14       PASS size 2/2          PASS structure 7/7
    PASS bench 13/13        PASS equiv 6/6         PASS crossings 6/6
    PASS coverage 3/3       PASS mutants 2/2       PASS gatesim 18/18
    PASS placement 4/4      OPEN antenna 0/1       PASS grid 7/7
    PASS power 4/4          PASS macros 7/7        OPEN electrical 17/19
    PASS parasitics 3/3     PASS corners 12/12     OPEN slack 41/45
    PASS rtl 7/7            PASS exceptions 3/3    OPEN clocks 12/16
    PASS constrained 19/19  PASS ir 2/2            PASS sdc 21/21
    OPEN routing 5/6        FAIL lvs 10/11         PASS drc 3/3
    PASS goals 4/4

The misses:

- slack: setup in ``func`` at ss_100C_1v60 -0.107 ns on 3 endpoints (0.211
  ns in all), the bounded ``reg_clk`` to ``core_clk`` crossing from
  ``u_csr_bridge.bus_addr[0]`` to ``u_csr.bus_rdata[11]``; hold in ``shift``
  at every corner (ss -0.432, tt -0.384, ff -0.283 ns; 12, 16 and 20
  endpoints) from ``u_csr_bridge.core_rdata_q[6]`` to
  ``u_csr_bridge.csr_rdata[6]``. The route stage read the same setup
  (-0.104 ns); the only shift-mode hold repair of the flow is in the routed
  repair, which was rejected.
- electrical: slew at ss_100C_1v60 on 15 pins in both modes, worst the clock
  pins of ``u_csr_bridge.csr_rdata[20]`` and ``[19]`` at 1.313 ns against the
  SDC's 1.0 ns.
- clocks: clock slew at tt_025C_1v80 934.34 ps against 150 on 66 pins, worst
  ``u_csr_bridge.csr_rdata[20]``, in both modes; port skew in ``func`` 1.082
  ns at ss_100C_1v60 (121 of 3,163 port registers over the 0.5 ns window) and
  0.572 ns at tt_025C_1v80 (1 register), worst ``u_csr.address[473]`` at
  6.973 ns against the mean of 5.892 ns. runs/route_7.rst (probe_7) gives the
  causes.
- antenna: 267 nets break the rule, the first listed ``_002000_`` on met1 at
  448.42 against 400.
- routing: the error above, not a routing fault. ``signoff run
  signoff/scm_top.toml --only routing -j 3 --out build/signoff-routing`` on
  the same build afterwards (428 s, beside the project's checks) passed every
  real item (6 of 7); its one failure was the stale pending row of signoff_2's
  shorts ("nothing fails under the pending row scm_top:routing: remove the
  row"). So the router's checker finds no violation on route_7, as the DRC
  deck does.

Figures (runs/signoff.csv, written by this run): synthesized cells 86,005,
cell area 1.1246e6 um2, power 176.54 mW, IR drop 0.042% (0.757 mV), wire
8.5422e6 um, 989,273 vias, utilisation 51.66%, worst setup slack -0.107 ns,
worst hold slack -0.432 ns (shift), clock latency 6.248 ns, port skew 1.082
ns, clock slew 934.34 ps.

The project's own checks, started by the same command after sign-off:

::

    scan         PASS  372 s   eight chains shifted on the final database, aligned and skewed clocks
    xcheck       PASS   14 s   four-state reset simulation of the final netlist
    compliance   PASS    1 s   120,155 instances of 138 masters, none outside the list
    floorplan    PASS   33 s
    lef-keepout  PASS    0 s
    timing-model PASS  140 s   144 arcs (48 a corner) within 0.02 ns, worst +0.0101 ns
    clock-report PASS  127 s   doc/integration.rst, Clocks

Against signoff_2
-----------------

=============================================  ===============  ===============
class                                          signoff_2        signoff_3
=============================================  ===============  ===============
setup WNS, func, ss_100C_1v60 (ns)             -0.327           -0.107
hold WNS, worst mode and corner (ns)           -0.356 (shift)   -0.432 (shift)
slew pins over the limit, ss_100C_1v60         37               15
capacitance pins over the limit, ss            1                0
antenna nets                                   261              267
clock slew at tt_025C_1v80 (ps, pins)          576.38 (67)      934.34 (66)
port skew, func, ss (ns)                       0.572            1.082
router shorts and DRC deck                     2 shorts         0, deck clean
LVS                                            failed (shorts)  matched
checks with real misses                        6                5
=============================================  ===============  ===============

Both runs signed off the detailed route without a routed repair, whose
verdict rejected it each time. The route itself is cleaner than route_5's
(no short, no capacitance pin), but its clock tree is not: the ``reg_clk``
leaf of ``u_csr_bridge.csr_rdata`` reads 934 ps at tt, and the early context
leaves and one late gated tree widen the port skew.

Release run 1.0
---------------

``signoff run signoff/scm_top.toml --release -j 8 --out
build/signoff-release`` ran alone on route_7's build after ``make signoff``
had finished, in the clone brought to commit 26001e7, whose pending list is
signoff_3's misses (routing and LVS rows removed). It took about 40 minutes and
ended::

    SIGNOFF FAIL scm_top (not signed off): 25 passed; failed: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars nothing may be open, so the four classes on the
pending list fail; every other check passed, routing (6 of 6 items), LVS (10
of 10), the DRC deck and the record of runs/signoff.csv (18 of 18) among
them. This is release 1.0: the block goes out from route_7's detailed route,
not signed off, with those four classes open.
