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

The eight macros (683.1 x 416.5 um each, 2.28 mm2 together) set the outline.
Utilization counts cells and macros over the core, so with the logic at about
0.5 mm2 after scan, 45% gives a core of about 6.2 mm2, or about 3,040 x
2,030 um at 3:2. The measured figures replace these at RTL freeze.

==========================  ====================================================
Region                      Contents
==========================  ====================================================
south band (about 800 um)   phy pins 0 to 7, west to east, each engine above its
                            phy, the crossbars, arbiter and allocator in the
                            middle, the CSR and ID table toward the west
two macro rows              four SRAMs a row in R0, contexts 0 to 3 below and 4
                            to 7 above, west to east; the write port (south
                            edge) faces the crossbar and the read port (north
                            edge) faces the transport edge
north strip (about 300 um)  transport pins in context order, read registers and
                            stream buffers of the upper row
north-east corner           300 x 250 um keep-out for the fuse bank, free of
                            cells, pins and met1 to met3 routing
west edge                   register port, clocks, resets and scan pins
==========================  ====================================================

The south band holds the engines and crossbars, so the north strip of 300 um
keeps context 7's read pins 50 um clear of the keep-out.

Track budget
~~~~~~~~~~~~

The macros block met1 to met3 and most of met4, so everything that crosses a
macro row goes through the channels or the edge margins. Four macros take
2,732 um of a row of about 3,180, which leaves about 445 um of free width. The
first floorplan gave it to three 90 um channels and two 72 um margins, and its
global route filled the channels' met4 (up to 105%) while the margins stayed
below 60%. The margins are now about 45 um, enough for the outer macros' side
pins. Of the remaining width the middle channel takes 40% and the outer two
30% each (145 and 104 um), because the crossbars and the allocator sit below
the middle of the row: with three equal channels the lower row's middle
channel carried 99% of its met2 tracks and the outer ones about 70%. On met2
(pitch 0.46 um) the middle channel has about 315 tracks and an outer one 225,
and on met4 (pitch 0.92 um) about 130 and 94 less the grid's straps. Each row
is crossed by about 630 wires: 296 transmit crossbar lanes going south, about
150 write or read lanes of the other row, about 110 connection-control wires
and the context pointers. The global routes count more (about 1,050 guides
across the lower row), since they also carry the reset, scan and repair
buffer nets and the detours round the busy middle of the south band.

The row gap carries the wires that turn from a channel to the lower row's
read pins or the upper row's write pins, besides the cells of both. At 100 um
its horizontal tracks overflowed in the first global routes, so it is 180 um,
about 290 met1 and 240 met3 tracks after the router's derates. The south band
gives up the 80 um.

The global router works on a 6.9 um grid, and the macro's width (683.1 um) is
exactly 99 cells of it. Every macro edge is placed on that grid in x, and each
top edge 0.8 um above a grid line in y. A macro edge part way into a grid
cell wrapped the capacity of some blocked edges round to 65,534 tracks
(GRT-0113 in the verbose log), and the router's resource table was then void.

Power
-----

The grid has met1 rails, met4 vertical straps and met5 horizontal straps. The
met5 straps are the block's supply pins and carry the chip's straps. Static IR
drop must stay within 3% on ``VPWR`` and ``VGND`` at the workload's power, with
4 mW for each SRAM.

Sizing
------

The number of contexts moves the size most. Eight carry 2,541 MB/s at most and
six only 1,906, so fewer than eight cannot meet the throughput. Ten need two
rows of five macros, 3,416 um of macro width plus channels, which a 45%
outline of this logic does not give. N_CTX is set from the first synthesis's
count by unit (see the run records).
