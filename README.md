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

The RTL, the testbench, the protocol models and the flow through global
routing are in place. All nine bench runs pass, and line and branch coverage
and the mutant score meet sign-off's bars. The block is **not signed off**:
no detailed route has finished yet, so there is no GDS, no hand-off views
and no whole sign-off run either.

The SRAMs first stood in two rows of four across the core, and the global
route never came below 47,726 overflows (runs/groute_9.rst), because each row
left only 445 um of its width for the wires between the south and the north.
In two columns along the west and east edges, with the logic in the middle,
the same netlist routes globally with 15 overflows (runs/groute_10.rst). After
the clock tree, setup slack is +0.069 ns at ss_100C_1v60 and hold slack +0.090
ns at ff_n40C_1v95, with placement parasitics (cts_5). The route stage's
global route after the tree leaves 433 overflows, and its repair brings setup
to -0.040 ns and hold to -0.076 ns with global-route parasitics (route_2e,
runs/route_2.rst). The detailed route started from there (route_3,
runs/route_3.rst). Its first passes cut 136,998 violations to 4,332 after
nine, but from then on each pass took longer and cut less. The count was 451
after pass 16 and 1,166 after pass 17, when the route was stopped before it
finished. The rest sit in the south half of the middle, where engines 2 and 3
and the register block's counter banks crowd met1, and where the global route
had left most of its overflow. Padding the cells or a lower placement density
only moved that crowding (runs/groute_12.rst). A trial showed that a detailed
route can go on from saved wires, and the detailed route now runs in three
stages that each save their database, so that a stopped route need not start
again from the global route (runs/route_3.rst). The finish stage, the GDS
stream and the sign-off checks that need no wires were tried on the global
route without its detailed route: placement, macros, grid, logic equivalence
with the synthesized netlist and the RTL, structure, crossings, the gate-level
bench and the DRC deck pass there (runs/signoff_0.rst), which is no sign-off
of the block. Every known miss is listed in `signoff/pending`, with its
figure.

| Target (specification) | Measured | Status | Run, commit |
|---|---|---|---|
| throughput, at least 2,400 MB/s | 2,542.1 MB/s | met | bench `test=workload`, commit b2f7c25 |
| OPEN answer, at most 9 cycles | 7 cycles | met | bench `test=workload`, commit b2f7c25 |
| phy dword to buffer, at most 4 cycles | 4 cycles | met | bench `test=workload`, commit b2f7c25 |
| core_clk 80 MHz at ss_100C_1v60 | estimate: placed WNS +0.382 ns with ideal clocks; +0.069 ns after the clock tree, placement parasitics | open until routed | groute_10 and cts_5, commit 0ca3a34 (runs/groute_10.rst, runs/route_2.rst) |
| hold at ff_n40C_1v95 | estimate: +0.090 ns after the clock tree, placement parasitics | open until routed | cts_5, commit 0ca3a34 |
| scan shift 20 MHz | estimate: setup WNS +19.536 ns after the clock tree; shift hold -0.088 ns at ff_n40C_1v95 (the register request synchronizer, for the routed repair stage) | open | cts_5, commit 0ca3a34 |
| starting utilization 45% | 45.05% | met | floorplan report, groute_10, commit 0ca3a34 |
| outline 3:2 | core 3,177.2 x 2,116.2 um (1.501) | met | floorplan report, groute_10, commit 0ca3a34 |
| eight balanced chains | 1,775 or 1,776 scan flops each (chain 7 holds 1,775 and its falling-edge retiming flop; 14,205 on chains); the shift simulation passes with aligned and skewed clocks | met on the placed netlist | `make scan-check` on the placement of groute_10, commit 0ca3a34 |
| zero cells outside the list | none outside the list | met (placed) | compliance report, CI run on commit 738321f |
| routing on met1 to met4 | global route overflow 15 after placement (20 rounds), 433 after the clock tree (10 rounds); detailed route stopped unfinished (451 violations after pass 16, 1,166 after pass 17) | open | groute_10 (commit 0ca3a34), route_2e (commit 9a2f39a) and route_3 (flow of commit 738321f) (runs/groute_10.rst, runs/route_3.rst) |
| static IR drop 3% per rail | not run: needs the routed design's power | open | no run yet (signoff/pending, scm_top:ir) |
| about 38,000 cells | 86,013 synthesized | over; N_CTX = 8 kept (runs/synth_cells.rst) | synth, commit 4a9fd7a |

Figures marked estimates rest on the SRAM's typical-only timing model, which
the flow derates by 10% at every corner, and on placement parasitics.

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
