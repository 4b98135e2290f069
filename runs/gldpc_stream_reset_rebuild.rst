Tile and top, rebuild for the stream and reset mends
===================================================

Commits ee753ba and b145f23 change the top's RTL (decoding goes on while
hresetn is low, and in_ready falls only at the edge that takes beat 511) and
both shift SDCs (every clock gate's SE pin is held at 0). The tile's RTL and
flow are unchanged. The build folder was empty, so both levels were built
again from their sources: ``make gldpc_tile-gds gldpc_tile-views
NUM_CORES=8``, then the top on a copy of the tile's views (``make
gldpc_top-grt NUM_CORES=7 TILE_VIEWS=<copy>``).

Tile
----

The rebuild repeats the record "Tile, far-register reach of 25 um" line for
line: global route +0.4 ps after repair, detailed route markers 20,929,
7,044, 7,209, 247, 2, 1, 1, 0 (2,469 s), and in the routing ECO (2,406 s)
398 cells and 777 nets in the first round, hold -23.7 ps before the second,
then 36,115 cells.

``signoff run signoff/gldpc_tile.toml --record -j 7`` gives SIGNOFF OPEN
with 24 checks passed and the same two open items as before (3 clock pins
at 60.756 ps at TT, mutants 24 of 30 with the same six survivors). Every
figure in runs/signoff.csv is unchanged except the count of exceptions,
which is 5 with the new case analysis. ``make scan-tile`` passes (4 chains,
4,642 flops, 1,160 to 1,161 a chain).

Shift timing of the gated registers
-----------------------------------

One session on the final tile with its SPEF, at FF, once with the shift SDC
before commit b145f23 and once with the one after it:

.. list-table::
   :header-rows: 1

   * - Shift SDC
     - Hold to u_select.position[57]/SI (a register behind u_select's gate)
     - Worst hold in shift
   * - scan_en at 1 only
     - No paths found
     - +10.05 ps, u_lane30.result_q[1]/SI (ungated)
   * - gates' SE pins at 0 as well
     - +25.90 ps
     - +5.89 ps, u_select.position[32]/D

Sign-off's shift sessions read the new SDC (its STA-1521 lines name each
gate's SE pin) and give hold +13.1 ps at SS, +9.2 ps at TT and +5.9 ps at
FF in shift, the figures of the functional mode, so nothing needed repair
in the tile. The flow repairs hold with scan_en free, which times these
links already.

Top on views of the tile's global route
---------------------------------------

While the tile routed, the top was placed and routed globally on views
written from the tile's ``6_grt`` (placement parasitics), to read the new
in_ready path early. Placement +3.0 ps, 44,288 cells. Global route: no
overflow, setup -287.5 ps and hold -90.1 ps before repair, setup -15.0 ps
(TNS -19.2 ps) after it, and hold repair stalled at -17.0 ps on an SRAM
address input behind a 110 ps delay buffer on the trunk, with 1,192 hold
buffers (52,847 cells). The path from the in_valid port to u_packer's
in_ready register has +64.3 ps of setup slack at SS on that route, and the
in_valid port register +202.3 ps.

Top on the tile's final views
-----------------------------

The same stages on the tile's final views. Placement and the tree stage
come out close to the top of commit 1cb5e53 (record "Top, clock gates by
region"): 8,710 clk registers from 549.0 to 640.6 ps at SS on the placement
estimate (spread 91.6 ps against 79.7), 1,280 delay buffers, 3,193 hold
cells, setup -0.7 ps after repair, port registers within 13.0 ps of their
mean. The global route, though, leaves 18 overflow units (2 horizontal and
3 vertical edges at the maximum, 14 of the units on M7), at the corner of
the east tile row (712.5, 58.1) um and at the west edge of the east SRAM
column in the spine's rows (726.2 to 727.3, 107.7) um, where the spine's
signals enter the end zone on M6 over the SRAMs. Before repair it reads
setup -337.4 ps and hold -105.9 ps (commit 1cb5e53: 0 overflow, -216.0 and
-29.9 ps). With the overflow left in, the repairs re-route each net they
touch against the congested edges: setup repair ended at -181.4 ps, and the
stage was stopped in hold repair at -111.9 ps after 62 minutes.

The router had stopped at its cap of 15 extra rounds. A global route alone
on the same tree database with 50 allowed rounds (openroad, 7 threads)
reached 0 overflow on the 16th, so ``overflow_rounds`` in the top's routing
settings is now 25 (commit of this record). The stage then gives:

.. list-table::
   :header-rows: 1

   * - Global route, final tile views
     - Overflow
     - Before repair (setup, hold)
     - After repair (setup, hold)
     - Hold buffers
     - Cells
   * - commit 1cb5e53 (record "Top, clock gates by region")
     - 0
     - -216.0, -29.9 ps
     - -40.6 ps on one endpoint, -0.2 ps
     - 507
     - 52,224
   * - this RTL, 15 rounds (stopped)
     - 18
     - -337.4, -105.9 ps
     - -181.4 ps after setup repair
     - \-
     - \-
   * - this RTL, 25 rounds (16 used)
     - 0
     - -302.4, -51.3 ps
     - -34.1 ps on one endpoint (TNS -34.1), hold met at its 10 ps margin
     - 293
     - 52,028 (1.2% SLVT)

The worst setup path runs inside u_east/u_lane3, from channel_select[0] to
channel_rows[2], as on the top of commit 1cb5e53. The stage took 2,185 s.
A session of its own on the saved database (global-route parasitics) reads
setup -40.0 ps at SS and hold +10.0 ps at FF.

The new path from in_valid to u_packer's in_ready register has +34.1 ps of
setup slack at SS there (the in_valid port register +128.1 ps). Synthesis
put in_valid at the head of a chain of three OR4x1 gates ahead of the
register's OA31 (335 ps from the port to the register). The capture clock
at the register is 564.9 ps, early and derated, against the 637.2 ps from
which the input budget counts. A probe of the 165 stream port registers of
u_packer and u_out_buffer on the same route (late clock arrival at SS) puts
them at 642.2 to 685.0 ps, mean 670.8 ps, with the in_valid and in_ready
registers the two earliest and the west input registers of in_data the
latest. Sign-off, which counts more registers as port registers, read
70.0 ps from the mean on the routed top of commit 1cb5e53.

Detailed route
--------------

The detailed route (``make gldpc_top-route NUM_CORES=14``) took 3,073 s
and 26.5 GB, with 28,107, 6,360, 5,581, 535, 51, 13, 6, 5, 5 and 0
violations (commit 1cb5e53: 9,006 s from 28,266). The routing ECO was then
started at 8 threads, and beside it fill, final stage and GDS from the
routed database without the ECO (``make gldpc_top-gds
gldpc_top_routed=7_route NUM_CORES=6``), so that the routed top could be
read. On its own extraction the final stage reads setup -43.1 ps at SS
(TNS -355.7 ps), against -51.3 ps (TNS -211.5 ps) for the top of commit
1cb5e53 at the same point, with 52,028 cells and 1.2% SLVT.

.. image:: gldpc_top_stream_reset_route.png
   :alt: Routed top before its routing ECO, tiles in two rows around the spine, SRAM columns at both ends

``signoff run signoff/gldpc_top.toml --only slack,clocks,electrical -j 3
--out build/signoff/top_timing_s13`` on that database (1,891 s, SIGNOFF
PARTIAL):

.. list-table::
   :header-rows: 1

   * - Check
     - This top, before its routing ECO
     - Commit 1cb5e53, before its routing ECO
   * - setup, SS
     - -43.1 ps on 27 of 24,170 endpoints (TNS -350.3 ps), u_east/u_lane3
       channel_select[3] to channel_rows[146]
     - -51.3 ps on 13 (TNS -211.5 ps)
   * - hold, FF
     - -7.7 ps on 19 endpoints in func, -8.1 ps on 20 in shift (rst_n to
       u_out_buffer/reset)
     - -13.8 ps on 15
   * - hold, TT and SS
     - -1.3 ps on 2 and -1.1 ps on 1 (a hard-decision write register)
     - -5.4 ps on 1 at TT, SS met
   * - clock pin slew
     - none over 60 ps at any corner
     - none over
   * - port registers from their mean
     - 56.6 ps at SS (18 of 208 over 47.05), 54.4 TT, 52.1 FF, worst
       u_packer/in_data_q[19]
     - 70.0 ps at SS (133 of 208 over)
   * - signal slew
     - 67 pins over 320 ps at SS, 13 at TT, 2 at FF; worst the SE pin of
       u_east/u_lane3/u_read_gate's gate at 738.6 ps
     - 37 at SS, 2 at TT and FF

The shift sessions read the new SDC and time the gated registers' scan
links. Every miss above is for the routing ECO, which repairs slew, setup
and hold on the extracted routes.

A make of the layout pictures, run while the routing ECO was running,
took the default routed database (the ECO's) as its source and began a
second ECO stage in the same folder, which was stopped after 20 minutes;
the picture above was drawn by the picture script alone on ``9_final``.
The stopped stage rewrote the prepared files (``7_route_prepared.*``) from
the same inputs after the running ECO had read them, and wrote into the
ECO's log file, so the ECO's own output is read from make's console copy.

What is still open
------------------

The top's routing ECO with fill, final stage and GDS after it, its
whole sign-off run (which will time the gated registers in shift with the
new SDC), scan-top, flat timing and the targets. On the tree stage's
placement estimate the new top shift SDC already shows hold paths into
gated registers that the old one left untimed (u_station5's
extrinsic_to_end_zones[117]/SI at -36.2 ps at FF before the global route's
hold repair, which runs with scan_en free).
