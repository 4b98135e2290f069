ladyfish-gldpc specification
============================

ladyfish-gldpc is the inner soft-decision decoder of our 100G coherent DSP.
It takes 4-bit soft values from the demapper, decodes a 16,384-bit generalized
LDPC codeword with up to four iterations of Chase decoding, and streams hard
decisions to the outer staircase decoder. Eight copies of the tile
(gldpc_tile) decode one component each every four cycles. The top
(gldpc_top) holds the 17 SRAMs, the spine of registers and rotators that
connects them to the tiles, the two streams and an AHB-Lite register block.

What is seen at the ports and registers is specified in the interface
description. Sizes, floorplan and clocking are in the implementation plan.


The code
--------

Component code
~~~~~~~~~~~~~~

Each component is an extended Hamming (128,120) code with bit positions
``p = 0 .. 127``. Position ``p`` has the 8-bit parity-check column
``{1, p[6:0]}``. For hard decisions ``y_p`` the checks give a 7-bit syndrome
``s`` (the XOR of ``p`` over the positions with ``y_p = 1``) and a parity bit
(the XOR of all ``y_p``). A word is a codeword when both are zero.

We picked these columns because they make the decoder cheap. A single error at
position ``x`` makes the parity odd and the syndrome equal to ``x``, so the
syndrome is the error position and no lookup table is needed. Position 0 has
column ``{1, 0}`` and plays the part of the overall parity bit. The code has
minimum distance 4.

Groups A and B
~~~~~~~~~~~~~~

The codeword fills a 128 x 128 array ``X[r][c]``. There are two groups of 128
components each.

* Group A component ``r`` is row ``r``. Its bit ``p`` is ``X[r][p]``.
* Group B component ``j`` is a cyclic diagonal. Its bit ``p`` is
  ``X[p][(j + S[p]) mod 128]``.

The shift table is ``S[r] = 8 * sigma[r / 8]`` (integer division), where
``sigma[m] = 5m mod 16``:

.. list-table::
   :header-rows: 1

   * - m
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - sigma[m]
     - 0
     - 5
     - 10
     - 15
     - 4
     - 9
     - 14
     - 3
     - 8
     - 13
     - 2
     - 7
     - 12
     - 1
     - 6
     - 11

We call rows ``8m`` to ``8m+7`` row group ``m``. The table was chosen for the
memory system first.

* ``S`` is a multiple of 8 and constant over a row group. In each row group a
  B component therefore takes one column of one 8 x 8 block, and the eight B
  components ``8g`` to ``8g+7`` take the eight columns of the same block. One
  SRAM word then feeds eight tiles in a B pass.
* ``sigma[m] mod 4 = m mod 4``, because 5 is 1 modulo 4. The four row groups
  that make up one chunk of a B component (``4k`` to ``4k+3``) then sit in four
  different SRAMs for every ``g``, and each SRAM is read once per cycle.
* 5 is odd, so ``sigma`` is a permutation of 0 to 15, and each diagonal passes
  through each of the 16 block columns once, with 8 of its bits in each.

The steps 1, 5, 9 and 13 all meet these rules, and the hardware does not
depend on the choice among them. With a step of 1 a diagonal would stay close
to the main diagonal of the block array, moving only 8 columns from one row
group to the next. A step of 5 moves it 40 columns, which spreads each B
component over the whole array.

Every A component meets every B component in one bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

B component ``j`` has exactly one bit in row ``r``, namely
``X[r][(j + S[r]) mod 128]``, and that bit belongs to A component ``r``. So A
component ``r`` and B component ``j`` share this bit and no other. Read the
other way, bit ``X[r][c]`` lies in A component ``r`` and in B component
``(c - S[r]) mod 128`` and in no other, so every bit has degree two.

This also bounds the minimum distance. A nonzero codeword has at least 4 bits
in some A component. Those bits lie in 4 different B components, because an A
and a B component share only one bit. Each of these B components holds at
least 4 bits of the codeword, and no bit lies in two of them, so the codeword
has weight at least 16.


Bit order and streams
---------------------

The codeword travels on both streams in storage order, so that neither end
needs a transpose memory. With ``m, G`` in 0 to 15 and ``t, u`` in 0 to 7,
codeword bit ``i = 1024m + 64G + 8t + u`` is array element
``X[8m + t][8G + u]``.

