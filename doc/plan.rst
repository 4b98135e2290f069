ladyfish-gldpc implementation plan
==================================

The engine is hardened in two levels. gldpc_tile decodes one component every
four cycles and is placed eight times. gldpc_top holds the 17 SRAMs at its
west and east ends, the eight tiles in two rows, and between the rows a spine
of registers and rotators that carries each tile's 32 lanes of channel values
and extrinsics between the SRAMs and the tiles. Both levels run at 941 ps
(1.0625 GHz) at the SS corner (0.63 V, 100 C) with 5% OCV, 28 ps setup and 8
ps hold uncertainty, and meet hold at FF.

Figures marked (estimate) rest on a planned cell mix, on the SRAM's abstract
models or on a planned RTL structure. The first synthesis and the first
global route replace them.


Units
-----

Top units (gldpc_top):

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Module
     - Job
   * - Input packer
     - in_packer
     - Joins two beats into a block word and writes it to the loading bank.
       Beats of lane groups 2 and 3 are forwarded east, 128 bits wide, and
       joined at the east end.
   * - Sequencer
     - sequencer
     - Passes, iterations, bank swap, read and write addresses per lane
       group, tile control, drain timing. It sits at the west end.
   * - Transposers
     - transposer
     - Row or column of each 8 x 8 word, on the SRAM side of each end zone,
       for reads and writes.
   * - Diagonal rotators
     - rotator
     - Rotation of the four lane groups by ``g mod 4`` at each tile's spine
       station, forward for reads and inverse for writes.
   * - Output buffer
     - out_buffer
     - Reads decision words two ahead and sends 32 bits per cycle with
       out_last. Sums the tiles' corrected counts.
   * - AHB-Lite registers
     - ahb_regs
     - ITERATIONS, MAGNITUDE, CORRECTED and both clock-domain crossings.
   * - Wrappers
     - sram_64x256, clock_gate, sync_cell, reset_sync
     - The only modules that name kit cells or macros.

Tile units (gldpc_tile):

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Module
     - Job
   * - Lane slices (32)
     - lane_slice
     - Input registers, soft-input add, the reliability buffer for the
       components in flight, extrinsic output register.
   * - Search
     - lrp_search
     - Syndrome and parity of the hard decisions, the ``log2(TP)`` least
       reliable positions.
   * - Enumeration
     - chase_enum
     - Per test pattern: syndrome, extra-flip decode, 128-way pick of that
       position's reliability, metric sum.
   * - Metric selection
     - metric_select
     - Best candidate, and the competitor metric of each position that some
       candidate flips.
   * - Extrinsic output
     - extrinsic_out
     - Extrinsic per bit, register magnitude where there is no competitor,
       decisions and corrected count.

TEST_PATTERNS (``TP``) is the tile's sizing parameter. It was planned at 8,
to be moved within 4 to 16 after the first synthesis to whichever value
brings the tile nearest 26,000 cells. Throughput does not depend on it. The
enumeration path (syndrome, extra-flip decode, 128-way pick, metric sum,
compare) is the expected timing limit with SLVT capped at 25% of cells, so it
is pipelined in the RTL from the start.

The tile is synthesized flat. With every module kept, the first synthesis
gave 44,939 cells at ``TP = 16``, because the module boundaries stopped logic
sharing and each boundary output got a buffer. Flat, the same RTL gives about
13,000 cells at 4, 16,800 at 8 and 32,985 (4,073.5 um\ :sup:`2`, 4,642
flip-flops) at 16. We set ``TP = 16``, which is 6,985 cells above the estimate
where 8 would be 9,200 below it, and correct the tile's planned size to about
33,000 cells. The records of the tile's runs give the figures.


Tile floorplan
--------------

Cell area
~~~~~~~~~

