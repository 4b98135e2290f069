Top, tree leaves cut to the cluster diameter
============================================

The routed rebuild of the record "Top, detailed route of the rebuild and its
sign-off run" broke the clock slew limit on 282 clock pins, worst 241.5 ps at
TT against 60 ps, on leaves of the tree builder that were far wider than the
40 um cluster diameter that the tree stage asks for. This record reads those
leaves on the placed databases, changes the tree stage, and takes the top
again from the tree to global route and into detailed routing (scripts of
commit 59b1c97, tile views in ``build/gldpc_top_tile_views`` as before).

Leaves as built
---------------

A probe (leaf net, driver, registers, farthest register from the driver in
Manhattan distance, and the registers' bounding box) on the tree database of
commit df27301 gave the same leaves as on its global route, and as the slow
pins of the routed rebuild:

.. code-block:: text

   clknet_leaf_11_u_east/hd_clk            BUFx8   regs 20  far 128.8  bbox 199.3 x  6.2
   clknet_leaf_8_u_east/hd_clk             BUFx8   regs 20  far 118.3  bbox 166.7 x  4.0
   clknet_4_13_0_clk_trunk_3_x53_net       BUFx12  regs 11  far 102.8  bbox  34.1 x 69.4
   clknet_4_7__leaf_u_station0/write_clk   BUFx12  regs 13  far  98.4  bbox 126.7 x  3.0
   clknet_4_4_0_clk_trunk_3_x53_net        BUFx12  regs 13  far  81.4  bbox   3.5 x  3.2

Two faults: rows of 20 registers up to 199 um wide on one BUFx8, and tight
groups of registers 60 to 103 um from their driver. Neither is made by
legalization; the tree builder places them so.

Change
------

After the tree builder, the tree stage cuts each leaf's registers in halves
across their longer side until every group's width plus height is within the
cluster diameter. A leaf that drives only registers keeps its driver, moved
to the middle of its first group; every other group gets a copy of the
driver, fed from the driver's own input net, so that the tree keeps its
depth. On a net that also drives tree buffers, only groups more than half
the diameter from the driver get a copy. The stage reports the widest
register group on one net and the farthest register from its driver after
legalization and at its end.

The first version put each new middle through the rule that moves a trunk
node off a macro's halo. Register rows that run along a tile's edge lie in
that halo, and the rule moved their drivers sideways along the edge: the
farthest register was still 75.1 um from its driver
(clknet_leaf_8_u_station4/read_clk, 20 registers in 18.0 x 1.4 um). That
run was stopped before its global route; only a middle on a macro itself
moves now.

Tree stage
----------

``make gldpc_top-grt TILE_VIEWS=$PWD/build/gldpc_top_tile_views
NUM_CORES=8`` (606 s for the tree stage):

.. code-block:: text

   cts: 627 leaf nets, 346 leaf drivers moved to their registers, 280 copies for far groups
   cts: legalized leaf extent: widest register group 69.9 um (clknet_leaf_9_u_east/u_lane2/read_clk),
        farthest register 38.3 um from its driver (clkbuf_leaf_17_u_east/u_lane2/read_clk_leaf_183_net)
   cts: the reorder left the source of 109491 functional pins as it was
   cts: slow clk registers 8710, arrivals 488.9 to 532.0 ps, mean 503.1, spread 43.1 ps
   cts: slow port registers 210, farthest from the mean +18.0 ps (u_out_buffer/out_data[11]$_DFFE_PP_)
   cts: 2837 cells added by hold repair
   worst slack max 10.2                                  (after repair)

The widest group (69.9 um) is on a net that also drives tree buffers, with
registers on both sides of its driver. Against the tree of df27301: the
farthest register 38.3 um from its driver against 128.8, the register spread
43.1 ps against 65.7, port registers 18.0 ps from the mean against 15.5,
setup +10.2 ps after repair against +0.7.

The equivalence check on the tree database passes (``signoff run`` with a
copy of the configuration that names 5_cts.odb, ``--only equiv``, 43 s,
``build/signoff/top_equiv_5_cts_s10``): 6 of 6 items.

Global route
------------

Same command, 3,547 s at eight threads:

.. code-block:: text

   Total  16179839  3901634  24.11%   0 / 0 / 0          (no overflow; 36 edges on the df27301 tree)
   worst slack max -192.7                                (before repair; -295.5 on the df27301 tree)
   worst slack min -170.8                                (before repair; -65.7)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 698 hold buffers.            (stopped at its cap, -98.048 ps on
                                                          u_west/channel_high_word[61]/SI)
   worst slack max 0.1
   cells: 50815, 240 SLVT (0.5%, limit 25%)
   [INFO ANT-0002] Found 0 net violations.

Hold before repair is worse than on the earlier tree, and repair stalled on
one scan input for 880 of its 910 passes.

Clock gates on long wires
-------------------------

A timing report to that endpoint on the tree database (FF, placement
estimate, scan enable free) shows the cause: the capture register's branch
runs through u_west/u_channel_high_gate, whose clock buffer stands beside
the trunk net that feeds it, 118 um from the gate, so that the gate's clock
pin sees 153 ps of slew and 50.6 ps of wire, and its leaves come 59 ps after
the launching register's. A probe of every clock gate on the same database
(slew at its clock pin, SS, placement estimate; distance from its clock
buffer):

.. code-block:: text

   u_west/u_channel_high_gate/u_icg    118.2 um  155.9 ps
   u_station0/u_read_gate/u_icg        116.5 um  151.9 ps
   u_station4/u_read_gate/u_icg        115.4 um  150.0 ps
   ...
   u_station7/u_write_gate/u_icg        69.6 um   67.8 ps

23 of the 32 gates read over 65 ps there. The tree stage hangs each gate on
the trunk net whose arrival suits it within 120 um (macro_clock_reach) and
puts its buffer beside that net's driver, so that the trunk sees one short
branch; for a gate far from that driver the long wire is then on the gate's
own clock pin. A macro pin gets a second buffer at the pin; a gate does not.
The global route's wires make these branches later still, which the hold
figures above show. This stands open for the tree stage (a buffer at the
gate, or the buffer placed toward the gate) and for the routing ECO, whose
clock step reads registers only.

Detailed route
--------------

The detailed route was started from this global route at ten threads
(``make gldpc_top-route TILE_VIEWS=$PWD/build/gldpc_top_tile_views
NUM_CORES=10``, about three hours at eight threads before), since a change
to the tree stage would cost the tree, global and detailed route again
(about 4.5 hours) and the routing ECO can answer the clock gates on the
routed database. It did not end: the machine was replaced
during its first iteration (record "Top, repeaters on the clock gates' wires").

What it decided
---------------

* The tree stage keeps its leaves within the cluster diameter and reports
  their extent; the global route has no overflow.
* The hung clock gates are the next fault of the top's tree, and the grt
  hold stall comes from them.
