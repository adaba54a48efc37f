Hinnoya-SCM implementation plan
===============================

Hinnoya-SCM is the connection manager between the two SAS wide ports of the
drive (eight phys at 3 Gb/s) and its transport layer. It answers and sends
OPEN address frames, orders competing opens, binds every connection to one phy
and one transport context, and moves frame dwords through two 8 x N_CTX
crossbars. Each context receives into its own 512 x 32 SRAM. The block is one
flat level, ``scm_top``, on sky130hd with the yield team's cell list, closed at
80 MHz at ss_100C_1v60 and held for hold at ff_n40C_1v95.

The ports, registers and protocol rules are in the interface specification.
This document covers how the block is built: units, pipeline, clocks, scan,
power, the cell list and the floorplan, with the sizes and margins behind them.

Units
-----

=====================  =====  ==================================================
Unit                   Count  Job
=====================  =====  ==================================================
scm_conn_engine        8      one per phy: primitive decode and encode, OPEN
                              address frame parser, connection state machine,
                              CLOSE and BREAK races, ACK/NAK and RRDY, timers
scm_open_arbiter       1      request input stage and pairwise key compare
scm_bind_alloc         1      two ID lookup ports, allocation of contexts and
                              phys, busy and binding tables, crossbar selects
scm_xbar               2      receive (phy to context) and transmit (context to
                              phy), 37 bits a lane, registered outputs
scm_context            N_CTX  frame buffer, frame-end queue, RRDY credit,
                              transport streams, connection handshake
scm_csr                1      timeouts, ID table, port addresses and their
                              ranks, status and counters
scm_csr_bridge         1      ``reg_clk`` side of the register port and the
                              four-phase crossing into ``core_clk``
wrappers                      ``scm_sram_512x32``, ``scm_clock_gate``,
                              ``scm_sync``, ``scm_reset_sync``
=====================  =====  ==================================================

Inbound OPENs and the contexts' outbound requests go through one arbitration,
but they never compete with each other. An inbound OPEN already owns its phy
and needs a context, and an outbound request already owns its context and needs
a phy. The allocator therefore works as the simultaneous routing scheme of
"High Performance SoC On-chip-bus Architecture with Multiple Channels and
Simultaneous Routing" (section III) does: every request that does not collide
is granted in the same cycle, and where more requests want a pool than it has
free members, the lower-ranked ones are held back. The request at position k
of the order in its group gets the k-th free member of its pool.

A full compare of wait time and 64-bit source address between every pair of
requesters would cost about as many cells as the rest of the block. The key is
cut to 27 bits by replacing the address with its 5-bit rank among the 18
addresses the block knows (16 ID table entries and the two port addresses).
Ranks change only when firmware writes an address, and they are computed in
the background with one 64-bit comparator. Address and ranks switch in at one
edge, so no inbound OPEN waits for them. The ranking scan, register reads of an
address and the engines' destination reads for outbound OPENs share one 64-bit
read port on the table, with the scan first, so that each table bit has
one reader besides the lookup copies below.

Pipeline
--------

The answer to an inbound OPEN has a fixed latency of 7 cycles from the cycle in
which EOAF is on ``phy_rx``. The specification allows 9.

=====  ========================================================================
Cycle  Stage
=====  ========================================================================
0      EOAF on the phy
1      input register; EOAF decoded with the frame fields, destination check
       and ID lookup already held; request registered in the engine
2      request registered at the arbiter, with its rank read by table index
3      pairwise key compare, order registered
4      allocation; grants, busy tables and crossbar selects change at one edge
5      grant or reject reason registered in the engine
6      primitive loaded into the ``phy_tx`` output register
7      OPEN_ACCEPT or OPEN_REJECT on ``phy_tx``
=====  ========================================================================

The source address is complete in the engine four cycles before EOAF reaches
the input register (dwords 5, 6, the CRC dword and EOAF follow it). Each wide
port's lookup unit serves one phy a cycle, lowest index first. A phy raises at
most one lookup in ten cycles, so it waits at most three cycles, and its result
is registered by cycle 1 and read by the arbiter in cycle 2.

Each lookup unit compares against its own copy of the 16 table addresses. The
register block loads both copies from its staged address at the same edge as
its own entries, which it keeps for the shared read port. The
copies cost 2,048 flops, about 8% of the cell area, but keep the 1,024-bit
table beside the unit that compares it, so that only the staged address and
the switch strobes cross from the register block to the allocator. Without
them the table's buses filled the most crowded routing cells of the south
band, and with them the global route's overflow fell by a quarter (runs
groute_5 and groute_6 in runs/).

