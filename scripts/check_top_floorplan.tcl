# gldpc_top floorplan check on build/gldpc_top/4_place.odb, or on the database named by CHECK_DB and the
# chain record named by CHECK_CHAINS

set level gldpc_top
set build_dir build/$level
source flow/$level/settings.tcl
source flow/$level/scan.tcl
set database $build_dir/4_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
if {![file exists $database]} {
    error "check_top_floorplan: $database does not exist"
}
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0
set passes 0
set tolerance 0.01

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc result {name ok detail} {
    global failures passes
    if {$ok} {
        incr passes
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc box_of {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Signal pin boxes of an instance, as placed
proc pin_boxes {inst} {
    set boxes {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        lappend boxes [box_of [$iterm getBBox]]
    }
    return $boxes
}

set die [box_of [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top

# Macros
set tiles [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "gldpc_tile" && [regexp {u_tile(\d+)$} [$inst getName] -> index]} {
        dict set tiles $index $inst
    } elseif {$master eq "fakeram7_64x256" && [regexp {u_(\w+_sram\d?)[./]u_macro$} [$inst getName] -> leaf]} {
        dict set srams $leaf $inst
    }
}
result macros/count [expr {[dict size $tiles] == 8 && [dict size $srams] == 17}] \
    "[dict size $tiles] tiles and [dict size $srams] SRAMs, expected 8 and 17"
if {[dict size $tiles] != 8 || [dict size $srams] != 17} {
    puts "check_top_floorplan: FAIL"
    exit 1
}

foreach inst [concat [dict values $tiles] [dict values $srams]] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        result placed/[$inst getName] 0 "not placed"
    }
}

# Tile rows
# North row (tiles 0 to 3) upright, south row (4 to 7) mirrored about x, each row west to east.
foreach row {north south} first {0 4} orient {R0 MX} {
    set bottoms {}
    set previous {}
    for {set index $first} {$index < $first + 4} {incr index} {
        set inst [dict get $tiles $index]
        lassign [box_of [$inst getBBox]] left bottom right top
        lappend bottoms $bottom
        result tile/orient/u_tile$index [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], expected $orient"
        if {$previous ne ""} {
            set gap [expr {$left - $previous}]
            result tile/channel/u_tile[expr {$index - 1}]-u_tile$index \
                [expr {$gap > 0 && $gap <= $floorplan::tile_channel_max + $tolerance}] \
                [format "%.3f um, expected above 0 and at most %.1f" $gap $floorplan::tile_channel_max]
        }
        set previous $right
    }
    result tile/row/$row [expr {[llength [lsort -unique $bottoms]] == 1}] "bottoms differ: $bottoms"
}
set north_bottom [lindex [box_of [[dict get $tiles 0] getBBox]] 1]
set south_top [lindex [box_of [[dict get $tiles 4] getBBox]] 3]
result tile/rows/order [expr {$north_bottom > $south_top}] "north row at $north_bottom is not above south row top $south_top"
set spine [expr {$north_bottom - $south_top}]
result tile/spine [expr {$spine >= $floorplan::spine_height - $tolerance && $spine < $floorplan::spine_height + 0.54}] \
    [format "%.3f um, expected %.1f um rounded up to whole rows" $spine $floorplan::spine_height]
puts [format "spine height %.3f um, die %.3f x %.3f um" $spine [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}]]

# Every signal pin of a tile lies on its edge toward the spine.
dict for {index inst} $tiles {
    lassign [box_of [$inst getBBox]] left bottom right top
    set edge [expr {$index < 4 ? $bottom : $top}]
    set off 0
    foreach pin [pin_boxes $inst] {
        if {abs([lindex $pin 1] - $edge) > 1.0 && abs([lindex $pin 3] - $edge) > 1.0} {
            incr off
        }
    }
    result tile/pins/u_tile$index [expr {$off == 0}] "$off signal pins away from the edge at y = $edge"
}

# SRAMs
# Lane groups 0 and 1 west of the tiles, lane groups 2 and 3 and the hard-decision SRAM east of them, three
# columns at each end, pins on the edge toward the tiles and no other macro in the pin channel in front.
set tiles_left [lindex [box_of [[dict get $tiles 0] getBBox]] 0]
set tiles_right [lindex [box_of [[dict get $tiles 3] getBBox]] 2]
set columns {west {} east {}}
dict for {leaf inst} $srams {
    lassign [box_of [$inst getBBox]] left bottom right top
    set side [expr {[regexp {sram[01]$} $leaf] ? "west" : "east"}]
    if {$side eq "west"} {
        result sram/side/$leaf [expr {$right <= $tiles_left + $tolerance}] "at x $left..$right, not west of the tiles"
        set edge $right
        set channel [list $right $bottom [expr {$right + $floorplan::sram_pin_channel}] $top]
    } else {
        result sram/side/$leaf [expr {$left >= $tiles_right - $tolerance}] "at x $left..$right, not east of the tiles"
        set edge $left
        set channel [list [expr {$left - $floorplan::sram_pin_channel}] $bottom $left $top]
    }
    dict lappend columns $side [format %.3f $left]

    set off 0
    foreach pin [pin_boxes $inst] {
        if {abs([lindex $pin 0] - $edge) > 0.1 && abs([lindex $pin 2] - $edge) > 0.1} {
            incr off
        }
    }
    result sram/pins/$leaf [expr {$off == 0}] "$off signal pins away from the edge at x = $edge ([$inst getOrient])"

    # Pin channel: no other macro in it
    set intruders {}
    foreach other [concat [dict values $tiles] [dict values $srams]] {
        if {$other eq $inst} continue
        lassign [box_of [$other getBBox]] other_left other_bottom other_right other_top
        if {$other_left < [lindex $channel 2] - $tolerance && $other_right > [lindex $channel 0] + $tolerance &&
            $other_bottom < [lindex $channel 3] - $tolerance && $other_top > [lindex $channel 1] + $tolerance} {
            lappend intruders [$other getName]
        }
    }
    result sram/channel/$leaf [expr {![llength $intruders]}] "pin channel holds $intruders"
}
foreach side {west east} {
    set count [llength [lsort -unique [dict get $columns $side]]]
    result sram/columns/$side [expr {$count == 3}] "$count columns"
}

# Each SRAM in its column and slot, west columns mirrored about y and east columns upright. Columns are
# listed from the outer west edge and from the tiles eastward, slots from the south.
foreach side {west east} orient {MY R0} layout [list $floorplan::west_columns $floorplan::east_columns] {
    set column_x [lsort -real -unique [dict get $columns $side]]
    foreach names $layout column [list 0 1 2] {
        set previous_top -1
        foreach leaf $names {
            if {![dict exists $srams $leaf]} {
                result sram/slot/$leaf 0 "not found"
                continue
            }
            set inst [dict get $srams $leaf]
            lassign [box_of [$inst getBBox]] left bottom right top
            result sram/orient/$leaf [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], expected $orient"
            result sram/slot/$leaf [expr {abs($left - [lindex $column_x $column]) < $tolerance && $bottom > $previous_top}] \
                [format "at %.2f, %.2f, expected column %d of the %s end above %.2f" $left $bottom $column $side $previous_top]
            set previous_top $top
        }
    }
}

# Keep-outs
# No standard cell within the 2 um halo that the tap stage keeps around every tile and SRAM.
set halo 2.0
set cell_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE"} continue
    lappend cell_boxes [concat [box_of [$inst getBBox]] [list [$inst getName]]]
}
foreach inst [concat [dict values $tiles] [dict values $srams]] {
    lassign [box_of [$inst getBBox]] left bottom right top
    set left [expr {$left - $halo + $tolerance}]
    set bottom [expr {$bottom - $halo + $tolerance}]
    set right [expr {$right + $halo - $tolerance}]
    set top [expr {$top + $halo - $tolerance}]
    set inside {}
    foreach cell $cell_boxes {
        if {[lindex $cell 0] < $right && [lindex $cell 2] > $left && [lindex $cell 1] < $top && [lindex $cell 3] > $bottom} {
            lappend inside [lindex $cell 4]
        }
    }
    result keepout/[$inst getName] [expr {![llength $inside]}] "[llength $inside] cells within $halo um, first [lindex $inside 0]"
}