In words, the array is cut into 8 x 8 blocks, block ``(m, G)`` holds rows
``8m`` to ``8m+7`` and columns ``8G`` to ``8G+7``, blocks follow each other
row group by row group, and inside a block the values follow row by row.

* Input beat ``b`` (0 to 511) carries soft values ``32b`` to ``32b+31``, value
  ``k`` of the beat in ``in_data[4k+3:4k]``. Beats ``2w`` and ``2w+1`` make up
  block ``w = 16m + G``, the first with rows ``t = 0..3`` and the second with
  rows ``t = 4..7``.
* Output beat ``b`` (0 to 511) carries decisions ``32b`` to ``32b+31``, with
  ``out_data[k]`` holding codeword bit ``32b + k``.

For example, codeword bit 5000 has ``m = 4``, ``G = 14``, ``t = 1``,
``u = 0``, so it is ``X[33][112]``. It arrives as value 8 of input beat 156
(``in_data[35:32]``) and leaves as ``out_data[8]`` of output beat 156. It is
bit 112 of A component 33 and, since ``S[33] = 8 * sigma[4] = 32``, bit 33 of
B component 80.


Memory layout
-------------

All memories are built from the single-port 64 x 256 SRAM (fakeram7_64x256
behind the sram_64x256 wrapper). A word of 256 bits holds one block of 4-bit
values, value ``8t + u`` in bits ``4(8t+u)+3`` down to ``4(8t+u)``. Block
``(m, G)`` is kept in lane group ``s = G mod 4`` at address ``4m + G / 4``.
Each of the four-SRAM memories below has one SRAM per lane group, and the
SRAM's index is its lane group. Bit 5000 of the example above is in lane group
2, address 19, slot 8.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Memory
     - SRAMs
     - Contents
   * - Channel, bank 0 and bank 1
     - 4 + 4
     - Soft values of two codewords. The input packer fills one bank while the
       passes read the other.
   * - A extrinsics
     - 4
     - Written by A passes, read by B passes.
   * - B extrinsics
     - 4
     - Written by B passes, read by A passes.
   * - Hard decisions
     - 1
     - One bit per codeword bit.

The hard-decision SRAM holds codeword bits ``256a`` to ``256a+255`` in word
``a`` (0 to 63), bit ``q`` of the word being codeword bit ``256a + q``. Output
beat ``b`` is bits ``32(b mod 8)`` to ``32(b mod 8)+31`` of word ``b / 8``.

No SRAM is initialized. The schedule below writes all locations of a memory
before it is read for a codeword. The packer writes all 256 words of a bank
(512 beats), each pass but the final one writes all 16,384 extrinsics of its
group, and the final pass writes all 64 decision words.


Pass schedule
-------------

A pass decodes the 128 components of one group. Tile ``n`` takes component
``8q + n`` as four chunks of 32 values in the component's bit order, chunk
``k`` holding bits ``32k`` to ``32k+31``. The chunks of one component go in on
four consecutive cycles, so eight tiles finish a group in 64 read cycles
(pass cycles 0 to 63), pass cycle ``4q + k`` reading chunk ``k`` of components
``8q`` to ``8q+7``.

A codeword with iteration count ``N`` (1 to 4) runs the passes
B1, A1, B2, A2, ... BN, AN. The last pass is always an A pass, called the
final pass.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Pass
     - Reads
     - Writes
   * - B1
     - Channel. The A extrinsics are taken as zero and not read.
     - B extrinsics
   * - B2 to BN
     - Channel, A extrinsics
     - B extrinsics
   * - A1 to A(N-1)
     - Channel, B extrinsics
     - A extrinsics
   * - AN (final)
     - Channel, B extrinsics
     - Hard decisions (no A extrinsics)

A pass starts 84 cycles after the previous pass of the same codeword: 64 read
cycles and a 20-cycle drain. The drain cannot be overlapped, because every
component of the next group needs one bit from the last component of this
group.

A pass addressing
~~~~~~~~~~~~~~~~~

In pass cycle ``4m + k`` all four SRAMs of a memory are read at address
``4m + k``. That is row group ``m``, block columns ``4k`` to ``4k+3``, one per
lane group. Tile ``t`` decodes row ``8m + t`` and takes row ``t`` of each
word. Its lane ``l = 8s + u`` receives value ``8t + u`` of lane group ``s``,
which is bit ``32k + l`` of the component. There is no rotation in A passes.

In the final pass the 256 decisions of a cycle make up one hard-decision word,
word ``4m + k``. Decision lane ``8s + u`` of tile ``t`` goes to bit
``q = 64s + 8t + u`` of that word.

