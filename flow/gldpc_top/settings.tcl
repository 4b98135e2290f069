# gldpc_top flow settings, by stage

# Design
set design gldpc_top
set sdc_file sdc/gldpc_top_func.sdc
set clock_ports {clk hclk}

# Libraries
# The tile comes in as the abstract and the Liberty views that its own flow writes. TILE_VIEWS can point the
# top at another build of the tile. The SRAM has a typical view only, which stands in at every corner.
set vt_flavors {LVT SLVT}
set corners {slow fast}
set tile_views build/gldpc_tile/views
if {[info exists ::env(TILE_VIEWS)]} {
    set tile_views $::env(TILE_VIEWS)
}
set sram_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
set sram_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
set extra_lefs [list $sram_lef $tile_views/gldpc_tile.lef]
set extra_libs [dict create]
foreach corner {slow typical fast} {
    dict set extra_libs $corner [list $sram_lib $tile_views/gldpc_tile_$corner.lib]
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}

# Floorplan
# Lengths in um. The die follows from these and from the tile's and the SRAM's LEF sizes.
set tap_distance 25
namespace eval floorplan {
    variable spine_height 110.0
    variable tile_channel_max 10.0
    variable sram_pin_channel 12.0

    # SRAM columns, west to east, each listed bottom to top. The extrinsic memories, which the spine reads
    # and writes in every pass, sit nearest the tiles. The outer west column is two high, so its free slot
    # beside the soft-value pins holds the input packer.
    variable west_columns {
        {ch0_sram1 ch1_sram1}
        {ch0_sram0 ch1_sram0 extb_sram1}
        {exta_sram0 extb_sram0 exta_sram1}
    }
    variable east_columns {
        {exta_sram2 extb_sram2 exta_sram3}
        {ch0_sram2 ch1_sram2 extb_sram3}
        {ch0_sram3 ch1_sram3 hd_sram}
    }

    # Pin layers: M4 on the west and east edges and M3 on the north and south edges, which carry no power.
    variable side_pin_layer M4
    variable top_pin_layer M3
}

# Power grid
# Bumps sit on a 50 um grid for each rail, VSS 25 um east of VDD in the same rows. The M8 and M9 straps
# alternate between VDD and VSS every 5 um, five pairs to a bump pitch, so that every bump column lies on a
# strap of its own net.
namespace eval power {
    variable bump_pitch 50.0
    variable bump_origin {13.25 30.0}
    variable bump_net_offset 25.0
    variable bump_pad 16.0
    variable mesh_pitch 10.0
    variable mesh_width 1.6
    variable m7_width 0.288
    variable m7_pitch 10.0
    variable tile_m7_width 0.544
    variable tile_m7_pitch 5.0
    variable m6_width 0.288
    variable m6_pitch 10.8
    variable m5_width 0.12
    variable m5_pitch 5.4
    variable sram_m5_pitch 2.7
}

# Placement
set place_density 0.50
set preplace_script flow/gldpc_top/preplace.tcl
set setup_margin 0
set max_slvt_share 0.25
# Electrical repair after placement. The routed top of the first pass left a station's rotator select net
# (123 pins behind one BUFx10) at 0.39 to 0.42 ns of slew and the worst setup path with 252 ps at its launch
# register, both under the 320 ps limit on the placement's estimate. The bound splits such nets early, and
# the margin leaves room for the routes' detours. The flow alone bounds fanout; the SDC does not.
set place_max_fanout 32
set place_slew_margin 20

