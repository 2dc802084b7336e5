set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Walks back from a clock pin through clock gates and buffers to the port that drives it.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# scan flops in place of the plain ones
# The synchronizers keep their flops with an asynchronous set and clear, which have no scan twin, so no chain
# passes through a synchronizer stage.
set scan_enable [$block findNet scan_en]
set flops {}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master]]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  $inst setLocation {*}$location
  $inst setOrient $orient
  $inst setPlacementStatus PLACED
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  dict lappend flops [clock_source [$inst findITerm CLK]] $inst
  incr swapped
}
puts "scan: $swapped flops swapped"

# Splits the flops into groups of equal size by x, and orders each group down its west half and up its east
# half, so that every chain starts and ends at the north edge where its pins are. Within a half the flops of one
# clock net follow each other, in the order of their nets' centres. Neighbours in a chain then share a clock
# branch, and only the steps between nets can miss hold in shift.
proc order_half {points direction} {
  set nets {}
  foreach point $points {
    dict lappend nets [lindex $point 3] $point
  }
  set centres {}
  dict for {net members} $nets {
    set sum 0
    foreach point $members {
      incr sum [lindex $point 1]
    }
    lappend centres [list $net [expr {$sum / [llength $members]}]]
  }
  set order {}
  foreach centre [lsort -integer -$direction -index 1 $centres] {
    foreach point [lsort -integer -$direction -index 1 [dict get $nets [lindex $centre 0]]] {
      lappend order [lindex $point 2]
    }
  }
  return $order
}

proc order_chains {insts count} {
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $x $y $inst [[[$inst findITerm CLK] getNet] getName]]
  }
  set points [lsort -integer -index 0 $points]
  set total [llength $points]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set group [lrange $points [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $group] / 2}]
    set down [order_half [lrange $group 0 [expr {$half - 1}]] decreasing]
    set up [order_half [lrange $group $half end] increasing]
    lappend chains [concat $down $up]
  }
  return $chains
}

# Stitches one chain from its scan_in port to its scan_out port. The SDFH flops have only QN, so each stage
# inverts. The scan_out port is driven by a buffer of its own, which replaces the RTL's tie.
proc stitch_chain {index insts} {
  global block db scan_buffer
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $in_net
  }
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[[$tie getMaster] getName] eq [lindex $::tie_low 0]} {
      odb::dbInst_destroy $tie
    }
  }
  set previous $in_net
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  set last [lindex $insts end]
  set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_out_buffer_$index"]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
}

# chains 0 to 15 on noc_clk, the last on apb_clk
foreach source [dict keys $flops] {
  if {$source ni {noc_clk apb_clk}} {
    error "scan: [llength [dict get $flops $source]] flops clocked from '$source'"
  }
}
set noc_chains [expr {$scan_chains - 1}]
set chains [order_chains [dict get $flops noc_clk] $noc_chains]
lappend chains [lindex [order_chains [dict get $flops apb_clk] 1] 0]
set report [open $build_dir/reports/scan_chains.txt w]
puts $report "| chain | clock | flops | first | last |"
puts $report "|---|---|---|---|---|"
set index 0
foreach insts $chains {
  stitch_chain $index $insts
  set clock [expr {$index < $noc_chains ? "noc_clk" : "apb_clk"}]
  puts $report "| $index | $clock | [llength $insts] | [[lindex $insts 0] getName] | [[lindex $insts end] getName] |"
  incr index
}
close $report
