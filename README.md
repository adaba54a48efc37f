# Hinnoya-SCM

Hinnoya-SCM is the SAS wide-port connection manager of an SSD controller. It
sits between the link layers of eight 3 Gb/s phys (two wide ports of four) and
the transport layer, answers and sends OPEN address frames, orders competing
opens by the SAS rules, binds every connection to a phy and one of eight
transport contexts, and moves frame dwords through two 8 x 8 crossbars. Each
context receives into its own 512 x 32 SRAM. The block, `scm_top`, is built for
sky130hd with a restricted cell list at 80 MHz.

![scm_top after global placement](doc/scm_top_placed.png)

The picture (made by `make image`, scripts/layout_image.py, from the placed database of commit 4a9fd7a, run place_9) shows the eight SRAMs in two rows (contexts 0 to
3 below, 4 to 7 above), the engines (blue), crossbars (orange), arbiter and
allocator (red, with the two ID table copies at the south edge) and register
block (purple) in the south band, the context logic beside its macro rows,
the soft blockages in the channels, and the fuse-bank keep-out at the
north-east corner.

## Status

The RTL, the testbench, the protocol models and the flow through global
placement are in place. All nine bench runs pass, line and branch coverage
and the mutant score meet sign-off's bars. The placed design meets timing at
ss with ideal clocks and after the clock tree, with placement parasitics. The block is **not
signed off**: global routing still overflows in the middle of the south band,
so detailed routing, the GDS and the hand-off views have not been built. The
congestion comes from the netlist rather than the flow's settings (see
runs/groute_5.rst). A copy of the ID table beside each lookup unit and one
shared read port on the register block's table took half of it away
(runs/groute_8.rst), and the platform's layer derate with a wider middle
channel most of the rest, down to 47,726 overflows (runs/groute_9.rst). What
remains sits in the middle of the south band. The next work is the logic
inside the units, which is 2.3 times the planned cell count, and the transmit
path. Every known miss is listed in `signoff/pending`, with its figure.

| Target (specification) | Measured | Status | Run, commit |
|---|---|---|---|
| throughput, at least 2,400 MB/s | 2,542.1 MB/s | met | bench `test=workload`, commit b2f7c25 |
| OPEN answer, at most 9 cycles | 7 cycles | met | bench `test=workload`, commit b2f7c25 |
| phy dword to buffer, at most 4 cycles | 4 cycles | met | bench `test=workload`, commit b2f7c25 |
| core_clk 80 MHz at ss_100C_1v60 | estimate: placed WNS +0.275 ns with ideal clocks; +0.019 ns after the clock tree, placement parasitics | open until routed | groute_9c's placement and cts_4, commit 2246d8f (runs/groute_9.rst, runs/cts_2.rst) |
| hold at ff_n40C_1v95 | estimate: +0.057 ns after the clock tree (shift +0.055 ns) | open until routed | cts_4, commit 2246d8f |
| scan shift 20 MHz | WNS +18.959 ns after the clock tree | open until routed | cts_4, commit 2246d8f |
| starting utilization 45% | 45.05% | met | floorplan report, commit 4a9fd7a |
| outline 3:2 | core 3,177.2 x 2,116.2 um (1.501) | met | floorplan report, commit 4a9fd7a |
| eight balanced chains | 1,775 or 1,776 scan flops each (chain 7 holds 1,775 and its falling-edge retiming flop; 14,205 on chains); the shift simulation passes with aligned and skewed clocks | met on the placed netlist | `make scan-check` on place_9, commit 4a9fd7a |
| zero cells outside the list | none outside the list | met (placed) | compliance report, CI run on commit d398270 |
| routing on met1 to met4 | global route overflow 47,726 after placement, 19,995 after the clock tree (30 iterations) | open | groute_9c and route_1, commit 2246d8f (runs/groute_9.rst, runs/cts_2.rst) |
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
| `make signoff` | the whole flow to GDS and the hand-off views, `signoff run` on every check, and the project's own scan, reset, compliance and floorplan checks (hours; not yet run through, since routing stops at the global route's overflow) |
| `make place` | synthesis, floorplan, scan and global placement into `build/flow` |
| `make groute` | global route of the placed design |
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
