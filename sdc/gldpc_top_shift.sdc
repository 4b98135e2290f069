# gldpc_top scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, which stands in at every corner with a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Test controls
# Every scan flop takes its scan input, every clock gate is held open and rst_n bypasses the reset
# synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Clock gates
# OpenSTA passes no clock edge through an ICG whose SE pin is held at 1, which would leave every gated
# register untimed in shift. The gates' own SE pins are held at 0 instead, so that they pass the clock
# under their functional enable with the same delay, while the scan flops still see scan_en at 1.
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
set_case_analysis 0 $gate_enables

# Drive and load
# The hand-off views are written with ::timing_views set, because write_timing_model would add the driving
# cell's delay to every arc of the view.
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Every port is budgeted at 20% of the shift period from the mean clock arrival.
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# clk: streams, rst_n and scan chains 0 to 31
# rst_n reaches the registers directly in this mode and is timed like any other clk input.
set compute_inputs [get_ports {rst_n in_valid in_data[*] in_last out_ready}]
set compute_outputs [get_ports {in_ready out_valid out_data[*] out_last}]
for {set chain 0} {$chain < 32} {incr chain} {
    lappend compute_inputs [get_ports "scan_in\[$chain\]"]
    lappend compute_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$compute -max 2000 $compute_inputs
set_input_delay {*}$compute -min 0 $compute_inputs
set_output_delay {*}$compute -max 2000 $compute_outputs
set_output_delay {*}$compute -min 0 $compute_outputs

# hclk: AHB-Lite slave and scan chain 32
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[32]}]
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[32]}]
set_input_delay {*}$fabric -max 2000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 2000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Crossings between clk and hclk
# The tester runs the two clocks separately and no chain mixes them. The functional crossings keep their
# four-phase bound of one receiving period without clock latency, as in the functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# Hold has no meaning between asynchronous clocks, and the synchronizers take any arrival.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Asynchronous clear of the reset synchronizer
# scan_mode hands rst_n straight to the logic in this mode and the synchronizer's output is not selected, but
# rst_n still clears the synchronizer's two flops, the only asynchronous clear pins that it reaches. Their
# removal check has no meaning here: with scan_mode at 1 the synchronizer's output equals rst_n whatever
# its flops hold (proved by tests/formal/run.sh), so no register can capture their state. The clear keeps
# a bound of one shift period in place of the cut check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports rst_n] -to [all_registers -async_pins]
