# Hinnoya-SCM

Hinnoya-SCM is the SAS wide-port connection manager of an SSD controller. It
sits between the link layers of eight 3 Gb/s phys (two wide ports of four) and
the transport layer, answers and sends OPEN address frames, orders competing
opens by the SAS rules, binds every connection to a phy and one of eight
transport contexts, and moves frame dwords through two 8 x 8 crossbars. Each
context receives into its own 512 x 32 SRAM. The block, `scm_top`, is built for
sky130hd with a restricted cell list at 80 MHz.

![scm_top, routed](doc/scm_top_routed.png)

The picture (made by `make image`, scripts/layout_image.py, from the final
database of route_13, the build of signoff_6 and release 1.2) shows the cells
of the routed block, without its wires: the eight SRAMs in two columns
(contexts 0 to 3 in the west column and 4 to 7 in the east one, south to
north, hatched), flops coloured by unit (engines blue, contexts green,
crossbars orange, arbiter and allocator red, register block and resets
purple; gates are grey, since flattening leaves them no unit name), and the
fuse-bank keep-out (hatched) at the north-east corner.

## Status

The RTL is frozen: from here an RTL change needs a reason from a report, a
review or a failing test. The outline is fixed with it, at 45% utilization
and 3:2 from the synthesized area (0.664 mm2 of cells, 0.089 mm2 more for the
scan flops and 2.276 mm2 of SRAMs): a core of 3,177.22 x 2,116.16 um
(6,723,506 um2) inside a die of 3,197.46 x 2,137.92 um (6,835,914 um2).

The RTL, the testbench, the protocol models and the flow to GDS and the
hand-off views are in place. All nine bench runs pass, and line and branch
coverage and the mutant score meet sign-off's bars. **The block is not signed
off.** Every figure below comes from one build of one commit: route_13,
`make signoff FLOW_THREADS=12` run once from a clean clone of commit 0700f4f
with an empty build folder, alone on the machine (runs/route_13.rst,
runs/signoff_6.rst). Its sign-off, signoff_6, ended:

    SIGNOFF FAIL scm_top (not signed off): 22 passed; failed: routing, drc, lvs, clocks, electrical; open: antenna; not applicable: lock, frozen, rebuilt, levels, faults, record

