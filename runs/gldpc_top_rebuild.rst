Top, rebuild to global route on provisional tile views
======================================================

The top was rebuilt from synthesis on an empty build folder, with the
changes that the first routed top called for (commits 3deccf1 to c74d35e):
placement buffers scan_mode and bounds fanout at 32 with a 20 ps slew
margin, the scan stitch keeps each tile at the start of its chain, and the
tile's abstract is read from the floorplan on. The tile was being rebuilt at
the same time, so the top ran on provisional views written from the tile's
clock-tree database (``make gldpc_tile-views gldpc_tile_view_source=5_cts``,
then ``make gldpc_top-tile-snapshot``), at six threads:
``make gldpc_top-grt TILE_VIEWS=$PWD/build/gldpc_top_tile_views
NUM_CORES=6``. Such views give the tile's clock insertion from its estimated
tree (220.3 ps at SS) and no routed parasitics, so the top's timing here is a
first estimate, and the top must be built again on the routed tile's views.

Provisional abstract
--------------------

An abstract written from the tile's clock-tree database covers only what
that database holds: its obstructions ended at y = 53.753 um, where the
routed tile's reach 54.797 um of its 54.810 um height. The first routed top
was laid against such an abstract and shorted into a tile there (record "Top,
first sign-off runs on the routed top"). Two versions of the provisional
abstract were tried:

.. list-table::
   :header-rows: 1

   * - Obstructions
     - Global route, first pass (15 extra rounds)
   * - The whole outline, 0 to 136.944 by 0 to 54.810 um
     - 67 overflow edges (M2 16, M3 24, M5 14, M6 7, M4 3, M7 3), all at the
       corners of the tile rows beside the end zones (x = 135 to 136 and 711
       to 716 um, y = 53 to 56 um), where the 1 um strips beside each tile
       were taken away; setup -440.9 ps and hold -74.4 ps before repair. The
       stage was stopped.
   * - The outline's full height, and the cells' width plus two M6 pitches
       (0.952 to 135.992 um; the routed tile's reach 1.039 to 135.887)
     - 0 overflow; setup -279.0 ps, TNS -13,636 ps and hold -85.4 ps before
       repair (the first routed top: -251.3 and -81.4)

The second is in ``flow/scripts/views.tcl`` for any view from an unrouted
database (commit 0e010cd).

Placement and clock tree
------------------------

.. code-block:: text

   [INFO RSZ-0035] Found 289 fanout violations.
   [INFO RSZ-0038] Inserted 1670 buffers in 335 nets.
   worst slack max 13.9                  (placement, SS)
   cells: 44146, 6 SLVT (0.0%, limit 25%)
   cts: slow clk registers 8710, arrivals 486.7 to 542.0 ps, mean 507.5, spread 55.4 ps
   cts: slow port registers 212, farthest from the mean +21.4 ps
   cts: 2855 cells added by hold repair
   worst slack max 0.1                   (clock tree, after repair)
   cells: 48597, 146 SLVT (0.3%, limit 25%)

The fanout bound took 1,670 buffers in 335 nets; the first top had 42,715
cells after placement. In the tree stage the tiles u_tile1 and u_tile5 came
-51.9 and -51.4 ps from the register mean once their insertion is counted
(the other six within 8 ps): the last round of hanging left those two pins
47 ps before their goal and found no later net within reach. The SRAMs sit
49.5 to 120.2 ps before the mean against a lead of 90 ps.

Scan stitch and equivalence
---------------------------

With the new stitch the placed top passes the sign-off command's equivalence
and RTL comparison (``signoff run`` on a copy of the configuration whose
database is ``4_place.odb``, ``--only equiv,rtl``, out folder
``build/signoff/top_place_s7``): equiv 6 of 6 and rtl 6 of 6, both "compared
only with scan_en = 0, scan_mode = 0", the scan outputs not compared. The
first routed top had failed both on the 32 tile scan inputs and left 77
registers unproved.

Global route and its repair
---------------------------

In the first run with the second abstract, hold repair on the guides (1,095
endpoints) reached its final total of -245.8 ps by pass 550 and then looped
without progress on one SRAM read bit, ``u_out_buffer/slot1[255]`` at
-35.0 ps, for over 400 passes. OpenROAD's hold repair goes on while a pass inserts any
buffer; why these passes changed neither the worst slack nor the total was
not traced. The stage was stopped, and the repair is now capped at 600
passes (commit c74d35e). The path at the clock tree's estimate (slow
corner): the SRAM is clocked at 510.0 ps and the register at 631.8 ps, 121.8
ps apart (the SRAM lead of 90 ps and the output buffer's gated branch), so
the read data's hold margin rests on the SRAM's own clock-to-output.

The second run, with the cap, went through its repairs and reports. Its
own lines:

.. code-block:: text

   [INFO RSZ-0038] Inserted 567 buffers in 349 nets.        (slew repair on the guides)
   [WARNING RSZ-0062] Unable to repair all setup violations. (150 iterations)
   [INFO RSZ-0046] Found 1095 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 30 hold buffers.
   [INFO RSZ-0038] Inserted 19 buffers in 13 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO ANT-0002] Found 0 net violations.
   worst slack max 1.3, hold -35.0 ps (stage report), 0 overflow
   cells: 50263, 221 SLVT (0.4%, limit 25%)
   6_grt: 6758.21 s elapsed, 3872864 kB peak

The hold repair went on past the cap for over 1,000 steps: OpenROAD checks
the cap only between sweeps over all failing endpoints, and the sweep under
way was long. The database was then lost: after its last report the session
read on past the old end of its script, which had been edited while the
stage ran (a comment grew by two lines), failed on the fragment
``rts/6_grt_antennas.rpt``, and make deleted ``6_grt.odb`` for the failed
recipe. OpenROAD reads a script as it runs, so a stage's scripts must not be
edited while it runs.

The routed tile's views were ready by then (its LEF the same as the last
pass's, byte for byte), so the top is being built again from synthesis on
them (``make gldpc_top-grt TILE_VIEWS=$PWD/build/gldpc_top_tile_views
NUM_CORES=6``, on the scripts of commit 798ca88).

On the routed tile's views, placement gave setup +4.6 ps at SS and 44,181
cells (281 fanout violations repaired), against +13.9 ps and 44,146 on the
provisional views.

The tree on those views (tile insertion 201.3 ps at SS, against 220.3 ps on
the provisional views) gave setup +10.6 ps after repair and 49,695 cells,
register spread 45.0 ps and port registers within 18.6 ps at SS. The tiles'
clock pins came out worse balanced: u_tile1 and u_tile5 +68.7 and +68.5 ps
after the register mean (with their insertion), u_tile2 and u_tile6 -48.2
and -47.7 ps, the other four within 16 ps; the hanging rounds ended with
pins -44.0 to +73.4 ps from their goals and no buffer left to move. This is
the next thing to mend in the tree stage before the top's global route.

Tree with the tiles balanced
----------------------------

The tree stage's log and a probe of its database (the trunk's nets within
120 um of each tile clock pin, with their drivers' arrivals at SS) gave the
cause: within reach of u_tile1 and u_tile5 the trunk offers nets at about
195 ps and 366 ps and none between, and within reach of u_tile2 and u_tile6
nets at about 193 ps and 366 ps. The goal at a tile's pin is the register
mean less the tile's insertion, about 307 ps, and the two buffers of the
hung pin with their wire take about 97 ps. The hanging rounds chose the net
nearest the target on either side, and a net too late cannot be made up.

Commit 4c29d7b: a net later than the target counts three times its
lateness, so that the choice falls on the earlier net, and a hung pin still
early by more than the tolerance after the rounds gets BUFx2 delay buffers
ahead of its own buffer, one for each 20 ps step. The same rule serves the
clock gates (32 pins) and the SRAMs. The tree stage ran again from the
placed database at eight threads (``make gldpc_top-cts
TILE_VIEWS=$PWD/build/gldpc_top_tile_views NUM_CORES=8``; earlier stages
unchanged):

.. code-block:: text

   cts: 12 delay buffers ahead of early pins, 32 pins -10.4 to +31.7 ps from their goals   (clock gates)
   cts: 11 delay buffers ahead of early pins, 25 pins -12.7 to +16.7 ps from their goals   (SRAMs, tiles)
   cts: slow clk registers 8710, arrivals 487.9 to 536.3 ps, mean 508.0, spread 48.4 ps
   cts: slow port registers 212, farthest from the mean +16.0 ps
   cts: slow macro clock pins from the mean (tiles with insertion): u_tile0 -8.0, u_tile1 -16.4,
        u_tile2 -11.8, u_tile3 -11.2, u_tile4 -7.6, u_tile5 -15.8, u_tile6 -10.7, u_tile7 -10.8, ...
   cts: fast ... u_tile0 +2.2, u_tile1 -7.9, u_tile2 -5.7, u_tile3 -0.2, u_tile4 +2.5,
        u_tile5 -7.5, u_tile6 -5.0, u_tile7 +0.1, ...
   cts: 2686 cells added by hold repair
   worst slack max 3.0
   cells: 48491, 137 SLVT (0.3%, limit 25%)
   5_cts: 875.43 s elapsed, 1839780 kB peak

The tiles now sit 7.6 to 16.4 ps before the register mean at SS and within
8 ps of it at FF (48.2 to 68.7 ps off before). The SRAMs came 74.9 to
101.0 ps before the mean at SS against the lead of 90 ps (48.1 to 102.9
before); u_east/u_hd_sram, whose read data held the stalled hold repair, is
the latest at -74.9 ps.

Scan chains closed into loops by the tree stage
-----------------------------------------------

The global route on that tree (eight threads) warned ``RSZ-0104 Net
scan_in[9] only has one pin`` for 32 of the 33 scan input ports. A probe
of the tree database showed each of those ports without a load and each
tile's scan inputs driven by top flops (``u_tile0/scan_in[0]`` by
``u_west/u_lane1/channel_rows[46]``), while the tile's scan outputs still
fed the first top flop of their chain: every chain through a tile was a
loop. The cause is the tree stage's reorder of the scan chains by clock
branch, written for the earlier stitch that put the tile at the end of its
chain: it took the tile's scan input as the chain's exit. Since the stitch
keeps the tile at the start of its chain (commit 3475dcf), the exit is the
scan output port's side. The placed top, on which equiv and rtl passed 6/6
(``build/signoff/top_place_s7``), predates the reorder, and those checks
compare with scan_en and scan_mode at 0, where the chains carry no data; the
warning was in the log of the lost global route of the first rebuild too
(78 lines) and was not read then. Scan shift (``make scan-top``) and the
sign-off's equivalence of the tiles' scan pins would have failed on the
routed top.

