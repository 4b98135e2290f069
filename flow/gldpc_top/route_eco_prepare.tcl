# gldpc_top routing ECO, first session: names for the SPEF reader and the tile's current abstract
# The routed database is edited as a plain database, outside the timing engine.

source flow/scripts/setup.tcl
source flow/gldpc_top/names.tcl
set db [odb::dbDatabase_create]
odb::read_db $db $build_dir/7_route.odb
set block [[$db getChip] getBlock]
puts "route_eco_prepare: [clean_names $block] names without their backslash"

# Guides under the new names
set channel [open $build_dir/6_grt.guide]
set guides [read $channel]
close $channel
set channel [open $build_dir/7_route_prepared.guide w]
puts -nonewline $channel [string map [list "\\_" "_"] $guides]
close $channel

# Tile abstract
# The database keeps the tile's abstract as the floorplan read it. A LEF that has changed since in its
# obstructions only replaces it here, and the ECO's detailed route then clears the wires that the new
# obstructions meet. Changed pins or outline need a new floorplan instead.
proc shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach box [$master getObstructions] {
        lappend shapes [list obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [concat $shapes [pin_shapes $master]]
}

proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                    [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

set lef $tile_views/gldpc_tile.lef
set given [odb::dbDatabase_create]
odb::read_lef $given [lindex [lef_files] 0]
odb::read_lef $given $lef
set latest [$given findMaster gldpc_tile]
set stored [$db findMaster gldpc_tile]
if {[lsort [shapes $stored]] eq [lsort [shapes $latest]]} {
    puts "route_eco_prepare: the tile's abstract is current"
} else {
    if {[pin_shapes $stored] ne [pin_shapes $latest] || [$stored getWidth] != [$latest getWidth]
        || [$stored getHeight] != [$latest getHeight]} {
        error "route_eco_prepare: the tile's pins or outline changed since the floorplan, which needs a new floorplan"
    }

    # A master cannot lose shapes, so the tiles move to a stand-in read from a renamed copy of the LEF, the
    # old master's library goes, and they move back to the master read from the LEF itself.
    set tiles {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $stored} {
            lappend tiles $inst
        }
    }
    set channel [open $lef]
    set text [regsub -all -line {^(\s*(MACRO|END)\s+)gldpc_tile\s*$} [read $channel] {\1gldpc_tile_standin}]
    close $channel
    set standin_lef $build_dir/gldpc_tile_standin.lef
    set channel [open $standin_lef w]
    puts -nonewline $channel $text
    close $channel
    set standin_lib [odb::read_lef $db $standin_lef]
    file delete $standin_lef
    set standin [$db findMaster gldpc_tile_standin]
    foreach inst $tiles {
        if {![$inst swapMaster $standin]} {
            error "route_eco_prepare: [$inst getName] does not take the stand-in"
        }
    }
    if {[llength [[$stored getLib] getMasters]] != 1} {
        error "route_eco_prepare: the tile's library holds other masters"
    }
    odb::dbLib_destroy [$stored getLib]
    odb::read_lef $db $lef
    set current [$db findMaster gldpc_tile]
    foreach inst $tiles {
        if {![$inst swapMaster $current]} {
            error "route_eco_prepare: [$inst getName] does not take the current abstract"
        }
    }
    odb::dbLib_destroy $standin_lib
    if {[lsort [shapes $current]] ne [lsort [shapes $latest]]} {
        error "route_eco_prepare: the database does not hold the current abstract"
    }
    puts "route_eco_prepare: [llength $tiles] tiles now on the current abstract of $lef"
}

odb::write_db $db $build_dir/7_route_prepared.odb
