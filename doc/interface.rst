Kariba-COR interface
====================

Kariba-COR correlates the samples of a two-band converter in 18 channels (three lanes of six) and
leaves the tracking loops to a host on SPI. This page gives everything that can be seen at the
pins and in the registers, exactly enough to write a model or a testbench from. Numbers are
decimal unless written in hex (``0x``). Bit ranges are inclusive, bit 0 is the least significant,
and every signed quantity is two's complement. ``LANES`` is 3 in this design, and channel
``c = 6 * lane + slot`` numbers the channels 0 to 17. The channel masks (DUMP_READY, DUMP_MASK,
ACTIVE, ENABLE_NEXT and LMS_PENDING) are ``6 LANES`` bits wide, 18 here.

Pins
----

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - clock
     - function
   * - CLK
     - in
     - own
     - 102.3 MHz system clock (9.775 ns)
   * - RST_N
     - in
     - asynchronous
     - chip reset, active low
   * - ADC_CLK
     - out
     - CLK / 4
     - sample clock to the converter
   * - ADC_D[15:0]
     - in
     - ADC_CLK
     - one sample of both bands, see below
   * - PPS
     - in
     - asynchronous
     - pulse per second, rising edge latches the sample counter. A PPS that is high when the
       reset ends gives no event until it has been low
   * - SCLK
     - in
     - own, up to 25 MHz
     - SPI clock, mode 0
   * - CS_N
     - in
     - SCLK
     - SPI chip select, active low
   * - MOSI
     - in
     - SCLK
     - SPI data in, sampled on SCLK rising
   * - MISO
     - out
     - SCLK
     - SPI data out, changes on SCLK falling, low when no read data is shifted
   * - IRQ
     - out
     - CLK
     - interrupt, high while any unmasked status bit is set
   * - EPOCH
     - out
     - CLK
     - one sample period high every EPOCH_PERIOD samples
   * - TEST_MODE
     - in
     - static
     - 0 in functional mode
   * - SCAN_EN
     - in
     - CLK
     - scan shift enable
   * - SCAN_IN[3:0]
     - in
     - CLK
     - scan chain inputs
   * - SCAN_OUT[3:0]
     - out
     - CLK
     - scan chain outputs, 0 while TEST_MODE is 0

The sample word on ADC_D is ``{L5 Q, L5 I, L1 Q, L1 I}``: L1 I on ADC_D[3:0], L1 Q on ADC_D[7:4],
L5 I on ADC_D[11:8] and L5 Q on ADC_D[15:12], each a 4-bit signed value from -8 to 7.

Sample timing and numbering
---------------------------

ADC_CLK is high for two CLK cycles and low for two. Sample ``k`` is the word that the converter
presents after the ``k``-th rising edge of ADC_CLK since reset, counting from 0. The converter's
word must be valid from 14 ns after that ADC_CLK edge at the chip's pin until 4 ns after the next
ADC_CLK rising edge at the pin (12 ns of converter delay and 2 ns of hold, with 1 ns of board flight
each way). The chip takes the word at the third CLK rising edge after the CLK edge that raises
ADC_CLK.

The sample counter is a 32-bit count of the samples taken since reset. It wraps. Block ``b`` holds
samples ``1024 b`` to ``1024 b + 1023``, and the block count is the sample counter divided by 1,024.

Blocks and channels
-------------------

Each block is written into one bank of the sample buffer while the previous block is read from the
other bank. Once the last sample of block ``b`` is written, block ``b`` is correlated for every
active channel, in six slots of 608 cycles. Slot ``s`` serves channel ``s`` of every lane. All of
block ``b`` is correlated within 4,096 cycles of its last sample (register BLOCK_CYCLES).

A channel is active when its bit in ACTIVE is set. ACTIVE changes only at the start of the
correlation of a block (see START_BLOCK). An inactive channel is not correlated, and the lanes and
the LMS engine never write its region of the channel store.

Signal processing
-----------------

For every active channel and every sample ``n`` of the block, in order, the lane does the following.
The state at the start of the block is the one held in the channel's region of the store (words 4 to
24, see the channel store). All arithmetic is exact unless a width is given.

