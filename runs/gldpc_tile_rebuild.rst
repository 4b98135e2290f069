Tile, rebuild from an empty build folder with far-register leaf drivers
=======================================================================

The tile was built from RTL to GDS and views with ``make gldpc_tile-gds
gldpc_tile-views NUM_CORES=8`` on an empty ``build/`` (a new machine), on
the scripts of commit 529eba4. The stages up to detailed route are unchanged
since the record "Tile, slew ECO with a partial reroute" in what they do to
the tile, and came out the same: placement and the clock tree in the same
times, global route with 0 overflow and +0.4 ps setup after repair, and a
detailed route whose markers fell 20,929 / 7,044 / 7,209 / ... / 1 / 0, as
in the record "Tile, detailed route to zero markers" (the stage took 1 h
42 min beside the top's flow, against 1 h 29 min alone).

Changes in the routing ECO
--------------------------

Two changes aimed at the 11 pins that the last ECO left over their slew
limits:

* Far registers. A register farther than 45 um (Manhattan) from every leaf
  driver of its own clock gate gets a copy of its leaf driver beside it, fed
  from the same branch net. The distance decides, not the estimated slew: a
  first try with the slew as the trigger (30 um reach) added no driver,
  because the estimated leaf wires read under the 65 ps limit where the
  extracted one had read 67.3 ps at TT. On the routed tile the rule took
  the two u_search result registers that had failed, and added one
  BUFx12 (``eco_leaf_0``) beside them.
* Signal slew. repair_design with a 10 ps slew margin runs after the edits,
  on the extracted values with the edited nets estimated, as at the top. It
  found 10 slew violations and added 10 buffers in 10 nets.

The stage's own lines:

.. code-block:: text

   worst slack max -42.7        (extracted, before the edits)
   worst slack min 3.4
   route_eco: 38 registers moved to a nearer clock leaf
   route_eco: eco_leaf_0 (BUFx12_ASAP7_75t_L) copies clkbuf_2_0__f_u_search.result_clk for 2 registers
   route_eco: 1 leaf drivers added for far registers
   route_eco: signal round 1, 41 drivers moved or sized up
   route_eco: signal round 2, 1 drivers moved or sized up
   [INFO RSZ-0034] Found 10 slew violations.
   [INFO RSZ-0038] Inserted 10 buffers in 10 nets.
   [INFO RSZ-0032] Inserted 12 hold buffers.
   route_eco: 64 cells new, resized or moved
   route_eco: 148 nets rerouted