# Clock tree
# The trunk buffers stand at most the segment length (um) apart, and the tree along the spine splits the given
# number of times. Leaves take clusters of about 20 registers. Leaf groups earlier than the percentile of all
# groups get BUFx2 delay buffers of about the given step (ps) each, in the given number of rounds. Each clock
# gate, SRAM and tile clock pin gets a buffer of its own, fed from a clk net within reach of the pin (um), and
# the buffer's delay (ps) is counted when that net is chosen. SRAMs are clocked the lead (ps) ahead of the
# register mean. A pin that misses its goal by more than the tolerance (ps) moves, for at most the given
# rounds, and a net feeds at most the given number of these buffers.
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
# With segments of 110 um, the global router took the arms at the east end of the spine through M4 to M6
# with detours of up to twice their length, and single trunk stages read 85 to 92 ps at the fast corner on
# its parasitics against about 45 ps in the tree's estimate, so that branches leveled at the tree came
# 150 ps apart and 2,164 endpoints missed hold by up to 80 ps. A wire's delay grows with the square of its
# length, so shorter segments keep a detour's cost small.
set clock_trunk_segment 55
set clock_trunk_levels 3
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 40
set clock_max_slew 55
set clock_level_percentile 0.98
set clock_level_rounds 2
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_step 20
set sram_clock_lead 90
set macro_clock_buffer BUFx8_ASAP7_75t_L
set tile_clock_buffer BUFx12_ASAP7_75t_L
set gate_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_buffer_delay 25
set macro_clock_reach 120
set macro_clock_tolerance 10
set macro_clock_rounds 4
set macro_clock_loads 3
# Longest piece of a clock wire from a hung buffer to its pin, or from a tree buffer to a buffer it drives
# (um). At 45, two clock gates at the east end read 87 and 90 ps of slew at their pins on the global route's
# parasitics, 42 um from their buffers, where the placement estimate had read about 30 (record "Top, far
# branches of the tree builder").
set hung_clock_segment 35
# A clock gate whose registers lie on both sides of a macro column, with more than this gap (um) between
# them, gets a copy of itself for each side (record "Top, clock gates by region").
set gate_region_gap 20
# Delay of one repeater and its piece of wire on a hung clock gate's wire (ps, slow corner): 26.5 to
# 28.6 ps on the global route of commit 1aed8f9 for pieces of 7 to 25 um.
set clock_repeater_delay 27
set hold_margin 10
set hold_buffer_percent 35

# Routing
# The global router derates every layer by a quarter, as the platform does.
set layer_adjustment 0.25
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
# The router's extra rounds against overflow, capped for time in global_route.tcl. The top of commit
# ee753ba needed 16 of them to clear its last 18 overflow units at the east tile row's corner and over the
# east SRAM column.
set overflow_rounds 25
# Setup repair on the guides stops after this many iterations. With the branches as leveled by the tree,
# it swung between -168 and -581 ps over 365 iterations. Hold repair there was off while the end zones'
# clock arms were detoured by the router: 1,471 endpoints missed hold by up to 105 ps on the guides, and
# 45 minutes of repair took their total miss only from -39.1 to -30.6 ns (record "Top, clock trunk against
# the global route"). The trunk's inner nodes now stay out of the end zones, and hold is repaired.
set repair_iterations 150
set grt_hold_repair 1
set grt_hold_passes 600
# Hold repair may use the platform's delay cells, which its *xp* restriction bars, in the stage that
# repairs hold on the guides. These are the library's hold buffers; the largest, HB4xp67, takes 0.102 um2
# against 0.073 um2 for BUFx2 (Liberty areas).
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The detailed router stops after this many iterations at most.
set route_iterations 20

# Routing ECO
# The tile's margins, on the extracted routes, but for hold, which is repaired to 8 ps for the SRAMs' write
# data that missed by 25.3 ps at FF on the first extraction. Some nets spread further than one driver can
# reach, such as the scan_mode input's (1.18 ns at the reset synchronizer, 440 um from its port), so the
# ECO also buffers.
set eco_hold_margin 8
set eco_setup_margin 25
set eco_clock_slew 65
set eco_signal_slew 300
set eco_repair_design 1
set eco_slew_margin 10
set eco_route_iterations 20
# Registers farther than this (um) from every leaf driver of their clock gate get a leaf driver of their
# own, as in the tile: the first routed rebuild had clock pins 52 to 129 um from their leaf drivers at up
# to 241.5 ps (TT, limit 60), record "Top, detailed route of the rebuild and its sign-off run".
set eco_clock_reach 45