# Ports
# Soft input west, decoded output east, AHB-Lite north above the west end zone, scan south, clk at the middle
# of the north edge over the central tile channel.
proc port_side {bterm} {
    global die_left die_bottom die_right die_top
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_of $box] left bottom right top
            if {abs($left - $die_left) < 0.01} { lappend sides west }
            if {abs($right - $die_right) < 0.01} { lappend sides east }
            if {abs($top - $die_top) < 0.01} { lappend sides north }
            if {abs($bottom - $die_bottom) < 0.01} { lappend sides south }
            return [list [lsort -unique $sides] [expr {($left + $right) / 2}] [[$box getTechLayer] getName]]
        }
    }
    return [list {} 0 {}]
}

set bus_ports {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp}
set central_left [lindex [box_of [[dict get $tiles 1] getBBox]] 2]
set central_right [lindex [box_of [[dict get $tiles 2] getBBox]] 0]
set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set misplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [port_side $bterm] sides x layer
    if {$layer eq "" || [[$tech findLayer $layer] getRoutingLevel] > $max_level} {
        lappend high_pins $name
    }
    set want ""
    set where 1
    if {[string match in_* $name]} {
        set want west
    } elseif {[string match out_* $name]} {
        set want east
    } elseif {[string match scan_* $name]} {
        set want south
    } elseif {$name in {clk rst_n}} {
        set want north
        set where [expr {$x > $central_left && $x < $central_right}]
    } else {
        foreach pattern $bus_ports {
            if {[string match $pattern $name]} {
                set want north
                set where [expr {$x < $tiles_left}]
            }
        }
    }
    if {$want ne "" && ($sides ne $want || !$where)} {
        lappend misplaced "$name ($sides at x [format %.2f $x], expected $want)"
    }
}
result ports/sides [expr {![llength $misplaced]}] "[llength $misplaced] misplaced: [lrange $misplaced 0 5]"

