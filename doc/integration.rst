ladyfish-gldpc integration notes
================================

ladyfish-gldpc is delivered as one hard block, gldpc_top, which contains
eight placed copies of the hard block gldpc_tile and 17 SRAM macros. The chip
places five copies of gldpc_top in the DSP, between the demapper and the
staircase decoder, and gives each its own AHB-Lite window. These notes cover
what the chip team needs to place, connect, time and program it.


Hand-off views
--------------

Both levels come with the same set of views. The chip needs only the top's
views, and the tile's serve the build of the top and flat timing.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - gldpc_top
     - gldpc_tile
   * - GDS
     - Layout with the tiles' layouts merged. The SRAMs appear by name only
       (see below).
     - Layout
   * - LEF
     - Abstract with outline, pins, supply pins on M8 and M9, and
       obstructions on M1 to M9
     - Abstract with pins on the south edge (M5), supply pins on M6, and
       obstructions on M1 to M6
   * - Liberty
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - SS, TT, FF
   * - Netlist
     - Verilog with scan chains, instantiating gldpc_tile and
       fakeram7_64x256
     - Verilog with scan chains
   * - SPEF
     - One set (ASAP7 has one RC set), the tiles' internals excluded
     - One set
   * - SDC
     - func and shift
     - func and shift

The Liberty views are timing models written from the routed design, one
corner per session, with no driving cell on the clock port. Their clock-pin
arcs therefore do not include a clock driver, and the chip's clock tree drives
the clk and hclk pins.

fakeram7_64x256 is an abstract memory from the ASAP7 platform. It has a LEF,
a Liberty view at the typical corner only (0.7 V, 25 C) and a behavioural
model, and no layout. Timing and power that involve the SRAMs are estimates,
and sign-off derates the typical view by 10% at the other corners. A chip that
uses a real memory must merge its layout under the same cell name and
re-time the top with the memory's views.


Clocks and resets at the boundary
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Pin
     - Frequency or type
     - Requirement
   * - clk
     - 1.0625 GHz (941 ps), 100 MHz in shift
     - Compute clock of the whole engine except the register block.
   * - hclk
     - 400 MHz (2.5 ns), 100 MHz in shift
     - AHB-Lite clock. It has no phase relation to clk, and the design
       assumes none. No other frequency is supported in functional
       operation, because the crossings' reset stretch and quiet periods
       are counted for 2.5 ns.
   * - rst_n
     - asynchronous, active low
     - May be asserted and released at any time. It is released inside
       through a two-stage synchronizer. No minimum width beyond the
       synchronizer's clear.
   * - hresetn
     - synchronous to hclk, active low
     - The bus reset as AHB-Lite systems provide it, asserted and released on
       hclk, with a 1.0 ns budget. Must stay low for at least one hclk cycle.

The two resets are independent. A reset of one domain alone is defined (see
the interface description, section Resets), so the chip may reset the fabric
without stopping the data path, and the reverse. At power-up both resets
should be held until both clocks run. They may then be released in either
order, and the engine starts decoding once the registers have reached it.

In test, scan_mode must be 1 throughout and scan_en selects shift. scan_mode
bypasses the reset synchronizer, so rst_n reaches the logic directly.


Constraints by mode
-------------------

Each level has one SDC per mode. Port budgets are external delays counted
from the mean clock arrival at the port registers, with a
BUFx4_ASAP7_75t_L driver and a 5 fF load on each port.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Item
     - func
     - shift
   * - Clocks
     - clk 941 ps, hclk 2.5 ns, both propagated
     - clk and hclk 10 ns
   * - Uncertainty
     - setup 28 ps, hold 8 ps
     - setup 28 ps, hold 8 ps
   * - Case analysis
     - scan_en = 0, scan_mode = 0
     - scan_en = 1, scan_mode = 1, and SE = 0 on every clock gate, because
       OpenSTA passes no clock edge through a gate whose SE is held at 1.
       The gates then pass the clock under their functional enable, and
       every scan link, gated registers included, is timed. OpenSTA warns
       once for each gate (STA-1521) that the case value 0 differs from
       the 1 propagated from scan_en; those warnings are expected.
   * - Stream ports
     - in_valid, in_data, in_last, in_ready 450 ps. out_valid, out_data,
       out_last, out_ready 420 ps.
     - 20% of the period (2 ns)
   * - AHB-Lite ports, hresetn
     - 1.0 ns in and out
     - 20% of the period
   * - Scan ports
     - 20% of the period (189 ps on clk, 500 ps on hclk)
     - 20% of the period (2 ns)
   * - Crossings between clk and hclk
     - A maximum delay of one period of the receiving clock (941 ps into clk,
       2.5 ns into hclk) without clock latency, and no hold check
     - as func
   * - rst_n
     - A maximum delay of 941 ps without clock latency, and no hold check
     - Timed as a clk input (2 ns), since the bypass takes it to the logic.
       Into the reset synchronizer's clear, a maximum delay of one period
       without clock latency and no removal check: the bypass masks the
       synchronizer in this mode (proof in tests/formal)