A receive dword is in the input register in cycle 1, in the engine's decode
register (the crossbar input) in cycle 2 and in the crossbar's output register
beside the macro in cycle 3, and the SRAM writes it at the edge that ends
cycle 3. That is the specification's limit of 4 cycles, with no cycle spare.
The SRAM gives read data after the falling edge, so ``dout1`` goes straight
into a register beside the macro.

Throughput is one dword per bound phy per cycle. A frame of 263 dwords takes
265 cycles with SOF and EOF, so eight connections carry at most
8 x 4 bytes x 80 MHz x 263/265 = 2,541 MB/s against the 2,400 required.

Clocks, resets and modes
------------------------

``core_clk`` (80 MHz) clocks everything except the ``reg_clk`` (25 MHz) side of
the register port. The crossing is a four-phase request and acknowledge through
two-flop synchronizers, with address, write data and read data held stable
while it crosses. The constraints bound it with ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``, never with clock groups.
Both resets are asserted asynchronously and released through a synchronizer in
their own domain.

Clock gates come from the RTL through ``scm_clock_gate`` (``sdlclkp``): one for
each context datapath, each engine's address-frame parser, each ID table entry
and each counter bank. Their test enable is ``scan_en``.

The clock tree stage (``flow/cts.tcl``) edits the builder's trees before any
routing, so that the router lays the final tree:

- SRAM clock pins are taken off the clocks before the trees are built and
  joined afterwards to an ungated leaf; a pin farther than 300 um from its
  leaf gets a ``clkbuf_16`` beside the leaf's driver, and a wire longer than
  350 um gets ``clkbuf_8`` repeaters along an L, the last 30 um before the
  pin.
- Registers farther than 300 um from their leaf's driver are split off in
  groups of at most 150 um and 12 pins, each behind a ``clkbuf_8`` at its
  centre, fed by repeaters at most 350 um apart. A routed leaf that drove
  such a wire read 1.313 ns of clock slew at ss (route_7).
- ``reg_clk``'s root and each early clock gate get clock delay cells that
  bring their registers to ``core_clk``'s mean arrival, since in ``shift`` one
  tester clock drives both ports.
- Port registers must sit within 0.5 ns of the mean arrival. An ungated leaf
  holding a port register whose earliest register is more than 0.30 ns early
  gets a ``clkdlybuf4s15_2`` ahead of its buffer, if its latest stays inside
  0.30 ns. A clock gate, or the first repeater of a far register group,
  whose registers are more than 0.20 ns late takes its clock from one level
  up the tree, up to two levels, each kept only when it brought them closer
  to the mean. A moved repeater is placed beside its new driver, so that the
  upper net gains no long wire.
- Register and SRAM clock pins are held to 0.22 ns of slew at ss on the
  stage's estimates. A net with a pin over it gets a ``clkbuf_16`` in place
  of a smaller driver, and a register hung on an inner net of the tree moves
  to the nearest clock buffer on that net.

The sign-off limit on clock pins is 150 ps at tt_025C_1v80. The kit's clock
buffers slow down by 1.7 to 1.8 times from tt to ss at light load, and the
one pin over the limit in route_8 read 0.245 ns at ss and 0.153 ns at tt
(1.60 times). At 1.6 the limit is 0.24 ns at ss. That pin's estimate in the
tree stage was 0.242 ns, so estimates and routed slews of clock pins agree
to a few per cent, and the stage's target of 0.22 ns leaves about 10% for
routing.

The port-register window counts from the estimate of the tree stage, which
differs from the routed arrivals. On route_8 the stage's estimate put 25 port
registers 0.70 to 0.72 ns late, and the routed block put five of them 0.50
to 0.51 ns late, against a routed mean 0.37 ns below the estimated one. The
edits above therefore act on registers 0.30 ns early or 0.20 ns late, which
leaves at least 0.2 ns of the window for that difference. Run on two
placements (cts_7f), they left no port register beyond the window on
route_8's placement and 15 on a placement with the 520 um split, all of
them late.

