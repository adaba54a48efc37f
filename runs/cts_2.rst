Clock tree on commit 4a9fd7a
============================

flow/cts.tcl on the placement of groute_8 (commit 4a9fd7a, eight threads,
262 s), run so that the clock tree's reports come from the current netlist
although routing has to wait. Trees for ``core_clk`` and ``reg_clk``, the
SRAM clock pins moved onto leaves of the register tree, the constraints read
again, slew and capacitance repair, setup repair at ss_100C_1v60 and hold
repair at ff_n40C_1v95. Timing with placement parasitics and propagated
clocks::

    stage 5_cts, mode func
    setup slow  WNS    0.021 ns  TNS      0.000 ns
    hold  fast  WNS    0.076 ns  TNS      0.000 ns
    stage 5_cts, mode shift
    setup slow  WNS   18.974 ns  TNS      0.000 ns
    hold  fast  WNS    0.002 ns  TNS      0.000 ns

The register tree of ``core_clk`` has 1,190 buffers and seven or eight
levels. Its registers are clocked 5.219 ns after the port at ss on average
(2.067 ns at ff), and the 16 SRAM clock pins between 5.147 and 5.754 ns. The
``reg_clk`` tree was delayed by four delay cells, from 1.623 to 5.084 ns, so
that the crossing into ``core_clk`` in shift mode keeps its hold. Repair
resized 53 cells, added 7 buffers for slew and 1,094 hold buffers (1,091
endpoints, most of them scan hops).

Five clock pins were over the 1.0 ns slew limit: context 4's two SRAM
clock pins (1.15 and 1.02 ns), which the leaf choice hung on one leaf 600 and
1,028 um away, and the root (1.08 ns at the port, ahead of the first buffer).
The worst setup skew pair is a register-block flop at 5.61 ns against a
table-copy clock gate at 3.73 ns.

cts_3: the two slew fixes
-------------------------

The tree stage now buffers the root wires from the clock ports every 600 um
(``repair_clock_nets``, which inserted 31 buffers on 20 nets), and an SRAM
clock pin more than 300 um from its chosen leaf gets a ``clkbuf_16`` of its own
beside the leaf's driver. Rerun on the same placement (261 s)::

    stage 5_cts, mode func
    setup slow  WNS   -0.003 ns  TNS     -0.003 ns
    hold  fast  WNS    0.071 ns  TNS      0.000 ns
    stage 5_cts, mode shift
    setup slow  WNS   18.996 ns  TNS      0.000 ns
    hold  fast  WNS    0.051 ns  TNS      0.000 ns

No pin is over the slew or capacitance limits any more. Context 4's SRAM
clock pins, now behind their own buffer, arrive at 5.54 and 5.60 ns against
the registers' mean of 5.09 ns. Hold repair needed 922 buffers instead of
1,094. Setup is 3 ps short on one path with placement parasitics, which the
repair at global route is there to take up.

Not judged: routed parasitics and sign-off's port skew limits, since the
design is not routed.

cts_4: the tree on the committed placement
------------------------------------------

The same stage on the placement that the landing check builds at commit
2246d8f (groute_9c's placement, the same HPWL of 6,426,983 um), 254 s::

    stage 5_cts, mode func
    setup slow  WNS    0.019 ns  TNS      0.000 ns
    hold  fast  WNS    0.057 ns  TNS      0.000 ns
    stage 5_cts, mode shift
    setup slow  WNS   18.959 ns  TNS      0.000 ns
    hold  fast  WNS    0.055 ns  TNS      0.000 ns

The registers' mean ``core_clk`` arrival is 5.171 ns at ss, and hold repair
added 1,113 buffers. One signal net is over the slew limit after the stage
(1.29 ns): an ``inv_1`` that drives a 581 um wire to two loads, left after the
first ``repair_design`` by the timing repair and legalization that follow
it. The stage needs a second slew repair after the hold repair.

The route stage (flow/route.tcl) then ran its global route on this tree, with
the clock nets routed and 30 congestion iterations, and stopped before
detailed routing, as it is written to do on overflow::

    met1           1043163        503716           48.29%             9 /  1 / 4617
    met2            918126        478714           52.14%             1 /  7 / 7611
    met3            695992        260181           37.38%             5 /  1 / 5183
    met4            436266        136525           31.29%             1 /  3 / 2584

    [INFO GRT-0018] Total wirelength: 12508513 um

That is 19,995 overflows, against 47,726 for the placement alone at 20
iterations (groute_9c), so the extra iterations still paid here. Two thirds
of the vertical overflow now lies over the lower row's middle macros and the
horizontal overflow in the middle of the south band.
