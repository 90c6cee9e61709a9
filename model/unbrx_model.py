import math
from dataclasses import dataclass

import numpy as np

BLOCK = 512
SYMBOL = 1024
BUFFER_WORDS = 3072
BURST_SYMBOLS = 42
CONTEXTS = 64
QUEUE_ENTRIES = 64
SLOTS = 64
WORDS_PER_CYCLE = 813.8
IDENTITY = 0x5542
METAL_REVISION = 0


# ARITHMETIC

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return int(magnitude) if value >= 0 else -int(magnitude)


def signed_byte(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def pack_word(ant0_i, ant0_q, ant1_i, ant1_q):
    return (ant0_i & 0xFF) | (ant0_q & 0xFF) << 8 | (ant1_i & 0xFF) << 16 | (ant1_q & 0xFF) << 24


def unpack_words(words):
    words = np.asarray(words, dtype=np.int64)
    parts = []
    for byte in range(4):
        value = (words >> (8 * byte)) & 0xFF
        parts.append(np.where(value >= 128, value - 256, value))
    return parts


# CONDITIONER

FIR_TAPS = (-35, -68, -77, -32, 82, 244, 405, 505, 505, 405, 244, 82, -32, -77, -68, -35)


class ConditionerChannel:
    def __init__(self):
        self.integrators = [0, 0, 0, 0]
        self.comb_delays = [0, 0, 0, 0]
        self.cic_history = [0] * len(FIR_TAPS)
        self.dc_state = 0

    def integrate(self, sample):
        value = sample
        for stage in range(4):
            self.integrators[stage] = wrap(self.integrators[stage] + value, 40)
            value = self.integrators[stage]

    def decimate_cic(self):
        value = self.integrators[3]
        for stage in range(4):
            previous = self.comb_delays[stage]
            self.comb_delays[stage] = value
            value = wrap(value - previous, 40)
        cic = wrap(value >> 22, 18)
        self.cic_history = [cic] + self.cic_history[:-1]
        return cic

    def filter_block(self, dc_enable, shift):
        total = sum(tap * value for tap, value in zip(FIR_TAPS, self.cic_history))
        fir = saturate(total >> 11, 18)
        if dc_enable:
            error = fir - (self.dc_state >> 10)
            self.dc_state = wrap(self.dc_state + error, 28)
        else:
            error = fir
        error = wrap(error, 20)
        rounding = (1 << (shift - 1)) if shift > 0 else 0
        return saturate((error + rounding) >> shift, 8)


class Conditioner:
    def __init__(self, dc_enable=True, shift=10):
        self.channels = [ConditionerChannel() for _ in range(4)]
        self.dc_enable = dc_enable
        self.shift = shift
        self.index = 0
        self.cic_outputs = [[] for _ in range(4)]

    def push(self, lanes, block_start=False):
        if block_start:
            self.index = 0
        position = self.index
        self.index = (self.index + 1) % 256
        for channel, sample in zip(self.channels, lanes):
            channel.integrate(sample)
        if position % 64 != 63:
            return None
        for number, channel in enumerate(self.channels):
            self.cic_outputs[number].append(channel.decimate_cic())
        if position != 255:
            return None
        values = [channel.filter_block(self.dc_enable, self.shift) for channel in self.channels]
        return pack_word(*values)

    def run(self, samples):
        words = []
        for number, lanes in enumerate(samples):
            word = self.push(lanes, block_start=(number % 256 == 0))
            if word is not None:
                words.append(word)
        return words


# DETECTOR

def bit_reverse9(value):
    result = 0
    for _ in range(9):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


TWIDDLE_REAL = np.array([round_half_away(2047 * math.cos(2 * math.pi * k / 512)) for k in range(256)],
                        dtype=np.int64)
TWIDDLE_IMAG = np.array([round_half_away(-2047 * math.sin(2 * math.pi * k / 512)) for k in range(256)],
                        dtype=np.int64)
BIT_REVERSE = np.array([bit_reverse9(n) for n in range(512)], dtype=np.int64)


def butterfly_indices(stage):
    span = 1 << stage
    upper = []
    twiddle = []
    for group in range(0, 512, 2 * span):
        for j in range(span):
            upper.append(group + j)
            twiddle.append(j << (8 - stage))
    upper = np.array(upper, dtype=np.int64)
    return upper, upper + span, np.array(twiddle, dtype=np.int64)


STAGES = [butterfly_indices(stage) for stage in range(9)]


def fft_transform(real, imag):
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    for stage, (upper, lower, twiddle) in enumerate(STAGES):
        twiddle_real = TWIDDLE_REAL[twiddle]
        twiddle_imag = TWIDDLE_IMAG[twiddle]
        lower_real = real[lower]
        lower_imag = imag[lower]
        product_real = (twiddle_real * lower_real - twiddle_imag * lower_imag + 1024) >> 11
        product_imag = (twiddle_real * lower_imag + twiddle_imag * lower_real + 1024) >> 11
        upper_real = real[upper]
        upper_imag = imag[upper]
        sums = [upper_real + product_real, upper_imag + product_imag,
                upper_real - product_real, upper_imag - product_imag]
        if stage >= 4:
            sums = [value >> 1 for value in sums]
        sums = [np.clip(value, -2048, 2047) for value in sums]
        real[upper], imag[upper], real[lower], imag[lower] = sums
    return real, imag


def fft_block(samples_real, samples_imag):
    real = np.zeros(512, dtype=np.int64)
    imag = np.zeros(512, dtype=np.int64)
    real[BIT_REVERSE] = samples_real
    imag[BIT_REVERSE] = samples_imag
    return fft_transform(real, imag)


def power_code(power):
    if power < 8:
        return power
    exponent = power.bit_length() - 1
    return (exponent - 2) << 3 | ((power >> (exponent - 3)) & 7)


def power_decode(code):
    exponent = code >> 3
    if exponent == 0:
        return code
    return (8 + (code & 7)) << (exponent - 1)


def flag_bins(power, factor, floor):
    mean = sum(power) >> 9
    flags = []
    for k in range(512):
        value = power[k]
        if (value > factor * mean and value > floor
                and value >= power[(k - 1) % 512] and value > power[(k + 1) % 512]):
            flags.append(k)
    return flags, mean


@dataclass
class BlockAnalysis:
    fft_words: list
    power: list
    mean: int
    flags: list


def analyse_block(words, factor=16, floor=256):
    ant0_i, ant0_q, ant1_i, ant1_q = unpack_words(words)
    real0, imag0 = fft_block(ant0_i, ant0_q)
    codes = [power_code(int(r * r + i * i)) for r, i in zip(real0, imag0)]
    real1, imag1 = fft_block(ant1_i, ant1_q)
    power = [power_decode(code) + int(r * r + i * i) for code, r, i in zip(codes, real1, imag1)]
    fft_words = [code << 24 | (int(i) & 0xFFF) << 12 | (int(r) & 0xFFF)
                 for code, r, i in zip(codes, real1, imag1)]
    flags, mean = flag_bins(power, factor, floor)
    return BlockAnalysis(fft_words, power, mean, flags)


def neighbours(bin_number):
    return {(bin_number - 1) % 512, bin_number, (bin_number + 1) % 512}


# ENGINE

COS_TABLE = np.array([round_half_away(511 * math.cos(2 * math.pi * i / 256)) for i in range(256)], dtype=np.int64)
SIN_TABLE = np.array([round_half_away(511 * math.sin(2 * math.pi * i / 256)) for i in range(256)], dtype=np.int64)


def drift(hypothesis, drift_step):
    return (2 * hypothesis - 7) * drift_step


def nco_phases(phase, frequency, drift_value, length):
    step = np.arange(length, dtype=np.int64)
    phases = (phase + step * frequency + drift_value * (step * (step - 1) // 2)) % (1 << 24)
    end_phase = (phase + length * frequency + drift_value * (length * (length - 1) // 2)) % (1 << 24)
    end_frequency = (frequency + length * drift_value) % (1 << 24)
    return phases, end_phase, end_frequency


def integrate(words, phase, frequency, drift_value):
    """Symbol values (re0, im0, re1, im1) for each 1,024-sample symbol of words."""
    length = len(words)
    phases, end_phase, end_frequency = nco_phases(phase, frequency, drift_value, length)
    cosine = COS_TABLE[phases >> 16]
    sine = SIN_TABLE[phases >> 16]
    ant0_i, ant0_q, ant1_i, ant1_q = unpack_words(words)
    products = [ant0_i * cosine + ant0_q * sine, ant0_q * cosine - ant0_i * sine,
                ant1_i * cosine + ant1_q * sine, ant1_q * cosine - ant1_i * sine]
    symbols = []
    for start in range(0, length, SYMBOL):
        values = tuple(wrap(int(part[start:start + SYMBOL].sum()), 30) >> 12 for part in products)
        symbols.append(values)
    return symbols, int(end_phase), int(end_frequency)


def energy(symbols):
    return sum(value * value for symbol in symbols for value in symbol)


@dataclass
class SearchResult:
    energies: list
    best: int
    symbols: list
    phase: int
    frequency: int


def search(words, bin_number, drift_step):
    energies = []
    outcomes = []
    for hypothesis in range(8):
        outcome = integrate(words, 0, bin_number << 15, drift(hypothesis, drift_step))
        outcomes.append(outcome)
        energies.append(energy(outcome[0]))
    best = energies.index(max(energies))
    symbols, phase, frequency = outcomes[best]
    return SearchResult(energies, best, symbols, phase, frequency)


def preamble_reference(symbols):
    first, second = symbols
    return tuple(saturate((a + b) >> 9, 8) for a, b in zip(first, second))


def current_bin(frequency):
    return ((frequency + (1 << 14)) >> 15) % 512


def admission_slack(job_cycles):
    return math.ceil(job_cycles / WORDS_PER_CYCLE) + 1


def admitted(first_sample, written, slack):
    return first_sample + BUFFER_WORDS - written >= slack


@dataclass
class Context:
    valid: bool = False
    bin: int = 0
    hypothesis: int = 0
    next_symbol: int = 0
    start_block: int = 0
    frequency: int = 0
    header: int = 0
    phase: int = 0
    previous_decision: int = 0
    reference: tuple = (0, 0, 0, 0)
    muted: bool = False

    def to_words(self):
        if not self.valid:
            return [0, 0, 0, 0]
        re0, im0, re1, im1 = self.reference
        return [1 << 31 | int(self.muted) << 30 | self.bin << 21 | self.hypothesis << 18 | self.next_symbol << 12
                | (self.start_block & 0xFFF),
                self.frequency << 8 | self.header,
                self.previous_decision << 24 | self.phase,
                (re0 & 0xFF) | (im0 & 0xFF) << 8 | (re1 & 0xFF) << 16 | (im1 & 0xFF) << 24]

    @classmethod
    def from_words(cls, words):
        first, second, third, fourth = words
        if not first >> 31:
            return cls()
        return cls(True, (first >> 21) & 0x1FF, (first >> 18) & 7, (first >> 12) & 0x3F, first & 0xFFF,
                   second >> 8, second & 0xFF, third & 0xFFFFFF, (third >> 24) & 1,
                   tuple(signed_byte(fourth >> (8 * byte)) for byte in range(4)), bool(first >> 30 & 1))


# DEMODULATOR

def demodulate(symbol, reference, previous_decision, soft_shift):
    re0, im0, re1, im1 = symbol
    z = re0 * reference[0] + im0 * reference[1] + re1 * reference[2] + im1 * reference[3]
    decision = 1 if z < 0 else 0
    soft = saturate(z >> soft_shift, 8)
    if previous_decision:
        soft = saturate(-soft, 8)
    target = [saturate((-value if decision else value) >> 8, 8) for value in symbol]
    new_reference = tuple(r + ((t - r) >> 2) for r, t in zip(reference, target))
    return soft, decision, new_reference


@dataclass
class Slot:
    open: bool = False
    waiting: bool = False
    copies: int = 0
    in_payload: int = 0
    opened_block: int = 0


class Demodulator:
    def __init__(self, soft_shift=8, timeout=512):
        self.soft_shift = soft_shift
        self.timeout = timeout
        self.soft = [0] * 512
        self.slots = [Slot() for _ in range(SLOTS)]
        self.frames = []
        self.repeated_drops = 0
        self.header_drops = 0
        self.copy_slot = {}

    def add_soft(self, tag, payload_index, value):
        address = 8 * tag + payload_index // 4
        shift = 8 * (payload_index % 4)
        old = signed_byte(self.soft[address] >> shift)
        new = saturate(old + value, 8)
        self.soft[address] = (self.soft[address] & ~(0xFF << shift)) | (new & 0xFF) << shift
        return old + value

    def symbol(self, context_number, context, symbol, block_count):
        """Demodulate symbol context.next_symbol, update the context and return (soft value, release)."""
        n = context.next_symbol
        soft, decision, reference = demodulate(symbol, context.reference, context.previous_decision,
                                               self.soft_shift)
        context.reference = reference
        context.previous_decision = decision
        release = False
        if 2 <= n <= 9:
            context.header = ((context.header << 1) | (1 if soft < 0 else 0)) & 0xFF
            if n == 9:
                release = not self.open_copy(context_number, context.header, block_count)
        elif 10 <= n < BURST_SYMBOLS:
            self.add_soft(context.header & 0x3F, n - 10, soft)
            if n == BURST_SYMBOLS - 1:
                self.end_copy(context_number)
                release = True
        return soft, release

    def open_copy(self, context_number, header, block_count):
        copy = header >> 6
        tag = header & 0x3F
        slot = self.slots[tag]
        if copy == 0:
            self.header_drops += 1
            return False
        if slot.waiting or (slot.open and slot.copies >> (copy - 1) & 1):
            self.repeated_drops += 1
            return False
        if not slot.open:
            slot.open = True
            slot.copies = 0
            slot.opened_block = block_count
            for word in range(8):
                self.soft[8 * tag + word] = 0
        slot.copies |= 1 << (copy - 1)
        slot.in_payload += 1
        self.copy_slot[context_number] = tag
        return True

    def end_copy(self, context_number):
        tag = self.copy_slot.pop(context_number, None)
        if tag is not None:
            self.slots[tag].in_payload -= 1

    def check_slots(self, block_count):
        for tag, slot in enumerate(self.slots):
            if not slot.open or slot.waiting or slot.in_payload:
                continue
            if slot.copies == 7 or block_count - slot.opened_block >= self.timeout:
                slot.waiting = True
        for tag, slot in enumerate(self.slots):
            if slot.waiting:
                beats = [tag << 26 | slot.copies << 23] + self.soft[8 * tag:8 * tag + 8]
                self.frames.append(beats)
                self.slots[tag] = Slot()


# BURST SYNTHESIS

@dataclass
class Burst:
    start_block: int
    bin: int
    hypothesis: int
    copy: int
    tag: int
    payload: list
    amplitude: float
    antenna_gain: float = 1.0
    antenna_phase: float = 0.0
    carrier_phase: float = 0.0

    @property
    def header(self):
        return self.copy << 6 | self.tag

    def bits(self):
        header_bits = [(self.header >> (7 - position)) & 1 for position in range(8)]
        return [0, 0] + header_bits + list(self.payload)

    def polarities(self):
        polarity = []
        current = 0
        for bit in self.bits():
            current ^= bit
            polarity.append(current)
        return polarity

    def waveform(self, drift_step):
        length = BURST_SYMBOLS * SYMBOL
        phases, _, _ = nco_phases(0, self.bin << 15, drift(self.hypothesis, drift_step), length)
        angle = 2 * math.pi * phases / float(1 << 24) + self.carrier_phase
        signs = np.repeat(1.0 - 2.0 * np.array(self.polarities()), SYMBOL)
        antenna0 = self.amplitude * signs * np.exp(1j * angle)
        antenna1 = self.antenna_gain * np.exp(1j * self.antenna_phase) * antenna0
        return antenna0, antenna1


class NoiseSource:
    """Gaussian noise from random.Random, whose sequence is fixed across Python versions."""

    def __init__(self, generator):
        self.generator = generator

    def normal(self, count, sigma):
        values = np.empty(count)
        for index in range(0, count, 2):
            radius = math.sqrt(-2.0 * math.log(1.0 - self.generator.random()))
            angle = 2.0 * math.pi * self.generator.random()
            values[index] = radius * math.cos(angle)
            if index + 1 < count:
                values[index + 1] = radius * math.sin(angle)
        return sigma * values


def quantize(values):
    return np.clip(np.floor(values + 0.5), -128, 127).astype(np.int64)


def compose(bursts, length, drift_step, noise, noise_sigma):
    antenna0 = np.zeros(length, dtype=complex)
    antenna1 = np.zeros(length, dtype=complex)
    for burst in bursts:
        wave0, wave1 = burst.waveform(drift_step)
        start = burst.start_block * BLOCK
        stop = min(length, start + len(wave0))
        antenna0[start:stop] += wave0[:stop - start]
        antenna1[start:stop] += wave1[:stop - start]
    parts = [antenna0.real, antenna0.imag, antenna1.real, antenna1.imag]
    if noise_sigma > 0:
        parts = [part + noise.normal(length, noise_sigma) for part in parts]
    peak = max(float(np.max(np.abs(part))) for part in parts)
    ant0_i, ant0_q, ant1_i, ant1_q = [quantize(part) for part in parts]
    words = (ant0_i & 0xFF) | (ant0_q & 0xFF) << 8 | (ant1_i & 0xFF) << 16 | (ant1_q & 0xFF) << 24
    return [int(word) for word in words], peak


# LANE STREAM

DECIMATION = 256
# The CIC and the FIR are symmetric, so a block's word is centred this many lane samples before its last sample.
CONDITIONER_DELAY = 4 * 63 // 2 + (len(FIR_TAPS) - 1) * 64 // 2
LANE_COSINE = np.array([round_half_away(32767 * math.cos(2 * math.pi * i / 1024)) for i in range(1024)],
                       dtype=np.int64)
NOISE_MIX = (0x7FEB352D, 0x846CA68B)
NOISE_SCALE = 135                      # Irwin-Hall sum of three draws, times 135 >>> 10: 4,320 rms


def conditioner_gain(frequency):
    """Gain of the CIC and FIR at a frequency in cycles per buffer sample, 1 at DC."""
    lane_frequency = frequency / DECIMATION
    cic = 1.0
    if lane_frequency != 0:
        cic = (math.sin(math.pi * 64 * lane_frequency) / (64 * math.sin(math.pi * lane_frequency))) ** 4
    fir = sum(tap * complex(math.cos(2 * math.pi * 64 * lane_frequency * k),
                            -math.sin(2 * math.pi * 64 * lane_frequency * k)) for k, tap in enumerate(FIR_TAPS))
    return abs(cic * fir) / 2048


def turns(angle):
    return int(round(angle / (2 * math.pi) * (1 << 32))) % (1 << 32)


@dataclass
class LaneTone:
    phase: int             # 32-bit lane phase at stream sample 0, carrier phase included
    frequency: int         # signed 24-bit, phase step per lane sample
    drift: int             # added to the frequency at every buffer sample
    amplitude0: int
    amplitude1: int
    antenna_phase: int     # 32-bit phase of antenna 1 against antenna 0
    start: int             # buffer sample of the burst's first symbol
    end: int               # first buffer sample without the burst
    polarities: int        # bit n for symbol n


@dataclass
class LaneStream:
    sample: int            # buffer sample of stream sample 0
    offset: int            # lane sample of stream sample 0 within it
    counters: list         # noise counter of each lane at stream sample 0
    tones: list


def lane_tone(burst, drift_step, sample, offset, end):
    """A burst at lane rate from lane sample offset of buffer sample on. Its buffer-rate NCO continues with the
    phase step spread evenly over the 256 lane samples of each buffer sample, and the amplitude is divided by the
    conditioner's gain at the burst's bin, so the conditioner's words carry the burst as compose does."""
    drift_value = drift(burst.hypothesis, drift_step)
    _, phase, frequency = nco_phases(0, burst.bin << 15, drift_value, sample - burst.start_block * BLOCK)
    frequency = wrap(frequency, 24)
    lane_phase = ((phase << 8) + offset * frequency + turns(burst.carrier_phase)) % (1 << 32)
    gain = conditioner_gain(wrap(burst.bin, 9) / BLOCK)
    polarities = sum(bit << number for number, bit in enumerate(burst.polarities()))
    return LaneTone(lane_phase, frequency, drift_value,
                    round_half_away(burst.amplitude * DECIMATION / gain),
                    round_half_away(burst.amplitude * burst.antenna_gain * DECIMATION / gain),
                    turns(burst.antenna_phase), burst.start_block * BLOCK, end, polarities)


def noise_hash(counter):
    """32-bit integer hash (xorshift-multiply) of each counter value, as uint64 values below 2^32."""
    value = np.asarray(counter, dtype=np.uint64) & np.uint64(0xFFFFFFFF)
    value ^= value >> np.uint64(16)
    value = (value * np.uint64(NOISE_MIX[0])) & np.uint64(0xFFFFFFFF)
    value ^= value >> np.uint64(15)
    value = (value * np.uint64(NOISE_MIX[1])) & np.uint64(0xFFFFFFFF)
    value ^= value >> np.uint64(16)
    return value


def lane_noise(counter, count):
    """Noise of count lane samples from the lane's counter on: the top 16 bits of three hashes of successive
    counter values are summed (Irwin-Hall), centred and scaled."""
    draws = (noise_hash(counter + np.arange(3 * count, dtype=np.uint64)) >> np.uint64(16)).astype(np.int64)
    return ((draws.reshape(count, 3).sum(axis=1) - 98303) * NOISE_SCALE) >> 10


def lane_samples(stream, count):
    """Lane words of stream samples 0 to count - 1 as a (count, 4) array, before any clipping to 16 bits.

    For each tone, sample i adds amplitude x LANE_COSINE[phase >> 22] (lanes 0 and 2, with the antenna phase
    added for lane 2) and the same a quarter turn back (lanes 1 and 3), negated in symbols of polarity 1, and
    the phase then steps by the frequency. At each buffer sample the frequency steps by the drift. The sums are
    shifted right by 15 and each lane adds its noise."""
    position = stream.offset + np.arange(count, dtype=np.int64)
    sample = stream.sample + position // DECIMATION
    sums = np.zeros((4, count), dtype=np.int64)
    for tone in stream.tones:
        assert tone.start <= stream.sample
        frequency = (tone.frequency + tone.drift * (sample - stream.sample) + (1 << 23)) % (1 << 24) - (1 << 23)
        phase = (tone.phase + np.concatenate(([0], np.cumsum(frequency[:-1])))) % (1 << 32)
        bits = np.array([(tone.polarities >> number) & 1 for number in range(64)], dtype=np.int64)
        symbol = np.minimum((sample - tone.start) >> 10, 63)
        sign = np.where(sample < tone.end, 1 - 2 * bits[symbol], 0)
        index0 = phase >> 22
        index1 = ((phase + tone.antenna_phase) % (1 << 32)) >> 22
        sums[0] += sign * tone.amplitude0 * LANE_COSINE[index0]
        sums[1] += sign * tone.amplitude0 * LANE_COSINE[(index0 + 768) % 1024]
        sums[2] += sign * tone.amplitude1 * LANE_COSINE[index1]
        sums[3] += sign * tone.amplitude1 * LANE_COSINE[(index1 + 768) % 1024]
    lanes = [(sums[lane] >> 15) + lane_noise(stream.counters[lane], count) for lane in range(4)]
    return np.stack(lanes, axis=1)


# BURST CHAIN

@dataclass
class Settings:
    factor: int = 16
    floor: int = 256
    drift_step: int = 4
    search_threshold: int = 64
    soft_shift: int = 8
    frame_timeout: int = 512
    detector_enable: bool = True
    engine_enable: bool = True
    hypotheses: int = 2


@dataclass
class Counters:
    blocks: int = 0
    queued: int = 0
    suppressed: int = 0
    lost: int = 0
    admission_drops: int = 0
    context_refusals: int = 0
    searches: int = 0
    searches_failed: int = 0
    searches_succeeded: int = 0
    symbols: int = 0


def capability(hypotheses):
    return IDENTITY << 16 | METAL_REVISION << 4 | hypotheses


class Receiver:
    """Burst chain at block level, with the detector and engine keeping up with the appends.

    order sets what happens at a block end: T runs the ready tracking jobs, D the detector on the
    block, S the ready queue entries. The chain is only well defined for a case whose results agree
    over the orders that the hardware can take.
    """

    def __init__(self, settings, order="TDS", contexts=None):
        self.settings = settings
        self.order = order
        self.words = []
        self.queue = []
        self.contexts = contexts if contexts is not None else [Context() for _ in range(CONTEXTS)]
        self.demodulator = Demodulator(settings.soft_shift, settings.frame_timeout)
        self.counters = Counters()
        self.log = []
        self.flag_log = {}
        self.search_slack = admission_slack(2048 * 8 // settings.hypotheses)
        self.track_slack = admission_slack(SYMBOL)
        self.detector_ahead = False
        self.held = set()

    @property
    def written(self):
        return len(self.words)

    def window(self, first, length):
        assert self.written - first <= BUFFER_WORDS
        return self.words[first:first + length]

    def tracked(self):
        return sum(1 for context in self.contexts if context.valid and not context.muted)

    def engine_mask(self):
        mask = set()
        for context in self.contexts:
            if context.valid:
                mask |= neighbours(current_bin(context.frequency))
        return mask

    def pending_mask(self):
        mask = set()
        for bin_number, _ in self.queue:
            mask |= neighbours(bin_number)
        return mask

    def append(self, words):
        for start in range(0, len(words), BLOCK):
            self.words.extend(words[start:start + BLOCK])
            assert self.written % BLOCK == 0
            self.block_end()

    def block_end(self):
        block = self.written // BLOCK - 1
        self.detector_ahead = self.settings.detector_enable and "D" in self.order
        for step in self.order:
            if step == "T":
                self.run_tracking()
            elif step == "D":
                self.detect(block)
                self.detector_ahead = False
                for number in sorted(self.held):
                    self.contexts[number] = Context()
                self.held.clear()
            elif step == "S":
                self.run_queue()
        self.run_tracking()
        self.demodulator.check_slots(self.written // BLOCK)

    def detect(self, block):
        if not self.settings.detector_enable:
            return
        analysis = analyse_block(self.words[block * BLOCK:(block + 1) * BLOCK],
                                 self.settings.factor, self.settings.floor)
        self.counters.blocks += 1
        self.flag_log[block] = analysis.flags
        for bin_number in analysis.flags:
            if bin_number in self.engine_mask() or bin_number in self.pending_mask():
                self.counters.suppressed += 1
                self.log.append(("suppressed", block, bin_number))
            elif len(self.queue) >= QUEUE_ENTRIES:
                self.counters.lost += 1
            else:
                self.queue.append((bin_number, block))
                self.counters.queued += 1
                self.log.append(("queued", block, bin_number))

    def run_tracking(self):
        if not self.settings.engine_enable:
            return
        for number, context in enumerate(self.contexts):
            if not context.valid or number in self.held:
                continue
            first = context.start_block * BLOCK + context.next_symbol * SYMBOL
            if self.written < first + SYMBOL:
                continue
            if not context.muted and not admitted(first, self.written, self.track_slack):
                self.counters.admission_drops += 1
                self.demodulator.end_copy(number)
                self.mute(number, context)
            elif not context.muted:
                self.track(number, context, first)
            self.skip(number, context)

    def mute(self, number, context):
        # A context released before its burst's last symbol stays valid and masked, and only follows the burst's
        # drift, until that symbol's window is written.
        if context.next_symbol >= BURST_SYMBOLS - 1:
            self.release(number)
            return
        context.muted = True
        context.frequency = (context.frequency
                             + SYMBOL * drift(context.hypothesis, self.settings.drift_step)) % (1 << 24)
        context.next_symbol += 1

    def skip(self, number, context):
        # The engine moves a muted context on through every symbol whose window is written before it turns to
        # the next context.
        while context.muted and self.contexts[number] is context and number not in self.held:
            first = context.start_block * BLOCK + context.next_symbol * SYMBOL
            if self.written < first + SYMBOL:
                return
            self.mute(number, context)

    def release(self, number):
        # A context released before the detector has seen this block end keeps its bins masked until it has,
        # or the detector would queue the burst's last block again.
        if self.detector_ahead:
            self.held.add(number)
        else:
            self.contexts[number] = Context()

    def track(self, number, context, first):
        symbols, phase, frequency = integrate(self.window(first, SYMBOL), context.phase, context.frequency,
                                              drift(context.hypothesis, self.settings.drift_step))
        soft, release = self.demodulator.symbol(number, context, symbols[0], self.written // BLOCK)
        self.counters.symbols += 1
        self.log.append(("symbol", number, context.next_symbol, soft))
        if context.next_symbol == 9:
            self.log.append(("header", number, context.header))
        if release and context.next_symbol >= BURST_SYMBOLS - 1:
            self.release(number)
        else:
            context.phase = phase
            context.frequency = frequency
            context.next_symbol += 1
            context.muted = release

    def run_queue(self):
        if not self.settings.engine_enable:
            return
        while self.queue:
            bin_number, block = self.queue[0]
            first = block * BLOCK
            if self.written < first + 2 * SYMBOL:
                return
            self.queue.pop(0)
            if not admitted(first, self.written, self.search_slack):
                self.counters.admission_drops += 1
                continue
            if bin_number in self.engine_mask():
                self.counters.suppressed += 1
                continue
            self.run_search(bin_number, block)

    def run_search(self, bin_number, block):
        result = search(self.window(block * BLOCK, 2 * SYMBOL), bin_number, self.settings.drift_step)
        self.counters.searches += 1
        best_energy = result.energies[result.best]
        free = [number for number, context in enumerate(self.contexts) if not context.valid]
        if best_energy < self.settings.search_threshold * 65536:
            self.counters.searches_failed += 1
            outcome = "failed"
        elif not free:
            self.counters.context_refusals += 1
            outcome = "refused"
        else:
            self.counters.searches_succeeded += 1
            self.contexts[free[0]] = Context(True, bin_number, result.best, 2, block, result.frequency, 0,
                                             result.phase, 0, preamble_reference(result.symbols))
            outcome = "context %d" % free[0]
        self.log.append(("search", block, bin_number, result.best, best_energy, outcome))
