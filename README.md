# Hinnoya-SCM

Hinnoya-SCM is the SAS wide-port connection manager of an SSD controller. It
sits between the link layers of eight 3 Gb/s phys (two wide ports of four) and
the transport layer, answers and sends OPEN address frames, orders competing
opens by the SAS rules, binds every connection to a phy and one of eight
transport contexts, and moves frame dwords through two 8 x 8 crossbars. Each
context receives into its own 512 x 32 SRAM. The block, `scm_top`, is built for
sky130hd with a restricted cell list at 80 MHz.

![scm_top after global placement](doc/scm_top_placed.png)

The picture (made by `make image`, scripts/layout_image.py, from the placed
database of run groute_13c) shows the eight SRAMs in two columns (contexts 0
to 3 in the west column and 4 to 7 in the east one, south to north), each
column under a soft placement blockage (hatched), the engines (blue) above the
phy pins on the south edge, the crossbars (orange), the arbiter and allocator
(red, with the two ID table copies at the south edge), the register block
(purple), the context logic (green) beside its macros, and the fuse-bank
keep-out (hatched) at the north-east corner.

## Status

The RTL is frozen: from here an RTL change needs a reason from a report, a
review or a failing test. The outline is fixed with it, at 45% utilization
and 3:2 from the synthesized area (0.664 mm2 of cells, 0.089 mm2 more for the
scan flops and 2.276 mm2 of SRAMs): a core of 3,177.22 x 2,116.16 um
(6,723,506 um2) inside a die of 3,197.46 x 2,137.92 um (6,835,914 um2).

The RTL, the testbench, the protocol models and the flow to GDS and the
hand-off views are in place. All nine bench runs pass, and line and branch
coverage and the mutant score meet sign-off's bars. The block is **not signed
off**: the first whole sign-off run of the routed block (signoff_1, flow of
commit b300e1d, runs/signoff_1.rst) fails on setup, slew and capacitance after
the routed repair, on the antenna rule and on clock slew at the typical
corner.

The SRAMs first stood in two rows of four across the core, and the global
route never came below 47,726 overflows (runs/groute_9.rst). In two columns
along the west and east edges, with the logic in the middle, the same netlist
routes globally (runs/groute_10.rst), but the placer packed the logic towards
the phy pins on the south edge, and the detailed route of that placement
(route_3) did not end in a working day: 451 violations were left after pass
16, in the crowded south half of the middle (runs/route_3.rst). Soft
placement blockages over both SRAM columns and a placement density of 0.30
spread the middle: no 100 um square holds more than 46% of cell area (61%
before), and the global route after the tree leaves 132 overflows instead of
433 (groute_13c, runs/groute_13.rst). That placement routes to 0 violations
in three saved stages of 55, 14 and 22 minutes at eight threads (route_4,
runs/route_4.rst). With extracted parasitics, setup WNS is then -1.155 ns at
ss_100C_1v60 and hold WNS +0.055 ns at ff_n40C_1v95. The routed repair stage
(eco_1) brought setup to -0.089 ns on its own timing, but timed the nets it
had changed without parasitics; after the route it left two `clkbuf_1`
repeaters on a 0.94 pF net, and setup WNS fell to -13.650 ns. Antenna repair
with diodes after the route unsettled the clean route (67,338 violations),
and with jumpers alone it inserted nothing, so 1,463 nets break the antenna
rule. Every known miss is listed in `signoff/pending`, with its figure.

| Target (specification) | Measured | Status | Run, commit |
|---|---|---|---|
| throughput, at least 2,400 MB/s | 2,542.1 MB/s | met | bench `test=workload`, commit b2f7c25 |
| OPEN answer, at most 9 cycles | 7 cycles | met | bench `test=workload`, commit b2f7c25 |
| phy dword to buffer, at most 4 cycles | 4 cycles | met | bench `test=workload`, commit b2f7c25 |
| core_clk 80 MHz at ss_100C_1v60 | setup WNS -13.658 ns (75 of 28,889 endpoints) after the routed repair; -1.155 ns on the route before it | missed | signoff_1, flow of commit b300e1d (runs/signoff_1.rst, runs/route_4.rst) |
| hold at ff_n40C_1v95 | met at every corner in both modes (worst +0.069 ns) | met | signoff_1, flow of commit b300e1d |
| scan shift 20 MHz | shift mode's setup and hold items pass; the shift simulation through all eight chains passes on the routed netlist with aligned and skewed clocks | met | signoff_1 and `final-scan`, flow of commit b300e1d |
| starting utilization 45% | 45.05% | met | floorplan report, groute_10, commit 0ca3a34 |
| outline 3:2 | core 3,177.2 x 2,116.2 um (1.501) | met | floorplan report, groute_10, commit 0ca3a34 |
| eight balanced chains | 1,775 or 1,776 scan flops each (chain 7 holds 1,775 and its falling-edge retiming flop; 14,205 on chains); the shift simulation passes on the routed netlist | met | `final-scan` on the final database, flow of commit b300e1d |
| zero cells outside the list | none outside the list in the routed netlist | met | `final-compliance`, flow of commit b300e1d |
| routing on met1 to met4 | detailed route with 0 violations, DRC deck clean, LVS matched; 1,463 nets over the antenna ratio | antenna open | route_4, eco_1 and signoff_1, flow of commit b300e1d (runs/route_4.rst, runs/signoff_1.rst) |
| static IR drop 3% per rail | 0.04% on VPWR and VGND, with the grid fed over every met5 strap (no pad points given) | met, weakly judged | signoff_1, flow of commit b300e1d |
| about 38,000 cells | 86,013 synthesized | over; N_CTX = 8 kept (runs/synth_cells.rst) | synth, commit 4a9fd7a |

Timing rests on the SRAM's typical-only timing model, which the flow derates
by 10% at every corner.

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

`build/` is never committed. Every result is rebuilt from the committed files.

## Documents

- doc/interface.rst: ports, primitives, registers, resets and ordering rules
- doc/plan.rst: units, pipeline, clocks, scan, power, cell list and floorplan
- doc/integration.rst: notes for the chip team
- doc/design_review.rst: the review findings and what covers each
- doc/test_plan.rst: the bench runs
- runs/: the run table and a record of each run that decided something
