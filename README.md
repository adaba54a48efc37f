# Hinnoya-SCM

Hinnoya-SCM is the SAS wide-port connection manager of an SSD controller. It
sits between the link layers of eight 3 Gb/s phys (two wide ports of four) and
the transport layer, answers and sends OPEN address frames, orders competing
opens by the SAS rules, binds every connection to a phy and one of eight
transport contexts, and moves frame dwords through two 8 x 8 crossbars. Each
context receives into its own 512 x 32 SRAM. The block, `scm_top`, is built for
sky130hd with a restricted cell list at 80 MHz.

![scm_top, routed](doc/scm_top_routed.png)

The picture (made by scripts/layout_image.py, the command of `make image`,
from the final database of route_22, the build of signoff_12) shows the cells
of the routed block, without its wires: the eight SRAMs in two columns
(contexts 0 to 3 in the west column and 4 to 7 in the east one, south to
north, hatched), flops coloured by unit (engines blue, contexts green,
crossbars orange, arbiter and allocator red, register block and resets
purple; gates are grey, since flattening leaves them no unit name), and the
fuse-bank keep-out (hatched) at the north-east corner.

## Status

The RTL is frozen: from here an RTL change needs a reason from a report, a
review or a failing test. The outline is frozen with it, as a core of
3,177.22 x 2,116.16 um (6,723,506 um2) inside a die of 3,197.46 x 2,137.92 um
(6,835,914 um2), which the flow takes as given and the floorplan check
compares with every build. The cells of this RTL (0.669 mm2, 0.090 mm2 more
for the scan flops and 2.276 mm2 of SRAMs) fill 45.14% of that core.

The RTL, the testbench, the protocol models and the flow to GDS and the
hand-off views are in place. All twelve bench entries pass, and line and
branch coverage and the mutant score meet sign-off's bars. This build
includes seven repairs, six of them with a bench run that fails without
them: the engine waits for the answer to its own BREAK (up to a break timeout of
1 ms), waiting outbound requests meet in every allocation in key order, a
register access that meets an address ranking waits for it instead of
failing, no RRDY follows our CLOSE, PHY_ERR counts every event of a cycle, an
OPEN whose SOAF comes in the first cycle of link up is answered. The
seventh fixes the outline, and `make floorplan-case` shows the floorplan
check failing on a moved die edge (doc/test_plan.rst; runs/route_17.rst).

Every figure below comes from the build route_22 and its sign-off
signoff_12 (runs/route_22.rst), unless a row names another run: `make
signoff` with its defaults (`FLOW_THREADS` 8), run once in a clean clone of
commit 9144153 with an empty build folder, every stage, view, project check
and the sign-off from that one command, with an empty pending list. Later
commits change only this README, the documents and the run records, which
no stage reads. signoff_12 ended:

    SIGNOFF PASS scm_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and `make signoff` ended `SIGNOFF TARGET PASS`, with every project check
passing on the final database (scan, xcheck, compliance, floorplan,
lef-keepout, timing-model, clock-report).

No release run (`--release`) has been made on route_22. The last release
is 1.5, from route_18 (Releases); doc/integration.rst gives that build's
figures, and runs/route_22.rst gives route_22's clock report.

Closed on this build, by sign-off: setup and hold in both modes at every
corner (setup +0.203 ns at ss, hold +0.079 ns at ff), slew and capacitance
(worst slew 0.910 ns at ss against 1.0), clock slew (140.73 ps at tt against
150), the port-register skew of `core_clk` (0.484 ns at ss, 0.302 ns at tt,
0.205 ns at ff, against 0.5) and of `reg_clk` (1.014 ns at ss, against
1.2), antenna (no net over the ratio), routing (no router violation, no
short, no open), the DRC deck (0 markers; the SRAMs are the kit's black
boxes) and LVS (622,761 instances compared, no short or open), IR drop,
power, the outline (die 3,197.46 x 2,137.92 um, inside the locked bounds)
and every other sign-off check.

