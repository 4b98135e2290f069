Top, far branches of the tree builder
=====================================

The record "Top, repeaters on the clock gates' wires" started the top again
from placement on views written from the tile's routed database (``make
gldpc_tile-views gldpc_tile_view_source=7_route``, ``make
gldpc_top-tile-snapshot``; the tile's insertion 185.2 to 257.8 ps at SS),
on the scripts of commit 10e9e25: ``make gldpc_top-grt
TILE_VIEWS=$PWD/build/gldpc_top_tile_views NUM_CORES=7``, beside the tile's
routing ECO.

Tree stage and global route on the routed tile's views
-------------------------------------------------------

Tree stage 725 s, global route 6,027 s:

.. code-block:: text

   cts: 902 free registers at 444.8 ps, gated registers to 470.5 ps (slow)
   cts: 32 delay buffers ahead of early pins, 32 pins -13.5 to +81.5 ps from their goals
   cts: slow clk registers 8710, arrivals 535.2 to 569.8 ps, mean 547.9, spread 34.6 ps
   cts: slow port registers 212, farthest from the mean +20.5 ps (u_out_buffer/out_data[13]$_DFFE_PP_)
   cts: 3502 cells added by hold repair
   worst slack max 1.2                                   (tree stage, after repair)

   Total  16179543  3924243  24.25%   0 / 0 / 0          (global route: no overflow)
   worst slack max -265.0                                (before repair)
   worst slack min -80.7
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 99 hold buffers.             (stalled for 700 passes at -4.0 ps on
                                                          u_out_buffer/slot0[244]/SI)
   worst slack max 2.2
   cells: 51685, 356 SLVT (0.7%, limit 25%)

The equivalence check on this tree database passed (``signoff run`` with a
copy of the configuration that names 5_cts.odb, ``--only equiv``, 33 s,
``build/signoff/top_equiv_5_cts_s11``): 6 of 6 items.

The detailed route was started from this global route and stopped after 25
minutes, for the reason below.

The gated branches on the global route's parasitics
----------------------------------------------------

A probe of every clock gate on the global-route database (SS, global-route
estimate, the tree stage's M5 clock wire model) gave the slew at each
gate's clock pin and the mean arrival of its registers:

.. code-block:: text

   u_east/u_channel_low_gate    clock pin 87.2 ps, 42.3 um from its hung buffer
   u_east/u_channel_high_gate   clock pin 90.0 ps, 41.7 um
   (the other 30 gates 33.8 ps or less)
   u_out_buffer/u_slot0_gate    registers at 707.5 ps mean (726.2 latest)
   u_west/u_channel_high_gate   636.2 ps;  u_west/u_channel_low_gate 625.1 ps
   u_out_buffer/u_slot1_gate    623.0 ps;  the other 27 gates 561.6 ps or less

A walk down the slow gates' trees showed where the time goes:

.. code-block:: text

   u_out_buffer/u_slot0_gate/u_icg at (768.3, 144.3), clock pin 411.7 ps
     clkbuf_0_u_out_buffer/slot0_clk  48.4 um away: in at 559.2 ps, 304.9 ps of slew
   u_out_buffer/u_slot1_gate/u_icg   clkbuf_0 47.6 um away: 122.0 ps of slew
   u_west/high_clk: clkbuf_3_6_0 feeds clkbuf_4_13__f and clkbuf_4_12__f 66.1 and 61.5 um away (67 ps)

The tree stage moves each gate to the middle of its registers before the
tree builder runs; the builder then put the first buffer of the slot gates'
trees beside one of two register groups 45 um apart, and drove it straight
from the gate. The placement estimate, with the M5 clock wire model, had
read these gates' registers within 27 ps of the mean. Hold repair stalled
on a scan input of slot0 for this reason.

Change
------

After the leaf cut, the tree stage now

* moves a clock gate whose output feeds one buffer more than 10 um away
  beside that buffer (its own clock wire is cut later, with the hung pins');
* puts repeaters (BUFx8) at equal steps on every clock net from its driver to
  each buffer input farther than ``hung_clock_segment``; the trunk keeps its
  own segments, and gate and macro clock pins get theirs where they are hung;
* uses ``hung_clock_segment`` = 35 um in place of 45 for both, because of
  the two east gates at 42 um (``flow/gldpc_top/settings.tcl``).

Tree stage with the change
--------------------------

Same command (scripts of commit 1aed8f9), 700 s:

.. code-block:: text

   cts: 4 clock gates moved beside the one buffer they drive, 586 repeaters on 410 far branch loads
   cts: 902 free registers at 453.7 ps, gated registers to 458.6 ps (slow)
   cts: 36 delay buffers ahead of early pins, 32 pins -16.1 to +87.6 ps from their goals
   cts: 1519 delay buffers, 836 leaf groups, means 560.4 to 623.9 ps
   cts: slow clk registers 8710, arrivals 559.6 to 623.9 ps, mean 574.4, spread 64.3 ps
   cts: slow port registers 212, farthest from the mean +22.4 ps (u_out_buffer/out_data[27]$_DFFE_PP_)
   cts: 3866 cells added by hold repair
   worst slack max 5.6                                   (after repair)
   cells: 51761, 125 SLVT (0.2%, limit 25%)

The repeaters cost delay where the builder's branches were long, and the
leveling then needed 1,519 delay buffers against 814, and left a wider
spread on the placement estimate (64.3 ps against 34.6).

Global route with the change
----------------------------

Same command, 4,335 s:

.. code-block:: text

   Total  16179543  3934458  24.32%   0 / 0 / 0          (no overflow)
   worst slack max -249.9                                (before repair; -265.0 on the last tree)
   worst slack min -43.6                                 (before repair; -80.7)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 129 hold buffers.            (stalled at -27.9 ps on u_out_buffer/out_data[28]/D,
                                                          TNS -79.0 ps)
   worst slack max 0.1
   cells: 53545, 360 SLVT (0.7%, limit 25%)

The same probes on this global route: u_out_buffer/u_slot0_gate now stands
0.4 um from its first buffer (19.4 ps of slew there), and its registers
come at 631.6 ps mean against 707.5; but u_out_buffer/u_slot1_gate's come
at 680.6 ps, the west channel gates' at 639.8 and 645.1 ps, and the other
gates' at 588.5 ps or less. The two east channel gates still read 86.2 and
100.3 ps at their clock pins, now behind two repeaters each, so their slew
does not come from the length of the wire alone; the route of those nets
at the east end zone has not been read. Hold before repair improved from
-80.7 to -43.6 ps, and repair stalled at -27.9 ps on a functional input of
the slot registers against -4.0 ps on the last tree.

What it decided
---------------

* Only the global route's parasitics showed the far branches inside the
  gated trees; the placement estimate with the M5 clock model hides them.
* The far-branch rule mends the slot0 gate's first hop and halves the hold
  miss before repair, but is not enough: the slot and channel gates'
  registers still come 40 to 90 ps after the rest on the global route, and
  the two east gates' clock pins stay over the limit. The top is not taken
  to detailed route on this tree.
* Open: the east gates' clock nets as routed, the slot gates' late branches,
  the leveling's spread on the new tree, and the gates' target, which still
  leaves the latest gate +87.6 ps from its goal after the rounds. The
  tile's final views give its insertion 154.2 to 249.2 ps at SS, about
  20 ps earlier than the views of its routed database that this top ran on,
  so the top must be placed again on the final views.