Sample
   Band 0 takes ``i = L1 I`` and ``q = L1 Q``. Band 1 takes ``i = L5 I`` and ``q = L5 Q``.

Carrier wipe-off
   ``k = carrier_phase[31:29]``, with the table

   ===  ===  ===  ===  ===  ===  ===  ===  ===
   k    0    1    2    3    4    5    6    7
   cos  2    1    -1   -2   -2   -1   1    2
   sin  1    2    2    1    -1   -2   -2   -1
   ===  ===  ===  ===  ===  ===  ===  ===  ===

   ``wi = i * cos + q * sin`` and ``wq = q * cos - i * sin`` (each from -24 to 24).

Code chips
   The code phase is ``m + f``, with the chip index ``m`` from 0 to ``L - 1`` (for an index at or
   above ``L`` see Advance) and the fraction ``f`` as a 32-bit unsigned value (``f / 2^32`` of a
   chip). ``chip(j)`` is ``+1`` where bit ``j mod L`` of the code is 0, and ``-1`` where it is 1.
   The six taps use the chips

   ===  =======  ========================================
   tap  offset   chip index
   ===  =======  ========================================
   0    -1.25    ``m - 2`` if ``f < 0x40000000``, else ``m - 1``
   1    -0.75    ``m - 1`` if ``f < 0xC0000000``, else ``m``
   2    -0.25    ``m - 1`` if ``f < 0x40000000``, else ``m``
   3    +0.25    ``m`` if ``f < 0xC0000000``, else ``m + 1``
   4    +0.75    ``m`` if ``f < 0x40000000``, else ``m + 1``
   5    +1.25    ``m + 1`` if ``f < 0xC0000000``, else ``m + 2``
   ===  =======  ========================================

Tap sums
   ``tap_i[t] += chip(index of tap t) * wi`` and ``tap_q[t] += chip(...) * wq``, in 32 bits,
   wrapping.

Shaped replica and discriminator
   The nearest chip boundary is ``n0 = m + 1`` if ``f >= 0x80000000``, else ``n0 = m``. The segment
   is ``seg = f[31:28] XOR 8`` (0 to 15). Segment 8 starts at the boundary, segment 7 ends there.
   The replica is ``r = w[seg] * chip(n0)`` if ``chip(n0) != chip(n0 - 1)``, else ``r = 0``,
   where ``w[0..15]`` are the channel's signed 8-bit weights. ``disc_i += r * wi`` and
   ``disc_q += r * wq``, in 32 bits, wrapping.

Advance
   ``carrier_phase += carrier_rate`` (32 bits, wrapping). ``f + code_rate`` is formed in 33 bits,
   its carry is added to ``m``, and the low 32 bits become ``f``. If ``m`` then equals or exceeds
   ``L``, ``L`` is subtracted and a code epoch has occurred between this sample and the next. The
   check follows every sample, with or without a carry.

   An index at or above ``L`` arises when the host writes a shorter code length to CODE_CFG of an
   active channel. The new length takes effect at the next block, and the index then loses ``L``
   once a sample, with an epoch each time, until it is below ``L``. The taps and the replica take
   the chips of the rule above (bit ``j mod L``) at every index. Epochs at consecutive samples
   make integrations far shorter than 1,024 samples (see Integration length), and the lane takes
   at most one dump per pair of samples (``2k`` and ``2k + 1``).

Epoch and dump
   At a code epoch, ``epoch_count`` counts up. If it then equals or exceeds
   ``integration_epochs + 1``, it is cleared and the channel dumps: the readout copy takes the tap
   and discriminator sums, which include this sample, the live sums are cleared, and the readout
   time is ``n + 1`` with the carrier phase and code fraction after the advance (those of sample
   ``n + 1``). The next sample starts the new sums. A host that lowers INT_CFG of an active channel
   below the channel's ``epoch_count`` therefore gets a dump at the next epoch, and one every
   ``integration_epochs + 1`` epochs from then.

A channel's sums, phases and epoch count carry over from block to block through the store. Its
state is written back after each block's slot, and the host-owned words are read again at its next
slot, so a host write to them takes effect at the next block.

Channel store
-------------

