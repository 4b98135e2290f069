# Usage: FLAT_MODE=func FLAT_CORNER=slow FLAT_TILE=netlist sta -no_init -exit scripts/flat_timing.tcl (or scripts/flat_timing.sh for all)

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set tile_model [setting FLAT_TILE netlist]
set stage [setting FLAT_STAGE 9_final]
set parasitics [setting FLAT_PARASITICS spef]
set out_dir [setting FLAT_OUT build/flat_timing/$stage]
set session ${mode}_${corner}_$tile_model
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set problems {}

# A missing or unreadable input ends the session as a failure, never as a pass.
proc problem {text} {
    lappend ::problems $text
    puts "flat_timing: $::session: error: $text"
}

proc give_up {} {
    puts "flat_timing: $::mode $::corner $::tile_model: FAIL ([llength $::problems] errors)"
    exit 1
}

# Output of a command, for parsing. Unlike with_output_to_variable, an error still stops the session.
proc capture {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message options]
    set text [sta::redirect_string_end]
    if {$failed} {
        puts $text
        return -options $options $message
    }
    return $text
}

proc input {path what} {
    if {![file readable $path]} {
        problem "missing $what: $path"
        return ""
    }
    return $path
}

if {$mode ni {func shift} || $corner ni {slow typical fast} || $tile_model ni {netlist views} || $parasitics ni {spef none}} {
    problem "unknown setting: mode $mode, corner $corner, tile $tile_model, parasitics $parasitics"
    give_up
}
file mkdir $out_dir
set report $out_dir/$session.rpt
set results $out_dir/$session.dict
file delete -force $report $results

# Inputs
# Seen to fail on missing SPEFs and on a copy of the func SDC with clk at 600 ps (setup -92 ps at slow).
set top_netlist [input [setting FLAT_TOP_NETLIST build/gldpc_top/$stage.v] "top netlist"]
set sdc [input [setting FLAT_SDC sdc/gldpc_top_$mode.sdc] "top $mode constraints"]
set sram_lib [input $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib "SRAM Liberty"]
if {$tile_model eq "netlist"} {
    set tile_netlist [input [setting FLAT_TILE_NETLIST build/gldpc_tile/$stage.v] "tile netlist"]
} else {
    # The views must come from the tile database that the flat session reads, or the comparison means nothing.
    set views [setting FLAT_TILE_VIEWS build/gldpc_tile/views]
    set tile_lib [input $views/gldpc_tile_$corner.lib "tile $corner view"]
    set ready [input $views/READY "tile views marker"]
    if {$ready ne ""} {
        set view_source [lindex [split [string trim [read [open $ready]]]] end]
        if {$view_source ne $stage} {
            problem "tile views were written from $view_source, not from $stage"
        }
    }
}
if {$parasitics eq "spef"} {
    set top_spef [input [setting FLAT_TOP_SPEF build/gldpc_top/$stage.spef] "top SPEF"]
    if {$tile_model eq "netlist"} {
        set tile_spef [input [setting FLAT_TILE_SPEF build/gldpc_tile/$stage.spef] "tile SPEF"]
    }
}
if {[llength $problems]} {
    give_up
}

# Liberty for this corner only
# One corner a session, so that no corner borrows another's clock latency or clock-to-output.
suppress_msg 1212
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib*]
        if {[llength $files] != 1} {
            problem "expected one $group $vt $corner_tag library, found [llength $files]"
            give_up
        }
        read_liberty [lindex $files 0]
    }
}
read_liberty $sram_lib
if {$tile_model eq "views"} {
    read_liberty $tile_lib
}

# Netlists
read_verilog $top_netlist
if {$tile_model eq "netlist"} {
    read_verilog $tile_netlist
}
link_design gldpc_top