clocks and electrical failed only on their pending rows from route_8 ("nothing
fails under the pending row ...: remove the row"): every item under them
passed, and the rows are gone from `signoff/pending`. The project's own
checks all passed (scan, xcheck, compliance, floorplan, lef-keepout,
timing-model, clock-report).

Closed on this build: setup and hold in both modes at every corner (setup
+0.098 ns at ss, hold +0.058 ns at ff), slew and capacitance (worst slew
0.838 ns at ss against 1.0), clock slew (134.94 ps at tt against 150) and
port-register skew (0.474 ns at ss against 0.5, none of 3,163 over), IR
drop, power, and the rest of sign-off's checks. Open, each in
`signoff/pending` with its figure, cause and attempts:

- antenna: 15 nets over the ratio (273 on release 1.1), after diodes placed
  beside their pins once the detailed route had ended;
- routing, drc and lvs: one cluster of five violations at about (1456 to
  1468, 961 to 1000) um, a met2 short between two nets and four spacing
  errors, left by the detailed route after those diodes (340 router
  violations at its end). The routed repair routed them away but was
  rejected for its detours (setup -6.467 ns on a rerouted net), so the
  finish stage took the detailed route.

The flow repeats on an idle machine at a fixed thread count: synthesis,
placement and the tree stage gave the same results in three builds of this
round, but a placement made beside another job differed (runs/route_13.rst).
Release 1.2 (below) is this build. The commits after 0700f4f change the
records and, in flow/, only comments and the form of two procedures (one
file check written once, one call built from its arguments), not what the
flow does.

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
diodes after the detailed route. Its clock tree stage buffers long SRAM clock
wires and far leaf registers, delays early port leaves, moves late clock
gates and far groups up the tree, holds clock pins to 0.22 ns at ss, and
every stage's hold repair includes the `core_clk`/`reg_clk` crossing for the
shift mode (doc/plan.rst; runs/cts_7.rst, runs/route_13.rst).

| Target (specification) | Measured | Status | Run, commit |
|---|---|---|---|
| throughput, at least 2,400 MB/s | 2,542.1 MB/s | met | bench `test=workload` in signoff_6, commit 0700f4f |
| OPEN answer, at most 9 cycles | 7 cycles | met | bench `test=workload` in signoff_6, commit 0700f4f |
| phy dword to buffer, at most 4 cycles | 4 cycles | met | bench `test=workload` in signoff_6, commit 0700f4f |
| core_clk 80 MHz at ss_100C_1v60 | setup WNS +0.098 ns | met | signoff_6, commit 0700f4f (runs/signoff_6.rst) |
| hold at ff_n40C_1v95 | +0.058 ns in func and in shift (shift +0.271 ns at ss, +0.114 ns at tt) | met | signoff_6, commit 0700f4f |
| scan shift 20 MHz | shift setup +18.615 ns at ss, hold met (row above); the shift simulation through all eight chains passes on the routed netlist | met | signoff_6, commit 0700f4f and `final-scan` in route_13 |
| starting utilization 45% | 45.05% | met | floorplan report, groute_10, commit 0ca3a34 |
| outline 3:2 | core 3,177.2 x 2,116.2 um (1.501) | met | signoff_6, commit 0700f4f |
| eight balanced chains | 1,775 or 1,776 scan flops each | met | `final-scan` in route_13, commit 0700f4f |
| zero cells outside the list | 121,040 instances of 139 masters, none outside the list | met | compliance report of route_13's views, commit 0700f4f |
| routing on met1 to met4 | 5 router-rule violations and 5 deck errors in one cluster, 1 short in LVS; 15 nets over the antenna ratio | missed | signoff_6, commit 0700f4f |
| slew at most the SDC's 1.0 ns (sign-off limit) | worst 0.838 ns at ss (`clock_leaf_26_2/A`), no pin over | met | signoff_6, commit 0700f4f |
| clock slew at most 150 ps at tt (sign-off limit) | 134.94 ps, none of 14,205 clock pins over | met | signoff_6, commit 0700f4f |
| port-register skew at most 0.5 ns (sign-off limit) | 0.474 ns at ss, none of 3,163 port registers over | met | signoff_6, commit 0700f4f |
| static IR drop 3% per rail | 0.042% (0.757 mV), with the grid fed over every met5 strap (no pad points given); power 177.86 mW | met, weakly judged | signoff_6, commit 0700f4f |
| about 38,000 cells | 86,005 synthesized | over; N_CTX = 8 kept (runs/synth_cells.rst) | signoff_6, commit 0700f4f |

Timing rests on the SRAM's typical-only timing model, which the flow derates
by 10% at every corner.

## Releases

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
(runs/signoff_6.rst). Run again on the same build with this commit's pending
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
| `make cts`, `make route`, `make eco`, `make finish`, `make views` | the back-end stages: clock tree, global route and detailed route (in three saved parts), repair on the routed database, fill and GDS, hand-off views, each from the database of the one before |
| `make model` | the two Murphi models with rumur (outside CI) |
| `make scan-check`, `make xcheck` | scan shift simulation through every chain; four-state reset simulation |
| `make lef-keepout-check`, `make timing-model-check`, `make clock-report` | the abstract's keep-out against the floorplan; the Liberty models' port arcs against the routed block at each corner; insertion delay and skew of each clock at each corner (each reads the last `make views`) |
| `make lef-keepout-case`, `make timing-model-case`, `make scan-check-case`, `make xcheck-case` | each check run on a spoiled input, which it must fail |
| `make image`, `make image-placed` | the layout picture of the final database, and of the placed design |
| `signoff run signoff/scm_top.toml --release --out build/signoff-release` | the release bars on the last build, after `make signoff` |

`build/` is never committed. Every result is rebuilt from the committed files.

## Documents

- doc/interface.rst: ports, primitives, registers, resets and ordering rules
- doc/plan.rst: units, pipeline, clocks, scan, power, cell list and floorplan
- doc/integration.rst: notes for the chip team
- doc/design_review.rst: the review findings and what covers each
- doc/test_plan.rst: the bench runs
- runs/: the run table and a record of each run that decided something
