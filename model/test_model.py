import filecmp
import math
import os
import random
import subprocess
import sys

import numpy as np
import pytest

MODEL_DIRECTORY = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_DIRECTORY)

import make_cases  # noqa: E402
import unbrx_model as model  # noqa: E402


def random_words(generator, count, amplitude=128):
    values = [[generator.randrange(-amplitude, amplitude) for _ in range(4)] for _ in range(count)]
    return [model.pack_word(*value) for value in values]


# FFT

def butterflies_by_the_letter(real, imag, clamps=None):
    real = [int(value) for value in real]
    imag = [int(value) for value in imag]
    for stage in range(9):
        span = 1 << stage
        for group in range(0, 512, 2 * span):
            for j in range(span):
                a = group + j
                b = a + span
                k = j << (8 - stage)
                wr = model.round_half_away(2047 * math.cos(2 * math.pi * k / 512))
                wi = model.round_half_away(-2047 * math.sin(2 * math.pi * k / 512))
                tr = (wr * real[b] - wi * imag[b] + 1024) >> 11
                ti = (wr * imag[b] + wi * real[b] + 1024) >> 11
                values = [real[a] + tr, imag[a] + ti, real[a] - tr, imag[a] - ti]
                if stage >= 4:
                    values = [value >> 1 for value in values]
                if clamps is not None:
                    clamps[stage] += sum(1 for value in values if not -2048 <= value <= 2047)
                real[a], imag[a], real[b], imag[b] = [model.saturate(value, 12) for value in values]
    return real, imag


@pytest.mark.parametrize("amplitude", [16, 128])
def test_fft_stages_match_scalar_butterflies(amplitude):
    generator = random.Random(amplitude)
    real = [generator.randrange(-amplitude, amplitude) for _ in range(512)]
    imag = [generator.randrange(-amplitude, amplitude) for _ in range(512)]
    expected = butterflies_by_the_letter(real, imag)
    got = model.fft_transform(real, imag)
    assert [list(part) for part in got] == [list(part) for part in expected]


def test_fft_matches_numpy_within_rounding():
    generator = random.Random(3)
    real = np.array([generator.randrange(-64, 64) for _ in range(512)])
    imag = np.array([generator.randrange(-64, 64) for _ in range(512)])
    got_real, got_imag = model.fft_block(real, imag)
    reference = np.fft.fft(real + 1j * imag) / 32
    assert np.max(np.abs(got_real + 1j * got_imag - reference)) < 6


def test_full_scale_tone_lands_in_its_bin():
    n = np.arange(512)
    tone = 127 * np.exp(2j * np.pi * 45 * n / 512)
    real, imag = model.fft_block(model.quantize(tone.real), model.quantize(tone.imag))
    magnitude = np.hypot(real, imag)
    assert int(np.argmax(magnitude)) == 45
    assert abs(magnitude[45] - 127 * 16) < 8
    assert np.max(np.delete(magnitude, 45)) < 8


def test_full_scale_input_saturates_and_matches():
    tone = 180 * np.exp(2j * np.pi * 2 * np.arange(512) / 512)
    real = model.quantize(tone.real)
    imag = model.quantize(tone.imag)
    memory_real = np.zeros(512, dtype=np.int64)
    memory_imag = np.zeros(512, dtype=np.int64)
    memory_real[model.BIT_REVERSE] = real
    memory_imag[model.BIT_REVERSE] = imag
    clamps = [0] * 9
    expected = butterflies_by_the_letter(memory_real, memory_imag, clamps)
    assert sum(clamps) > 0
    got = model.fft_block(real, imag)
    assert [list(part) for part in got] == [list(part) for part in expected]


def test_bit_reverse():
    assert model.bit_reverse9(1) == 256
    assert model.bit_reverse9(0b000000011) == 0b110000000
    assert sorted(model.bit_reverse9(n) for n in range(512)) == list(range(512))


