# gldpc_top global route stage: routing guides, repair on their parasitics, antennas

source flow/scripts/setup.tcl
open_stage 5_cts propagated

# Global route
# Each of the router's extra rounds against overflow takes about two minutes on the top, and its default of
# 50 would take most of two hours, so the rounds are capped. Congestion is allowed so that a remaining
# overflow is reported by layer and mapped instead of stopping the stage, and the detailed route is started
# only from a guide set without overflow.
file mkdir $build_dir/reports
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
global_route -congestion_report_file $build_dir/reports/6_grt_congestion.rpt -allow_congestion \
    -congestion_iterations $overflow_rounds -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair
# Each repair is followed by legalization and a reroute of the nets that it touched.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/6_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $repair_iterations -verbose
# Hold repair is capped: on the rebuilt top it reached its final total by step 550 and then went on
# without progress on one SRAM read bit (u_out_buffer/slot1[255], -35.0 ps) for over 400 steps. OpenROAD
# counts a step for each endpoint that it tries and checks the cap (-max_passes) only between sweeps over
# all failing endpoints, so the cap ends the repair at the end of the sweep in which it is passed. The scan
# enable is released as in the common repair_hold.
source flow/$level/scan.tcl
if {$grt_hold_repair} {
    unset_dont_use [get_lib_cells $hold_delay_cells]
    unset_case_analysis [get_ports $scan_enable_port]
    repair_timing -hold -hold_margin $hold_margin -max_passes $grt_hold_passes -verbose
    set_case_analysis 0 [get_ports $scan_enable_port]
    set_dont_use [get_lib_cells $hold_delay_cells]
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/6_grt_congestion_timing.rpt

# Hold buffers and their legalization lengthen wires that repair has not seen, so slew and setup are
# repaired once more on the new routes.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $repair_iterations
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/6_grt_congestion_final.rpt

# Reports
# They come ahead of the antenna repair. The platform has no diode cell (GRT-0246), and on the rebuilt
# top's route (71 overflow edges left) the repair left the router without its routes: the report's
# estimate_parasitics -global_routing after it stopped the stage with EST-0005 once the database was saved,
# and make deleted 6_grt.odb.
estimate_parasitics -global_routing
report_stage 6_grt
report_clock_skew
report_slvt_share

# Antennas
repair_antennas
check_antennas -report_file $build_dir/reports/6_grt_antennas.rpt
check_placement -verbose

save_stage 6_grt
write_guides $build_dir/6_grt.guide
