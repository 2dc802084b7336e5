source flow/common.tcl
source flow/noc_slice/setup.tcl

# A copy of a netlist in which the SI pin of a flop in the middle of chain 5 is moved to the QN net of a flop in
# the middle of chain 9. Chain 5 then carries chain 9's stream, so the scan flush must fail on port 5.

# No timing is needed, so the Liberty files are not read and the warning about each cell without one is muted.
suppress_message ORD 2011
foreach file [kit_lefs $flavours $macros] {
  read_lef $file
}
read_verilog $::env(SCAN_BREAK_NETLIST)
link_design $design
set block [ord::get_db_block]

# The flop whose SI is on the net, looking through the buffers that repair puts on long nets.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set flop [next_flop [[$inst findITerm Y] getNet]]
      if {$flop ne ""} {
        return $flop
      }
    }
  }
  return ""
}

proc chain_flop {chain steps} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set step 0} {$step < $steps} {incr step} {
    set flop [next_flop $net]
    if {$flop eq ""} {
      error "scan_break: chain $chain ends after $step flops"
    }
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

set victim [chain_flop 5 1000]
set source [chain_flop 9 700]
set si [$victim findITerm SI]
$si disconnect
$si connect [[$source findITerm QN] getNet]
puts "scan_break: [$victim getName] SI now from [$source getName] QN"

write_verilog $::env(SCAN_BREAK_OUTPUT)
