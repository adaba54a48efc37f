# Detailed routing, extraction and summaries shared by the routed stages

proc write_summary {path title} {
  set handle [open $path w]
  puts $handle $title
  foreach {scene side check} {slow max setup fast max setup slow min hold fast min hold} {
    puts $handle [format "%-5s %-5s WNS %8.3f ns  TNS %10.3f ns" $check $scene \
      [sta::worst_slack -scene $scene -$side] [sta::total_negative_slack -scene $scene -$side]]
  }
  close $handle
}

# Rerouted nets can break the antenna rule again, so diodes are added and the
# touched nets routed again for a few rounds.
proc detailed_route_with_antennas {prefix} {
  set route_args [list -output_drc $prefix.drc.rpt -droute_end_iter $::route_end_iteration \
    -drc_report_iter_step 10 -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    if {![repair_antennas $::diode_cell]} break
    detailed_route {*}$route_args
  }
  check_antennas -report_file $prefix.antennas.rpt
}

# One file a corner, read back for timing. The database must be written first,
# because extraction drops the router's patches.
proc write_parasitics {stage} {
  define_process_corner -ext_model_index 0 X
  foreach scene {slow fast} {
    extract_parasitics -ext_model_file [dict get $::rcx_rules $scene]
    write_spef $::build_dir/${stage}_$scene.spef
  }
  foreach scene {slow fast} {
    read_spef -corner $scene $::build_dir/${stage}_$scene.spef
  }
}
