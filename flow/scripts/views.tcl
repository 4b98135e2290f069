# Views of a level for the level above: abstract LEF, or Liberty at the one corner named by CORNER

source flow/scripts/setup.tcl
set source $::env(VIEW_SOURCE)
read_db $build_dir/$source.odb

# The SDC skips its driving cell here, which write_timing_model would otherwise count into every arc.
# A source with its tree gives arcs with the clock insertion delay. Only a routed source has extracted
# parasitics, so an earlier one gives the level above a first estimate.
set ::timing_views 1
set routed [file exists $build_dir/$source.spef]
if {[regexp {^[5-9]_} $source]} {
    read_built_sdc
} else {
    read_sdc $sdc_file
}

# The level above applies its own derates to the block's arcs, so the view is written without them.
unset_timing_derate
source $platform_dir/setRC.tcl
if {$routed} {
    foreach corner $corners {
        read_spef -corner $corner $build_dir/$source.spef
    }
} else {
    estimate_parasitics -placement
}

file mkdir $build_dir/views
if {[info exists ::env(CORNER)]} {
    write_timing_model -library_name ${design}_$::env(CORNER) -cell_name $design $build_dir/views/${design}_$::env(CORNER).lib
} else {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
    # The routes of a later stage reach beyond the cells and rails of an unrouted source, so its abstract
    # obstructs each layer over the whole outline. The level above then leaves room for the routed view.
    if {!$routed} {
        set die [[ord::get_db_block] getDieArea]
        set unit [[ord::get_db_block] getDbUnitsPerMicron]
        set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($unit)}] \
            [expr {[$die yMin] / double($unit)}] [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]]
        set channel [open $build_dir/views/$design.lef]
        set lines [split [read $channel] \n]
        close $channel
        set inside 0
        set widened 0
        set out {}
        foreach line $lines {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set inside 1
            } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
                set inside 0
            } elseif {$inside && [regexp {^(\s*)RECT\s} $line -> indent]} {
                set line $indent$outline
                incr widened
            }
            lappend out $line
        }
        if {!$widened} {
            error "views: no obstruction found to widen in $build_dir/views/$design.lef"
        }
        set channel [open $build_dir/views/$design.lef w]
        puts -nonewline $channel [join $out \n]
        close $channel
        puts "views: $widened obstructions widened to the outline, $outline"
    }
}
