source flow/common.tcl
source flow/noc_slice/setup.tcl

# A copy of the final design with three cells in ten swapped to their SLVT twins, which check_cells must find
# over the SLVT share.
read_db $build_dir/final.odb
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set block [ord::get_db_block]

set index 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[incr index] % 10 >= 3} continue
  set name [regsub {_[A-Z]+$} [$master getName] _SL]
  set twin [$db findMaster $name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "$swapped of $index cells swapped to SLVT"

write_db $build_dir/cells_damaged.odb
