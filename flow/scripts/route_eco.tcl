# Routing ECO on the routed database
# Registers on overlong clock leaves move to a nearer leaf of their own gate, drivers of slow signal nets
# are moved to their loads or sized up, and hold is repaired, with only the nets that these edits touch
# rerouted. Threshold-voltage swaps follow on the extracted routes. An LVT cell and its SLVT twin differ
# only in their implant layers, so a swap leaves every pin and wire where it was.

source flow/scripts/setup.tcl
source flow/scripts/read_extracted.tcl

# A level can prepare the routed database in a session of its own, which writes 7_route_prepared.odb and
# its guides, and the ECO then starts from those.
set eco_start 7_route
set eco_guides $build_dir/6_grt.guide
if {[file exists flow/$level/route_eco_prepare.tcl]} {
    exec openroad -no_splash -exit -threads [thread_count] flow/$level/route_eco_prepare.tcl >@ stdout 2>@ stderr
    set eco_start 7_route_prepared
    set eco_guides $build_dir/7_route_prepared.guide
}
open_stage $eco_start propagated
set block [ord::get_db_block]

# The detailed route must be clean.
proc route_markers {report} {
    set channel [open $report]
    set markers [llength [regexp -all -inline -line {^violation type:} [read $channel]]]
    close $channel
    return $markers
}
set report $build_dir/reports/7_route_drc.rpt
set markers [route_markers $report]
if {$markers > 0} {
    error "route_eco: the detailed route left $markers markers in $report"
}

# Parasitics of the routed wires
# The estimator is set up first, so that it can later estimate the edited nets while every other net
# keeps its extracted values.
estimate_parasitics -placement
read_extracted $eco_start
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_of {iterm} {
    get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_slew {iterm} {
    set pin [pin_of $iterm]
    if {$pin eq ""} {
        return 0
    }
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc worst_load_slew {net} {
    set worst 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [pin_slew $iterm])}]
        }
    }
    return $worst
}

