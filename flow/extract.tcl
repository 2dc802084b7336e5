source flow/common.tcl
source flow/noc_slice/setup.tcl
set_thread_count $threads

# The extractor drops the router's patches from the database it reads, so it runs in a session that writes
# no database.
set stage $::env(EXTRACT_STAGE)
read_kit $slow_corner $flavours $macros
read_db $build_dir/$stage.odb
set_kit_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
