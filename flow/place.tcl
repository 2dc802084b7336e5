source flow/common.tcl
source flow/noc_slice/setup.tcl
set_thread_count $threads
file mkdir $build_dir/reports
set start [clock seconds]

read_kit $slow_corner $flavours $macros
read_db $build_dir/global_place.odb

# Clock gates whose enable synthesis reduced to a constant 1 are taken out and their registers clocked directly.
# OpenSTA passes no clock edge through such a gate, so its registers would be left untimed.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate} {
    continue
  }
  set enable [[$inst findITerm ENA] getNet]
  set driver [$enable getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne [lindex $tie_high 0]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm connect $clock
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated
  if {[llength [$enable getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $enable
  }
}

# Scan flops are swapped in and stitched by location once the cells have their places. The swap makes new
# instances, so the constraints are read after it.
source flow/scan.tcl
write_stage scan

# Each pin-gate synchronizer and its test_mode select are moved to the middle of the AND gates that they feed at the
# pins. Global placement puts all six together at mid-height, 100 to 160 um from their gates, and that wire is on the
# reset's asynchronous path from noc_rst_n to every gated pin.
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^g_(row|egress)_reset\\\[\d\\\]\.u_(west|east)_gate\.u_sync\.second_stage_n_reg$} [$inst getName]]} {
    continue
  }
  set prefix [string range [$inst getName] 0 [expr {[string first .u_sync. [$inst getName]] - 1}]]
  set select {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend select [$iterm getInst]
    }
  }
  if {[llength $select] != 1} {
    error "gate synchronizer $prefix drives [llength $select] cells, not one select"
  }
  set select [lindex $select 0]

  # The timing-driven passes of global placement may have buffered the select's net, so the gates are found past
  # any cell with a single input, and those cells move with the select.
  set cells [list $select [$block findInst $prefix.u_sync.second_stage_n_reg] [$block findInst $prefix.u_sync.first_stage_reg]]
  set gates {}
  set frontier [list $select]
  while {[llength $frontier]} {
    set next {}
    foreach driver $frontier {
      foreach output [$driver getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          set inputs 0
          foreach term [$load getITerms] {
            if {[$term isInputSignal]} {
              incr inputs
            }
          }
          if {$inputs == 1} {
            lappend cells $load
            lappend next $load
          } else {
            lappend gates $load
          }
        }
      }
    }
    set frontier $next
  }
  set sum_x 0
  set sum_y 0
  foreach gate $gates {
    set box [$gate getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $gates] != 5} {
    error "gate synchronizer $prefix reaches [llength $gates] gates, not 5"
  }
  set x [expr {$sum_x / 5}]
  set y [expr {$sum_y / 5}]
  foreach cell $cells {
    $cell setLocation $x $y
    incr moved
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "gate synchronizer %s: %d cells moved to (%.1f, %.1f) um" $prefix [llength $cells] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
if {$moved < 18} {
  error "moved $moved gate synchronizer cells, fewer than 18"
}

read_constraints $sdc_func
check_constraints
set_kit_rc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_dont_use $dont_use

# ties beside their loads, then slew, capacitance and fanout
repair_tie_fanout -separation 1.0 [join $tie_low /]
repair_tie_fanout -separation 1.0 [join $tie_high /]
# a buffer at each port that meets logic directly (r10's sign-off run found 67, among them apb_psel and
# apb_penable), sized below with the rest
puts "port buffers: [buffer_bare_ports $port_buffer]"
global_connect
estimate_parasitics -placement
# Repair skips a net under case analysis, so scan_en and test_mode are freed while it runs. Unbuffered, scan_en's
# 38,500 scan flop and 1,100 clock gate pins would break the slew limit in every mode, and in r10 test_mode's
# die-wide net reached 1.28 ns at 47 pins.
unset_case_analysis [get_ports {scan_en test_mode}]
# Slew and capacitance are repaired with a margin of 20% for routing: r11, repaired without one, had 3 pins at
# 343 ps against the 320 ps limit at SS once routed, on a register's net to an SRAM's write strobes.
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
write_stage repair_design

# setup repair on the placement estimate
# Without it the placed WNS of one RTL ranged from -39 to -65 ps over three builds, set by the port's conflict
# flag and egress data lane. With it one such build came to -2.9 ps for 6 buffers and 18 resized cells.
# Buffer removal is left out, so that the port buffers stay.
repair_timing -setup -skip_buffer_removal -verbose

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
write_stage place
set place_seconds [expr {[clock seconds] - $start}]

# reports
estimate_parasitics -placement
tee -file $build_dir/reports/place_checks.txt \
  {report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1}
tee -file $build_dir/reports/place_hold.txt {report_checks -path_delay min -group_path_count 5 -digits 1}
tee -file $build_dir/reports/place_design.txt {report_design_area}
tee -file $build_dir/reports/place_summary.txt {source flow/report.tcl}
puts "placement [expr {$place_seconds / 60}] min"

# picture, at a width where the cells show
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/place.png
