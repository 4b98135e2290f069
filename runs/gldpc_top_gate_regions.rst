Top, clock gates by region
==========================

The record "Top, far branches of the tree builder" left the top's global
route on the tree of commit 1aed8f9 with hold repair stalled at -27.9 ps and
with the registers of six clock gates 40 to 90 ps after the rest. This
record reads why, changes the tree stage, and places the top again on the
tile's final views (written from its ``9_final``: tile insertion 154.2 to
249.2 ps at SS), in build folders of their own (a copy of the views as
``TILE_VIEWS``; placement 546 s at 7 threads).

Probes on the global route of commit 1aed8f9
--------------------------------------------

A walk down each late gate's tree on that global route (SS, global-route
parasitics, the tree stage's M5 clock wire model):

.. code-block:: text

   u_out_buffer/u_slot1_gate: registers in the pin channels at x = 764 um (65) and x = 809 um (200),
     on either side of the SRAM column at x = 771.0 to 804.2 um
     clkbuf_1_0__f at (768.0, 134.3), 39.9 um from the gate's first buffer, feeds four leaves beside it
     and, through clk_branch_repeater_172_1 and _173_1 at (807.2, 139), 44 um back east, two leaves at
     x = 809 (65.1 ps of slew at those repeaters); leaves 641 to 658 ps, registers up to 692.9 ps
   u_west/u_channel_high_gate: registers at x = 39 to 42 um (40) and x = 81 to 84 um (88), on either side
     of the column at x = 45.3 to 78.5 um; every level-3 buffer at x = 42, every level-4 buffer at
     x = 82, joined by repeaters 39 to 52 um across the column (51 to 78 ps of slew)
   u_east/u_channel_high_gate and _low_gate at x = 764.8 um, in the channel behind the column at
     x = 725.7 to 759.0 um: the hung wire's last repeater stood at x = 723.1 um, moved back to the
     spine's side by the halo rule, and drove the gate's clock pin 41.7 um away (86.2 and 100.3 ps)

The route guide of the east gates' last piece runs 37 um up on M5 on the
spine's side of the column, over it on M6 at y = 144 to 149 um, and down on
M5 in the channel. M1 to M4 are blocked over the SRAMs, and M6 is full over
the column's middle, where the spine's signals enter the end zone. The
placement estimate reads a straight 42 um wire.

Change
------

In the tree stage (``flow/gldpc_top/cts.tcl``, ``settings.tcl``):

* Clock gates by region. A gate's registers are grouped by x; a new group
  starts at each gap of more than ``gate_region_gap`` (20 um) that a macro
  column fills. Each group but the largest gets a copy of the gate, with
  the same clock, enable and test enable pins, driving that group alone.
  The copies are then placed at their registers, hung on the trunk and
  leveled as gates of their own.
* Repeaters across macros. The repeaters of a hung wire or a far branch
  stand at equal steps where the straight way is clear of macros, as
  before. Where it crosses one, a repeater stands on each side of the
  crossing, unless the piece with the crossing still fits
  ``hung_clock_segment``, with equal steps between; the crossing's far side
  keeps its repeater even next to the load.
* The gates' common target counts the repeaters that the wire from the
  earliest net within reach to each gate will take, at
  ``clock_repeater_delay`` (27 ps, from the 26.5 to 28.6 ps a piece read
  on the global route above).

This is variant B below, the committed stage. Variant C added one rule: a
new group also starts at each border between the spans of the trunk's eight
taps, since the gate u_station0/u_write_gate clocks registers from x = 176
to 415 um and its tree in B took five levels with repeaters on most
branches (latest leaf 638.4 ps on the placement estimate, 64.9 ps after the
mean). C is not in the committed stage, for the reason under its global
route below.

Tree stage, on the placement estimate (SS)
------------------------------------------

.. code-block:: text

                                        1aed8f9 (7_route views)   B (final views)   C (final views)
   gates (copies)                       32                        39 (7)            73 (41)
   repeaters on far branch loads        586 on 410                606 on 378        272 on 245
   gates' clock pins from their goals   -16.1 to +87.6 ps         -14.3 to +54.8    -27.3 to +89.8
   delay buffers of the leveling        1,519                     1,367             784
   clk register arrivals                559.6 to 623.9            558.7 to 638.4    542.5 to 588.5
   spread                               64.3 ps                   79.7 ps           46.1 ps
   cells added by hold repair           3,866                     3,420             2,906
   setup after repair                   +5.6 ps                   +2.3 ps           +3.9 ps
   cells                                51,761                    51,209            50,303
   stage time                           700 s                     666 s             about 650 s

