The detailed route of the spread placement
==========================================

route_4 is the detailed route of groute_13c's global route (placement with
soft blockages over the SRAM columns at a density of 0.30, runs/groute_13.rst),
run by ``make`` in its three saved stages at eight threads. The counts are the
router's own, after each pass (``[INFO DRT-0199] Number of violations``).

Part 1, from the global route (flow of 3ed1f6e, 3,292 s, peak 8.0 GB)::

    pass   0        1       2       3      4      5      6      7      8    9
         118,046  82,880  77,607  22,097  7,997  4,018  2,500  1,620  1,126  654

route_3, the same stage on route_2e's placement, stood at 3,054 after pass 9
and took 4 h 50 min to reach 451 after pass 16. Of the 654 left here, 515 were
on met1 and 454 were shorts, spread over the south and middle of the core, the
most (166) in the 200 um square at x 1,000 um, y 400 um.

Part 2, from part 1's saved wires. Its first run stopped in pass 0 with
DRT-1231 on a flop's reset pin without an access point::

    [ERROR DRT-1231] Pin u_alloc.rx_sel_value\[53\]$_DFF_PN0_/RESET_B does not have access point

The route stages now restart after DRT-1231: the pins are read from the
stage's log and the wires of the nets on their cells are removed (f5f0820).
Each restart took about three minutes and found one to three more such pins,
all RESET_B of scan flops, so the route stages now remove the wires of the
329 nets on flops' RESET_B pins before the first route of a session from
saved wires (23b26e9). Part 2 then ran without the error (862 s, peak 7.6 GB;
another eight-thread route shared the machine for most of it)::

    pass   0       1      2      3    4    5    6    7    8    9
         10,612  1,853  1,525  479  339  284  245  223  170  157

The last stage goes on from part 2's saved wires. Its first run (flow of
23b26e9, 64 passes) was stopped in pass 8 at 111 violations, when its pass
limit was cut to 24 (9e604dc). The second run repeated its passes exactly
and reached 0 violations after pass 13, 13 min for the route::

    pass   0      1    2    3    4    5    6    7    8   9   10  11  12  13
         9,818  889  478  159  125  122  122  111  89  79  40  33  33  0

The routed block then held 8,423,757 um of wire
(met1 3,030,673, met2 3,069,741, met3 1,435,580, met4 887,761) and 929,397
vias. The antenna check then found 1,420 nets (1,648 pins) over the ratio.
Repair inserted 3,744 diodes; placing them moved cells, and the route after it
came back with 67,338 violations after its first pass and 4,660 after its
seventh::

    pass   0       1       2       3       4      5      6
         67,338  26,952  23,457  11,724  7,671  5,626  4,660

That run was stopped, and the routed stages now repair antennas with jumpers
only, in one round (b300e1d).

While part 2 was failing, a second route ran the whole detailed route in one
run from the same global route (route_4d, droute.tcl started from
6_groute.odb, eight threads), as a fallback should routes from saved wires
keep failing. It repeated part 1's first passes (118,046, 82,880) and was
stopped in pass 2 once part 2 ran. The route of route_2e's placement in saved
parts (route_3c), started at the beginning of this work, repeated route_3
(136,998, 95,139) and was stopped in pass 2 of part 1 (93,591 at 90% of that
pass) when groute_13c was adopted.

With the jumper-only round (b300e1d) the last stage ran again from part 2's
saved wires (1,334 s, peak 7.9 GB) and repeated the passes above to 0
violations. The antenna repair then inserted nothing, and the routed block
kept 1,420 nets (1,648 pins) over the antenna ratio
(reports/6_route.antennas.rpt). With extracted parasitics, setup WNS is
-1.155 ns (TNS -40.927 ns) at ss_100C_1v60, on the lookup compare from engine
0's request flop to the allocator's match flops, and hold WNS +0.055 ns at
ff_n40C_1v95.

Routed repair (eco, 2,453 s, peak 10.4 GB)
------------------------------------------

The repair stage replaced 10 tied inverters and buffers by tie cells, then on
the routed parasitics found 1,780 slew and 13 capacitance misses, resized
1,704 cells and inserted 54 buffers; setup repair went from -1.155 to
-0.089 ns and hold repair inserted 79 buffers. 132 cells were added and 4,982
nets lost their wires. Its detailed route (after removing the wires of 233
nets on reset pins)::

    pass   0       1       2       3      4      5    6    7    8    9    10  11  12  13  14 15-18 19
         46,337  12,202  10,269  3,226  1,633  866  513  368  274  187  46  38  34  34  3   2    0

ended clean, with 1,463 nets (1,736 pins) over the antenna ratio. Extracted
again, setup WNS is -13.650 ns (TNS -133.216 ns) and hold WNS +0.095 ns. The
worst path ends at the gate of the address table's entry-6 clock gate, through
two new ``clkbuf_1`` repeaters (wire17828, wire17827) that repair inserted on
``id_switch[6]``: the net between them spans 470 by 530 um and carries 0.941 pF, with a
slew of 17.4 ns. The repair timed its new nets without parasitics
(``EST-0027 no estimated parasitics. Using wire load models``), since only the
routed nets had them from the SPEF files, and so did not see those loads.
Reading the SPEF files also warned on the SRAM clock nets that share a name
with their buffer (``STA-1652 ... clk1_buffer:18 not found``), so those nets'
parasitics were not all read. Both are for the next repair round; the finish
stage (91 s) wrote final.odb and the GDS from this database as it is.
