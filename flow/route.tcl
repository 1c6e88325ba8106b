source flow/common.tcl

set ::clock_tree_built 1
load_stage 6_1_grt
set_propagated_clock [all_clocks]

# detailed route
# The router stops after a bounded number of repair iterations, and violations that are left
# are counted here and judged by the sign-off's DRC.
set route_iterations 20
set_routing_layers -signal $signal_layers -clock M4-M7
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
if {![design_is_routed]} {
  error "nets are left unrouted"
}
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set handle [open $report_dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set handle [open $report_dir/route_violations.txt w]
puts $handle "6_route $violations"
close $handle
if {$violations > 0} {
  utl::warn FLW 30 "detailed route leaves $violations violations, see $report_dir/route_drc.rpt"
}

global_connect
save_stage 6_route
