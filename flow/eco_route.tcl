source flow/common.tcl
source flow/noc_slice/setup.tcl
file mkdir $build_dir/reports
set start [clock seconds]

# Hold ECO, second session: the router on the nets whose wires flow/eco.tcl took up, every other wire kept. With
# wires in the database the router's first three passes route only nets without wires (its incremental mode), and
# the later passes rework only the regions with violations. The stage's router runs on 12 threads, like the
# route stage's (ECO_ROUTE_THREADS overrides).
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

# A pin that the router finds without an access point (DRT-1231) has its cell's and its neighbours' nets taken
# up, and the router runs again, at most three times.
set log_file $build_dir/logs/eco_route.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 24 -verbose 1} message]} {
    break
  }
  if {$attempt > 3 || ![regexp {DRT-1231} $message]} {
    error "eco: detailed routing stopped: $message"
  }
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
  puts "eco: routing attempt $attempt stopped on a pin without access; wires of $taken more nets taken up"
}
set left [drt::detailed_route_num_drvs]
write_stage eco
puts "eco route: $left violations left, [expr {([clock seconds] - $start) / 60}] min"