The global route was stopped during its hold repair (setup had gone from
-353.9 ps before repair to -97.9 ps, hold to -1.4 ps on one endpoint). The
reorder now follows the chain from the tile's scan output to the pin ahead
of the scan output port, checks that the first flop is fed by the tile, and
the stage stops if any scan input port is left without a load.

The tree stage ran again with the reorder mended (commit 704f147, eight
threads): the clock figures as above, setup +13.5 ps after repair, 48,509
cells, 2,690 hold buffers. The last flop of each chain now drives a scan
output port, so the port registers include them: farthest from the mean
+28.3 ps at SS and +39.6 ps at FF (``u_east/hd_wdata[48]``, the last flop
of a chain). The project's shift check on the tree database's netlist,
with the routed tile's netlist and chain file (``check_scan_shift.py
--netlist`` of ``5_cts`` written by ``write_verilog``, ``--block`` of the
tile's ``9_final.v``), passes all 33 chains, 45,889 flops, 45 to 1,433 a
chain.

Global route on the mended tree
-------------------------------

``make gldpc_top-grt TILE_VIEWS=$PWD/build/gldpc_top_tile_views
NUM_CORES=8`` on the tree of commit 704f147. Its own lines:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M3   ...   0 /  1 /  2
   M4   ...   2 /  0 / 67
   M6   ...   1 /  0 /  1
   M7   ...   0 /  1 /  1
   Total      3 /  2 / 71
   worst slack max -295.7
   worst slack min -102.2
   tns max -11302.5
   [INFO RSZ-0038] Inserted 762 buffers in 442 nets.          (slew, on the guides)
   final | ... | -378.555 | -8187.1 | -471.2 | 3 | u_east/u_lane3/channel_rows\[20\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.  (150 iterations)
   [INFO RSZ-0046] Found 767 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 762 hold buffers.
   [INFO RSZ-0038] Inserted 105 buffers in 59 nets.
   [INFO RSZ-0098] No setup violations found                  (second setup repair)
   [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
   [INFO ANT-0002] Found 0 net violations.
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
   6_grt: 9211.58 s elapsed, 3780552 kB peak
   make: *** Deleting file 'build/gldpc_top/6_grt.odb'

* Overflow: 71 edges at five places, all at the corners of the tile rows
  beside the end zones (x = 711.9 to 713.1 um, y = 54.7 to 56.4 um, and
  x = 136.8, y = 54.2 um), where the lanes' nets turn from the end zone
  into the spine. The provisional abstract of the first rebuild, which
  covered the tile's full height, gave none there.
* Setup: the worst paths run from a lane's SRAM read data through its
  transposer and OR gate (``u_east/u_lane3/_2163_``, an OR2x2 at x = 813 um
  driving 54.5 fF with 346 ps of slew) and four placement buffers to its
  ``channel_rows`` register near x = 400 um, in the middle of the spine
  where its loads are. The first setup repair ended at -378.6 ps on three
  such endpoints; after the hold buffers and the incremental route the
  second found no violation, as in the first rebuild.
* Hold: the repair brought 767 endpoints to one, the scan link into
  ``u_west/u_lane1/channel_rows[24]`` at -44.7 ps, on which it then went on
  for some 400 steps without progress, as on the SRAM read bit of the first
  rebuild; the cap ended it at the end of its sweep.
* The stage saved its database and guides, then stopped in its own
  reports: the antenna repair, with no diode cell in the platform, left the
  router without its routes, and ``estimate_parasitics -global_routing``
  failed (EST-0005). make deleted ``6_grt.odb`` for the failed recipe. The
  reports now come ahead of the antenna repair.

The congestion map drawn from the saved guides (``congestion_map.py``) shows
the spine's two edges, where the tiles' pins are, and the end zones' pin
channels as the busiest places, with the corners above.

Rebuild on the tile's stable abstract
-------------------------------------

The tile's second ECO round moved its abstract's top edge again (record
"Tile, routing ECO with a second round on the extracted routes"), and the
views stage now writes one abstract from any source, the provisional one's
shape. The top is being built again from synthesis on it (``make
gldpc_tile-views``, ``make gldpc_top-tile-snapshot``, then ``make
gldpc_top-grt TILE_VIEWS=$PWD/build/gldpc_top_tile_views NUM_CORES=12``),
with the report order mended; its results are not in this record.

On the fixed abstract (twelve threads, scripts of commit 42fd47b; tile
views of the record "Tile, routing ECO with a second round on the extracted
routes", tile insertion 210.0 ps at SS): placement +18.3 ps at SS (277
fanout violations repaired with 1,693 buffers); tree +0.7 ps after repair,
48,466 cells, 2,688 hold buffers, register arrivals 483.0 to 548.7 ps at SS
(spread 65.7 ps, one late leaf group at 546.7 ps), port registers within
15.5 ps of the mean, tiles -14.7 to -0.4 ps at SS and -3.6 to +7.8 ps at
FF from the mean with their insertion. Its global route (82 minutes at
twelve threads):

.. code-block:: text

   Total         16179839       3934792           24.32%             0 /  0 /  0
   worst slack max -269.1
   worst slack min -74.6                                      (before repair)
   final | ... | -62.551 | -6634.6 | -64.7 | 2 | u_west/u_lane1/channel_rows\[242\]$_DFF_P_/D
   [INFO RSZ-0046] Found 751 endpoints with hold violations.
   final | 1 | 121 | 0 | +0.1% | -0.356 | -0.356 | u_west/u_ch0_sram0/u_macro/wd_in[207]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0094] Found 9 endpoints with setup violations.    (second setup repair)
   worst slack max 0.1
   tns max 0.0
   cells: 49969, 528 SLVT (1.1%, limit 25%)
   [INFO ANT-0002] Found 0 net violations.
   6_grt: 4918.02 s elapsed, 3820108 kB peak

No overflow: the corners of the tile rows, which held all 71 edges on the
shape-drawn abstract, route on the fixed one, as on the provisional views
of the first rebuild. Setup +0.1 ps at SS after the repairs; hold repair
left one SRAM write-data pin at -0.36 ps and again went on for some 400
steps on it until its cap. The database and guides are saved
(``6_grt.odb``), for the detailed route of the next pass.
