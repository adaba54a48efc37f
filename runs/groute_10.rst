SRAM columns in place of rows
=============================

groute_9c and route_1 left 47,726 and 19,995 overflows, and their congestion
reports showed why. Of route_1's 16,039 congested grid edges, 7,563 had no
capacity at all: they lay over the lower row's three western macros, across
their whole height (y 805 to 1,222 um), and 5,813 of them were vertical. The
channels beside those macros were full from bottom to top::

    channel (x um)   vertical entries   capacity per edge   of them at 0
    738 to 842       332                12 to 18            34
    1,525 to 1,670   334                12 to 18            21
    2,353 to 2,457   24                 17                  3

So the router had run out of vertical tracks between the south band and the
north, and took the rest of the wires across macros that have none. A row of
four macros leaves 445 um of 3,177 um for those wires, and no setting of
channel shares or derates adds width. The SRAMs now stand in two columns of
four along the west and east edges, contexts 0 to 3 in the west column
(mirrored, MY) and 4 to 7 in the east one (R0), and the logic has the 1,725 um
between them from the south edge to the north edge (see the plan's
floorplan section). The same synthesized netlist of 4a9fd7a was placed and
routed globally, 20 congestion iterations, first at the density of 0.50 and
then at 0.40, because the first run left all of its overflow in the south
half of the middle.

=============  ========  ========  ==========  ========  =========  =========
Run            Density   Threads   Place WNS   Overflow  Routed WL  GR time
=============  ========  ========  ==========  ========  =========  =========
groute_9c      0.50      8         +0.275      47,726    11.95 M    --
(rows)
groute_10a     0.50      6         +0.587      8,389     9.78 M     11 min
groute_10b     0.40      6         +0.382      15        9.36 M     4 min
groute_10      0.40      8         +0.382      15        9.36 M     4 min
=============  ========  ========  ==========  ========  =========  =========

The router's table for groute_10a (density 0.50)::

    met1           1045444        370861           35.47%             6 /  1 / 1630
    met2            917134        413489           45.08%             1 /  6 / 3232
    met3            695705        196274           28.21%             9 /  1 / 1890
    met4            435518        112804           25.90%             1 /  5 / 1637

and for groute_10 (density 0.40, the flow's setting)::

    met1           1044596        389005           37.24%             0 /  0 /  0
    met2            917134        397485           43.34%             0 /  1 / 12
    met3            695705        183196           26.33%             1 /  0 /  1
    met4            435518         97332           22.35%             0 /  1 /  2

In groute_10a only 23 congested edges had no capacity, and every other one
lay between x 1,000 and 1,800 um and y 0 and 800 um, where the phy pins pull
the engines, crossbars and the ID-table logic together. The nets named most
in its congestion report were the lookup address and match buses, the reset
and scan enable trees, the port addresses and the table's staged address. At
0.40 the placer spreads that cluster north into the empty half of the
middle. Placed setup slack falls by 0.2 ns, and the global route leaves 15
overflows. groute_10 is the same run at the flow's default of eight threads,
and its placed netlist is identical to groute_10b's.

The gap report of groute_10 counts the global-route guides that cross a
column's inner edge inside each gap against the horizontal tracks there
(before derates). The busiest gaps are the inner ones of the east column::

    column  gap (um)    layer  wires  tracks  use
    west    629-688     met3      64      87    74%
    east    470-509     met3      38      57    67%
    east    925-971     met3      49      67    73%
    east    1388-1427   met1      68     114    60%

With global-route parasitics and ideal clocks the groute_10 placement has a
setup WNS of -0.595 ns (TNS -5.56 ns) at ss_100C_1v60, against +0.382 ns with
placement parasitics. The clock tree stage repairs against the tree that it
builds (cts_5 in runs/README.rst).

The floorplan check was rewritten for the columns (orientation, one column of
four contexts each, south to north, the east column east of the west one). It
passes on groute_10's placement and fails seven items on groute_9c's placement
of rows, as it should.

Not run here: the clock tree and routing of the column floorplan, which
follow in the route records.
