# gldpc_top clock tree stage: own trunk along the spine, leaf trees, leveling, macros on the tree, repair

source flow/scripts/setup.tcl
open_stage 4_place
set block [ord::get_db_block]
set db [ord::get_db]
set slow [lindex $corners 0]
source flow/$level/scan.tcl

source flow/gldpc_top/clock_leveling.tcl

# Macro clock pins off clk
# The tree builder would put the macros on a tree of their own, which clocks the SRAMs well ahead of the
# end-zone registers and balances the tiles only as well as their views allow. They are taken off clk here
# and hung on the finished register tree at the end.
set sram_clock_pins {}
set tile_clock_pins {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 { lappend sram_clock_pins [$inst findITerm clk] }
        gldpc_tile { lappend tile_clock_pins [$inst findITerm clk] }
    }
}
foreach pin [concat $sram_clock_pins $tile_clock_pins] {
    $pin disconnect
}
puts "cts: [llength $sram_clock_pins] SRAM and [llength $tile_clock_pins] tile clock pins taken off clk"

# Floorplan landmarks
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set obstacles {}
set spine_low 0.0
set spine_high $die_height
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[[$inst getMaster] getName] eq "gldpc_tile"} {
        if {[um [$box yMin]] < $die_height / 2} {
            set spine_low [expr {max($spine_low, [um [$box yMax]])}]
        } else {
            set spine_high [expr {min($spine_high, [um [$box yMin]])}]
        }
    }
}
set spine_y [expr {($spine_low + $spine_high) / 2.0}]
set clock_bterm [$block findBTerm clk]
set clock_box [lindex [[lindex [$clock_bterm getBPins] 0] getBoxes] 0]
set clock_pin_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]

# A point on a macro or in its 2 um halo moves sideways to the nearest free spot, which is a pin channel
# between SRAM columns or a channel between tiles. An inward point moves to the side nearer the middle of
# the die instead, so that a trunk node that falls on an end zone's SRAM column stays on the spine's side
# of it (see "Trunk" below).
proc free_point {x y {inward 0}} {
    global obstacles die_width
    set clearance 3.0
    for {set tries 0} {$tries < 4} {incr tries} {
        set moved 0
        foreach box $obstacles {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
                set left [expr {$x0 - $clearance}]
                set right [expr {$x1 + $clearance}]
                if {$inward} {
                    set x [expr {$x > $die_width / 2.0 ? $left : $right}]
                } else {
                    set x [expr {($x - $left < $right - $x && $left > 0) ? $left : $right}]
                }
                set moved 1
            }
        }
        if {!$moved} break
    }
    return [list $x $y]
}

# Buffer of the trunk at a point, driven from a net; returns its output net
# New nets never take the name of an instance, which Verilator refuses in the netlists that the scan and
# function checks simulate.
proc trunk_buffer {name input x y {inward 0}} {
    global clock_trunk_buffer trunk_buffers
    lassign [free_point $x $y $inward] x y
    lassign [clock_buffer_at $clock_trunk_buffer $name ${name}_net $input $x $y] buffer output
    lappend trunk_buffers $buffer
    return $output
}

# A placed clock buffer of a master, driven from a net, at a point in um; returns the buffer and its new
# output net
proc clock_buffer_at {master name output_name input x y} {
    global block db
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    set output [odb::dbNet_create $block $output_name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    return [list $buffer $output]
}

# Clock gates by region
# On the global route of commit 1aed8f9 the registers of the gates u_out_buffer/u_slot1_gate and
# u_west/u_channel_high_gate and _low_gate sat in two pin channels on either side of an SRAM column. The
# tree builder drove both groups from one tree, whose branches crossed the column on M6 with repeaters
# that could stand only at its edges, and the gates' registers came 40 to 90 ps after the rest (record "Top,
# clock gates by region"). A gate's registers are therefore grouped by x, a new group starting at each gap
# wider than gate_region_gap that a macro fills, and every group but the largest gets a copy of the gate,
# with the same clock, enable and test enable, driving that group alone. Each copy is then placed, hung on
# the trunk and leveled as a gate of its own.
proc macro_between {x0 x1 y0 y1} {
    foreach box $::obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 >= $x0 - 1.0 && $bx1 <= $x1 + 1.0 && $by0 < max($y0, $y1) + 5.0 && $by1 > min($y0, $y1) - 5.0} {
            return 1
        }
    }
    return 0
}

set gate_copies 0
set copied_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set registers {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lappend registers [list $iterm {*}[lmap value [pin_center $iterm] {um $value}]]
    }
    set groups {}
    set group {}
    foreach item [lsort -real -index 1 $registers] {
        if {[llength $group]} {
            lassign [lindex $group end] - last_x last_y
            lassign $item - x y
            if {$x - $last_x > $gate_region_gap && [macro_between $last_x $x $last_y $y]} {
                lappend groups $group
                set group {}
            }
        }
        lappend group $item
    }
    if {[llength $group]} {
        lappend groups $group
    }
    if {[llength $groups] < 2} continue
    set largest [lindex [lsort -integer -decreasing -index 1 [lmap group $groups {list $group [llength $group]}]] 0 0]
    set sizes {}
    foreach group $groups {
        lappend sizes [llength $group]
        if {$group eq $largest} continue
        set name [$inst getName]_region_$gate_copies
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "GCLK" || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            [$copy findITerm $pin] connect [$iterm getNet]
        }
        set output [odb::dbNet_create $block ${name}_gclk]
        $output setSigType CLOCK
        [$copy findITerm GCLK] connect $output
        foreach item $group {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $output
        }
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
        incr gate_copies
    }
    lappend copied_gates "[$inst getName] ([join $sizes { + }])"
}
puts "cts: $gate_copies clock gate copies for registers across macro columns: [join $copied_gates {, }]"