proc center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_register {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

proc nets_of {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    return $nets
}

# Steiner estimate of each net, with the delays behind it computed again
proc estimate {nets} {
    foreach net $nets {
        set iterm [lindex [$net getITerms] 0]
        if {$iterm eq ""} continue
        est::estimate_parasitic_net [get_nets -of_objects [pin_of $iterm]]
    }
    sta::delays_invalid
}

# Only the given cells move; the rest are locked in place meanwhile.
proc legalize {cells} {
    global block
    set free [dict create]
    foreach inst $cells {
        dict set free $inst 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $free $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# The smallest size of the same cell and flavor with at least twice the drive, else the largest
proc stronger {master} {
    global dont_use_cells
    set form {^(.+?)x(\d+)f?_(ASAP7_75t_\w+)$}
    if {![regexp $form $master -> family drive flavor]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {![regexp $form $name -> other size other_flavor] || $other ne $family || $other_flavor ne $flavor
                || $size <= $drive} continue
            set banned 0
            foreach pattern $dont_use_cells {
                if {[string match $pattern $name]} {
                    set banned 1
                }
            }
            if {$banned} continue
            set enough [expr {$size >= 2 * $drive}]
            set best_enough [expr {$best_drive >= 2 * $drive}]
            if {$best eq "" || ($enough && (!$best_enough || $size < $best_drive))
                || (!$enough && !$best_enough && $size > $best_drive)} {
                set best $name
                set best_drive $size
            }
        }
    }
    return $best
}

# The clock gate or port above a clock buffer
proc clock_root {inst} {
    while {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst $driver
    }
    return [$inst getName]
}

# What the edits may change
# The global router takes the guides of the route, so that only nets whose pins change get new ones.
proc snapshot {} {
    global block masters_before pins_before
    set masters_before [dict create]
    foreach inst [$block getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
    set pins_before [dict create]
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
snapshot
read_guides $eco_guides
if {[info exists layer_adjustments]} {
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
} else {
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
}
global_route -start_incremental

# Clock leaves
# The tree clustered some registers with a leaf whose other registers sit 50 to 90 um away, and their
# routed leaf wires came out too slow. Each register whose clock pin is over the limit moves to the leaf
# of its own clock gate whose driver is nearest to it, which keeps it in its branch of the tree. A leaf
# driver left without load is removed.
# Leaf drivers by their clock gate or port: the buffers that drive registers' clock pins
proc clock_leaves {} {
    global block
    set leaves [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
                dict lappend leaves [clock_root $driver] $driver
                break
            }
        }
    }
    return $leaves
}
set leaves [clock_leaves]
set leaf_nets {}
set gained {}
set count 0
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set iterm [$inst findITerm CLK]
    if {[pin_slew $iterm] <= $eco_clock_slew} continue
    set net [$iterm getNet]
    set own [driver_of $net]
    if {$own eq "NULL" || ![dict exists $leaves [clock_root $own]]} continue
    set where [center $iterm]
    set nearest $own
    set best [distance $where [center [output_of $own]]]
    foreach leaf [dict get $leaves [clock_root $own]] {
        set gap [distance $where [center [output_of $leaf]]]
        if {$gap < $best} {
            set best $gap
            set nearest $leaf
        }
    }
    if {$nearest eq $own} continue
    set target [[output_of $nearest] getNet]
    $iterm disconnect
    $iterm connect $target
    if {$nearest ni $gained} {
        lappend gained $nearest
    }
    foreach changed [list $net $target] {
        if {$changed ni $leaf_nets} {
            lappend leaf_nets $changed
        }
    }
    incr count
}
foreach net $leaf_nets {
    if {[llength [$net getITerms]] > 1} continue
    set driver [driver_of $net]
    set leaf_nets [lsearch -all -inline -not -exact $leaf_nets $net]
    lappend leaf_nets [[$driver findITerm A] getNet]
    puts "route_eco: [$driver getName] has no load left and is removed"
    set gained [lsearch -all -inline -not -exact $gained $driver]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
# A leaf that takes registers gets the cell of the same kind with at least twice the drive. Its wire to the
# moved registers is known only once it is routed: on the tile, two registers that this step moved to a
# BUFx8 leaf 29 um away read 63.4 ps there after the ECO (TT, limit 60), with two of its own; resized in
# place on the final database, BUFx16f gave 57.8 ps (record "Tile, routing ECO with a second round on the
# extracted routes", section "Third try"). Done in the second round instead, the resize made the reroute
# stop with DRT-1231 on an untouched neighbour's pin.
set resized {}
foreach driver $gained {
    set master [[$driver getMaster] getName]
    set bigger [stronger $master]
    if {$bigger eq ""} continue
    replace_cell [$driver getName] $bigger
    lappend resized $driver
    puts "route_eco: [$driver getName] takes moved registers, from $master to $bigger"
}
if {[llength $resized]} {
    legalize $resized
}
estimate $leaf_nets
puts "route_eco: $count registers moved to a nearer clock leaf, [llength $resized] of their leaf drivers sized up"

# Far registers
# Where a level gives a reach (eco_clock_reach, um), a register farther than that from every leaf driver of
# its own clock gate gets a leaf driver of its own: a copy of its driver beside it, fed from the same
# branch net, so that it stays at the same depth of the tree. Registers of that leaf within reach join it.
# The distance decides, not the slew, because the estimate of such a leaf wire read under the limit where
# the extracted one did not: the first slew ECO left two clock pins 58 um from every leaf driver of their
# gate at 67.3 ps (TT, limit 60). The branch net that feeds the copy loses its double-spacing rule: with
# it, the tile's reroute left 73 router markers at the copy's pins after eight iterations.
if {[info exists eco_clock_reach]} {
    set reach [expr {round($eco_clock_reach * [$block getDbUnitsPerMicron])}]
    set leaves [clock_leaves]
    set clones {}
    set handled [dict create]
    foreach inst [$block getInsts] {
        if {![is_register $inst] || [dict exists $handled $inst]} continue
        set iterm [$inst findITerm CLK]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set own [driver_of $net]
        if {$own eq "NULL" || ![regexp {^BUF} [[$own getMaster] getName]]} continue
        set where [center $iterm]
        set gap [distance $where [center [output_of $own]]]
        if {$gap <= $reach} continue
        set root [clock_root $own]
        if {[dict exists $leaves $root]} {
            foreach leaf [dict get $leaves $root] {
                set gap [expr {min($gap, [distance $where [center [output_of $leaf]]])}]
            }
        }
        if {$gap <= $reach} continue
        set group {}
        foreach other [$net getITerms] {
            if {![$other isInputSignal] || ![is_register [$other getInst]]} continue
            if {[distance $where [center $other]] > $reach} continue
            lappend group $other
        }
        set index [llength $clones]
        while {[$block findInst eco_leaf_$index] ne "NULL" || [$block findNet eco_leaf_net_$index] ne "NULL"} {
            incr index
        }
        set clone [odb::dbInst_create $block [$own getMaster] eco_leaf_$index]
        set input [[$own findITerm A] getNet]
        [$clone findITerm A] connect $input
        # The branch net is rerouted to reach the copy, without the tree's double-spacing rule, which left
        # router markers at the copy's pins.
        if {[$input getNonDefaultRule] ne "NULL"} {
            $input setNonDefaultRule NULL
        }
        set output [odb::dbNet_create $block eco_leaf_net_$index]
        $output setSigType CLOCK
        [$clone findITerm Y] connect $output
        set sum_x 0
        set sum_y 0
        foreach other $group {
            $other disconnect
            $other connect $output
            dict set handled [$other getInst] 1
            lassign [center $other] x y
            incr sum_x $x
            incr sum_y $y
        }
        set loads [llength $group]
        $clone setLocation [expr {$sum_x / $loads - [[$clone getMaster] getWidth] / 2}] \
            [expr {$sum_y / $loads - [[$clone getMaster] getHeight] / 2}]
        $clone setPlacementStatus PLACED
        lappend clones $clone
        foreach changed [list $net $input $output] {
            if {$changed ni $leaf_nets} {
                lappend leaf_nets $changed
            }
        }
        puts "route_eco: [$clone getName] ([[$clone getMaster] getName]) copies [$own getName] for $loads registers"
    }
    if {[llength $clones]} {
        legalize $clones
        estimate $leaf_nets
    }
    puts "route_eco: [llength $clones] leaf drivers added for far registers"
}

# Signal slew
# Some placement buffers stand beside their driver, 40 to 90 um from their loads, and the routed wire's
# resistance gives the far loads the slew. Such a buffer moves to the middle of its loads, unless it is an
# input port's buffer, which stays at its port. A driver whose own output is slow takes a stronger size
# instead. Each round is legalized and estimated before the next one looks again.
set moved {}
for {set round 1} {$round <= 3} {incr round} {
    set edited {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set worst [worst_load_slew $net]
        if {$worst <= $eco_signal_slew} continue
        set driver [driver_of $net]
        if {$driver eq "NULL" || $driver in $edited} continue
        set master [[$driver getMaster] getName]
        set port_buffer 0
        if {[regexp {^BUF} $master]} {
            set port_buffer [expr {[llength [[[$driver findITerm A] getNet] getBTerms]] > 0}]
        }
        if {[regexp {^BUF} $master] && [pin_slew [output_of $driver]] < $worst / 2 && $driver ni $moved
            && !$port_buffer} {
            set sum_x 0
            set sum_y 0
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [center $iterm] x y
                incr sum_x $x
                incr sum_y $y
                incr loads
            }
            $driver setLocation [expr {$sum_x / $loads - [[$driver getMaster] getWidth] / 2}] \
                [expr {$sum_y / $loads - [[$driver getMaster] getHeight] / 2}]
            $driver setPlacementStatus PLACED
            lappend moved $driver
        } else {
            set bigger [stronger $master]
            if {$bigger eq ""} continue
            replace_cell [$driver getName] $bigger
        }
        lappend edited $driver
    }
    puts "route_eco: signal round $round, [llength $edited] drivers moved or sized up"
    if {[llength $edited] == 0} break
    legalize $edited
    estimate [nets_of $edited]
}

# Edited cells and nets
set edited $moved
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        if {$inst ni $edited} {
            lappend edited $inst
        }
    }
}
proc touched_nets {} {
    global block pins_before edited
    set cells [dict create]
    foreach inst $edited {
        dict set cells $inst 1
    }
    set nets {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            lappend nets $net
            continue
        }
        foreach iterm [$net getITerms] {
            if {[dict exists $cells [$iterm getInst]]} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

# Parasitics for repair
# The edits leave the estimator holding a list of changed nets, on which repair stops (EST-0104). A full
# placement estimate clears it. The extracted values are then read again for every net, and the touched
# nets get their estimate back, so that slew and hold are judged with the moved clock pins and the new
# wires. Repair estimates its own buffers' nets.
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $build_dir/$eco_start.spef
}
est::set_parasitics_src placement
estimate [touched_nets]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators -digits 1

# Buffering
# Where a level asks for it, nets whose loads lie too far apart for one driver get repair buffers.
if {[info exists eco_repair_design] && $eco_repair_design} {
    repair_design -slew_margin $eco_slew_margin
}

# Hold, with the level's hold cells freed meanwhile
proc eco_hold_repair {} {
    global hold_delay_cells eco_hold_margin
    if {[info exists hold_delay_cells]} {
        unset_dont_use [get_lib_cells $hold_delay_cells]
    }
    repair_hold $eco_hold_margin
    if {[info exists hold_delay_cells]} {
        set_dont_use [get_lib_cells $hold_delay_cells]
    }
}
eco_hold_repair

# Legalization of the new, resized and moved cells
foreach inst [$block getInsts] {
    if {![dict exists $masters_before [$inst getName]] && $inst ni $edited} {
        lappend edited $inst
    }
}
legalize $edited
puts "route_eco: [llength $edited] cells new, resized or moved"

# Reroute
# Every net whose pin list changed, or that touches an edited cell, loses its wires and is routed again
# from new guides around the others.
proc reroute {report} {
    global eco_route_iterations
    set rerouted [touched_nets]
    foreach net $rerouted {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "route_eco: [llength $rerouted] nets rerouted"
    global_route -end_incremental
    detailed_route -output_drc $report -drc_report_iter_step 1 -droute_end_iter $eco_route_iterations -verbose 1
    set markers [route_markers $report]
    if {$markers > 0} {
        error "route_eco: the reroute left $markers markers in $report"
    }
    save_stage 7_route_eco
}
reroute $build_dir/reports/7_route_eco_drc.rpt

# Parasitics of the rerouted database
read_extracted 7_route_eco
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators -digits 1

# Second round, on the rerouted database
# A rerouted net can come out longer than its estimate. On the rebuilt tile the first round sized up the
# driver of pick_reliability[442] (INVx1 to INVx2, loads spread over 76 um), and its reroute took 41.7 fF
# of wire against 25.3 fF before, which left place2658/A at 380.9 ps (SS) against the 320 ps limit. Where
# a level asks for it, and the extracted routes still break the signal slew bound or miss hold by the
# margin, repair runs once more on the extracted values, and the cells that it adds or changes are
# legalized and their nets rerouted as in the first round.
proc slow_signal_nets {} {
    global block eco_signal_slew
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [worst_load_slew $net] > $eco_signal_slew} {
            incr count
        }
    }
    return $count
}

