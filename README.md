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
database of route_7, the build of signoff_3 and release 1.0) shows the cells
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
off.** Its closure run, `make signoff` from a clean checkout, started again
once after its routed repair stopped (route_7 and signoff_3, commit a1288f4,
runs/route_7.rst and runs/signoff_3.rst), ended SIGNOFF FAIL with 22 checks
passed. In it the routing check lost a tile session to the machine's memory
and LVS failed only on a stale pending row; the release run on the same build
(release 1.0, below) passed both, and 25 checks in all. Closed: the DRC deck
and the router's checker find no violation and LVS matches. Open, each in
`signoff/pending` with its figure and the attempts made:

- slack: setup -0.107 ns on a bounded `reg_clk` to `core_clk` crossing, and
  hold in the shift mode (-0.432 ns at ss) on a `core_clk` to `reg_clk`
  crossing;
- electrical: 15 slew pins over the SDC's 1.0 ns at ss, 12 of them clock pins
  of one `reg_clk` leaf;
- clocks: clock slew 934 ps against 150 at tt on 66 pins of `reg_clk`
  leaves, and port skew 1.082 ns against 0.5 at ss (an early group of
  context port registers and one late register behind a clock gate);
- antenna: 267 nets over the ratio.

The routed repair that would mend the slews, the clock leaves and the shift
hold was rejected by its own verdict, because its incremental reroute took
long detours on some changed nets and left setup at -3.055 ns (eco_5,
runs/route_7.rst). Release 1.0 went out from this build as it stands (below).

The SRAMs stand in two columns along the west and east edges, with the logic
in the middle under soft placement blockages over both columns and a
placement density of 0.30 (runs/groute_10.rst, runs/groute_13.rst). The
closure flow corrects the slow corner's wire capacitance by 1.18 against an
earlier build's extraction (runs/correlation_1.rst), repairs slew and
capacitance with margins of 30% before the tree and 20% at global route and
splits nets at 600 um, keeps 0.4 ns of setup margin, holds each SRAM's read
registers beside its read data pins through placement, ends each scan chain
next to its `scan_out` pin, and puts diodes in at global route
(runs/groute_14.rst).

| Target (specification) | Measured | Status | Run, commit |
|---|---|---|---|
| throughput, at least 2,400 MB/s | 2,542.1 MB/s | met | bench `test=workload` in signoff_3, commit a1288f4 |
| OPEN answer, at most 9 cycles | 7 cycles | met | bench `test=workload` in signoff_3, commit a1288f4 |
| phy dword to buffer, at most 4 cycles | 4 cycles | met | bench `test=workload` in signoff_3, commit a1288f4 |
| core_clk 80 MHz at ss_100C_1v60 | setup WNS -0.107 ns (3 endpoints, the `u_csr_bridge.bus_addr` to `u_csr.bus_rdata` crossing) | missed | signoff_3, commit a1288f4 (runs/signoff_3.rst) |
| hold at ff_n40C_1v95 | func +0.060 ns; the shift mode misses at every corner, worst -0.432 ns at ss on `u_csr_bridge.core_rdata_q` to `csr_rdata` | missed in shift | signoff_3, commit a1288f4 |
| scan shift 20 MHz | shift setup passes (+19.96 ns at ss); shift hold misses (row above); the shift simulation through all eight chains passes on the routed netlist with aligned and skewed clocks | hold open | signoff_3 and `final-scan`, commit a1288f4 |
| starting utilization 45% | 45.05% | met | floorplan report, groute_10, commit 0ca3a34 |
| outline 3:2 | core 3,177.2 x 2,116.2 um (1.501) | met | signoff_3, commit a1288f4 |
| eight balanced chains | 1,775 or 1,776 scan flops each (14,205 on chains, the falling-edge retiming flop of chain 7 among them) | met | `final-scan` in signoff_3, commit a1288f4 |
| zero cells outside the list | 120,155 instances of 138 masters, none outside the list | met | compliance report of route_7's views and `final-compliance` in signoff_3, commit a1288f4 |
| routing on met1 to met4 | router and DRC deck clean, LVS matched; 267 nets over the antenna ratio | antenna missed | signoff_3, commit a1288f4 |
| static IR drop 3% per rail | 0.042% (0.757 mV), with the grid fed over every met5 strap (no pad points given); power 176.54 mW | met, weakly judged | signoff_3, commit a1288f4 |
| about 38,000 cells | 86,005 synthesized | over; N_CTX = 8 kept (runs/synth_cells.rst) | signoff_3, commit a1288f4 |

Timing rests on the SRAM's typical-only timing model, which the flow derates
by 10% at every corner.

## Release 1.0

Release 1.0 is the build of route_7 at commit a1288f4 (`make signoff
FLOW_THREADS=12` from a clean clone; the pending list of commit 26001e7),
taken from its detailed route because the routed repair rejected itself.
**It is not signed off.** Its release run, `signoff run signoff/scm_top.toml
--release -j 8` on that build, ended:

    SIGNOFF FAIL scm_top (not signed off): 25 passed; failed: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars nothing may be open, so the four classes on the
pending list (slack, electrical, clocks, antenna) fail there; every other
check passed, routing, LVS and the DRC deck among them (runs/signoff_3.rst).

The views are written by `make views` (and `make signoff`) into
`build/flow/views/` and are not committed: `scm_top.gds`; the abstract
`scm_top.lef` with the fuse-bank keep-out cut out on met1 to met3; Liberty
models `scm_top_ss_100C_1v60.lib`, `scm_top_tt_025C_1v80.lib` and
`scm_top_ff_n40C_1v95.lib`, each from a session with only its corner loaded;
the final netlist `scm_top.v`; SPEF for each corner; the constraints of each
mode, `scm_top_func.sdc` and `scm_top_shift.sdc`; the approved cell list and
the compliance report of the routed netlist (120,155 instances of 138
masters, none outside the list). doc/integration.rst gives the pin map, the
keep-out, the supply straps, the clock latencies, the port budgets, the
resets, the scan ports and the IR figure of this build, and the two checks
of the views (`make lef-keepout-check`, `make timing-model-check`) with their
failing cases.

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
