# Placement stage: pre-placed cells, port buffers, global and detailed placement, repair

source flow/scripts/setup.tcl
open_stage 3_pdn

# Constraints
if {![check_setup -verbose]} {
    error "place: the constraints leave paths unconstrained or unclocked"
}

# Cells placed by script before the rest
set placed_first {}
if {$preplace_script ne ""} {
    source $preplace_script
}

# Port buffers
# buffer_ports leaves out inputs held by case analysis, so those that drive logic get their buffer by hand.
buffer_ports -inputs -outputs
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $name in $clock_ports} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$bterm getNet] getName] \
        -buffer_name ${name}_port_buffer -net_name ${name}_buffered
}

# Global placement
# The routability mode estimates congestion with the global router, derated as the level's settings say.
if {[info exists place_layer_adjustments]} {
    foreach {layer adjustment} $place_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains
set scan [file exists flow/$level/scan.tcl]
if {$scan} {
    source flow/scripts/scan_stitch.tcl
}
detailed_placement

# Repair
# The pre-placed cells are released so that repair can size them, and fixed again once legal.
foreach inst $placed_first {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# Case analysis hides the scan enable from repair_design, which would leave its net to every scan flop
# unbuffered. It is released for the electrical repair only, with any other test control that the level's
# scan settings name in scan_repair_ports (held at 0 in the functional mode too).
set released {}
if {$scan} {
    set released [list $scan_enable_port]
    if {[info exists scan_repair_ports]} {
        lappend released {*}$scan_repair_ports
    }
}
foreach port $released {
    unset_case_analysis [get_ports $port]
}
# A level may bound fanout and keep a slew margin here, for nets that the routes lengthen (settings
# place_max_fanout and place_slew_margin). The fanout bound is the flow's alone, not the SDC's.
set design_args {}
if {[info exists place_max_fanout]} {
    set_max_fanout $place_max_fanout [current_design]
}
if {[info exists place_slew_margin]} {
    lappend design_args -slew_margin $place_slew_margin
}
repair_design {*}$design_args
foreach port $released {
    set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
foreach inst $placed_first {
    $inst setPlacementStatus FIRM
}
check_placement -verbose

save_stage 4_place
save_netlist 4_place

# Reports
estimate_parasitics -placement
report_stage 4_place

report_slvt_share