if {[info exists eco_second_round] && $eco_second_round} {
    set slow_nets [slow_signal_nets]
    set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts [format "route_eco: second round, %d nets over %s ps, worst hold slack %.1f ps" $slow_nets \
        $eco_signal_slew $hold_slack]
    if {$slow_nets > 0 || $hold_slack < $eco_hold_margin} {
        snapshot
        global_route -start_incremental
        estimate_parasitics -placement
        foreach corner $corners {
            read_spef -corner $corner $build_dir/7_route_eco.spef
        }
        est::set_parasitics_src placement
        repair_design -slew_margin $eco_slew_margin
        eco_hold_repair
        set edited {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
                lappend edited $inst
            }
        }
        legalize $edited
        puts "route_eco: second round, [llength $edited] cells new or resized"
        reroute $build_dir/reports/7_route_eco_second_drc.rpt
        read_extracted 7_route_eco
        report_worst_slack -max -digits 1
        report_worst_slack -min -digits 1
        report_check_types -max_slew -violators -digits 1
    }
}

# Registers keep the primary flavor, and clock gates too but for those below.
set swapped {}
proc to_slvt {inst} {
    global swapped
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} $master]} {
        return 0
    }
    set twin [string range $master 0 end-1]SL
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return 0
    }
    replace_cell [$inst getName] $twin
    dict set swapped $inst $master
    return 1
}