We size the tile from the planned 26,000 cells and an average cell area
estimated from the kit's LEF and Liberty areas (7.5-track cells, 0.27 um
rows). The flow keeps the smallest drive strengths (the xp cells) out of use,
so the mix below uses x1 and x2 cells. The tile is register-heavy because each
lane keeps its soft inputs for about 13 cycles, so we assume about 15%
flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 36 12 28 24

   * - Cell group
     - Share
     - Typical cell
     - Area (um\ :sup:`2`)
   * - Scan flip-flops
     - 15%
     - SDFHx1
     - 0.365
   * - XOR and XNOR (syndromes, compares)
     - 15%
     - XOR2x2, XOR2x1
     - 0.165
   * - Adders and comparators
     - 5%
     - FAx1, MAJx2
     - 0.17
   * - Complex gates and selects
     - 25%
     - AO22x1, AOI22x1, AO21x1, OAI21x1
     - 0.12
   * - Simple gates
     - 30%
     - NAND2x1, NOR2x1, INVx1
     - 0.075
   * - Buffers and clock gates
     - 10%
     - BUFx2, BUFx4, ICGx1
     - 0.09
   * - Weighted average
     -
     -
     - 0.15 (estimate)

The cell area is then ``26,000 * 0.15 = 3,900 um2``, and at 62% utilization
the core needs 6,290 um\ :sup:`2`. At 2.5:1 that gives a width of
``sqrt(2.5 * 6,290) = 125.4 um`` and a height of 50.2 um, about 125 x 50 um
(estimate). The first synthesis sets the final outline, always at 62% and
2.5:1, rounded to whole rows (0.27 um) and sites (0.054 um). The top's
floorplan is built from the tile's LEF size, so it follows.

The flat synthesis at ``TP = 16`` averages 0.1235 um\ :sup:`2` a cell. With
the scan flip-flops swapped in, the cell area is 4,411.9 um\ :sup:`2`, and the
outline comes to 136.944 x 54.810 um (2.499:1, 195 rows), with lane columns
4.212 um wide.

Pins and bands
~~~~~~~~~~~~~~

All 440 signal pins and the clock pin are on the south edge, on M5. Lane
``l`` has its 13 pins (4 channel, 4 extrinsic in, 4 extrinsic out, 1
decision) at the foot of bit-slice column ``l``, four M5 tracks apart. With a
125 um edge each column is 3.9 um wide, about 81 M5 tracks, so the pins fit
easily. The
control pins, the corrected count, scan pins and clk sit in the middle of the
edge.

The registers of the 32 lane slices (input registers, reliability buffer,
extrinsic output register) are placed by script in their 32 columns, in the
band next to the pins. About 90 flip-flops per lane need roughly 33
um\ :sup:`2`, so the band is about 14 um high at 60% local density (estimate).
The search, enumeration and selection logic fills the band above. A check
reports each lane register outside its column, and the count must be zero.

Routing and power use M1 to M6. Power pins are on M6.


Top floorplan
-------------

End zones and SRAM columns
~~~~~~~~~~~~~~~~~~~~~~~~~~

fakeram7_64x256 is 33.25 x 46.8 um, with all 521 signal pins on M4 along one
46.8 um edge (the west edge in R0) at a 0.048 um pitch, and M1 to M4 blocked
over the whole macro. The SRAMs are stacked three high in columns, so each
column is ``3 * 46.8 = 140.4 um`` high, centered on the spine's middle (y =
38.88 to 180.72 um). Standing on the south edge, the lowest SRAM of each inner
column had its whole pin face beside the south tile row, which blocks M1 to
M6, and about 520 of its signals turned into the 12 um pin channel at the
spine's edge, where global routing overflowed (run record "Top, SRAM stacks
centered on the spine, global route"). Their pin
edges face the tiles: the west SRAMs are placed MY and the east SRAMs R0. Each
column has a 12 um pin channel in front of its pins. A 12 um channel has about
580 vertical tracks on M3, M5 and M7 after the 25% derating, which carries a
256-bit read word and a 256-bit write word out of the column with room for
control. So each end is ``3 * (33.25 + 12) = 135.75 um`` wide.