# Routing layers
# Signals stay on M1 to M7, and only the supply nets may use M8 and M9.
result layers/setting [expr {$max_routing_layer eq "M7"}] "max_routing_layer is $max_routing_layer"
result layers/pins [expr {![llength $high_pins]}] "pins above $max_routing_layer or unplaced: [lrange $high_pins 0 5]"
set high_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $max_level} {
                lappend high_wires [$net getName]
                break
            }
        }
    }
    if {[llength [$net getSWires]]} {
        lappend high_wires [$net getName]
    }
}
result layers/wires [expr {![llength $high_wires]}] "signal nets above $max_routing_layer: [lrange $high_wires 0 5]"

# Scan chains
# 33 chains from the stitch record: chain 4n + c starts with chain c of u_tile<n> and holds clk flops only, and
# chain 32 holds the hclk flops. Every scan flop of the database is in exactly one chain.
set chain_file $build_dir/scan_chains.txt
if {[info exists ::env(CHECK_CHAINS)]} {
    set chain_file $::env(CHECK_CHAINS)
}
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
if {![file exists $chain_file]} {
    result chains/file 0 "$chain_file does not exist"
} else {
    set chains [dict create]
    set stream [open $chain_file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^chain (\d+) clock (\S+) in (\S+) out (\S+) flops (\d+)} $line -> chain clock in out count]} {
            dict set chains $chain [dict create clock $clock in $in out $out count $count flops 0 block ""]
        } elseif {[regexp {^flop (\S+)$} $line -> name]} {
            dict with chains $chain { incr flops }
            if {![dict exists $scan_flops $name]} {
                result chains/flop/$name 0 "chain $chain names a flop that is not a scan flop of the database"
            } else {
                dict incr scan_flops $name
            }
        } elseif {[regexp {^block (.*)$} $line -> block_end]} {
            dict set chains $chain block $block_end
        }
    }
    close $stream
    result chains/count [expr {[dict size $chains] == [llength $scan_chain_clocks]}] \
        "[dict size $chains] chains, expected [llength $scan_chain_clocks]"
    dict for {chain item} $chains {
        set clock [lindex $scan_chain_clocks $chain]
        set want_block ""
        if {$chain < 32} {
            set want_block "u_tile[expr {$chain / 4}] scan_in\[[expr {$chain % 4}]\] scan_out\[[expr {$chain % 4}]\]"
        }
        result chains/$chain/clock [expr {[dict get $item clock] eq $clock}] "on [dict get $item clock], expected $clock"
        result chains/$chain/ports [expr {[dict get $item in] eq "scan_in\[$chain\]" && [dict get $item out] eq "scan_out\[$chain\]"}] \
            "from [dict get $item in] to [dict get $item out]"
        result chains/$chain/tile [expr {[dict get $item block] eq $want_block}] "starts with '[dict get $item block]', expected '$want_block'"
        result chains/$chain/length [expr {[dict get $item flops] == [dict get $item count] && [dict get $item count] > 0}] \
            "[dict get $item flops] flops listed, [dict get $item count] counted"
    }
    set missing 0
    set repeated 0
    dict for {name seen} $scan_flops {
        if {$seen == 0} { incr missing }
        if {$seen > 1} { incr repeated }
    }
    result chains/coverage [expr {$missing == 0 && $repeated == 0}] "$missing scan flops in no chain, $repeated in more than one"
}

if {$failures} {
    puts "check_top_floorplan: FAIL ($failures failed, $passes passed)"
    exit 1
}
puts "check_top_floorplan: PASS ($passes items)"