B pass addressing and the diagonal rotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In pass cycle ``4g + k`` tile ``u`` decodes B component ``8g + u``. Chunk ``k``
holds rows ``32k`` to ``32k+31``, which are the row groups ``m = 4k + i`` for
``i = 0..3``. Tile lane group ``i`` takes row group ``m = 4k + i``. That row
group's block for these components is in block column
``(g + sigma[m]) mod 16``, so it lives in SRAM lane group ``(g + i) mod 4`` at
address

``4m + ((g + sigma[m]) mod 16) / 4``.

Tile ``u`` takes column ``u`` of that word, value ``8t + u`` going to lane
``8i + t``. The four lane groups are thus read at four different addresses,
and tile lane group ``i`` receives SRAM lane group ``(g + i) mod 4``. This
rotation by ``g mod 4`` is the diagonal rotation, done by the rotator at each
tile's spine station. The transposer at the SRAM side selects rows in A passes
and columns in B passes.

The addresses of the first cycles of a B pass (chunk 0) are:

.. list-table::
   :header-rows: 1

   * - Pass cycle
     - g
     - Lane group 0
     - Lane group 1
     - Lane group 2
     - Lane group 3
   * - 0
     - 0
     - 0 (i = 0)
     - 5 (i = 1)
     - 10 (i = 2)
     - 15 (i = 3)
   * - 4
     - 1
     - 12 (i = 3)
     - 0 (i = 0)
     - 5 (i = 1)
     - 10 (i = 2)
   * - 8
     - 2
     - 11 (i = 2)
     - 12 (i = 3)
     - 0 (i = 0)
     - 5 (i = 1)

Writes use the same addresses 19 cycles after the read, and the inverse
rotation and transposer put each extrinsic back where its channel value came
from.

Loop timing
~~~~~~~~~~~

The loop from the read of a chunk to the write of its extrinsics is 20 cycles.
Cycle ``r`` is the pass cycle in which the read address is at the SRAM pins.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - r
     - The sequencer's address and enable registers drive the SRAM pins. The
       SRAM samples them at the end of the cycle.
   * - r+1
     - Read data (218 ps after the edge in the SRAM model) pass the bank
       select and the transposer into the end-zone read register.
   * - r+2
     - The read register drives the spine and the rotator into the station
       register.
   * - r+3
     - The station register drives the tile's ``in_*`` ports. The tile's
       input registers capture at the end of the cycle.
   * - r+17
     - The chunk's results are at the tile's ``out_*`` ports (tile latency
       14). They pass the inverse rotator into the station write register.
   * - r+18
     - The station write register drives the spine and the transposer into
       the end-zone write register.
   * - r+19
     - The write register drives the SRAM pins. The SRAM writes at the end of
       the cycle.

The last write of a pass (``r = 63``) is at pass cycle 82, and the next pass
reads from its cycle 0, which is cycle 84 of this one. One cycle is spare.

Tile pipeline
~~~~~~~~~~~~~

A chunk at the tile's ``in_*`` ports in cycle ``c`` leaves at ``out_*`` in
cycle ``c + 14``. Inputs are captured by registers at the boundary and outputs
come straight from registers. A new component can start every four cycles.
Chunk 0 of a component leaves 11 cycles after chunk 3 has arrived. The RTL
divides the 14 cycles as follows, counted for chunk 0.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Stage
     - Cycles
   * - Input registers
     - 1
   * - Chunks 1 to 3 follow. Each lane adds and buffers its soft input, and
       the search merges each chunk as it passes.
     - 3
   * - Least-reliable merge tree, syndrome and parity, finished for chunk 3
     - 4
   * - Enumeration: pattern syndromes, extra flips and pattern sums, then the
       128-way pick of each extra flip's reliability and the metrics
     - 2
   * - Selection: best candidate, then the competitor and metric gap of each
       position that some candidate flips
     - 2
   * - Extrinsic: each lane's flip, competitor and gap, then the extrinsic,
       scaling and saturation into the output registers
     - 2
   * - Total
     - 14

Codeword hand-over
~~~~~~~~~~~~~~~~~~

These rules decide when one codeword gives way to the next.