Each end holds two lane groups of each four-SRAM memory, lane groups 0 and 1
at the west end and 2 and 3 at the east end. The extrinsic memories are read
or written by every pass in both directions, so they take the columns nearest
the tiles. The two channel banks of a lane group are stacked in one column, so
their bank select sits in that column's pin channel. The west end has one
slot to spare. It is left at the top of the outer column, beside the
soft-value pins, for the input packer. The decision SRAM takes the top of the
outer east column, next to the output buffer and the output pins. Columns are
numbered from the die edge, slots from the south.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - End, column
     - Slot 1
     - Slot 2
     - Slot 3
   * - West, 1
     - u_ch0_sram1
     - u_ch1_sram1
     - (input packer)
   * - West, 2
     - u_ch0_sram0
     - u_ch1_sram0
     - u_extb_sram1
   * - West, 3
     - u_exta_sram0
     - u_extb_sram0
     - u_exta_sram1
   * - East, 1
     - u_ch0_sram3
     - u_ch1_sram3
     - u_hd_sram
   * - East, 2
     - u_ch0_sram2
     - u_ch1_sram2
     - u_extb_sram3
   * - East, 3
     - u_exta_sram2
     - u_extb_sram2
     - u_exta_sram3

The end-zone read and write registers and the transposers are placed along
the pin channels and in the bands above and below the stacks. That band also holds the register block and
the sequencer at the west end, and the output buffer at the east end.

Outline
~~~~~~~

The tiles, about 125 x 50 um each, sit in two rows of four between the ends
with 10 um channels between them, so the die is
``2 * 135.75 + 4 * 125 + 3 * 10 = 801.5 um`` wide, about 802 um. The height
is two 50 um tile rows and the 110 um spine derived below, 210 um. The north
row (u_tile0 to u_tile3, west to east) is placed R0 and the south row
(u_tile4 to u_tile7) MX, so both pin edges face the spine. The floorplan
script derives the die from the tile's and the SRAM's LEF sizes by these
rules, so the outline follows the first synthesis of the tile. With the tile
at 136.944 x 54.810 um the die is 849.474 x 220.320 um, with a 110.160 um
spine and 9.936 um channels (tiles sit on a 0.432 um grid).

Soft input enters on the west edge beside the packer, at the top of the outer
west column. Decoded output leaves on the east edge beside the output buffer.
Pins on the west and east edges are on M4, and pins on the north and south
edges on M3, since those layers carry no power. The AHB-Lite pins and hclk are
on the north edge above the west end zone, where the register block sits. clk
and rst_n enter at the middle of the north edge, and the scan pins are on the
south edge, in the channels below the south tile row. Signals use M1 to M7,
and M8 and M9 carry power only.

Spine height and the signal count at each cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile has a station in the spine in front of its pins, holding its read
and write registers and its rotators. Per tile and cycle the spine carries:

* from and to the west end, lane groups 0 and 1:
  ``2 * (32 channel + 32 extrinsic read + 32 extrinsic written) = 192``
  signals;
* from and to the east end, lane groups 2 and 3, the same 192 signals, plus 32
  decision bits and 6 bits of corrected count, 230 in all;
* control from the sequencer at the west end, about 10 signals (estimate).

Besides these, the packer forwards the beats of lane groups 2 and 3 to the
east end (128 data bits and about 8 control), and the sequencer drives the
east end zone and the output buffer and receives the corrected count (about
40, estimate). A station's rotators gather all four lane groups of their
tile, so in the middle of a station half of the tile's read data (128 bits
each way), half of its write data (64 bits each way) and half of its decision
bits cross from one side to the other, 406 signals per tile.

Station columns are numbered 0 to 3 from the west, and each holds two tiles.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 10 12 14

   * - Cut
     - West data
     - East data
     - Station gather
     - Packer
     - Control
     - Total
   * - Edge of the west end zone
     - 1,536
     - 0
     -
     - 136
     - 120
     - 1,792
   * - Between columns 0 and 1
     - 1,152
     - 460
     -
     - 136
     - 100
     - 1,848
   * - Between columns 1 and 2
     - 768
     - 920
     -
     - 136
     - 80
     - 1,904
   * - Between columns 2 and 3
     - 384
     - 1,380
     -
     - 136
     - 60
     - 1,960
   * - Middle of the column 3 stations
     - 0
     - 1,380
     - 812
     - 136
     - 40
     - 2,368
   * - Edge of the east end zone
     - 0
     - 1,840
     -
     - 136
     - 40
     - 2,016

The fullest cut is the middle of the easternmost stations (u_tile3 and
u_tile7), about 2,400 signals, because the east-end data of the six other
tiles pass there while the two stations gather their own lane groups.

