source flow/common.tcl
source flow/noc_slice/setup.tcl

if {[info exists ::env(CLOCK_DB)]} {
  set database $::env(CLOCK_DB)
} else {
  set database $build_dir/cts.odb
}
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
} else {
  set corner $slow_corner
}

read_kit $corner $flavours $macros
read_db $database
set_kit_rc
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  # clock wires as the tree builder saw them, on M5
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
# The arrivals are read without the derates, so they are the tree's own delays.
unset_timing_derate

set failures {}
set falling_only {}
set unclocked {}
set extremes {}
set time_of {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# OpenSTA passes no rising edge through a clock gate whose enable is constant, so behind one the falling edge
# stands in, less its time in the waveform. A pin that the clock doesn't reach gives an empty arrival.
proc arrival {pin clock} {
  global falling_only unclocked
  set time [get_property $pin arrival_max_rise]
  if {$time > -1e20} {
    return $time
  }
  set time [get_property $pin arrival_max_fall]
  if {$time > -1e20} {
    dict set falling_only [get_full_name $pin] 1
    return [expr {$time - [sta::time_sta_ui [$clock time fall]]}]
  }
  dict set unclocked [get_full_name $pin] 1
  return ""
}

# register and SRAM clock pins of each clock
set macro_insts {}
foreach macro $macros {
  lappend macro_insts {*}[get_cells -filter "ref_name == $macro" *]
}
set register_pins {}
set sram_pins {}
set register_of {}
set clock_of {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set register_pins $name {}
  dict set sram_pins $name {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst ref_name] in $macros} continue
    dict lappend register_pins $name $pin
    dict set register_of [get_full_name $inst] $pin
    dict lappend clock_of [get_full_name $inst] $name
  }
}
foreach inst $macro_insts {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    foreach clock [get_property $pin clocks] {
      dict lappend sram_pins [get_name $clock] $pin
    }
  }
}

# registers on port paths: those that a clocked input reaches and those that drive an output
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  if {[get_full_name $port] in $clock_ports} continue
  if {![llength [get_property [sta::get_port_pin $port] clock_domains]]} continue
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $register_of $inst]} {
    dict set port_registers $inst 1
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled] {
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $register_of $inst]} {
    dict set port_registers $inst 1
  }
}

# registers that drive or capture each SRAM
set sram_registers {}
foreach inst $macro_insts {
  set data_inputs {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![llength [get_property $pin clocks]]} {
      lappend data_inputs $pin
    }
  }
  set data_outputs [get_pins -of_objects $inst -filter "direction == output"]
  set neighbours {}
  foreach pin [concat [get_fanin -to $data_inputs -startpoints_only -flat -trace_arcs enabled] \
      [get_fanout -from $data_outputs -endpoints_only -flat -trace_arcs enabled]] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_of $name]} {
      dict set neighbours $name 1
    }
  }
  dict set sram_registers [get_full_name $inst] [dict keys $neighbours]
}

