# Hinnoya-SCM flow settings, by stage

set design scm_top
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set report_dir $build_dir/reports

# kit
set pdk_root $::env(PDK_ROOT)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_lib $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib

# frame buffer macro, run-time copies made by scripts/macro_views.py
set memory_master sky130_sram_2kbyte_1rw1r_32x512_8
set memory_lef $build_dir/macros/$memory_master.lef
set memory_lib $build_dir/macros/${memory_master}_TT_1p8V_25C.lib

# approved cells, made by scripts/cell_list.py
set approved_file $build_dir/cells/approved.txt
set dont_use_file $build_dir/cells/dont_use.txt

# constraints
set func_sdc flow/constraints/func.sdc
set shift_sdc flow/constraints/shift.sdc

# synthesis
# ABC maps for delay against this target, below the 12.5 ns period to leave room for
# wires, scan muxes and the clock tree.
set synth_delay_ps 9000
set synth_flops {sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__dfrtp_1}
set tie_cell sky130_fd_sc_hd__conb_1

# floorplan
# The outline is frozen with the RTL. A change in cell area moves the
# utilization, not the outline. The core is centred in the die.
set die_width 3197.46
set die_height 2137.92
set core_width 3177.22
set core_height 2116.16
set site unithd
set row_height 2.72
# The SRAM columns keep narrow edge margins, for the read port's side pins,
# which face the die edge. The west column starts above a band for the register
# port pins and the CSR block.
set edge_margin 40.0
set west_band 200.0
set macro_halo 5.0
# SRAM top edges sit this far above a multiple of the grid below, where the
# stacked macros routed cleanly on this kit.
set macro_grid 6.9
set macro_top_offset 0.8
set keepout_width 300.0
set keepout_height 250.0
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set horizontal_pin_layer met3
set vertical_pin_layer met2
set power_net VPWR
set ground_net VGND

# routing layers
set signal_layers met1-met4
set clock_layers met3-met4
set supply_layer met5

# scan
set scan_chains 8
set scan_flops {
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
}
# The reg_clk flops form the tail of this chain, which func.sdc times against reg_clk.
set scan_reg_chain 7
set scan_strip_height 40.0
set wide_net_pins 1000
set fanout_group 48
set fanout_buffer sky130_fd_sc_hd__buf_8

# placement
# The logic gathers in the south half of the middle, where the phy pins pull it.
# At 0.50 it left 8,389 overflows there and at 0.40 only 15, for 0.2 ns of
# placed setup slack, but the detailed route did not clear the crowded part.
# With the SRAM columns under soft blockages, 0.30 spreads the middle further:
# after the tree, no 100 um square holds more than 46% of cell area (61% at
# 0.40), and the global route leaves 132 overflows instead of 433 (groute_13).
set place_density 0.30
# SRAM read registers: columns, column pitch and gap to the macro, in um
set read_block_columns 4
set read_block_pitch 20.0
set read_block_gap 20.0
set place_pad_left 0
set place_pad_right 0
# Repair before routing holds every net to 70% of the slew and capacitance
# limits and to a length that a buf_4 drives within them at the slow corner
# (doc/plan.rst, Wire lengths and margins), so that the routed nets, which
# came out up to 2.6 times the placed slew, stay inside the limits. The
# placement splits nets at 600 um and the tree stage at 520 um. Placed with
# the 520 um split, the block read -0.076 ns of setup after the tree instead
# of +0.301 ns (cts_7f).
set slew_margin 30
set cap_margin 30
set place_wire_length 600
set max_wire_length 520

# global route
set groute_iterations 20
