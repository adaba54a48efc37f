antenna_2: where the routed antenna nets are, and diodes after the route
=======================================================================

route_8's sign-off left 273 nets over the antenna ratio (signoff_4). Before
a fifth attempt, the nets were measured on route_8's routed database, and a
repair after the detailed route was tried on a copy of it (probes ant1 and
ant2, uncommitted scripts at 97f9a6f's flow on route_8's ``6_route.odb``).

What the violating nets are
---------------------------

Read from the router's ``check_antennas`` report of route_8 (273 nets, the
same count as sign-off) and the database:

=====================  ==============================================
Item                   Figure
=====================  ==============================================
rule                   every one is the side-area ratio rule
worst layer            met3 150, met1 65, met2 53, met4 5
kind of net            data 184, tree-stage and repair repeaters 37,
                       SRAM inputs 28, scan 16, reset 5, clock gate
                       enables 3
ratio against limit    median 1.28 times, largest 6.99 times
                       (``net6803``, a scan enable branch)
wire length            median 234 um on a violating net, against 19 um
                       over every net
diode already there    21 nets
=====================  ==============================================

Only 12 of the 273 were among the 1,155 nets that the global route's check
listed before its diodes, and 4 among the 9 left after them. The global
route's estimate does not find these nets, so a larger ratio margin at
global route cannot catch them: they become long when the detailed router
detours round crowded cells (34 of them cross a global-route overflow cell).

Probe ant1: diodes after the route
----------------------------------

``repair_antennas sky130_fd_sc_hd__diode_2 -diode_only`` on the routed
database, then the detailed route of the flow with 10 passes (it restarted
once on DRT-1231 and cleared that pin's nets, as the flow does):

=================================  ==========
Figure                             ant1
=================================  ==========
diodes added                       362
cells moved by the legalizer       0
antenna nets (``check_antennas``)  273 to 7
router violations after 10 passes  1,090 (shorts on met1 and met2)
setup at ss, extracted (ns)        +0.195
hold at ff, extracted (ns)         +0.037
slew misses at ss                  2 pins
=================================  ==========

Unlike route_4's diodes (67,338 violations after the legalizer moved cells),
these diodes fit beside the pins without moving a cell.

Probe ant2: the route continued
-------------------------------

The same route of 24 passes started again from ant1's database: 116
violations after its first pass, about 115 for a few passes, and then 1
violation. The machine was shut down before the probe ended, so its last
figures were not recorded.

What went into the flow
-----------------------

Commit cd92045: the detailed route stage repairs antennas with diodes alone
after the route and routes again in calls of 10, 24 and 24 passes, stopping
at the first call that leaves no violation; the routed repair keeps jumpers
alone. Its first build, route_10, was stopped in its detailed route, and route_13
(commit 0700f4f) is the build that ran it (runs/route_13.rst).
