Tile, routing ECO with a second round on the extracted routes
==============================================================

The tile's routed database of the record "Tile, rebuild from an empty build
folder with far-register leaf drivers" (``7_route``, unchanged) went through
the routing ECO stage again with two changes (commit 42fd47b): a second round of repair on the extracted routes of the first
reroute, and hold repaired to 10 ps instead of 5 ps. Command, six threads
beside the top's global route: ``make gldpc_tile-gds gldpc_tile-views
NUM_CORES=6``; only the ECO stage and those after it ran.

Why
---

* The last slow pin, ``place2658/A`` at 349.4 ps in sign-off (limit 320),
  sits on ``pick_reliability[442]``, an inverter driving six loads spread
  over 76 um. A probe of the routed database before the ECO read 370 ps
  there on the extraction (INVx1, 25.3 fF of wire) and 280 ps on the
  placement estimate. The ECO's signal-slew step sized the driver up to
  INVx2, which brought the estimate under the limit, and the reroute gave
  the net 41.7 fF of wire: 380.9 ps on the flow's extraction. A repair on
  the estimates cannot see that; one on the extracted routes can.
* Hold at FF was +0.6 ps, and flat timing across the levels can read hold
  inside a block some picoseconds worse than the block alone.

Stage log
---------

.. code-block:: text

   route_eco: 38 registers moved to a nearer clock leaf
   route_eco: 1 leaf drivers added for far registers
   [INFO RSZ-0038] Inserted 10 buffers in 10 nets.            (first round, estimates)
   [INFO RSZ-0032] Inserted 168 hold buffers.                 (10 ps margin)
   route_eco: 220 cells new, resized or moved
   route_eco: 457 nets rerouted
   detailed route: 3,195 / 332 / 224 / 23 / 3 / 0 markers (16.6, 14.3, 6.3, 5.0, 0.7, 0.2 min)
   worst slack max -37.7, min -16.2                           (extracted, before the swaps)
   place2658/A  320.0  357.5  -37.5 (VIOLATED)
   route_eco: second round, 1 nets over 300 ps, worst hold slack -16.2 ps
   [INFO RSZ-0038] Inserted 3 buffers in 6 nets.
   [INFO RSZ-0032] Inserted 159 hold buffers.                 (68 endpoints)
   route_eco: second round, 162 cells new or resized
   route_eco: 316 nets rerouted
   detailed route: 2,983 / 291 / 181 / 11 / 0 markers (13.2, 14.4, 4.3, 3.8, 1.4 min)
   worst slack max -37.8, min 9.1                             (extracted)
   route_eco: 0 drivers of slow nets swapped to SLVT
   route_eco: setup round 1, 470 cells swapped, worst slack 9.3 ps
   route_eco: hold round 1, 0 swaps taken back, worst hold slack 5.6 ps
   route_eco: 474 cells swapped to SLVT
   7_route_eco: 6131.90 s elapsed, 14687404 kB peak
   cells: 35908, 503 SLVT (1.4%, limit 25%)                   (final stage)

The second ``global_route -start_incremental`` and detailed route in the
same session worked as the first. The stage took 102 minutes at six threads
(59 at eight before, with one round).

The abstract's obstructions now reach y = 54.803 um where they reached
54.797 um (the tile is 54.810 um high); the LEF is otherwise the same. The
top's database holds the older abstract until its next build from the
floorplan.

Sign-off
--------

