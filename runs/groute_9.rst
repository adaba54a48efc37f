Router derate, density and channel shares on the current netlist
================================================================

With the address buses of groute_8 gone, the settings were tried again on the
same synthesized netlist (commit 4a9fd7a), each one run justified by a report
of groute_8. Eight threads, 20 congestion iterations.

- groute_9a routed the placement of groute_8 again with the platform's flat
  layer derate of 0.2 in place of 0.45, 0.35, 0.10 and 0.10. Over most
  sky130hd cells met1 carries only the rails, since the signal pins are on
  li1, so the old derates hid met1 and met2 tracks from the router.
- groute_9b placed at a density of 0.40 instead of 0.50, with the old
  derates. After groute_8 the overflow was no longer in one cluster of
  address logic but spread over the middle of the south band.
- groute_9c gave the middle channels 40% of the free row width and the outer
  ones 30% each (103.5, 144.9 and 103.5 um instead of three of 117.3 um),
  because in groute_8 and 9a the middle channel of the lower row carried 99%
  of its met2 tracks and the router spilled over the macros beside it, while
  the outer channels stayed near 70%. Derate 0.2, density 0.50.
- groute_9d combined all three.

groute_9b to 9d are placements of their own, so their netlist after repair
differs slightly from groute_8's.

=========  =======  ========  =========  ==========  ========  ==========
Run        Derate   Density   Channels   Place WNS   Overflow  Routed WL
=========  =======  ========  =========  ==========  ========  ==========
groute_8   45/35/   0.50      equal      +0.160      188,543   13.64 M
           10/10
groute_9a  0.2      0.50      equal      +0.160      53,026    12.23 M
groute_9b  45/35/   0.40      equal      +0.230      132,974   14.11 M
           10/10
groute_9c  0.2      0.50      30/40/30   +0.275      47,726    11.95 M
groute_9d  0.2      0.40      30/40/30   -0.646      41,795    12.21 M
=========  =======  ========  =========  ==========  ========  ==========

The router's table for groute_9a::

    met1           1043453        494605           47.40%            13 /  3 / 14707
    met2            918126        488382           53.19%             3 / 15 / 22953
    met3            695984        249838           35.90%            13 /  2 / 8599
    met4            436258        138303           31.70%             1 /  8 / 6767

In groute_9a a third of the remaining overflow lies over the lower row's two
middle macros (x 900 to 2,000 um), where the router took wires across macros
that have no tracks, and the rest in the middle of the south band. At a
density of 0.40 (groute_9b) more of the logic moved into the row gap, and the
upper row's middle channel filled as well (93% of met2, 112% of met4).

The router's table for groute_9c, the settings now in the flow::

    met1           1043209        484101           46.40%            12 /  2 / 12031
    met2            918126        477013           51.96%             2 / 18 / 21324
    met3            695984        244861           35.18%            11 /  2 / 7865
    met4            436258        135555           31.07%             1 /  8 / 6506

The wider middle channel brought the lower row's busiest channel from 99% to
88% of its met2 tracks, and the overflow down by a tenth. What is left lies in
the middle of the south band (x 1,000 to 1,600 um, about two thirds of it) and
over the lower row's middle macros, where the router still cuts across from
that area although the channels have tracks to spare. A density of 0.40
(groute_9d) took another 12% off but cost 0.9 ns of placed setup slack, so
the flow keeps 0.50: derate 0.2 and the 30/40/30 channel shares are
committed, and groute_9c is the current figure.

The timing with global-route parasitics is not a guide while the route
overflows: groute_9a's worst path is a reset recovery check at -5.4 ns through
a reset buffer net of 1.6 pF that the router detoured round the congestion.

Not run: detailed routing.