The routed repair of 9144153 mends what the route still misses (router
violations, nets over the antenna ratio), feeds far register groups below a
clock gate anew where their clock path detours, and moves a port register
that the route leaves late beyond its clock's window (less a 20 ps guard)
one tree level up, to the net ahead of its leaf's buffer, keeping the move
only where it gains room (doc/plan.rst). On route_22 it
found a route with one router violation, four nets over the antenna ratio
and four port registers beyond `core_clk`'s window (least room -0.003 ns
on its own extraction); it fed two far register
clusters anew, mended the rest in two new route sessions (the first run
twice after DRT-1231), and left no port register outside the window, with
16 ps of room on its own extraction. The move found no late register to
take up. The margin is thin: sign-off read the same register,
`g_context[0].u_context.prefetch[80]`, 16 ps inside the window
(0.48361 ns).

Repeatability: the flow's results do not repeat to the byte even at a fixed
thread count. route_22b, a second clean build of 9144153 started beside
route_22 and stopped in its detailed route, had the same scan database but
a different placement, and a different global route (setup +0.188 ns
against +0.158 ns after its repair); route_19 and route_20, two clean
builds at eight threads from the same files up to placement, also differed
from placement on (runs/route_20.rst). route_21, a clean build
of 05f2e15 (the commit before the port-register move), ended `SIGNOFF FAIL`
on one port register 24 ps outside `core_clk`'s window at ss (0.52478 ns,
`u_alloc.g_copy[0].g_entry[13].address_q[6]`, 1 of 3,163) (runs/route_21.rst).
A build other than route_22 may therefore come out differently; only
route_22 has been signed off at 9144153.

The SRAMs stand in two columns along the west and east edges, with the logic
in the middle under soft placement blockages over both columns and a
placement density of 0.30 (runs/groute_10.rst, runs/groute_13.rst). The
closure flow corrects the slow corner's wire capacitance by 1.18 against an
earlier build's extraction (runs/correlation_1.rst), repairs slew and
capacitance with margins of 30% with the scan controls free, splits nets at
600 um in placement and 520 um from the tree stage on, keeps 0.4 ns of setup
margin, holds each SRAM's read registers beside its read data pins through
placement, ends each scan chain next to its `scan_out` pin, puts diodes in at
global route and repairs setup and hold once more after them, and places
diodes after route parts 3 and 4 of the detailed route, each routed in a new
session. Its clock tree stage buffers long SRAM clock
wires and far leaf registers, delays early port leaves, moves late clock
gates and far groups up the tree, holds clock pins to 0.22 ns at ss, and
every stage's hold repair includes the `core_clk`/`reg_clk` crossing for the
shift mode; its routed repair is described above (doc/plan.rst;
runs/cts_7.rst, runs/route_13.rst, runs/route_14.rst, runs/route_18.rst,
runs/route_21.rst, runs/route_22.rst).

What is still open, outside the targets: the margin of `core_clk`'s port
skew on route_22 (16 ps at ss) and the repeatability above; the first new
route session of the routed repair stopped on DRT-1231 on route_21 and on
route_22 and ran again from its saved database (about 15 minutes each time),
and a session that stops on another error (DRT-0206 on a stand-in route in
feed_test3) leaves the repair without a candidate, so that the finish stage
takes the detailed route as it is; the tree stage still builds the
far-register chains from their leaf's buffer, and only the routed repair
re-feeds the gated ones; `reg_clk`'s groups near the register port keep
their detours (up to 1,471 um on route_22), inside `reg_clk`'s window;
`core_clk`'s register skew at ss is 1.828 ns on route_22 (1.063 ns on
route_18), not a sign-off item, and which registers come late was not
looked into; each part of the detailed route and the routed repair's first
session clear and route again the reset nets on flops' `RESET_B` pins (520
on route_22), which lengthens each session and leaves a few new nets over
the antenna ratio each time; the tree stage's halfway root-wire buffer
ahead of context 4's far register groups; the detailed route stage's own
summary reads the SDC before the extracted parasitics.