Each lane has a store of 256 words of 32 bits. Channel ``s`` of the lane owns 42 words from word
``42 s``. Words 252 to 255 are unused. The words of a region, with their owner:

.. list-table::
   :header-rows: 1

   * - word
     - name
     - owner
     - contents
   * - 0
     - CARR_RATE
     - host
     - carrier phase step per sample, 32 bits
   * - 1
     - CODE_RATE
     - host
     - code phase step per sample, in 2^-32 chip (less than one chip)
   * - 2
     - CODE_CFG
     - host
     - [13:0] code length ``L`` in chips (128 to 10,230), [18:16] code slot (0 to 5), [20] band
   * - 3
     - INT_CFG
     - host
     - [7:0] ``integration_epochs``, epochs per integration minus one
   * - 4
     - CARR_PHASE
     - lane
     - carrier phase of the next sample
   * - 5
     - CODE_FRAC
     - lane
     - code phase fraction ``f`` of the next sample
   * - 6
     - CODE_STATE
     - lane
     - [13:0] chip index ``m`` of the next sample, [23:16] ``epoch_count``
   * - 7 to 18
     - TAP
     - lane
     - live tap sums, ``tap_i[t]`` at ``7 + 2t`` and ``tap_q[t]`` at ``8 + 2t``
   * - 19, 20
     - DISC
     - lane
     - live discriminator sums ``disc_i``, ``disc_q``
   * - 21 to 24
     - WEIGHT
     - LMS
     - ``w[4k + b]`` in bits ``[8b + 7 : 8b]`` of word ``21 + k``
   * - 25
     - RO_TIME
     - lane
     - readout: sample number of the epoch (``n + 1``), low 32 bits
   * - 26
     - RO_CARR
     - lane
     - readout: carrier phase at that sample
   * - 27
     - RO_CODE
     - lane
     - readout: code fraction at that sample
   * - 28 to 39
     - RO_TAP
     - lane
     - readout: ``tap_i[t]`` at ``28 + 2t``, ``tap_q[t]`` at ``29 + 2t``
   * - 40, 41
     - RO_DISC
     - lane
     - readout: ``disc_i``, ``disc_q``

Unused bits of the configuration words read back as written and are ignored. The lane writes
CODE_STATE bits [31:24] and [15:14] as 0 and ignores them when it loads the word.

Ownership
   While a channel is active, the host can write only words 0 to 3 of its region, and its
   writes to words 4 to 41 are dropped. The lane writes only words 4 to 20 and 25 to 41, and the
   LMS engine only words 21 to 24. While a channel is inactive, the host can write every word of its
   region and nothing else writes it. Reads are free at all times. The host must write every word
   from 0 to 24 before it activates a channel, since the store has no reset and powers up random.
   The first block that the channel correlates is the one named in START_BLOCK, and CARR_PHASE,
   CODE_FRAC and CODE_STATE then give the phases of that block's first sample.

Dump order
   A dump writes RO_TIME first and then words 26 to 41 in order, and raises the channel's
   DUMP_READY bit once all 17 words are written. A host that reads the readout copy in one burst
   reads RO_TIME again at the end. If it changed, a dump overlapped the burst, and the host reads
   again. A dump takes under 30 cycles, and one SPI word over a microsecond, so a burst that begins
   at RO_TIME and finds it unchanged at the end holds one integration throughout.

Integration length
   The integration, ``(integration_epochs + 1)`` code periods, must span at least 1,024 samples.
   A shorter one can bring two dumps of one channel into one block, and the second is then not
   taken correctly.

Code memory
-----------

Each lane has a code memory of 1,024 words of 64 bits, holding six codes of 160 words. Chip ``j`` of
code slot ``s`` is bit ``j mod 64`` of word ``160 s + floor(j / 64)``. The lane reads up to five
chips past the end of the code, so the host writes chips 0 to 4 again at positions ``L`` to
``L + 4``. ``L + 5`` must not exceed 10,240, which holds for every ``L`` up to 10,230.

The host sees the code memory as 2,048 words of 32 bits. Host word ``h`` is bits [31:0] of memory
word ``h / 2`` for even ``h`` and bits [63:32] for odd ``h``. A host write to a code slot that an
active channel uses changes its chips at a point that is not defined. Host accesses to the code
memory wait for the lane's own reads, so they cannot disturb the correlation.

