# skew and insertion delay
sta::worst_slack -max
foreach corner [list $::slow_corner $::fast_corner] {
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}

# Arrival of the active clock edge at a pin, midway between early and late: {clock {corner ps}}.
proc clock_arrival_ps {pin} {
  set arrivals {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    dict for {corner seconds} $corners {
      dict set arrivals $clock $corner [sta::time_sta_ui $seconds]
    }
  }
  return $arrivals
}

# clock pin slew, worst of the corners
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] -filter "name =~ *clk"]
set worst_slew 0.0
foreach pin [concat [all_registers -clock_pins] $sram_clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "\nworst clock pin slew %.1f ps at %s" $worst_slew $worst_pin]

# registers on port paths against their clock's mean arrival
set port_clock_pins {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {![sta::Pin_is_top_level_port $pin]} {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
      dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  set pin [get_property $path_end startpoint]
  if {![sta::Pin_is_top_level_port $pin]} {
    dict set port_clock_pins [get_full_name $pin] $pin
  }
}
puts "\n| clock | corner | mean arrival (ps) | port registers | largest offset (ps) | limit (ps) | register |"
puts "|---|---|---|---|---|---|---|"
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [::clock_arrival::measure $name] name pins means
  set limit [expr {max(0.05 * [get_property $clock period], 30.0)}]
  dict for {corner mean} $means {
    set mean [sta::time_sta_ui $mean]
    set count 0
    set offset 0.0
    set far ""
    dict for {label pin} $port_clock_pins {
      set arrivals [clock_arrival_ps $pin]
      if {![dict exists $arrivals $name $corner]} continue
      incr count
      set this [expr {abs([dict get $arrivals $name $corner] - $mean)}]
      if {$this >= $offset} {
        set offset $this
        set far $label
      }
    }
    puts [format "| %s | %s | %.1f | %d | %.1f | %.1f | %s |" $name $corner $mean $count $offset $limit $far]
  }
}

# SRAM clock pins against the registers that feed and capture them
puts "\n| SRAM clock pin | corner | arrival (ps) | its registers' mean (ps) | registers |"
puts "|---|---|---|---|---|"
foreach sram [get_cells -filter "ref_name == fakeregfile_128x64" *] {
  set neighbours {}
  foreach path_end [find_timing_paths -from [get_pins -of_objects $sram -filter "direction == output"] \
      -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set end_pin [get_property $path_end endpoint]
    if {![sta::Pin_is_top_level_port $end_pin]} {
      lappend neighbours {*}[get_pins -of_objects [get_cells -of_objects $end_pin] -filter "is_register_clock == 1"]
    }
  }
  foreach path_end [find_timing_paths -to [get_pins -of_objects $sram -filter "direction == input"] \
      -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set start_pin [get_property $path_end startpoint]
    if {![sta::Pin_is_top_level_port $start_pin] && [get_cells -of_objects $start_pin] ne $sram} {
      lappend neighbours $start_pin
    }
  }
  foreach pin [get_pins -of_objects $sram -filter "name =~ *clk"] {
    dict for {clock corners} [clock_arrival_ps $pin] {
      dict for {corner arrival} $corners {
        set sum 0.0
        set count 0
        foreach neighbour $neighbours {
          set other [clock_arrival_ps $neighbour]
          if {[dict exists $other $clock $corner]} {
            set sum [expr {$sum + [dict get $other $clock $corner]}]
            incr count
          }
        }
        set mean [expr {$count ? $sum / $count : 0.0}]
        puts [format "| %s | %s | %.1f | %.1f | %d |" [get_full_name $pin] $corner $arrival $mean $count]
      }
    }
  }
}
