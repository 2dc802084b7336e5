source flow/common.tcl
source flow/noc_slice/setup.tcl
set_thread_count $threads
file mkdir $build_dir/reports

# The routed ECO's database, or another stage's by FINISH_STAGE (route, to finish without the ECO).
set stage eco
if {[info exists ::env(FINISH_STAGE)]} {
  set stage $::env(FINISH_STAGE)
}
read_kit $slow_corner $flavours $macros
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# fill every gap, taps stay
# Each threshold flavour has its own implant, so the fillers of every flavour in use are offered.
set fillers {}
foreach vt $flavours {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# supplies of the cells added since the grid
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating supply pins are on no net"
}

# Placement buffers an output port by moving the port onto a new net behind the buffer, so the net that keeps the
# port's name stays with the logic. In Verilog that net is the port, which makes a loop through every such buffer,
# so the two names are swapped before anything is written.
set swapped 0
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || ![string match port_buffer_net_* [$net getName]]} {
    continue
  }
  set inner [$net getName]
  set logic [$block findNet [$bterm getName]]
  # no net holds the port's name where a repair renamed the logic side (apb_pslverr9059 in r12)
  if {$logic eq "NULL"} {
    $net rename [$bterm getName]
    incr renamed
    continue
  }
  $logic rename ${inner}_swap
  $net rename [$bterm getName]
  $logic rename $inner
  incr swapped
}
puts "output port nets swapped: $swapped, renamed: $renamed"

write_stage final
write_def $build_dir/final.def
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/final.png

# netlist without fill and taps
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $build_dir/final.v

# The technology file lists the LEFs by absolute path: relative ones count from the DEF's folder, and a GDS
# streamed from elsewhere then loses its vias with only a warning.
set template [open $platform_dir/KLayout/asap7.lyt]
set technology [read $template]
close $template
set lef_entries ""
foreach file [kit_lefs $flavours $macros] {
  append lef_entries "<lef-files>[file normalize $file]</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $technology $lef_entries technology
set output [open $build_dir/final.lyt w]
puts -nonewline $output $technology
close $output

# GDS from the DEF, with the cells' own layouts. The SRAM model has no layout and stays an empty cell.
set cell_gds {}
foreach vt $flavours {
  lappend cell_gds [file normalize $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds]
}
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_128x64}
exec klayout -zz -rd design_name=$design -rd in_def=[file normalize $build_dir/final.def] \
  -rd in_files=[join $cell_gds] -rd seal_file= -rd out_file=[file normalize $build_dir/final.gds] \
  -rd tech_file=[file normalize $build_dir/final.lyt] -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
