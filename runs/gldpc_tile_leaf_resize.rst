Tile, leaf drivers sized up in the first round
==============================================

The tile's last physical miss after the record "Tile, routing ECO with a
second round on the extracted routes" was four clock pins at 63.4 ps (TT,
limit 60) on the leaf clkbuf_leaf_7_u_extrinsic.select_clk, two of whose
registers had come to it through the routing ECO's clock-leaf move. Three
remedies in the ECO's second round had each stopped the router with
DRT-1231 on u_enum.odd_sum_q[6]/SE.

Where the DRT-1231 pin lies
---------------------------

A probe of the committed final database put u_enum.odd_sum_q[6] at
(112.6, 25.1) um, among second-round hold buffers (hold4049, hold5764 and
others within 2 um), and the leaf driver at (57.3, 40.2) um, 55 um away. The
pin is not the leaf driver's neighbour, as the earlier record supposed; what
the clock remedies changed there is the second round's hold repair, whose
result follows the clock arrivals.

Change (commit 59b1c97)
-----------------------

The resize moves to the first round: each leaf driver that takes moved
registers gets the cell of the same kind with at least twice the drive,
and is legalized and rerouted with the round's other edits. The second
round stays as committed.

Run
---

``make gldpc_tile-gds gldpc_tile-views NUM_CORES=6`` from the committed
routed database (7_route), 6,089 s for the ECO stage:

.. code-block:: text

   route_eco: 38 registers moved to a nearer clock leaf, 11 of their leaf drivers sized up
   route_eco: eco_leaf_0 (BUFx24_ASAP7_75t_L) copies clkbuf_2_0__f_u_search.result_clk for 2 registers
   route_eco: 398 cells new, resized or moved
   route_eco: 777 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.          (first reroute, six iterations)
   route_eco: second round, 1 nets over 300 ps, worst hold slack -23.7 ps
   route_eco: second round, 202 cells new or resized
   route_eco: 354 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.          (second reroute)
   route_eco: setup round 1, 516 cells swapped, worst slack 9.4 ps
   route_eco: hold round 1, 0 swaps taken back, worst hold slack 5.9 ps

Ten BUFx8 leaves went to BUFx16f and one BUFx12 to BUFx24; the far-register
copy of the last is a BUFx24 too, since it copies the resized driver. Both
reroutes ended clean, and neither stopped with DRT-1231. The first round
edited 398 cells against 220 before, and its hold before the second round
read -23.7 ps against -16.2.

Sign-off
--------

``signoff run signoff/gldpc_tile.toml --record -j 4`` (build/signoff/gldpc_tile,
2,009 s): SIGNOFF OPEN gldpc_tile, 24 passed; open: mutants ('tool:' row)
and clocks.

.. code-block:: text

   OPEN  clocks       8 of 10 items passed, 746 s
           fail slew/func/TT: 60.756 ps (at most 60), u_extrinsic.lane_info_q[132]$_DFF_P_/CLK; 3 of 4642 pins over
           fail slew/shift/TT: 60.756 ps (at most 60), ...
   figures: setup_slack_ns=0.002897 hold_slack_ns=0.005894 cell_area_um2=4736.3 placed_cells=36115
            utilisation_pct=67.1 power_mw=13.958 ir_drop_pct=0.362 drc_violations=0 router_violations=0

Setup +2.9 ps (SS), hold +5.9 ps, clock slew 60.756 ps at TT on three pins
(63.4 on four before), 36,115 cells, 4,736.3 um2 (67.1%), 13.96 mW, IR drop
0.36%; DRC, LVS, routing, electrical, slack, gate-level simulation and the
equivalence and RTL checks pass. The figures are in runs/signoff.csv.

The leaf of the three pins is now a BUFx16f_SL (after the ECO's Vt step)
with eight registers; the three sit 28 to 33 um from it (a probe of the
final database), so the wire and not the driver sets their slew. Another
probe counted the registers farther than a given distance from every leaf
driver of their clock gate on that database: 47 beyond 20 um, 21 beyond
25, 4 beyond 30 and 35, none beyond 45, the ECO's far-register reach. The
tile's reach is now 25 um (``flow/gldpc_tile/settings.tcl``), so that such
registers get a leaf driver of their own in the first round; the ECO run
with it was started at the landing of this record and its result belongs
to the next one.

Mutants again
-------------

The 'tool:' row was tried again with the same command version (signoff 1.6d):
``signoff run signoff/gldpc_tile.toml --only lock,design,bench,mutants,coverage
--out build/signoff/tile_mutants_s10 -j 1`` (1,248 s for mutants) drew the
same six survivors (0, 2, 7, 13, 28, 31) and caught 24 of 30 (80%, bar 85%),
control 15 of 20.

What it decided
---------------

* The leaf resize belongs in the first round, whose reroute routes clean; the
  second round's DRT-1231 followed its hold repair, 55 um from the leaf.
* A stronger driver takes the four pins from 63.4 to 60.8 ps and one pin off
  the list; the rest is wire, which the far-register reach answers.
