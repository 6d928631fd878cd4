"""Bit-exact reference model of Kariba-COR, written from the Kariba-COR interface specification.

The model works a block at a time. A channel's state is its 42-word store region, the
correlation of one block follows the signal processing of the specification sample by sample,
and the LMS engine runs on every dump of a block before the channel's next slot. Register
semantics cover what a testbench can see through SPI.
"""

from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF

# The chip reports its lane count in ID[7:0], from 3 to 5
LANE_COUNTS = (3, 4, 5)
SLOTS = 6
BLOCK_SAMPLES = 1024
REGION_WORDS = 42
STORE_WORDS = 256
CODE_MEMORY_WORDS = 1024
CODE_SLOT_WORDS = 160
CODE_HOST_WORDS = 2 * CODE_MEMORY_WORDS
MIN_CODE_LENGTH = 128
MAX_CODE_LENGTH = 10230

# Store words of a channel region
CARR_RATE = 0
CODE_RATE = 1
CODE_CFG = 2
INT_CFG = 3
CARR_PHASE = 4
CODE_FRAC = 5
CODE_STATE = 6
TAP = 7
DISC = 19
WEIGHT = 21
RO_TIME = 25
RO_CARR = 26
RO_CODE = 27
RO_TAP = 28
RO_DISC = 40
READOUT_WORDS = 17
HOST_WORDS = 4

# Global registers
ID = 0x00
CONTROL = 0x01
STATUS = 0x02
IRQ_MASK = 0x03
DUMP_READY = 0x04
DUMP_MASK = 0x05
ACTIVE = 0x06
ENABLE_NEXT = 0x07
START_BLOCK = 0x08
BLOCK_COUNT = 0x09
SAMPLE_COUNT = 0x0A
PPS_COUNT = 0x0B
PPS_PHASE = 0x0C
EPOCH_PERIOD = 0x0D
BLOCK_CYCLES = 0x0E
LMS_CYCLES = 0x0F
LMS_PENDING = 0x10

ID_BASE = 0x4B430100
EPOCH_PERIOD_RESET = 25575
ARMED = 1 << 31


def id_value(lanes):
    return ID_BASE | lanes


def register_masks(lanes):
    """Bits that the specification defines in each register, with one channel bit per channel."""
    channels = (1 << (SLOTS * lanes)) - 1
    return {
        ID: MASK32,
        CONTROL: 0x001F1F01,
        STATUS: 0x00000001,
        IRQ_MASK: 0x00000001,
        DUMP_READY: channels,
        DUMP_MASK: channels,
        ACTIVE: channels,
        ENABLE_NEXT: channels,
        START_BLOCK: 0x8000FFFF,
        BLOCK_COUNT: MASK32,
        SAMPLE_COUNT: MASK32,
        PPS_COUNT: MASK32,
        PPS_PHASE: 0x00000003,
        EPOCH_PERIOD: MASK32,
        BLOCK_CYCLES: MASK32,
        LMS_CYCLES: MASK32,
        LMS_PENDING: channels,
    }

READ_ONLY = (ID, ACTIVE, BLOCK_COUNT, SAMPLE_COUNT, PPS_COUNT, PPS_PHASE, BLOCK_CYCLES,
             LMS_CYCLES, LMS_PENDING)

# Carrier table, indexed by carrier_phase[31:29]
COS = (2, 1, -1, -2, -2, -1, 1, 2)
SIN = (1, 2, 2, 1, -1, -2, -2, -1)

# SPI commands
SPI_WRITE = 0x02
SPI_READ = 0x03


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def rounded_shift(product, shift):
    if shift == 0:
        return product
    return (product + (1 << (shift - 1))) >> shift


def lane_base(lane):
    return 0x1000 * (lane + 1)


def store_address(channel, word):
    lane, slot = divmod(channel, SLOTS)
    return lane_base(lane) + REGION_WORDS * slot + word


def code_address(lane, host_word):
    return lane_base(lane) + 0x800 + host_word


# Sample and carrier

def unpack_sample(word, band):
    nibbles = [signed(word >> (4 * k), 4) for k in range(4)]
    if band == 0:
        return nibbles[0], nibbles[1]
    return nibbles[2], nibbles[3]


def pack_sample(l1_i, l1_q, l5_i, l5_q):
    return ((l1_i & 15) | (l1_q & 15) << 4 | (l5_i & 15) << 8 | (l5_q & 15) << 12)


