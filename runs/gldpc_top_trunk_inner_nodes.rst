Top, trunk nodes kept off the SRAM columns
==========================================

The record "Top, clock trunk against the global route" traced the late east
taps to one trunk node. The binary trunk puts its level-2 nodes at x = 106
and 743 um, both inside the end zones, and a node on an SRAM column moved to
the nearer free side. At x = 743 um that was the pin channel between the
first and second east columns (x = 762 um), so both the node's input arm
from x = 690 um and its return arm to the tap at x = 690 um crossed the first
column, where the router took them 213 and 265 um around it.

Change
------

``flow/gldpc_top/cts.tcl`` now moves an inner trunk node or repeater that
falls on an SRAM column to the side nearer the middle of the die. Only the
last arms, to the taps at x = 53 and 796 um, still cross a column. The node
at x = 743 um now stands at x = 722 um, in the first east column's pin channel.
The west node at x = 106 um was already on the spine's side of its column.
Global routing now also repairs hold, with the library's hold buffers
(``HB1xp67`` to ``HB4xp67``) allowed in that step.

Clock arrivals on the guides
----------------------------

A diagnostic session (not part of the flow) routed the new tree stage's
database and measured each clock buffer's and register's arrival at SS on the
tree's estimate and on the guides, as before:

.. list-table::
   :header-rows: 1

   * - Trunk buffer
     - Later on the guides, before (55 um segments)
     - Later on the guides, inner nodes kept off the columns
   * - ``clk_trunk_2_x743``
     - +54.5 ps
     - +14.6 ps
   * - ``clk_trunk_3_x690`` (tap)
     - +123.0 ps
     - +19.0 ps
   * - ``clk_trunk_3_x796`` (tap)
     - +135.9 ps
     - +40.6 ps
   * - ``clk_trunk_3_x53`` (tap)
     - +25.5 ps
     - +25.5 ps
   * - other taps
     - +18.6 to +20.7 ps
     - +18.7 to +19.9 ps

The trunk is now even to within 22 ps. The registers of the east end zone
(x = 750 to 849 um) still come 63 to 75 ps later than the tree's estimate on
average, against 27 to 35 ps elsewhere, because the leaf trees below the tap
at x = 796 um cross the SRAM columns. The worst hold path on the guides runs
between the two slots of the output buffer: the clock gate of slot 1, which
stands in the east end zone, took 125.7 ps to its tree's root buffer at the
fast corner, against 30.4 ps for slot 0's gate.

The next step there is the clock gates of the end zones: a gate moved to the
middle of its registers by the tree stage can stand on the far side of a
column from its tree's root buffer. That was not changed in this run.

Tree and global route stages
----------------------------

::

   make NUM_CORES=8 TILE_VIEWS=$PWD/build/gldpc_top_tile_views build/gldpc_top/6_grt.odb

The tree stage leveled 622 leaf groups to mean arrivals of 490.3 to 513.3 ps
at SS on its estimate and met setup by 4.7 ps after 5,241 hold buffers (11
min). The global route stage ran 84 min at eight threads, beside other jobs:

::

   [INFO GRT-0018] Total wirelength: 2349907 um        (0 overflow)
   worst slack max -251.3                               (guides, before repair)
   worst slack min -81.4
   [INFO RSZ-0038] Inserted 590 buffers in 346 nets.
   final |  3 | 74 | 10 | 1 | 2 | +0.0% |  0.018 | ...  (setup repair)
   [INFO RSZ-0046] Found 1106 endpoints with hold violations.
   final |  9 |  0 |  0 | +0.1% | 1.894 | 0.000 | u_out_buffer/slot1[64]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max 0.0
   cells: 51390, 189 SLVT (0.4%, limit 25%)

Most of the setup miss before repair was slew: once 346 nets had been
buffered, 92 endpoints were left, and setup repair closed them in 168
iterations. Hold was repaired to +1.9 ps, under the 10 ps margin but with no
endpoint below zero; 1,106 endpoints took about 1,200 buffers. Hold repair
ran 1,120 iterations in about 40 minutes. From iteration 780 on it held the
worst endpoint (a scan input of the output buffer's slot 1) at -3.7 ps while
it took other endpoints up to the margin, and then it closed that one too.

.. list-table::
   :header-rows: 1

   * - Global route
     - Trunk nodes by nearer side (record "Top, clock trunk against the global route")
     - Inner nodes kept off the columns
   * - Setup before repair
     - -328.5 ps
     - -251.3 ps
   * - Hold before repair
     - -105.4 ps
     - -81.4 ps
   * - Hold after repair
     - not repaired
     - +1.9 ps
   * - Setup after repair
     - +0.3 ps
     - 0.0 ps
   * - Cells
     - 49,328
     - 51,390