1. The first pass (B1) of a codeword starts when all of these hold:

   * the engine is idle, or its running pass is the final pass of the
     previous codeword and has reached pass cycle 64;
   * the loading channel bank holds a complete kept codeword (the in_last
     rules are in the interface description);
   * the configuration has arrived from the register block since the last
     reset of either clock domain.

   At that start the two channel banks swap, and the codeword takes the
   engine's copy of the iteration count and magnitude. Both travel with the
   codeword, and a later register write does not change them.
2. Within a codeword each pass starts 84 cycles after the previous one. The
   final pass is the exception. It starts only once the output buffer has read
   the last hard-decision word of the previous codeword.
3. The output buffer reads a codeword's hard-decision words only after the
   final pass's last decision write. It holds two words and reads the next one
   at least two cycles before the last beat of the current one, so it delivers
   one word per eight cycles and does not slow the engine while ``out_ready``
   is high.
4. ``in_ready`` is low while the loading bank holds a complete codeword that
   has not started.

The first B pass of a codeword needs nothing from the final pass of the
previous one. It reads the other channel bank and no A extrinsics, so it can
start while the final pass is still draining. Its first write is to the B
extrinsics, which the final pass has finished reading.


Throughput
----------

At four iterations a codeword runs eight passes. Counting from the start of
its B1:

.. list-table::
   :header-rows: 1

   * - Pass
     - B1
     - A1
     - B2
     - A2
     - B3
     - A3
     - B4
     - A4
     - next B1
   * - Start cycle
     - 0
     - 84
     - 168
     - 252
     - 336
     - 420
     - 504
     - 588
     - 652

The next codeword starts at cycle 64 of the final pass, so one codeword takes
``7 * 84 + 64 = 652`` cycles, or 26.7 Gb/s coded at 1.0625 GHz
(``16384 * 1.0625 GHz / 652``). The requirement is 672 cycles (25.9 Gb/s).
Input (512 beats) and output (512 beats) fit within the 652 cycles, so
neither stream sets the rate at four iterations. At one to three iterations
(148, 316 and 484 cycles of passes) the output sets the rate at 588 cycles per
codeword, because of the hard-decision hand-over below. The next final pass
waits for the buffer's last read of this codeword, and the buffer reads a
codeword only after its final pass has written its last decision, so each
codeword costs its 512 output beats and about 76 cycles of final pass.

The figure that the testbench reports, ``FIGURE cycles_per_codeword``, is the
largest spacing in clk cycles between successive ``out_last`` beats (cycles in
which ``out_valid``, ``out_ready`` and ``out_last`` are all high), counted from
the spacing between the second and third codeword on, with ``in_valid`` and
``out_ready`` held high and four iterations. The first spacings are left out
because they include the first load. The goal is at most 672.


No SRAM is read and written in the same cycle
---------------------------------------------

The SRAMs are single port, so the schedule must not put a read and a write
on one SRAM in the same cycle. Cycles below are pass cycles, with reads at
0 to 63 and writes at 19 to 82 of each pass.

Inside a pass
  A pass reads one extrinsic memory and writes the other (or the decision
  SRAM), and it does not write a channel bank. Its reads and writes therefore
  do not meet on one SRAM. Each SRAM of a memory serves one lane group, so
  it sees at most one address per cycle.

Between passes of one codeword
  Pass ``P`` writes the memory that pass ``P+1`` reads (B extrinsics from B to
  A, A extrinsics from A to B). The last write of ``P`` is at its cycle 82 and
  the first read of ``P+1`` at cycle 84 of ``P``. Pass ``P+2`` writes the same
  memory again from cycle ``168 + 19``, long after ``P+1`` has stopped
  reading at ``84 + 63``.

Hand-over between codewords
  Let the final pass of codeword ``n`` start at cycle 0 and the first pass of
  codeword ``n+1`` at cycle ``T``, where ``T >= 64``.

  * Channel banks. The final pass reads the old bank at 0 to 63. The banks
    swap at ``T``, and the packer writes the old bank only from ``T`` on. The
    packer finished the new bank before ``T`` (the start needs it complete),
    and B1 reads it from ``T``.
  * B extrinsics. The final pass reads them at 0 to 63. B1 of codeword
    ``n+1`` writes them from ``T + 19 >= 83``.
  * A extrinsics. The final pass does not write them and B1 does not read
    them. Codeword ``n`` last read them in its BN, before cycle 0. Codeword
    ``n+1`` first writes them in A1, from ``T + 84 + 19``.
  * Hard decisions. The final pass writes them at 19 to 82. The output buffer
    reads them only after cycle 82. The final pass of codeword ``n+1`` starts
    only after the buffer's last read of codeword ``n``, so its first write
    comes at least 20 cycles after that read.