LMS engine
----------

When CONTROL.LMS_ENABLE is 1, each dump of an active channel sets the channel's bit in LMS_PENDING.
Clearing LMS_ENABLE stops new pending bits, and channels already pending are still served. The
engine takes pending channels one at a time, lowest channel number first, and for each one:

1. reads RO_TAP ``tap_i[1..4]`` (words 30, 32, 34 and 36), the four WEIGHT words and CODE_RATE
   (word 1);
2. forms ``t[k] = sat12(tap_i[k] >>> TAP_SHIFT)`` for ``k`` from 1 to 4, where ``>>>`` is an arithmetic shift and
   ``sat12`` limits to -2,048 to 2,047;
3. forms the tap differences ``d1 = t[2] - t[1]``, ``d2 = t[3] - t[2]`` and ``d3 = t[4] - t[3]``;
4. forms 16 regressors, the slope of the correlation at the centre of each segment, interpolated
   from those differences and negated:

   - for ``j`` from 0 to 7, ``x[j] = sat12(-(((15 - 2j) * d1 + (1 + 2j) * d2) >>> 4))``;
   - for ``j`` from 8 to 15, ``x[j] = sat12(-(((2j - 15) * d3 + (31 - 2j) * d2) >>> 4))``;

5. accumulates the predicted response ``y = sat20(sum of w[j] * x[j] for j = 0 to 15)``, where the
   sum is kept in 24 bits, which cannot overflow, and ``sat20`` limits it once at the end to
   -524,288 to 524,287;
6. forms the update regressors ``v[j]``. If CODE_RATE is 2^29 or more (at least 1/8 chip a
   sample), they are the regressors less their part along the slope direction
   ``u = (0, 0, 0, 0, 1, 2, 2, 0, 0, 2, 2, 1, 0, 0, 0, 0)``:

   - ``P = sum of u[j] * x[j] for j = 0 to 15`` and ``p = rnd(57 * P, 10)``;
   - ``v[j] = sat12(x[j] - u[j] * p)``.

   Below 2^29, ``v[j] = x[j]``;
7. updates every weight except ``w[7]`` and ``w[8]``:
   ``w[j] = sat8(w[j] - rnd(y * v[j], STEP_SHIFT))``, with
   ``rnd(p, s) = (p + 2^(s-1)) >>> s`` for ``s > 0`` and ``rnd(p, 0) = p``, and ``sat8`` limiting
   to -128 to 127;
8. writes the four WEIGHT words back as one burst, unless the channel has become inactive.

``w[7]`` and ``w[8]`` weight the two segments next to the code transition. Where a chip
transition is shorter than a segment, as on L1/E1, they alone set the discriminator's slope at the
tracking point, so holding them keeps the loop gain that the host set. On L5/E5a a transition
spreads the slope over segments 4 to 11, and step 6 takes out of every correction its part along
that spread, to within rounding. Updated weights take effect at the channel's next slot. The
engine reads CODE_RATE after the dump, so a host write to CODE_RATE that reaches the store before
that read decides whether the update is projected. LMS_CYCLES holds the longest time from a dump
to the end of its weight write, and a channel whose write is skipped is not counted. TAP_SHIFT and STEP_SHIFT are read when the
engine uses them, so a CONTROL write while a channel is in service may apply to part of its update.
The host changes them only with LMS_ENABLE clear and LMS_PENDING zero.

Offset update of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 replaces steps 1 to 8 above by an update of ``w[0]`` to ``w[3]`` alone. For each
pending channel the engine:

1. reads RO_TAP ``tap_i[0..4]`` (words 28, 30, 32, 34 and 36), the four WEIGHT words and CODE_RATE
   (word 1);
2. forms ``h = (w[7] + w[8]) >>> 1``. If ``h`` is 0 or less, or any of ``w[4..6]`` and
   ``w[9..15]`` is not 0, the channel is left as it is and nothing is written. Otherwise, if
   CODE_RATE is 2^29 or more, ``w[0..3]`` are written as 0 and steps 3 to 6 are skipped;