# table
puts ""
puts "| corner | clock | pins | count | min (ps) | mean (ps) | max (ps) | measure | value (ps) | limit (ps) |"
puts "|---|---|---|---|---|---|---|---|---|---|"
proc row {clock pins values measure value {limit ""}} {
  global corner
  lassign [statistics $values] low mean high
  set limit_text [expr {$limit eq "" ? "-" : [format %.1f $limit]}]
  puts [format "| %s | %s | %s | %d | %.1f | %.1f | %.1f | %s | %.1f | %s |" $corner $clock $pins [llength $values] \
    $low $mean $high $measure $value $limit_text]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [dict get $register_pins $name]

  # insertion delay and skew over the registers
  set arrivals {}
  set timed_pins {}
  foreach pin $pins {
    set time [arrival $pin $clock]
    if {$time eq ""} continue
    dict set time_of [get_full_name $pin] $time
    lappend arrivals $time
    lappend timed_pins $pin
  }
  if {![llength $arrivals]} {
    fail "$name reaches no register"
    continue
  }
  lassign [statistics $arrivals] low mean high
  row $name registers $arrivals skew [expr {$high - $low}]
  set order [lsort -real -indices $arrivals]
  lappend extremes [format "%s: earliest %s at %.1f ps, latest %s at %.1f ps" $name \
    [get_full_name [lindex $timed_pins [lindex $order 0]]] $low \
    [get_full_name [lindex $timed_pins [lindex $order end]]] $high]

  # SRAM clock pins, and each against the registers that drive or capture its SRAM
  set sram_arrivals {}
  set offsets {}
  set worst_offset 0.0
  foreach pin [dict get $sram_pins $name] {
    set time [arrival $pin $clock]
    if {$time eq ""} continue
    lappend sram_arrivals $time
    foreach register [dict get $sram_registers [get_full_name [get_cells -of_objects $pin]]] {
      set register_pin [get_full_name [dict get $register_of $register]]
      if {$name ni [dict get $clock_of $register] || ![dict exists $time_of $register_pin]} continue
      set offset [expr {$time - [dict get $time_of $register_pin]}]
      lappend offsets $offset
      if {abs($offset) >= abs($worst_offset)} {
        set worst_offset $offset
        set worst_pair "[get_full_name $pin] against $register"
      }
    }
  }
  if {[llength $sram_arrivals]} {
    lassign [statistics $sram_arrivals] low mean high
    row $name "SRAM clock pins" $sram_arrivals spread [expr {$high - $low}]
  }
  if {[llength $offsets]} {
    row $name "SRAM less its registers" $offsets worst $worst_offset
    lappend extremes [format "%s: SRAM farthest from its registers %s, %.1f ps" $name $worst_pair $worst_offset]
  }

  # port registers around their own mean
  set port_arrivals {}
  set port_pins {}
  foreach register [dict keys $port_registers] {
    set pin [dict get $register_of $register]
    if {$name in [dict get $clock_of $register] && [dict exists $time_of [get_full_name $pin]]} {
      lappend port_arrivals [dict get $time_of [get_full_name $pin]]
      lappend port_pins $pin
    }
  }
  if {[llength $port_arrivals]} {
    lassign [statistics $port_arrivals] low port_mean high
    set spread 0.0
    foreach time $port_arrivals pin $port_pins {
      if {abs($time - $port_mean) >= $spread} {
        set spread [expr {abs($time - $port_mean)}]
        set far_pin [get_full_name $pin]
      }
    }
    set limit [expr {$port_clock_spread_percent / 100.0 * [get_property $clock period]}]
    row $name "port registers" $port_arrivals "off their mean" $spread $limit
    if {$spread > $limit} {
      fail [format "%s: %s is %.1f ps off the port registers' mean, over %.1f ps" $name $far_pin $spread $limit]
    }
  }

  # clock pin slew, judged at the typical corner
  if {$corner eq $typical_corner} {
    set slews {}
    set worst_slew 0.0
    foreach pin [concat $pins [dict get $sram_pins $name]] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      lappend slews $slew
      if {$slew >= $worst_slew} {
        set worst_slew $slew
        set slew_pin [get_full_name $pin]
      }
    }
    row $name "clock pin slew" $slews worst $worst_slew $clock_slew_limit
    if {$worst_slew > $clock_slew_limit} {
      fail [format "%s: slew at %s is %.1f ps, over %.1f ps" $name $slew_pin $worst_slew $clock_slew_limit]
    }
  }
}
puts ""
foreach line $extremes {
  puts $line
}
if {[dict size $falling_only]} {
  puts "[dict size $falling_only] clock pins have no rising edge in the timer and are measured by the falling edge"
}
if {[dict size $unclocked]} {
  fail "[dict size $unclocked] clock pins have no clock arrival, such as [lindex [dict keys $unclocked] 0]"
}
foreach message $failures {
  puts "FAIL $message"
}

if {[llength $failures]} {
  error "check_clock: [llength $failures] failures in $database at $corner"
}
puts "check_clock: $database meets the clock targets at $corner"