The spine runs east and west, so its horizontal layers carry these signals.
From the technology LEF, M4 has a 0.048 um pitch and M6 a 0.064 um pitch, and
the platform derates all routing layers by 25% in global routing. A spine of
height ``h`` therefore offers ``0.75 * h * (1 / 0.048 + 1 / 0.064)``, or 27.3
tracks per um. We plan the fullest cut at 80% so that the stations' local
wiring and detours have room, which needs ``2,368 / (0.8 * 27.3) = 108 um``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Spine height 110 um
     - M4
     - M6
     - Both
   * - Tracks
     - 2,292
     - 1,719
     - 4,010
   * - After 25% derating
     - 1,719
     - 1,289
     - 3,008
   * - Fullest cut (2,368)
     -
     -
     - 79%
   * - West end (1,792)
     -
     -
     - 60%

The top's M6 power straps (a VDD and a VSS strap 0.288 um wide in every 10.8
um, twice the platform's pitch because M6 is a spine layer) take about 6% of
the M6 tracks. That leaves about 2,930 tracks and puts the fullest cut at
81%. M2 (0.036 um pitch) is held in reserve, since it also carries the cell
rails and pin access in the stations. The first global route of the top
checks these counts with its overflow figure and congestion map.


Size of the top
---------------

The top's own size follows from its registers and selects. ASAP7 has no mux
cell, so a two-way select takes about one cell (AO22 or AOI22 with a shared
inverted select) and a four-way select two or three.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Item
     - Flip-flops
     - Two-way
     - Four-way
   * - End-zone read registers, ``4 * (256 + 256)``
     - 2,048
     -
     -
   * - Channel bank select, ``4 * 256``
     -
     - 1,024
     -
   * - Extrinsic memory select (A or B), ``4 * 256``
     -
     - 1,024
     -
   * - Read transposers, ``4 * 2 * 224`` (the 8 diagonal values of a block
       need none)
     -
     - 1,792
     -
   * - Station read registers, ``8 * 256``
     - 2,048
     -
     -
   * - Rotators, ``8 * (256 read + 128 write)``
     -
     -
     - 3,072
   * - Station write registers, ``8 * (128 + 32 + 6)``
     - 1,328
     -
     -
   * - Write transposers, ``4 * 224``
     -
     - 896
     -
   * - End-zone write registers, ``4 * 256 + 256``
     - 1,280
     -
     -
   * - Input packer, both ends (estimate)
     - 650
     -
     -
   * - Output buffer, two words, beat select (estimate)
     - 600
     - 260
     -
   * - Sequencer, station control, SRAM controls (estimate)
     - 500
     - 136
     -
   * - Register block and crossings (estimate)
     - 120
     -
     -
   * - Total
     - 8,574
     - 5,132
     - 3,072

