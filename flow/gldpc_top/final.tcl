# gldpc_top final stage: database, DEF, netlist and parasitics

source flow/scripts/setup.tcl
source flow/scripts/read_extracted.tcl
open_stage 8_fill propagated
set block [ord::get_db_block]

# Names for the SPEF reader
source flow/gldpc_top/names.tcl
puts "final: [clean_names $block] names without their backslash"

# Database and hand-off files
global_connect
save_stage 9_final
write_def $build_dir/9_final.def
save_netlist 9_final

# Parasitics
read_extracted 9_final

# Reports
report_stage 9_final
report_clock_skew
report_slvt_share