# Clock pins
# A clock pin still over the limit after the reroute gets an SLVT leaf driver.
set count 0
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set iterm [$inst findITerm CLK]
    if {[pin_slew $iterm] <= $eco_clock_slew} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "NULL" && ![dict exists $swapped $driver]} {
        incr count [to_slvt $driver]
    }
}
puts "route_eco: $count clock drivers swapped to SLVT"

# Signal slew
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [worst_load_slew $net] <= $eco_signal_slew} continue
    set driver [driver_of $net]
    if {$driver ne "NULL" && ![dict exists $swapped $driver]} {
        incr count [to_slvt $driver]
    }
}
puts "route_eco: $count drivers of slow nets swapped to SLVT"

# Setup
# Every cell on a path below the margin is swapped, round after round.
for {set round 1} {$round <= 8} {incr round} {
    set count 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $eco_setup_margin] {
        foreach pin [[$path_end path] pins] {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            set inst [sta::sta_to_db_inst [lindex $cell 0]]
            if {![dict exists $swapped $inst]} {
                incr count [to_slvt $inst]
            }
        }
    }
    set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
    puts "route_eco: setup round $round, $count cells swapped, worst slack [format %.1f $worst] ps"
    if {$count == 0 || $worst >= $eco_setup_margin} break
}

