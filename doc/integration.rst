Integration notes
=================

``scm_top`` is handed to the chip as a hard block. It is flat: the block
contains no hardened sub-block, only standard cells and eight SRAM macros, so
its sign-off times every path inside it on the layout, and the step of timing
a hierarchy flat against its blocks' models does not apply inside it. At the
chip the block is timed by its Liberty model. The ports, registers and protocol
rules are in the interface specification, and how the block is built is in the
implementation plan.

Every figure below is from the final database of route_18 and its sign-off
run signoff_10, unless it names another run. route_18 is the build of
commit 42148f8 (``make signoff`` from a clean checkout) up to the detailed
route, with the routed repair, finish stage, views and checks of commit
22e4ebb (runs/route_18.rst and runs/signoff_10.rst). Release 1.5 went out
from route_18, release 1.4 from the build route_16, release 1.3 from route_15,
release 1.2 from route_13, release 1.1 from route_8, and release 1.0 from
route_7.

Views
-----

``make views`` writes the hand-off set into ``build/flow/views/`` from
``build/flow/final.odb``, with one OpenROAD session for each corner's timing
and one for each mode's constraints.

=========================  =====================================================
View                       Contents
=========================  =====================================================
scm_top.gds                layout from the finish stage, with the SRAMs merged
scm_top.lef                abstract: outline, pins, the met5 supply straps as
                           pins, obstructions, with the keep-out cut out on li1
                           to met3 (see below)
scm_top_<corner>.lib       timing model at ss_100C_1v60, tt_025C_1v80 and
                           ff_n40C_1v95, each written in a session with only
                           that corner's Liberty loaded
scm_top.v                  final netlist, scan stitched, without fill, decap
                           and tap cells
scm_top_<corner>.spef      parasitics of each corner, from the kit's max, nominal
                           and min rules
scm_top_func.sdc,          the constraints of each mode as signed off, read on
scm_top_shift.sdc          the routed block at tt_025C_1v80 and written out
                           again
approved_cells.txt         the approved cell list
compliance.rpt             every master of the routed netlist against that list
=========================  =====================================================

The committed constraints give the port budgets against the mean clock
arrival at the block's registers through a procedure of the sign-off tool's SDC
library. In the
written files that becomes a ``-reference_pin`` on a register clock pin near
the mean, so they can be read in any OpenSTA session on ``scm_top.v`` and the
SPEF without that library.

The timing model is written from the functional constraints without the
drivers on the inputs, without the 10 fF output load and without derates or
clock uncertainty. The chip's own drivers, loads, derates and uncertainty then
apply to the model's arcs as they would to a cell's.

Outline and pins
----------------

The die is 3,197.46 x 2,137.92 um, with the origin at its south-west corner.

=====  =====  ====================================================  =================
Edge   Layer  Pins                                                  Span (um)
=====  =====  ====================================================  =================
south  met2   phy groups 0 to 7, west to east, each ``phy_rx``      x 759.69 to
              then ``phy_tx``                                       2,441.91
north  met2   transport groups of contexts 0 to 7, west to east     x 759.69 to
                                                                    2,441.91
west   met3   register port, resets, clocks, ``scan_mode``,         y 31.62 to 191.42
              ``scan_en``, ``scan_in``, ``scan_out``
east   none
=====  =====  ====================================================  =================

Pins are 0.3 x 1.2 um on met2 and 1.2 x 0.3 um on met3, at the die edge and on
routing tracks. The SRAMs stand in two columns along the west and east edges,
so the phy and transport pins span only the middle between them. The full
order is in the pin map at the end of these notes, generated from the final
database by ``scripts/pin_map.py``. Signals use met1 to met4 only.

Fuse-bank keep-out
------------------

The chip's fuse bank is placed inside the block's outline, in a 300 x 250 um
keep-out at the north-east corner (x 2,897.46 to 3,197.46 um, y 1,887.92 to
2,137.92 um). The floorplan keeps it free of cells, rows, pins and met1 to met3
wires. The final DEF has no signal wire there on any layer. The block's own
met4 and met5 supply straps cross it.

The abstract states the block's L-shaped footprint on li1 to met3 (and on the
wells) as one obstruction polygon per layer, the outline without the keep-out,
for example::

    LAYER met2 ;
     POLYGON 0 0 3197.46 0 3197.46 1887.92 2897.46 1887.92 2897.46 2137.92 0 2137.92 ;

