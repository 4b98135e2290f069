# gldpc_top scan settings

set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# Chain clocks, one entry a chain
# Chains 0 to 31 pass through the tiles. Chain 4n + c starts with tile n's chain c and then takes its share
# of the top's clk registers. Chain 32 holds the hclk registers.
set scan_chain_clocks [concat [lrepeat 32 clk] hclk]