The same timing keeps the tiles and the write path free of collisions. The
final pass's last chunk reaches the tiles at cycle 66 and B1's first chunk at
``T + 3 >= 67``. The last write of the final pass is at 82 and the first write
of B1 at ``T + 19 >= 83``.


Chase decoding
--------------

Each component is decoded with a Chase search over test patterns on its least
reliable positions. Metrics are max-log throughout, so comparisons take the
place of multiplications, and every bit of the code has degree two. These are
the two ingredients of the low-complexity soft-decision decoding introduced in
section 4 (Low-Complexity Non-Binary Decoding) of *Low-Complexity Non-Binary
Forward Error Correction for Lattice-Based 4D Constellations*. There they
serve a non-binary LDPC code, and here a binary code with Hamming components
and Chase decoding. The rules below are bit-exact. The reference model
(model/gldpc_model.py) implements them, and the worked examples were produced
with it and checked by hand.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Quantity
     - Format
     - Range
   * - Channel value ``ch_p``
     - 4-bit two's complement
     - -8 to 7, -8 read as -7
   * - Extrinsic input ``e_p``
     - 4-bit two's complement
     - -7 to 7
   * - Soft input ``L_p = ch_p + e_p``
     - 5-bit two's complement
     - -14 to 14
   * - Reliability ``r_p = |L_p|``
     - 4-bit unsigned
     - 0 to 14
   * - Syndrome, extra-flip position
     - 7-bit unsigned
     - 0 to 127
   * - Metric ``M_i``
     - 7-bit unsigned, saturating
     - 0 to 127
   * - Scaled difference ``w``
     - 9-bit two's complement
     - -141 to 141
   * - Extrinsic output
     - 4-bit two's complement
     - -7 to 7
   * - Magnitude ``MAG``
     - 3-bit unsigned
     - 0 to 7

``TP`` is the number of test patterns (the tile parameter TEST_PATTERNS, 4, 8
or 16, default 16) and ``Q = log2(TP)``.

Decoding one component
~~~~~~~~~~~~~~~~~~~~~~

The extrinsic input is the other group's latest output for the bit, and zero
in B1.