# The tiles must be the netlist's in the flat session and the view's cell in the other.
foreach tile $tiles {
    set cell [get_cells -quiet $tile]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "gldpc_tile"} {
        problem "$tile is not an instance of gldpc_tile"
        continue
    }
    set hierarchical [get_property $cell is_hierarchical]
    if {$hierarchical != ($tile_model eq "netlist")} {
        problem "$tile is resolved by the wrong model (hierarchical $hierarchical)"
    }
}
set leaf_cells [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]]
puts "flat_timing: $session: $leaf_cells leaf cells linked"
if {[llength $problems]} {
    give_up
}

# Parasitics
# ASAP7 has one RC set, so every corner reads the same SPEF. Each tile copy takes the tile's own SPEF
# under its instance path.
if {$parasitics eq "spef"} {
    read_spef $top_spef
    if {$tile_model eq "netlist"} {
        foreach tile $tiles {
            read_spef -path $tile $tile_spef
        }
    }
    # A driver without loads, such as an unused input port of the tile, needs no parasitics. The search
    # stops at ten loaded drivers, since a broken SPEF can leave tens of thousands.
    set annotation [capture { report_parasitic_annotation -report_unannotated }]
    if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> none partial]} {
        problem "unparsed parasitic annotation report"
        give_up
    }
    puts "flat_timing: $session: $none unannotated and $partial partially annotated drivers"
    set unannotated {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        if {[llength $unannotated] >= 10} break
        if {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {![llength $net] || [llength $loads] || [llength [get_ports -quiet -filter "direction == output" $name]]} {
            lappend unannotated $name
        }
    }
    if {[llength $unannotated]} {
        problem "loaded drivers without parasitics, such as [lrange $unannotated 0 4]"
    }
}

# Constraints
# The tree exists from the clock tree stage on, and the SDC then counts port budgets from the mean clock
# arrival. The top's own timing sees the tiles and SRAMs as macros, whose registers take no part in that
# mean, so the tiles' registers are hidden from all_registers while the SDC is read.
set clock_tree_built [expr {$stage ni {1_synth 2_floorplan 3_pdn 4_place}}]
if {$clock_tree_built} {
    set ::clock_tree_built 1
}
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    set own {}
    foreach object [::sta::all_registers_flat {*}$args] {
        if {![string match {u_tile[0-7]/*} [::sta::get_full_name $object]]} {
            lappend own $object
        }
    }
    return $own
}
set sdc_messages [capture { read_sdc $sdc }]
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
# In shift, the SDC holds every clock gate's SE pin at 0 against the 1 that scan_en propagates there, and
# the timer warns for each such pin (STA-1521) when the SDC is read and again in check_setup. Those
# warnings are expected, and only those: this returns the other lines of a message text.
proc unexpected_lines {text} {
    set other {}
    foreach line [split $text \n] {
        if {[regexp {^Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin (\S+)/SE\.$} \
                $line -> gate]} {
            set cell [get_cells -quiet $gate]
            if {[llength $cell] == 1 && [string match ICG* [get_property $cell ref_name]]} {
                incr ::gate_overrides
                continue
            }
        }
        lappend other $line
    }
    return [join $other \n]
}
set gate_overrides 0
set sdc_messages [unexpected_lines $sdc_messages]
puts "flat_timing: $session: $gate_overrides clock gates' SE pins held at 0 against scan_en"
if {[regexp -line {^(Warning|Error).*$} $sdc_messages message]} {
    problem "constraints: $message"
}
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set setup_messages [capture { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }]
set setup_messages [unexpected_lines $setup_messages]
if {[string trim $setup_messages] ne ""} {
    problem "check_setup: [lindex [split [string trim $setup_messages] \n] 0]"
    puts [join [lrange [split $setup_messages \n] 0 40] \n]
}
if {[llength $problems]} {
    give_up
}

# Whole design
proc slack_figure {value} {
    if {abs($value) > 1e20} {
        problem "no constrained path"
        return 0.0
    }
    return $value
}
set figures [dict create]
dict set figures setup_wns [slack_figure [worst_slack -max]]
dict set figures setup_tns [total_negative_slack -max]
dict set figures hold_wns [slack_figure [worst_slack -min]]
dict set figures hold_tns [total_negative_slack -min]

# Paths across the tile boundary, into the tiles and out of them
set into_pins {}
set out_pins {}
foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
        if {[string match */clk [get_full_name $pin]]} continue
        if {[get_property $pin direction] eq "input"} {
            lappend into_pins $pin
        } else {
            lappend out_pins $pin
        }
    }
}
set boundary_text {}
foreach direction {into out} pins [list $into_pins $out_pins] {
    foreach check {setup hold} delay {max min} {
        set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            problem "no $check path $direction the tiles"
            continue
        }
        set worst [lindex $ends 0]
        dict set figures ${direction}_$check [get_property $worst slack]
        dict set figures ${direction}_${check}_path "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
        set text [capture {
            report_checks -through $pins -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
                -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
        }]
        append boundary_text "Worst $check paths $direction the tiles\n$text\n"
    }
}

