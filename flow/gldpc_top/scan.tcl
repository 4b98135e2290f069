# gldpc_top scan settings

set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# scan_mode reaches the reset synchronizers' bypasses and the eight tiles' scan_mode pins. Held at 0 in the
# functional SDC, it would be left unbuffered by the electrical repair after placement, as on the first
# routed top (1.18 ns of slew at the reset synchronizer, 440 um from its port), so that repair releases it.
set scan_repair_ports scan_mode

# Chain clocks, one entry a chain
# Chains 0 to 31 pass through the tiles. Chain 4n + c starts with tile n's chain c and then takes its share
# of the top's clk registers. Chain 32 holds the hclk registers.
set scan_chain_clocks [concat [lrepeat 32 clk] hclk]