# Clock gates beside their registers
# Placement puts each clock gate beside the logic of its enable, since the placer leaves high-fanout clock
# nets out of its wire model, and some gates ended up 200 um or more from their registers. Each gate moves
# to the middle of the registers that it clocks, so that its branch is built where they are. The enable
# path gets the long wire instead, with most of a cycle to spare.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [pin_center $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [free_point [um $x] [um $y]] x y
    $inst setLocation [dbu $x] [dbu $y]
}

# Trunk
# The root buffer stands under the clk pin in the central tile channel, and the trunk drops through that
# channel to the middle of the spine. From there a binary tree of equal arms runs east and west along the
# spine, so that every tap lies the same wire length and buffer count from the pin. Arms longer than the
# segment length get repeaters at equal steps.
# The inner nodes and repeaters stay on the spine's side of the end zones' SRAM columns, and only the last
# arms cross them. An inner node at x = 743 um, moved by the nearer-side rule into the pin channel between
# the first and second east columns, sent both its input and its return arm to x = 690 um across the first
# column; the router took them 213 and 265 um around the column, for 55 to 117 um arms, and the east taps
# came 123 to 136 ps after the tree's estimate (record "Top, clock trunk against the global route").
set sinks {}
set clock_net [$clock_bterm getNet]
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
        lappend sinks $iterm
    }
}
foreach iterm $sinks {
    $iterm disconnect
}
set trunk_buffers {}
set root_net [trunk_buffer clk_trunk_root $clock_net $clock_pin_x [expr {$die_height - 4.0}]]
set center_x [expr {$die_width / 2.0}]
set level_nets [list [list [trunk_buffer clk_trunk_spine $root_net $center_x $spine_y] $center_x]]
set arm [expr {$die_width / 4.0}]
for {set level 1} {$level <= $clock_trunk_levels} {incr level} {
    set next {}
    foreach item $level_nets {
        lassign $item net x
        foreach side {west east} sign {-1 1} {
            set steps [expr {int(ceil($arm / $clock_trunk_segment))}]
            set input $net
            for {set step 1} {$step <= $steps} {incr step} {
                set step_x [expr {$x + $sign * $arm * $step / $steps}]
                set name [format "clk_trunk_%d_x%d" $level [expr {int(round($step_x))}]]
                if {$step < $steps} {
                    append name _repeater
                }
                set inward [expr {$level < $clock_trunk_levels || $step < $steps}]
                set input [trunk_buffer $name $input $step_x $spine_y $inward]
            }
            lappend next [list $input [expr {$x + $sign * $arm}]]
        }
    }
    set level_nets $next
    set arm [expr {$arm / 2.0}]
}
set taps [lsort -real -index 1 $level_nets]
puts [format "cts: trunk of %d buffers, %d taps along the spine at y %.1f um" [llength $trunk_buffers] \
    [llength $taps] $spine_y]

# Sinks to taps
# Each register and clock gate goes to the tap nearest it along the spine.
set tap_loads [dict create]
foreach iterm $sinks {
    set x [um [lindex [pin_center $iterm] 0]]
    set best ""
    foreach tap $taps {
        lassign $tap net tap_x
        set gap [expr {abs($x - $tap_x)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    $iterm connect $best
    dict incr tap_loads [$best getName]
}
dict for {name count} $tap_loads {
    puts "cts: tap $name takes $count sinks"
}

# Leaf trees
# The tree builder works only below the taps and below each clock gate, and hclk gets a tree of its own.
# Insertion delays are left out, because the leveling below balances the branches by measurement.
set tree_roots {}
foreach tap $taps {
    lappend tree_roots [[lindex $tap 0] getName]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_roots [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend tree_roots [[[$block findBTerm hclk] getNet] getName]

set_wire_rc -clock -layer M5
set_max_transition $clock_max_slew -clock_path [all_clocks]
clock_tree_synthesis -clk_nets [join $tree_roots] -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels -no_insertion_delay -repair_clock_nets
set_wire_rc -clock -layer M5

# Leaf extent
# The tree builder's leaves do not keep to the cluster diameter: on the rebuilt top (5_cts of df27301) the
# leaf nets below u_east/hd_clk held 20 registers in a row up to 199 um wide, and some leaves of the taps'
# trees held a tight group of registers 62 to 103 um from their driver. Routed, their far pins read up to
# 241.5 ps at TT against the 60 ps limit (record "Top, detailed route of the rebuild and its sign-off run").
# Each leaf's registers are therefore cut in halves across their longer side until every group fits the
# cluster diameter (width plus height). The first group keeps the driver, which moves to its middle when
# the net drives nothing else; every other group, and a group far from a driver that also feeds buffers,
# gets a copy of the driver at its middle, fed from the driver's own input net, so that the depth of the
# tree stays as it was. Legalization follows below.
proc split_group {group limit} {
    set xs {}
    set ys {}
    foreach item $group {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] < 2 || $width + $height <= $limit} {
        return [list $group]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $group]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_group [lrange $sorted $half end] $limit]]
}

proc group_middle {group} {
    set x 0.0
    set y 0.0
    foreach item $group {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    # Only a middle on a macro itself moves to a free spot. free_point moves sideways out of the halo too,
    # which took the drivers of register rows along a tile's edge up to 75 um along that edge.
    foreach box $::obstacles {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return [free_point $x $y]
        }
    }
    return [list $x $y]
}

set leaf_copies 0
set leaf_moves 0
set leaf_nets 0
set tree_buffers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || $inst in $trunk_buffers} continue
    lappend tree_buffers [list $net $driver]
}
foreach item $tree_buffers {
    lassign $item net driver
    set inst [$driver getInst]
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        if {[is_register [[[$iterm getInst] getMaster] getName]]} {
            lappend registers [list $iterm {*}[lmap value [pin_center $iterm] {um $value}]]
        } else {
            incr others
        }
    }
    if {![llength $registers]} continue
    incr leaf_nets
    lassign [lmap value [pin_center $driver] {um $value}] driver_x driver_y
    set keep [expr {!$others}]
    foreach group [split_group $registers $cts_cluster_diameter] {
        lassign [group_middle $group] x y
        if {$keep} {
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus PLACED
            set keep 0
            incr leaf_moves
            continue
        }
        if {$others && abs($x - $driver_x) + abs($y - $driver_y) <= $cts_cluster_diameter / 2.0} continue
        set name [$inst getName]_leaf_$leaf_copies
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        [$copy findITerm Y] connect $output
        foreach register $group {
            [lindex $register 0] disconnect
            [lindex $register 0] connect $output
        }
        $copy setLocation [dbu $x] [dbu $y]
        $copy setPlacementStatus PLACED
        incr leaf_copies
    }
}
puts "cts: $leaf_nets leaf nets, $leaf_moves leaf drivers moved to their registers, $leaf_copies copies for far groups"