def test_tables_have_no_rounding_ties():
    for scale, count, steps in ((2047, 256, 512), (511, 256, 256)):
        for k in range(count):
            for value in (scale * math.cos(2 * math.pi * k / steps), scale * math.sin(2 * math.pi * k / steps)):
                assert abs(abs(value) % 1 - 0.5) > 1e-6
    assert model.TWIDDLE_REAL[0] == 2047 and model.TWIDDLE_IMAG[0] == 0
    assert model.TWIDDLE_REAL[128] == 0 and model.TWIDDLE_IMAG[128] == -2047
    assert model.TWIDDLE_REAL[64] == 1447 and model.TWIDDLE_IMAG[64] == -1447
    assert model.COS_TABLE[64] == 0 and model.SIN_TABLE[64] == 511 and model.COS_TABLE[128] == -511


# POWER AND FLAGS

def test_power_code_round_trip():
    for power in list(range(4096)) + [random.Random(1).randrange(1 << 24) for _ in range(20000)] + [(1 << 24) - 1]:
        code = model.power_code(power)
        assert 0 <= code < 256
        decoded = model.power_decode(code)
        if power < 16:
            assert decoded == power
        else:
            exponent = power.bit_length() - 1
            assert decoded <= power < decoded + (1 << (exponent - 3))
    assert model.power_code((1 << 24) - 1) == 0xAF
    assert model.power_code(8) == 0x08 and model.power_code(9) == 0x09 and model.power_code(16) == 0x10


def test_power_code_is_monotonic():
    codes = [model.power_code(power) for power in range(1 << 16)]
    assert all(a <= b for a, b in zip(codes, codes[1:]))


def test_flag_rule():
    power = [10] * 512
    power[100] = power[101] = 5000
    power[511] = 4000
    power[0] = 3999
    power[300] = 4000
    power[301] = 4000
    power[302] = 4001
    flags, mean = model.flag_bins(power, 16, 256)
    assert flags == [101, 302, 511]
    assert mean == sum(power) >> 9


