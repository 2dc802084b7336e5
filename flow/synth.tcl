source flow/common.tcl
source flow/noc_slice/setup.tcl
yosys -import
file mkdir $build_dir

# libraries: the first flavour gives the flip-flops and the mapping, all serve as black boxes
set libs [kit_libs $slow_corner $flavours]
set map_libs [kit_libs $slow_corner [lindex $flavours 0]]
set flop_lib [lsearch -inline $map_libs *SEQ*]
foreach file $libs {
  read_liberty -lib $file
}
foreach macro $macros {
  read_liberty -lib $lib_dir/$macro.lib
}
set liberty_args {}
foreach file $map_libs {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# design
read_slang --keep-hierarchy --ignore-assertions --top $design {*}$::env(DESIGN_FILES)
hierarchy -check -top $design

# Arrays that Yosys takes for memories are mapped to registers word by word before synthesis, so that each flop is
# named after its word and bit (tag_pred[20][3]_reg). Left to synth, memory sharing and widening reshaped them: r11's
# netlist named tag_pred's 32 words of 5 bits as [0..3][0..39], and the rtl check paired 1,472 RTL registers with none.
yosys proc
opt_clean
memory_collect
memory_map
opt_clean

# The units keep their hierarchy until mapping is done, so that every cell's name starts with its unit.
foreach unit $synth_units {
  setattr -mod -set keep_hierarchy 1 $unit*
}
synth -top $design -flatten -noabc
opt_clean -purge

# register names
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# clock gates and flip-flops
clockgate -pos $clock_gate ENA:CLK:GCLK -tie_lo SE -min_net_size $gate_min_flops
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# logic, mapped for delay at the slow corner
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.9"
close $constraints

# ABC reads the libraries itself: the library that Yosys merges from several files makes ABC's mapper crash.
set skip {}
foreach cell [tee -q -s result.string select -list-mod =A:blackbox] {
  foreach pattern $dont_use {
    if {[string match $pattern $cell]} {
      lappend skip -X $cell
    }
  }
}
set script [open $build_dir/abc.script w]
set command read_lib
foreach file $map_libs {
  if {![string match *SEQ* $file]} {
    puts $script "$command -w $skip $file"
    set command "read_lib -m"
  }
}
puts $script "strash; &get -n; &fraig -x; &put; scorr; dc2; dretime; strash; &get -n; &dch -f; &nf {D}; &put"
puts $script "buffer; upsize {D}; dnsize {D}; stime -p"
close $script
abc -D $clock_period -script $build_dir/abc.script -constr $build_dir/abc.constr {*}$liberty_args {*}$dont_use_args
opt_clean -purge
tee -o $build_dir/synth_units.txt stat {*}$liberty_args

# flat netlist, with every cell of a unit named after it
foreach unit $synth_units {
  yosys rename -enumerate -pattern _%_ $unit*
}
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped
tee -o $build_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
# Yosys numbers the nets that mapping made in an order that differs from run to run (the cells keep their names and
# order), and the placer reads nets in the netlist's order. They are renamed in a fixed order (runs/r17).
exec python3 -B flow/canonical_nets.py $build_dir/synth.v
