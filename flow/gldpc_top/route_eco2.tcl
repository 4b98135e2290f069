# gldpc_top second routing ECO: hold in shift mode and the signal pins that the first ECO's reroute left slow
#
# The first routing ECO repairs hold under the functional SDC with scan_en released, where scan_mode stays
# at 0, so a path that exists only with scan_mode at 1 is never repaired: in shift, rst_n bypasses the reset
# synchronizer and reaches the registers behind it directly. Its reroute can also come out longer than the
# estimate that its repair saw. This stage opens the first ECO's database with the shift SDC and the first
# ECO's extracted routes, repairs signal slew, then hold in shift by the level's margin, and reroutes only
# the nets that these edits touch. A session with the functional SDC then times the result.
#
# Hold in shift is mended by a delay cell at each missing endpoint's own input, and only where the
# functional SDC leaves that endpoint the delay and the level's setup margin: the timer's own hold repair,
# run in shift, put an 85 ps delay cell on the out_ready input that many functional paths share, and
# functional setup fell from +36.2 to -8.4 ps (record "Top, routing ECOs and sign-off of the stream and
# reset mends").
#
# The procedures for legalization and the reroute are those of the common routing ECO
# (flow/scripts/route_eco.tcl), repeated here so that the tile's ECO stage and its stamp stay as they are.

source flow/scripts/setup.tcl
source flow/scripts/read_extracted.tcl

# Query session: the functional setup slack at each pin listed in ECO2_SETUP, on the first ECO's database
if {[info exists ::env(ECO2_SETUP)]} {
    open_stage 7_route_eco propagated
    foreach corner $corners {
        read_spef -corner $corner $build_dir/7_route_eco.spef
    }
    set channel [open $::env(ECO2_SETUP)]
    set names [split [string trim [read $channel]] \n]
    close $channel
    set channel [open $::env(ECO2_SETUP).slack w]
    foreach name $names {
        puts $channel "$name [get_property [get_pins $name] slack_max]"
    }
    close $channel
    exit
}

# Check session: the functional SDC on the saved result
if {[info exists ::env(ECO2_CHECK)]} {
    open_stage 7_route_eco2 propagated
    foreach corner $corners {
        read_spef -corner $corner $build_dir/7_route_eco2.spef
    }
    puts "route_eco2: functional SDC"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -max -digits 1
    report_check_types -max_slew -max_capacitance -violators -digits 1
    report_stage 7_route_eco2
    report_slvt_share
    exit
}

set sdc_file sdc/gldpc_top_shift.sdc
open_stage 7_route_eco propagated
set block [ord::get_db_block]

proc route_markers {report} {
    set channel [open $report]
    set markers [llength [regexp -all -inline -line {^violation type:} [read $channel]]]
    close $channel
    return $markers
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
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

# The first ECO's route is clean.
set markers [route_markers $build_dir/reports/7_route_eco_drc.rpt]
if {$markers > 0} {
    error "route_eco2: the first routing ECO left $markers markers"
}

# Parasitics: the estimator is set up first, so that repair estimates the nets that it makes while every
# other net keeps its extracted values.
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $build_dir/7_route_eco.spef
}
est::set_parasitics_src placement
puts "route_eco2: shift SDC, before the edits"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators -digits 1

# Snapshot of the cells and nets, and the route's guides for the incremental global route
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
read_guides $build_dir/7_route_prepared.guide
if {[info exists layer_adjustments]} {
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
} else {
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
}
global_route -start_incremental

# Slew
# repair_design takes the nets over the bound less the level's margin. A load pin still over the bound then
# gets a buffer of its own halfway between its driver and itself: the scan_en branch to one clock gate ran
# 205 um from its driver and read 359.0 ps at SS after repair_design, which left it as it was.
repair_design -slew_margin $eco_slew_margin
set slew_bound 320.0 ;# the SDC's max_transition, in ps
set count 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max_rise] eq ""} continue
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $slew_bound} continue
    set net [get_nets -of_objects $pin]
    set load [sta::sta_to_db_pin $pin]
    if {[[[$load getInst] getMaster] getType] ne "CORE"} continue
    set driver ""
    foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} continue
    set a [$driver getAvgXY]
    set b [$load getAvgXY]
    set x [expr {([lindex $a 1] + [lindex $b 1]) / 2.0 / [ord::microns_to_dbu 1]}]
    set y [expr {([lindex $a 2] + [lindex $b 2]) / 2.0 / [ord::microns_to_dbu 1]}]
    incr count
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net -load_pins [list $pin] -location [list $x $y] \
        -buffer_name eco2_slew_$count -net_name eco2_slew_${count}_net
    est::estimate_parasitic_net [get_nets -of_objects $pin]
    est::estimate_parasitic_net $net
    puts [format "route_eco2: buffer for %s at (%.1f, %.1f)" [get_full_name $pin] $x $y]
}
sta::delays_invalid
puts "route_eco2: $count slow load pins buffered"

