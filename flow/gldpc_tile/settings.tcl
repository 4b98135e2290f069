# gldpc_tile flow settings, by stage

# Design
set design gldpc_tile
set sdc_file sdc/gldpc_tile_func.sdc
set clock_ports {clk}

# Libraries
# LVT comes first, so flops, clock buffers, taps and ties are LVT. SLVT serves timing repair only, and its
# flops stay out of use so that every register keeps the primary flavor. Synthesis never sees SDFH, but
# the stages may size the LVT scan flops that scan_replace put in.
set vt_flavors {LVT SLVT}
set corners {slow fast}
set extra_lefs {}
set extra_libs {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL ICG*DC_* DFFHQx4* DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}

# Floorplan
set utilization 0.62
set aspect_ratio 2.5
set core_margin 1.08
set lanes 32
set pin_layer M5
set tap_distance 25

# Power grid
set rail_layers {M1 M2}
set strap_layers {M5 M6}
set power_pin_layer M6

# Placement
set place_density 0.70
set preplace_script flow/gldpc_tile/preplace.tcl
set slice_fill 0.5
set setup_margin 0
set max_slvt_share 0.25

# The placer's congestion estimate derates every layer by a quarter. It then spreads the center column,
# where the lanes' wires meet the search, enumeration and selection logic.
set place_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}

# Enumeration picks
# The 128-way pick trees gather in the band above the middle lane columns, where the first detailed route
# left its last markers. A site of room on each side of their gates eases pin access there.
set pick_net_pattern pick_reliability*
set pick_depth 3
set pick_padding 1

# Clock tree
# clk enters at the middle of the pin edge. BUFx12 drives the trunk, and leaves take clusters of about 20
# flops within a lane column's reach.
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 40
set hold_margin 10
set clock_max_slew 55

# Routing
# The lanes' wires run east-west into the center column, so the horizontal layers fill first (M2 65%, M4
# 67%, M6 51% of their derated tracks) while M5 stays near 28%. M4 and M6 keep more of their tracks for
# global routing, and M5 gives some up. Derated by a quarter each, the layers left 539 overflow edges
# after three rounds, and 59 with these figures.
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set layer_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.3 M6 0.15}

# Routing ECO
# Setup is repaired on the extracted routes to a margin, because sign-off's extraction read 9 ps below the
# flow's after a 10 ps margin (-2.8 ps against +6.4 ps). Clock pins are held to 65 ps at the slow corner,
# about 54 ps at the typical, and signal pins to 300 ps against the 320 ps limit. Hold is repaired to its
# own margin before the reroute, on estimates for the edited nets, and again on the extracted routes in the
# second round; the reroute ends after the given number of router iterations.
set eco_hold_margin 10
set eco_setup_margin 25
set eco_clock_slew 65
set eco_signal_slew 300
set eco_route_iterations 20
# The first slew ECO left 9 signal pins over the limit behind one NAND2x1, whose buffer had moved to its
# loads. Repair buffering with a margin takes those. It also left 2 clock pins 58 um from every leaf driver
# of their gate, and a reroute of their leaf without a driver of their own gave them 241 ps of slew at FF
# and a 53.6 ps hold miss; registers farther than the reach (um) from every leaf driver of their gate get
# one (record "Tile, rebuild from an empty build folder with far-register leaf drivers").
set eco_repair_design 1
set eco_slew_margin 10
# With stronger drivers on the leaves that take moved registers, the ECO of commit 59b1c97 still left 3 clock
# pins at 60.8 ps (TT, limit 60), registers 28 to 33 um from their leaf's BUFx16f_SL: the wire, not the
# driver, sets their slew. On that tile 21 registers lie farther than 25 um from every leaf driver of their
# gate, 4 farther than 30, none farther than 45 (record "Tile, leaf drivers sized up in the first round").
# A reach of 25 um made things worse: five copies took every register of three u_search.result_clk leaves,
# up to 51 um from the branch driver on a branch net without its spacing rule, and 9 clock pins read up to
# 92.3 ps at TT, the u_search registers 85 ps after the rest (record "Tile, far-register reach of 25 um").
set eco_clock_reach 45
# Repair runs a second time on the extracted routes of the first reroute (see the stage), and hold is
# repaired to 10 ps: the first ECO left hold at +0.6 ps at FF, and flat timing across the levels reads
# hold inside a block some ps worse than the block alone.
set eco_second_round 1