def test_flag_thresholds_are_strict():
    power = [0] * 512
    power[7] = 300
    mean = 300 >> 9
    assert model.flag_bins(power, 1, 300)[0] == []
    assert model.flag_bins(power, 1, 299)[0] == [7]
    power = [16] * 512
    power[7] = 16 * 3 + 1
    mean = sum(power) >> 9
    assert model.flag_bins(power, 48 // mean, 0)[0] == [7]
    power[7] = 16 * 3
    assert model.flag_bins(power, 3, 0)[0] == []


# CONDITIONER

def cic_impulse_response():
    box = np.ones(64, dtype=np.int64)
    response = np.array([1], dtype=np.int64)
    for _ in range(4):
        response = np.convolve(response, box)
    return response


@pytest.mark.parametrize("height, position", [(32767, 0), (-32768, 17), (12345, 63), (-1, 200)])
def test_cic_impulse_response(height, position):
    conditioner = model.Conditioner(dc_enable=False, shift=0)
    rows = [(0, 0, 0, 0)] * 1024
    rows[position] = (height, 0, 0, 0)
    conditioner.run(rows)
    response = cic_impulse_response()
    expected = []
    for q in range(16):
        tap = 64 * q + 63 - position
        value = height * int(response[tap]) if 0 <= tap < len(response) else 0
        expected.append(value >> 22)
    assert conditioner.cic_outputs[0] == expected
    assert conditioner.cic_outputs[1] == [0] * 16


def test_conditioner_dc_gain():
    conditioner = model.Conditioner(dc_enable=False, shift=10)
    words = conditioner.run([(10000, -10000, 32767, -32768)] * (256 * 8))
    assert [model.signed_byte(words[-1] >> (8 * byte)) for byte in range(4)] == [39, -39, 127, -128]
    assert conditioner.cic_outputs[0][-1] == (10000 << 24) >> 22


def test_conditioner_shift_rounds_half_up():
    channel = model.ConditionerChannel()
    channel.cic_history = [3] * 16
    assert channel.filter_block(False, 1) == 2
    channel.cic_history = [-3] * 16
    assert channel.filter_block(False, 1) == -1
    channel.cic_history = [1000] * 16
    assert channel.filter_block(False, 0) == 127


def test_dc_removal_settles():
    channel = model.ConditionerChannel()
    channel.cic_history = [30000] * 16
    first = channel.filter_block(True, 8)
    for _ in range(20000):
        last = channel.filter_block(True, 8)
    assert first == 117 and last == 0
    assert channel.dc_state >> 10 == 30000


# ENGINE

def integrate_by_the_letter(words, phase, frequency, drift_value):
    accumulators = [0, 0, 0, 0]
    symbols = []
    for index, word in enumerate(words):
        top = phase >> 16
        c = model.round_half_away(511 * math.cos(2 * math.pi * top / 256))
        s = model.round_half_away(511 * math.sin(2 * math.pi * top / 256))
        ant0_i, ant0_q, ant1_i, ant1_q = [model.signed_byte(word >> (8 * byte)) for byte in range(4)]
        products = [ant0_i * c + ant0_q * s, ant0_q * c - ant0_i * s, ant1_i * c + ant1_q * s, ant1_q * c - ant1_i * s]
        accumulators = [model.wrap(value + product, 30) for value, product in zip(accumulators, products)]
        phase = (phase + frequency) % (1 << 24)
        frequency = (frequency + drift_value) % (1 << 24)
        if index % 1024 == 1023:
            symbols.append(tuple(value >> 12 for value in accumulators))
            accumulators = [0, 0, 0, 0]
    return symbols, phase, frequency


@pytest.mark.parametrize("phase, frequency, drift_value", [(0, 100 << 15, -35), (0xFFFF00, 0xFFF000, 7),
                                                             (12345, 511 << 15, 1785)])
def test_integrate_matches_sample_loop(phase, frequency, drift_value):
    words = random_words(random.Random(phase), 2048)
    assert model.integrate(words, phase, frequency, drift_value) == \
        integrate_by_the_letter(words, phase, frequency, drift_value)


@pytest.mark.parametrize("bin_number, hypothesis, drift_step", [(17, 0, 5), (260, 6, 4), (500, 3, 1)])
def test_search_finds_burst_hypothesis(bin_number, hypothesis, drift_step):
    burst = model.Burst(0, bin_number, hypothesis, 1, 5, [0] * 32, 40.0, 0.8, 1.0, 0.3)
    words, _ = model.compose([burst], 2048, drift_step, None, 0.0)
    result = model.search(words, bin_number, drift_step)
    assert result.best == hypothesis
    ideal = 2 * (1 + 0.8 ** 2) * (40 * 511 * 1024 / 4096) ** 2
    assert 0.95 * ideal < result.energies[hypothesis] < 1.05 * ideal
    drift_value = model.drift(hypothesis, drift_step)
    assert result.frequency == ((bin_number << 15) + 2048 * drift_value) % (1 << 24)


def test_current_bin_and_mask():
    assert model.current_bin(45 << 15) == 45
    assert model.current_bin((45 << 15) + (1 << 14) - 1) == 45
    assert model.current_bin((45 << 15) + (1 << 14)) == 46
    assert model.current_bin((511 << 15) + (1 << 14)) == 0
    assert model.neighbours(0) == {511, 0, 1}
    assert model.neighbours(511) == {510, 511, 0}


def test_admission_slack():
    assert model.admission_slack(1024) == 3
    assert [model.admission_slack(2048 * 8 // p) for p in (1, 2, 4)] == [22, 12, 7]
    assert model.admitted(1024, 3072 + 1024 - 12, 12)
    assert not model.admitted(1024, 3072 + 1024 - 11, 12)


def test_context_words_round_trip():
    context = model.Context(True, 301, 5, 17, 4095, 0xABCDEF, 0x9C, 0x123456, 1, (-128, 127, -1, 5))
    words = context.to_words()
    assert words[0] == 1 << 31 | 301 << 21 | 5 << 18 | 17 << 12 | 4095
    assert words[3] == 0x05FF7F80
    assert model.Context.from_words(words) == context
    assert model.Context().to_words() == [0, 0, 0, 0]
    context.muted = True
    assert context.to_words()[0] == words[0] | 1 << 30
    assert model.Context.from_words(context.to_words()) == context


# DEMODULATOR

def test_demodulate_soft_value_and_reference():
    soft, decision, reference = model.demodulate((1000, -200, 300, 0), (20, -4, 6, 0), 0, 8)
    z = 1000 * 20 + 200 * 4 + 300 * 6
    assert decision == 0 and soft == z >> 8
    assert reference == (20 + ((3 - 20) >> 2), -4 + ((-1 + 4) >> 2), 6 + ((1 - 6) >> 2), 0)
    soft, decision, reference = model.demodulate((-1000, 0, 0, 0), (100, 0, 0, 0), 1, 0)
    assert decision == 1 and soft == 127
    assert reference == (100 + ((3 - 100) >> 2), 0, 0, 0)
    soft, decision, _ = model.demodulate((-32768, 0, 0, 0), (127, 0, 0, 0), 0, 15)
    assert decision == 1 and soft == -127
    soft, _, _ = model.demodulate((-32768, 0, 0, 0), (127, 0, 0, 0), 0, 0)
    assert soft == -128


def test_slots_drop_repeats_and_bad_headers():
    demodulator = model.Demodulator(soft_shift=8, timeout=10)
    assert demodulator.open_copy(0, 1 << 6 | 9, 100)
    assert not demodulator.open_copy(1, 1 << 6 | 9, 101)
    assert not demodulator.open_copy(2, 0 << 6 | 9, 101)
    assert demodulator.open_copy(3, 3 << 6 | 9, 102)
    assert (demodulator.repeated_drops, demodulator.header_drops) == (1, 1)
    assert demodulator.add_soft(9, 5, 100) == 100
    assert demodulator.add_soft(9, 5, 100) == 200
    assert demodulator.soft[8 * 9 + 1] == 127 << 8
    demodulator.end_copy(0)
    demodulator.check_slots(200)
    assert demodulator.frames == []
    demodulator.end_copy(3)
    demodulator.check_slots(109)
    assert demodulator.frames == []
    demodulator.check_slots(110)
    assert demodulator.frames == [[9 << 26 | 5 << 23, 0, 127 << 8, 0, 0, 0, 0, 0, 0]]
    assert demodulator.open_copy(4, 2 << 6 | 9, 113)


# BURST CHAIN

def test_single_copy_frame_leaves_on_timeout():
    payload = [random.Random(9).getrandbits(1) for _ in range(32)]
    burst = model.Burst(1, 77, 5, 2, 17, payload, 30.0, 0.7, 2.0, 0.5)
    words, _ = model.compose([burst], (1 + 84 + 2) * 512, 3, model.NoiseSource(random.Random(4)), 3.0)
    settings = model.Settings(drift_step=3, soft_shift=12, frame_timeout=3)
    receiver = model.Receiver(settings)
    receiver.append(words)
    assert receiver.counters.searches_succeeded == 1 and receiver.counters.symbols == 40
    assert len(receiver.demodulator.frames) == 1
    frame = receiver.demodulator.frames[0]
    assert frame[0] == 17 << 26 | 2 << 23
    soft = [model.signed_byte(frame[1 + index // 4] >> (8 * (index % 4))) for index in range(32)]
    assert [1 if value < 0 else 0 for value in soft] == payload
    assert all(value != 0 for value in soft)


def test_admission_drops_a_late_track():
    context = model.Context(True, 10, 3, 2, 0, 10 << 15, 0, 0, 0, (10, 0, 0, 0))
    receiver = model.Receiver(model.Settings(detector_enable=False), contexts=[context] +
                              [model.Context() for _ in range(63)])
    receiver.words = [0] * (2048 + 3072 - 3)
    receiver.run_tracking()
    assert receiver.counters.admission_drops == 0 and receiver.counters.symbols == 1
    receiver.words = [0] * (3072 + 3072 - 2)
    receiver.run_tracking()
    # Refused at symbol 3, the context is muted and moves on through symbol 4, whose window is written.
    muted = receiver.contexts[0]
    assert receiver.counters.admission_drops == 1 and receiver.counters.symbols == 1
    assert muted.valid and muted.muted and muted.next_symbol == 5 and receiver.tracked() == 0
    assert muted.frequency == (10 << 15) + 3 * model.SYMBOL * model.drift(3, 4)
    assert model.neighbours(model.current_bin(muted.frequency)) <= receiver.engine_mask()
    receiver.words = [0] * (41 * model.SYMBOL + model.SYMBOL - 1)
    receiver.run_tracking()
    assert muted.next_symbol == 41 and receiver.contexts[0] is muted
    receiver.words.append(0)
    receiver.run_tracking()
    assert not receiver.contexts[0].valid and receiver.engine_mask() == set()
    assert receiver.counters.admission_drops == 1 and receiver.counters.symbols == 1


def test_burst_is_not_queued_again_after_its_last_track():
    burst = model.Burst(0, 150, 3, 1, 20, [0] * 32, 30.0)
    words, _ = model.compose([burst], (model.BURST_SYMBOLS * 2 + 4) * model.BLOCK, 4, None, 0.0)
    last_block = 2 * model.BURST_SYMBOLS - 1
    results = {}
    for order in ("TDS", "DTS"):
        receiver = model.Receiver(model.Settings(drift_step=4, frame_timeout=0), order)
        receiver.append(words)
        queued = [entry for entry in receiver.log if entry[0] == "queued"]
        assert queued == [("queued", 0, 150)], order
        assert receiver.counters.symbols == 40 and receiver.counters.searches == 1
        assert not any(context.valid for context in receiver.contexts) and not receiver.held
        results[order] = (receiver.counters, sorted(receiver.log), receiver.demodulator.frames)
    assert results["TDS"] == results["DTS"]
    assert any(entry[:2] == ("suppressed", last_block) for entry in results["TDS"][1])


def test_track_refused_in_its_payload_ends_its_copy():
    generator = random.Random(21)
    payload = [generator.getrandbits(1) for _ in range(32)]
    bursts = [model.Burst(0, bin_number, hypothesis, copy, 17, payload, 30.0, 0.8, 1.0, 0.4 * copy)
              for bin_number, hypothesis, copy in ((100, 2, 1), (260, 5, 2), (420, 4, 3))]
    words, _ = model.compose(bursts, (2 * model.BURST_SYMBOLS + 2) * model.BLOCK, 3,
                             model.NoiseSource(random.Random(5)), 2.0)
    receiver = model.Receiver(model.Settings(drift_step=3, soft_shift=12, frame_timeout=512))
    refused = None
    for block in range(len(words) // model.BLOCK):
        receiver.append(words[block * model.BLOCK:(block + 1) * model.BLOCK])
        # The refused copy's burst stays on the air, and the detector would find it again.
        receiver.settings.detector_enable = receiver.counters.searches < 3
        for number, context in enumerate(receiver.contexts):
            if refused is None and context.valid and context.header >> 6 == 2 and context.next_symbol == 20:
                # Six blocks further back, the next window lies beyond the admission slack.
                context.start_block -= 6
                refused = number
    assert refused is not None
    assert receiver.counters.searches_succeeded == 3 and receiver.counters.admission_drops == 1
    assert not any(context.valid for context in receiver.contexts)
    assert receiver.demodulator.slots[17] == model.Slot()
    assert len(receiver.demodulator.frames) == 1
    frame = receiver.demodulator.frames[0]
    assert frame[0] == 17 << 26 | 7 << 23
    sums = [0] * 32
    for entry in receiver.log:
        if entry[0] == "symbol" and entry[2] >= 10:
            sums[entry[2] - 10] = model.saturate(sums[entry[2] - 10] + entry[3], 8)
    added = [sum(1 for entry in receiver.log if entry[0] == "symbol" and entry[1] == refused and entry[2] == n)
             for n in range(10, 42)]
    assert added == [1] * 10 + [0] * 22
    soft = [model.signed_byte(frame[1 + index // 4] >> (8 * (index % 4))) for index in range(32)]
    assert soft == sums
    assert [1 if value < 0 else 0 for value in soft] == payload


def test_track_refused_before_its_payload_touches_no_slot():
    context = model.Context(True, 10, 3, 5, 0, 10 << 15, 0, 0, 0, (10, 0, 0, 0))
    receiver = model.Receiver(model.Settings(detector_enable=False), contexts=[context] +
                              [model.Context() for _ in range(63)])
    receiver.words = [0] * (5 * model.SYMBOL + 3072 + 512)
    receiver.run_tracking()
    assert receiver.counters.admission_drops == 1 and receiver.contexts[0].muted
    assert receiver.contexts[0].next_symbol == 8 and receiver.counters.symbols == 0
    assert receiver.demodulator.slots == [model.Slot() for _ in range(model.SLOTS)]
    receiver.demodulator.check_slots(1000)
    assert receiver.demodulator.frames == []


def test_copy_dropped_at_its_header_stays_masked():
    # Two transmitters send copy 1 of tag 10. The later copy is dropped at its header, and its context is muted
    # until the burst's last symbol. Its drift of 7 bins over the payload moves its bins out of any fixed mask.
    generator = random.Random(31)
    payload = [generator.getrandbits(1) for _ in range(32)]
    bursts = [model.Burst(1, 121, 5, 1, 10, payload, 40.0, 0.8, 1.0, 0.3),
              model.Burst(2, 343, 0, 1, 10, payload, 40.0, 0.7, 2.0, 1.2)]
    blocks = 2 + 2 * model.BURST_SYMBOLS + 40
    words, _ = model.compose(bursts, blocks * model.BLOCK, 1, model.NoiseSource(random.Random(32)), 1.0)
    last_block = 2 + 2 * model.BURST_SYMBOLS - 1
    results = {}
    for order in ("TDS", "DTS"):
        receiver = model.Receiver(model.Settings(drift_step=1, frame_timeout=30), order)
        for block in range(blocks):
            receiver.append(words[block * model.BLOCK:(block + 1) * model.BLOCK])
            dropped = receiver.contexts[1]
            if block == 21:
                assert dropped.valid and dropped.muted and dropped.next_symbol == 10, order
                assert receiver.tracked() == 1
            if 21 <= block < last_block:
                assert dropped.muted and model.current_bin(dropped.frequency) in receiver.engine_mask(), block
        assert not any(context.valid for context in receiver.contexts) and not receiver.held
        queued = [entry for entry in receiver.log if entry[0] == "queued"]
        assert queued == [("queued", 1, 121), ("queued", 2, 343)], order
        assert receiver.counters.searches == 2 and receiver.counters.symbols == 40 + 8
        assert (receiver.demodulator.repeated_drops, receiver.demodulator.header_drops) == (1, 0)
        assert [frame[0] for frame in receiver.demodulator.frames] == [10 << 26 | 1 << 23]
        results[order] = (receiver.counters, sorted(receiver.log), receiver.demodulator.frames)
    assert results["TDS"] == results["DTS"]
    masked = [entry[2] for entry in results["TDS"][1] if entry[:2] == ("suppressed", last_block)]
    assert any(abs(bin_number - 343) > 3 for bin_number in masked)


def test_track_refused_in_its_payload_stays_masked():
    # The engine is held off for seven blocks, so symbol 19 is refused and the context is muted while the burst
    # goes on. It follows the burst to its last symbol without another search.
    generator = random.Random(33)
    payload = [generator.getrandbits(1) for _ in range(32)]
    burst = model.Burst(1, 200, 1, 2, 12, payload, 40.0, 0.8, 1.0, 0.3)
    blocks = 1 + 2 * model.BURST_SYMBOLS + 8
    words, _ = model.compose([burst], blocks * model.BLOCK, 1, model.NoiseSource(random.Random(34)), 1.0)
    results = {}
    for order in ("TDS", "DTS"):
        receiver = model.Receiver(model.Settings(drift_step=1, frame_timeout=4), order)
        for block in range(blocks):
            receiver.settings.engine_enable = not 40 <= block < 47
            receiver.append(words[block * model.BLOCK:(block + 1) * model.BLOCK])
            if block == 47:
                context = receiver.contexts[0]
                assert context.muted and context.next_symbol == 23 and receiver.tracked() == 0, order
        assert not any(context.valid for context in receiver.contexts)
        assert [entry for entry in receiver.log if entry[0] == "queued"] == [("queued", 1, 200)], order
        assert receiver.counters.admission_drops == 1 and receiver.counters.symbols == 17
        assert [frame[0] for frame in receiver.demodulator.frames] == [12 << 26 | 2 << 23]
        results[order] = (receiver.counters, sorted(receiver.log), receiver.demodulator.frames)
    assert results["TDS"] == results["DTS"]


# CASES

def test_committed_cases_are_current(tmp_path):
    committed = os.path.join(MODEL_DIRECTORY, "..", "tests", "cases")
    subprocess.run([sys.executable, os.path.join(MODEL_DIRECTORY, "make_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    generated = sorted(os.path.relpath(os.path.join(root, name), tmp_path)
                       for root, _, names in os.walk(tmp_path) for name in names)
    present = sorted(os.path.relpath(os.path.join(root, name), committed)
                     for root, _, names in os.walk(committed) for name in names)
    assert len(generated) == 25
    assert present == generated
    for name in generated:
        assert filecmp.cmp(os.path.join(tmp_path, name), os.path.join(committed, name), shallow=False), name


def read_case(name):
    with open(os.path.join(MODEL_DIRECTORY, "..", "tests", "cases", name)) as handle:
        return [int(line, 16) for line in handle if not line.startswith("//")]


def test_integrator_sums_match_integrate():
    words = random_words(random.Random(11), 2048)
    sums, _, _, _ = make_cases.integrator_sums(words, 77 << 15, -9)
    symbols, _, _ = model.integrate(words, 0, 77 << 15, -9)
    assert [tuple(total >> 12 for total in symbol) for symbol in sums] == symbols


def test_search_case_sits_on_its_threshold():
    # The sample-by-sample integrator gives the same best energy, just above threshold x 65,536, and every
    # integrator of the best hypothesis a few units above a multiple of 4,096.
    words = read_case("search/words.hex")[:2048]
    search_bin, threshold, drift_step = read_case("search/expected.hex")[:3]
    energies = []
    for hypothesis in range(8):
        symbols, _, _ = integrate_by_the_letter(words, 0, search_bin << 15, model.drift(hypothesis, drift_step))
        energies.append(sum(value * value for symbol in symbols for value in symbol))
    best = energies.index(max(energies))
    assert threshold * 65536 <= energies[best] < (threshold + 1) * 65536
    sums, _, _, _ = make_cases.integrator_sums(words, search_bin << 15, model.drift(best, drift_step))
    assert all(0 <= total % 4096 < make_cases.SEARCH_RESIDUE for symbol in sums for total in symbol)


def test_strong_new_burst_is_flagged_among_tracked_bursts():
    # Second review case S3: 64 tracked bursts of power 300 and a new one of 3,000, with K = 8. An 8-bit
    # saturating sum would clip all 65 bins at 255 and flag none; the float code and the full-width sum keep
    # the new burst above K times the mean.
    antenna0 = [0] * 512
    antenna1 = [0] * 512
    for index in range(64):
        antenna0[8 * index + 2] = antenna1[8 * index + 2] = 150
    antenna0[300] = antenna1[300] = 1500
    power = [model.power_decode(model.power_code(first)) + second for first, second in zip(antenna0, antenna1)]
    flags, mean = model.flag_bins(power, 8, 0)
    assert 300 in flags
    clipped = [min(first + second, 255) for first, second in zip(antenna0, antenna1)]
    clipped_flags, _ = model.flag_bins(clipped, 8, 0)
    assert clipped_flags == []


# WORKLOAD LANES

def committed_lane_stream():
    values = read_case("workload/stream.hex")
    first_word, sample, offset, count = values[:4]
    tones = []
    for fields in np.array(read_case("workload/tones.hex")).reshape(count, 10).tolist():
        phase, frequency, drift_value, amplitude0, amplitude1, antenna, start, end, low, high = fields
        tones.append(model.LaneTone(phase, model.wrap(frequency, 32), model.wrap(drift_value, 32), amplitude0,
                                    amplitude1, antenna, start, end, high << 32 | low))
    return first_word, model.LaneStream(sample, offset, values[4:8], tones)


def lane_samples_by_the_letter(stream, cosine, count):
    """The testbench's loop: one stream sample at a time, one tone at a time."""
    tones = [dict(vars(tone)) for tone in stream.tones]
    counters = list(stream.counters)
    sample = stream.sample
    offset = stream.offset
    rows = []
    for _ in range(count):
        sums = [0, 0, 0, 0]
        for tone in tones:
            if sample >= tone["end"]:
                continue
            sign = -1 if tone["polarities"] >> ((sample - tone["start"]) >> 10) & 1 else 1
            index0 = tone["phase"] >> 22
            index1 = ((tone["phase"] + tone["antenna_phase"]) % (1 << 32)) >> 22
            sums[0] += sign * tone["amplitude0"] * cosine[index0]
            sums[1] += sign * tone["amplitude0"] * cosine[(index0 + 768) % 1024]
            sums[2] += sign * tone["amplitude1"] * cosine[index1]
            sums[3] += sign * tone["amplitude1"] * cosine[(index1 + 768) % 1024]
            tone["phase"] = (tone["phase"] + tone["frequency"]) % (1 << 32)
        row = []
        for lane in range(4):
            total = 0
            for _ in range(3):
                total += int(model.noise_hash(counters[lane])) >> 16
                counters[lane] = (counters[lane] + 1) % (1 << 32)
            row.append((sums[lane] >> 15) + (((total - 98303) * model.NOISE_SCALE) >> 10))
        rows.append(row)
        offset += 1
        if offset == model.DECIMATION:
            offset = 0
            sample += 1
            for tone in tones:
                tone["frequency"] = model.wrap(tone["frequency"] + tone["drift"], 24)
    return rows


def test_workload_lanes_match_the_bench_loop():
    _, stream = committed_lane_stream()
    cosine = [model.wrap(value, 16) for value in read_case("workload/cosine.hex")]
    assert cosine == model.LANE_COSINE.tolist()
    # The first 600 samples cross two buffer samples, where the frequencies step.
    assert lane_samples_by_the_letter(stream, cosine, 600) == model.lane_samples(stream, 600).tolist()


def test_workload_lanes_give_the_appended_words():
    first_word, stream = committed_lane_stream()
    samples = model.lane_samples(stream, model.DECIMATION * (first_word + 8))
    words = model.Conditioner(dc_enable=True, shift=10).run(samples.tolist())
    assert words[first_word:] == read_case("workload/appended.hex")[:8]


def test_workload_word_is_centred_on_its_buffer_sample():
    # A tone at 0.3 cycles per buffer sample comes out of the conditioner with the phase that the lane stream
    # gives it CONDITIONER_DELAY lane samples before the block's last sample.
    frequency = round(0.3 * (1 << 24))
    tone = model.LaneTone(0, frequency, 0, 16000, 0, 0, 0, 1 << 20, 0)
    stream = model.LaneStream(0, 0, [0, 0, 0, 0], [tone])
    samples = model.lane_samples(stream, model.DECIMATION * 64) - model.lane_noise(0, model.DECIMATION * 64)[:, None]
    words = model.Conditioner(dc_enable=False, shift=10).run(samples.tolist())
    for block in range(32, 40):
        centre = model.DECIMATION * block + model.DECIMATION - 1 - model.CONDITIONER_DELAY
        angle = 2 * math.pi * centre * frequency / (1 << 32)
        i, q = [model.signed_byte(words[block] >> (8 * byte)) for byte in range(2)]
        gain = model.conditioner_gain(0.3) * 16000 / model.DECIMATION
        assert abs(i - gain * math.cos(angle)) <= 1.5 and abs(q - gain * math.sin(angle)) <= 1.5


# REVISION

def test_capability_carries_the_metal_revision():
    assert model.METAL_REVISION == 0
    assert [model.capability(hypotheses) for hypotheses in (1, 2, 4)] == [0x5542_0001, 0x5542_0002, 0x5542_0004]
