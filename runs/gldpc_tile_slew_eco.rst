Tile, slew ECO with a partial reroute
=====================================

The routed tile (record "Tile, routing ECO") still had 82 signal pins over the
320 ps slew limit at SS and 19 clock pins over 60 ps at TT. This run mends
them in the ``7_route_eco`` stage by moving or sizing the drivers of the slow
nets and moving the registers of the slow clock leaves to nearer leaves, and
reroutes only the nets that these edits touch, before the threshold-voltage
swaps of that record. It ran on the working tree after commit bc8acd5 at four
threads: ``make NUM_CORES=4 build/gldpc_tile/7_route_eco.odb``, then
``make NUM_CORES=4 gldpc_tile-gds`` and ``signoff run signoff/gldpc_tile.toml
--only slack,clocks,electrical,parasitics,corners -j 4``
(``build/signoff/eco_slew1``). The same checks on the database before the run
are in ``build/signoff/eco_base``.

Causes
------

Most of the pins over the limit at sign-off sat on long wires behind drivers
that are strong enough for their load but stand far from it. ``net2304`` is
typical: its BUFx6f
(``place2305``, a repair buffer from placement) stands at (55.7, 39.8) um
beside its own driver, and its 50 loads are centred on (93.6, 31.2) um. The
driver's output switches in 70 ps at SS, and the far loads see 377 ps, all of
it from the wire. The stage starts from the route before the swaps, where 41
nets were over its 300 ps margin at the slow or the fast corner. Eight of them
had such a buffer. On the other 33 a small cell was itself slow at its output:
an INVx1 on 24 (20 of them ``pick_reliability`` nets), NOR2x1, NOR3x1, BUFx2
or BUFx3 on 8, and on one an SDFHx1 whose QN runs 60 um.

The slow clock pins sat on four leaves whose registers lie far apart. Leaf 24
of ``u_select.order_clk`` had its driver at x = 62.4 um and its 20 registers
in three groups at x = 17 to 30, 44 to 46 and 104 to 115 um, and the other
three leaves each had one or two registers 50 to 90 um from the rest. Leaves
of the same clock gate stand beside most of these registers.

Edits
-----

The stage reads the guides of ``6_grt`` and starts incremental global routing
before any edit, as in the record "Tile, rerouting ECO for the slow pins". It
then makes these edits on the extracted routes:

- Each register whose clock pin is over 65 ps at the slow or fast corner
  moves to the leaf of its own clock gate whose driver is nearest to it. This
  moved 38 registers and emptied leaf 24, whose driver was removed. At this
  threshold, 14 registers of leaf 7 of ``u_extrinsic.select_clk`` (68 to 69 ps
  at SS, under 60 ps at TT) moved too.
- Each signal net over 300 ps gets one edit a round: a buffer that is fast at
  its output moves to the middle of its loads, and any other driver takes the
  smallest size with twice its drive. The first round moved 8 buffers and
  sized up 33 cells, and the second sized up one moved buffer
  (``place2057``, to BUFx12).
- Hold is repaired to 5 ps. That needs parasitics for the edited nets: the
  estimator is set up before the SPEF is read, and after the edits a full
  placement estimate clears its list of changed nets (otherwise repair stops
  with EST-0104), the SPEF is read again, and the touched nets get a Steiner
  estimate. Twelve endpoints took 12 buffers.

Only the edited cells are legalized. The 129 nets whose pins changed or that
touch one of the 53 new, sized or moved cells lose their wires, and the
router reached zero markers after seven iterations:

::

   route_eco: clkbuf_leaf_24_u_select.order_clk has no load left and is removed
   route_eco: 38 registers moved to a nearer clock leaf
   route_eco: signal round 1, 41 drivers moved or sized up
   route_eco: signal round 2, 1 drivers moved or sized up
   [INFO RSZ-0032] Inserted 12 hold buffers.
   route_eco: 53 cells new, resized or moved
   route_eco: 129 nets rerouted
   [INFO DRT-0199]   Number of violations = 2304.   (then 304, 217, 10, 2, 2, 0)
   route_eco: setup round 1, 477 cells swapped, worst slack 11.5 ps
   route_eco: 3 clock gates swapped to SLVT
   route_eco: hold round 1, 6 swaps taken back, worst hold slack 3.1 ps
   cells: 35579, 505 SLVT (1.4%, limit 25%)
   7_route_eco: 5986.25 s elapsed, 13392172 kB peak

The detailed route took 84 minutes of the stage's 100, most of it in the
first two iterations, which visit the whole die.

