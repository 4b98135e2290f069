Top, first routing ECO (stopped in detailed route)
==================================================

The routed top of the record "Top, detailed route to zero markers" went into
the common routing ECO stage (``flow/scripts/route_eco.tcl``, commit 8c4cd17,
with the top's prepare session ``flow/gldpc_top/route_eco_prepare.tcl``) at
eight threads, against the tile's views after its slew ECO:
``make gldpc_top-route-eco NUM_CORES=8
TILE_VIEWS=$PWD/build/gldpc_top_tile_views -o build/gldpc_top/7_route.odb``.
The machine stopped during the second iteration of its detailed route, so
no ``7_route_eco`` database was written. The figures below are the stage
log's own lines up to that point.

Prepare session
---------------

* 588 delay-buffer names holding ``\_`` renamed (the names that stopped
  OpenSTA's SPEF reader in the final stage), and the route guides renamed to
  match.
* The eight tiles' master compared with the tile's current abstract: only the
  obstructions differed (M1 to M6 and the implants at x 1.080 to 135.864,
  y 0 to 53.753 um in the database, against 1.039 to 135.887, 0 to 54.797 in
  the final LEF). The tiles were moved to a stand-in master, the old library
  dropped, the current LEF read and the tiles moved back. A DEF round trip
  had been tried first and was dropped: it flattens the hierarchy, and the
  SPEF's names no longer resolve.

Edits, on the extracted routes
------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Extracted timing before the edits
     - setup -44.3 ps SS, hold -25.3 ps FF (as in sign-off)
   * - Clock leaves
     - 205 registers moved to a nearer leaf of their own clock gate
   * - Signal slew, three rounds
     - 86, 19 and 1 drivers moved or sized up; setup -38.1 ps on the
       estimates of the edited nets
   * - repair_design, 10 ps slew margin
     - 122 slew and 1 capacitance violations; 12 cells resized, 111
       buffers in 118 nets
   * - Hold repair, 8 ps margin
     - 263 endpoints, 75 hold buffers
   * - Legalization and reroute
     - 448 cells new, resized or moved; 986 nets lost their wires
   * - Detailed route, iteration 0
     - 6,796 violations, 65 min, 27.8 GB peak

The worst slews before the edits were the scan_mode net (a BUFx4 port buffer
at the south edge driving 9 loads over 440 um, 1.18 ns at the reset
synchronizer's bypass) and one station's rotator select net (a BUFx10 driving
123 pins). The port-buffer rule of the stage keeps input ports' buffers in
place, so the first was left to repair_design. The shift-mode removal miss
(-90.7 ps from rst_n into the reset synchronizer) was not addressed by this
stage.

What it decided
---------------

* The ECO on this database needs about three hours at eight threads (prepare
  and extraction 10 min, edits 10 min, the first router iteration 65 min),
  too long to repeat as a trial. The causes of the slews are taken upstream
  instead (commit 3deccf1): placement now buffers scan_mode and bounds
  fanout at 32 with a 20 ps slew margin, and the shift-mode removal check on
  the reset synchronizer's clear is cut with a proof that the bypass masks it.
* The old abstract in the database is avoidable: views from an unrouted
  tile now obstruct the whole outline (commit 4a68a07), so a top built on
  them leaves the routed tile's edge free.
