# Scan stitching by placement, between global and detailed placement

source flow/$level/scan.tcl

set block [ord::get_db_block]
set scan_flop_pattern {^SDFH}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_point {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [center $box]
        }
    }
    error "scan_stitch: port [$bterm getName] is not placed"
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_bterm {object} {
    return [string match *dbBTerm* $object]
}

proc is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

# Follows a net through single buffers to the first net with other loads, and returns that net and the
# hardened block's input on it, if there is one.
proc follow_buffers {net} {
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        foreach iterm $loads {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                return [list $net $iterm]
            }
        }
        if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
            set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            continue
        }
        if {[llength $loads]} {
            error "scan_stitch: [$net getName] already drives logic"
        }
        return [list $net NULL]
    }
}

proc block_output {bterm} {
    set net [$bterm getNet]
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [is_bterm $driver]} {
            return NULL
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            return $driver
        }
        if {![is_buffer $inst]} {
            return NULL
        }
        set net [[$inst findITerm A] getNet]
    }
}

# The port's end of a hardened block's scan output: the input of the buffer nearest the block, or the
# port itself when no buffer lies between them
proc port_side {bterm} {
    set side $bterm
    set net [$bterm getNet]
    while 1 {
        set inst [[net_driver $net] getInst]
        if {[[$inst getMaster] isBlock]} {
            return $side
        }
        set side [$inst findITerm A]
        set net [$side getNet]
    }
}

