Logic packed at a density of 0.5
================================

place_7 and groute_4, commit 031782b: the floorplan with macros on the
router's grid, 110 um channels and a 180 um row gap, timing-driven global
placement at a target density of 0.5 without the routability mode, and a
global route that skips the unbuilt ``core_clk`` net. Eight threads. The
first global route of this placement, with ``core_clk`` still in it, stopped
at the clock pin of SRAM 3 every time (GRT-0228, an edge usage wrapped round
to 65,535), which is why the stage now skips nets of more than 1,000 pins.

Placement met timing with ideal clocks::

    legalized HPWL        6965098.4 u
    worst slack max 0.331
    worst slack min 0.046

The global route (31 min 57 s, 20 extra iterations) left more overflow than
the 0.30 density of groute_2::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            682791        516596           75.66%            31 /  3 / 101034
    met2            718536        641551           89.29%             2 / 40 / 196017
    met3            770390        406963           52.83%            25 /  2 / 57229
    met4            496358        238854           48.12%             5 / 13 / 40579
    Total          2668075       1803964           67.61%            63 / 58 / 394859

    [INFO GRT-0018] Total wirelength: 15905445 um

The routed length is 2.3 times the HPWL, so the router detoured most of the
wires it could not place. The placement picture shows why: the logic sits in
one block about 1,600 um wide and 700 um tall in the middle of the south
band, pressed against the lower SRAM row. Of the gcell overflow in the
congestion report, 73% lies in that block (x 600 to 2,200 um) and most of the
rest over the lower row next to it, where the router pushed wires across
macros that have no tracks. The middle channel of the lower row carries
444 met2 wires on 240 tracks (185%); the upper row's channels stay under 90%.

A RUDY estimate from the placed nets' boxes gives the block a horizontal
demand of 1.44 times the met1 and met3 tracks, and a vertical demand of 0.78
times met2 and met4. Nets of 50 to 800 um, not the short local ones, make
most of it: the block is wide and short, so its nets run east and west.

Packing the logic therefore moved the overflow into one wide, flat block
instead of taking it away. The next runs give the south band more height
(the SRAM rows moved north) and spread the logic again, at densities of 0.30
and 0.40, to find where the band's horizontal tracks suffice.

Not run: the clock tree and detailed routing, which wait for a global route
without overflow.
