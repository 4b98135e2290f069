include = ["signoff/gldpc_top.limits.toml", "signoff/gldpc_top.power.toml"]
design = "designs/gldpc_top.json"
patience = 4

# The tile's views; -D tile_views=... points a run at a copy of them.
[vars]
tile_views = "build/gldpc_tile/views"

[files]
synth = "build/gldpc_top/1_synth.v"
odb = "build/gldpc_top/9_final.odb"
gds = "build/gldpc_top/9_final.gds"

# Power: the bumps' feed points come from the included file. Each SRAM counts 5 mW in all, and its own
# Liberty power on the workload is about 3.0 mW (plan, section "SRAM power"), so 2.0 mW is added to each.
[power]
macro_mw.fakeram7_64x256 = 2.0

[[mode]]
name = "func"
sdc = ["sdc/gldpc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/gldpc_top_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "gldpc_tile"
lef = "$tile_views/gldpc_tile.lef"
gds = "build/gldpc_tile/9_final.gds"
lib = { slow = "$tile_views/gldpc_tile_slow.lib", typical = "$tile_views/gldpc_tile_typical.lib", fast = "$tile_views/gldpc_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL passes the tiles' chains and ties the rest low"

[[allow]]
what = "constant_output"
names = ["hrdata[15]", "hrdata[16]", "hrdata[17]", "hrdata[18]", "hrdata[19]", "hrdata[20]", "hrdata[21]",
         "hrdata[22]", "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[27]", "hrdata[28]",
         "hrdata[29]", "hrdata[30]", "hrdata[31]", "hreadyout", "hresp"]
reason = "register bits above CORRECTED's [14:0] read 0, and the slave has no wait states and no error response (interface, sections Registers and Bus behaviour)"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize[0]", "hsize[1]", "hsize[2]", "htrans[0]"]
reason = "only haddr[11:2] and htrans[1] are decoded, and hsize is not, since every transfer acts on the whole word (interface, section Bus behaviour)"

# Crossings between clk and hclk
# Both directions are four-phase request and acknowledge handshakes whose levels each enter a two-stage
# synchronizer. A crossing's synchronizers are cleared while either side is in reset, so those on hclk are
# also gated by the synchronized engine reset, and those on clk by the synchronized fabric reset.
[[crossing]]
scheme = "synchroniser"
from = ["u_crossings.engine_reset_hold", "u_crossings.u_config_receiver.acknowledge", "u_regs.u_config_sender.request",
        "u_regs.u_count_receiver.acknowledge", "u_crossings.u_count_sender.request"]
gated_by = ["u_regs.u_engine_reset_sync.stage2", "u_crossings.u_fabric_reset_sync.stage2", "u_crossings.reset"]
reason = "handshake levels and the stretched engine reset, each into a two-stage synchronizer (integration notes, section Clocks and resets at the boundary)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
reason = "rst_n is asserted asynchronously and released through the engine's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_crossings.u_fabric_reset_sync.stage1"]
reason = "the fabric reset is seen in clk through a two-stage synchronizer, which holds the clk side of the crossings cleared"

[[crossing]]
scheme = "qualified"
from = ["u_crossings.u_count_sender.held"]
to = ["u_regs.corrected"]
reason = "the corrected-bit count is held stable from request until acknowledge, and CORRECTED loads it once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config_sender.held"]
to = ["u_crossings.config_iterations", "u_crossings.config_magnitude"]
reason = "the configuration is held stable from request until acknowledge, and the clk side loads it once the synchronized request is seen"