# Reports
set channel [open $report w]
puts $channel "Flat timing of gldpc_top, mode $mode, corner $corner, tiles as $tile_model, parasitics $parasitics, stage $stage"
puts $channel "$leaf_cells leaf cells\n"
set text [capture { report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 }]
puts $channel "Worst setup paths\n$text"
set text [capture { report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 }]
puts $channel "Worst hold paths\n$text"
puts $channel $boundary_text
close $channel

dict set figures problems $problems
set channel [open $results w]
puts $channel $figures
close $channel

proc ps {value} {
    return [format %.1f $value]
}
set line "setup [ps [dict get $figures setup_wns]] ps (TNS [ps [dict get $figures setup_tns]]),\
hold [ps [dict get $figures hold_wns]] ps (TNS [ps [dict get $figures hold_tns]])"
foreach direction {into out} {
    foreach check {setup hold} {
        if {[dict exists $figures ${direction}_$check]} {
            puts "flat_timing: $session: worst $check $direction the tiles [ps [dict get $figures ${direction}_$check]] ps,\
                [dict get $figures ${direction}_${check}_path]"
        }
    }
}

# The views session stops here, and only a problem with its inputs fails it, since sign-off judges the
# top's own slack. The flat session compares itself with the views session of the same mode and corner,
# which must have run first.
if {$tile_model eq "views"} {
    set failed [expr {[llength $problems] > 0}]
    puts "flat_timing: $mode $corner views: [expr {$failed ? "FAIL" : "read"}], $line"
    exit $failed
}

set views_results $out_dir/${mode}_${corner}_views.dict
set comparison ""
if {![file readable $views_results]} {
    problem "missing views session results: $views_results"
} else {
    set views [read [open $views_results]]
    foreach key {setup_wns hold_wns into_setup out_setup into_hold out_hold} {
        if {![dict exists $views $key] || ![dict exists $figures $key]} {
            problem "no $key in both sessions"
            continue
        }
        set flat [dict get $figures $key]
        set view [dict get $views $key]
        puts "flat_timing: $session: $key flat [ps $flat] ps, views [ps $view] ps, difference [ps [expr {$flat - $view}]] ps"
        lappend comparison "$key [ps [expr {$flat - $view}]]"
    }
}

set violated [expr {[dict get $figures setup_wns] < 0 || [dict get $figures hold_wns] < 0}]
if {[llength $problems]} {
    set verdict FAIL
} elseif {$parasitics eq "none"} {
    set verdict [expr {$violated ? "FAIL, no parasitics" : "met without parasitics, not a sign-off result"}]
} else {
    set verdict [expr {$violated ? "FAIL" : "PASS"}]
}
puts "flat_timing: $mode $corner: $verdict, $line, flat minus views: [join $comparison {, }]"

# Without parasitics the session exits 2 when timing is met, so that no caller can take it for a pass.
if {$verdict eq "PASS"} {
    exit 0
} elseif {[string match met* $verdict]} {
    exit 2
}
exit 1
