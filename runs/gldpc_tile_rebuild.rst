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

Routing ECO, three tries
------------------------

The ECO stage aimed at the 11 pins that the last ECO left over their slew
limits (2 clock pins 58 um from every leaf driver of their clock gate, 9
signal pins behind one NAND2x1). Every try starts from the same routed
database (before the edits: setup -42.7 ps, hold +3.4 ps, extracted), moves
38 registers to nearer leaves of their own gate and moves or sizes 41 and
then 1 drivers of slow nets, as before. Since the last record, repair_design
with a 10 ps slew margin runs after those edits, as at the top (10 slew
violations, 10 buffers in 10 nets), and hold repair adds 12 buffers.

.. list-table::
   :header-rows: 1

   * - Try (commit)
     - Far registers
     - Reroute (markers by iteration)
     - Result
   * - 1 (529eba4)
     - a copy of the leaf driver (BUFx12) beside the two u_search result
       registers, fed from its gate's branch net, which keeps the tree's
       double-spacing rule
     - 2,841, 615, 174, 152, 136, 103, 73, 73; stopped
     - all 73 markers at the copy's pins (x 89 to 98 um, y 22 um), spacing
       to clknet_0_u_search.result_clk
   * - 2 (3fc6e9e)
     - none
     - 2,828, 309, 245, 13, 0 (53 min for the stage)
     - on the extracted routes hold -60.4 ps before the Vt swaps, -53.6 ps
       after (one endpoint, u_search.best_q[35]); the leaf wire of
       clkbuf_2_0__f_u_search.result_clk to best_q[23] and best_q[35]
       took 80.4 ps with 241 ps of slew at FF (43.9 fF); setup +8.9 ps
       after 526 cells went to SLVT; one signal pin over the limit
       (place2658/A, 347 ps). Not adopted.
   * - 3 (5dd4d17)
     - as try 1, with the double-spacing rule taken off the branch net that
       feeds the copy
     - 2,719, 338, 224, 1, 0 (59 min for the stage)
     - on the extracted routes setup -38.6 ps and hold -2.3 ps before the
       Vt swaps; after 506 cells went to SLVT (1.5%), setup +11.0 ps on the
       swap search and hold +0.6 ps; two signal pins over the limit before
       the swaps (place2658/A 380.9 ps, _43875_/A2 348.6 ps). Adopted.

A first version of the far-register rule used the estimated slew as its
trigger (30 um reach) and added no driver: the estimate of those leaf wires
read under the 65 ps limit where the extraction of the last ECO had read
67.3 ps at TT. The rule now goes by distance: a register farther than 45 um
(Manhattan) from every leaf driver of its own gate.

The hold path of try 2 (fast corner, extracted):

.. code-block:: text

   u_extrinsic.lane_info_q[181] CLK at 120.4 ps, three hold buffers, best_q[35]/SI at 191.7 ps
   capture clock: clkbuf_2_0__f_u_search.result_clk/Y at 146.4 ps,
                  241.1 ps slew, 80.4 ps wire, best_q[35]/CLK at 226.8 ps
   -53.6 ps slack (VIOLATED)

Fill, final stage, GDS and views followed (``make gldpc_tile-gds
gldpc_tile-views``); the abstract LEF came out byte for byte as the last
pass's. Scan shift through the 4 chains of the final netlist passes (``make
scan-tile``: 4,642 flops, 1,160 to 1,161 a chain).

Sign-off
--------

Two whole runs, ``signoff run signoff/gldpc_tile.toml --record`` (signoff
1.6d), 12 and then 8 jobs. The first ended SIGNOFF FAIL only because the
pending row for the clock-pin slew no longer matched any failure ("nothing
fails under the pending row gldpc_tile:clocks:slew/*: remove the row"); the
row was removed and the second run (``build/signoff/gldpc_tile``) gave:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst place2658/A 0.3494 ns (at most 0.32)
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN gldpc_tile (not signed off): 24 passed; open: mutants, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Last pass (record "Tile, slew ECO with a partial reroute")
   * - Setup, func, SS / TT / FF (ps)
     - +10.9 / +111.7 / +164.9
     - +2.6 / +105.2 / +161.6
   * - Hold, func and shift, SS / TT / FF (ps)
     - +6.4 / +2.4 / +0.6
     - +16.2 / +8.7 / +3.1
   * - Clock-pin slew, worst at TT (limit 60 ps)
     - 49.4 ps, check passes
     - 67.3 ps on 2 pins
   * - Signal pins over 320 ps at SS
     - 1 (349.4 ps)
     - 9 (380.9 ps)
   * - Port registers from their mean, clock skew
     - 33.6 ps, 80.4 ps
     - 27.5 ps, 73.6 ps
   * - Cells, SLVT, utilization
     - 35,590, 535 (1.5%), 66.5%
     - 35,579, 1.4%, 66%
   * - Power, IR drop
     - 13.86 mW, 0.36%
     - 13.83 mW, 0.36%
   * - Routing, DRC, LVS
     - 0 violations, clean, clean
     - the same

The far registers' own leaf driver closed the clock-pin slew, and repair
buffering took 8 of the 9 slow signal pins. Hold at FF is now +0.6 ps, less
than the 4 to 6 ps by which flat timing across the levels has read a
block's hold worse than its own run elsewhere, so the top's flat timing may
show it. The one slow pin is left: its net read under the limit on the
estimates that the ECO repairs on.