Setup and hold are checked in both modes at the SS and FF corners, with 5%
OCV on cells and nets. Each exception in the SDC has its reason written next to
it. The crossings are not declared as asynchronous clock groups, so their
bound stays timed, and the chip-level constraints should keep it that way.


Five engines on one line
------------------------

The line carries 128 Gb/s of coded bits. A codeword has 16,384 bits, so one
arrives every 128 ns, or every 136 clk cycles at 1.0625 GHz. Five engines take
codewords in turn, so each gets one every 680 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - At four iterations
     - Cycles per codeword
     - Per engine
     - Five engines
   * - Required
     - 672
     - 25.9 Gb/s
     - 129.5 Gb/s
   * - Design (specification, section Throughput)
     - 652
     - 26.7 Gb/s
     - 133.5 Gb/s
   * - Line share per engine
     - 680
     - 25.6 Gb/s
     - 128 Gb/s

So the required rate leaves 1.2% margin over the line and the design's
schedule 4.3%. Fewer iterations only make the engine faster.

Each input port takes 32 soft values per cycle, so a codeword needs 512
cycles at the port while the line delivers one every 136 cycles. The demapper
side must therefore feed the five engines in parallel, codeword ``c`` to
engine ``c mod 5``, and hold each codeword until its engine has taken it. At
the line's pace an engine is idle before its next codeword is complete, so
in_ready drops only for a few cycles after each in_last (latency table),
unless the staircase side holds out_ready low for long. The staircase side
reads the engines in the same order. The
delay from a codeword's in_last to its out_last is given in the interface
description (latency table). Codewords that the engine drops because of a
misplaced in_last or a reset produce no output, so the collector must follow
the distributor's record of what each engine accepted.


Registers, software view
------------------------

Each engine has a 4 KB window with three 32-bit registers. The interface
description gives the full rules.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - Offset
     - Name
     - Access
     - Reset
     - Use
   * - 0x000
     - ITERATIONS
     - RW
     - 4
     - Iterations per codeword, 1 to 4. Other values are ignored.
   * - 0x004
     - MAGNITUDE
     - RW
     - 4
     - Extrinsic magnitude for bits that no test pattern flips, 0 to 7.
   * - 0x008
     - CORRECTED
     - RO
     - 0
     - Corrected bits of the last codeword sent.

Software should use word accesses only. The slave decodes neither hsize nor
haddr[1:0], so a byte or halfword write acts on the whole word, and a byte
write to ITERATIONS is usually ignored as out of range. Writes do not stall and
always answer OKAY, so read a register back to confirm a change.

A change of ITERATIONS or MAGNITUDE applies from a codeword boundary, within
about 50 ns of the write. A codeword in progress always finishes with the
values it started with. The five engines are programmed separately and should
normally hold the same values.

CORRECTED is a sample of one codeword, not an accumulator. A monitor that
polls it slower than once per codeword sees a subset of the codewords, which
is enough to estimate the channel's error rate.


Physical integration
--------------------

gldpc_top is a rectangle of about 802 x 210 um (set by the first synthesis of
the tile, see the implementation plan). Its pins are grouped by edge.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Pins
   * - West
     - in_valid, in_data, in_last, in_ready
   * - East
     - out_valid, out_data, out_last, out_ready
   * - North
     - clk and rst_n (middle of the edge), hclk, hresetn and the AHB-Lite
       pins (above the west end)
   * - South
     - scan_en, scan_mode, scan_in, scan_out

Signals use M1 to M7. Supply is on an M8 and M9 mesh fed from bumps at a 50
um pitch directly above the block. The 3% static IR-drop budget per rail is
counted from those bumps, 1.0% inside the tiles and 2.0% in the top, so a chip
that feeds the block any other way must account for the drop outside that
budget.