Two whole runs, ``signoff run signoff/gldpc_tile.toml --record -j 7``
(signoff 1.6d, ``build/signoff/gldpc_tile``). The first ended SIGNOFF FAIL:
electrical passed, so its pending row no longer matched a failure, and
clocks failed on four pins. With the electrical row removed and a clocks
row added, the second gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   OPEN  clocks       8 of 10 items passed
           fail slew/func/TT: 63.436 ps (at most 60), u_extrinsic.lane_info_q[132]$_DFF_P_/CLK; 4 of 4642 pins over
           fail slew/shift/TT: 63.436 ps (at most 60), u_extrinsic.lane_info_q[132]$_DFF_P_/CLK; 4 of 4642 pins over
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   SIGNOFF OPEN gldpc_tile (not signed off): 24 passed; open: mutants, clocks

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Before (one round, 5 ps hold margin)
   * - Setup, func, SS / TT / FF (ps)
     - +3.9 / +108.2 / +163.5 (rst_n to u_buffer_gate's clock-gate enable)
     - +10.9 / +111.7 / +164.9
   * - Hold, SS / TT / FF (ps)
     - +16.6 / +9.3 / +5.6
     - +6.4 / +2.4 / +0.6
   * - Signal pins over 320 ps
     - 0
     - 1 (place2658/A, 349.4 ps)
   * - Clock pins over 60 ps at TT
     - 4 (63.4 ps)
     - 0 (49.4 ps worst)
   * - Port registers from their mean, clock skew (ps)
     - 30.2, 95.6
     - 33.6, 80.4
   * - Cell area (utilization), cells, power, IR drop
     - 4,719.3 um2 (66.9%), 35,908, 13.91 mW, 0.36%
     - 4,696 um2 (66.5%), 35,590, 13.86 mW, 0.36%
   * - Routing, DRC
     - 0 violations, 0 (26,937 markers of rules that stock blocks break, not judged)
     - 0, 0 (26,856 such markers)

The four clock pins belong to one leaf, ``clkbuf_leaf_7_u_extrinsic.select_clk``
(BUFx8, already SLVT, eight registers). Four of them sit about 29 um from
the driver, and the net carries 19.5 fF of wire after the ECO's reroutes;
the other four read 42 ps. The second round repairs signal slew and hold on
the extracted routes but does not look at clock pins, and the far-register
rule acts only beyond 45 um. The electrical row of the pending list is
removed, and a clocks row names these pins. What is left is for the ECO: the
clock-leaf step (a register over the clock slew bound moves to a nearer leaf
or gets a copy of its driver) run again on the extracted routes of the
second round.


Abstract
--------

The ECO moved the top of the abstract's obstructions from y = 54.797 to
54.803 um, and the top's database would again have held an older abstract.
The views stage now writes the same abstract from any source: every
obstruction spans the outline's full height (0 to 54.810 um) and the core's
width plus two M6 pitches a side (0.952 to 135.992 um), and the stage stops
if a routed shape reaches beyond that. This is the provisional abstract with
which the top's global route of the record "Top, rebuild to global route on
provisional tile views" had no overflow. ``make gldpc_tile-views`` from the
final database: ``views: 10 obstructions set to the outline's height and the
widened core``. The Liberty views were written again with it, one corner a
session.

Scan shift through the four chains of the final netlist passes (``make
scan-tile``: 4 chains, 4,642 flops, 1,160 to 1,161 a chain).

Trial: a leaf-driver copy for slow clock pins in the second round
-----------------------------------------------------------------

A version of the ECO stage whose second round also looks at clock pins (a
register over the clock slew bound on the extracted routes gets, with the
other slow pins of its leaf, a copy of the leaf driver at their middle, as
the far-register rule does) ran on the same routed database in a scratch
build folder at eight threads. The first round repeated this record's to
the figure (220 cells, 457 nets, -37.7 / -16.2 ps, place2658/A 357.5 ps).
The second round found the four pins and copied their driver:

.. code-block:: text

   route_eco: second round, 1 nets over 300 ps, 4 clock pins over 65 ps, worst hold slack -16.2 ps
   route_eco: eco_leaf_1 (BUFx8_ASAP7_75t_L) copies clkbuf_leaf_7_u_extrinsic.select_clk for 4 registers
   route_eco: second round, 175 cells new or resized
   route_eco: 343 nets rerouted
   [INFO DRT-0199]   Number of violations = 3655.
   [INFO DRT-0199]   Number of violations = 335.
   [ERROR DRT-1231] Pin u_enum.odd_sum_q\[6\]$_DFF_P_/SE does not have access point
   Error: route_eco.tcl, 602 DRT-1231

The router stopped in its third iteration on a scan-enable pin of a net
that the round had not touched. The change is not committed. The next try
must meet this: the wires of a net whose pin loses its access point are
destroyed and the detailed route runs again.

Second trial: the same, with the router run again after DRT-1231
----------------------------------------------------------------

The stage of the first trial with one addition: when the detailed route
stops with DRT-1231, the nets of the pins that its messages name lose their
wires and the router runs again in the same session, up to three times
(``make gldpc_tile-gds gldpc_tile-views NUM_CORES=6``, on the committed
routed database in the tile's build folder, not committed). The first round
gave the same figures again (220 cells, 457 nets, -37.7 / -16.2 ps on the
extracted routes of the reroute), and the second round stopped at the same
pin in its third router iteration. The retry then ran, and stalled:

.. code-block:: text

   [ERROR DRT-1231] Pin u_enum.odd_sum_q\[6\]$_DFF_P_/SE does not have access point
   route_eco: net3730 loses its wires after DRT-1231 on u_enum.odd_sum_q\[6\]$_DFF_P_/SE
   [INFO DRT-0199]   Number of violations = 3935.
   [INFO DRT-0199]   Number of violations = 626.
   [INFO DRT-0199]   Number of violations = 507.
   [INFO DRT-0199]   Number of violations = 292.
   [INFO DRT-0199]   Number of violations = 286.
   ... (the same count in each of the sixteen iterations after)
   Error: route_eco.tcl, 641 route_eco: the reroute left 286 markers in build/gldpc_tile/reports/7_route_eco_second_drc.rpt
   7_route_eco: 9160.86 s elapsed, 15059736 kB peak

The 286 markers (86 shorts, 114 end-of-line keep-outs, 33 metal spacings,
22 end-of-line spacings, 15 cut spacings, 14 rechecks, 2 cut shorts) lie all
over the tile, from x = 17 to 106 um, not around the new leaf driver, and no
iteration after the fifth changed their count. A router that stopped with an
error is therefore not run again in the same session: the next version must
save the database with its guides and run the retry in a session of its own.
The tile's committed databases were put back from a copy; the stage's script
stays as committed.

What it decided
^^^^^^^^^^^^^^^

* The second round's clock-pin step works as far as the reroute: it finds
  the four pins and copies their leaf driver.
* Of those four registers, lane_info_q[132] and corrected_flag_q[21] came to
  clkbuf_leaf_7_u_extrinsic.select_clk from the first round's clock-leaf
  step (20 registers on the leaf before the ECO, 8 after: 14 left for nearer
  leaves and 2 joined, both about 29 um from the driver). A probe of the routed database
  and the ECO's database shows it. The first round's move rule is one cause
  of the slow pins that it leaves.

Third try: a stronger leaf driver in the second round
-----------------------------------------------------

A probe on the tile's final database at TT, with the sign-off's extracted
parasitics, resized the leaf driver of the four slow pins in place (wires
unchanged) and read the worst slew over its eight registers (figures rounded from the probe's output):

.. list-table::
   :header-rows: 1

   * - Leaf driver
     - Worst clock pin slew at TT (ps)
   * - BUFx8_ASAP7_75t_SL (as routed)
     - 63.4
   * - BUFx10_ASAP7_75t_SL
     - 60.8
   * - BUFx12_ASAP7_75t_SL
     - 59.9
   * - BUFx12f_ASAP7_75t_SL
     - 58.9
   * - BUFx16f_ASAP7_75t_SL
     - 57.8

The second round now gives the leaf driver of each clock pin over the bound
the SLVT cell of the same kind with at least twice its drive (BUFx16f here)
instead of a copy, so that no new cell stands beside the registers; the
resized driver is legalized and its nets rerouted with the round's other
edits. The ECO run with it (``make gldpc_tile-gds gldpc_tile-views
NUM_CORES=6``) started at the landing of this record; its result belongs to
the next one.

Result of the third try: the run (6,615 s at six threads) repeated the first
round's figures, and the second round resized the leaf driver
(clkbuf_leaf_7_u_extrinsic.select_clk from BUFx8_ASAP7_75t_L to
BUFx16f_ASAP7_75t_SL, 164 cells new or resized, 320 nets rerouted); its
detailed route then stopped as in the first trial:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3278.
   [INFO DRT-0199]   Number of violations = 320.
   [ERROR DRT-1231] Pin u_enum.odd_sum_q\[6\]$_DFF_P_/SE does not have access point
   Error: route_eco.tcl, 599 DRT-1231

All three trials stop on the same scan-enable pin, with a copy of the leaf
driver or a resized one, while the committed second round (no clock-pin
step) routes clean; the pin's neighbourhood, near that leaf driver, is the
next thing to read. The second-round change is taken back out of the stage,
so that the committed flow again gives the committed tile; the tile's
databases were put back from the copy.