# Branch reach
# The tree builder's inner nets can span far. On the global route of commit 10e9e25 the clock gate
# u_out_buffer/u_slot0_gate drove the first buffer of its tree 48.4 um away, with 305 ps of slew there and
# its registers 150 ps after the free ones, and in the tree of u_west/high_clk one buffer fed two others 61
# and 66 um away (67 ps); the placement estimate had read such wires as fast (record "Top, far branches of
# the tree builder"). A clock gate whose output feeds one buffer therefore moves beside that buffer (its own
# clock wire is cut later, with the hung pins'), and on every clock net each buffer input farther than
# hung_clock_segment from its driver gets repeaters at equal steps. The trunk keeps its own segments, and the
# clock pins of gates and macros, which are hung on the trunk below, get theirs there.

# Repeaters (gate_clock_buffer) at equal steps from a net's driver to one of its loads, so that no piece is
# longer than hung_clock_segment; instances and nets are named with the prefixes and a count. Returns the
# number of repeaters.
proc repeater_chain {net load inst_prefix net_prefix} {
    global gate_clock_buffer hung_clock_segment
    lassign [lmap value [pin_center [net_driver $net]] {um $value}] x0 y0
    lassign [lmap value [pin_center $load] {um $value}] x1 y1
    set points [repeater_points $x0 $y0 $x1 $y1]
    if {![llength $points]} {
        return 0
    }
    $load disconnect
    set index 0
    foreach point $points {
        incr index
        set net [lindex [clock_buffer_at $gate_clock_buffer $inst_prefix$index $net_prefix$index $net {*}$point] 1]
    }
    $load connect $net
    return $index
}

# Repeater points on the straight way from a driver to a load (um). A way clear of macros gets its
# repeaters at equal steps, moved aside where one falls in a halo. A way across a macro gets one at each
# side of every crossing, unless a piece with the crossing still fits hung_clock_segment, and at equal
# steps between; the crossing's far side keeps its repeater even next to the load, so that a load never
# takes the wire across a macro itself. At equal steps, the east channel gates' last repeater was moved
# back to the spine's side of the SRAM column and drove their clock pins across it: 86.2 and 100.3 ps of
# slew on the global route of commit 1aed8f9, whose router took the wire 37 um round the column's
# congested middle on M5 and M6 (record "Top, clock gates by region").
proc blocked_point {x y} {
    foreach box $::obstacles {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 2.0 && $x < $x1 + 2.0 && $y > $y0 - 2.0 && $y < $y1 + 2.0} {
            return 1
        }
    }
    return 0
}

