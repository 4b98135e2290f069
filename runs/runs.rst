Runs
====

One row for each run that decided something. Slow corner (SS, 0.63 V, 100 C)
for setup, fast corner for hold, 5% OCV, 28 ps setup and 8 ps hold
uncertainty. A dash means the stage does not give the figure.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 9 9 10 8 12 8

   * - Run (record)
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um\ :sup:`2`)
     - Cells
   * - `Tile, hierarchical synthesis, placement <gldpc_tile_hier_place.rst>`_
     - placement
     - +92.1
     - 0
     - +13.2
     - \-
     - \-
     - 5,277 (synthesized)
     - 43,884
   * - `Tile, flat synthesis with scan, placement <gldpc_tile_flat_place.rst>`_
     - placement
     - +86.9
     - 0
     - +15.2
     - \-
     - \-
     - 4,480
     - 33,101
   * - `Tile, clock tree and global route <gldpc_tile_cts_grt.rst>`_
     - global route
     - +1.4
     - 0
     - +2.7
     - 0
     - \-
     - 66% utilization
     - 35,395
   * - `Tile, detailed route <gldpc_tile_route.rst>`_
     - detailed route, stopped after iteration 12
     - \-
     - \-
     - \-
     - 0
     - 69 markers
     - \-
     - 35,395
   * - `Tile, thinner pick band, route to GDS <gldpc_tile_route.rst>`_
     - detailed route, iteration 0 (capped), GDS
     - -484.9 (6_grt)
     - -16,305.6
     - -151.3
     - 0
     - 31,572 markers
     - 68% utilization
     - 36,875
   * - `Tile, sign-off of the dirty route <gldpc_tile_signoff.rst>`_
     - sign-off
     - -576.1 (9_final)
     - -21,375.6
     - -100.9
     - \-
     - 31,572 markers
     - 4,828 (68%)
     - 36,875
   * - `Tile, second pass to global route <gldpc_tile_pass2.rst>`_
     - global route
     - +0.4
     - 0
     - +3.3
     - 0
     - \-
     - 66% utilization
     - 35,568
   * - `Tile, detailed route to zero markers <gldpc_tile_route2.rst>`_
     - detailed route, fill, GDS, sign-off
     - -42.7 (9_final)
     - -319.4
     - +3.4
     - 0
     - 0 markers
     - 4,692 (66%)
     - 35,568
   * - `Tile, routing ECO <gldpc_tile_eco.rst>`_
     - routing ECO, GDS, sign-off
     - +7.4 (sign-off)
     - 0
     - +2.0
     - 0
     - 0 (routing, DRC and LVS pass)
     - 4,692 (66%)
     - 35,568
   * - `Tile, rerouting ECO for the slow pins <gldpc_tile_reroute_eco.rst>`_
     - rerouting ECO (trials, not adopted)
     - -15.4 (flow, after swaps)
     - \-
     - -20.3
     - \-
     - 0 router markers
     - \-
     - \-
   * - `Tile, slew ECO with a partial reroute <gldpc_tile_slew_eco.rst>`_
     - slew ECO, GDS, sign-off (full run)
     - +2.6 (sign-off)
     - 0
     - +3.1
     - 0
     - 0 (routing, DRC and LVS pass)
     - 4,694 (66%)
     - 35,579
   * - `Tile, mutants after the result-register change <gldpc_tile_mutants.rst>`_
     - mutants, 24 of 30
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `Top, first synthesis <gldpc_top_synth.rst>`_
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 4,970
     - 32,842
   * - `Top, floorplan and power grid <gldpc_top_pdn.rst>`_
     - power grid
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `Top, placement <gldpc_top_place.rst>`_
     - placement
     - +62.5
     - 0
     - -14.9 (before repair)
     - \-
     - \-
     - 50% utilization with macros
     - 42,743
   * - `Top, global route trial <gldpc_top_grt.rst>`_
     - global route
     - \-
     - \-
     - \-
     - 171 edges
     - \-
     - \-
     - 42,769
   * - `Top, floorplan check and early sign-off <gldpc_top_check.rst>`_
     - checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `Top, clock tree with the tile's placed views <gldpc_top_cts.rst>`_
     - clock tree
     - +0.9
     - 0
     - -43.9
     - \-
     - \-
     - 95,135 with macros, 51%
     - 63,741
   * - `Top, global route <gldpc_top_route.rst>`_
     - global route, stopped in repair
     - -732.1
     - \-
     - -258.1
     - 53 edges
     - \-
     - \-
     - 63,741
   * - `Top, clock tree from an own trunk along the spine <gldpc_top_cts_trunk.rst>`_
     - clock tree
     - +13.9
     - 0
     - +12.6
     - \-
     - \-
     - 93,965 with macros, 50%
     - 47,612
   * - `Top, SRAM stacks centered on the spine, global route <gldpc_top_grt_stacks.rst>`_
     - global route, in hold repair
     - -35.8 (after setup repair)
     - -35.8
     - -63.5 (before hold repair)
     - 0
     - \-
     - \-
     - 47,612
   * - `Top, clock trunk against the global route <gldpc_top_grt_trunk.rst>`_
     - global route, setup repair capped, no hold repair
     - +0.3 (-328.5 before repair)
     - 0 (-13,092.5 before repair)
     - -105.4 (not repaired)
     - 0
     - \-
     - 94,053 with macros, 50% (tree)
     - 49,328
   * - `Top, trunk nodes kept off the SRAM columns <gldpc_top_trunk_inner_nodes.rst>`_
     - global route, setup and hold repaired
     - 0.0 (-251.3 before repair)
     - 0
     - +1.9 (-81.4 before repair)
     - 0
     - \-
     - 94,368 with macros, 51%
     - 51,390
   * - `Top, detailed route to zero markers <gldpc_top_route2.rst>`_
     - detailed route, fill, final, GDS
     - -44.3 (extracted)
     - -343.2
     - -25.3 (extracted)
     - 0
     - 0 router markers
     - 94,368 with macros, 51%
     - 51,390
   * - `Top, first sign-off runs on the routed top <gldpc_top_signoff.rst>`_
     - sign-off (three runs, no single verdict)
     - -44.3 (sign-off, SS)
     - \-
     - -25.3 (FF)
     - \-
     - LVS 1 short
     - \-
     - 51,416
   * - `Top, first routing ECO (stopped in detailed route) <gldpc_top_route_eco.rst>`_
     - routing ECO, detailed route iteration 1 (machine stopped)
     - -38.1 (estimates after the edits)
     - \-
     - \-
     - \-
     - 6,796 after iteration 0
     - \-
     - \-
   * - `Top, rebuild to global route on provisional tile views <gldpc_top_rebuild.rst>`_
     - global route, first pass (hold repair stalled)
     - -279.0 (before repair; +13.9 placed, +0.1 tree)
     - -13,636.2 (before repair)
     - -85.4 (before repair)
     - 0
     - \-
     - \-
     - 48,597 (tree)
   * - `Top, rebuild to global route on provisional tile views <gldpc_top_rebuild.rst>`_ (on the routed tile's views, tree mended, scan reorder mended)
     - global route (database lost to a report error after its save)
     - +13.5 at the tree; -295.7 on the guides before repair, no setup violation after it
     - -11,302.5 (before repair)
     - -102.2 before repair, -44.7 at the end of hold repair (one scan link)
     - 71 (tile-row corners)
     - \-
     - \-
     - 48,509 (tree), 50,161 (global route)
   * - `Top, rebuild to global route on provisional tile views <gldpc_top_rebuild.rst>`_ (on the tile's fixed abstract)
     - global route
     - +18.3 placed, +0.7 tree, +0.1 global route after repair (-269.1 before)
     - 0.0 (after repair)
     - -0.36 after repair, one SRAM write-data pin (-74.6 before)
     - 0
     - \-
     - \-
     - 48,466 (tree), 49,969 (global route)
   * - `Tile, rebuild from an empty build folder with far-register leaf drivers <gldpc_tile_rebuild.rst>`_
     - routing ECO (three tries), GDS, sign-off (full run)
     - +10.9 (sign-off)
     - 0
     - +0.6 (sign-off, FF)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 4,696 (66.5%)
     - 35,590
   * - `Tile, routing ECO with a second round on the extracted routes <gldpc_tile_second_round.rst>`_
     - routing ECO (two rounds), GDS, sign-off (full run)
     - +3.9 (sign-off)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 4,719 (66.9%)
     - 35,908
   * - `Top, detailed route of the rebuild and its sign-off run <gldpc_top_route3.rst>`_
     - detailed route, GDS, sign-off without the routing ECO (netlist found wrong)
     - \-18.5 (sign-off, 3 endpoints)
     - \-20.7
     - \-11.1 (sign-off, FF, 8 endpoints)
     - 0 (its global route)
     - 0 router markers; LVS clean
     - \-
     - 49,995
   * - `Top, tree leaves cut to the cluster diameter <gldpc_top_leaf_extent.rst>`_
     - global route (its detailed route was lost with the machine)
     - +0.1 (global route)
     - 0
     - \-98.0 (global route, repair stalled)
     - 0
     - \-
     - \-
     - 50,815
   * - `Tile, leaf drivers sized up in the first round <gldpc_tile_leaf_resize.rst>`_
     - routing ECO (two rounds), GDS, sign-off (full run)
     - +2.9 (sign-off)
     - 0
     - +5.9 (sign-off, FF)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 4,736 (67.1%)
     - 36,115
   * - `Top, repeaters on the clock gates' wires <gldpc_top_gate_repeaters.rst>`_
     - global route (on views of the tile's tree database)
     - +1.1 (global route)
     - 0
     - \-10.1 (global route, 10 ps margin)
     - 0
     - \-
     - \-
     - 51,162
   * - `Tile, far-register reach of 25 um <gldpc_tile_reach25.rst>`_
     - routing ECO (two rounds), GDS, sign-off (full run)
     - +5.3 (sign-off)
     - 0
     - +2.7 (sign-off, FF)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 4,776 (67.7%)
     - 36,647
   * - `Top, far branches of the tree builder <gldpc_top_branch_reach.rst>`_
     - global route on the routed tile's views, twice: before and after the far-branch repeaters
     - +2.2; +0.1 (global route)
     - 0
     - \-4.0; \-27.9 (global route, 10 ps margin)
     - 0
     - \-
     - \-
     - 51,685; 53,545
   * - `Top, clock gates by region <gldpc_top_gate_regions.rst>`_
     - B: global route on the tile's final views, detailed route, fill, final and GDS without the routing ECO; C's global route stopped with 10 overflow edges
     - \-40.6 (global route, B); \-51.3 (B's final stage, extracted)
     - \-47.9; \-211.5
     - \-0.2 (global route, B: 507 hold buffers); \-13.8 (final stage, FF)
     - 0 (B); 10 (C)
     - 0 router markers (B)
     - \-
     - 52,224 (B)
   * - `Tile and top, rebuild for the stream and reset mends <gldpc_stream_reset_rebuild.rst>`_
     - tile: routing ECO, GDS, sign-off (full run); top: detailed route, fill, final and GDS without the routing ECO, sign-off's slack, clocks and electrical checks
     - +2.9 (tile, sign-off); \-34.1 (top, global route); \-43.1 (top, sign-off before the ECO)
     - 0; \-34.1; \-350.3
     - +5.9 (tile, sign-off, FF); met at 10 ps margin (top, global route); \-8.1 (top, sign-off before the ECO, FF shift)
     - 0 (tile); 18 at 15 rounds, 0 at 25 (top)
     - 0 (tile: routing, DRC and LVS pass); 0 router markers (top)
     - 4,736 (tile)
     - 36,115 (tile); 52,028 (top)
   * - `Top, routing ECOs and sign-off of the stream and reset mends <gldpc_top_stream_reset_signoff.rst>`_
     - top: routing ECO, fill, final, GDS, sign-off (full run); second routing ECO (shift hold, slew), its fill, final, GDS and sign-off's slack, clocks and electrical checks
     - +36.2 (first ECO, sign-off); +34.7 (second ECO, sign-off)
     - 0; 0
     - \-9.3 (first ECO, sign-off, FF shift; +6.5 in func); +7.9 (FF, both modes) (second ECO, sign-off)
     - \-
     - 0 router markers after each ECO; routing, DRC and LVS pass (first ECO)
     - 7,642 (top, first ECO)
     - 52,245 (first ECO); 52,262 (second ECO)