The tree stage feeds each far register group from its leaf's buffer, which
can sit on the far side of the tree from the group. The routed repair
(``flow/clock_feed.tcl``) follows each group's clock path up to the top of
its tree, the last buffer below its clock gate, the balance cells or the
port. A group below a clock gate whose path runs more than 200 um longer
than the direct distance from the top is fed from the deepest buffer of its
path within that limit. Near groups with the same feed share one new chain
of ``clkbuf_8`` repeaters at most 350 um apart, a cluster that comes out
more than 0.20 ns early gets balance cells, and a feed is kept only where it
brings its groups' mean arrival at ss closer to the clock's mean. The routed
parasitics hold none of the new wires, so a feed is judged by its groups'
offset on the routed parasitics before the edit plus the change that the
edit makes on placement estimates. Hold paths under 0.05 ns then get hold
cells, and every new cell goes on a free site. Once the new feeds are routed
and extracted, the first session that extracts trims them once: a cluster
still more than 0.20 ns early gets more balance cells, one as late loses the
balance cells that the feed gave it, hold paths under 0.05 ns on that
extraction get hold cells, and one more session routes the changes. The
groups of the ungated trees, reg_clk's near the register port among them,
are left as built.

A port register that the route leaves late, with less than 20 ps of its
window to spare at ss or ff, is moved from its leaf net to the net ahead of
the leaf's buffer, one tree level (about 0.3 to 0.4 ns at ss) earlier. The
move is judged as a feed is, by the register's routed offset plus the change
on placement estimates, and is undone unless it leaves the register more
room. It is made before the mending round, with the feed, and once more on
the round's first extraction, whose session then saves the database for
the next. An early port register, or one whose leaf is not driven by a
buffer, is listed and left to the verdict.

Hold repair in every stage drops the crossing's ``set_false_path -hold`` for
the while, so that the crossing has hold in ``shift``, where it is timed as
one clock.

The two modes are ``func`` and ``shift``. In ``shift`` both clock ports carry the
20 MHz scan clock. Full scan uses ``sdfrtp`` and ``sdfxtp`` flops in eight chains
balanced within one flop, stitched by location after global placement. The
``reg_clk`` flops form the tail of one chain, and the ``core_clk`` segment ahead
of them ends in a falling-edge flop, so the crossing keeps about half a scan
period of margin against skew between the two clock ports. No chain ends on a
synchronizer's first stage. With ``scan_mode`` high the reset synchronizers are
bypassed and the SRAMs are deselected.

Timing budget
-------------

==================  ==============  ============================================
Interface           Outside         Inside, after 0.35 ns uncertainty
==================  ==============  ============================================
phy in and out      5.0 ns          7.15 ns of the 12.5 ns cycle
transport           6.25 ns         5.9 ns
register port       18.0 ns (45%)   21.65 ns of the 40 ns ``reg_clk`` cycle
scan                40%             in either mode
==================  ==============  ============================================

Every input is registered at its edge and every output comes from a register,
so each port path is one register and its wire to the pin. The SRAMs have only
a typical view, so their arcs take a 10% derate on top of the 5% OCV.

Wire lengths and margins
~~~~~~~~~~~~~~~~~~~~~~~~

The design-wide slew limit is 1.0 ns at ss_100C_1v60. Repair before routing
aims at 70% of it and of each pin's capacitance limit, and at 80% on the
global route's parasitics, because the routed nets come out longer and more
loaded than either estimate. On route_4 the nets over 10 fF carried 1.11 to
1.18 times their global-route capacitance (median), and one in ten carried 1.35
times. The slow corner's estimates are raised by 1.18 to match, and the
margins cover the spread.

Long nets are split at 520 um. At the slow corner a ``buf_4`` driven with a
0.22 ns input slew reaches 0.8 ns at 185 fF of load. A met3 wire is 0.25 fF/um
with the slow correction and met2 0.16 fF/um, so 600 um of routed wire and
about ten pins stay under that load. The routed wire is longer than the
placement's estimate. Of the 18,942 nets in route_8 that feed a repeater
from the repair, the median net routed 1.035 times its Steiner length at the
tree stage and one in ten 1.144 times, so the split length is 600 um over
1.144, or 520 um. The wire's own delay is small beside the driver's, since
600 um of met3 has about 100 ohms.

Repair at global route aims at 70% of the slew limit, as placement does.
A net repaired there to 0.8 ns that routes 14% longer reaches about 1.05 ns,
because the wire's share of the slew grows with the square of its length.

A few nets route much longer than any estimate. In route_8, 23 repeater
inputs read over 0.7 ns at ss, and 16 of them sat on nets of ``buf_6`` to
``clkbuf_16`` drivers that routed 1.0 to 1.8 mm against 200 to 670 um of
bounding box (``net11416``, 1,152 um against 237 um). Such detours are
left to the routed repair, because no length limit covers them.

Setup repair after the tree and at global route keeps 0.4 ns of margin. The
worst path of route_4 (an engine's lookup request through the 64-bit compare
to the allocator) lost 1.37 ns between its global route and its extraction,
and about 0.9 ns of that is the capacitance correction. The rest is the
spread between nets of equal estimate.

