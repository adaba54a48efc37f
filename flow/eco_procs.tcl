# Procedures of the routed repair shared by its sessions (eco.tcl, eco_route.tcl)

# candidates
# Each candidate is written, extracted and timed on its own parasitics.
proc candidate {name drc_report} {
  write_db $::build_dir/$name.odb
  write_parasitics $name
  read_sdc $::func_sdc
  set figures [routed_figures $drc_report]
  write_summary $::report_dir/${name}_func.summary.rpt "stage $name, mode func, extracted parasitics"
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $::report_dir/${name}_func.setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $::report_dir/${name}_func.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/${name}_func.electrical.rpt
  return $figures
}

# The nets that the router's report names in its violations, as in
# "srcs: net:NAME inst:NAME"; instances and blockages are left out.
proc violation_nets {drc_report} {
  set block [ord::get_db_block]
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {line srcs} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach token [regexp -all -inline {\S+} $srcs] {
      if {[regexp {^net:(.+)$} $token -> name] || ![string match *:* $token]} {
        if {![info exists name]} { set name $token }
        set net [$block findNet $name]
        if {$net ne "NULL"} { lappend nets $net }
      }
      unset -nocomplain name
    }
  }
  return [lsort -unique $nets]
}
