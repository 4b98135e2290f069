ladyfish-gldpc interface
========================

The engine has three interfaces. Soft values come in on a 128-bit valid/ready
stream and hard decisions leave on a 32-bit valid/ready stream, both on clk.
An AHB-Lite slave on hclk holds the iteration count, the default extrinsic
magnitude and the corrected-bit count. Scan ports serve both clocks in test.

This document gives what is seen at the ports and registers, in enough detail
to verify the design from it. Bit order, decoding and the internal schedule
are in the specification.


Top ports (gldpc_top)
---------------------

Budgets are external delays, counted from the mean clock arrival at the port
registers, with a minimum of 0. Every port is timed with a
BUFx4_ASAP7_75t_L driver and a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 17 7 8 17 15 36

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - clk
     - in
     - 1
     -
     -
     - Compute clock, 941 ps (1.0625 GHz)
   * - rst_n
     - in
     - 1
     - asynchronous
     -
     - Reset of the clk domain, active low
   * - hclk
     - in
     - 1
     -
     -
     - Fabric clock, 2.5 ns (400 MHz), asynchronous to clk. No other
       frequency is supported in functional operation.
   * - hresetn
     - in
     - 1
     - hclk
     - 1.0 ns
     - Reset of the hclk domain, active low, released synchronously
   * - in_valid
     - in
     - 1
     - clk
     - 450 ps
     - Input beat valid
   * - in_data
     - in
     - 128
     - clk
     - 450 ps
     - 32 soft values, value k in bits 4k+3 to 4k
   * - in_last
     - in
     - 1
     - clk
     - 450 ps
     - Last beat of a codeword (beat 511)
   * - in_ready
     - out
     - 1
     - clk
     - 450 ps
     - Engine takes the beat
   * - out_valid
     - out
     - 1
     - clk
     - 420 ps
     - Output beat valid
   * - out_data
     - out
     - 32
     - clk
     - 420 ps
     - 32 hard decisions, bit k is codeword bit 32b + k of beat b
   * - out_last
     - out
     - 1
     - clk
     - 420 ps
     - Beat 511 of a codeword
   * - out_ready
     - in
     - 1
     - clk
     - 420 ps
     - Sink takes the beat
   * - hsel, haddr, htrans, hwrite, hsize, hwdata, hready
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - hclk
     - 1.0 ns
     - AHB-Lite slave inputs
   * - hrdata, hreadyout, hresp
     - out
     - 32, 1, 1
     - hclk
     - 1.0 ns
     - AHB-Lite slave outputs
   * - scan_en
     - in
     - 1
     - static in each mode
     -
     - Scan shift enable, also the test enable of every clock gate
   * - scan_mode
     - in
     - 1
     - static in each mode
     -
     - Test mode, bypasses the reset synchronizer
   * - scan_in, scan_out
     - in, out
     - 33, 33
     - clk (0 to 31), hclk (32)
     - 20% of the period
     - Scan chains 0 to 32

In functional operation scan_en and scan_mode must be held at 0. In the shift
mode both are 1, and clk and hclk run at 100 MHz. The scan data ports are
timed in both modes at 20% of their clock's period, so 189 ps (clk) and 500
ps (hclk) in func and 2 ns in shift.


Input stream
------------

A beat is transferred at a rising clk edge at which in_valid and in_ready are
both high. The source may raise and drop in_valid as it likes, and only
transferred beats count. The 512 beats of a codeword carry its soft values in
the order given in the specification (section Bit order and streams).

The packer counts transferred beats from beat 0. A codeword is kept when
in_last comes with beat 511 and with no other beat. Each kept codeword is
decoded and comes out once, in order. A codeword that breaks the rule is
dropped without any other effect:

* in_last on beat ``b < 511`` (early). The beats so far are dropped, and the
  next beat is beat 0 of a new codeword.
* Beat 511 without in_last (missing or late). The codeword is dropped, and
  every following beat up to and including the next beat with in_last is
  taken and discarded. The beat after that is beat 0.

For example, a source that sends 600 beats with in_last on the last one loses
that codeword, and its next beat starts a new one. A source that sends 300
beats with in_last on the last one loses those 300 beats, and its next beat
starts a new one.

in_ready is high whenever the engine is out of reset and the loading bank can
take beats. It falls at the edge that takes beat 511, so it is low in the
cycle after, and it stays high while beat 511 is due and not offered. When
beat 511 carries in_last, in_ready stays low until the codeword starts
decoding. When it does not, the codeword is dropped and in_ready is high again
in the next cycle. After a kept codeword, when the engine is busy, in_ready
is low until the running codeword reaches cycle 64 of its final pass, and
when the engine is idle and configured it rises again within the bound in the
latency table below.


