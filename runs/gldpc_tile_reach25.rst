Tile, far-register reach of 25 um
=================================

The record "Tile, leaf drivers sized up in the first round" left 3 clock
pins at 60.756 ps (TT, limit 60 ps), registers 28 to 33 um from their leaf
driver, and set the routing ECO's far-register reach from 45 to 25 um
(commit cfb918c), so that such registers get a leaf driver of their own in
the ECO's first round. The machine was replaced while that ECO ran, so the
tile was built again from RTL on an empty build folder: ``make
gldpc_tile-cts NUM_CORES=8``, then ``make gldpc_tile-gds gldpc_tile-views
NUM_CORES=8`` beside the top's runs. Tree stage 158 s. The detailed route
came out as in the earlier records (markers 20,929, 7,044, ..., 1, 0).

Routing ECO with a reach of 25 um
---------------------------------

Scripts of commit cfb918c, 5,485 s at eight threads:

.. code-block:: text

   route_eco: 38 registers moved to a nearer clock leaf, 11 of their leaf drivers sized up
   route_eco: eco_leaf_2 (BUFx12_ASAP7_75t_L) copies clkbuf_2_3__f_u_search.result_clk for 18 registers
   route_eco: eco_leaf_4 (BUFx12_ASAP7_75t_L) copies clkbuf_2_1__f_u_search.result_clk for 11 registers
   route_eco: eco_leaf_3 (BUFx24_ASAP7_75t_L) copies clkbuf_2_0__f_u_search.result_clk for 8 registers
   ...
   route_eco: 8 leaf drivers added for far registers            (1 with the reach of 45 um)
   route_eco: 436 cells new, resized or moved
   route_eco: 856 nets rerouted                                 (markers 3,773, 371, 278, ..., 2, 0)
   route_eco: second round, 2 nets over 300 ps, worst hold slack -74.8 ps   (-23.7 with 45 um)
   [INFO RSZ-0032] Inserted 693 hold buffers.                   (worst first u_search.best_q[14]/SI)
   route_eco: second round, 696 cells new or resized
   route_eco: 1113 nets rerouted                                (markers 11,658, 1,838, 1,115, 95, 24, 2, 2, 0)
   route_eco: setup round 1, 602 cells swapped, worst slack 9.2 ps
   route_eco: hold round 1, 0 swaps taken back, worst hold slack 2.7 ps

Sign-off: ``signoff run signoff/gldpc_tile.toml --record -j 6`` (signoff
1.6d, 1,314 s), SIGNOFF OPEN, 24 passed; open: clocks and mutants.

.. code-block:: text

   OPEN  clocks       8 of 10 items passed, 454 s
           fail slew/func/TT: 92.31 ps (at most 60), u_search.best_q[14]$_DFF_P_/CLK; 9 of 4642 pins over
           fail slew/shift/TT: 92.31 ps (at most 60), ...
   OPEN  mutants      1 of 2 items passed, 1314 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   figures: cell_area_um2=4776.4 power_mw=14.172 setup_slack_ns=0.005259 hold_slack_ns=0.002736

Setup +5.3 ps SS (TT +104.6, FF +159.3), hold +2.7 ps FF (+7.2 TT, +18.6
SS), 36,647 cells, 67.7% utilization, 14.17 mW, IR drop 0.36%; DRC, LVS,
routing, electrical, slack, gate-level simulation, power, IR and the
equivalence and RTL checks pass. The clock pins are worse than with the
reach of 45 um: 9 over the limit at up to 92.3 ps, against 3 at 60.756 ps.

Diagnosis
---------

The sign-off's clock arrivals (TT) put the u_search registers at 263 to
268 ps, against about 181 ps for the rest of the tile. A probe of the
result gate's tree on the final database:

.. code-block:: text

   gate u_search.u_result_gate.u_icg at (69.8, 22.5)
     clkbuf_0_u_search.result_clk BUFx12_SL, driving:
       eco_leaf_2 BUFx12 at (33.6, 37.1)  51 um from it, 18 registers
       eco_leaf_4 BUFx12 at (35.1, 39.0)  51 um, 11 registers
       eco_leaf_3 BUFx24 at (31.9, 30.4)  46 um, 8 registers
       eco_leaf_5 BUFx24 at (106.1, 27.4) 42 um, 2 registers
       eco_leaf_6 BUFx12 at (68.2, 6.3)   17 um, 4 registers
       clkbuf_2_2__f, 22 um, 9 registers
       clkbuf_2_0__f, clkbuf_2_1__f, clkbuf_2_3__f: no load left

With the shorter reach, the copies took every register of three leaves of
the result gate, whose drivers stayed on the branch net with no load, and
the branch net, which loses its spacing rule to reach the copies, grew to
about 50 um arms under one BUFx12. The u_search registers came late and
slow, and the second round then needed 693 hold buffers. A copy is the
right answer for a few far registers, not for whole leaves.

Routing ECO with the reach of 45 um again
-----------------------------------------

Commit 1aed8f9, ``make gldpc_tile-gds gldpc_tile-views NUM_CORES=7`` from
the same routed database, 5,137 s for the ECO stage. Its lines came out as
in the record "Tile, leaf drivers sized up in the first round": 398 cells
and 777 nets in the first round, hold -23.7 ps before the second, 202 cells
and 354 nets in it, both reroutes clean, setup 9.4 ps after the Vt swaps
and hold 5.9 ps. ``signoff run signoff/gldpc_tile.toml --record -j 7``
(1,054 s) gave SIGNOFF OPEN with 24 passed and the figures of that record
to the last digit (runs/signoff.csv unchanged): setup +2.9 ps, hold +5.9 ps,
36,115 cells, 4,736.3 um2 (67.1%), 13.96 mW, IR drop 0.36%, 3 clock pins at
60.756 ps at TT, mutants 24 of 30. ``make scan-tile`` passes on the final
netlist (4 chains, 4,642 flops, 1,160 to 1,161 a chain). The tile's final
views give its clock insertion as 154.2 to 249.2 ps at SS and 98.8 to
163.4 ps at FF.

What it decided
---------------

* The reach goes back to 45 um (``flow/gldpc_tile/settings.tcl``); the ECO
  was run again from the same routed database (next section).
* Left open: a copy that empties a leaf leaves that leaf's driver on the
  branch net with no load.
