Top, first synthesis with the tile as a black box
==================================================

Run on the working tree after commit cf818ba, ORFS synthesis at the slow
corner (``CORNER = WC``), LVT with SLVT allowed, hierarchy kept. The tile is
read as its Liberty view, so the top's own cells are counted alone. The
count does not depend on the tile's timing, only on its ports, so the two
settings below were first compared with a stand-in Liberty view of the
tile's ports (same pin list), and the chosen one was then run again on the
tile's placed views (``gldpc_top-tile-snapshot`` copy of the views written
from the tile's ``4_place``) with ``NUM_CORES=6``. Counts exclude the 8 tiles
and the 17 SRAMs and come from the netlist, with each module's cells
multiplied by its instances.

The top's logic is one level of selects between registers (bank and memory
selects, transposers, rotators), so ORFS's ``abc_area.script``
(``ABC_AREA = 1``, taken over from the tile, ``map -B`` with buffering and
sizing) buys no timing here. It builds each select from AOI22 and NAND2 with
inverters, where ``abc_speed.script`` (``ABC_AREA = 0``, ``&nf`` mapping,
named the speed script in ORFS's log) uses AO22. The top now uses the latter.

.. list-table::
   :header-rows: 1

   * - Figure
     - abc_area.script (ABC_AREA = 1)
     - abc_speed.script (ABC_AREA = 0)
   * - Own cells
     - 44,812
     - 32,842
   * - Flip-flops (DFFHQNx1, DFFASRHQNx1)
     - 8,755
     - 8,755
   * - Clock gates (ICGx1)
     - 32
     - 32
   * - Buffers, inverters
     - 2,548, 8,467
     - 2,506, 8,169
   * - Main gates
     - 15,794 NAND2, 6,172 AOI22
     - 10,246 AO22, 1,109 OR2
   * - Standard-cell area
     - 6,299 um\ :sup:`2`
     - 4,970 um\ :sup:`2`
   * - Run time
     - 32 s
     - 34 s

Where the cells are (``ABC_AREA = 0``): each spine station 1,840 with its three
rotators (14,720 for eight), the west end zone 6,928 and the east end zone
7,476 (each with two lane slices of 3,203), the output buffer 2,090, the
input packer 646, the sequencer 555, the register block and crossings 418.

Diagnosis against the plan's figure of about 23,500 cells: the registers
(8,755) and the selects are as planned, but the plan did not count an
inverter behind most flip-flops. ASAP7's DFFHQNx1 has only an inverted
output, and the scan twin SDFHx1 too, so about 8,200 inverters come on top.
The 2,500 buffers are synthesis's fan-out buffers on select and enable nets.
The corrected synthesized size of the top is therefore about 32,800 cells,
under the locked ceiling of 34,000 with little room. The placed count will
be higher (port and repair buffers, spine repeaters); see the placement
record. The specification's size derivation (DR-5) should take the
inverters into account.

Not checked here: timing at synthesis (the flow does not report it) and the
equivalence of the two mappings.