Results
-------

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Before (``eco_base``)
     - After (``eco_slew1``)
   * - Setup, func, SS
     - +7.4 ps
     - +2.6 ps
   * - Hold, func, FF
     - +2.0 ps
     - +3.1 ps
   * - Signal slew over 320 ps, SS / TT / FF
     - 82 / 66 / 70 pins, worst 377.4 ps
     - 9 / 0 / 0 pins, worst 380.9 ps
   * - Clock pin slew at TT (limit 60 ps)
     - 74.5 ps, 19 pins
     - 67.3 ps, 2 pins
   * - Cells, SLVT share
     - 35,568, 1.7%
     - 35,579, 1.4%
   * - Router markers
     - 0
     - 0

Setup and hold pass in both modes at every corner.

What is still open
------------------

The nine slow pins are ``place2057/A`` and the eight other loads of its input
net ``_24280_``. Moving ``place2057`` 60 um to its loads hung that wire on its
driver, a NAND2x1 with eight other loads (370.8 ps at them, 380.9 ps at the
buffer, after the stage swapped it to SLVT). The Steiner estimate did not
show it. It reads long nets far faster than the extraction does: 164 ps
against 395 ps on ``net2304`` before the edits, and 74 ps against 92 ps on
leaf 24. On ``net2056`` itself the estimate left the extracted value in place
(352.9 ps before and after the move, in a session with the same edits), so
the second round sized the moved buffer up to BUFx12, which added to the load.

The two slow clock pins are ``u_search.best_q[23]`` and ``[35]`` at
(108, 29) um. Every leaf of ``u_search.result_clk`` has its driver near
x = 50 um, so the move to the nearest leaf gained nothing for ``[23]`` and
lengthened the leaf of ``[35]``.

The worst setup slack at SS fell by 4.8 ps, on the enable of
``u_select.u_order_gate`` (+10.3 ps before, +2.6 ps now). The hold round took
back the SLVT swap of that clock gate, which lies on the clock path of hold
paths that the setup swaps had made negative, so the gate is LVT in this
database where it was SLVT before. The root clock buffers ``clkbuf_0_clk`` and
``clkbuf_1_0__f_clk`` are also LVT now.

Placement, size, grid, structure, equivalence, LVS, routing and DRC also pass
on this database (``build/signoff/eco_slew1_layout``), and so do gate-level
simulation, the RTL comparison, crossings, power (13.83 mW), IR drop, the SDC,
constraint and exception checks (``build/signoff/eco_slew1_rest``). The
checks on the RTL and benches alone (lock, design, bench, coverage, mutants)
were not run, since the ECO does not touch them.

Full sign-off run
-----------------

The stage as run is the flow's ``7_route_eco``. Its database, fill, final
database and GDS were built once (content stamps unchanged), the views were
written again, and the whole sign-off ran on them with ``--record``
(``signoff run signoff/gldpc_tile.toml -j 3 --record``, signoff 1.6d,
``build/signoff/gldpc_tile``):

::

   SIGNOFF OPEN gldpc_tile (not signed off): 23 passed; open: mutants, clocks, electrical
   setup/func/SS   0.002579 ns, rst_n to u_select.u_order_gate.u_icg/ENA
   hold/func/FF    0.003071 ns, u_lane8.buffer_q[54]$_DFF_P_/QN to side_out_q[3]$_DFFE_PP_/SI
   slew/func/SS    9 pins over; worst place2057/A 0.3809 ns (at most 0.32)
   slew/func/TT    67.302 ps (at most 60), u_search.best_q[35]$_DFF_P_/CLK; 2 of 4642 pins over
   port_skew/func/SS/clk  0.027471 ns (at most 0.04705)
   drop/VDD        0.36186 % (at most 1)
   total           13.83 mW on the run test=workload, mode func, corner TT

Setup at TT and FF is +105.2 and +161.6 ps, hold at SS and TT +16.2 and
+8.7 ps. The LEF view is byte-identical to the one the top was built on, and
the Liberty views changed with the edits inside the tile.

Next trial
----------

Two changes to the stage were written for the first two misses and checked
only up to the reroute. They are not in the flow:

- A moved buffer's driver also takes a stronger size when other loads share
  its net, and a moved buffer is not sized up again.
- A register farther than 30 um from every leaf driver of its gate does not
  move to another leaf. The slow registers of one leaf get a second driver of
  the same cell beside them instead, on the same input net. The moves of this
  run that routed clean were up to 29.6 um long.

Up to the reroute, that version sized ``_52151_`` up to NAND2x2, left
``place2057`` a BUFx6f and gave ``u_search.best_q[23]`` its own BUFx12, with
13 hold buffers, 56 edited cells, 134 nets to reroute and hold at +5.4 ps on
the estimates. The hold round that took back the clock gate's swap would be
unchanged.
