# Hold repair shared by the clock tree, global route and routed repair stages.
# In shift mode one tester clock drives both clock pins, so the paths between
# core_clk and reg_clk need hold there: u_csr_bridge.core_rdata_q to
# csr_rdata missed hold in shift by 0.432 ns at the slow corner in sign-off
# (signoff_3), when only the routed repair dropped these exceptions. The two
# functional clocks rise together at time 0, so the repair drops their
# crossing exceptions for the while and sees the same edges. The shift
# enable is freed too, so that chain hops get hold buffers together with the
# functional paths; its setup paths at the functional period are not real.
# A setup margin, where given, keeps the hold cells off paths with less setup
# slack than that.
proc hold_repair {margin {setup_margin ""}} {
  unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
  unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
  unset_case_analysis [get_ports scan_en]
  set setup_args [expr {$setup_margin eq "" ? {} : [list -setup_margin $setup_margin]}]
  repair_timing -hold -hold_margin $margin {*}$setup_args -verbose
  set_case_analysis 0 [get_ports scan_en]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
}

# Slew and capacitance repair with the scan controls free, shared by the
# clock tree, global-route and routed repair stages. Under the functional
# constraints scan_en and scan_mode are held at 0, so their nets carry no
# slew, and a scan-enable net that gained load (a diode at global route, on
# route_8 the SCE net of u_csr.below_q[0], 1.245 ns at sign-off against the
# 1.0 ns limit) was never seen by the repair. Placement frees them in the
# same way.
proc design_repair {args} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}
