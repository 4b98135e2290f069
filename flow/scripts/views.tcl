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
    # The routes of a later stage reach beyond the cells and rails of an unrouted source: the routed tile's
    # obstructions reach 54.797 um of its 54.810 um height, where its clock-tree view stopped at 53.753,
    # while both stay within 1.04 to 135.89 um of its width. An unrouted source's abstract therefore
    # obstructs each layer over the outline's full height, and the level above leaves room for the routed
    # view without losing the strips beside each tile. In width each obstruction grows by two M6 pitches
    # (0.128 um), over the routed view's 0.041 um.
    if {!$routed} {
        set die [[ord::get_db_block] getDieArea]
        set unit [[ord::get_db_block] getDbUnitsPerMicron]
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
            } elseif {$inside && [regexp {^(\s*)RECT\s+(\S+)\s+\S+\s+(\S+)\s+\S+\s*;} $line -> indent x0 x1]} {
                set line [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent [expr {max($x0 - 0.128, [$die xMin] / double($unit))}] \
                    [expr {[$die yMin] / double($unit)}] [expr {min($x1 + 0.128, [$die xMax] / double($unit))}] \
                    [expr {[$die yMax] / double($unit)}]]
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
        puts "views: $widened obstructions widened to the outline's height"
    }
}