| Target (specification) | Measured | Status | Run, commit |
|---|---|---|---|
| sign-off at `scm_top` from one build of one commit | `SIGNOFF PASS` (28 passed), from a clean `make signoff` with its defaults; project checks all pass | met | signoff_12 on route_22, 9144153 |
| throughput, at least 2,400 MB/s | 2,542.1 MB/s | met | bench `test=workload` in signoff_12, 9144153 |
| OPEN answer, at most 9 cycles | 7 cycles | met | bench `test=workload` in signoff_12, 9144153 |
| phy dword to buffer, at most 4 cycles | 4 cycles | met | bench `test=workload` in signoff_12, 9144153 |
| core_clk 80 MHz at ss_100C_1v60 | setup WNS +0.203 ns | met | signoff_12 on route_22, 9144153 |
| hold at ff_n40C_1v95 | +0.079 ns in func and in shift (+0.392 ns at ss, +0.165 ns at tt) | met | signoff_12 on route_22, 9144153 |
| scan shift 20 MHz | shift setup +18.736 ns at ss, hold met (row above); the shift simulation through all eight chains passes on the routed netlist | met | signoff_12 and `final-scan` on route_22, 9144153 |
| starting utilization 45% | 45.14% of the frozen core | met | floorplan report of route_22, 9144153 |
| outline 3:2, fixed at freeze | die 3,197.46 x 2,137.92 um, core 3,177.22 x 2,116.16 um (1.501) | met | signoff_12 and `final-floorplan` on route_22, 9144153 |
| eight balanced chains | 1,788 or 1,789 scan flops each | met | `final-scan` on route_22, 9144153 |
| zero cells outside the list | 121,580 instances of 140 masters, none outside the list | met | compliance report of route_22, 9144153 |
| routing on met1 to met4 | no router violation, no short or open, no net above met4; DRC deck 0 markers; LVS clean; no net over the antenna ratio | met | signoff_12 on route_22, 9144153 |
| slew at most the SDC's 1.0 ns (sign-off limit) | worst 0.910 ns at ss (`_110360_/B1`), no pin over | met | signoff_12 on route_22, 9144153 |
| clock slew at most 150 ps at tt (sign-off limit) | 140.73 ps, none of 14,309 clock pins over | met | signoff_12 on route_22, 9144153 |
| port-register skew at most 0.5 ns (sign-off limit) | `core_clk` 0.484 ns at ss, 0.302 ns at tt, 0.205 ns at ff, none of 3,162 port registers over; `reg_clk` 1.014 ns at ss (limit 1.2) | met, 16 ps of margin at ss | signoff_12 on route_22, 9144153 |
| static IR drop 3% per rail | 0.042% (0.757 mV), with the grid fed over every met5 strap (no pad points given); power 177.88 mW | met, weakly judged | signoff_12 on route_22, 9144153 |
| about 38,000 cells | 86,838 synthesized (86,387 at sign-off's own synthesis) | over; N_CTX = 8 kept (runs/synth_cells.rst) | synthesis of route_22, 9144153 |

Closed: every row above, on route_22, but the cell count, which is over by
choice. Open: the items listed above, outside the targets.

Timing rests on the SRAM's typical-only timing model, which the flow derates
by 10% at every corner.

## Releases

### Release 1.5

Release 1.5 is the build route_18 (Status, above; runs/route_18.rst,
runs/signoff_10.rst): route_17's stages up to the detailed route (`make
signoff FLOW_THREADS=12` in a clean clone of commit 42148f8 with an empty
build folder), and the routed repair, finish stage, views, project checks
and sign-off (signoff_10) from `make signoff FLOW_THREADS=12` in a clean
clone of commit 22e4ebb, with an empty pending list. Its release run,
`signoff run signoff/scm_top.toml --release -j 8 --out build/signoff-release`
on that build with the clone at a9b00f4, which commits signoff_10's
runs/signoff.csv (release_6, after signoff_10, beside the last project
checks of its `make signoff`), ended:

    SIGNOFF PASS scm_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The routed repair's clock feed runs in the flow itself (flow/clock_feed.tcl,
called by flow/eco.tcl from commit 22e4ebb on); no ECO or metal-change script
outside the flow belongs to this build. The views are written by `make views`
(and `make signoff`) into `build/flow/views/`, as listed under release 1.2,
from route_18's final database: 121,184 instances of 136 masters, none
outside the list. doc/integration.rst gives the figures of this build.

### Release 1.4

Release 1.4 is the build route_16 (Status, above; runs/route_16.rst,
runs/signoff_8.rst): `make signoff FLOW_THREADS=12` run once in a clean clone
of commit 799ba7a with an empty build folder, every stage, view, check and
the sign-off (signoff_8) from that one command, with no pending list (there
is none at 799ba7a). Its release run, `signoff run signoff/scm_top.toml
--release -j 8 --out build/signoff-release` on that build (release_5, after
signoff_8 had written runs/signoff.csv, beside the last project check of
its `make signoff`, clock-report), ended:

    SIGNOFF PASS scm_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The views are written by `make views` (and `make signoff`) into
`build/flow/views/`, as listed under release 1.2, from route_16's final
database: 121,149 instances of 139 masters, none outside the list.
doc/integration.rst gives the figures of this build.

### Release 1.3

Release 1.3 is the build route_15 (Status, above; runs/route_14.rst): its
stages up to the detailed route from commit 9554bb5, the routed repair,
finish stage, views and project checks from commit 8d8e03d, sign-off
(signoff_7) with the pending list of commit 375538e, which is empty. Its
release run, `signoff run signoff/scm_top.toml --release -j 8` on that build
(release_4b, after signoff_7 had written runs/signoff.csv, beside the
project checks of its `make signoff`), ended:

    SIGNOFF PASS scm_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

A first release run (release_4a), started beside the build's own sign-off,
ended `SIGNOFF FAIL ... 28 passed; failed: record`: every check passed but
the record, since runs/signoff.csv still held route_13's figures; the
build's own sign-off beside it was stopped by the machine's memory limit
(out of memory) and was run again alone (signoff_7).

The views are written by `make views` (and `make signoff`) into
`build/flow/views/`, as listed under release 1.2, from route_15's final
database: 121,098 instances of 139 masters, none outside the list.
doc/integration.rst gives the figures of this build.

### Release 1.2

Release 1.2 is the build of route_13: `make signoff FLOW_THREADS=12` run once
from a clean clone of commit 0700f4f, every stage and view from that one
command (signoff_6, runs/signoff_6.rst). **It is not signed off.** Its
release run, `signoff run signoff/scm_top.toml --release -j 8` on that build
(release_3, started beside nothing but the build's own last checks, with the
pending list of commit 0700f4f in the build's clone), ended:

    SIGNOFF FAIL scm_top (not signed off): 23 passed; failed: routing, antenna, drc, lvs, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

clocks and electrical failed there only on that list's stale rows ("nothing
fails under the pending row ...: remove the row"); routing, drc and lvs
failed on the cluster of five errors and one short, and antenna on its 15
nets, as in signoff_6. Every other check passed, slack (45 of 45 items),
IR, power and the record of runs/signoff.csv (18 of 18) among them
(runs/signoff_6.rst). Run again on the same build with commit 06c499e's pending
list (release_3b), it ended:

    SIGNOFF FAIL scm_top (not signed off): 25 passed; failed: routing, antenna, drc, lvs; not applicable: lock, frozen, rebuilt, levels, faults

The views are written by `make views` (and `make signoff`) into
`build/flow/views/` and are not committed: `scm_top.gds`; the abstract
`scm_top.lef` with the fuse-bank keep-out cut out on met1 to met3; Liberty
models `scm_top_ss_100C_1v60.lib`, `scm_top_tt_025C_1v80.lib` and
`scm_top_ff_n40C_1v95.lib`, each from a session with only its corner loaded;
the final netlist `scm_top.v`; SPEF for each corner; the constraints of each
mode, `scm_top_func.sdc` and `scm_top_shift.sdc`; the approved cell list and
the compliance report of the routed netlist (121,040 instances of 139
masters, none outside the list). doc/integration.rst gives the pin map, the
keep-out, the supply straps, the clock latencies, the port budgets, the
resets, the scan ports and the IR figure of this build, and the two checks
of the views (`make lef-keepout-check`, `make timing-model-check`) with their
failing cases.

### Release 1.1

Release 1.1 is the build of route_8: `make signoff FLOW_THREADS=12` from a
clean clone of commit 97f9a6f, taken from its detailed route because the
routed repair rejected itself, with the finish stage and the views written
again in the same clone at commit e7b6469 after the second rejected repair
(eco_9) and the pending list of that commit (signoff_5, runs/signoff_4.rst).
**It is not signed off.** Its release run, `signoff run signoff/scm_top.toml
--release -j 8` on that build, alone beside the project's own checks, ended:

    SIGNOFF FAIL scm_top (not signed off): 26 passed; failed: antenna, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars nothing may be open, so the three classes on the
pending list (electrical, clocks, antenna) fail there; every other check
passed, slack (45 of 45 items, shift-mode hold included), routing, LVS, the
DRC deck and the record of runs/signoff.csv (18 of 18) among them
(runs/signoff_4.rst).

Its views were those of route_8 (120,600 instances of 140 masters).

### Release 1.0

Release 1.0 was the build of route_7 at commit a1288f4, with the pending list
of commit 26001e7. Its release run ended SIGNOFF FAIL with 25 passed and
failed antenna, slack, clocks and electrical (runs/signoff_3.rst).

## Using it

Tools: Yosys (with its built-in read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout, and the installed `signoff` command, which is the project's
sign-off. The kit is sky130A with its sky130hd platform, read from `PDK_ROOT`
and `FLOW_HOME` where they are installed.

| Command | What it does |
|---|---|
| `make ci` | the landing test: `signoff run` on lock, design, bench, coverage and mutants, the flow through global placement, the floorplan check, the compliance report and `signoff run --early` on the placed database |
| `make signoff` | the whole flow to GDS and the hand-off views, `signoff run` on every check, and the project's own scan, reset, compliance and floorplan checks (hours) |
| `make place` | synthesis, floorplan, scan and global placement into `build/flow` |
| `make groute` | global route of the placed design |
| `make cts`, `make route`, `make eco`, `make finish`, `make views` | the back-end stages: clock tree, global route and detailed route (in five saved parts, diodes after parts 3 and 4), repair or mending of the routed database, fill and GDS, hand-off views, each from the database of the one before |
| `make model` | the two Murphi models with rumur (outside CI) |
| `make scan-check`, `make xcheck` | scan shift simulation through every chain; four-state reset simulation |
| `make lef-keepout-check`, `make timing-model-check`, `make clock-report` | the abstract's keep-out against the floorplan; the Liberty models' port arcs against the routed block at each corner; insertion delay and skew of each clock at each corner (each reads the last `make views`) |
| `make floorplan-case`, `make lef-keepout-case`, `make timing-model-case`, `make scan-check-case`, `make xcheck-case` | each check run on a spoiled input, which it must fail (`floorplan-case` moves the east edge of the placed die) |
| `make image`, `make image-placed` | the layout picture of the final database, and of the placed design |
| `signoff run signoff/scm_top.toml --release --out build/signoff-release` | the release bars on the last build, after `make signoff` |

The flow runs its stages at `FLOW_THREADS` threads (default 8). Its results
do not repeat to the byte, even at a fixed thread count on one host: two
clean builds of one commit have differed from placement on (route_19 and
route_20; route_22 and route_22b). On this host a clean `make signoff` of
9144153 took 5 h 16 min (route_22: 2 h 54 min of detailed route, 71 min of
routed repair, 35 min of sign-off).

`build/` is never committed. Every result is rebuilt from the committed files.

## Documents

- doc/interface.rst: ports, primitives, registers, resets and ordering rules
- doc/plan.rst: units, pipeline, clocks, scan, power, cell list and floorplan
- doc/integration.rst: notes for the chip team
- doc/design_review.rst: the review findings and what covers each
- doc/test_plan.rst: the bench runs
- runs/: the run table and a record of each run that decided something
