source flow/common.tcl
source flow/noc_slice/setup.tcl
file mkdir $build_dir/reports
set start [clock seconds]

# Hold ECO, second session: the router on the nets whose wires flow/eco.tcl took up, every other wire kept. The
# stage's router runs on 12 threads, like the route stage's (ECO_ROUTE_THREADS overrides).
#
# The router runs one pass at a time (-single_step_dr), as the route stage does. Its own schedule on a routed
# database runs three incremental passes, each over every worker of the die whether or not it holds a violation
# (r15: 39 and 43 min, 7,857 and 3,441 violations left). Here a single incremental pass (rip-up mode 3: only nets
# without wires are routed, the others stand as they are) routes the changed nets, and the later passes rework only
# the workers that hold violations (rip-up mode 0, the route stage's passes 3 to 9 and then those again), until none
# is left or ECO_ROUTE_PASSES have run. A pass is {size offset maze-iterations DRC-cost marker-cost
# fixed-shape-cost marker-decay rip-up-mode follow-guide}, as in flow/route.tcl.
set first_pass {7 0 3 8 0 8 0.95 3 1}
set repair_passes {
  {7  0 8 8 32 16 0.95 0 0}
  {7 -1 8 8 32 16 0.95 0 0}
  {7 -2 8 8 32 16 0.95 0 0}
  {7 -3 8 8 32 16 0.95 0 0}
  {7 -4 8 8 32 16 0.95 0 0}
  {7 -5 8 8 32 16 0.95 0 0}
  {7 -6 8 8 32 16 0.95 0 0}
}
set passes 15
if {[info exists ::env(ECO_ROUTE_PASSES)]} {
  set passes $::env(ECO_ROUTE_PASSES)
}
set route_threads 12
if {[info exists ::env(ECO_ROUTE_THREADS)]} {
  set route_threads $::env(ECO_ROUTE_THREADS)
}
set_thread_count $route_threads
foreach file [kit_lefs $flavours $macros] {
  read_lef $file
}
read_db $build_dir/eco_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
source flow/eco_neighbours.tcl

proc take_up_nets {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# A pin that the router finds without an access point (DRT-1231, raised in a pass's worker) has its cell's and its
# neighbours' nets taken up, and the router starts again from the database, at most three times.
set log_file $build_dir/logs/eco_route.log
proc take_up_unreachable {log_file} {
  global block
  set channel [open $log_file]
  set text [read $channel]
  close $channel
  set taken 0
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set inst_name [regsub {/[^/]+$} $pin {}]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no cell $inst_name for the pin without access ($pin)"
    }
    foreach other [concat [list $inst] [neighbours $inst]] {
      incr taken [take_up_nets $other]
    }
  }
  return $taken
}
proc route_passes {} {
  global build_dir passes first_pass repair_passes
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -drc_report_iter_step 1 -verbose 1 -single_step_dr
  set ran 0
  for {set index 0} {$index < $passes} {incr index} {
    set step [expr {$index == 0 ? $first_pass : [lindex $repair_passes [expr {($index - 1) % [llength $repair_passes]}]]}]
    set now [clock seconds]
    drt::step_dr {*}$step
    incr ran
    set left [drt::detailed_route_num_drvs]
    puts "eco route: pass $ran took [expr {([clock seconds] - $now) / 60}] min and left $left violations"
    if {$left == 0} {
      break
    }
  }
}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {route_passes} message]} {
    break
  }
  if {$attempt > 3 || ![regexp {DRT-1231} $message]} {
    error "eco: detailed routing stopped: $message"
  }
  # the stopped router's state is dropped before it starts again from the database
  catch {drt::step_end}
  puts "eco: routing attempt $attempt stopped on a pin without access; wires of [take_up_unreachable $log_file]\
    more nets taken up"
}
drt::step_end
set left [drt::detailed_route_num_drvs]
write_stage eco
puts "eco route: $left violations left, [expr {([clock seconds] - $start) / 60}] min"
