# Hand-off views of the final block
source flow/config.tcl
source flow/backend_config.tcl
set_thread_count $threads

# Each build keeps its own views, beside its final database.
set view_dir $build_dir/views
file mkdir $view_dir

# netlist, abstract and constraints
if {![info exists ::env(VIEW_CORNER)]} {
  read_db $build_dir/final.odb

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {__(fill|decap|tap)} [$master getName]]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $view_dir/$design.v
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  # Copied by content, since a file copy keeps the source's time and make
  # would then take the view as out of date.
  set source [open $func_sdc]
  set copy [open $view_dir/$design.sdc w]
  puts -nonewline $copy [read $source]
  close $source
  close $copy
  exit
}

# timing of one corner
# Each corner has a session of its own with only its Liberty loaded, because
# with several loaded every view gets the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
lassign [dict get $view_corners $corner] role liberty
read_liberty $liberty
read_liberty $memory_lib
read_db $build_dir/final.odb

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $rcx_rules $role]
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef

# constraints
# The model is written from the functional constraints without driving cells,
# because write_timing_model would count the clock port's driver into every arc.
set handle [open $func_sdc]
set lines [split [read $handle] \n]
close $handle
set handle [open $build_dir/views_$corner.sdc w]
foreach line $lines {
  if {![string match set_driving_cell* [string trim $line]]} { puts $handle $line }
}
close $handle
set ::clock_tree_built 1
read_sdc $build_dir/views_$corner.sdc

# The model carries the tree's own latency, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
