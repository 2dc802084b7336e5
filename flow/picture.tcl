source flow/common.tcl
source flow/noc_slice/setup.tcl

# Writes the die, the core, each macro and each standard cell (its box and its group) of one database for
# flow/picture.py, which draws the layout picture with the routing left out. PICTURE_DB names the database and
# PICTURE_OUT the text file.
read_kit $slow_corner $flavours $macros
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(PICTURE_OUT) w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
puts $out [format "core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set group macro
  } elseif {$type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  } else {
    set name [string map {\\ {}} [$inst getName]]
    set cell [$master getName]
    if {[string match clkbuf* $name] || [string match clkload* $name] || [string match sram_clock_* $name]
        || [string match BUFx12f* $cell]} {
      set group clock
    } elseif {[string match hold* $name]} {
      set group hold
    } elseif {[regexp {u_(port|reorder|switch|egress|regs|apb_bridge)} $name -> unit]} {
      set group $unit
    } else {
      set group other
    }
  }
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $group [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
puts "picture: [$block getName] written to $::env(PICTURE_OUT)"