# Points at positions along the way, equally spaced in each free stretch between anchors
proc repeater_points {x0 y0 x1 y1} {
    global hung_clock_segment
    set length [expr {abs(double($x1) - $x0) + abs(double($y1) - $y0)}]
    if {$length <= $hung_clock_segment} {
        return {}
    }
    set samples [expr {max(2, int(ceil($length / 0.5)))}]
    # Crossings as {entry exit}: the last free position before a blocked stretch and the first after it,
    # empty at a driver or load that stands in a halo
    set crossings {}
    set inside 0
    set last_free ""
    for {set index 0} {$index <= $samples} {incr index} {
        set position [expr {$length * $index / $samples}]
        set share [expr {double($index) / $samples}]
        set blocked [blocked_point [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        if {$blocked && !$inside} {
            set inside 1
            set entry $last_free
        } elseif {!$blocked && $inside} {
            set inside 0
            lappend crossings [list $entry $position]
        }
        if {!$blocked} {
            set last_free $position
        }
    }
    if {$inside} {
        lappend crossings [list $entry ""]
    }
    # Anchors {position kind}: the ends, and each side of every crossing
    set anchors [list {0.0 end}]
    foreach crossing $crossings {
        lassign $crossing entry exit
        if {$entry ne "" && $entry > 0.5} {
            lappend anchors [list $entry entry]
        }
        if {$exit ne ""} {
            lappend anchors [list $exit exit]
        }
    }
    lappend anchors [list $length end]
    # An entry goes where the piece across its crossing fits or the last anchor is within 2 um, and an exit
    # where the piece from the anchor before it fits and the next anchor is not the load.
    set kept [list [lindex $anchors 0]]
    for {set index 1} {$index < [llength $anchors] - 1} {incr index} {
        lassign [lindex $anchors $index] position kind
        set before [lindex $kept end 0]
        lassign [lindex $anchors [expr {$index + 1}]] after after_kind
        if {$after - $before <= $hung_clock_segment && !($kind eq "exit" && $after_kind eq "end")} continue
        if {$kind eq "entry" && $position - $before < 2.0} continue
        lappend kept [list $position $kind]
    }
    lappend kept [lindex $anchors end]
    set points {}
    for {set index 0} {$index < [llength $kept] - 1} {incr index} {
        set from [lindex $kept $index 0]
        set to [lindex $kept [expr {$index + 1}] 0]
        if {$index > 0} {
            set share [expr {$from / $length}]
            lappend points [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        }
        set across 0
        foreach crossing $crossings {
            lassign $crossing entry exit
            if {($entry eq "" || $entry < $to - 1e-6) && ($exit eq "" || $exit > $from + 1e-6)} {
                set across 1
            }
        }
        if {$across} continue
        set count [expr {int(ceil(($to - $from) / $hung_clock_segment)) - 1}]
        for {set step 1} {$step <= $count} {incr step} {
            set share [expr {($from + ($to - $from) * $step / ($count + 1)) / $length}]
            lappend points [free_point [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        }
    }
    return $points
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

set gate_moves 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set loads [input_loads [[$inst findITerm GCLK] getNet]]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    lassign [pin_center [$inst findITerm GCLK]] x0 y0
    lassign [pin_center [lindex $loads 0]] x1 y1
    if {[um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] <= $cts_cluster_diameter / 4.0} continue
    $inst setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    $inst setPlacementStatus PLACED
    incr gate_moves
}
set far_loads {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} continue
    lassign [pin_center $driver] x0 y0
    foreach load [input_loads $net] {
        set inst [$load getInst]
        if {$inst in $trunk_buffers || ![string match BUF* [[$inst getMaster] getName]]} continue
        lassign [pin_center $load] x1 y1
        if {[um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] > $hung_clock_segment} {
            lappend far_loads [list $net $load]
        }
    }
}
set branch_repeaters 0
foreach item $far_loads {
    lassign $item net load
    incr branch_repeaters [repeater_chain $net $load clk_branch_repeater_${branch_repeaters}_ \
        clk_branch_repeat_${branch_repeaters}_]
}
puts "cts: $gate_moves clock gates moved beside the one buffer they drive, $branch_repeaters repeaters on\
    [llength $far_loads] far branch loads"

# Leaf figures after legalization: the widest register group on one clock net (width plus height) and the
# register farthest from its net's driver (Manhattan), both in um
proc report_leaf_extent {tag} {
    global block
    set widest {0 ""}
    set farthest {0 ""}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        lassign [pin_center $driver] dx dy
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || ![is_register [[[$iterm getInst] getMaster] getName]]} continue
            lassign [pin_center $iterm] x y
            lappend xs $x
            lappend ys $y
            set far [um [expr {abs($x - $dx) + abs($y - $dy)}]]
            if {$far > [lindex $farthest 0]} {
                set farthest [list $far [$net getName]]
            }
        }
        if {![llength $xs]} continue
        set size [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        if {$size > [lindex $widest 0]} {
            set widest [list $size [$net getName]]
        }
    }
    puts [format "cts: %s leaf extent: widest register group %.1f um (%s), farthest register %.1f um from its driver (%s)" \
        $tag {*}$widest {*}$farthest]
}

# The trunk buffers, the moved clock gates and the tree builder's buffers stand where they were put, on top
# of other cells, and are legalized before any arrival is measured. Legalized only at the end of the stage,
# a clock gate moved far enough to make its whole branch 40 to 70 ps late after it had been leveled.
detailed_placement
report_leaf_extent legalized

read_built_sdc
set_max_transition $clock_max_slew -clock_path [all_clocks]
estimate_parasitics -placement


# clk tree nets
# Every net of the ungated clk tree with its driver's position and arrival
proc clock_tree_nets {} {
    global slow clock_net
    set nets {}
    set queue [list $clock_net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]] &&
                ![string match *_clock_buffer [$inst getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        lappend nets [list $net {*}[pin_center $driver] [iterm_arrival $driver $slow]]
    }
    return $nets
}

proc distance {iterm x y} {
    lassign [pin_center $iterm] pin_x pin_y
    return [um [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
}

# Pins hung on the tree
# A hung pin gets a buffer of its own beside the driver of the ungated clk net within reach whose arrival is
# nearest its goal, so that the tree's nets see one buffer input and no long branch. A macro gets a second
# buffer at its pin, because an SRAM clock pin (25 fF) at the end of a long wire arrives late and slow. A
# buffer that misses its goal by more than the tolerance moves to the net that corrects most of the miss,
# for a few rounds, and a pin that is still early after them gets delay buffers ahead of its own buffer.
# A net later than the target counts three times its lateness, since only earliness can be made up: within
# reach of the tiles u_tile1 and u_tile2 the trunk offers nets at about 195 and 366 ps (SS) and none
# between, and choosing by distance alone left those tiles 68.7 ps late and 48.2 ps early.
proc nearest_tree_net {pin target} {
    global tree_nets macro_clock_reach macro_clock_loads
    set best {}
    foreach candidate $tree_nets {
        lassign $candidate net x y arrival
        set length [distance $pin $x $y]
        if {$length > $macro_clock_reach} continue
        if {[hung_loads $net] >= $macro_clock_loads} continue
        set late [expr {$arrival - $target}]
        set miss [expr {($late > 0 ? 3.0 * $late : -$late) + 0.01 * $length}]
        if {![llength $best] || $miss < $best_miss} {
            set best [list $net $arrival $length]
            set best_miss $miss
        }
    }
    if {![llength $best]} {
        error "cts: no ungated clk net within $macro_clock_reach um of [[$pin getInst] getName]"
    }
    return $best
}

proc hung_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[string match *_clock_buffer [[$iterm getInst] getName]]} {
            incr count
        }
    }
    return $count
}

proc place_beside_driver {buffer net} {
    $buffer setLocation {*}[pin_center [net_driver $net]]
    $buffer setPlacementStatus PLACED
}

proc hang_on_tree {pin target cell} {
    global block db macro_clock_buffer
    set net [lindex [nearest_tree_net $pin $target] 0]
    set name [string map {/ _} [[$pin getInst] getName]]
    set buffer [odb::dbInst_create $block [$db findMaster $cell] ${name}_clock_buffer]
    set hung_net [odb::dbNet_create $block ${name}_clock]
    $hung_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $hung_net
    if {[[[$pin getInst] getMaster] isBlock]} {
        set driver [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] ${name}_clock_driver]
        set pin_net [odb::dbNet_create $block ${name}_clock_pin]
        $pin_net setSigType CLOCK
        [$driver findITerm A] connect $hung_net
        [$driver findITerm Y] connect $pin_net
        $pin connect $pin_net
        $driver setLocation {*}[pin_center $pin]
        $driver setPlacementStatus PLACED
    } else {
        $pin connect $hung_net
    }
    place_beside_driver $buffer $net
    lay_repeaters $buffer
    return $buffer
}