1. Read a channel value of -8 (``4'b1000``) as -7.
2. Form ``L_p = ch_p + e_p``, the hard decision ``y_p = 1`` if ``L_p < 0``,
   else 0, and the reliability ``r_p = |L_p|``.
3. Compute the syndrome ``s`` (XOR of ``p`` over ``y_p = 1``) and the parity
   ``par`` (XOR of all ``y_p``).
4. Find the least reliable positions ``pos_0`` to ``pos_(Q-1)``. They are the
   ``Q`` positions with the smallest pairs ``(r_p, p)`` in lexicographic
   order, so a tie in reliability goes to the lower position. ``pos_0`` is the
   least reliable.
5. Test pattern ``i`` (0 to ``TP-1``) flips the set ``P_i`` of the positions
   ``pos_j`` for which bit ``j`` of ``i`` is 1. Its syndrome is
   ``s_i = s XOR (XOR of P_i)`` and its parity is
   ``par_i = par XOR (|P_i| mod 2)``.

   * If ``par_i = 0``, the pattern gives a candidate only when ``s_i = 0``. It
     has no extra flip.
   * If ``par_i = 1``, the pattern gives a candidate with an extra flip at
     ``x_i = s_i``, unless ``x_i`` is itself in ``P_i``. Such a candidate is
     dropped.

   A candidate's flip set is ``F_i = P_i``, plus ``x_i`` when there is an
   extra flip. Its metric is
   ``M_i = min(127, sum of r_p over P_i + r_(x_i))``, the last term only with
   an extra flip.
6. The best candidate ``b`` has the smallest ``M_i``. A tie goes to the lowest
   ``i``.
7. The decision is ``d_p = y_p XOR [p in F_b]``, and ``sgn_p`` is +1 when
   ``d_p = 0`` and -1 when ``d_p = 1``.
8. The competitor metric of position ``p`` is the smallest ``M_i`` over the
   valid candidates that disagree with the best one on ``p``, that is
   ``[p in F_i] != [p in F_b]``. Only positions in some ``P_i`` or equal to
   some ``x_i`` can have one, at most ``Q + TP`` positions.
9. The extrinsic output of position ``p``:

   * with a competitor, ``w = sgn_p * (Mc_p - M_b) - L_p``,
     ``v = trunc(3w / 4)`` rounded toward zero, and the output is ``v``
     saturated to -7 to 7;
   * without a competitor, every valid candidate agrees on ``p``, and the
     output is ``sgn_p * MAG``.
10. In the final pass, position ``p`` is corrected when ``d_p`` differs from
    the sign bit of the saturated channel value (``ch_p < 0``). The tile
    reports the count per chunk on ``out_corrected``.

``MAG`` is the value of the MAGNITUDE register that the codeword took at its
start. It reaches the tile on ``cfg_magnitude`` with chunk 0 of each
component. With at most 4 positions of reliability 14 and one extra flip, a
metric is at most 70 for all legal values of ``TP``. The saturation at 127
therefore never acts, but it is part of the format.

Why a candidate always exists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Step 6 needs at least one valid candidate, and there always is one.

* If ``par = 1``, pattern 0 (no flips) has odd parity and an extra flip at
  ``s``, and ``P_0`` is empty, so it cannot be dropped.
* If ``par = 0`` and ``s = 0``, the hard decisions are a codeword, and
  pattern 0 is valid without an extra flip.
* If ``par = 0`` and ``s != 0``, pattern 1 flips ``pos_0`` and has odd
  parity, so its extra flip is ``x_1 = s XOR pos_0``. That differs from
  ``pos_0`` because ``s != 0``, so the candidate is kept. ``TP >= 4`` makes
  pattern 1 exist.

The two enumeration rules
~~~~~~~~~~~~~~~~~~~~~~~~~

Two rules handle the corners of the search.

Dropping a candidate whose extra flip lands in its pattern loses nothing.
Flipping ``x_i`` twice leaves it as it was, so the real flip set is
``P_i`` without ``x_i``. That set is the pattern ``P_j`` of another index
``j``, with ``s_j = 0`` and even parity, so pattern ``j`` is already a valid
candidate for the same codeword, with its true metric. Kept, the dropped one
would carry the inflated metric ``M_j + 2 r_(x_i)`` and could pose as a
competitor on ``x_i``.

A bit on which every valid candidate agrees has no competitor, and takes the
register magnitude with the sign of the best candidate. At 4 patterns this is
common. A single error at ``pos_0`` gives two candidates (pattern 0 with its
extra flip, pattern 1 without) for the same codeword, and nothing else
survives.

Scaling by 3/4
~~~~~~~~~~~~~~

The product ``3w / 4`` is truncated toward zero, not floored. An arithmetic
right shift of ``3w`` floors, so the hardware must work on the magnitude (or
add 3 to negative values before shifting) to get these results:

.. list-table::
   :header-rows: 1

   * - w
     - 3w / 4
     - v
     - Output
   * - 1
     - 0.75
     - 0
     - 0
   * - -1
     - -0.75
     - 0
     - 0
   * - 3
     - 2.25
     - 2
     - 2
   * - -3
     - -2.25
     - -2
     - -2
   * - 5
     - 3.75
     - 3
     - 3
   * - -9
     - -6.75
     - -6
     - -6
   * - 10
     - 7.5
     - 7
     - 7
   * - -13
     - -9.75
     - -9
     - -7

Worked example at 8 patterns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take ``TP = 8``, ``MAG = 4`` and a component whose transmitted bits are all
zero. All positions have ``ch = +5`` and ``e = 0`` except these:

.. list-table::
   :header-rows: 1

   * - p
     - ch
     - e
     - L
     - y
     - r
   * - 9
     - -1
     - 0
     - -1
     - 1
     - 1
   * - 30
     - +2
     - -1
     - +1
     - 0
     - 1
   * - 66
     - +1
     - 0
     - +1
     - 0
     - 1
   * - 101
     - -3
     - 0
     - -3
     - 1
     - 3

The syndrome is ``9 XOR 101 = 108`` and the parity is 0. Three positions tie at
reliability 1, so the lower positions win and ``pos = (9, 30, 66)``.

.. list-table::
   :header-rows: 1

   * - i
     - P_i
     - s_i
     - par_i
     - Result
     - F_i
     - M_i
   * - 0
     - none
     - 108
     - 0
     - no candidate
     -
     -
   * - 1
     - 9
     - 101
     - 1
     - extra flip 101
     - 9, 101
     - 1 + 3 = 4
   * - 2
     - 30
     - 114
     - 1
     - extra flip 114
     - 30, 114
     - 1 + 5 = 6
   * - 3
     - 9, 30
     - 123
     - 0
     - no candidate
     -
     -
   * - 4
     - 66
     - 46
     - 1
     - extra flip 46
     - 66, 46
     - 1 + 5 = 6
   * - 5
     - 9, 66
     - 39
     - 0
     - no candidate
     -
     -
   * - 6
     - 30, 66
     - 48
     - 0
     - no candidate
     -
     -
   * - 7
     - 9, 30, 66
     - 57
     - 1
     - extra flip 57
     - 9, 30, 66, 57
     - 3 + 5 = 8

Pattern 1 is best (``M_b = 4``). It flips 9 and 101, so all decisions are 0
and both channel errors are corrected. The positions with a competitor are:

.. list-table::
   :header-rows: 1

   * - p
     - L
     - d
     - Mc (from)
     - w
     - Output
   * - 9
     - -1
     - 0
     - 6 (i = 2, 4)
     - 2 + 1 = 3
     - 2
   * - 30
     - +1
     - 0
     - 6 (i = 2)
     - 2 - 1 = 1
     - 0
   * - 46
     - +5
     - 0
     - 6 (i = 4)
     - 2 - 5 = -3
     - -2
   * - 57
     - +5
     - 0
     - 8 (i = 7)
     - 4 - 5 = -1
     - 0
   * - 66
     - +1
     - 0
     - 6 (i = 4)
     - 2 - 1 = 1
     - 0
   * - 101
     - -3
     - 0
     - 6 (i = 2, 4)
     - 2 + 3 = 5
     - 3
   * - 114
     - +5
     - 0
     - 6 (i = 2)
     - 2 - 5 = -3
     - -2

All other positions have no competitor and output ``+MAG = +4``. In a final
pass this component would report 2 corrected bits (positions 9 and 101).

Worked example at 4 patterns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the case that needs both enumeration rules. Take ``TP = 4``,
``MAG = 4``, all ``ch = +5`` and ``e = 0`` except ``ch_12 = -1`` and
``ch_50 = +2``. Then ``s = 12``, ``par = 1`` and ``pos = (12, 50)``.

.. list-table::
   :header-rows: 1

   * - i
     - P_i
     - s_i
     - par_i
     - Result
     - M_i
   * - 0
     - none
     - 12
     - 1
     - extra flip 12, ``F = {12}``
     - 1
   * - 1
     - 12
     - 0
     - 0
     - valid, ``F = {12}``
     - 1
   * - 2
     - 50
     - 62
     - 0
     - no candidate
     -
   * - 3
     - 12, 50
     - 50
     - 1
     - dropped, extra flip 50 is in ``P_3``
     -

Patterns 0 and 1 tie at metric 1, and pattern 0 is best as the lower index.
Kept, pattern 3 would have claimed metric ``1 + 2 + 2 = 5`` and disagreed with
the best candidate on position 50. Both valid candidates flip only position
12, so no position has a competitor. All outputs are ``+4``, and position 12
is corrected.


Clock gating
------------

Every gated register sits behind the clock_gate wrapper, and each gate is
enabled by the valid flags of the data that its registers load. A gated clock
therefore runs only while data pass through its stage, while its domain's
reset is asserted, and in scan shift. When the engine is idle, its gated
clocks are quiet. Many gates could stay open without changing any result at
the ports, so the tile unit test and the gated-clock check around the
top-level testbench watch the gated clocks themselves.

* A tile's gated clocks have no edge once in_valid has been low and rst_n
  high at 12 clk edges in a row, until in_valid is high or rst_n low again.
  For a chunk taken at edge ``c`` the last gated load is the extrinsic stage
  at edge ``c + 12``. A low rst_n opens every gate at the edge that samples
  it.
* The engine's gated clocks have no edge once it has been idle for 8 clk
  cycles, until a beat is offered again. The engine is idle while rst_n is
  high, in_valid is low and every kept codeword has left with its out_last
  beat. A dropped partial codeword leaves nothing running. hclk has no clock
  gates.


Resets
------

The two clock domains are reset separately, and each reset alone has a
defined result. Apart from the two flip-flops of reset_sync, all registers
use a synchronous reset or none, because no ASAP7 scan flip-flop has an
asynchronous one. The clock_gate wrapper opens
while its domain's reset is asserted, so a gated register sees its reset even
when its enable is low.

rst_n (clk domain)
  rst_n is asserted asynchronously and released through reset_sync, two
  flip-flops with an asynchronous clear, released on clk. In scan mode the
  synchronizer is bypassed and rst_n drives the logic directly. A reset of clk
  alone empties the engine: the sequencer stops, both channel banks count as
  empty, the packer goes to beat 0, the output buffer empties, and the tiles
  drop all components in flight (they get a registered copy of the
  synchronized reset). The engine's copy of the configuration is marked
  invalid. The registers in the hclk domain keep their values. ``in_ready`` and
  ``out_valid`` are cleared by the synchronizer's output directly, one cycle
  before the rest of the logic, which sees a registered copy. A beat that
  passes at the edge where they clear is taken by logic that is not yet in
  reset, and is dropped with its codeword.

hresetn (hclk domain)
  hresetn is the bus reset, already released synchronously to hclk, and the
  register block uses it directly as a synchronous reset with the 1.0 ns
  budget of the other AHB-Lite inputs. It has no synchronizer, so a transfer
  in the first cycle after hresetn rises is taken. A reset of hclk alone sets
  ITERATIONS, MAGNITUDE and CORRECTED to their reset values. A codeword in
  flight finishes with the configuration it started with. The engine loads
  the same reset values into its copy of the configuration at every clk edge
  where the synchronized reset is seen, and keeps its valid flag, so the
  engine goes on decoding while hresetn is low, with 4 iterations and
  magnitude 4. After hresetn rises the registers are sent again, and later
  writes follow as usual.

Either reset also clears the crossing flip-flops of the other domain, as
described next, and the interface description gives what is seen at the ports
in each case.


Clock-domain crossings
----------------------

clk and hclk are asynchronous. Two values cross between them, both with a
four-phase request and acknowledge and a held copy of the data. A signal
enters a domain only through sync_cell, two flip-flops.

Configuration, hclk to clk
  The hclk side loads its held copy of ITERATIONS and MAGNITUDE and raises the
  request only when the request and the synchronized acknowledge are both low
  and the registers have changed since the last transfer, or a reset has
  happened since then. The clk side copies the held data when its
  synchronized request rises, marks the configuration valid and raises the
  acknowledge. It lowers the acknowledge when it sees the request low. The
  held copy never changes while the clk side may sample it, and writes made
  during a transfer go out in the next one. So a codeword cannot start with
  a value that was not written, such as 0 or 5 iterations after writes of 1
  and 4.

Corrected count, clk to hclk
  The same scheme runs the other way for the count of each codeword. The
  output buffer sums the tiles' counts during the final pass and holds the
  sum until the codeword's last beat has left, so the counts cross in
  codeword order, one per codeword.

Resets across the crossing
  Each domain's reset is synchronized into the other domain through sync_cell
  and clears that domain's crossing flip-flops, apart from the senders'
  acknowledge synchronizers, so both ends restart from the idle state
  together. A clk reset also clears the engine's valid flag for the
  configuration. An hclk reset does not, since its synchronized copy holds
  the engine's configuration at the reset values, which are what the
  registers hold. After a reset of either domain ends, the hclk side sends the
  current registers once. After a clk reset the engine starts no codeword
  until they have arrived, which also gives the engine a known configuration
  at power-up. The clk side
  stretches its reset to eight clk cycles (three hclk periods) on the way to
  the hclk synchronizer, so even a short rst_n pulse reaches the hclk side.
  hresetn lasts at least one hclk cycle, which the clk side always samples.

A sender's acknowledge synchronizer is not cleared by any reset, because a
cleared copy could hide an acknowledge raised just before the reset and let
the held word change while the other side captures it. Both senders also keep
the request low for a few cycles before each transfer (two hclk cycles for the
configuration, ten clk cycles for the count), so that after a reset of the
sending side alone the receiver's synchronizer has settled.

Neither reset reaches the other domain asynchronously. Each enters it only at
the data input of a sync_cell, whose two flip-flops have a synchronous reset,
so the synchronized copy changes only at an edge of the receiving clock. The
sequencer and the register block keep running through a reset of the other
domain, and every crossing flip-flop that they read is cleared, or loaded
with its reset value, at the same edge. A codeword therefore never starts with
a configuration that is only partly reset. reset_sync is cleared
asynchronously and serves rst_n in the clk domain only, because its output
would clear the other domain's crossing flip-flops at any phase of that
domain's clock. The held copies of both crossings have no reset and change
only when their sender loads them, so they stay stable while the other side
captures them or is cleared.
