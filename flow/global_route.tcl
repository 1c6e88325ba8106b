source flow/common.tcl
source flow/reserved_tracks.tcl

set ::clock_tree_built 1
load_stage 5_cts
set_propagated_clock [all_clocks]

# layers
set_routing_layers -signal $signal_layers -clock M4-M7
set_global_routing_layer_adjustment $signal_layers 0.25

# The floorplan's reserved-track obstructions must still be in the database.
set expected [llength [reserved_track_centres $reserved_layer]]
set found 0
foreach obstruction [[current_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} {
    incr found
  }
}
if {$found < $expected} {
  error "$found obstructions on $reserved_layer for $expected reserved tracks"
}

# overflow of the last global route, from its own report
proc global_route_overflow {text} {
  set total ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*Total\s+(.*)$} $line -> columns]} {
      set total [lindex [string map {% ""} $columns] end]
    }
  }
  if {$total eq "" || ![string is integer -strict $total]} {
    error "no overflow total in the global route report"
  }
  return $total
}

# The route runs a bounded number of congestion iterations and keeps whatever overflow is left,
# so that detailed routing and sign-off show what it costs. The overflow is written to its own
# report, which the run record and the pending list take their figure from.
set congestion_iterations 30
proc route_global {report args} {
  global report_dir congestion_iterations
  tee -variable text [list global_route -verbose -allow_congestion -congestion_iterations $congestion_iterations {*}$args]
  set handle [open $report_dir/$report w]
  puts $handle $text
  close $handle
  set overflow [global_route_overflow $text]
  set handle [open $report_dir/route_overflow.txt a]
  puts $handle "$report $overflow"
  close $handle
  if {$overflow > 0} {
    utl::warn FLW 31 "global route leaves $overflow overflow, see $report_dir/$report"
  }
  return $overflow
}

# global route
file delete $report_dir/route_overflow.txt
pin_access
route_global route_global.rpt -congestion_report_file $report_dir/route_congestion.rpt

# Timing after global route is only reported. The repairs run in the clock tree stage and
# again in the ECO on extracted parasitics, because repair_design on global-route parasitics of
# the congested block ran over an hour without progress, and each repair here costs a second
# full global route to learn the overflow it leaves.
estimate_parasitics -global_routing
report_tns > $report_dir/route_global_timing.rpt
report_wns >> $report_dir/route_global_timing.rpt
report_worst_slack -min >> $report_dir/route_global_timing.rpt

# ASAP7's technology LEF has no antenna rules and the kit has no diode, so a
# violation here means the rules changed and the stage stops.
set antenna_nets [check_antennas -report_file $report_dir/route_antennas.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break antenna rules, see $report_dir/route_antennas.rpt"
}

global_connect
save_stage 6_1_grt