# Repeaters on a hung pin's wire
# The hung buffer stands beside its tree net's driver, up to macro_clock_reach from its pin. On the tree of
# 59b1c97, 23 of the 32 clock gates read more than 65 ps of slew at their clock pins (SS, placement
# estimate), up to 155.9 ps on a 118.2 um wire (record "Top, tree leaves cut to the cluster diameter"), and
# their branches came late enough to stall hold repair at global route. The wire from the hung buffer to
# its pin, or to a macro's pin driver, is therefore cut by repeaters at equal steps into pieces of at most
# hung_clock_segment, and they are laid again whenever the buffer moves to another net.
proc lay_repeaters {buffer} {
    set prefix [string range [$buffer getName] 0 end-[string length _clock_buffer]]
    set net [[$buffer findITerm Y] getNet]
    while {1} {
        set repeater ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT" &&
                [string first ${prefix}_clock_repeater_ [[$iterm getInst] getName]] == 0} {
                set repeater [$iterm getInst]
            }
        }
        if {$repeater eq ""} break
        set output [[$repeater findITerm Y] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend loads $iterm
            }
        }
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $output
        foreach iterm $loads {
            $iterm connect $net
        }
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        error "cts: hung net [$net getName] drives [llength $loads] pins, not one"
    }
    repeater_chain $net [lindex $loads 0] ${prefix}_clock_repeater_ ${prefix}_clock_repeat_
}

# items: {pin goal cell}
proc hang_pins {items} {
    global slow tree_nets macro_clock_buffer_delay macro_clock_rounds macro_clock_tolerance
    set tree_nets [clock_tree_nets]
    set hung {}
    foreach item $items {
        lassign $item pin goal cell
        lappend hung [list $pin $goal [hang_on_tree $pin [expr {$goal - $macro_clock_buffer_delay}] $cell]]
    }
    for {set round 1} {$round <= $macro_clock_rounds} {incr round} {
        estimate_parasitics -placement
        mean_clock_arrival clk $slow
        set tree_nets [clock_tree_nets]
        set driver_arrivals [dict create]
        foreach candidate $tree_nets {
            dict set driver_arrivals [[lindex $candidate 0] getName] [lindex $candidate 3]
        }
        set moved 0
        set misses {}
        foreach item $hung {
            lassign $item pin goal buffer
            set miss [expr {[iterm_arrival $pin $slow] - $goal}]
            lappend misses $miss
            if {abs($miss) > $macro_clock_tolerance && $round < $macro_clock_rounds} {
                set net [[$buffer findITerm A] getNet]
                set arrival [dict get $driver_arrivals [$net getName]]
                [$buffer findITerm A] disconnect
                set net [lindex [nearest_tree_net $pin [expr {$arrival - 0.8 * $miss}]] 0]
                [$buffer findITerm A] connect $net
                place_beside_driver $buffer $net
                lay_repeaters $buffer
                incr moved
            }
        }
        set misses [lsort -real $misses]
        puts [format "cts: round %d, %d pins %+.1f to %+.1f ps from their goals, %d buffers moved" $round \
            [llength $hung] [lindex $misses 0] [lindex $misses end] $moved]
    }
    delay_early_pins $hung
}

# Delay buffers ahead of the buffer of each hung pin that is early by more than the tolerance, one for each
# delay step of its earliness, rounded to the nearest; then the pins are measured again.
proc delay_early_pins {hung} {
    global slow clock_delay_step macro_clock_tolerance delay_buffers
    if {![info exists delay_buffers]} {
        set delay_buffers {}
    }
    set added 0
    foreach item $hung {
        lassign $item pin goal buffer
        set miss [expr {[iterm_arrival $pin $slow] - $goal}]
        if {$miss >= -$macro_clock_tolerance} continue
        set count [expr {int(round(-$miss / $clock_delay_step))}]
        delay_chain [$buffer findITerm A] $count
        incr added $count
    }
    estimate_parasitics -placement
    mean_clock_arrival clk $slow
    set misses {}
    foreach item $hung {
        lassign $item pin goal buffer
        lappend misses [expr {[iterm_arrival $pin $slow] - $goal}]
    }
    set misses [lsort -real $misses]
    puts [format "cts: %d delay buffers ahead of early pins, %d pins %+.1f to %+.1f ps from their goals" $added \
        [llength $hung] [lindex $misses 0] [lindex $misses end]]
}

# Registers below a net, through buffers and clock gates
proc registers_below {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_register $master]} {
                lappend found $iterm
            } elseif {[string match BUF* $master] || [string match ICG* $master]} {
                set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $found
}

proc mean_arrival {iterms} {
    global slow
    set times {}
    foreach iterm $iterms {
        lappend times [iterm_arrival $iterm $slow]
    }
    return [mean $times]
}

