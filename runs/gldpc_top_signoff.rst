Top, first sign-off runs on the routed top
==========================================

The routed top of the record "Top, detailed route to zero markers" (commit
687bc9d) went through the sign-off command (signoff 1.6d) in three runs on
the same database, views and GDS, with the tile's views and GDS after its
slew ECO:

.. list-table::
   :header-rows: 1

   * - Run (out folder)
     - Checks
     - Settings
   * - ``build/signoff/gldpc_top_s5_function``
     - lock, design, bench, coverage, mutants (started while the top was in
       detailed route, since they read only the RTL and benches)
     - commit a36d909
   * - ``build/signoff/gldpc_top_s5_layout``
     - every other check
     - commit 687bc9d
   * - ``build/signoff/gldpc_top_s5_fix``, ``..._crossings``
     - structure, equiv and crossings again after the settings below
     - commits dc6b62f, 50f7ff8

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Lines
   * - lock, design, bench, coverage
     - pass
     - coverage 100% of lines, 99.5% of branches
   * - mutants
     - pass
     - 28 of 30 caught, control 15 of 20
   * - size, gatesim, placement, grid
     - pass
     - gate-level simulation 18 of 18
   * - structure
     - fail, then pass
     - 19 constant outputs and 6 unread inputs of the AHB-Lite slave, which
       the interface defines, were not listed; listed, the check passes
   * - equiv
     - fail
     - 32 of 6,681 macro inputs differ: the tiles' scan inputs, which scan
       stitching feeds from the top's clk registers (a 'tool:' pending row,
       since ``[[inserted]]`` takes only the top's own ports)
   * - rtl
     - fail
     - the same 32 scan inputs, and 77 of 8,756 registers not proved (76
       unmatched, 10 undecided adder bits, ``read_rotation`` reported as
       differing), not yet investigated
   * - crossings
     - fail, then pass
     - 29 crossings had no entry; with the handshake, reset and held-data
       entries the check passes, 7 of 7

Own checks on the routed levels
-------------------------------

These ran from the Makefile on the same databases, with the top's stages
pointed at the snapshot of the tile's views (``TILE_VIEWS``):

::

   check_scan_shift: PASS gldpc_top: 33 chains, 45889 flops, 45 to 1433 a chain
   check_targets: cells/engine  FAIL 336048 = 51416 own + 8 x 35579 tile, +49.4% against 225000 (within 10%)
   check_targets: FAIL (1 items)       (every other item passes: Vt mix 0.4% top and 1.4% tile, scan, clock gates, supply mesh)
   flat_timing: func slow: FAIL, setup -44.3 ps (TNS -343.2), hold -8.6 ps (TNS -10.5)
   flat_timing: func fast: FAIL, setup 230.8 ps (TNS 0.0), hold -25.3 ps (TNS -224.0)
   flat_timing: shift slow: FAIL, setup 7300.2 ps (TNS 0.0), hold -87.4 ps (TNS -174.6)

Flat timing, with both netlists and each tile copy's SPEF, gives the same
worst slacks as the top on the tile's views, and paths across the tiles' edges
3.1 to 43.0 ps worse flat. Its misses are the top's own. The worst shift-mode
hold miss is a removal check from rst_n into the reset synchronizer.

A make of a top target without ``TILE_VIEWS``, after the tile's views had
been rewritten, started the top again from synthesis, since the top's stamps
then saw other views. It was stopped before any database was overwritten, and
a make with the snapshot set the stamps back.

Timing and power in the layout run
----------------------------------

First read from the run's own reports while it was still going
(``timing/func/SS`` and ``TT``):

::

   setup/func/SS   -0.0443 slack (VIOLATED)     (TT +0.1656)
   hold/func/SS    -0.0086 slack (VIOLATED)     (TT -0.0089)
   max slew SS     134 pins over 0.32 ns; worst u_reset_sync/_6_/A 1.184 ns, scan_mode_port_buffer322/Y 0.441 ns,
                   then u_station6/u_channel_rotator inputs at 0.394 ns
   PASS  power     4 of 4 items passed (each tile counted with the 13.83 mW of its own run)

The two worst slews are on one net: the scan_mode port buffer drives loads
across the die, 0.441 ns at its own output and 1.184 ns at the reset
synchronizer's bypass gate (``u_reset_sync/_6_``). The next ones are the
inputs of one station's rotator.

Tile abstract in the top's database
-----------------------------------

The layout run's macros check failed on the tile's LEF:

::

   FAIL  macros       10 of 11 items passed, 4325 s
         fail lef/gldpc_tile: 10 differences from the LEF that the layout was made with: the obstructions
         on LVTN, the obstructions on LVTP, the obstructions on SLVTN, the obstructions on SLVTP, the
         obstructions on M1 and 5 more

The top's floorplan database holds the tile master with its obstructions at
x = 1.080 to 135.864 um and y = 0 to 53.753 um, while the final LEF has
1.039 to 135.887 um and 0 to 54.797 um. The floorplan was read from an earlier
set of the tile's views. When the snapshot took the final views, only the
top's synthesis stamp saw the new LEF. Synthesis gave the same netlist, so the
floorplan and every later stage kept the old abstract, and the top was routed
against obstructions up to 1.04 um short of the tile's north edge. The
Makefile now stamps the top's floorplan with the tile's LEF. The top must be
built again from its floorplan.

Timing as the run reported it
-----------------------------

::

   FAIL  slack        35 of 45 items passed, 5417 s
     setup/func/SS: -0.044329 ns, u_east/u_lane2/channel_rows[150] to u_station4/in_channel[86]; 20 of 24164 endpoints miss
     hold/func/SS:  -0.008552 ns; 4 endpoints     hold/func/TT: -0.008939 ns; 3 endpoints
     hold/func/FF:  -0.025345 ns, u_west/u_lane0/extrinsic_wdata[62] to u_west/u_exta_sram0/u_macro/wd_in[62]; 40 endpoints
     removal/shift/SS: -0.090665 ns, rst_n to u_reset_sync/stage2$_DFF_PN0_/RESETN
   FAIL  electrical   7 of 13 items passed     slew 133 pins over at SS, 70 at TT, 120 at FF
   PASS  parasitics, corners, grid, power, placement, size, gatesim

The IR check then passed, static from the 340 bump points of each rail:

::

   PASS  ir           2 of 2 items passed, 6252 s
   VDD  Worstcase IR drop: 1.36e-02 V   Percentage drop  : 1.94 %
   VSS  Worstcase IR drop: 1.21e-02 V   Percentage drop  : 1.73 %

LVS then found the stale abstract's effect in the merged GDS:

::

   FAIL  lvs          6 of 7 items passed, 7057 s
         fail shorts: 1 shorts: net27859 to net44156 to the inside of u_tile7

Routing, DRC, clocks, SDC, constraints, exceptions, levels and the record had
not reported when this record was written.
