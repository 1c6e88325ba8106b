source flow/common.tcl

set eco_dir $out_dir/eco
file mkdir $eco_dir
set spef $eco_dir/6_route.spef

# Extraction drops the router's patches from the database that it runs on, so it runs
# in a session of its own, which writes the SPEF and nothing else.
if {[info exists ::env(ECO_EXTRACT)]} {
  set ::clock_tree_built 1
  load_stage 6_route
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
file delete $spef
exec env ECO_EXTRACT=1 openroad -no_init -exit -threads $threads flow/eco.tcl >@ stdout 2>@ stderr
if {![file exists $spef]} {
  error "extraction wrote no $spef"
}

set ::clock_tree_built 1
load_stage 6_route
set_propagated_clock [all_clocks]
read_spef -corner ss $spef
read_spef -corner ff $spef

set setup_margin 0
set hold_margin 5
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set report [open $report_dir/eco.rpt w]
puts $report "ECO on 6_route, extracted parasitics at both corners"
puts $report [format "%-34s %10.1f ps" "setup slack before" $setup_slack]
puts $report [format "%-34s %10.1f ps" "hold slack before" $hold_slack]

if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin} {
  puts $report "nothing to repair, 7_eco is 6_route"
  close $report
  file copy -force $out_dir/6_route.odb $out_dir/7_eco.odb
  exit
}

# cells and connections before the repair
set block [current_block]
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# repair
set_routing_layers -signal $signal_layers -clock M4-M7
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 2 -max_iterations 300 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

# Unchanged cells are locked while the new and resized ones are legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed or moved lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
puts $report [format "%-34s %10d" "cells added" [expr {[llength [$block getInsts]] - [dict size $before_cells]}]]
puts $report [format "%-34s %10d" "nets rerouted" [dict size $touched]]

detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 20 -verbose 1
if {![design_is_routed]} {
  error "nets are left unrouted after the ECO"
}
set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set handle [open $report_dir/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts $report [format "%-34s %10d" "router violations after" $violations]
close $report

global_connect
save_stage 7_eco
if {$violations > 0} {
  utl::warn FLW 32 "the ECO's detailed route leaves $violations violations, see $report_dir/eco_drc.rpt"
}