proc clock_source {net} {
    global clock_cache
    set start [$net getName]
    if {[dict exists $clock_cache $start]} {
        return [dict get $clock_cache $start]
    }
    set source ""
    for {set hops 0} {$hops < 100} {incr hops} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        if {[is_bterm $driver]} {
            set source [$driver getName]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    dict set clock_cache $start $source
    return $source
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

# Band ordering
# Elements are {x y weight instances}. Bands run across x, and the first band goes left to right when
# left_first is set.
proc serpentine {elements band rising left_first} {
    if {![llength $elements]} {
        return {}
    }
    set y_min [lindex [lsort -integer -index 1 $elements] 0 1]
    set keyed {}
    foreach element $elements {
        lappend keyed [list [expr {int(([lindex $element 1] - $y_min) / $band)}] $element]
    }
    set keyed [lsort -integer -index {1 0} $keyed]
    set keyed [lsort -integer [expr {$rising ? "-increasing" : "-decreasing"}] -index 0 $keyed]

    set ordered {}
    set row {}
    set current ""
    set forward $left_first
    foreach item $keyed {
        lassign $item index element
        if {$index ne $current && $current ne ""} {
            lappend ordered {*}[expr {$forward ? $row : [lreverse $row]}]
            set forward [expr {!$forward}]
            set row {}
        }
        set current $index
        lappend row $element
    }
    lappend ordered {*}[expr {$forward ? $row : [lreverse $row]}]
    return $ordered
}

proc path_length {ordered entry exit} {
    set length [distance $entry [lrange [lindex $ordered 0] 0 1]]
    set previous [lindex $ordered 0]
    foreach element [lrange $ordered 1 end] {
        set length [expr {$length + [distance $previous $element]}]
        set previous $element
    }
    return [expr {$length + [distance [lrange $previous 0 1] $exit]}]
}

# Band heights of half, one and two mean flop pitches are tried with every turn pattern, and the path
# from entry to exit with the least wire is kept.
proc order_chain {elements entry exit} {
    set count [llength $elements]
    if {$count < 2} {
        return $elements
    }
    set by_x [lsort -integer -index 0 $elements]
    set by_y [lsort -integer -index 1 $elements]
    set area [expr {max(1.0, double([lindex $by_x end 0] - [lindex $by_x 0 0])) \
        * max(1.0, double([lindex $by_y end 1] - [lindex $by_y 0 1]))}]
    set pitch [expr {max(1.0, sqrt($area / $count))}]
    set left [lrange $by_x 0 [expr {$count / 2 - 1}]]
    set right [lrange $by_x [expr {$count / 2}] end]

    set best {}
    set best_length -1
    foreach scale {0.5 1.0 2.0} {
        set band [expr {$scale * $pitch}]
        set candidates {}
        foreach rising {1 0} {
            foreach left_first {1 0} {
                lappend candidates [serpentine $elements $band $rising $left_first]
                foreach second_first {1 0} {
                    set falling [expr {!$rising}]
                    lappend candidates [concat [serpentine $left $band $rising $left_first] \
                        [serpentine $right $band $falling $second_first]]
                    lappend candidates [concat [serpentine $right $band $rising $left_first] \
                        [serpentine $left $band $falling $second_first]]
                }
            }
        }
        foreach candidate $candidates {
            set length [path_length $candidate $entry $exit]
            if {$best_length < 0 || $length < $best_length} {
                set best_length $length
                set best $candidate
            }
        }
    }
    return $best
}

# Drives a scan output port from net. The RTL ties the port low, so the tie and every buffer but the one
# at the port are removed.
proc drive_port {bterm net} {
    set block [ord::get_db_block]
    set port_net [$bterm getNet]
    set buffers {}
    set trace $port_net
    while 1 {
        set driver [net_driver $trace]
        if {$driver eq "NULL" || [is_bterm $driver]} {
            error "scan_stitch: [$bterm getName] has no tie cell behind it"
        }
        set inst [$driver getInst]
        if {[is_buffer $inst]} {
            lappend buffers $inst
            set trace [[$inst findITerm A] getNet]
            continue
        }
        if {![regexp {^TIE} [[$inst getMaster] getName]]} {
            error "scan_stitch: [$bterm getName] is driven by [$inst getName], not by a tie cell"
        }
        set tie $inst
        set tie_net $trace
        break
    }

    if {[llength $buffers]} {
        set input [[lindex $buffers 0] findITerm A]
        $input disconnect
        $input connect $net
        foreach buffer [lrange $buffers 1 end] {
            set inner [[$buffer findITerm Y] getNet]
            if {[llength [$inner getITerms]] > 1 || [llength [$inner getBTerms]]} break
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $inner
        }
    } else {
        $driver disconnect
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "[$bterm getName]_scan_buffer"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        lassign [port_point $bterm] x y
        set core [$block getCoreArea]
        $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
            [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
        $buffer setPlacementStatus PLACED
    }

    set loads 0
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}

# Scan flops by clock
set clock_cache [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
    if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] $inst
    }
}
if {[dict size $flops] == 0} {
    error "scan_stitch: no scan flops, so scan_replace has not run"
}

# Synchronizers
# A chain must never end on a synchronizer's first stage, so the two stages of every sync_cell (u_*_sync)
# travel as one element with stage1 ahead of stage2.
set stages [dict create]
dict for {name inst} $flops {
    if {[regexp {^(.*_sync)/stage([12])[^/]*$} $name -> path stage]} {
        dict set stages $path $stage $inst
    }
}
set paired [dict size $stages]
set in_pair [dict create]
dict for {path pair} $stages {
    if {![dict exists $pair 1] || ![dict exists $pair 2]} {
        error "scan_stitch: $path has only one of its two stages"
    }
    dict set in_pair [[dict get $pair 2] getName] 1
}

set elements_by_clock [dict create]
dict for {name inst} $flops {
    if {[dict exists $in_pair $name]} continue
    set members [list $inst]
    if {[regexp {^(.*_sync)/stage1[^/]*$} $name -> path]} {
        lappend members [dict get $stages $path 2]
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    foreach member $members {
        if {[clock_source [[$member findITerm CLK] getNet]] ne $clock} {
            error "scan_stitch: the stages of $name are on different clocks"
        }
    }
    if {$clock eq ""} {
        error "scan_stitch: the clock of $name comes from no port"
    }
    lassign [center [$inst getBBox]] x y
    dict lappend elements_by_clock $clock [list $x $y [llength $members] $members]
}

# Chain ends
# A chain whose scan input already reaches a hardened block's scan input keeps the block's chain at its
# start, and this level's flops go between the block's scan output and the port. The block's pins then
# stay on the nets that the RTL gives them, which the equivalence checks compare.
set chains [llength $scan_chain_clocks]
set chain_ends [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
    set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan_stitch: no ports for chain $chain"
    }
    lassign [follow_buffers [$in_port getNet]] entry_net block_input
    set block_output NULL
    set entry [port_point $in_port]
    set anchor [port_point $out_port]
    if {$block_input ne "NULL"} {
        set block_output [block_output $out_port]
        if {$block_output eq "NULL" || [$block_output getInst] ne [$block_input getInst]} {
            error "scan_stitch: [$out_port getName] is not driven by [[$block_input getInst] getName]"
        }
        set entry_net [$block_output getNet]
        set entry [center [$block_output getBBox]]
        set anchor $entry
    }
    dict set chain_ends $chain [dict create in $in_port out $out_port entry_net $entry_net block_input $block_input \
        block_output $block_output entry $entry exit [port_point $out_port] anchor $anchor \
        clock [lindex $scan_chain_clocks $chain]]
}

# Shares of each clock's flops
# The flops are cut by x into equal strips, one for each chain of that clock, in the order of the chains'
# blocks, or of their exits where a chain has no block.
set chain_elements [dict create]
dict for {clock elements} $elements_by_clock {
    set members {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        if {[dict get $chain_ends $chain clock] eq $clock} {
            lappend members [concat [dict get $chain_ends $chain anchor] $chain]
        }
    }
    if {![llength $members]} {
        error "scan_stitch: [llength $elements] scan flops run on $clock, which no chain takes"
    }
    set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
    set elements [lsort -integer -index 0 [lsort -integer -index 1 $elements]]
    set total 0
    foreach element $elements {
        incr total [lindex $element 2]
    }
    set share 0
    set filled 0
    set group {}
    foreach element $elements {
        lappend group $element
        incr filled [lindex $element 2]
        if {$filled >= round(double($total) * ($share + 1) / [llength $members]) && $share < [llength $members] - 1} {
            dict set chain_elements [lindex $members $share 2] $group
            incr share
            set group {}
        }
    }
    dict set chain_elements [lindex $members $share 2] $group
}

# Stitching
dict for {name inst} $flops {
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
}

# SDFH has only QN, so every flop inverts the shifted data. The chain file gives the count for the
# shift check.
set report {}
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# Scan chains in shift order, scan_in first"
puts $chain_file "design $design"
for {set chain 0} {$chain < $chains} {incr chain} {
    set ends [dict get $chain_ends $chain]
    set elements {}
    if {[dict exists $chain_elements $chain]} {
        set elements [dict get $chain_elements $chain]
    }
    set ordered [order_chain $elements [dict get $ends entry] [dict get $ends exit]]
    set wire [expr {[llength $ordered] ? [ord::dbu_to_microns [path_length $ordered [dict get $ends entry] [dict get $ends exit]]] : 0}]

    set sequence {}
    foreach element $ordered {
        lappend sequence {*}[lindex $element 3]
    }
    set block_input [dict get $ends block_input]
    if {![llength $sequence] && $block_input eq "NULL"} {
        error "scan_stitch: chain $chain has no flops"
    }

    set block_output [dict get $ends block_output]
    if {$block_output ne "NULL" && [llength $sequence]} {
        set side [port_side [dict get $ends out]]
        $side disconnect
    }
    set net [dict get $ends entry_net]
    foreach inst $sequence {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    if {$block_output eq "NULL"} {
        drive_port [dict get $ends out] $net
    } elseif {[llength $sequence]} {
        $side connect $net
    }

    set count [llength $sequence]
    set line "chain $chain clock [dict get $ends clock] in [[dict get $ends in] getName] out [[dict get $ends out] getName]"
    append line " flops $count inversions $count"
    puts $chain_file $line
    set block_name ""
    if {$block_output ne "NULL"} {
        set block_name "[[$block_input getInst] getName] [[$block_input getMTerm] getName] [[$block_output getMTerm] getName]"
        puts $chain_file "block $block_name"
    }
    foreach inst $sequence {
        puts $chain_file "flop [$inst getName]"
    }
    puts $chain_file "end"
    lappend report [format "scan_stitch: chain %2d on %-4s %5d flops, %7.1f um of links %s" $chain \
        [dict get $ends clock] $count $wire [expr {$block_name eq "" ? "" : "after $block_name"}]]
}
close $chain_file

# Checks
set open_inputs {}
dict for {name inst} $flops {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        lappend open_inputs $name
    }
}
if {[llength $open_inputs]} {
    error "scan_stitch: [llength $open_inputs] scan inputs left open, first [lindex $open_inputs 0]"
}

foreach line $report {
    puts $line
}
puts "scan_stitch: [dict size $flops] flops in $chains chains, $paired synchronizers kept stage1 ahead of stage2, chains in $build_dir/scan_chains.txt"