In B, the SRAM u_east/u_ch1_sram3 came 104.7 ps after its goal (90 ps
ahead of the registers' mean): it sits behind two SRAM columns, and its
hung wire took four repeaters, with a detour over each column. In C it
ended within 1.3 ps of its goal.

The equivalence check passes on C's tree database, with its 41 copies
(``signoff run`` with a copy of the configuration that names that
5_cts.odb, ``--only equiv``, 58 s, ``build/signoff/top_equiv_c_5_cts``): 6
of 6 items. B's copies are a subset of C's and were not checked apart.

A first try of C also put each hung buffer back, after the rounds, on the
net of its best round. The widest late miss then grew from +89.8 to +184.7
ps, and the try was taken back without finding the cause. The rounds still
swing: -197.7 to +91.8 ps in C's fourth round, against -39.1 to +130.2 in
its first.

Global route, B
---------------

3,328 s at 7 threads (``make gldpc_top-grt``):

.. code-block:: text

   Total  16179830  3920851  24.23%   0 / 0 / 0              (no overflow)
   worst slack max -216.0                                     (before repair; -249.9 on 1aed8f9)
   worst slack min -29.9                                      (before repair; -43.6)
   [INFO RSZ-0032] Inserted 507 hold buffers.                 (no RSZ-0064: every hold check repaired)
   worst slack max -40.6
   cells: 52224, 410 SLVT (0.8%, limit 25%)
   hold in the final report: -0.2 ps at FF (u_east/u_lane3/channel_rows[255] to u_east/u_lane2/channel_rows[149])

The setup miss that remains runs from u_east/u_ch1_sram3, clocked at 692.7
ps behind its four repeaters, through a 784.7 ps slew at the end of a
buffered wire to u_east/u_lane3/channel_rows[14], whose own clock comes
through the lane3 read gate's tree, eleven buffers deep after the gate with
its repeaters and delay buffers.

A probe of every gate on this route (``icg_probe``: SS, global-route
parasitics): the clock pins of all 39 gates read 31.7 ps of slew or less
(86.2 and 100.3 ps at the east gates before). The clk registers arrive from
577.4 to 666.6 ps (mean 602.9, 98th percentile 653.8). The latest are the
small copies and gates in the end zones' far channels: the slot gates'
64-register copies at 642.5 and 654.0 ps, the west channel gates' copy and
gate at 641 to 645, the east channel gates at 626.6 and 656.9; and the
station0 write gate's farthest leaf at 666.6 ps.

Global route, C
---------------

Stopped. The first route left 10 overflow edges (2 horizontal and 2
vertical at most on one edge), at two tile-row corners, (711.9, 54.7) and
(136.8, 54.2) um, with setup -302.5 ps and hold -30.9 ps before repair.
With the overflow, each buffer of the design repair reruns the router's
congestion passes on its dirty nets: the repair's first iteration had not
ended after 44 minutes (a stack sample showed ``updateCongestionHistory``
under ``repairNetWire``), against about 35 minutes for all of B's repairs
and reroutes. B went
on to detailed route.

Detailed route of the tree of commit 1aed8f9, stopped
------------------------------------------------------

The global route of the record "Top, far branches of the tree builder"
(views of the tile's routed database, hold repair stalled at -27.9 ps) was
taken to detailed route at the start of this work, at 8 threads, so that
the top would have routed figures while the tree was changed:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28723.     iteration 0, 59 min
   [INFO DRT-0199]   Number of violations = 6762.      iteration 1, 1 h 30 min
   [INFO DRT-0199]   Number of violations = 5652.      iteration 2, 33 min

It was stopped 3 h 10 min in, at the start of iteration 3, to free the
memory for the detailed route of B (24 GB each, 47 GB on the machine): a
sign-off run of the top takes about three hours more after the fill, final
and stream-out stages, which did not fit the time left, and B's tree
replaces this one. The rebuild's detailed route of commit 42fd47b had gone
27,795, 6,774, 5,542, then 454 (record "Top, detailed route of the
rebuild and its sign-off run"), so this one was likely within about 40
minutes of its end.

Detailed route, B
-----------------

``make gldpc_top-route NUM_CORES=14``, alone on the machine, from B's
global route: 9,006 s (2 h 30 min), 27.0 GB peak.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28266.     iteration 0, 50 min
   [INFO DRT-0199]   Number of violations = 6945.      iteration 1, 58 min
   [INFO DRT-0199]   Number of violations = 5724.      iteration 2, 17 min
   then 496, 75, 5, 1, 1 and 0
   [INFO ANT-0002] Found 0 net violations.

Fourteen threads took iteration 0 in 50 minutes against 59 at eight on the
old tree's route, so the router gains little past eight threads here.

Fill, final and stream-out without the routing ECO
--------------------------------------------------

To read the routed top before its routing ECO, B went on from the detailed
route itself: ``make gldpc_top-gds gldpc_top_routed=7_route NUM_CORES=14``
(fill 105 s, final stage with extraction 319 s, then the GDS). These are the
flow's own figures on its extracted parasitics, not sign-off's:

.. code-block:: text

   worst slack max -51.3     (SS; TNS -211.5 ps)
     u_east/u_lane2/channel_rows[133] to u_station4/in_channel[5]: the capture
     clock comes through u_station4's read gate, hung behind two delay buffers
     and three repeaters, with its leaf at 1,446.5 ps in the next cycle
   worst hold -13.8          (FF; u_west/u_lane1/channel_rows[239] to u_sequencer/tile_final)
   cells: 52224, 410 SLVT (0.8%, limit 25%)

The routing ECO, which repairs on the extracted routes, has not run on this
top.

Sign-off's timing checks on it
------------------------------

``signoff run signoff/gldpc_top.toml --only slack,clocks,electrical -j 14``
from the worktree of commit 1cb5e53 on B's final database and GDS
(``build/signoff/top_b_timing`` in B's build folder, 2,949 s), with the
tile's final views:

.. code-block:: text

   OPEN  slack       37 of 42 items passed
         setup/func/SS  -51.3 ps, 13 of 24,171 endpoints, TNS -211.5 ps (same path as the flow's report)
         hold/func/FF   -13.8 ps, 15 endpoints (u_west/u_lane1/channel_rows[239] to u_sequencer/tile_final/SI),
         hold/func/TT   -5.4 ps, 1 endpoint; the same in shift; SS met
   OPEN  clocks      13 of 16 items passed: clock pin slew passes at every corner;
         port registers from their mean: 70.0 ps SS (limit 47.05; u_packer/in_data_q[29], 133 of 208 over),
         65.4 TT, 65.0 FF
   OPEN  electrical  7 of 13 items passed: signal slew 37 pins over 320 ps at SS, 2 at TT and FF, worst
         u_east/u_lane3/channel_rows[14]/D 621.1 ps and u_west/u_lane1/u_read_gate/u_icg_region_6/SE 490.2 ps

The last routed top (commit 42fd47b) had 282 clock pins over 60 ps at TT;
this one has none. The port registers' spread is the one clock figure left
over its limit: the input registers of u_packer at the west end come 70 ps
after the mean. The gate copy u_icg_region_6 of u_west/u_lane1's read gate
takes its test enable on a long net, which the copies lengthen.


What it decided
---------------

* The cross-column copies and the repeaters on both sides of each crossing
  mend the east gates' pins and the cross-column branches, and hold repair
  at global route completes (507 buffers) where it had stalled; the last
  reroute leaves -0.2 ps at FF.
* B goes to detailed route (14 threads, alone on the machine), with its
  setup miss of -40.6 ps left to the routing ECO; the route of 1aed8f9's
  tree was stopped for it. B routes to zero violations in 2 h 30 min, and
  reads -51.3 ps setup and -13.8 ps hold on its extraction before the ECO.
* The end zones' far channels stay late by 40 to 60 ps at global route:
  their wires cross one or two SRAM columns, with detours that the tree's
  placement estimate does not see. Copies at the taps' borders (C) halve
  the spread on the placement estimate, but their route overflowed at two
  tile-row corners; that is the next tree to route.
