Top, detailed route of the rebuild and its sign-off run
=======================================================

The rebuilt top of the record "Top, rebuild to global route on provisional
tile views" (section "Rebuild on the tile's stable abstract": scripts of
commit 42fd47b, tile views of the record "Tile, routing ECO with a second
round on the extracted routes", snapshot in ``build/gldpc_top_tile_views``)
was routed in detail, taken to GDS and views without a routing ECO, and run
through the whole sign-off. Sign-off found the netlist functionally wrong
from the tree stage on; the cause is mended in commit df27301, and the top
is being built again from its tree.

Detailed route
--------------

``make gldpc_top-route TILE_VIEWS=$PWD/build/gldpc_top_tile_views
NUM_CORES=8``, from the saved global route (0 overflow, setup +0.1 ps):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27795.      iteration 0, 1 h 04 min
   [INFO DRT-0199]   Number of violations = 6774.       iteration 1, 1 h 15 min
   [INFO DRT-0199]   Number of violations = 5542.
   [INFO DRT-0199]   Number of violations = 454.
   [INFO DRT-0199]   Number of violations = 48.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2246787 um.
   [INFO ANT-0002] Found 0 net violations.
   7_route: 11732.30 s elapsed, 24509376 kB peak

Zero router markers after nine iterations, 745,999 vias, no antenna
violation. The first two iterations took 2 h 19 min of the 3 h 10 min.

Filler, final database, GDS and views without the routing ECO
-------------------------------------------------------------

To read the routed rebuild in sign-off while its routing ECO ran, the
filler stage was pointed at the routed database (``make gldpc_top-gds
gldpc_top-views gldpc_top_routed=7_route
TILE_VIEWS=$PWD/build/gldpc_top_tile_views NUM_CORES=6``): filler 70 s,
final 307 s (setup -18.5 ps, TNS -20.4 ps at SS on the extracted routes in
the flow's own multi-corner session), abstract 196 s and one session a
corner for the Liberty views (119 to 129 s each).

``make targets`` on these final databases: every item passes but the
engine's cell count, 337,259 (49,995 top + 8 x 35,908 tile, +49.9% against
about 225,000); 528 SLVT cells of 49,995 at the top (1.1%); 8,753 scan
flops all in chains.

Sign-off run
------------

``signoff run signoff/gldpc_top.toml --record -j 6`` (signoff 1.6d) on these
files:

.. code-block:: text

   FAIL  gatesim      9 of 18 items passed, 358 s
           fail final/test=iterations: ... beat 1: out_data expected cf8499ef got cf84d9ef
           fail final/test=workload: ... CORRECTED read 29, expected 0 (unchanged)
   PASS  placement    4 of 4 items passed, 397 s
   FAIL  equiv        5 of 7 items passed, 426 s
           fail registers: 12 of 8755 registers' next states differ from the synthesised netlist:
                u_station5.in_channel[114], u_station5.in_channel[123], u_station5.in_channel[18], ...
           fail pending/macros: nothing fails under the pending row gldpc_top:equiv:macros: remove the row
   FAIL  rtl          5 of 7 items passed, 822 s
           fail pending/macros: nothing fails under the pending row gldpc_top:rtl:macros: remove the row
           fail registers: 89 of 8756 registers' next states differ from the RTL
   PASS  mutants      2 of 2 items passed, 1502 s
   FAIL  lvs          7 of 8 items passed, 4014 s
           fail pending/shorts: nothing fails under the pending row gldpc_top:lvs:shorts: remove the row
   PASS  grid         7 of 7 items passed, 4860 s
   OPEN  electrical   7 of 13 items passed, 5479 s
           fail slew/func/SS: 55 pins over; worst place36331/A 0.3755 ns (at most 0.32), fanout39394/A 0.365 ns
           fail slew/func/TT: 4 pins over; worst fanout39394/A 0.3625 ns (at most 0.32), place36331/A 0.3565 ns
           fail slew/func/FF: 3 pins over; worst fanout39394/A 0.3631 ns (at most 0.32), place36331/A 0.3464 ns
           (the same in shift)
   PASS  parasitics   3 of 3 items passed, 5488 s
   PASS  corners      11 of 11 items passed, 5489 s
   OPEN  slack        39 of 42 items passed, 5490 s
           fail setup/func/SS: -0.018476 ns (at least 0), u_west/u_lane1/channel_select[1]$_DFF_P_/QN to
                u_west/u_lane1/channel_rows[233]$_DFF_P_/D; 3 of 24164 endpoints miss, by 0.0207 ns in all
           fail hold/func/FF: -0.011084 ns (at least 0), u_west/u_lane1/channel_rows[17]$_DFF_P_/QN to
                u_west/channel_low_word[113]$_DFF_P_/SI; 8 of 24161 endpoints miss, by 0.03794 ns in all
           fail hold/shift/FF: the same
   FAIL  macros       11 of 12 items passed, 5755 s
           fail pending/lef/gldpc_tile: nothing fails under the pending row gldpc_top:macros:lef/gldpc_tile: remove the row

   PASS  exceptions   3 of 3 items passed, 6706 s
   PASS  constrained  19 of 19 items passed, 6707 s
   FAIL  clocks       11 of 16 items passed, 6707 s
           fail port_skew/func/SS/clk: 0.063438 ns (at most 0.04705), u_packer/in_data_q[121]$_DFF_P_/CLK at 0.5432,
                mean 0.4798; 130 of 206 port registers over
           fail slew/func/TT: 241.47 ps (at most 60), u_west/u_lane1/channel_rows[116]$_DFF_P_/CLK; 282 of 8755 pins over
           fail port_skew/func/TT/clk: 0.059152 ns ...; fail port_skew/func/FF/clk: 0.055889 ns ...
   PASS  sdc          21 of 21 items passed, 6708 s
   PASS  crossings    7 of 7 items passed, 6810 s

   PASS  routing      6 of 6 items passed, 8758 s
   PASS  drc          3 of 3 items passed, 10487 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail gldpc_tile: build/signoff/gldpc_tile/report.json says OPEN [open: listed at the block's level]
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL gldpc_top (not signed off): 18 passed; failed: gatesim, equiv, rtl, macros, power, ir, lvs, clocks;
        open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The power and IR checks ended in an error, not a figure: both run the
workload on the final netlist first, and it fails there ("the workload
test=workload fails on the final netlist", report.json). DRC passes on the
merged GDS; the whole run took 2 h 55 min at six cores. The run's figures
are in runs/signoff.csv (setup -18.5 ps, hold -11.1 ps, 2,246,790 um of wire,
48,497 timed endpoints). The clocks check is new at the top (the
first routed top's run never reached it): the routed leaf wires give 282
clock pins over the slew limit at TT and put the port registers up to
63.4 ps from their mean, where the tree stage's estimate had them within
15.5 ps. Its row is added to the pending list. Against the first routed top (record
"Top, first sign-off runs on the routed top"), before any routing ECO:
setup -18.5 ps on 3 endpoints (was -44.3 ps on 20), hold -11.1 ps at FF on
8 (was -25.3 ps), 55 slew pins at SS, 4 at TT and 3 at FF (was 133, 70 and
120, with the scan_mode net at 1.184 ns, now buffered in placement), and
the LVS short and the old tile abstract gone with the fixed abstract. Four
pending rows no longer match and are removed (gldpc_top:equiv:macros,
gldpc_top:rtl:macros, gldpc_top:lvs:shorts, gldpc_top:macros:lef/gldpc_tile);
the run's own verdict stays a failure for the functional faults.

The RTL comparison of the tiles' 32 scan inputs, open since the first
routed top, now passes, as the mended stitch promised. The gate-level runs
fail on every test at the final netlist: single output bits flip (bit 14 of
out_data in the iterations test) and the corrected count differs.

Cause: the tree stage's scan reorder
------------------------------------

The same equivalence check (``--only equiv`` on copies of the configuration
with another database) passes on the placed top (``4_place.odb``, 6 of 6,
``build/signoff/top_equiv_4_place_s9``) and fails on the tree database
(``5_cts.odb``, the same 12 registers, ``build/signoff/top_equiv_5_cts_s9``).
On the placed top the RTL comparison also passes, 6 of 6
(``build/signoff/top_rtl_4_place_s9``). A probe of the fan-in of
u_station5/in_channel[18] in both databases
(the rotator's AO221 input B1 through u_east/u_lane3/_1508_ and its buffer
place37464) showed the change:

.. code-block:: text

   4_place:  A <- u_east/u_lane3/_0653_ <- u_east/u_lane3/channel_rows[178] (SDFHx1).QN
   5_cts:    A <- net39294 <- wire39295 (BUFx4f) <- net22966 <- u_east/u_lane2/extrinsic_rows[10] (SDFHx1).QN

channel_rows[178] is the last flop of a scan chain, and placement's repair
had put place37464 on its output for the functional load and the scan output
port together. The reorder took the first buffer ahead of the port as the
chain's exit and moved its input to the chain's new last flop, with the
functional load on it. Commit df27301 stops the exit at the first net that
also feeds other loads, and adds a check to the stage: every input pin and
output port is traced back through buffers before and after the reorder, and
the stage stops if one changed its source other than through an exit. Run on
the placed top with the old exit, the check fails on three pins:

.. code-block:: text

   cts: the reorder moved u_east/u_lane3/_1508_/A from u_east/u_lane3/channel_rows\[178\]$_DFF_P_/QN to u_station7/in_extrinsic\[0\]$_DFF_P_/QN
   cts: the reorder moved u_west/u_lane0/_1499_/A from u_west/u_lane0/channel_rows\[187\]$_DFF_P_/QN to u_west/u_lane0/channel_rows\[108\]$_DFF_P_/QN
   cts: the reorder moved u_west/u_lane1/_1494_/A from u_west/u_lane1/channel_rows\[192\]$_DFF_P_/QN to u_station4/in_extrinsic\[4\]$_DFF_P_/QN
   Error: old.tcl, 352 cts: the scan reorder changed the source of 3 functional pins

and with the new exit it passes ("the reorder left the source of 107051
functional pins as it was"). The project's shift check cannot see this
fault, since the chains still shift; the equivalence and gate-level checks
at the tree stage could have, and the stage's own check now does.

The routing ECO on this database had started beside the sign-off run and
was stopped once the cause was known, after its edits and before its
detailed route: extracted setup -18.5 ps and hold -11.1 ps before the edits,
279 registers moved to a nearer clock leaf, 100, 32 and 12 drivers in the
three signal rounds, 106 slew violations for repair_design and 208 hold
endpoints, 384 cells new, resized or moved and 858 nets to reroute.

Tree stage again
----------------

``make gldpc_top-grt TILE_VIEWS=$PWD/build/gldpc_top_tile_views
NUM_CORES=8`` on commit df27301 (775 s for the tree stage):

.. code-block:: text

   cts: scan links between leaf nets 5068 before the reorder, 1241 after it
   cts: the reorder left the source of 108671 functional pins as it was
   cts: slow clk registers 8710, arrivals 483.0 to 548.7 ps, mean 501.8, spread 65.7 ps
   cts: slow port registers 209, farthest from the mean +15.5 ps (u_out_buffer/out_data[7]$_DFFE_PP_)
   worst slack max 0.7                                  (after repair)

The tree is the same as before (the same arrivals, tiles -14.7 to -0.4 ps
at SS from the mean), and setup after repair is again +0.7 ps.

Its global route (same command, 4,384 s at eight threads) left 36 overflow
edges, against none on the earlier tree, most of them on M4 (31, at most
one track over on an edge). Before its repairs -295.5 ps setup and -65.7 ps
hold with 815 hold endpoints; after them setup +0.8 ps at SS, and hold
repair stopped at its cap with u_out_buffer/slot0[84]/SI at -7.7 ps (RSZ-0064);
49,850 cells, 327 SLVT (0.7%), no antenna violation. The overflow and the
congestion map are to be read before its detailed route.

Slow clock pins by leaf
-----------------------

A probe of the final database at TT with its extracted parasitics grouped the
clock pins over 60 ps by leaf net: 38 leaf nets. The worst are leaves of the
tree builder under clock gates, each a BUFx8 with 11 to 20 registers whose
farthest register lies 45 to 129 um from the driver (the tree stage asks for
clusters of at most 40 um), led by u_east/hd_clk (leaf 11: 20 of 20 pins
slow, 227.7 ps, 128.8 um; leaf 8: 214.9 ps, 118.3 um) and
u_west/u_lane1/read_clk (leaf 0: 241.5 ps on 2 of 20 pins, 66.3 um); the
trunk taps' own leaves (BUFx12) reach 60 to 103 um with up to 138.1 ps.
The top's routing ECO has the clock-leaf move but no far-register reach
(eco_clock_reach, 45 um on the tile), and the tree stage does not check
the leaves' extent after legalization.

What it decided
---------------

* The routed rebuild is not signed off and not carried forward: its netlist
  differs from the RTL in three functional pins.
* The tree stage checks its own scan reorder; the equivalence check on the
  tree database is the quick way to confirm a tree stage (44 to 81 s).
* Physically the rebuild is close in data timing: before any routing ECO it
  misses setup by 18.5 ps on 3 endpoints, hold by 11.1 ps on 8, and signal
  slew on 55 pins, with no router marker and a clean LVS. Its clocks are
  not: the leaf wires as routed break the clock slew limit on 282 pins and
  the port-register bound by 16 ps, which the routing ECO's leaf moves and
  the tree stage's estimate of leaf wires must answer.