# Clock gates on the trunk
# A gated branch is deeper than the free registers of its tap by the gate and one or two levels of its own
# tree, about 200 ps. Each gate therefore leaves its tap and is hung on the trunk at the net that brings its
# registers to the same arrival as the free ones, or as late as the deepest gate's registers when that gate
# is fed from the earliest net within reach. That earliest net counts with the repeaters that the wire to
# the gate will take: counted without them, the deepest gate's target was out of reach, and its clock pin
# came 87.6 ps after its goal on the tree of commit 1aed8f9 (record "Top, clock gates by region").
estimate_parasitics -placement
mean_clock_arrival clk $slow
set tree_nets [clock_tree_nets]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set clock_pin [$inst findITerm CLK]
        set latency [expr {[mean_arrival [registers_below [[$inst findITerm GCLK] getNet]]] \
            - [iterm_arrival $clock_pin $slow]}]
        set earliest ""
        foreach candidate $tree_nets {
            lassign $candidate net x y arrival
            if {[distance $clock_pin $x $y] > $macro_clock_reach} continue
            if {$earliest eq "" || $arrival < $earliest} {
                set earliest $arrival
                set earliest_at [list [um $x] [um $y]]
            }
        }
        # The wire from the earliest net to the gate gets its repeaters when the gate is hung.
        lassign [lmap value [pin_center $clock_pin] {um $value}] pin_x pin_y
        set repeaters [llength [repeater_points {*}$earliest_at $pin_x $pin_y]]
        lappend gates [list $clock_pin $latency [expr {$earliest + $repeaters * $clock_repeater_delay}]]
    }
}
set free_registers {}
set queue [list $clock_net]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[is_register $master]} {
            lappend free_registers $iterm
        } elseif {[string match BUF* $master] && [[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
            lappend queue [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}
set gate_target [mean_arrival $free_registers]
foreach gate $gates {
    lassign $gate clock_pin latency earliest
    set gate_target [expr {max($gate_target, $earliest + $macro_clock_buffer_delay + $latency)}]
}
puts [format "cts: %d free registers at %.1f ps, gated registers to %.1f ps (%s)" [llength $free_registers] \
    [mean_arrival $free_registers] $gate_target $slow]
set items {}
foreach gate $gates {
    lassign $gate clock_pin latency earliest
    $clock_pin disconnect
    lappend items [list $clock_pin [expr {$gate_target - $latency}] $gate_clock_buffer]
}
hang_pins $items
detailed_placement


# Branch leveling (clock_leveling.tcl)
level_branches cts

# Tile insertion delay
# The tile's view gives the earliest and latest latency of its own tree as the clock pin's min and
# max_clock_tree_path arcs, and the tile counts as clocked at their middle. A view written from the placed
# tile has only an unbuffered net there, so its insertion counts as zero.
proc tile_insertion {corner} {
    global tile_views
    set channel [open $tile_views/READY]
    set source [string trim [read $channel]]
    close $channel
    if {$source eq "from 4_place"} {
        return 0.0
    }
    set channel [open $tile_views/gldpc_tile_$corner.lib]
    set text [read $channel]
    close $channel
    set latencies {}
    foreach arc {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $arc]
        if {![regexp $pattern $text -> rise]} {
            error "cts: no $arc arc on the tile's clock pin in its $corner view"
        }
        lappend latencies $rise
    }
    return [expr {([lindex $latencies 0] + [lindex $latencies 1]) / 2.0}]
}

# Macros on the tree
# SRAMs are clocked ahead of the registers by the lead, which covers the SRAM's 50 ps hold time on its
# write and address pins without hold buffers and only shortens the write paths, which start beside the
# SRAM. Tiles are clocked so that their own registers see the mean, once the tile's insertion delay is
# counted.
set mean [mean_clock_arrival clk $slow]
set tile_delay [tile_insertion $slow]
puts [format "cts: mean register arrival %.1f ps, tile insertion %.1f ps (%s)" $mean $tile_delay $slow]
set items {}
foreach pin $sram_clock_pins {
    lappend items [list $pin [expr {$mean - $sram_clock_lead}] $macro_clock_buffer]
}
foreach pin $tile_clock_pins {
    lappend items [list $pin [expr {$mean - $tile_delay}] $tile_clock_buffer]
}
hang_pins $items

# Legalization moves the new buffers, and the macro buffers add load to the tree's nets, so the leaf
# groups are leveled once more.
estimate_parasitics -placement
detailed_placement
measure_leaves
puts [format "cts: after the macros and legalization, %s" [register_spread]]
latest_groups 5
level_round 0.5
detailed_placement
measure_leaves
puts [format "cts: %d delay buffers, %s" [llength $delay_buffers] [register_spread]]

# Scan chains by clock branch
# Placement stitched each chain by position alone, so that consecutive flops often sit on different leaf
# nets of the tree, and every such link needs hold buffers against the skew and the on-chip variation
# between the branches. Each chain that holds a tile is reordered here with the same flops: the flops of
# one leaf net stay together in order of position, and the leaf groups follow one another by distance.
# A synchronizer's two stages stay together, stage1 first. The chain record is written again.
# The stitch keeps the tile at the start of such a chain (flow/scripts/scan_stitch.tcl, "Chain ends"): the
# chain runs from the scan input port through the tile, then from the tile's scan output through this
# level's flops to the scan output port. The reorder keeps both ends. Written for the earlier stitch, which
# put the tile at the end, it took the tile's scan input for the chain's exit: on the rebuilt top it closed
# each of the 32 chains into a loop through its tile and left the 32 scan input ports without a load, seen
# as RSZ-0104 warnings in global route.
proc read_chains {file} {
    set chains {}
    set stream [open $file]
    set head {}
    set chain {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^chain } $line]} {
            set chain [dict create line $line flops {} block ""]
        } elseif {[regexp {^flop (.*)$} $line -> name]} {
            dict lappend chain flops $name
        } elseif {[regexp {^block (.*)$} $line -> block]} {
            dict set chain block $block
        } elseif {$line eq "end"} {
            lappend chains $chain
        } else {
            lappend head $line
        }
    }
    close $stream
    return [list $head $chains]
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    if {[$pin getNet] eq "NULL"} {
        $pin connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    }
    return [$pin getNet]
}

