Top, routing ECOs and sign-off of the stream and reset mends
=============================================================

The routed top of the record "Tile and top, rebuild for the stream and reset
mends" (RTL of commit ee753ba, shift SDCs of commit b145f23) through its
routing ECO, a second routing ECO added here for the misses that the first
leaves, and the sign-off command's whole run. The tile is the one of that
record, unchanged; the top reads the copy of its final views
(``TILE_VIEWS=<build>/gldpc_top_tile_views``).

First routing ECO
-----------------

The ECO of the last session had been stopped by the end of the session in
its reroute. It ran again from the routed database:
``make gldpc_top-gds NUM_CORES=12`` (routing ECO, fill, final stage, GDS).

.. list-table::
   :header-rows: 1

   * - Step (the stage's own estimate on the extracted routes)
     - Setup (ps)
     - Hold (ps)
     - Slew
   * - routed, before the edits
     - -43.1
     - -7.7
     - 22 pins over 320 ps, worst 402.3 ps
   * - signal rounds (88, 26 and 13 drivers moved or sized up), 103 repair
       buffers on 109 nets, 28 hold buffers; 311 cells, 613 nets rerouted
     - -43.1
     - +8.0
     - 0 on the estimate
   * - after the reroute, extracted
     - -38.4
     - +6.5
     - 2 pins over
   * - SLVT swaps: 6 slow-net drivers, setup rounds of 420 and 93 cells, 38
       taken back for hold (481 in all)
     - +35.6
     - +6.5
     - (not repaired by swaps)

The reroute took 4 iterations after the first pass (38 min of the stage's
2,814 s, 29.7 GB at its peak) and left zero markers. The final stage reads
setup +36.2 ps at SS with 52,245 cells, 1,122 of them SLVT (2.1%).

Sign-off of the first ECO's database
------------------------------------

``signoff run signoff/gldpc_top.toml --record -j 8`` (signoff 1.6d,
build/signoff/gldpc_top, 5,393 s): SIGNOFF FAIL with 24 checks passed.

.. code-block:: text

   PASS  lock, size, structure, design, equiv, bench, coverage, gatesim, crossings, mutants, rtl,
         power, placement, lvs, parasitics, corners, grid, drc, constrained, exceptions, sdc, macros,
         routing, goals
   OPEN  slack        41 of 42 items passed
           fail hold/shift/FF: -0.00927 ns, rst_n to u_out_buffer/reset$_DFF_P_/D; 1 of 24167 endpoints
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 2 pins over; worst u_east/u_lane3/u_read_gate/u_icg/SE 0.359 ns (at most 0.32),
                u_station1/u_extrinsic_rotator/place32621/A 0.3228 ns; TT and FF: the first pin, 0.3436 and
                0.3362 ns; the same in shift
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 2.0113 % (at most 2), 14.1 mV at clk_branch_repeater_64_1 (42.552, 112.86)
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row gldpc_top:clocks:*: remove the row
   OPEN  levels       gldpc_tile: build/signoff/gldpc_tile/report.json says OPEN

Before the run, an ``--only equiv,rtl,gatesim`` run on the database before
the ECO (build/signoff/top_equiv_s14) passed all three and failed only on
their pending rows, from the top of commit 1cb5e53, whose scan reorder had
broken three chains' exits. Those rows, and the power and IR rows that
followed from them, were taken off the list ahead of the whole run.

Figures of the run: setup +36.2 ps at SS (+135.0 TT, +182.3 FF), hold
+7.8 ps at SS, +6.7 TT and +6.5 FF in func; in shift +7.8 ps at SS, +0.0 ps
at TT and -9.3 ps at FF, all three on the path from rst_n through the reset
synchronizer's bypass to u_out_buffer/reset. The port registers lie within
35.9 ps of their mean at SS, 38.9 TT and 43.5 FF (limit 47.05; 56.6 ps before
the ECO), the worst clock pin has 40.7 ps of slew at TT, and the in_valid to
in_ready path has +62.1 ps at SS. Power 246.8 mW on the workload at TT (197.1
of it the SRAMs). VSS drops 1.86%.

The IR miss is local. Of 2,955,829 VDD nodes, 7 lie over 2%, all on the M1
rail of one row (y = 112.86 um) between x = 42.55 and 43.15 um, where the
row ends at the west SRAM column. Two clock repeaters of a macro crossing
(clk_branch_repeater_63_1 and _64_1) stand abutted at that end, and the
rail's drop rises from 1.73% at x = 40 um to 2.01% at its end; the
neighbouring rows end at 1.2 to 1.8%. The repeaters draw their current
along the last 3 um of a rail fed from one side only.

Own checks on the same databases (``make scan-top flat-timing targets
NUM_CORES=4``, with the top's stages pointed at the tile view copy):

.. code-block:: text

   check_scan_shift: PASS gldpc_top: 33 chains, 45889 flops, 45 to 1433 a chain
   flat_timing: func slow: PASS, setup 33.5 ps (TNS 0.0), hold 7.8 ps
   flat_timing: func typical: PASS, setup 135.0 ps (TNS 0.0), hold 6.7 ps
   flat_timing: func fast: PASS, setup 182.3 ps (TNS 0.0), hold 3.4 ps
   flat_timing: shift_slow_views: error: constraints: Warning 1521: propagated logic value 1 differs
                from constraint value of 0 on pin u_station5/u_read_gate/u_icg/SE.

The flat timing sessions in shift stopped on the timer's warning that the
shift SDC's case value 0 on each clock gate's SE pin overrides the 1 that
scan_en propagates there, which the SDC means. The script now takes exactly
those warnings, on the SE pin of an ICG cell, as expected (it reports their
count: 38 at the top on the tile views, 118 flat), and fails on any other.
With a copy of the shift SDC that also holds a scan flop's SE at 0
(build/flat_timing/bad_sdc), the session fails on it as it should. In shift
the flat run then gives (build/flat_timing/shift_s14):

.. code-block:: text

   flat_timing: shift slow: PASS, setup 7236.0 ps (TNS 0.0), hold 7.8 ps (TNS 0.0)
   flat_timing: shift typical: FAIL, setup 7401.3 ps (TNS 0.0), hold -0.9 ps (TNS -0.9)
   flat_timing: shift fast: FAIL, setup 7498.9 ps (TNS 0.0), hold -8.6 ps (TNS -8.6)

The shift misses are sign-off's path (rst_n to u_out_buffer/reset). Flat
minus the views: 0.0 ps on every worst slack but setup at SS in func
(-2.7 ps) and hold at FF in func (-3.1 ps). Paths into the tiles are 18.0
to 47.5 ps worse flat in setup and up to 4.1 ps in hold, paths out of them
3.4 to 5.9 ps in setup and 5.2 to 9.3 ps in hold, all met.
``make targets`` did not run, since make stopped at the failed flat timing.

The tile's mutants, tried again
-------------------------------

``signoff run signoff/gldpc_tile.toml --only mutants -j 2 --out
build/signoff/tile_mutants_s14`` (signoff 1.6d): 24 of 30 caught, with the
same six survivors (0, 2, 7, 13, 28, 31), and 2 others proved equivalent.

Second routing ECO
------------------

The first ECO repairs hold under the functional SDC with scan_en released,
where scan_mode stays at 0, so the shift-only path from rst_n through the
reset synchronizer's bypass is never repaired. Its reroute also left the two
slow pins above. A new stage, ``7_route_eco2`` (flow/gldpc_top/route_eco2.tcl),
opens the first ECO's database with the shift SDC and its extracted routes,
repairs slew and then hold in shift, legalizes only the new and resized
cells, reroutes only the nets that they touch, and times the result under
the functional SDC in a session of its own. Filling now starts from it.
Two starts at four threads, while the sign-off run was going, were stopped
by a memory guard at the detailed route's first pass (available memory
under 2 GB); it then ran alone at 12 threads.

First form, with the timer's own repairs (repair_design with the level's
10% slew margin, repair_timing -hold with its 8 ps margin), 2,871 s:

