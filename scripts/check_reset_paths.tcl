source flow/common.tcl
source flow/noc_slice/setup.tcl
set_thread_count 2

if {[info exists ::env(RESET_DB)]} {
  set database $::env(RESET_DB)
} else {
  set database $build_dir/place.odb
}
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
} else {
  set corner $slow_corner
}
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "check_reset_paths: MODE is func or shift, not $mode"
}
set spef ""
if {[info exists ::env(RESET_SPEF)]} {
  set spef $::env(RESET_SPEF)
}

read_kit $corner $flavours $macros
read_db $database
set_kit_rc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
# OpenSTA leaves out the arcs from a flop's asynchronous set or clear to its output unless they are enabled, and
# sign-off never enables them, so only this session times a reset pin's assertion through the gate flops.
sta::set_preset_clr_arcs_enabled 1

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

# gated pins of each synchronizer, and the reset pin that clears its flops
set groups {}
foreach row {0 1 2 3} {
  set pins {}
  foreach name {awready wready bvalid arready rvalid} {
    lappend pins s${row}_$name
  }
  lappend groups [list "g_row_reset\[$row\].u_west_gate" noc_rst_n $pins]
}
foreach channel {0 1} {
  set pins {}
  foreach name {awvalid wvalid bready arvalid rready} {
    lappend pins m${channel}_$name
  }
  lappend groups [list "g_egress_reset\[$channel\].u_east_gate" noc_rst_n $pins]
}
lappend groups {u_apb_reset apb_rst_n apb_pready}

# gate flops and the cell after them
# In test, test_mode passes the reset pin around the flops, so the shift paths are held to the cell that selects
# between the two. It is found from the flops' outputs, past any buffer or inverter.
set flop_outputs {}
set select_outputs {}
foreach group $groups {
  lassign $group sync reset pins
  set outputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ DFF*" $sync.u_sync.*] \
    -filter "direction == output"]
  if {[llength $outputs] != 2} {
    fail "$sync has [llength $outputs] gate flop outputs, not 2"
  }
  set selects {}
  set frontier $outputs
  while {[llength $frontier]} {
    set next {}
    foreach pin $frontier {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]]} continue
        if {[llength [get_pins -of_objects $cell -filter "direction == input"]] == 1} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        } else {
          lappend selects {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set frontier $next
  }
  if {![llength $selects]} {
    fail "only flops and buffers follow the gate flops of $sync"
  }
  dict set flop_outputs $sync $outputs
  dict set select_outputs $sync $selects
}

# constraints and parasitics
# A SPEF is read ahead of the constraints, as in sign-off, because the ports' reference pin is chosen on reading.
if {$spef ne ""} {
  read_spef $spef
  set ::clock_tree_built 1
}
read_constraints [set sdc_$mode]
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# worst falling path to each pin
set count 0
set pin_count 0
set worst_slack ""
set worst_strict_slack ""
foreach group $groups {
  lassign $group sync reset pins
  incr pin_count [llength $pins]
  set ports [get_ports -quiet $pins]
  if {[llength $ports] != [llength $pins]} {
    fail "$mode $corner: [llength $ports] of the ports $pins are in the design"
    continue
  }
  set through [dict get [expr {$mode eq "func" ? $flop_outputs : $select_outputs}] $sync]
  if {![llength $through]} {
    continue
  }
  set found {}
  foreach path_end [find_timing_paths -fall_from [get_ports $reset] -through $through -to $ports \
                      -path_delay max -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_full_name [$path_end pin]]
    set points [get_property $path_end points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    # In func the assertion has no launch edge and every master is reset by the same pin, so one period of the
    # pin's clock bounds the path. The stricter figure, the period less the pin's output delay, is printed only.
    if {$mode eq "func"} {
      set limit [get_property [$path_end target_clk] period]
      set slack [expr {$limit - $delay}]
      set strict_slack [expr {$slack - [sta::time_sta_ui [$path_end margin]]}]
      if {$worst_strict_slack eq "" || $strict_slack < $worst_strict_slack} {
        set worst_strict_slack $strict_slack
        set strict_pin $pin
      }
    } else {
      set slack [get_property $path_end slack]
    }
    if {$slack < 0} {
      fail [format "%s %s: %s is reached from %s in %.1f ps, %.1f ps over its limit" $mode $corner $pin $reset \
        $delay [expr {-$slack}]]
    }
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst [list $pin $delay]
      if {$mode eq "func"} {
        lappend worst $limit
      }
    }
    dict set found $pin 1
    incr count
  }
  foreach pin $pins {
    if {![dict exists $found $pin]} {
      set stage [expr {$mode eq "func" ? "gate flops" : "gate select"}]
      fail "$mode $corner: $pin has no path from $reset through the $stage of $sync"
    }
  }
}

# summary
if {$worst_slack eq ""} {
  puts "check_reset_paths $mode $corner: 0 of $pin_count paths"
} elseif {$mode eq "func"} {
  lassign $worst pin delay limit
  puts [format "check_reset_paths %s %s: %d of %d paths, worst %s at %.1f ps, slack %.1f ps against %.0f ps\
    (%.1f ps at %s against the period less its output delay)" $mode $corner $count $pin_count $pin $delay \
    $worst_slack $limit $worst_strict_slack $strict_pin]
} else {
  lassign $worst pin delay
  puts [format "check_reset_paths %s %s: %d of %d paths, worst %s at %.1f ps, slack %.1f ps" $mode $corner $count \
    $pin_count $pin $delay $worst_slack]
}

foreach message $failures {
  puts "FAIL $message"
}
if {[llength $failures]} {
  error "check_reset_paths: [llength $failures] failures in $database, $mode at $corner"
}
puts "check_reset_paths: every gated pin of $database is reached from its reset pin within its limit, $mode at $corner"
