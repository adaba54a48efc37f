# Hinnoya-SCM back-end settings, by stage, read after config.tcl

# clock tree
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set memory_clock_pins {clk0 clk1}
# An SRAM clock pin farther than this from its leaf gets a buffer of its own.
set memory_clock_reach 300.0
set memory_clock_buffer sky130_fd_sc_hd__clkbuf_16
# Long clock wires get clkbuf_8 repeaters at most this far apart (um), the
# last one this far before an SRAM pin, in the channel this far above it.
set clock_repeat_pitch 350.0
set clock_repeat_buffer sky130_fd_sc_hd__clkbuf_8
set memory_repeat_last 30.0
set memory_repeat_channel 3.0
# Registers farther than this from their leaf's driver (um) are split off in
# groups of at most this span (um, x plus y) and this many pins.
set clock_leaf_reach 300.0
set clock_split_span 150.0
set clock_split_loads 12
# Delay cells for balancing trees, with their delay at the slow corner in ns.
set balance_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.87
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.48
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.35
}

# post-tree repair
# The routed block read 12% more data-path delay than its global route on the
# worst path before the slow corner's wire capacitance was corrected. The
# setup margin covers what the correction leaves, the spread of about 15%
# between nets of equal estimate (runs/correlation_1.rst).
set setup_margin 0.4
set hold_margin 0.10
# The routed repair times on extracted parasitics and needs little margin.
set eco_setup_margin 0.1
# Clock buffers and inverters stay on the trees.
set data_dont_use {*/sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__clkdlybuf* */sky130_fd_sc_hd__clkinv*}

# global route
# Ten rounds of congestion repair leave a few hundred overflows for the
# detailed router. Thirty left 181, but pushed nets through the busy middle
# round detours of up to 2.5 mm (one select net went from 0.09 to 0.57 pF),
# and setup at global route fell from about -0.8 to -4.0 ns.
set congestion_iterations 10

# Global-route parasitics follow the routed ones more closely than placement
# estimates do, but one routed net in ten came out 14% longer than its
# estimate (route_8), which takes a net repaired to 0.8 ns over the 1.0 ns
# limit, so slew keeps the placement's 30% margin here too.
set route_slew_margin 30
set route_cap_margin 20

# Detailed routing is not started further than this from setup closure.
set route_slack_floor -0.5

# antennas
# After the detailed route of route_4, diodes needed the legalizer, which
# moved cells and took a clean route (0 violations) back to 67,338, still
# 4,660 after seven passes. Jumpers inserted nothing (route_8). On route_8's
# routed database, repair_antennas -diode_only placed 362 diodes and moved no
# cell (probe ant1): 273 nets over the ratio came down to 7, and the router,
# in the same session as the repair, left 1,090 violations after 10 passes.
# The same route started again in a new session from ant1's database read
# 116 after its first pass and 1 a few passes later (probe ant2). route_13
# routed after its 320 diodes in the session of the repair, in calls of 10,
# 24 and 24 passes, and held at 322, 335 and 340 violations
# (runs/route_13.rst). So the diodes now go in at the end of a route part,
# the database is saved, and the route after them runs in a new session:
# parts 3 and 4 each end with a round of diodes on what their route left over
# the ratio, and the last part routes after the second round. The routed
# repair keeps jumpers alone, in one round, since diodes on its rerouted wires
# stopped the router (DRT-0352, eco_4, eco_5, eco_8).
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_groute_iterations 3
set antenna_ratio_margin 20
set droute_antenna_args {-diode_only}
set antenna_repair_parts {3 4}
set antenna_rounds 1
set eco_antenna_args {-jumper_only}
set eco_antenna_routes {9}

# detailed route
# The route runs in saved parts, each a session of its own, of these pass
# counts; the last stage (6_route) routes route_end_iteration + 1 passes
# after them. After the first two parts of ten passes, a route of 24 passes
# came down to about 110 violations in eight passes, at 45 s a pass, and
# ended at 17 (route_13). What the router leaves stays in its report
# (reports/6_route.drc.rpt) and goes to the sign-off DRC.
set route_part_passes {1 10 2 10 3 24 4 24}
set route_end_iteration 23

# extraction
# The kit's calibre-derived rules, max for the slow corner and min for the fast one.
set rcx_rules_dir $pdk_root/sky130A/libs.tech/openlane
set rcx_rules [dict create \
  slow $rcx_rules_dir/rules.openrcx.sky130A.max.calibre \
  typical $rcx_rules_dir/rules.openrcx.sky130A.nom.calibre \
  fast $rcx_rules_dir/rules.openrcx.sky130A.min.calibre]

# fill and GDS
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set cell_gds $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
set memory_gds $pdk_root/sky130A/libs.ref/sky130_sram_macros/gds/$memory_master.gds
set klayout_tech $platform_dir/sky130hd.lyt

# hand-off views, one session a corner
set view_corners [dict create \
  ss_100C_1v60 [list slow $slow_lib] \
  tt_025C_1v80 [list typical $typical_lib] \
  ff_n40C_1v95 [list fast $fast_lib]]