The global route stage repairs setup once more after its hold repair and its
diodes, keeping every buffer so that the hold cells stay. On route_10's
database the hold repair put a ``dlygate4sd3_1`` (1.125 ns at ss) behind the
input ``phy_tx_ready[5]`` and the stage ended at -0.311 ns; the last setup
repair took it to +0.094 ns (groute_16, runs/route_13.rst). Hold is then
repaired once more, with its cells kept off paths under 0.1 ns of setup
slack, since route_11 ended that stage with one hold endpoint at -0.023 ns.

The same detours carry the antenna misses. The 273 nets of route_8 over the
side-area ratio had a median routed length of 234 um against 19 um over all
nets, and only 12 of them were among the global route's own list, so a larger
ratio margin at global route does not find them (runs/antenna_2.rst). The
detailed route therefore repairs them after the route, with diodes placed
beside the pins without moving a cell. The route after the diodes runs in a
session of its own: in the session that placed them, route_13's router held
at about 340 violations for 58 passes, while a new session on route_8's
diodes came down to one (probe ant2). Route parts 3 and 4 each end with a
round of diodes and are saved, and the next part routes them.

The routed repair works only where the route misses. A route that meets
setup, hold, slew and capacitance gets no timing repair, since the reroute of
the repair's changed nets on new global-route guides detoured in every build
so far (route_13: a 0.445 pF net and -6.467 ns). What such a route still
misses, router violations or nets over the antenna ratio, is mended as one
candidate together with the clock feed: the nets that the router's report
names lose their wires, the nets over the ratio get diodes beside their
pins, and new sessions route them on the guides they have, up to five, each
but the last placing diodes on what its route left over the ratio and
unrouting the nets that its violations name, for the next. Only the first
of them routes the reset nets again, as every route from saved wires does.
A session whose route stops on a pin without an access point (DRT-1231)
runs again from its saved database with the nets on that pin's cell
unrouted, instead of going on from where the router stopped. A route that needs the timing repair gets the same mending round as a
further candidate, made from the route in a session of its own, so that a
repair that is rejected still leaves the route's antenna nets and far
register groups mended. Each candidate is judged on its own extraction: it
is rejected when a count grows (router violations, nets over the ratio,
slew and capacitance pins, port registers outside their clock's window at
ss or ff) or when setup slack, hold slack or the port registers' least room
inside the window falls and ends below 20 ps (the flow's extraction read
route_13 within 1 ps of sign-off). Of the candidates that are not rejected,
the one better than the route in the most of those classes is taken.

Cell list
---------

The list is made at build time from the installed sky130hd Liberty. A logic
input is an input pin other than the clock, counted on the cell's own pins.
Cells with more than four logic inputs go, as do drives above 8 except clock
buffers and inverters, every latch except the integrated clock gates, and the
``lpflow``, probe, isolation and level-shifter cells. Fill, tap and decap stay.
So ``mux4``, the five-input AOI and OAI cells, ``buf_12`` and ``buf_16`` are not
used, and a crossbar lane is an AND-OR of ``a22oi`` and ``nand4`` or a tree of
``mux2``. The routed netlist is checked against the list after every repair.

Floorplan
---------

The outline is fixed with the RTL. The die is 3,197.46 x 2,137.92 um with
its origin at 0,0, and the core of 3,177.22 x 2,116.16 um (6,907 sites by 778
rows) is centred in it, 10.12 um (22 sites) in from the west and east edges
and 10.88 um (four rows) in from the south and north edges. These figures sit
in the flow settings and the floorplan takes them as given. The eight macros
(683.1 x 416.5 um each) and the frozen RTL's 0.753 mm2 of logic (0.664 mm2
of cells and 0.089 mm2 more for the scan flops) give 45% utilization at 3:2
in this core.

Utilization counts cells and macros over the core, with flops at the size of
their scan twins, so it follows from the cell area::

    utilization = (cells + scan twins + 2,276,308 um2 of macros) / 6,723,506 um2

At the freeze this is 45.05%, and every 6,700 um2 of cells moves it by 0.1
point. The floorplan report gives the current figure, and the floorplan check
holds it within one point of 45%. The check also fails when the die, the
core, the keep-out or the span of the pins on any edge differs from the
frozen figures.

The macros stand in two columns of four, along the west and east edges, and
the logic fills the middle between them. Data enters from the phys on the
south edge, passes the engines and crossbars, is written into a context's
frame buffer at the side, and is read out toward the transport pins on the
north edge, so no wire has to cross a macro.

