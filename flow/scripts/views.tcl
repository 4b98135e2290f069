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
    # The abstract obstructs each layer over the outline's full height and over the core's width plus two M6
    # pitches (0.128 um) on each side, whatever the source. Drawn from the shapes, it followed each route:
    # the tile's clock-tree view stopped at y = 53.753 um of its 54.810 um height, where the routed tile's
    # reached 54.797 um, and a second ECO round moved that to 54.803 um, so that every change of the tile
    # left the top's database with an older abstract. The routed tile's shapes stay within 1.039 to
    # 135.887 um of its width, inside the core's 1.080 to 135.864 um so widened; the whole outline as
    # obstruction gave 67 overflow edges at the corners of the top's tile rows (record "Top, rebuild to
    # global route on provisional tile views").
    set die [[ord::get_db_block] getDieArea]
    set core [[ord::get_db_block] getCoreArea]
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
            set left [expr {max([$core xMin] / double($unit) - 0.128, [$die xMin] / double($unit))}]
            set right [expr {min([$core xMax] / double($unit) + 0.128, [$die xMax] / double($unit))}]
            if {$x0 < $left - 1e-6 || $x1 > $right + 1e-6} {
                error "views: an obstruction from $x0 to $x1 um reaches beyond $left to $right um"
            }
            set line [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $left [expr {[$die yMin] / double($unit)}] \
                $right [expr {[$die yMax] / double($unit)}]]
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
    puts "views: $widened obstructions set to the outline's height and the widened core"
}