Output stream
-------------

A beat is transferred at a rising clk edge at which out_valid and out_ready
are both high. Each kept codeword gives 512 beats, with out_last high on beat
511 only. Codewords leave in the order in which they arrived. While out_valid
is high and out_ready low, out_data and out_last hold their values. Once beat
0 of a codeword is valid, out_valid stays high until that codeword's last beat
has been transferred, so the sink sees a codeword without gaps. Between
codewords out_valid may be low. out_last is low whenever out_valid is low, and
out_data is not defined then.

The sink may hold out_ready low for any time. The engine then goes on decoding
until the next codeword's final pass would need the decision SRAM, waits, and
in turn keeps in_ready low once both channel banks are full.


Registers
---------

The registers sit at the offsets below in the slave's 4 KB window (haddr is 12
bits). All are 32 bits wide, and bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 9 14 8 8 61

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ITERATIONS
     - RW
     - 4
     - [2:0] iterations per codeword, 1 to 4. A write of a word outside 1 to 4
       is ignored, and the register keeps its value.
   * - 0x004
     - MAGNITUDE
     - RW
     - 4
     - [2:0] extrinsic magnitude (0 to 7) for bits that no candidate flips.
       Bits [31:3] of a write are ignored.
   * - 0x008
     - CORRECTED
     - RO
     - 0
     - [14:0] corrected-bit count of the last codeword sent, the number of
       bits whose decision differs from the sign of the channel value (0 to
       16,384). Writes are ignored.

The whole 32-bit word decides whether an ITERATIONS write is in range, so
``0x00000003`` sets 3 and ``0x00000103`` is ignored.

Bus behaviour
~~~~~~~~~~~~~

The slave has no wait states. hreadyout is always 1 and hresp always 0
(OKAY), also while hresetn is low. A transfer is taken when hsel, htrans[1]
and hready are high at the rising hclk edge that ends its address phase, and
hresetn is high at that edge. IDLE and BUSY transfers are ignored. Only
haddr[11:2] is decoded, so haddr[1:0] have no effect. hsize is not decoded
either, and each transfer acts on the whole word, so software must write
whole words.

Write data are taken at the edge that ends the data phase. Read data are
driven during the data phase from the registers as they are in that cycle, and
hrdata is 0 outside read data phases. A read that follows a write to the same
register therefore returns the new value.

Configuration in force
~~~~~~~~~~~~~~~~~~~~~~

A codeword is decoded with the ITERATIONS and MAGNITUDE values that the engine
copied when the codeword started, and later writes do not affect it. The copy
reaches the engine through a clock-domain crossing, so the codeword that first
sees a write is not fixed to the cycle. The following holds at the ports.

1. Each codeword uses a pair of values that the two registers held at the same
   time since the last reset of either domain. A value that was not written
   (and is not the reset value) is not used.
2. Codewords use register states in order. A codeword does not use an older
   state than an earlier codeword used.
3. A codeword whose in_last beat is transferred more than the configuration
   latency (latency table) after the data phase of a write uses the state
   after that write or a later one. A codeword whose in_last came earlier may
   use either the old or the new state.

Corrected count
~~~~~~~~~~~~~~~

The count of a codeword is sent to CORRECTED once the codeword's out_last
beat has been transferred, and arrives within the count latency (latency
table). It stays there until the count of the next codeword arrives, which
cannot happen before that codeword's out_last. A read whose data phase lies
between the count latency after out_last of codeword ``n`` and out_last of
codeword ``n + 1`` therefore returns the count of codeword ``n``. Counts
arrive in codeword order, and none is skipped while both domains are out of
reset.


Resets
------

clk reset alone
  rst_n may fall at any time. in_ready and out_valid fall at the first clk
  edge that samples rst_n low, and stay low while rst_n is low and while the
  synchronized reset is still asserted after it rises. A beat can still be
  transferred at the edge where they fall. It belongs to the codeword that the
  reset drops, as an input beat that is discarded or as the last beat of a cut
  output codeword. Everything in the engine is dropped: a codeword being
  loaded, those being decoded and one being sent, which stops without out_last
  and is not sent again. If the beat that passes at the edge where out_valid
  falls is beat 511, the codeword has left whole, and its count may be lost.
  A count that has not yet reached CORRECTED may be lost. After rst_n rises,
  in_ready rises within the reset latency (latency table), and the next beat
  taken is beat 0 of a new codeword. out_valid stays low until the first codeword loaded after the
  reset comes out. The registers keep their values, and register accesses go
  on normally during the reset. The current register values reach the engine
  again after the reset, and no codeword starts before they have.

