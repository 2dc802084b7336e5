set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

# cells by unit: a unit's cells carry its instance path, up to the first u_ name; the rest are the top's own or
# added by repair
set counts {}
set areas {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*?u_[^.]*)\.} $name -> unit]} {
  } elseif {[regexp {^_[0-9]+_$} $name]} {
    set unit top
  } else {
    set unit repair
  }
  dict incr counts $unit
  dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0.0) + $area}]
  set cell_area [expr {$cell_area + $area}]
}
puts "| unit | cells | area (um2) |"
puts "|---|---|---|"
foreach unit [lsort -dictionary [dict keys $counts]] {
  puts [format "| %s | %d | %.0f |" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
puts [format "| all | %d | %.0f |" [tcl::mathop::+ {*}[dict values $counts]] $cell_area]
puts ""
puts [format "core %.0f um2, cells %.0f, taps %.0f, macros %.0f, utilization %.1f%%" $core_area $cell_area $tap_area \
  $macro_area [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# slack
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# worst endpoints, and the worst of each unit, with their logic depth in cells between start and end
proc unit_of {pin} {
  if {[regexp {^(.*?u_[^./]*)[./]} [get_full_name $pin] -> unit]} {
    return $unit
  }
  return top
}

proc path_row {path_end} {
  set depth 0
  foreach point [lrange [get_property $path_end points] 1 end] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr depth
    }
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  return [format "| %.1f | %s | %s | %d |" [get_property $path_end slack] $start $end $depth]
}

puts ""
puts "| slack (ps) | start | end | depth |"
puts "|---|---|---|---|"
set path_ends [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $path_ends 0 9] {
  puts [path_row $path_end]
}
puts ""
puts "| slack (ps) | start | end of each unit's worst path | depth |"
puts "|---|---|---|---|"
set seen {}
foreach path_end $path_ends {
  set unit [unit_of [get_property $path_end endpoint]]
  if {$unit ni $seen} {
    lappend seen $unit
    puts [path_row $path_end]
  }
}
puts "\n[sta::endpoint_violation_count max] of [sta::endpoint_count] endpoints fail setup"
puts [format "slew %d, capacitance %d violations" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