The LEF way to give a block a rectilinear placement shape is an obstruction
on a layer of type OVERLAP (LEF/DEF 5.8 Language Reference, LEF Syntax, "Layer
(Masterslice or Overlap)" and "Macro Obstruction Statement"). The sky130A
technology LEF of the sky130hd platform defines no OVERLAP layer, and a block
LEF cannot add one, because layers belong to the technology. The polygon on
the routing layers is therefore the nearest correct form. ``SIZE`` stays the
bounding rectangle, so a placer that checks overlaps against it (OpenROAD
does) will report the fuse bank as overlapping ``scm_top``. The fuse bank must
be placed FIXED by hand and checked against the keep-out. If the chip's
technology LEF gains an OVERLAP layer, the same polygon on that layer states
the shape.

Over the keep-out the abstract still obstructs met4 and met5 as a whole,
because the block's supply straps run there on both layers. The chip can
therefore route nothing of its own on met4 or met5 over the corner with this
abstract. That is open: either the floorplan cuts the met4 straps back from the
keep-out, or the abstract gives the block's real met4 and met5 shapes there.

``make lef-keepout-check`` checks the written abstract, and
``make lef-keepout-case`` shows it failing on an abstract whose met2
obstruction covers the corner.

Supply
------

``VPWR`` and ``VGND`` are met5 horizontal straps across the whole width. They
are the block's supply pins, and the chip's met5 straps must continue them at
the same positions and width. The straps end 10.12 um inside the west and east
edges.

======  ======  =========  ======================  =========
Net     Straps  Width      Centres (y, um)         Pitch
======  ======  =========  ======================  =========
VPWR    77      1.60 um    38.08 to 2,105.28       27.20 um
VGND    78      1.60 um    24.48 to 2,118.88       27.20 um
======  ======  =========  ======================  =========

The two nets alternate 13.6 um apart. Below met5 the block has met4 straps
(1.6 um at a 27.14 um pitch) and met1 rails, which the chip does not reach.

The static IR drop limit is 3% on each rail, which is the block's share, so the
chip's own drop to the straps adds to it. Run signoff_10 measured 0.04% on
``VPWR`` and on ``VGND`` (worst 0.755 mV and 0.757 mV). Sign-off computed it
at the typical corner, in the functional mode, from the power of the bench
workload (``test=workload``) on the final netlist: 178.21 mW in all, 67.67 mW
of it in the SRAMs, whose power is only what their Liberty states, so power
and drop are estimates. No pad or bump points
were given, so sign-off fed each grid over every met5 strap, and the figure
shows only the drop inside the block below the straps. The chip's grid has to
be judged with the straps fed as they really are.

Clocks
------

``core_clk`` (80 MHz) and ``reg_clk`` (25 MHz) are asynchronous to each other.
The block builds its own trees. Drive each clock from a cell no stronger than
``clkbuf_8``.

The insertion delay runs from the clock port to the rising edge at each clock
pin, with no driver on the port and no derates (``make clock-report``,
``scripts/clock_report.tcl``). Skew is the largest minus the smallest. The
SRAM pins are ``clk0`` and ``clk1`` of the eight macros, all on ``core_clk``.

==============  ========  =========  =====  ========  =========  ========  =========
Corner          Clock     Sinks      Pins   Min (ns)  Mean (ns)  Max (ns)  Skew (ns)
==============  ========  =========  =====  ========  =========  ========  =========
ss_100C_1v60    core_clk  registers  14222  4.999     5.479      6.062     1.063
ss_100C_1v60    core_clk  SRAM       16     5.329     6.210      7.231     1.902
ss_100C_1v60    reg_clk   registers  87     5.199     5.754      6.514     1.315
tt_025C_1v80    core_clk  registers  14222  2.818     3.075      3.372     0.554
tt_025C_1v80    core_clk  SRAM       16     3.004     3.497      4.058     1.054
tt_025C_1v80    reg_clk   registers  87     2.910     3.224      3.622     0.713
ff_n40C_1v95    core_clk  registers  14222  1.852     2.020      2.209     0.357
ff_n40C_1v95    core_clk  SRAM       16     1.980     2.302      2.657     0.678
ff_n40C_1v95    reg_clk   registers  87     1.926     2.130      2.378     0.452
==============  ========  =========  =====  ========  =========  ========  =========

These are route_18's figures (``make clock-report`` in its ``make signoff``).
The register skew of ``core_clk`` at ss_100C_1v60 is 1.063 ns (1.247 ns on
route_17, 1.340 ns on route_16). The port budgets rest on the port
registers' spread around the registers' mean, which sign-off measures with
the block's constraints: on route_18 every one of the 3,162 port registers
of ``core_clk`` lies within 0.369 ns of the mean at ss, 0.223 ns at tt and
0.148 ns at ff (limit 0.5 ns; signoff_10), and the 81 of ``reg_clk`` within
0.763 ns at ss (limit 1.2 ns). The SRAM ``clk1`` pins come late (up to 7.231 ns
at ss_100C_1v60) because each long wire to them carries a chain of
``clkbuf_8`` repeaters; the block's own repair times the read paths with it. The chip
should budget its paths to the block's ports with the model's arcs, which
hold these latencies, and not with a single latency figure.

The smallest and largest of each clock, registers and SRAM pins together, match
the model's minimum and maximum clock tree path arcs.

Resets
------

Both resets may be asserted asynchronously at any time, but must be held for
at least four cycles of both clocks. Each is released through the block's own
synchronizer, so the chip needs no reset sequencing.

=================  =============================================================
Reset alone        Effect
=================  =============================================================
``core_rst_n``     Engines, contexts, arbiter, allocator and registers return to
                   their reset values, and buffered frames are lost.
                   ``phy_tx_valid``, ``tp_rx_valid``, ``tp_tx_ready`` and
                   ``tp_conn_up`` are low, and no dword is taken from ``phy_rx``
                   or ``tp_tx``. The register port keeps working, and an access
                   made during the reset completes with ``csr_error``.
``reg_rst_n``      The register port's ``reg_clk`` side returns to idle and
                   ``csr_ack`` is low. Traffic on the phys and contexts runs on.
                   The first access after the release completes normally.
=================  =============================================================

The interface specification (Resets) gives the cases at the edges of a reset.

Port timing
-----------

Port delays are counted from the mean clock arrival at the block's registers.

=================  ==============  ===========================================
Group              Clock           Budget outside the block
=================  ==============  ===========================================
``phy_``           ``core_clk``    5.0 ns in and out
``tp_``            ``core_clk``    6.25 ns in and out
``csr_``           ``reg_clk``     45% of the period in and out
``scan_``          either          40% of the period in either mode
=================  ==============  ===========================================

Every output comes from a register, and every input is registered right
behind its pin except the two ready inputs of the valid/ready streams
(``phy_tx_ready`` and ``tp_rx_ready``). Each of those drives the load enable
of its stream's output register in the same cycle. The constraints assume a
``buf_4`` driving each input and 10 fF on each output.

The model's arcs count from the clock port, so they hold the insertion delay
above. ``make timing-model-check`` times nine inputs and six outputs of the
``phy_``, ``tp_`` and ``csr_`` interfaces on the routed block at each corner,
in the model's terms, and compares them with the model's setup, hold and
clock-to-output arcs. The tolerance is 0.02 ns. The input arcs come from the
same timer, parasitics and constraints as the model, and they agree to
0.1 ps. For the clock-to-output arcs the model takes the output buffer's delay
into a lumped load from the buffer's own table, while the block sees the
routed net to the pin with the load at its end. At 10 fF that leaves the model
up to 13.7 ps below the block on route_18 and route_17 (``csr_ack``; 11.8 ps on route_16, route_15 and route_13, 11.4 ps on route_8,
2 to 10 ps on route_7, 3 to 15 ps on signoff_1's block). An error of
0.02 ns is under half the 0.05 ns hold uncertainty of the block's constraints
and 0.4% of the tightest port budget, so it does not change what the budgets
mean. A model from another corner (1 ns and more apart), a clock driver counted
into every arc, or the output load counted twice (15 to 59 ps, found by this
check and mended) are all larger. On the views of route_18 all 144 arcs
pass, 48 at each corner,
and ``make timing-model-case`` shows the check failing on a copy of the typical
model with one setup arc moved by 0.2 ns.

Note that the model has late clock-to-output arcs only. A chip hold check on a
path from a block output uses that late value with the chip's early derate.

SRAM timing
-----------

The SRAM has a typical view only (TT, 1.8 V, 25 C). At every corner its arcs
come from that view, and the constraints derate them by 10% (0.90 early, 1.10
late). Every figure on a path through an SRAM, internal slack at ss and ff in
particular, is therefore an estimate. No port path reaches an SRAM, so the
model's port arcs do not rest on it, but the SRAM clock pins are among the
sinks of ``core_clk``.

Test
----

``scan_mode`` high bypasses the reset synchronizers and deselects the SRAMs.
``scan_en`` high shifts the eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``. In shift both clock ports must carry the scan clock (20 MHz,
50 ns), and the shift mode's constraints time them as one.

=====  =====================  ===========  ============================================
Chain  Ports                  Scan flops   Clock
=====  =====================  ===========  ============================================
0-3    ``scan_in[0:3]``,      1,776 each   ``core_clk``
       ``scan_out[0:3]``
4-6    ``scan_in[4:6]``,      1,775 each   ``core_clk``
       ``scan_out[4:6]``
7      ``scan_in[7]``,        1,775        ``core_clk``, then a falling-edge retiming
       ``scan_out[7]``                     flop, then 87 ``reg_clk`` flops at the tail
=====  =====================  ===========  ============================================

The chains hold 1,788 or 1,789 flops each (route_18), the retiming flop among them. The retiming flop lets chain 7 tolerate skew
between the two clock ports of up to about half a scan period. The shift
simulation through all eight chains passed on the routed netlist with aligned
and skewed clocks (``final-scan`` in route_18's ``make signoff``, commit 22e4ebb). The SRAM arrays are
not covered by scan.

Checks
------

=========================  =====================================================
Target                     What it runs
=========================  =====================================================
``lef-keepout-check``      ``scripts/check_lef_keepout.py`` on the written
                           abstract
``lef-keepout-case``       the same on a copy whose met2 obstruction covers the
                           keep-out, which must fail on met2
``timing-model-check``     ``scripts/check_timing_model.tcl`` at each corner,
                           then ``scripts/check_timing_model.py`` against that
                           corner's model
``timing-model-case``      the comparison on a typical model with the rising
                           setup arc of ``csr_req`` moved by 0.2 ns, which must
                           fail on that arc
``clock-report``           ``scripts/clock_report.tcl`` at each corner, into
                           ``build/flow/reports/clock_report_<corner>.rpt``
=========================  =====================================================

These read the views of the last ``make views`` and build nothing.

.. include:: pin_map.rst