.. list-table::
   :header-rows: 1

   * - On the stage's extraction
     - Before
     - After
   * - hold in shift
     - -14.2 ps (u_out_buffer/reset)
     - +7.0 ps
   * - setup in func
     - +35.6 ps (first ECO's stage)
     - -8.4 ps (TNS -22.1), out_ready to u_out_buffer/out_data[14]
   * - slew
     - 359.0 and 322.8 ps
     - 359.0 ps on the clock gate's SE pin

repair_design buffered 13 nets (2 buffers) but left the SE branch, which
runs 205 um from its driver, as it was. Hold repair in shift found 14
endpoints and put an HB4xp67 (84.7 ps at SS) on the out_ready input, which
the functional paths into u_out_buffer's data registers share, so
functional setup failed. This form was not kept.

Second form (the committed stage), 3,043 s, 29.4 GB:

* A load pin still over 320 ps after repair_design gets a BUFx4f of its own
  halfway between its driver and itself: one pin, the SE of
  u_east/u_lane3/u_read_gate's gate, buffered at (569.1, 113.1) um.
* Hold in shift is mended by a delay cell at each endpoint's own input,
  and only where the functional setup slack at that endpoint, read in a
  session with the functional SDC, leaves at least twice the shortfall
  above the 25 ps setup margin. All 14 endpoints qualified (functional
  setup 109.2 to 787.3 ps): u_out_buffer/reset got an HB3xp67 (-14.2 to
  +11.4 ps in shift, 59.1 ps added at SS), the other 13 an HB1xp67 (21.5 to
  80.4 ps added at SS).
* 17 cells new or resized, 34 nets rerouted; the detailed route went from
  468 to 0 markers in four passes.

On its own extraction: hold in shift +7.9 ps, setup in func +34.7 ps (TNS 0),
hold in func +7.9 ps, no pin over the slew bound; 52,262 cells, 1,122 SLVT
(2.1%). The final stage reads the same setup.

The procedures for legalization and the reroute repeat those of the common
routing ECO, so that the tile's ECO stage and its stamp stay unchanged; the
two can share one file at the tile's next rebuild.

Sign-off of the second ECO's database
-------------------------------------

``signoff run signoff/gldpc_top.toml --only slack,clocks,electrical,equiv,gatesim,lvs,power,ir,placement
-j 12 --out build/signoff/top_eco2`` (signoff 1.6d):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  placement    4 of 4 items passed
   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row gldpc_top:electrical:slew/*: remove the row
   FAIL  slack        42 of 43 items passed
           fail pending/*: nothing fails under the pending row gldpc_top:slack:*: remove the row
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 2.0113 % (at most 2), 14.1 mV at clk_branch_repeater_64_1 (42.552, 112.86)

Slack and electrical pass on every item of their own; each failed only on
its pending row, which this commit removes. Worst slacks (each mode and
corner's worst endpoint, from the run's timing tables): setup +34.7 ps at SS
(u_east/u_lane3/channel_rows[142]), +134.9 TT, +182.2 FF in func; hold
+8.3 ps at SS, +8.8 TT, +7.9 FF, the same in both modes.

Not run on this database: drc, routing, macros, grid, constrained, sdc,
exceptions and the function checks, whose inputs the ECO does not change
but for the layout; the whole run with ``--record`` is still to be made,
and runs/signoff.csv holds the first ECO's figures. The detailed route of
the stage ended with zero markers.

Own checks on the same databases (``make scan-top flat-timing targets
NUM_CORES=3``):

.. code-block:: text

   check_scan_shift: PASS gldpc_top: 33 chains, 45889 flops, 45 to 1433 a chain
   flat_timing: func slow: PASS, setup 33.5 ps (TNS 0.0), hold 8.3 ps (TNS 0.0)
   flat_timing: func typical: PASS, setup 134.9 ps (TNS 0.0), hold 8.8 ps (TNS 0.0)
   flat_timing: func fast: PASS, setup 182.2 ps (TNS 0.0), hold 3.4 ps (TNS 0.0)
   flat_timing: shift slow: PASS, setup 7236.6 ps (TNS 0.0), hold 8.3 ps (TNS 0.0)
   flat_timing: shift typical: PASS, setup 7401.3 ps (TNS 0.0), hold 8.8 ps (TNS 0.0)
   flat_timing: shift fast: PASS, setup 7498.6 ps (TNS 0.0), hold 3.4 ps (TNS 0.0)
   check_targets: cells/engine  FAIL 341208 = 52288 own + 8 x 36115 tile, +51.6% against 225000 (within 10%)
   check_targets: FAIL (1 items)   (every other item passes: Vt mix 2.1% top and 1.5% tile, placement, scan, clock gates, supply mesh)

Flat minus the views: setup -1.1 ps at SS in func, hold -4.5 ps at FF, 0.0
elsewhere; paths into the tiles 18.0 to 47.5 ps worse flat in setup and 6.4
to 13.2 ps in hold, met. The flow's count of the top's core cells is 52,262;
check_targets counts 52,288.

What is still open
------------------

The whole sign-off run on the second ECO's database; the VDD drop at the
west SRAM column's row end, whose mend (a placement rule for the repeaters
of a macro crossing, or a supply feed at the column's edge) needs the top's
tree or power grid built again; the tile's open items, which keep the
top's levels check open; the engine's cell total.