3. forms ``t[k] = sat12(tap_i[k] >>> TAP_SHIFT)`` for ``k`` from 0 to 4 and the amplitude term
   ``a = (t[1] + t[3]) >>> 1``. If ``a`` is 0, nothing is written, whatever the taps. If any
   ``tap_i[k] >>> TAP_SHIFT`` lies outside -2,048 to 2,047, ``w[0..3]`` are written as 0 and steps 4
   to 6 are skipped;
4. forms the estimate ``e = sat12(rnd(sum of C[k] * t[k] for k = 1 to 4, 5))`` with the table
   ``C = (-13, 24, -25, 16)``. If ``16 |t[0]| > 4 |a|``, ``e`` is 0;
5. accumulates ``y = sat20(sum of w[j] * a for j = 0 to 3 + h * e)`` in 24 bits;
6. forms ``T = sum of w[j] for j = 0 to 3``, then ``T = T - s`` with ``s = rnd(y, STEP_SHIFT)``, or
   ``T = T + s`` if ``a`` is negative, limits ``T`` to ``-L`` to ``L`` with ``L = h + (h >>> 1)``,
   and sets ``w[j] = (T + j) >>> 2`` for ``j`` from 0 to 3;
7. writes WEIGHT word 21 back, unless the channel has become inactive.

LMS_CYCLES counts every channel whose WEIGHT word 21 is written, an update or a clear. A channel
that leaves the rule without a write (``h`` of 0 or less, a shaped replica, ``a`` of 0) is not
counted. Every path that writes takes the same time. A channel that the engine serves alone ends
its write exactly 61 cycles after its dump, provided that no other channel is pending or in
service and neither the host nor the lane's context window uses that lane's store until the write
ends. Waits for any of these only add to the 61 cycles. LMS_CYCLES, which only RST_N clears, then
reads 61 if every channel counted since the reset was served alone, and the lms_limits run of the
release 1.1 testbench checks this on every lane.

The sum of ``w[0..3]`` settles at ``-h e / a``, an offset of the discriminator's zero in
proportion to the host's slope weights, so the correction in chips does not depend on ``h``.
Because ``s`` is formed from ``y`` and not from ``y`` times ``a``, noise on the taps averages out
of the balance instead of biasing it. ``tap_i[0]`` lies 1.25 chip late. It carries a reflection
that arrives more than about 3/4 chip late, which the table cannot follow, and it carries noise,
so the gate turns the estimate off in both cases and the offset decays toward 0.

The table is not odd. Taps that are symmetric about the prompt give ``e = rnd(3 t[1] - t[2], 5)``,
which is small on a direct peak of the L1/E1 shape (``t[1]`` about 0.35 of ``t[2]``): the balance
``-h e / a`` stays within half a unit of 0 at any level. The sidelobes of the GPS C/A codes, which
raise ``tap_i[1]`` and ``tap_i[4]`` alike by up to 63/1023 of the prompt tap, move a direct signal
by at most 0.0005 chip. An odd table would give no estimate on such taps, but every odd table
that keeps pairs of a strong short reflection and an opposite late one from tracking worse is
close to zero.

L5/E5a channels (CODE_RATE of 2^29 and more) are not adapted, because no table gains there
without making some reflection worse. Their offset is cleared at every dump instead. The host may
rewrite CODE_RATE of an active channel, and the first update that reads the new value clears an
offset adapted on L1/E1.

The engine owns ``w[0..3]`` of a channel whose replica is ``w[7]`` and ``w[8]`` alone. The host
writes them as 0 when it sets up such a channel. While the channel is active its writes there
are dropped, as for every LMS-owned word. A channel with any other weight set keeps every weight as the host set
it. The rule needs these host settings:

.. list-table::
   :header-rows: 1

   * - setting
     - rule
     - reason
   * - TAP_SHIFT
     - keeps ``tap_i[2] >>> TAP_SHIFT`` of the strongest channel below 1,024
     - tap noise then seldom saturates a tap term, and a channel up to 6 dB stronger still fits
   * - STEP_SHIFT
     - the smallest with ``2^STEP_SHIFT > 2 a`` of the strongest channel (11 or more is stable at
       any level)
     - ``a`` stays below 2,048, so every update moves ``T`` by less than its distance from balance
   * - CODE_RATE
     - about 0.04 chip a sample (L1/E1) on an adapted channel
     - the table is fitted for that transition width
   * - LMS_ENABLE
     - cleared only with the channels' offsets accepted as they stand
     - the host cannot write WEIGHT while a channel is active, so the last offset stays in force
       until the channel is set up again, and it biases a later signal on that channel

Between updates ``T`` only moves once ``|y|`` reaches ``2^(STEP_SHIFT - 1)``, so ``T`` can rest up
to ``2^(STEP_SHIFT - 1) / a`` from balance. At the recommended STEP_SHIFT that is one or two
units of ``T``. The sum of the estimate's products stays within 2^19, ``y`` within 2^21 before
saturation, and ``T - s`` needs 21 bits before the limit.

SPI
---

SPI is mode 0 (SCLK idles low, MOSI sampled on the rising edge, MISO changed on the falling edge),
most significant bit first. SCLK must be high and low for at least 20 ns each. A frame starts with
CS_N falling and holds:

1. an 8-bit command, ``0x02`` for write or ``0x03`` for read;
2. a 16-bit word address;
3. for a read, 8 dummy bits;
4. 32-bit data words, for as long as CS_N stays low, the address counting up by one per word and
   wrapping from 0xFFFF to 0x0000.

A frame with any other command is ignored to its end. A write stores each word once all 32 of its
bits are in. A written word reaches its register or memory within 24 CLK cycles of the SCLK rising
edge that completes it. A read shifts word ``a`` out from the SCLK falling edge that follows the
last dummy bit, and each following word right after it. A frame may end at any point, and an
unfinished word is dropped. Writes to read-only or unmapped addresses are dropped, and reads of
unmapped addresses return 0.

The words of a frame reach the registers and memories in order, and a read returns the value after
every earlier write of the same frame and of earlier frames. At an SCLK of 25 MHz, CS_N must be
high for at least 200 ns between frames.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - address
     - contents
   * - 0x0000 to 0x00FF
     - global registers
   * - ``0x1000 (lane + 1)`` + 0x000 to 0x0FF
     - channel store of the lane, word for word
   * - ``0x1000 (lane + 1)`` + 0x800 to 0xFFF
     - code memory of the lane, host word ``h`` at offset ``0x800 + h``

Global registers
----------------

Every register resets to the value given, on RST_N. W1C bits clear where a 1 is written. Bits
outside the listed fields read as 0 and ignore writes, the mask bits from ``6 LANES`` up included.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - RO
     - 0x4B430103
     - [31:16] 0x4B43, [15:8] version 1, [7:0] LANES
   * - 0x01
     - CONTROL
     - RW
     - 0
     - [0] LMS_ENABLE, [12:8] TAP_SHIFT, [20:16] STEP_SHIFT
   * - 0x02
     - STATUS
     - W1C
     - 0
     - [0] PPS_EVENT, set when a PPS edge is latched
   * - 0x03
     - IRQ_MASK
     - RW
     - 0
     - [0] lets PPS_EVENT raise IRQ
   * - 0x04
     - DUMP_READY
     - W1C
     - 0
     - ``[6 LANES - 1 : 0]`` set when channel ``c`` has written a dump
   * - 0x05
     - DUMP_MASK
     - RW
     - 0
     - ``[6 LANES - 1 : 0]`` lets DUMP_READY bit ``c`` raise IRQ
   * - 0x06
     - ACTIVE
     - RO
     - 0
     - ``[6 LANES - 1 : 0]`` channels correlated in the current block
   * - 0x07
     - ENABLE_NEXT
     - RW
     - 0
     - ``[6 LANES - 1 : 0]`` the set of channels that START_BLOCK activates
   * - 0x08
     - START_BLOCK
     - RW
     - 0
     - [15:0] block number, [31] ARMED (read only)
   * - 0x09
     - BLOCK_COUNT
     - RO
     - 0
     - block being written, the sample counter divided by 1,024
   * - 0x0A
     - SAMPLE_COUNT
     - RO
     - 0
     - the sample counter
   * - 0x0B
     - PPS_COUNT
     - RO
     - 0
     - the sample counter at the last PPS edge
   * - 0x0C
     - PPS_PHASE
     - RO
     - 0
     - [1:0] the sample phase at the last PPS edge
   * - 0x0D
     - EPOCH_PERIOD
     - RW
     - 25575
     - [31:0] samples per EPOCH period (2 or more)
   * - 0x0E
     - BLOCK_CYCLES
     - RO
     - 0
     - longest time in cycles from a block's last sample to the end of its correlation, over
       every block since reset, whether or not a channel is active
   * - 0x0F
     - LMS_CYCLES
     - RO
     - 0
     - longest time in cycles from a dump to the end of its weight write
   * - 0x10
     - LMS_PENDING
     - RO
     - 0
     - ``[6 LANES - 1 : 0]`` channels waiting for the LMS engine. A bit clears when the engine
       takes the channel