Adding about 1,000 gates that zero the A extrinsics in B1, about 1,000 cells
of counters, comparators and decode, and about 150 clock gates, the top comes
to about ``8,574 + 5,132 + 2.5 * 3,072 + 2,150 = 23,500`` synthesized cells
(estimate). The spine holds about 1 m of wire (3,400 data nets of about 265
um average length, plus the packer's forward path), and with a repeater every
100 to 200 um placement adds 5,000 to 10,000 buffers, so 28,500 to 33,500
placed cells (estimate). The locked cells figure of 34,000 is a ceiling at
twice the first estimate and stays as it is. The first synthesis corrects the
figure here.

The first synthesis, with the tile as a black box and ``ABC_AREA = 0``, gives
32,842 cells: 8,755 flip-flops, 32 clock gates, 2,506 buffers and 8,169
inverters. The estimate above missed the inverters. ASAP7's flip-flops, scan
flip-flops included, have only an inverted output, so almost every register
whose output leaves its module needs one. ORFS's other ABC script
(``ABC_AREA = 1``) gives 44,812
cells for no gain in timing, because the top's logic is one level of selects
between registers. Placement adds repair buffers on the long nets between end
zones and stations, and the placed top has 42,743 cells. The corrected size
of the top is therefore about 33,000 synthesized and 43,000 placed cells. A
trial synthesis with the top flattened gave 29,890 cells with 4,707
inverters, since ABC then cancels the inverters of register-to-register
paths, and is a candidate for the next floorplan.

With eight tiles at 26,000 the engine would have about 240,000 placed cells
(estimate). With the corrected sizes it has ``42,769 + 8 * 33,101 =
307,577`` placed cells (tie cells counted, taps not), 37% over the requirements' figure of about 225,000.


Clocking
--------

Clock tree
~~~~~~~~~~

clk enters at the middle of the north edge, which falls on the central tile
channel (between u_tile1 and u_tile2). The trunk is placed by script: BUFx16f
buffers run down that channel to the middle of the spine and branch east and
west along it in arms of equal length to eight taps. Leaf trees are built
below the taps and below each clock gate, each gate hangs on the trunk net
whose arrival lines its registers up with the free ones, and chains of delay
buffers level the leaf groups. The 17 SRAM clock pins are hung on the
finished tree about 90 ps ahead of the register mean, which covers their
hold, and the eight tile clock pins at the mean less the tile's insertion
delay (run record "Top, clock tree from an own trunk along the spine"). The tile's insertion delay is taken from its Liberty view,
and the top's tree is balanced against it, so the station registers and the
tiles' boundary registers see the same clock within the skew target. A flat
timing run across both levels checks this. The registers on port paths (packer
inputs, output buffer, in_ready) are kept near the mean arrival of the tree,
because port budgets count from it.

The trunk's inner nodes and repeaters stand on the spine's side of the end
zones' SRAM columns, and only the last arms, to the taps at x = 53 and 796
um, cross a column. Where a node fell on a column and moved into the pin
channel beyond it, both of its arms crossed the column, which blocks M4 and
whose M5 and M6 carry its straps and the end zones' buses. The global router
detoured those arms to twice their length, and the east taps came 123 to 136
ps later than the tree's estimate (run record "Top, clock trunk against the
global route"). With the nodes kept inward the trunk is even to within 22 ps
on the guides (run record "Top, trunk nodes kept off the SRAM columns").

Known fault: the leaf trees and clock gates of the east end zone still cross
the SRAM columns, and their registers come 63 to 75 ps later on the guides
than the tree estimates. Global route repairs the resulting hold misses (81
ps at worst) with about 1,200 buffers. A clock gate there should stand beside
its tree's root buffer, on the same side of a column.

Inside the tile, clk enters at the middle of the pin edge and feeds a
balanced tree over the lane columns and the band above. Clock routing uses M4
to M6 in the tile and M4 to M7 at the top.

hclk serves only the register block and the hclk side of the crossings, about
100 flip-flops (estimate). Its pin is on the north edge above the west end
zone, and its tree is local.

Clock gating
~~~~~~~~~~~~

Both levels gate their clocks through the clock_gate wrapper (ICGx1), for
example the lane slices when in_valid is low and the end-zone registers
between passes. The gate opens while its domain's reset is asserted, and its
test enable is scan_en at both levels.

Registers on a port path stay off the gated branches, so that the tree can
hold them within 5% of the period of their mean arrival. In the tile the
result registers behind the lane outputs therefore load through an enable on
the free clock. Behind their own gate they arrived up to 142.2 ps from the
input registers in the tile's first sign-off run ("Tile, sign-off of the
dirty route" in the run records).

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Mode
     - clk
     - hclk
     - Case analysis
   * - func
     - 941 ps
     - 2.5 ns
     - scan_en = 0, scan_mode = 0
   * - shift
     - 10 ns
     - 10 ns
     - scan_en = 1, scan_mode = 1, clock gates' SE = 0 (integration notes,
       section Constraints by mode)


Power grid
----------

The 3% static IR drop is shared as 1.0% for the tile and 2.0% for the top,
because the tile's drop adds to the top's on its way from the bumps. At the
typical corner's 0.70 V these are 7 mV and 14 mV.

Tile
  M1 and M2 rails on each row (0.54 um pitch per net), M5 straps running
  north to south and M6 straps running east to west, connected M2 to M5 and
  M5 to M6. One M5 pair (0.12 um wide) sits on each boundary between lane
  columns, so the slices' vertical routes and pins keep the middle of their
  columns. The M6 pairs (0.288 um wide) are at a 5.4 um pitch and are the
  power pins. The tile's first IR run on the workload shows whether these
  need widening.

