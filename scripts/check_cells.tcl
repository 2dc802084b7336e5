source flow/common.tcl
source flow/noc_slice/setup.tcl

if {[info exists ::env(CELLS_DB)]} {
  set database $::env(CELLS_DB)
} else {
  set database $build_dir/final.odb
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# area and threshold flavour of each cell; fill and decap are spacers and count for neither
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set counts {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    continue
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      set flavour other
    }
    dict incr counts $flavour
    incr cells
  }
}

# utilization
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "core %.0f um2, cells %.0f, taps %.0f, macros %.0f, utilization %.1f%% (limit %.1f%%)" $core_area \
  $cell_area $tap_area $macro_area $utilization $utilization_limit]
if {$utilization > $utilization_limit} {
  fail [format "utilization %.1f%% is over %.1f%%" $utilization $utilization_limit]
}

# threshold flavours
puts ""
puts "| flavour | cells | share (%) |"
puts "|---|---|---|"
foreach flavour [lsort [dict keys $counts]] {
  set count [dict get $counts $flavour]
  puts [format "| %s | %d | %.1f |" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts [format "| all | %d | 100.0 |" $cells]
puts ""
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set slvt_share [expr {100.0 * $slvt / $cells}]
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT cells are %.1f%% of the cells, over %.1f%%" $slvt_share $slvt_limit]
}

if {[llength $failures]} {
  error "check_cells: [llength $failures] failures in $database"
}
puts [format "check_cells: %s meets utilization and SLVT share (%.1f%%, limit %.1f%%)" $database $slvt_share \
  $slvt_limit]