# Hold in shift
set hold_ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin] {
    set name [get_full_name [get_property $path_end endpoint]]
    if {[get_pins -quiet $name] eq ""} continue
    lappend hold_ends $name [get_property $path_end slack]
}
set list_file $build_dir/reports/7_route_eco2_hold_ends.txt
set channel [open $list_file w]
puts $channel [join [dict keys $hold_ends] \n]
close $channel
exec env ECO2_SETUP=$list_file openroad -no_splash -exit -threads [thread_count] flow/gldpc_top/route_eco2.tcl \
    >@ stdout 2>@ stderr
set setup_slack [dict create]
set channel [open $list_file.slack]
foreach line [split [string trim [read $channel]] \n] {
    dict set setup_slack [lindex $line 0] [lindex $line 1]
}
close $channel

proc late_arrival {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
proc settle {pin} {
    est::estimate_parasitic_net [get_nets -of_objects $pin]
    sta::delays_invalid
}

# The smallest delay cell that gives the margin, taking a larger one only while the delay that it adds at
# the endpoint, read on this session's slow corner, stays within the functional room. An endpoint whose
# room is less than twice its shortfall is left.
unset_dont_use [get_lib_cells $hold_delay_cells]
set inserted 0
set skipped 0
dict for {name slack} $hold_ends {
    set need [expr {$eco_hold_margin - $slack}]
    set room [expr {[dict get $setup_slack $name] - $eco_setup_margin}]
    if {$room < 2 * $need} {
        puts [format "route_eco2: %s left, hold %.1f ps in shift, functional setup %.1f ps" $name $slack \
            [dict get $setup_slack $name]]
        incr skipped
        continue
    }
    incr inserted
    set pin [get_pins $name]
    set before [late_arrival $pin]
    insert_buffer -buffer_cell [lindex $hold_delay_cells 0] -load_pins [list $pin] \
        -buffer_name eco2_hold_$inserted -net_name eco2_hold_${inserted}_net
    # The new cell takes the load's module scope in its name.
    set cell_name [get_full_name [get_cells -of_objects \
        [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
    settle $pin
    set chosen [lindex $hold_delay_cells 0]
    foreach cell [lrange $hold_delay_cells 1 end] {
        if {[get_property $pin slack_min] >= $eco_hold_margin} break
        replace_cell $cell_name $cell
        settle $pin
        if {[late_arrival $pin] - $before > $room} {
            replace_cell $cell_name $chosen
            settle $pin
            break
        }
        set chosen $cell
    }
    puts [format "route_eco2: %s %s, hold %.1f to %.1f ps in shift, %.1f ps added at the slow corner, functional setup %.1f ps before" \
        $cell_name $chosen $slack [get_property $pin slack_min] [expr {[late_arrival $pin] - $before}] \
        [dict get $setup_slack $name]]
}
set_dont_use [get_lib_cells $hold_delay_cells]
puts "route_eco2: $inserted delay cells at hold endpoints in shift, $skipped endpoints left for lack of setup room"

# Legalization of the new and resized cells
set edited {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        lappend edited $inst
    }
}
if {[llength $edited] == 0} {
    error "route_eco2: no cell was added or resized"
}
legalize $edited
puts "route_eco2: [llength $edited] cells new or resized"

# Reroute of every net whose pins changed or that touches an edited cell
set cells [dict create]
foreach inst $edited {
    dict set cells $inst 1
}
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $cells [$iterm getInst]]} {
            set touched 1
        }
    }
    if {$touched} {
        lappend rerouted $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "route_eco2: [llength $rerouted] nets rerouted"
global_route -end_incremental
set report $build_dir/reports/7_route_eco2_drc.rpt
detailed_route -output_drc $report -drc_report_iter_step 1 -droute_end_iter $eco_route_iterations -verbose 1
set markers [route_markers $report]
if {$markers > 0} {
    error "route_eco2: the reroute left $markers markers in $report"
}
save_stage 7_route_eco2

# The result on its own extraction, in shift here and under the functional SDC in a session of its own
read_extracted 7_route_eco2
puts "route_eco2: shift SDC, after the edits"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators -digits 1
exec env ECO2_CHECK=1 openroad -no_splash -exit -threads [thread_count] flow/gldpc_top/route_eco2.tcl \
    >@ stdout 2>@ stderr
