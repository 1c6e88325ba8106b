source flow/common.tcl

set ::clock_tree_built 1
load_stage 7_eco
set_propagated_clock [all_clocks]
set block [current_block]

# Fill with filler cells only: decaps added after routing can break spacing to wires. The
# placer fills each threshold type with its own fillers, so both the LVT and SLVT ones are given.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose -report_file_name $report_dir/finish_check.rpt

# every site of every row covered
set rows {}
set covered {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  dict set covered [$box yMin] {}
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [$master getHeight]} {
    if {[dict exists $covered $y]} {
      dict lappend covered $y [list [$box xMin] [$box xMax]]
    }
  }
}
set gaps 0
dict for {y spans} $rows {
  set pieces [lsort -integer -index 0 [dict get $covered $y]]
  foreach span $spans {
    lassign $span left right
    set reach $left
    foreach piece $pieces {
      lassign $piece low high
      if {$high <= $left || $low >= $right} {
        continue
      }
      if {$low > $reach} {
        incr gaps
      }
      set reach [expr {max($reach, $high)}]
    }
    if {$reach < $right} {
      incr gaps
    }
  }
}
if {$gaps > 0} {
  error "$gaps gaps left in the rows after filling"
}

# supplies
global_connect
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected] > 0} {
  error "[llength $unconnected] supply pins without a net, such as [lrange $unconnected 0 4]"
}

# database, DEF and netlist
save_stage 8_final 1
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/8_final.v

# GDS with the kit's cell layouts and any macro layout of the memory release
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef {*}$cell_lefs {*}[lsort [glob $mem_dir/*.lef]]]
set layouts [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds \
  {*}[lsort [glob -nocomplain $mem_dir/*.gds]]]
exec klayout -zz -r scripts/stream_gds.py -rd tech=$platform_dir/KLayout/asap7.lyt \
  -rd in_def=$out_dir/8_final.def -rd top=ipred -rd lefs=$lefs -rd gds=$layouts \
  -rd out=$out_dir/8_final.gds >@ stdout 2>@ stderr