A write to START_BLOCK sets ARMED. When the correlation of a block whose number has START_BLOCK
in its low 16 bits begins with ARMED set, ACTIVE takes ENABLE_NEXT and ARMED clears. To start
channels, the host writes their regions, ENABLE_NEXT and then START_BLOCK with a block number at
least one above BLOCK_COUNT. To stop channels, it does the same with their bits clear, and may write
their regions once ACTIVE shows them stopped.

IRQ is high while ``(STATUS & IRQ_MASK)`` or ``(DUMP_READY & DUMP_MASK)`` is not zero. IRQ and
EPOCH change only at the CLK edge that raises ADC_CLK, so each holds for at least four cycles. IRQ
takes the condition as it stands after the CLK edge before the one that raises ADC_CLK.

EPOCH has its own sample counter, which counts from 0 to EPOCH_PERIOD - 1 and starts again. EPOCH
is high for the sample period after the counter returns to 0. A new EPOCH_PERIOD takes effect when
the counter next returns to 0. The counter starts at 0 after reset, and sample 0 is the
first sample after reset, so the first pulse comes one full period later, with sample 25,575 at
the reset value. A period written before then takes effect only after that pulse.

PPS is synchronized in two stages and its rising edge is detected. Let E be the first CLK edge at
which PPS is high. At edge E + 2, PPS_COUNT and PPS_PHASE take the sample counter and the sample
phase as they stood after edge E + 1, and PPS_EVENT is set. The sample phase is 0 after the edge
that raises ADC_CLK, then 1, 2 and 3, and the sample counter counts up at the edge that ends phase
2. A PPS that is high when the CLK side leaves reset (the second or third CLK edge after RST_N
rises, see Resets) gives no event until it has been low, and neither does a PPS that rises before
then. PPS must stay high and low for at least 20 ns each.

Resets
------

RST_N resets everything but the memories. It asserts asynchronously and must stay low for at least
100 ns, which covers two CLK cycles of the reset synchronizer and clears the SCLK side directly.
The CLK side leaves reset on the second or third CLK edge after RST_N rises, and the first ADC_CLK
rising edge follows on the next edge. The store and the code memories hold no defined value after a
reset, and the host must load codes and channel regions again.

While RST_N is low, ADC_CLK, MISO, IRQ and EPOCH are low, and SPI frames are ignored. For the
reset rules a frame is open from its first SCLK rising edge with CS_N low until CS_N rises, and
RST_N does not close it. After RST_N rises, the chip drops every word and returns 0 for every read
until it has seen no frame open. A frame that had an SCLK rising edge before RST_N rose, because
the reset cut it or it started during the reset, is dropped to its end, so it is never decoded.
CS_N must be high for at least 200 ns after RST_N rises before the first frame starts, because the
chip needs up to 70 ns of that time to see that no frame is open. If the host breaks this rule
with a frame whose CS_N fell before RST_N rose and whose first SCLK rising edge comes after it, the
frame is decoded from its first bit and either executed or dropped as a whole. At power-up the chip
knows whether a frame is open only once CS_N has been high. CS_N high is the SPI side's own reset:
it clears the bit counter and the frame state only, so a word that is already complete is still
written.

Fixed latencies
---------------

