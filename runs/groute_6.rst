A table copy beside each lookup unit
====================================

groute_5 traced the worst routing cells to the ID table's address buses:
every one of the 1,024 table bits ran from the register block to five
readers, two of them the lookup units that compare all 16 addresses at once.
This run gives each lookup unit its own copy of the 16 addresses, loaded from
the register block's staged address at the same edge as the register block's
own entries, so that only the 64-bit staged address and the 16 switch strobes
cross from the register block to the allocator. The register block keeps its
entries for the ranking scan and the readback. Everything else, including
the flow's settings, is as in groute_4 (density 0.5, stock layer derates,
eight threads).

The copies add 2,048 flops and 32 clock gates: 88,220 cells instead of
87,117, and 676,237 um2 of cell area instead of 626,583, so the 45% outline
grows to 3,184.1 by 2,121.6 um. The bench passes all 13 items with the same
figures.

============  =========  ==========  ============  ==========  ==========
Run           HPWL (um)  Place WNS   Overflow      Usage       Routed WL
============  =========  ==========  ============  ==========  ==========
groute_4      6.97 M     +0.331      394,859       67.6%       15.91 M
groute_6      6.92 M     -0.137      293,688       61.0%       15.36 M
============  =========  ==========  ============  ==========  ==========

The router's table for groute_6::

    met1            697689        470535           67.44%            22 /  2 / 65683
    met2            741957        607863           81.93%             3 / 34 / 144021
    met3            795911        395133           49.65%            24 /  3 / 47839
    met4            512858        248397           48.43%             3 / 11 / 36145

The overflow fell by a quarter for the same settings. The placer put the two
copies at the south edge, about 700 um apart, each between the engines of
its wide port. Among the nets of the worst routing cells the table bits are
now local lookup nets (61 of 600), and the rest spread over the reset and
scan-enable trees, the port addresses, the outbound address read, the
engines' input registers and receive lanes, and the arbiter's wait-time keys.

The RTL of commit 031782b with ABC's area mapping (73,439 cells instead of
87,117, run groute_5e, on the floorplan and settings of groute_5c) left 296,335 overflows against
groute_5c's 266,599, with a placed WNS of -1.622 ns: fewer, slower cells did
not make the wires fewer, so the delay mapping stays.

Not run: the clock tree and detailed routing.
