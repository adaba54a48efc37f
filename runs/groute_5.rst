Band height, density and router derates
=======================================

Four global routes on the synthesized netlist of commit 031782b, each with 20
extra congestion iterations, to see whether placement or router settings
alone can take the overflow of groute_4 away. Two of them used new
placements with the SRAM rows moved north (north strip 281 um, row gap
142 um, south band 843 um instead of 782), placed with four threads. The
other two routed existing placements again with a flat layer derate of 0.2,
the platform's stock value, instead of 0.45, 0.35, 0.10 and 0.10 on met1 to
met4.

===========  =========  ======  ======  ==========  =========  ========  ==========
Run          Band (um)  Dens.   Derate  Place WNS   HPWL (um)  Overflow  Routed WL
===========  =========  ======  ======  ==========  =========  ========  ==========
groute_4     782        0.50    stock   +0.331      6.97 M     394,859   15.91 M
(place_7)                       45/35/
                                10/10
groute_5a    843        0.30    same    -0.787      8.42 M     425,728   18.74 M
groute_5b    843        0.40    same    -0.684      7.55 M     373,957   16.72 M
groute_5c    843        0.30    0.2     -0.787      8.42 M     266,599   17.32 M
groute_5d    782        0.50    0.2     +0.331      6.97 M     295,759   15.44 M
===========  =========  ======  ======  ==========  =========  ========  ==========

WNS is setup in func at ss with ideal clocks after placement repair. The
router's own table for groute_5c, the lowest::

    met1           1027109        734967           71.56%            23 /  3 / 75858
    met2            896628        737415           82.24%             3 / 45 / 146640
    met3            678588        321544           47.38%            19 /  2 / 24242
    met4            425990        182277           42.79%             1 /  7 / 19859

None of the four comes near zero. In every one of them the overflow sits in
the same place, the middle of the south band between x = 1,000 and 1,800 um,
whatever the density: at 0.30 the logic fills the whole band and the row gap,
and the peak stays where it was. A RUDY estimate from the placed nets gives
that area a horizontal demand of 1.26 times the tracks at a density of 0.30,
1.37 at 0.40 and 1.44 at 0.50, so spreading the cells hardly changes it.
The flat derate only lends the router tracks on paper, which detailed
routing would have to find.

Tracing the nets of the worst routing cells of groute_5c (vertical usage 49
on a capacity of 12, near x = 1,600 um, y = 330 um) back through their repair
buffers to their drivers shows what crowds them. Of the 400 nets there, 141
are bits of the ID table's addresses (``id_addr``), 43 the port addresses,
20 the miss record's address, 18 ``addr_read_data`` and 10 the staged
address of the ranking. Each of the 1,024 table bits feeds five readers: the
two lookup units, the ranking scan, the register readback and the outbound
address read. The register block, the lookup units and the arbiter are pulled
into one cluster by those buses, and the engines' and crossbars' lanes pass
through the same area.

The cause is therefore the netlist, not the settings. The settings stay as
committed (density 0.5, layer derates unchanged), and the next work is in the
RTL and synthesis: fewer readers of the address table, and ABC's area mapping,
which gave 73,439 cells instead of 87,117 for the same RTL.

Not run: the clock tree and detailed routing.
