Router grid and routability placement
======================================

Three runs on the RTL of commit a2bfc53 with the floorplan of commit 031782b
in its making: 40 um edge margins, 110 um channels and a 180 um row gap.

place_5: macros off the router's grid
-------------------------------------

The first placement with the new margins put the outer macro edges at x =
50.0 um, part way into a 6.9 um global-routing cell. Its global route printed
a resource table that could not be right::

    Layer     Direction    Original      Derated      Resource
    met1       Horizontal    1328384      16500913     -1142.20%

The verbose log showed GRT-0113 on the blocked edges beside each macro: the
capacity left after the macro's obstruction was negative and wrapped round to
65,534 tracks. The run was stopped. The floorplan now places every macro edge
on the router's grid in x (the macro's 683.1 um is exactly 99 grid cells) and,
as before, each top edge 0.8 um above a grid line.

place_6 and groute_3: routability-driven placement
--------------------------------------------------

With the macros on the grid, placement ran with the placer's routability mode
at a density of 0.30. The mode inflated the cells by 32% and spread them over
the whole core. Placed HPWL rose to 11.39 M um and func WNS at ss was -1.338
ns. The global route (3,836 s) left more overflow than any earlier run::

    Layer   Usage    Overflow
    met1    99.6%    128,441
    met2   103.6%    145,070
    met3    78.2%     57,695
    met4    67.5%     35,360
    Total   88.5%    366,566

Total usage went from 67% (groute_2) to 89%. The router was short of tracks
over the whole core, not in one spot, because the spread logic made every
wire longer. A trace of the worst nets found no single hotspot: the ID-table
outputs of the register block take about 13% of the HPWL, the scan enable and
reset trees about 7%, and the engines, crossbars, contexts and allocator share
the rest. The router's CUGR mode on the same placement still overflowed on
81,000 nets, most of them in the row gap on met3.

The routability mode is now off and the density is 0.5 (place_7).

Not checked: detailed routing, which waits for a global route without
overflow.

Lost runs
---------

Two runs of that session gave no figures, because the machine was replaced
while they ran: a global route of place_7 with the clock net skipped, and a
placement and global route of the same netlist in an outline at 35%
utilization, started only to see whether a larger outline would route. Both
were repeated or dropped in the next session (groute_4).
