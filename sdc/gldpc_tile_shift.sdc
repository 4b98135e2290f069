# gldpc_tile scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Shift mode: every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Clock gates
# OpenSTA passes no clock edge through an ICG whose SE pin is held at 1, which would leave every gated
# register untimed in shift. The gates' own SE pins are held at 0 instead, so that they pass the clock
# under their functional enable with the same delay, while the scan flops still see scan_en at 1.
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
set_case_analysis 0 $gate_enables

# Drive and load
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Ports
# Every port gets 20% of the shift period. The shortest input is still a register at the station (25 ps at FF).
source /opt/signoff/sdc.tcl
set station [at_mean_arrival clk]

set shift_inputs [get_ports {rst_n in_valid in_first in_final in_channel[*] in_extrinsic[*] cfg_magnitude[*] scan_in[*]}]
set_input_delay {*}$station -max 2000 $shift_inputs
set_input_delay {*}$station -min 25 $shift_inputs

set_output_delay {*}$station -max 2000 [all_outputs]
set_output_delay {*}$station -min 0 [all_outputs]