def wipe_off(i, q, carrier_phase):
    k = (carrier_phase >> 29) & 7
    return i * COS[k] + q * SIN[k], q * COS[k] - i * SIN[k]


# Code

def chip(code, j):
    """+1 for a 0 bit, -1 for a 1 bit, with the index taken modulo the code length."""
    return -1 if code[j % len(code)] else 1


def tap_chip_indices(m, f):
    early = f < 0x40000000
    late = f >= 0xC0000000
    return (
        m - 2 if early else m - 1,
        m if late else m - 1,
        m - 1 if early else m,
        m + 1 if late else m,
        m if early else m + 1,
        m + 2 if late else m + 1,
    )


def replica(code, m, f, weights):
    boundary = m + 1 if f >= 0x80000000 else m
    segment = (f >> 28) ^ 8
    after = chip(code, boundary)
    if after == chip(code, boundary - 1):
        return 0
    return weights[segment] * after


def code_memory_words(code):
    """Code slot image as 64-bit memory words, with chips 0 to 4 repeated after the end."""
    length = len(code)
    bits = list(code) + list(code[:5])
    words = []
    for base in range(0, len(bits), 64):
        value = 0
        for k, bit in enumerate(bits[base:base + 64]):
            value |= bit << k
        words.append(value)
    assert length + 5 <= 64 * CODE_SLOT_WORDS
    return words


def code_host_words(code):
    """The same image as 32-bit host words, low half first."""
    host = []
    for word in code_memory_words(code):
        host.append(word & MASK32)
        host.append(word >> 32)
    return host