hclk reset alone
  While hresetn is low no transfer has any effect, hreadyout stays high and
  hresp OKAY. ITERATIONS and MAGNITUDE return to 4 and CORRECTED to 0. The
  streams go on at their normal rate, and codewords that start while hresetn
  is low are decoded with these reset values. A codeword already decoding
  finishes with the configuration it started with. A codeword whose in_last beat is transferred more than the
  cross-reset latency after the first hclk edge with hresetn low uses the reset
  values or later writes, and earlier codewords may use either. A corrected
  count that has not yet crossed is lost, so CORRECTED reads 0 until the count
  of the next codeword sent arrives. The counts of codewords whose out_last
  beat passes while hresetn is low are lost too, and so may be one whose
  out_last passes within the cross-reset latency after hresetn rises.

Both at once
  The results add up. The engine is empty, the registers are at their reset
  values, and the engine takes them after both resets end. This also holds
  when hresetn falls after rst_n has risen but before the registers sent after
  the clk reset have reached the engine.

Resets of either domain may overlap in any way, and the order in which they
end is free. rst_n has no minimum width beyond that of the synchronizer's
asynchronous clear, because the engine stretches its reset for the hclk side.
hresetn must last at least one hclk cycle, as AHB-Lite resets do.


Where requests meet
-------------------

The table gives the result wherever two requests can meet on one register,
resource or cycle. Where the result depends on the relative phase of the two
clocks, the order is free, and either result is correct.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Result
   * - Read of a register in the transfer right after a write to it
     - The new value.
   * - Write to a register in the transfer right after a read of it
     - The read returns the old value.
   * - Two writes to one register back to back
     - The second value stays. The engine may skip the first (rules 1 and 2
       of the configuration in force).
   * - Write to ITERATIONS outside 1 to 4
     - OKAY, register unchanged, no transfer to the engine.
   * - Write to CORRECTED
     - OKAY, no effect.
   * - Read or write of an unmapped offset (0x00C to 0xFFC)
     - OKAY. A read returns 0, a write has no effect.
   * - Write while a configuration transfer is in flight
     - The register changes at once and reads back the new value. The engine
       gets it in the next transfer, within the configuration latency.
   * - Write close to the start of a codeword
     - Order free within the configuration latency (rule 3).
   * - A count reaches CORRECTED in the data phase of a read of it
     - The read returns the value held during its data phase, old or new.
       Order free.
   * - Transfer whose address phase ends at an edge with hresetn low
     - No effect. hrdata is 0 in the next cycle.
   * - Write whose data phase ends at the first edge with hresetn low
     - The reset wins, and the register takes its reset value.
   * - Read whose data phase ends at the first edge with hresetn low
     - The value before the reset.
   * - Transfer in the first cycle after hresetn rises (address phase ends at
       the first edge with hresetn high)
     - Taken normally. A write reads back, and the engine ends up with the
       written value.
   * - Register access while rst_n is low or in the first hclk cycle after it
       rises
     - Normal. Written values reach the engine after its reset ends.
   * - Beat offered in the first clk cycle after rst_n rises
     - Waits, with in_valid held, until in_ready rises, and is then beat 0.
   * - rst_n during loading, decoding or output
     - See clk reset alone. A partial codeword at either stream is dropped.
   * - hresetn during a codeword
     - See hclk reset alone.
   * - in_last early, late or missing
     - See input stream. The codeword is dropped. After a missing in_last the
       next codeword is dropped as well.
   * - out_ready low while both channel banks are full
     - in_ready stays low. No data are lost.

Latency table
~~~~~~~~~~~~~

These figures are set by the RTL. Where the RTL has not fixed them yet, the
table gives the planned bound, which the RTL must meet.

.. list-table::
   :header-rows: 1
   :widths: 52 30 18

   * - Latency
     - Value
     - Status
   * - Reset latency: rst_n rising to in_ready high (counted in clk rising
       edges after rst_n rises)
     - at most 5 edges
     - planned bound
   * - Cross-reset latency: a reset of one domain reaching the other domain's
       crossing logic
     - at most 3 cycles of the receiving clock
     - planned bound
   * - Configuration latency: data phase of a write to the engine's copy
     - at most 20 hclk cycles (50 ns)
     - planned bound
   * - Count latency: out_last of a codeword to its count in CORRECTED
     - at most 20 hclk cycles (50 ns)
     - planned bound
   * - in_last of a kept codeword to in_ready high again, engine idle and
       configured
     - at most 5 clk rising edges after the edge that takes the in_last beat
     - planned bound
   * - in_last to out_last, engine idle, four iterations, both streams at
       full rate
     - about 1,190 clk cycles
     - estimate
   * - Tile, chunk at in_* to its results at out_*
     - 14 clk cycles
     - fixed