==========================  ====================================================
Region                      Contents
==========================  ====================================================
middle (1,725 um)           phy pins 0 to 7 on the south edge, west to east, with
                            the engines above them and the crossbars, arbiter and
                            allocator further up; transport pins in context
                            order on the north edge
west column                 contexts 0 to 3, south to north, mirrored (MY), above
                            a 200 um band at the south-west corner for the
                            register port and the CSR block
east column                 contexts 4 to 7, south to north, in R0, below the
                            keep-out
north-east corner           300 x 250 um keep-out for the fuse bank, free of
                            cells, pins and met1 to met3 routing
west edge                   register port, clocks, resets and scan pins, below
                            the west column
==========================  ====================================================

Each macro turns its write port's side pins (``addr0[8:2]``, ``csb0``,
``web0``, ``clk0``) to the middle, which is why the west column is mirrored.
The read port's ``addr1[6:2]`` and ``csb1`` then face the die edge and run up
or down the 40 um edge margin into the gap beside them. The write data of one
macro (``din0``, ``wmask0``, ``addr0[1:0]`` and ``addr1[8:7]`` on its south
edge) and the read data of the macro below (``dout1``, ``clk1`` and
``addr1[1:0]`` on its north edge) share the gap between them. With the six side
wires that is 81 wires in every inner gap, entering from the middle and
running up to 683 um along it.

The east column must stay below the keep-out, whose lower edge is 1,877 um
above the core's. Four macros take 1,666 um of that and leave 211 um for five
gaps, the top one under the keep-out for context 7's read pins. Each macro's
top edge sits on the router's grid (see below), so the gaps come out at 42.6,
38.9, 45.8, 38.9 and 44.8 um from south to north. A 38.9 um gap has 91 met1
and 46 met3 tracks after the router's derates for its 81 wires, so about 35
of them run on met1 through rows that hold cells. The west column has 450 um
to spare. The register port band takes 201 um and the four gaps above it 60
to 66 um.

The east column needs a core at least about 2,090 um high, which the
2,116.16 um core leaves. A change in the logic moves only the utilization,
and the columns, the keep-out and the pins stay where they are.

The clock and reset pins are on the west edge with the register port, so the
``core_clk`` root is about 4.8 mm of wire from the farthest SRAM clock pin.
The port budgets count from the mean clock arrival at the registers, so this
insertion delay does not eat into them.

Track budget
~~~~~~~~~~~~

The macros block met1 to met3 and most of met4. The first floorplan placed
them in two rows of four across the core, where four macros took 2,732 um of
each 3,177 um row and left 445 um of channels and margins for every wire
between the south band and the north. Each row was crossed by about 630 wires
by count and about 1,050 global-route guides, and the route filled the lower
row's channels over their whole height and spilled over 7,563 grid edges
across the macros (47,726 overflows at 20 iterations). The columns leave the
middle free from edge to edge. With the logic packed to the same density of
0.50 the same netlist routed with no guide over a macro and 8,389 overflows,
all in the south half of the middle, where the phy pins pull the logic. At
0.40 the logic spreads further north, and 15 overflows remain.

The global router works on a 6.9 um grid, and the macro's width (683.1 um) is
exactly 99 cells of it. Every vertical macro edge is placed on that grid. A
vertical edge part way into a grid cell, next to an obstruction already at
zero tracks, wrapped the capacity of some blocked edges round to 65,534 tracks
(GRT-0113 in the verbose log), and the router's resource table was then void.
The horizontal edges are not on the grid (each top edge is 0.8 um above a grid
line and each bottom edge 5.16 um above one), and they have not caused it.

Power
-----

The grid has met1 rails, met4 vertical straps and met5 horizontal straps. The
met5 straps are the block's supply pins and carry the chip's straps. Static IR
drop must stay within 3% on ``VPWR`` and ``VGND`` at the workload's power, with
4 mW for each SRAM.

Sizing
------

The number of contexts moves the size most. Eight carry 2,541 MB/s at most and
six only 1,906 (seven 2,223), so fewer than eight cannot meet the
throughput. Nine or ten do not fit two columns at 45%: ten contexts give a
core of about 3,463 x 2,309 um, with 2,070 um below the keep-out against
2,083 um for five macros without gaps, and nine leave the west column 67 um
short. Ten would need a core at least 2,555 um high, about 37% utilization.
So the sizing rule leaves exactly eight. N_CTX is set from the first synthesis's
count by unit (see the run records).
