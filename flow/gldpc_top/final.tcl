# gldpc_top final stage: database, DEF, netlist and parasitics

source flow/scripts/setup.tcl
source flow/scripts/read_extracted.tcl
open_stage 8_fill propagated
set block [ord::get_db_block]

# Names for the SPEF reader
# The tree stage named its delay buffers after tree buffers whose names hold an escaped slash, and mapped
# the slash to an underscore, which left a backslash before it. OpenSTA's SPEF reader stops on "\_", so
# the backslash is dropped from those instance and net names.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first "\\_" $name] < 0} continue
    set clean [string map [list "\\_" "_"] $name]
    if {[$block findInst $clean] ne "NULL" || [$block findNet $clean] ne "NULL"} {
        error "final: cannot rename $name, $clean is taken"
    }
    $object rename $clean
    incr renamed
}
puts "final: $renamed names without their backslash"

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
