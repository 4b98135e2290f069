Top, repeaters on the clock gates' wires
========================================

The record "Top, tree leaves cut to the cluster diameter" left one fault of
the top's tree open: 23 of its 32 clock gates read more than 65 ps of slew
at their clock pins (SS, placement estimate), up to 155.9 ps on a 118.2 um
wire, since the tree stage hangs each gate's clock buffer beside the trunk
net that feeds it and the whole distance to the gate is then one wire. The
branches behind those gates came late, and hold repair at global route
stalled at -98.0 ps on one scan input with 698 hold buffers.

The detailed route that was started from that global route did not end: the
machine it ran on was replaced at its first iteration and the build folder
was lost with it. It gave no result.

Change
------

The tree stage now cuts the wire from each hung clock buffer to its pin (to
the pin driver, for a macro) by repeaters (BUFx8) at equal steps, into
pieces of at most ``hung_clock_segment`` = 45 um
(``flow/gldpc_top/settings.tcl``), and lays them again whenever the buffer
moves to another trunk net in the rounds that bring the pins to their
goals (``lay_repeaters`` in ``flow/gldpc_top/cts.tcl``).

Tree stage and global route
---------------------------

The build folder was empty (a new machine), so the tile was built again
from RTL (``make gldpc_tile-cts NUM_CORES=8``), and the top ran on views
written from the tile's tree database (``make gldpc_tile-views
gldpc_tile_view_source=5_cts``, ``make gldpc_top-tile-snapshot``), as in
the record "Top, rebuild to global route on provisional tile views":
``make gldpc_top-grt TILE_VIEWS=$PWD/build/gldpc_top_tile_views
NUM_CORES=6`` beside the tile's detailed route at eight threads. Tree stage
582 s, global route 3,340 s.

.. code-block:: text

   cts: legalized leaf extent: widest register group 66.6 um, farthest register 38.1 um from its driver
   cts: 902 free registers at 444.6 ps, gated registers to 468.4 ps (slow)
   cts: 24 delay buffers ahead of early pins, 32 pins -14.1 to +81.5 ps from their goals
   cts: slow clk registers 8710, arrivals 506.2 to 557.0 ps, mean 520.9, spread 50.8 ps
   cts: slow port registers 210, farthest from the mean +25.2 ps (u_out_buffer/slot1[221]$_DFF_P_)
   cts: 3250 cells added by hold repair
   worst slack max 1.0                                   (tree stage, after repair)
   cells: 49808, 137 SLVT (0.3%, limit 25%)

   Total  16179732  3908467  24.16%   0 / 0 / 0          (global route: no overflow)
   worst slack max -247.1                                (before repair; -192.7 on the last tree)
   worst slack min -96.6                                 (before repair; -170.8)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 157 hold buffers.            (698 on the last tree; worst -10.089 ps on
                                                          u_out_buffer/out_data[28], TNS -48.1 ps)
   worst slack max 1.1
   cells: 51162, 385 SLVT (0.8%, limit 25%)
   [INFO ANT-0002] Found 0 net violations.

A probe of every clock gate on the tree database (slew at its clock pin, SS,
placement estimate with the tree stage's M5 clock wire model; distance from
the driver of its clock net) read 14.5 to 29.9 ps, none over 65 ps (155.9 ps
at worst on the last tree), with every gate within 45.1 um of its driver.
Without the M5 clock wire model, that is with the platform's default
resistance, the same probe read 39.5 ps at worst.

The same probe gave the mean slow arrival of each gate's registers: 521 to
548 ps for 30 of the 32 (the free registers' mean 520.9 ps), and 547.7 ps
for u_out_buffer/u_slot1_gate and 547.8 ps for u_east/u_channel_high_gate.
The gates that stay late are those that the placement-estimate rounds could
not bring to their goals (+81.5 ps for the latest clock pin): the repeaters
add about two buffer delays that the gates' target does not count, and the
earliest trunk nets within reach take at most three hung buffers each. The
register spread grew from 43.1 to 50.8 ps and the port registers from 18.0
to 25.2 ps from the mean, both within the 47.05 ps port bound.

What it decided
---------------

* The clock gates' pins are within the slew limit on the placed tree, and
  hold repair at global route no longer stalls: 157 hold buffers and a worst
  of -10.1 ps against the 10 ps margin, against 698 and -98.0 ps.
* The tile's routed database was ready during this run, so the top was
  started again from placement on views written from it (``make
  gldpc_tile-views gldpc_tile_view_source=7_route``), which are nearer the
  final tile's clock insertion (185.2 to 257.8 ps at SS) than the tree
  database's estimate.
* Left open: the gates' target does not count the repeaters' delay, so two
  gated groups come about 27 ps after the free registers' mean.