The 1,190 cycles are the 588 cycles from the start of B1 to the start of the
final pass, the final pass's 83 cycles up to its last decision write, and
about 516 cycles for the buffer's first read and the 512 beats.


Tile ports (gldpc_tile)
-----------------------

All tile ports are on clk. Each input goes straight into a register at the
tile boundary, and each output comes straight from a register. The budgets
are planned at half the period on each side of the boundary, so the station
registers and rotators at the top get the other half.

The figures come from the station's timing at the slow corner. A station
register reaches a tile input through about 100 ps (59 ps clock to output,
about 40 ps for one repeater and 20 um of wire), and the tile needs about
70 ps from its pin to an input register (port buffer, wire to the slice
column, setup). Of the 913 ps left after the 28 ps setup uncertainty, 743 ps
remain once both sides have their share, and each side keeps half of it, so
the input budget is ``100 + 371 = 470 ps``. On the way out the tile needs
about 95 ps (clock to output and port buffer) and the station about 120 ps
(wire, inverse rotator, setup), which gives ``120 + 349 = 470 ps`` as well.
The shortest input path is a station register alone at the fast corner, 27 ps
with the early derate, so inputs hold for at least 25 ps after the clock. The
scan ports get 188 ps (20% of the period) each way. All budgets count from the
mean clock arrival at the tile's pins.

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 15 50

   * - Port
     - Dir
     - Width
     - Budget
     - Function
   * - clk
     - in
     - 1
     -
     - Compute clock
   * - rst_n
     - in
     - 1
     - 470 ps
     - Synchronous reset, active low, from the top
   * - in_valid
     - in
     - 1
     - 470 ps
     - Chunk valid
   * - in_first
     - in
     - 1
     - 470 ps
     - Chunk 0 of a component
   * - in_final
     - in
     - 1
     - 470 ps
     - Component of a final pass, sampled with chunk 0
   * - in_channel
     - in
     - 128
     - 470 ps
     - Lane l in bits 4l+3 to 4l: channel value of bit 32k + l
   * - in_extrinsic
     - in
     - 128
     - 470 ps
     - Lane l: extrinsic input of bit 32k + l
   * - cfg_magnitude
     - in
     - 3
     - 470 ps
     - Magnitude for the component, sampled with chunk 0
   * - out_valid
     - out
     - 1
     - 470 ps
     - Result chunk valid
   * - out_extrinsic
     - out
     - 128
     - 470 ps
     - Lane l: extrinsic output of bit 32k + l
   * - out_decision
     - out
     - 32
     - 470 ps
     - Lane l: decision of bit 32k + l, final pass only
   * - out_corrected
     - out
     - 6
     - 470 ps
     - Corrected bits in the chunk (0 to 32), final pass only
   * - scan_en
     - in
     - 1
     - static
     - Scan shift enable and clock-gate test enable
   * - scan_mode
     - in
     - 1
     - static
     - Test mode (not used inside the tile)
   * - scan_in, scan_out
     - in, out
     - 4, 4
     - 20% of the period
     - Scan chains 0 to 3

Tile protocol
~~~~~~~~~~~~~

A component is presented as four chunks (``k = 0..3``) on four consecutive
cycles with in_valid high, and in_first high with chunk 0 only. in_final and
cfg_magnitude are sampled with chunk 0 and apply to the whole component.
Components may follow each other back to back, a new chunk 0 right after the
previous chunk 3, or with gaps of any length. in_valid does not drop inside a
component, and the top presents nothing else. While in_valid is low, in_first
is low and the other inputs are ignored.

A chunk presented in cycle ``c`` comes out in cycle ``c + 14``, with out_valid
high for the four result chunks in turn. out_decision and out_corrected carry
results only for a component presented with in_final, and are 0 for other
components. All outputs are 0 while out_valid is 0.

A clk edge at which rst_n is low drops all components in flight, and
out_valid is 0 from that edge until the results of components presented after
the reset. The first chunk presented after a reset must be a chunk 0.

Inside the tile, scan_out is tied to 0 in the RTL. The flow stitches the four
chains after synthesis.