.. list-table::
   :header-rows: 1

   * - path
     - latency
   * - sample buffer read to the correlator input of every lane
     - 5 cycles, counted from the edge that launches the read address
   * - PPS edge to PPS_COUNT
     - written at edge E + 2 with the values after edge E + 1
   * - SPI read address to data
     - the CLK side holds the first word within 20 cycles of receiving the address, 24 are allowed

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - host and LMS engine on one lane's store bus
     - the host goes first, word by word. A host word may pass between the words of a weight burst.
       The LMS engine keeps at most two requests outstanding at a lane, so a host word waits
       behind at most two of its words
   * - store bus and the lane's own traffic
     - the lane holds the store for at most three cycles running, so a bus request waits at most three cycles
   * - weight burst and context load
     - a context load never reads the weights between the first and last word of a burst
   * - host write to a host-owned word and the lane's context write-back
     - both stand, since the lane never writes words 0 to 3
   * - host write to a lane- or LMS-owned word of an active channel
     - dropped
   * - host read of the readout copy and a dump
     - in order of arrival at the store, word by word. See the dump order above
   * - host access to the code memory and the code generator
     - the code generator goes first, and the host access waits. The code generator reads one
       word at most every 28 cycles in the data phase and four words in the context window, so
       the wait is at most four cycles
   * - two dumps in the same cycle from different lanes
     - both set their DUMP_READY and LMS_PENDING bits
   * - a host clear of a DUMP_READY or STATUS bit and the dump or PPS event that sets it, in one
       cycle
     - the bit stays set
   * - ENABLE_NEXT or START_BLOCK written as the block starts
     - the block sees the values from before the write or after it, never a mix

Lane port (hardened partition)
------------------------------

``corr_lane`` registers every input on entry and drives every output from a flop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - clk, rst_n
     - in
     - 1
     - CLK and the synchronized reset (asynchronous assert)
   * - bc_data
     - in
     - 64
     - sample word: sample ``4w + i`` of the block in bits ``[16i + 15 : 16i]``. With bc_block, bits
       [31:0] give the number of the block's first sample, and bits [63:32] are not defined
   * - bc_valid
     - in
     - 1
     - bc_data holds a sample word
   * - bc_slot
     - in
     - 3
     - the current slot, valid from bc_window to the next bc_window
   * - bc_window
     - in
     - 1
     - one-cycle strobe that starts the slot's 96-cycle context window
   * - bc_block
     - in
     - 1
     - with bc_window of slot 0, a new block starts
   * - bc_active
     - in
     - 6
     - active bits of the lane's six channels, valid with bc_block
   * - st_req
     - in
     - 1
     - one-cycle store-bus request
   * - st_write
     - in
     - 1
     - the request is a write
   * - st_lock
     - in
     - 1
     - another request of the same burst follows this one
   * - st_addr
     - in
     - 12
     - [11] = 0: store word [7:0]; [11] = 1: code memory host word [10:0]
   * - st_wdata
     - in
     - 32
     - write data
   * - st_accept
     - out
     - 1
     - one-cycle strobe, a request has been carried out on its memory
   * - st_rvalid
     - out
     - 1
     - one-cycle strobe with the read data, in request order
   * - st_rdata
     - out
     - 32
     - read data
   * - ev_dump
     - out
     - 1
     - one-cycle strobe, a dump has been written
   * - ev_channel
     - out
     - 3
     - the slot of the dumped channel
   * - scan_in, scan_en, test_mode
     - in
     - 1
     - scan
   * - scan_out
     - out
     - 1
     - scan

The broadcast of slot ``s`` is, at the lane's pins: bc_window in cycle ``T``; sample words in cycles
``T + 96 + 2w`` for ``w`` from 0 to 255, with bc_valid; the next bc_window at ``T + 608``; and,
after slot 5, the next block's bc_window ``448 + x`` cycles later, where ``x`` is the wait for its
samples. The lane correlates two samples per cycle, so each word is used over two cycles.

The top may have at most four store-bus requests outstanding at a lane, counting each from its
st_req to its st_accept. The lane carries them out in order. The first three words of a weight
burst carry st_lock, and the lane starts no traffic of its own between the words of a locked burst.