# Clock gates
# A clock gate sits near the clock root, so its enable has less time than a register's input. The search
# above does not return clock-gating checks, so each gate's enable is timed here, and a gate whose enable
# misses the margin takes its SLVT twin, which has a shorter setup time.
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG*_ASAP7_75t_L $master]} continue
    set path_end [lindex [find_timing_paths -to [get_pins "[$inst getName]/ENA"] -path_delay max] 0]
    if {$path_end eq "" || [get_property $path_end slack] >= $eco_setup_margin} continue
    replace_cell [$inst getName] [string range $master 0 end-1]SL
    dict set swapped $inst $master
    incr gates
}
puts "route_eco: $gates clock gates swapped to SLVT"

# Hold
# A swap on a path that also misses hold goes back to LVT.
for {set round 1} {$round <= 4} {incr round} {
    set count 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max 0] {
        foreach pin [[$path_end path] pins] {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            set inst [sta::sta_to_db_inst [lindex $cell 0]]
            if {[dict exists $swapped $inst]} {
                replace_cell [$inst getName] [dict get $swapped $inst]
                dict unset swapped $inst
                incr count
            }
        }
    }
    puts "route_eco: hold round $round, $count swaps taken back, worst hold slack [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
    if {$count == 0} break
}

puts "route_eco: [dict size $swapped] cells swapped to SLVT"
save_stage 7_route_eco

# Reports
report_stage 7_route_eco
report_slvt_share