Top
  The bumps of each rail sit on a 50 um grid, the VSS bumps 25 um east of
  the VDD bumps in the same rows, about 16 x 4 of each over the die
  (estimate). M8 (east to west) and M9 (north to south) straps 1.6 um wide
  alternate between VDD and VSS every 5 um, and each bump lands on an M9
  strap of its own net. The mesh drops through M7 straps (0.288 um, 10 um
  pitch) onto the tiles' M6 pins, onto denser M5 straps over each SRAM column
  (2.7 um pitch) that reach the macros' M4 supply bars, and onto M5 (5.4 um)
  and M6 (10.8 um) straps over the spine and end zones, which feed the M1 and
  M2 rails as in the tile.

SRAM power
~~~~~~~~~~

Each SRAM counts 5 mW in total (estimate), 85 mW for the 17. The power check
adds its configured figure for each macro instance on top of the macro's own
Liberty power, so the configured figure is 5 mW less that power. The
fakeram7_64x256 Liberty view (typical only, 0.7 V, 25 C) gives:

* clock: 1.345 pJ per rising and per falling edge of clk, so
  ``2 * 1.345 pJ * 1.0625 GHz = 2.86 mW``;
* leakage: 0.129 mW;
* data pins: 0.013 pJ per transition. OpenSTA reports 2.99 mW for one macro
  with idle data inputs and 3.00 mW with them toggling at half the clock
  rate, so they hardly count.

The Liberty power is thus 2.99 mW (estimate, from a typical-only abstract
model), and the power check adds 2.0 mW for each fakeram7_64x256 instance.
This comes to 34 mW added over the 17 SRAMs.

Tile power
~~~~~~~~~~

The top sees each tile as an abstract whose Liberty view holds timing arcs
and no power, so without a stated load the eight tiles would draw nothing in
the top's IR analysis, though they hold most of the cells. The top's power and
IR checks therefore load each tile instance with the tile's own workload power
from the tile's sign-off run, drawn through the tile's M6 supply pins. This is
the sign-off command's default for a hardened block, and the top's
configuration leaves it in place. The tile's drop (1.0%) is measured from
ideal M6 pins and adds to the top's drop at those pins (2.0%).


Scan
----

The tile has 4 chains. With about 4,000 flip-flops (estimate) each chain is
about 1,000 long. The top has 33 chains. Chain ``4n + c`` starts with chain
``c`` of u_tile\ ``n`` and then runs through a share of the top's clk
registers, about 270 of the 8,500 (estimate). With the tile's chain first, its
scan_in pin stays on the top's port as in the RTL, and stitching rewires only
the top's own scan_out ports. Chain 32 holds the hclk registers. The longest
chain is then about 1,270 flip-flops, 12.7 us per load at 100 MHz (estimate).
No chain mixes clk and hclk registers. Scan ports are on the south edge at the
top and on the pin edge of the tile. The reset synchronizer's two flip-flops
have an asynchronous clear and stay out of the chains.


Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 26 28

   * - Figure
     - Value
     - Basis
   * - Average tile cell area
     - 0.15 um\ :sup:`2`
     - estimate, planned mix
   * - Tile outline at 62%, 2.5:1
     - 136.944 x 54.810 um
     - flat synthesis at ``TP = 16`` with scan
   * - End zone width
     - 135.75 um
     - SRAM LEF, 12 um channels
   * - Top outline
     - 849.474 x 220.320 um
     - derived from the tile's LEF
   * - Spine height
     - 110 um
     - derived from the fullest cut
   * - Fullest spine cut
     - 2,368 signals, 81% of about 2,930 tracks
     - derived, control estimated
   * - Tile cells, synthesized and placed
     - 32,985 and 33,101
     - first synthesis and placement
   * - Top synthesized cells
     - 32,842
     - first synthesis
   * - Top placed cells
     - 42,743
     - first placement
   * - IR drop, tile and top
     - 1.0% and 2.0%
     - plan
   * - SRAM Liberty power
     - 2.99 mW
     - estimate, typical-only model
   * - Power added per SRAM
     - 2.0 mW
     - derived
   * - Longest scan chain at the top
     - about 1,270
     - estimate