proc order_by_branch {insts} {
    set elements [dict create]
    set second [dict create]
    foreach inst $insts {
        if {[regexp {^(.*_sync)/stage2} [$inst getName] -> path]} {
            dict set second $path $inst
        }
    }
    foreach inst $insts {
        set name [$inst getName]
        if {[regexp {^(.*_sync)/stage2} $name]} continue
        set members [list $inst]
        if {[regexp {^(.*_sync)/stage1} $name -> path] && [dict exists $second $path]} {
            lappend members [dict get $second $path]
        }
        lassign [pin_center [$inst findITerm CLK]] x y
        dict lappend elements [[[$inst findITerm CLK] getNet] getName] [list $x $y $members]
    }
    lassign [pin_center [[lindex $insts 0] findITerm CLK]] x y
    set ordered {}
    while {[dict size $elements]} {
        set best ""
        dict for {group items} $elements {
            foreach item $items {
                set gap [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
                if {$best eq "" || $gap < $best_gap} {
                    set best $group
                    set best_gap $gap
                }
            }
        }
        set items [dict get $elements $best]
        dict unset elements $best
        while {[llength $items]} {
            set index 0
            set nearest ""
            for {set i 0} {$i < [llength $items]} {incr i} {
                set item [lindex $items $i]
                set gap [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
                if {$nearest eq "" || $gap < $nearest} {
                    set nearest $gap
                    set index $i
                }
            }
            lassign [lindex $items $index] x y members
            lappend ordered {*}$members
            set items [lreplace $items $index $index]
        }
    }
    return $ordered
}

# A chain's order as the database has it: each flop's scan input is traced back through buffers to the
# flop that drives it, so that the stage gives the same result when it runs again on the placed database.
proc driving_flop {iterm members} {
    set net [$iterm getNet]
    for {set hops 0} {$hops < 20 && $net ne "NULL"} {incr hops} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[dict exists $members [$inst getName]]} {
            return [$inst getName]
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc chain_in_database {names} {
    global block
    set members [dict create]
    foreach name $names {
        dict set members $name 1
    }
    set next [dict create]
    set first {}
    foreach name $names {
        set previous [driving_flop [[$block findInst $name] findITerm SI] $members]
        if {$previous eq ""} {
            lappend first $name
        } else {
            dict set next $previous $name
        }
    }
    if {[llength $first] != 1} {
        error "cts: a scan chain has [llength $first] heads in the database, expected one"
    }
    set name [lindex $first 0]
    set ordered [list [$block findInst $name]]
    while {[dict exists $next $name]} {
        set name [dict get $next $name]
        lappend ordered [$block findInst $name]
    }
    if {[llength $ordered] != [llength $names]} {
        error "cts: a scan chain links [llength $ordered] of its [llength $names] flops in the database"
    }
    return $ordered
}

# The pin that a chain's last flop drives towards the scan output port: the port itself, or the input of
# the first of the buffers ahead of it whose nets serve only the way to the port. Placement's repair can
# buffer the last flop's output for its functional loads and the port together; the exit then stops at
# the shared net, since moving that buffer would move the functional loads with it. Taking the first
# buffer regardless did so on the rebuilt top: the sign-off's equivalence found 12 rotator registers fed
# from the wrong lane (record "Top, detailed route of the rebuild and its sign-off run").
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

proc chain_exit {out_port members} {
    set side $out_port
    set exit ""
    set net [$out_port getNet]
    for {set hops 0} {$hops < 20 && $net ne "NULL"} {incr hops} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        if {$exit eq "" && [net_loads $net] > 1} {
            set exit $side
        }
        set inst [$driver getInst]
        if {[dict exists $members [$inst getName]]} {
            return [expr {$exit eq "" ? $side : $exit}]
        }
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set side [$inst findITerm A]
        set net [$side getNet]
    }
    error "cts: [$out_port getName] is not driven from the flops of its chain through buffers"
}

# The source of every input pin and output port but the scan inputs: its net's driver, traced back through
# buffers to the first other cell or port, and whether one of the chains' exits lies on that way. The
# reorder may change the source of a buffer's input or of a scan output port through an exit, and no other.
proc source_key {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc trace_source {net exits} {
    set through 0
    for {set hops 0} {$hops < 50} {incr hops} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [list [$net getName] $through]
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [list [source_key $driver] $through]
        }
        set input [$inst findITerm A]
        if {[dict exists $exits [source_key $input]]} {
            set through 1
        }
        set net [$input getNet]
        if {$net eq "NULL"} {
            return [list [source_key $input] $through]
        }
    }
    error "cts: more than 50 buffers in a row ahead of [$net getName]"
}

proc functional_sources {exits} {
    global block
    set sources [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "SI"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            set kind [expr {[string match BUF* [[$inst getMaster] getName]] ? "buffer" : "cell"}]
            dict set sources [source_key $iterm] [concat [trace_source $net $exits] $kind]
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
        dict set sources port:[$bterm getName] [concat [trace_source $net $exits] port]
    }
    return $sources
}

proc branch_changes {insts} {
    set changes 0
    set previous ""
    foreach inst $insts {
        set net [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $net ne $previous} {
            incr changes
        }
        set previous $net
    }
    return $changes
}

set chain_file $build_dir/scan_chains.txt
lassign [read_chains $chain_file] chain_head chains
set before 0
set after 0
set rewritten {}
set sources_before [functional_sources {}]
set exits [dict create]
set out_ports [dict create]
foreach chain $chains {
    if {[dict get $chain block] eq "" || [llength [dict get $chain flops]] < 2} {
        lappend rewritten $chain
        continue
    }
    set insts [chain_in_database [dict get $chain flops]]
    incr before [branch_changes $insts]
    set block_name [lindex [dict get $chain block] 0]
    set net [[[lindex $insts 0] findITerm SI] getNet]
    set head [net_driver $net]
    for {set hops 0} {$hops < 20 && $head ne "NULL" && [string match BUF* [[[$head getInst] getMaster] getName]]} {incr hops} {
        set head [net_driver [[[$head getInst] findITerm A] getNet]]
    }
    if {$head eq "NULL" || [[$head getInst] getName] ne $block_name} {
        error "cts: [dict get $chain line]: the first flop's scan input is not driven by $block_name"
    }
    if {![regexp {\mout (\S+)} [dict get $chain line] -> out_name]} {
        error "cts: no scan output port in '[dict get $chain line]'"
    }
    set members [dict create]
    foreach inst $insts {
        dict set members [$inst getName] 1
    }
    set exit [chain_exit [$block findBTerm $out_name] $members]
    dict set out_ports port:$out_name 1
    if {[string match *dbBTerm $exit]} {
        dict set exits port:[$exit getName] 1
    } else {
        dict set exits [source_key $exit] 1
    }
    set ordered [order_by_branch $insts]
    foreach inst $insts {
        [$inst findITerm SI] disconnect
    }
    $exit disconnect
    foreach inst $ordered {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    $exit connect $net
    incr after [branch_changes $ordered]
    set names {}
    foreach inst $ordered {
        lappend names [$inst getName]
    }
    dict set chain flops $names
    lappend rewritten $chain
}

# Buffers that only drove the old links are removed.
for {set pass 0} {$pass < 4} {incr pass} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
        if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }
    if {!$removed} break
}

