Top, detailed route to zero markers
===================================

The top's global route of the record "Top, trunk nodes kept off the SRAM
columns" (commit a36d909) went through detailed route, fill and the final
stage at ten threads, beside other jobs:

::

   make NUM_CORES=10 TILE_VIEWS=$PWD/build/gldpc_top_tile_views build/gldpc_top/7_route.odb

The tile's views in that snapshot are the ones from before the tile's slew
ECO (record "Tile, slew ECO with a partial reroute"). The ECO left the tile's
LEF byte-identical and changed its Liberty views. The top's stages ran on the
snapshot, and its sign-off reads the tile's current views.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Markers
     - 28,101
     - 6,606
     - 5,203
     - 524
     - 59
     - 5
     - 2
     - 2
     - 0
   * - Time (min)
     - 63.0
     - 81.9
     - 27.9
     - 18.9
     - 6.1
     - 2.9
     - 0.2
     - 0.2
     - 3.6

::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2221133 um.
   Total number of vias = 746453.
   7_route: 12612.24 s elapsed, 25521076 kB peak

The stage took 3 h 30 min. Most of it went into the first two iterations,
which visit the whole die. Iteration 0 took 63 minutes at ten threads against
62 at eight in the earlier run.

Final stage
-----------

The first final stage stopped in OpenSTA's SPEF reader:

::

   [ERROR STA-1670] build/gldpc_top/9_final.spef line 43775, syntax error

   *43761 clkbuf_leaf_12_u_west\_u_lane1\_read_clk_clock_delay_99_clock_delay_387_net

The tree stage names its delay buffers after the tree buffer that they
follow, with each slash mapped to an underscore. A tree buffer's name holds
an escaped slash (``u_west\/u_lane1\/read_clk``), so 588 delay buffers and
their nets kept a backslash before the underscore. The top now has its own
final stage (``flow/gldpc_top/final.tcl``) that drops that backslash from
instance and net names before the database is saved, and refuses a name that
is already taken. The names in the tree stage itself are left as they are,
since changing them would rerun every stage from the tree on.

On the extracted routes, the final stage reads:

::

   final: 588 names without their backslash
   worst slack max -44.3
   tns max -343.2
   cells: 51390, 189 SLVT (0.4%, limit 25%)
   u_west/u_lane0/extrinsic_wdata[62]$_DFF_P_ to u_west/u_exta_sram0/u_macro (wd_in[62])   -25.3 (hold)

The worst setup path runs from ``u_east/u_lane2`` to ``u_station4`` across
the spine. Its launch register drives three BUFx3 repair buffers in a row
with a 252 ps slew at its own output, and its leaf buffer
(``clkbuf_leaf_16_u_east/u_lane2/read_clk``, 19 loads) takes 105.8 ps. The
worst hold path ends at an SRAM's write data. The SRAM's own clock driver
takes 115.4 ps at the fast corner on its routed net, against the SRAM's hold
time of 50 ps.

Both are for a routing ECO on this database: threshold-voltage swaps for
setup, where the top has 0.4% SLVT against a limit of 25%, and hold buffers
at the SRAM inputs with a reroute of their nets, as in the tile's ECO stage.
Neither was run.

The stream-out merged the tile's GDS, left the SRAM cell empty as allowed,
and reported no orphan cell.

The routed top (``9_final``, north up; the M8 and M9 mesh covers most of
it, the tiles' M7 straps show as the grey blocks):

.. image:: gldpc_top_final.png
