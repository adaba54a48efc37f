Integration notes
=================

These notes are for the chip team that places ``scm_top``. The ports, registers
and protocol rules are in the interface specification, and how the block is
built is in the implementation plan.

Views
-----

``make views`` writes the hand-off set under ``build/views/`` from the signed-off
database.

=================  ============================================================
View               Contents
=================  ============================================================
scm_top.gds        layout, with the SRAM macros merged
scm_top.lef        abstract: outline, pins, obstructions on met1 to met4, the
                   met5 supply straps as pins
scm_top_*.lib      timing model, one file for each corner, each written in a
                   session with only that corner loaded
scm_top.v          final netlist, with scan stitched and the fill cells left
                   out
scm_top_*.spef     parasitics for each corner
scm_top.sdc        the functional constraints as signed off
cell_list.txt      the approved list and its compliance report
=================  ============================================================

The timing model of the SRAMs is typical only. Figures that rest on it are
estimates, and the block's constraints add a 10% derate on those instances.

Placement and supply
--------------------

The outline is a 3:2 rectangle (width to height) fixed at RTL freeze. The
phy pins are on the south edge in phy order 0 to 7 from west to east, the
transport pins on the north edge in context order, and the register port,
clocks, resets and scan pins on the west edge. The SRAMs stand in two columns
along the west and east edges, so the phy and transport pins span only the
middle between them (x from 760 to 2,442 um), and the west-edge pins lie below
the west column (y from 32 to 191 um). Nothing is placed and no met1
to met3 routing runs in the 300 x 250 um corner at the north-east, which is
left for the fuse bank. The chip may route met4 and met5 across it.

``VPWR`` and ``VGND`` are met5 horizontal straps across the whole width. They
are the block's supply pins, and the chip's straps land on them. Signals use
met1 to met4 only. The static IR drop limit of 3% on each rail is the block's
share, so the chip's own drop to the straps adds to it.

Clocks and resets
-----------------

``core_clk`` (80 MHz) and ``reg_clk`` (25 MHz) are asynchronous to each other.
The block builds its own trees. Drive each clock from a cell no stronger than
``clkbuf_8``. Both resets may be asserted asynchronously at any time, but must
be held for at least four cycles of both clocks. Each is released through the
block's own synchronizer, so the chip needs no reset sequencing. A core reset
alone leaves the register port working (accesses complete with
``csr_error``), and a register port reset alone leaves traffic running.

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

Test
----

``scan_mode`` high bypasses the reset synchronizers and deselects the SRAMs.
``scan_en`` high shifts the eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``. In shift both clock ports must carry the scan clock (20 MHz).
The ``reg_clk`` flops sit at the tail of one chain behind a falling-edge flop,
so that chain tolerates skew between the two clock ports of up to about half a
scan period. The SRAM arrays are not covered by scan.