set stream [open $chain_file.tmp w]
puts $stream [join $chain_head \n]
foreach chain $rewritten {
    puts $stream [dict get $chain line]
    if {[dict get $chain block] ne ""} {
        puts $stream "block [dict get $chain block]"
    }
    foreach name [dict get $chain flops] {
        puts $stream "flop $name"
    }
    puts $stream end
}
close $stream
file rename -force $chain_file.tmp $chain_file
puts "cts: scan links between leaf nets $before before the reorder, $after after it"
# Every pin keeps its source, but for the scan inputs, the pins of the link buffers that were removed, and
# the buffers' inputs and scan output ports that the chains' exits feed.
set sources_after [functional_sources $exits]
set changed 0
dict for {pin source} $sources_before {
    if {[dict exists $exits $pin] || ![dict exists $sources_after $pin]} continue
    lassign [dict get $sources_after $pin] after through kind
    if {$through && ($kind eq "buffer" || [dict exists $out_ports $pin])} continue
    if {$after ne [lindex $source 0]} {
        puts "cts: the reorder moved $pin from [lindex $source 0] to $after"
        incr changed
    }
}
if {$changed} {
    error "cts: the scan reorder changed the source of $changed functional pins"
}
puts "cts: the reorder left the source of [dict size $sources_after] functional pins as it was"
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[string match "$scan_in_port\\\[*" [$bterm getName]] && ($net eq "NULL" || ![llength [$net getITerms]])} {
        error "cts: scan input port [$bterm getName] drives nothing after the reorder"
    }
}

# Clock figures
# Register arrivals at each corner, the registers on port paths against the mean, and the macro pins
proc port_registers {} {
    global clock_ports scan_enable_port
    set found [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports || $name in [list $scan_enable_port scan_mode]} continue
        if {[get_property $port direction] eq "input"} {
            set ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
            set side endpoint
        } else {
            set ends [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
            set side startpoint
        }
        foreach end $ends {
            set inst [[get_property $end $side] instance]
            if {$inst ne "NULL" && [is_register [[$inst cell] name]]} {
                dict set found [get_full_name $inst] 1
            }
        }
    }
    return [dict keys $found]
}

proc report_clock_figures {} {
    global corners tile_clock_pins sram_clock_pins block
    set port_names [port_registers]
    set register_pins {}
    foreach inst [$block getInsts] {
        if {[is_register [[$inst getMaster] getName]]} {
            lappend register_pins [get_pins [$inst getName]/CLK]
        }
    }
    foreach corner $corners {
        set mean [mean_clock_arrival clk $corner]
        set times {}
        foreach pin $register_pins {
            if {[catch {pin_arrival $pin $corner} time]} continue
            lappend times $time
        }
        set times [lsort -real $times]
        set worst 0.0
        set worst_name ""
        set count 0
        foreach name $port_names {
            if {[catch {pin_arrival [get_pins $name/CLK] $corner} time]} continue
            incr count
            if {abs($time - $mean) > abs($worst)} {
                set worst [expr {$time - $mean}]
                set worst_name $name
            }
        }
        puts [format "cts: %s clk registers %d, arrivals %.1f to %.1f ps, mean %.1f, spread %.1f ps" $corner \
            [llength $times] [lindex $times 0] [lindex $times end] $mean [expr {[lindex $times end] - [lindex $times 0]}]]
        puts [format "cts: %s port registers %d, farthest from the mean %+.1f ps (%s)" $corner $count $worst $worst_name]
        set misses {}
        foreach iterm [concat $tile_clock_pins $sram_clock_pins] {
            set arrival [iterm_arrival $iterm $corner]
            if {[[[$iterm getInst] getMaster] getName] eq "gldpc_tile"} {
                set arrival [expr {$arrival + [tile_insertion $corner]}]
            }
            lappend misses [format "%s %+.1f" [[$iterm getInst] getName] [expr {$arrival - $mean}]]
        }
        puts "cts: $corner macro clock pins from the mean (tiles with insertion): [join $misses {, }]"
    }
}

report_clock_figures
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair
# The reorder removed buffers and nets, so the parasitics are estimated afresh.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Hold
# The scan enable is released, as in the common repair, so that the shift paths get their buffers too. A
# repair that still reaches the buffer share leaves its remaining misses to the reports instead of stopping
# the stage.
set cells_before_hold [llength [$block getInsts]]
unset_case_analysis [get_ports $scan_enable_port]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose} message]} {
    puts "cts: hold repair stopped: $message"
}
set_case_analysis 0 [get_ports $scan_enable_port]
puts "cts: [expr {[llength [$block getInsts]] - $cells_before_hold}] cells added by hold repair"
detailed_placement
check_placement -verbose
report_leaf_extent final

save_stage 5_cts

# Reports
estimate_parasitics -placement
report_stage 5_cts
report_clock_figures
report_clock_skew
report_slvt_share