def code_from_memory(memory, slot, length):
    bits = []
    for j in range(length):
        word = memory[CODE_SLOT_WORDS * slot + j // 64]
        bits.append((word >> (j % 64)) & 1)
    return bits


# Channel state

def pack_weights(weights):
    words = []
    for k in range(4):
        value = 0
        for b in range(4):
            value |= (weights[4 * k + b] & 0xFF) << (8 * b)
        words.append(value)
    return words


def unpack_weights(words):
    return [signed(words[j // 4] >> (8 * (j % 4)), 8) for j in range(16)]


@dataclass
class Channel:
    """One channel region, held as its 42 words with decoded views."""
    words: list = field(default_factory=lambda: [0] * REGION_WORDS)

    @property
    def length(self):
        return self.words[CODE_CFG] & 0x3FFF

    @property
    def code_slot(self):
        return (self.words[CODE_CFG] >> 16) & 7

    @property
    def band(self):
        return (self.words[CODE_CFG] >> 20) & 1

    @property
    def integration_epochs(self):
        return self.words[INT_CFG] & 0xFF

    @property
    def weights(self):
        return unpack_weights(self.words[WEIGHT:WEIGHT + 4])

    def set_weights(self, weights):
        self.words[WEIGHT:WEIGHT + 4] = pack_weights(weights)

    def copy(self):
        return Channel(list(self.words))


def make_channel(carr_rate, code_rate, length, code_slot, band, integration_epochs,
                 carr_phase, code_frac, chip_index, epoch_count, weights,
                 cfg_spare=0, int_spare=0):
    """Host-written words 0 to 24, with live sums cleared and the readout copy zero."""
    assert MIN_CODE_LENGTH <= length <= MAX_CODE_LENGTH
    assert 0 <= chip_index < length
    assert 0 <= epoch_count <= integration_epochs
    assert 0 < code_rate <= MASK32
    words = [0] * REGION_WORDS
    words[CARR_RATE] = carr_rate & MASK32
    words[CODE_RATE] = code_rate & MASK32
    words[CODE_CFG] = length | code_slot << 16 | band << 20 | (cfg_spare & 0xFFE0C000)
    words[INT_CFG] = integration_epochs | (int_spare & 0xFFFFFF00)
    words[CARR_PHASE] = carr_phase & MASK32
    words[CODE_FRAC] = code_frac & MASK32
    words[CODE_STATE] = chip_index | epoch_count << 16
    words[WEIGHT:WEIGHT + 4] = pack_weights(weights)
    return Channel(words)


@dataclass
class Dump:
    channel: int
    sample: int
    words: list
    block: int = None


def correlate_block(channel, samples, code, first_sample=0, number=None):
    """Correlates one block of sample words for one channel.

    Returns the channel state after the block and the dumps taken in it, each with the 17
    readout words from RO_TIME to RO_DISC. first_sample is the sample number of samples[0].
    """
    state = channel.copy()
    words = state.words
    assert len(code) == state.length
    length = state.length
    band = state.band
    carr_rate = words[CARR_RATE]
    code_rate = words[CODE_RATE]
    integration = state.integration_epochs
    weights = state.weights

    carr_phase = words[CARR_PHASE]
    f = words[CODE_FRAC]
    m = words[CODE_STATE] & 0x3FFF
    epoch_count = (words[CODE_STATE] >> 16) & 0xFF
    tap_i = [signed(words[TAP + 2 * t], 32) for t in range(6)]
    tap_q = [signed(words[TAP + 2 * t + 1], 32) for t in range(6)]
    disc_i = signed(words[DISC], 32)
    disc_q = signed(words[DISC + 1], 32)

    dumps = []
    for n, word in enumerate(samples):
        i, q = unpack_sample(word, band)
        wi, wq = wipe_off(i, q, carr_phase)

        for t, j in enumerate(tap_chip_indices(m, f)):
            c = chip(code, j)
            tap_i[t] += c * wi
            tap_q[t] += c * wq

        r = replica(code, m, f, weights)
        disc_i += r * wi
        disc_q += r * wq

        # advance
        carr_phase = (carr_phase + carr_rate) & MASK32
        total = f + code_rate
        m += total >> 32
        f = total & MASK32
        if m >= length:
            m -= length
            epoch_count += 1
            if epoch_count >= integration + 1:
                epoch_count = 0
                readout = [(first_sample + n + 1) & MASK32, carr_phase, f]
                for t in range(6):
                    readout.append(tap_i[t] & MASK32)
                    readout.append(tap_q[t] & MASK32)
                readout.append(disc_i & MASK32)
                readout.append(disc_q & MASK32)
                words[RO_TIME:RO_TIME + READOUT_WORDS] = readout
                dumps.append(Dump(number, n, readout))
                tap_i = [0] * 6
                tap_q = [0] * 6
                disc_i = 0
                disc_q = 0
            epoch_count &= 0xFF

    words[CARR_PHASE] = carr_phase
    words[CODE_FRAC] = f
    words[CODE_STATE] = m | epoch_count << 16
    for t in range(6):
        words[TAP + 2 * t] = tap_i[t] & MASK32
        words[TAP + 2 * t + 1] = tap_q[t] & MASK32
    words[DISC] = disc_i & MASK32
    words[DISC + 1] = disc_q & MASK32
    return state, dumps


# LMS engine

def lms_regressors(taps_i, tap_shift):
    t = [saturate(signed(tap, 32) >> tap_shift, 12) for tap in taps_i]
    d1 = t[2] - t[1]
    d2 = t[3] - t[2]
    d3 = t[4] - t[3]
    x = []
    for j in range(8):
        x.append(saturate(-(((15 - 2 * j) * d1 + (1 + 2 * j) * d2) >> 4), 12))
    for j in range(8, 16):
        x.append(saturate(-(((2 * j - 15) * d3 + (31 - 2 * j) * d2) >> 4), 12))
    return x


def lms_response(weights, x):
    total = 0
    for w, value in zip(weights, x):
        total += w * value
        assert -(1 << 23) <= total < (1 << 23)
    return saturate(total, 20)


# Slope projection on fast codes, with 57/1024 for 1/18
LMS_DIRECTION = (0, 0, 0, 0, 1, 2, 2, 0, 0, 2, 2, 1, 0, 0, 0, 0)
LMS_PROJECTION_SCALE = 57
LMS_PROJECTION_SHIFT = 10
LMS_FAST_CODE_RATE = 1 << 29


def lms_projected(x, code_rate):
    """Update regressors: x itself for a slow code, else x less its part along LMS_DIRECTION."""
    if code_rate < LMS_FAST_CODE_RATE:
        return list(x)
    total = sum(u * value for u, value in zip(LMS_DIRECTION, x))
    p = rounded_shift(LMS_PROJECTION_SCALE * total, LMS_PROJECTION_SHIFT)
    return [saturate(value - u * p, 12) for u, value in zip(LMS_DIRECTION, x)]


def lms_update(taps_i, weights, tap_shift, step_shift, code_rate=0):
    """New weights after one update from the six readout taps tap_i[0..5] and CODE_RATE."""
    x = lms_regressors(taps_i, tap_shift)
    y = lms_response(weights, x)
    x_update = lms_projected(x, code_rate)
    updated = list(weights)
    for j in range(16):
        if j in (7, 8):
            continue
        updated[j] = saturate(weights[j] - rounded_shift(y * x_update[j], step_shift), 8)
    return updated


# Offset rule: w[0..3] move the discriminator's zero by an estimate formed from tap_i[1..4]

# The table weights t[1..4] into the reflection's response at the true code phase. It comes from
# a closed-loop fit over the figure's reflections with penalties on reflections up to 1.75 chip
# late, pairs of them, pairs of a strong short reflection and an opposite late one, and C/A code
# sidelobes (python3 model/lms_nulling.py --fit). It is not odd: every odd table that keeps those
# pairs from getting worse is nearly zero. A direct peak of the L1/E1 shape still settles the
# offset at 0, and the sidelobes of the 32 C/A codes move a direct signal by at most 0.0005 chip.
# It serves L1/E1 (0.04 chip a sample). On fast codes the fitted table gains nothing once no
# case may get worse, so the rule clears the offset there. The gate is in sixteenths of the
# amplitude term.
LMS_OFFSET_TABLE = (-13, 24, -25, 16)
LMS_OFFSET_GATE = 4
LMS_OFFSET_ESTIMATE_SHIFT = 5
LMS_OFFSET_SEGMENTS = 4


def lms_offset_terms(taps_i, tap_shift, table=LMS_OFFSET_TABLE):
    """Amplitude term, estimate and whether a tap term saturated, from tap_i[0..4].

    The estimate is forced to 0 while the 1.25 chip late tap holds more than the gate's share of
    the amplitude term, because the taps then carry a reflection later than the table can follow,
    or noise that swamps them.
    """
    shifted = [signed(tap, 32) >> tap_shift for tap in taps_i[:5]]
    t = [saturate(value, 12) for value in shifted]
    clipped = t != shifted
    amplitude = (t[1] + t[3]) >> 1
    total = sum(c * value for c, value in zip(table, t[1:]))
    estimate = saturate(rounded_shift(total, LMS_OFFSET_ESTIMATE_SHIFT), 12)
    if 16 * abs(t[0]) > LMS_OFFSET_GATE * abs(amplitude):
        estimate = 0
    return amplitude, estimate, clipped


def lms_offset_limit(weights):
    """Largest offset that the engine sets, 1.5 times the host's mean of w[7] and w[8]."""
    height = (weights[7] + weights[8]) >> 1
    return height + (height >> 1)


def lms_update_offset(taps_i, weights, tap_shift, step_shift, code_rate,
                      table=LMS_OFFSET_TABLE):
    """New weights: the sum of w[0..3] settles where their response cancels the estimate, scaled
    to the host's slope weights.

    Segments 0 to 3 lie more than 1/4 chip before the transition, where a small code error does
    not change their response, so the sum moves the discriminator's zero and leaves its slope. It
    is spread evenly over the four weights. The table holds for a replica of w[7] and w[8] alone,
    so a channel with any other weight of w[4..15] set is left as the host set it.
    """
    height = (weights[7] + weights[8]) >> 1
    shaped = any(weights[j] for j in range(4, 16) if j not in (7, 8))
    if shaped or height <= 0:
        return list(weights)
    updated = list(weights)
    cleared = list(weights)
    cleared[:LMS_OFFSET_SEGMENTS] = [0] * LMS_OFFSET_SEGMENTS

    # A fast code clears the offset, so that one left from L1/E1 does not stay in force when the
    # host moves an active channel to L5/E5a.
    if code_rate >= LMS_FAST_CODE_RATE:
        return cleared
    amplitude, estimate, clipped = lms_offset_terms(taps_i, tap_shift, table)
    if amplitude == 0:
        return updated

    # A saturated tap term clears the offset. Holding it instead would keep the few dumps whose
    # noise happens to fit in 12 bits, and those pull the balance one way.
    if clipped:
        return cleared
    terms = [(w, amplitude) for w in weights[:LMS_OFFSET_SEGMENTS]] + [(height, estimate)]
    total = 0
    for multiplicand, value in terms:
        total += multiplicand * value
        assert -(1 << 23) <= total < (1 << 23)
    response = saturate(total, 20)
    step = rounded_shift(response, step_shift)
    if amplitude < 0:
        step = -step
    limit = lms_offset_limit(weights)
    offset = max(-limit, min(limit, sum(weights[:LMS_OFFSET_SEGMENTS]) - step))
    for j in range(LMS_OFFSET_SEGMENTS):
        updated[j] = (offset + j) >> 2
    return updated


# Chip

class ChipModel:
    """Registers, stores and code memories as the host sees them, advanced block by block.

    Store words that the host has not written since reset are None. A block is correlated by
    run_block(), which also starts or stops channels as START_BLOCK asks, and which runs the
    LMS engine on that block's dumps so the new weights are in place for the next block.
    """

    def __init__(self, samples, lanes):
        assert lanes in LANE_COUNTS
        self.samples = samples
        self.lanes = lanes
        self.channels = SLOTS * lanes
        self.masks = register_masks(lanes)
        self.store = [[None] * STORE_WORDS for _ in range(lanes)]
        self.code = [[None] * CODE_MEMORY_WORDS for _ in range(lanes)]
        self.registers = {address: 0 for address in self.masks}
        self.registers[ID] = id_value(lanes)
        self.registers[EPOCH_PERIOD] = EPOCH_PERIOD_RESET
        self.dumps = []
        self.hazards = []
        self.block = 0

    # host side
    def active(self, channel):
        return (self.registers[ACTIVE] >> channel) & 1

    def host_write(self, address, value):
        value &= MASK32
        if address < 0x100:
            self._register_write(address, value)
            return
        lane = (address >> 12) - 1
        offset = address & 0xFFF
        if not 0 <= lane < self.lanes:
            return
        if offset < STORE_WORDS:
            slot, word = divmod(offset, REGION_WORDS)
            if slot < SLOTS and self.active(SLOTS * lane + slot) and word >= HOST_WORDS:
                return
            self.store[lane][offset] = value
        elif offset >= 0x800:
            host_word = offset - 0x800
            old = self.code[lane][host_word // 2] or 0
            if host_word % 2:
                new = (old & MASK32) | value << 32
            else:
                new = (old & (MASK32 << 32)) | value
            self.code[lane][host_word // 2] = new

    def host_write_burst(self, address, values):
        for k, value in enumerate(values):
            self.host_write(address + k, value)

    def _register_write(self, address, value):
        if address not in self.registers or address in READ_ONLY:
            return
        if address in (STATUS, DUMP_READY):
            self.registers[address] &= ~value
        elif address == START_BLOCK:
            self.registers[START_BLOCK] = (value & 0xFFFF) | ARMED
        else:
            self.registers[address] = value & self.masks[address]

    def host_read(self, address):
        if address < 0x100:
            return self.registers.get(address, 0)
        lane = (address >> 12) - 1
        offset = address & 0xFFF
        if not 0 <= lane < self.lanes:
            return 0
        if offset < STORE_WORDS:
            return self.store[lane][offset]
        if offset >= 0x800:
            word = self.code[lane][(offset - 0x800) // 2]
            if word is None:
                return None
            return (word >> (32 * (offset % 2))) & MASK32
        return 0

    def load_code(self, lane, slot, code):
        self.host_write_burst(code_address(lane, 2 * CODE_SLOT_WORDS * slot), code_host_words(code))

    def load_channel(self, channel, state, words=REGION_WORDS):
        self.host_write_burst(store_address(channel, 0), state.words[:words])

    def region(self, channel):
        lane, slot = divmod(channel, SLOTS)
        return self.store[lane][REGION_WORDS * slot:REGION_WORDS * (slot + 1)]

    def start(self, enable, block):
        self.host_write(ENABLE_NEXT, enable)
        self.host_write(START_BLOCK, block)

    # lane side
    def run_block(self, block):
        """Correlates block number `block` for every active channel, then runs the LMS engine."""
        registers = self.registers
        start = registers[START_BLOCK]
        if start & ARMED and (start & 0xFFFF) == (block & 0xFFFF):
            stopping = registers[ACTIVE] & ~registers[ENABLE_NEXT]
            for dump in self.dumps:
                if dump.block == block - 1 and (stopping >> dump.channel) & 1 and self.lms_enabled:
                    self.hazards.append(f"channel {dump.channel} dumps in block {block - 1} "
                                        "and stops at the next block")
            registers[ACTIVE] = registers[ENABLE_NEXT]
            registers[START_BLOCK] = start & 0xFFFF
        first = (BLOCK_SAMPLES * block) & MASK32
        samples = [self.samples(first + n) for n in range(BLOCK_SAMPLES)]

        block_dumps = []
        for slot in range(SLOTS):
            for lane in range(self.lanes):
                channel = SLOTS * lane + slot
                if not self.active(channel):
                    continue
                words = self.region(channel)
                if any(word is None for word in words[:RO_TIME]):
                    raise ValueError(f"channel {channel} activated with unwritten words")
                state = Channel([word or 0 for word in words])
                code_words = self.code[lane]
                code = code_from_memory([word or 0 for word in code_words], state.code_slot,
                                        state.length)
                new_state, dumps = correlate_block(state, samples, code, first, channel)
                base = REGION_WORDS * slot
                lane_words = range(CARR_PHASE, WEIGHT)
                if dumps:
                    lane_words = list(lane_words) + list(range(RO_TIME, REGION_WORDS))
                for k in lane_words:
                    self.store[lane][base + k] = new_state.words[k]
                for dump in dumps:
                    dump.block = block
                    if len(dumps) > 1:
                        self.hazards.append(f"channel {channel} dumps twice in block {block}")
                    block_dumps.append(dump)
                    registers[DUMP_READY] |= 1 << channel

        self.dumps.extend(block_dumps)
        self.block = block

        # LMS engine, lowest channel first, with the offset update of release 1.1
        if self.lms_enabled:
            tap_shift = (registers[CONTROL] >> 8) & 0x1F
            step_shift = (registers[CONTROL] >> 16) & 0x1F
            for dump in sorted(block_dumps, key=lambda item: item.channel):
                lane, slot = divmod(dump.channel, SLOTS)
                base = REGION_WORDS * slot
                taps_i = [self.store[lane][base + RO_TAP + 2 * t] for t in range(6)]
                weights = unpack_weights(self.store[lane][base + WEIGHT:base + WEIGHT + 4])
                code_rate = self.store[lane][base + CODE_RATE]
                updated = lms_update_offset(taps_i, weights, tap_shift, step_shift, code_rate)
                self.store[lane][base + WEIGHT:base + WEIGHT + 4] = pack_weights(updated)
        return block_dumps

    @property
    def lms_enabled(self):
        return self.registers[CONTROL] & 1


# Timing registers, cycle by cycle

class SampleClock:
    """CLK-edge model of the sample phase, sample counter, EPOCH and the PPS latch.

    step(pps) is one CLK rising edge after the CLK side has left reset, with pps the level
    that the edge samples. The first step raises ADC_CLK. Both counters count at the edge that
    ends phase 2, and EPOCH rises at the next raising edge after the epoch counter returns to 0,
    so the first pulse comes with sample EPOCH_PERIOD. PPS counts as high at the end of reset, so
    a PPS that is high then gives no event until it has been low.
    """

    def __init__(self):
        self.phase = 3
        self.sample_count = 0
        self.epoch_period = EPOCH_PERIOD_RESET
        self.period_register = EPOCH_PERIOD_RESET
        self.epoch_count = 0
        self.epoch_wrapped = False
        self.epoch = 0
        self.pps_count = 0
        self.pps_phase = 0
        self.pps_event = 0
        self.edges_since_pps = None
        self.previous_pps = 1
        self.after_first_edge = (0, 0)

    @property
    def adc_clk(self):
        return 1 if self.phase in (0, 1) else 0

    def step(self, pps=0):
        if self.phase == 2:
            self.sample_count = (self.sample_count + 1) & MASK32
            if self.epoch_count == self.epoch_period - 1:
                self.epoch_count = 0
                self.epoch_period = self.period_register
                self.epoch_wrapped = True
            else:
                self.epoch_count += 1
        self.phase = (self.phase + 1) & 3
        if self.phase == 0:
            self.epoch = 1 if self.epoch_wrapped else 0
            self.epoch_wrapped = False

        # E is the edge that first samples PPS high
        if pps and not self.previous_pps:
            self.edges_since_pps = 0
        elif self.edges_since_pps is not None:
            self.edges_since_pps += 1
            if self.edges_since_pps == 1:
                self.after_first_edge = (self.sample_count, self.phase)
            elif self.edges_since_pps == 2:
                self.pps_count, self.pps_phase = self.after_first_edge
                self.pps_event = 1
                self.edges_since_pps = None
        self.previous_pps = pps
