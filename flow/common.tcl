set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# cells
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set clock_gate ICGx1_ASAP7_75t_R
set port_buffer BUFx4_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Liberty files of one corner (ss, tt or ff) for the given threshold flavours (R, L, SL). ABC crashes when the
# inverters and buffers come first, so the simple gates lead.
proc kit_libs {corner flavours} {
  global lib_dir
  set tag [string toupper $corner]
  set files {}
  foreach vt $flavours {
    # The FF corner ships a second, later SIMPLE RVT file; the first release is the one the platform uses.
    foreach group {SIMPLE INVBUF AO OA} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib.gz]] 0]
    }
    lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_*.lib]
  }
  return $files
}

proc kit_lefs {flavours macros} {
  global platform_dir tech_lef
  set files [list $tech_lef]
  foreach vt $flavours {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    lappend files $platform_dir/lef/$macro.lef
  }
  return $files
}

# The macros have one typical view, which serves every corner. The kit's cells are read first, so the
# session's units are theirs (ps, fF).
proc read_libraries {corners flavours macros} {
  global lib_dir platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [kit_libs $corner $flavours] {
      read_liberty -corner $corner $file
    }
    foreach macro $macros {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

proc read_kit {corners flavours macros} {
  foreach file [kit_lefs $flavours $macros] {
    read_lef $file
  }
  read_libraries $corners $flavours $macros
}

# The kit leaves M8 and M9 without resistance, which stops the grid analysis. The values are those of the
# extraction rules; no signal routes there.
proc set_kit_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Reads the constraints and stops on any warning, such as an object that matches nothing.
proc read_constraints {files} {
  foreach file $files {
    tee -variable log [list read_sdc $file]
    if {[regexp -line {^\[?(WARNING|ERROR).*$} $log line]} {
      error "constraint $file: $line"
    }
  }
}

# check_setup prints a line for each finding and nothing when clean.
proc check_constraints {} {
  tee -variable log {check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks}
  if {[string trim $log] ne ""} {
    error "check_setup found unconstrained or badly clocked logic"
  }
}

proc write_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}

# Puts a buffer between each port and the logic where the port's net reaches any cell that is not a buffer, and
# returns how many it added. Clock ports, unread inputs and outputs driven only by tie cells are left as they are.
# The buffer is built in the database (a new net on the logic's side), because insert_buffer moves every load of
# an output's net behind the buffer, the port's neighbours too. It stands at the pin, and the next legalization
# moves it into a row.
proc buffer_bare_ports {master_name} {
  global tie_high tie_low
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set ties [list [lindex $tie_high 0] [lindex $tie_low 0]]
  set added 0
  set index 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set name [$bterm getName]
    if {$name in {noc_clk apb_clk}} {
      continue
    }
    set cells {}
    foreach iterm [$net getITerms] {
      lappend cells [[[$iterm getInst] getMaster] getName]
    }
    if {![llength $cells]} {
      continue
    }
    set bare 0
    foreach cell $cells {
      if {![string match BUF* $cell] && $cell ni $ties} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    while {[$block findInst port_buffer_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master port_buffer_$index]
    set inner [odb::dbNet_create $block port_buffer_net_$index]
    if {[$bterm getIoType] eq "INPUT"} {
      # the port keeps its net and the buffer; every cell moves to the new net
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      # the logic keeps its net; the port moves to the buffer's output
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  return $added
}
