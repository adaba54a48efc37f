Unloading the crowded south half of the middle
==============================================

The detailed route of route_2e's placement (route_3) kept its last few
hundred violations, mostly met1 shorts, in the south half of the middle, where
the placer had packed the logic towards the phy pins (runs/groute_12.rst).
Four placements of the same netlist (commit eaa025f) were taken through the
clock tree to the route stage's global route and repair (ten congestion
rounds), six or four threads each, and judged there against route_2e's saved
global route. Cell density is counted in 100 um squares on the database after
global-route repair, with taps and SRAMs left out.

Where the logic sat
-------------------

By their flops on route_2e's placement, the allocator's two copies of the ID
table (2,048 flops, centre at y 150 um) and the register block's address table
(1,024 flops, y 117 um) lay along the south edge among the phy pins, under the
engines (4,664 flops, y 647 um). Neither table serves a phy pin. The squares
over 50% lay at x 800 to 1,300 and 1,700 to 2,000 um, y 100 to 400 um.

==========================================  ==========  ==========  ==========  ==========  ==========
Figure                                      route_2e    groute_13a  groute_13b  groute_13c  groute_13d
==========================================  ==========  ==========  ==========  ==========  ==========
change                                      none        region      routability soft        soft
                                                        for the     mode        blockages,  blockages,
                                                        tables                  0.30        0.25
placed setup WNS (ss_100C_1v60)             +0.382      +0.069      -0.654      -0.059      -0.798
setup WNS after the tree                    +0.069      +0.008      +0.035      -0.028      -0.272
global route overflow (10 rounds)           433         1,783       456         132         76
global route demand (tracks)                1,092,231   1,217,718   1,286,339   1,170,762   1,235,343
setup WNS after global-route repair         -0.040      -0.052      -0.324      -0.206      -0.205
hold WNS after global-route repair          -0.076      -0.007      +0.083      +0.044      +0.079
densest 100 um square                       60.5%       --          54.0%       46.1%       46.9%
100 um squares over 50%                     24          --          6           0           0
==========================================  ==========  ==========  ==========  ==========  ==========

Setup WNS is at ss_100C_1v60 and hold WNS at ff_n40C_1v95 in ``func``, in ns.
route_2e's figures are those of its saved databases (flow of 9a2f39a on the
same RTL).

- groute_13a put the flops of both tables (and their 32 entry clock gates,
  3,104 instances) in an inclusive placement region at x 900 to 2,300 um,
  y 1,350 to 1,900 um, for global placement only. The legalizer keeps every
  cell outside a group out of its region, so the first try stopped with
  13 repair buffers unplaced (DPL-0036); the region was then removed after
  global placement. The tables went to the region's south edge and the
  comparators between them and the engines packed in a strip below it, where
  745 of the 1,921 reported overflows lay (x 1,200 to 1,600 um, y 1,200 to
  1,400 um). The comparators' cells are unnamed in the flat netlist, so they
  cannot join the region by name.
- groute_13b turned on the placer's routability mode, with the route stage's
  layer adjustments. It spread the south band (6 squares over 50%), but put
  the overflow at the west column's inner edge (199 at x 600 to 800 um,
  y 1,000 to 1,200 um) and lost 0.28 ns of setup at global route.
- groute_13c covers each SRAM column with a soft placement blockage (the
  west column from its lowest SRAM to the core's top edge, the east column
  from the core's bottom edge to the keep-out) and places at a density of 0.30.
  The blockages keep the context logic out of the gaps between SRAMs, where
  groute_12b had put its overflow at 0.35, and the lower density spreads the
  middle. The densest square falls from 60.5% to 46.1%, none is over 50%, and
  the overflow falls from 433 to 132; 39 of the congestion report's 57
  entries lie along the east column (x 2,400 to 2,800 um). Setup at global route is 0.17 ns worse, for the
  repair after the detailed route.
- groute_13d is groute_13c at a density of 0.25: 76 overflows, but a placed
  WNS of -0.798 ns and more wire (1,235,343 tracks), for no lower density in
  the densest squares.

groute_13c is adopted (floorplan.tcl, config.tcl), and the detailed route
runs from its global route.
