# Reference model tests

import filecmp
import math
import os
import random
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import acq_model as model
import gen_cases

# First ten chips of PRN 1 to 32 in octal, from the GPS interface specification
# (IS-GPS-200, table 3-Ia), first chip leftmost.
FIRST_CHIPS_OCTAL = (
    0o1440, 0o1620, 0o1710, 0o1744, 0o1133, 0o1455, 0o1131, 0o1454,
    0o1626, 0o1504, 0o1642, 0o1750, 0o1764, 0o1772, 0o1775, 0o1776,
    0o1156, 0o1467, 0o1633, 0o1715, 0o1746, 0o1763, 0o1063, 0o1706,
    0o1743, 0o1761, 0o1770, 0o1774, 0o1127, 0o1453, 0o1625, 0o1712,
)


def angle_error(theta, in_phase, quadrature):
    exact = math.atan2(quadrature, in_phase) / (2 * math.pi)
    return abs((theta / 65536.0 - exact + 0.5) % 1.0 - 0.5)


def cordic_inputs(smallest, count=20000, seed=7):
    generator = random.Random(seed)
    inputs = []
    while len(inputs) < count:
        radius = smallest * 2 ** generator.uniform(0, 1) if len(inputs) % 2 else generator.uniform(smallest, 46000)
        angle = generator.uniform(0, 2 * math.pi)
        in_phase = int(round(radius * math.cos(angle)))
        quadrature = int(round(radius * math.sin(angle)))
        if math.hypot(in_phase, quadrature) >= smallest and max(abs(in_phase), abs(quadrature)) <= 32767:
            inputs.append((in_phase, quadrature))
    return inputs


# Samples and packing

def test_sample_values():
    assert [model.sample_value(code) for code in range(4)] == [1, 3, -1, -3]


def test_packing_places_sample_k_in_bits_4k():
    codes = [(k * 5 + 3) & 0xF for k in range(8)]
    word = model.pack_words(codes)[0]
    for k, code in enumerate(codes):
        assert (word >> (4 * k)) & 0xF == code
    assert model.sample_code(2, 1) == 0b1001
    assert model.split_sample(0b1001) == (-1, 3)
    assert model.unpack_words(model.pack_words(codes)) == codes


def test_word_codes_end_each_millisecond():
    ends = []
    for word in range(model.SNAP_WORDS):
        code = model.word_code(word)
        if code == model.WORD_SPLIT:
            ends.append(8 * word + 4)
        elif code in (model.WORD_BOUNDARY, model.WORD_LAST):
            ends.append(8 * word + 8)
    assert ends == [model.MS_SAMPLES * (m + 1) for m in range(4)]
    assert model.word_code(0) == model.WORD_FIRST


# Gold code

def test_first_ten_chips_of_every_prn():
    for prn_index, expected in enumerate(FIRST_CHIPS_OCTAL):
        bits = model.gold_code(prn_index)[:10]
        value = int("".join(str(int(bit)) for bit in bits), 2)
        assert value == expected, "PRN %d gives %o" % (prn_index + 1, value)


def test_code_repeats_after_1023_chips():
    g1, g2 = model.code_start_state(model.CODE_LENGTH)
    assert (g1, g2) == (0x3FF, 0x3FF)
    g1, g2 = model.code_start_state(700)
    assert model.chip_bit(g1, g2, 4) == model.gold_code(4)[700]


# CORDIC

def test_cordic_within_eight_thousandths_from_magnitude_64():
    worst = max(cordic_inputs(64), key=lambda point: angle_error(model.cordic_theta(*point), *point))
    error = angle_error(model.cordic_theta(*worst), *worst)
    assert error <= 0.008, "theta is %.4f cycle off at I=%d Q=%d" % (error, worst[0], worst[1])


def test_cordic_within_a_thousandth_from_magnitude_1024():
    for point in cordic_inputs(1024):
        assert angle_error(model.cordic_theta(*point), *point) <= 0.001, point


def test_cordic_axes_and_extremes():
    assert model.cordic_theta(20000, 0) in (0, 1, 65535)
    assert abs(model.cordic_theta(0, 20000) - 16384) <= 2
    assert abs(model.cordic_theta(-20000, 0) - 32768) <= 2
    assert abs(model.cordic_theta(0, -20000) - 49152) <= 2
    for point in ((-32768, -32768), (32767, -32768), (-32768, 32767)):
        assert angle_error(model.cordic_theta(*point), *point) < 0.0002


# Modulo reduction and propagation

def test_fold_matches_python_modulo():
    generator = random.Random(11)
    values = [0, 1, 1022, 1023, 1024, 2046, 1023 * 1024, (1 << 36) - 1, (1 << 47) - 1]
    values += [generator.getrandbits(generator.randint(1, 48)) for _ in range(20000)]
    for value in values:
        assert model.fold_mod_1023(value) == value % 1023, value


def test_propagation_matches_python_integers():
    generator = random.Random(12)
    for _ in range(20000):
        code_phase = generator.randrange(model.CODE_PHASE_MODULUS)
        code_rate = generator.randrange(0x200000, 0x600000)
        frequency = generator.getrandbits(32)
        theta = generator.getrandbits(16)
        delta = generator.randrange(model.PROPAGATION_LIMIT)
        expected_code = (code_phase + ((delta * code_rate) >> 12)) % model.CODE_PHASE_MODULUS
        expected_carrier = (((theta << 16) + delta * frequency) % (1 << 32)) >> 16
        assert model.propagate_code_phase(code_phase, code_rate, delta) == expected_code
        assert model.propagate_carrier_phase(theta, frequency, delta) == expected_carrier


def test_propagation_range_and_wrap():
    peak = {"prn_index": 4, "code_phase": 1000, "code_rate": 0x400000, "frequency": 0x3E8F0000, "theta": 0x1234}
    peaks = [None] * model.SLOTS
    peaks[3] = peak
    start = 0xFFFFFF00
    records = model.propagate(peaks, start, (start + (1 << 24) - 1) & model.MASK32)
    assert records[0]["status"] == model.RSD_OK and records[0]["slot"] == 3
    records = model.propagate(peaks, start, (start + (1 << 24)) & model.MASK32)
    assert records == [{"slot": 15, "status": model.RSD_RANGE, "epoch": (start + (1 << 24)) & model.MASK32}]
    assert model.propagate([None] * model.SLOTS, 5, 9)[0]["status"] == model.RSD_NO_PEAK
    beat0, beat1 = model.reseed_beats(model.propagate(peaks, 10, 10)[0])
    assert beat0 == (1 << 60) | (3 << 56) | (4 << 47) | (1000 << 22) | 0x1234
    assert beat1 == (0x3E8F0000 << 32) | 10


# Results entry and peaks

def test_energy_word_and_last_sums_saturate():
    assert model.energy_word([65536] * 4, [65536] * 4) == model.MASK32
    assert model.energy_word([3, 0, 0, 0], [0, 0, 0, 1]) == 10
    assert model.energy_word([32768] * 4, [0] * 4) == model.MASK32
    assert model.energy_word([32767] * 4, [0] * 4) == 4 * 32767 * 32767
    energy, last = model.results_entry([0, 0, 0, 40000], [0, 0, 0, -40000])
    assert last == 0x7FFF8000
    energy, last = model.results_entry([0, 0, 0, -5], [0, 0, 0, 7])
    assert last == 0xFFFB0007


def test_peaks_take_lowest_index_of_a_tie_and_skip_high_slots():
    hypotheses = [{"slot": slot} for slot in (2, 2, 12, 2, 0)]
    peaks = model.pick_peaks(hypotheses, [5, 9, 100, 9, 0])
    assert peaks[2] == 1
    assert peaks[0] == 4
    assert peaks[1] is None
    assert len(peaks) == model.SLOTS


# Lane

def test_vectorized_lane_matches_word_by_word_lane():
    signal = gen_cases.Signal(7, 1300.0, gen_cases.amplitude_of(48.0), 211.5, carrier_phase=0.4)
    stream = gen_cases.synthesize([signal], 3 + model.SNAP_SAMPLES, 0, 1.0, 1.0, 5)
    generator = random.Random(3)
    hypotheses = [(signal.frequency_word, signal.rate_word, 6, gen_cases.chips(211.5))]
    for _ in range(3):
        hypotheses.append((generator.getrandbits(32), generator.randrange(0x200000, 0x600000),
                           generator.randrange(32), generator.getrandbits(22)))
    replicas = [model.lane_replica(*hypothesis) for hypothesis in hypotheses]
    sums_i, sums_q = model.millisecond_sums(stream, 0, 3, replicas)
    for variant in (0, 2):
        snapshot = list(stream[variant:variant + model.SNAP_SAMPLES])
        for index, hypothesis in enumerate(hypotheses):
            lane_i, lane_q = model.correlate_lane(snapshot, *hypothesis)
            assert lane_i == list(sums_i[variant, index])
            assert lane_q == list(sums_q[variant, index])
            assert max(abs(value) for value in lane_i + lane_q) < 1 << 17


def test_fractional_code_phases_peak_on_their_signals(tmp_path, capsys):
    case = gen_cases.flip_case(64)
    outcome = gen_cases.build(case, 64, 1, str(tmp_path))[0]
    signals = {2: case.signals[2], 6: case.signals[3], 9: case.signals[4]}
    for slot, signal in signals.items():
        peak = outcome["peaks"][slot]
        assert peak["code_phase"] == gen_cases.chips(signal.code_phase / (1 << 24)), slot
        assert peak["code_phase"] & 0x3FF
        error = (peak["theta"] - signal.carrier_phase_at(64, 64) + 0x8000) % 0x10000 - 0x8000
        assert abs(error) < 0x10000 / 32, "slot %d: theta is %d/65536 cycle off" % (slot, error)


def test_noise_free_signal_peaks_at_its_hypothesis():
    signal = gen_cases.Signal(19, -2200.0, 1.0, 640.25, carrier_phase=0.25)
    stream = gen_cases.synthesize([signal], model.SNAP_SAMPLES + 16, 0, 0.0, 0.5, 1)
    table = [0] * model.TABLE_WORDS
    slot_table = [0] * (2 * model.SLOTS)
    slot_table[10], slot_table[11] = model.slot_words(18, signal.rate_word, signal.frequency_word)
    code_phases = [640.25 + 0.5 * step for step in (-4, -3, -2, -1, 1, 2, 3, 4)]
    code_phases.insert(3, 640.25)
    for index, code_phase in enumerate(code_phases):
        offset = gen_cases.hertz(500.0 * (index % 3 - 1)) if code_phase != 640.25 else 0
        table[2 * index], table[2 * index + 1] = model.hypothesis_words(5, 18, gen_cases.chips(code_phase), offset)
    outcome = model.search(stream, 0, 1, table, slot_table, len(code_phases))[0]
    peak = outcome["peaks"][5]
    assert peak["code_phase"] == gen_cases.chips(640.25)
    assert peak["frequency"] == signal.frequency_word
    assert abs(((peak["theta"] - 16384 + 32768) % 65536) - 32768) < 0.01 * 65536
    assert [p is None for p in outcome["peaks"]] == [slot != 5 for slot in range(model.SLOTS)]


# Committed cases

def test_committed_cases_are_current(tmp_path):
    committed = os.path.join(ROOT, "tests", "cases")
    gen_cases.main(["--out", str(tmp_path)])
    for case in os.listdir(tmp_path):
        names = sorted(os.listdir(tmp_path / case))
        assert names == sorted(os.listdir(os.path.join(committed, case))), case
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / case, os.path.join(committed, case), names, shallow=False)
        assert not mismatch and not errors, (case, mismatch, errors)


def read_hex(path):
    values = []
    with open(path) as handle:
        first = handle.readline()
        assert first.startswith("// Generated by model/gen_cases.py"), path
        for line in handle:
            line = line.strip()
            if not line.startswith("//"):
                values.append(int(line, 16))
    return values


def test_case_files_agree_with_their_layout():
    folder = os.path.join(ROOT, "tests", "cases")
    names = sorted(["workload", "full_table", "phases", "flip", "saturate"])
    for name in names:
        path = os.path.join(folder, name)
        count, start, variants, samples, named = read_hex(os.path.join(path, "meta.hex"))[:5]
        stream = read_hex(os.path.join(path, "samples.hex"))
        table = read_hex(os.path.join(path, "table.hex"))
        slot_table = read_hex(os.path.join(path, "slots.hex"))
        results = read_hex(os.path.join(path, "results.hex"))
        peaks = read_hex(os.path.join(path, "peaks.hex"))
        assert len(stream) == samples == start + variants + model.SNAP_SAMPLES + gen_cases.TAIL_SAMPLES
        assert max(stream) <= 0xF
        assert len(table) == model.TABLE_WORDS and not any(table[2 * count:])
        assert len(slot_table) == 2 * model.SLOTS
        assert len(results) == variants * 2 * count
        assert len(peaks) == variants * model.SLOTS * 6
        hypotheses = [model.parse_hypothesis(table[2 * i], table[2 * i + 1]) for i in range(count)]
        assert len({hypothesis["slot"] for hypothesis in hypotheses}) == named

        # check each peak against the results of its variant
        for variant in range(variants):
            energies = results[variant * 2 * count:(variant + 1) * 2 * count:2]
            for slot in range(model.SLOTS):
                fields = peaks[(variant * model.SLOTS + slot) * 6:(variant * model.SLOTS + slot + 1) * 6]
                members = [i for i, hypothesis in enumerate(hypotheses) if hypothesis["slot"] == slot]
                if not members:
                    assert fields == [0] * 6
                    continue
                best = max(members, key=lambda i: (energies[i], -i))
                last = results[variant * 2 * count + 2 * best + 1]
                config = model.parse_slot(slot_table[2 * slot], slot_table[2 * slot + 1])
                assert fields == [1, config["prn_index"], hypotheses[best]["code_phase"], config["code_rate"],
                                  model.lane_frequency(config, hypotheses[best]["frequency_offset"]),
                                  model.cordic_theta(model.to_signed(last >> 16, 16), model.to_signed(last, 16))]
        if name == "phases":
            assert len(read_hex(os.path.join(path, "truth.hex"))) == 2 * model.SLOTS * variants


def test_cases_name_every_prn_and_fine_code_phases():
    folder = os.path.join(ROOT, "tests", "cases")
    prns = set()
    fine_phases = 0
    for name in sorted(os.listdir(folder)):
        if not os.path.exists(os.path.join(folder, name, "meta.hex")):
            continue
        count = read_hex(os.path.join(folder, name, "meta.hex"))[0]
        table = read_hex(os.path.join(folder, name, "table.hex"))
        for i in range(count):
            hypothesis = model.parse_hypothesis(table[2 * i], table[2 * i + 1])
            prns.add(hypothesis["prn_index"] + 1)
            fine_phases += (hypothesis["code_phase"] & 0x3FF) != 0
    assert prns == set(range(1, 33)), "no case names PRN %s" % sorted(set(range(1, 33)) - prns)
    assert fine_phases >= 10, "%d hypotheses use the low 10 bits of the code phase fraction" % fine_phases


# Peak expiry

LIMIT = model.PROPAGATION_LIMIT
WRAP = 1 << 32
START = 0xFFFFF000


def expiry_peaks(count=2):
    peaks = [None] * model.SLOTS
    for slot in range(count):
        peaks[slot] = {"prn_index": slot + 3, "code_phase": 1000 + 4096 * slot, "code_rate": 0x400000,
                       "frequency": 0x3E8F0000 + slot, "theta": 0x1234}
    return peaks


def published(expiry=True, peaks=None):
    """Captures at START and publishes a search on that snapshot at once."""
    state = model.PeakState(expiry=expiry, count=START)
    state.capture()
    state.search(expiry_peaks() if peaks is None else peaks)
    return state


def strobe_at(state, delta):
    state.run(delta - state.live_age())
    return state.strobe().records()


def statuses(records):
    return [record["status"] for record in records]


def test_expiry_limit_with_clk_running():
    for expiry in (True, False):
        state = published(expiry)
        records = strobe_at(state, LIMIT - 1)
        assert records == model.propagate(expiry_peaks(), START, START + LIMIT - 1)
        assert statuses(records) == [model.RSD_OK] * 2
        records = strobe_at(state, LIMIT)
        assert records == [{"slot": 15, "status": model.RSD_RANGE, "epoch": (START + LIMIT) & model.MASK32}]


def test_wrapped_window_gives_range_and_the_base_erratum():
    for k in (0, 1000, LIMIT // 2, LIMIT - 1):
        state = published()
        state.run(WRAP + k)
        assert statuses(state.strobe().records()) == [model.RSD_RANGE], k

        # The 1.0 RTL propagates over k samples under a good status
        base = published(expiry=False)
        base.run(WRAP + k)
        records = base.strobe().records()
        assert statuses(records) == [model.RSD_OK] * 2, k
        assert records == model.propagate(expiry_peaks(), START, START + k), k


def test_flag_that_sets_mid_job_leaves_the_job():
    state = published(peaks=expiry_peaks(12))
    state.run(LIMIT - 2)
    job = state.strobe()
    first = job.next_record()
    state.run(2)
    assert state.expired
    records = [first] + job.records()
    assert records == model.propagate(expiry_peaks(12), START, START + LIMIT - 2)
    assert statuses(records) == [model.RSD_OK] * 12

    # The next strobe takes the flag, also back inside the window after the wrap
    state.run(WRAP - LIMIT + 4)
    assert state.live_age() == 4
    assert statuses(state.strobe().records()) == [model.RSD_RANGE]


def test_flag_gives_range_but_no_peaks_give_no_peak():
    assert statuses(model.propagate(expiry_peaks(), 10, 20, expired=True)) == [model.RSD_RANGE]
    assert statuses(model.propagate(expiry_peaks(), 10, 20)) == [model.RSD_OK] * 2
    assert statuses(model.propagate([None] * model.SLOTS, 10, 20, expired=True)) == [model.RSD_NO_PEAK]
    state = model.PeakState(count=START)
    state.run(WRAP + 5)
    assert statuses(state.strobe().records()) == [model.RSD_NO_PEAK]


def test_fresh_capture_and_publish_clear_the_flags():
    state = published()
    state.run(WRAP + 1000)
    assert state.snapshot_expired and state.expired

    # A completed capture clears the snapshot flag, even on an edge that would set it
    state.capture()
    assert not state.snapshot_expired and state.expired
    assert statuses(state.strobe().records()) == [model.RSD_RANGE]

    # Publish of peaks from the fresh snapshot clears the peaks' flag
    state.run(500)
    state.search(expiry_peaks(3))
    assert not state.expired
    state.run(700)
    records = state.strobe().records()
    assert statuses(records) == [model.RSD_OK] * 3
    assert [record["code_phase"] for record in records] == [
        model.propagate_code_phase(1000 + 4096 * slot, 0x400000, 1200) for slot in range(3)]


def test_search_on_an_expired_snapshot_gives_range():
    # Snapshot at START, search 1,051 s later, strobe 2.5 s after that
    late = 4300692000
    state = published()
    state.run(late)
    assert state.snapshot_age() == late - WRAP < LIMIT
    state.search(expiry_peaks(4))
    assert state.expired
    state.run(10230000)
    assert state.live_age() < LIMIT
    assert statuses(state.strobe().records()) == [model.RSD_RANGE]

    # The 1.0 RTL gives OK records over 3.9 s instead of 1,053.5 s
    base = published(expiry=False)
    base.run(late)
    base.search(expiry_peaks(4))
    base.run(10230000)
    records = base.strobe().records()
    assert records == model.propagate(expiry_peaks(4), START, START + late + 10230000)
    assert statuses(records) == [model.RSD_OK] * 4


def test_sample_fault_clears_the_peaks_flag_first():
    state = published()
    state.run(LIMIT)
    assert state.expired
    state.edge(fault=True)
    assert not state.expired
    assert statuses(state.strobe().records()) == [model.RSD_NO_PEAK]

    # A fault on the publish edge wins over the staged flag
    state = published()
    state.run(WRAP + 3)
    state.edge(commit=expiry_peaks())
    assert state.staged_expired
    state.edge(publish=True, fault=True)
    assert not state.expired
    assert state.live_peaks == [None] * model.SLOTS


def test_core_reset_clears_both_flags():
    state = published()
    state.run(WRAP + 3)
    state.edge(commit=expiry_peaks())
    assert state.snapshot_expired and state.expired and state.staged_expired
    state.core_reset()
    assert not (state.snapshot_expired or state.expired or state.staged_expired or state.publish_pending)
    assert statuses(state.strobe().records()) == [model.RSD_NO_PEAK]


def test_clk_stop_within_the_bound_is_seen():
    bound = WRAP - LIMIT
    for stop in (2, LIMIT, bound):
        state = published()
        state.run(LIMIT - 1)
        state.stop_clock(stop)
        assert not state.expired
        state.run(WRAP - (LIMIT - 1 + stop) + 1000)
        assert state.expired and state.live_age() == 1000
        assert statuses(state.strobe().records()) == [model.RSD_RANGE], stop

    # Past the bound the age wraps unseen, which the rule for the integrator forbids
    state = published()
    state.run(1000)
    state.stop_clock(WRAP)
    assert statuses(state.strobe().records()) == [model.RSD_OK] * 2
    state.core_reset()
    assert statuses(state.strobe().records()) == [model.RSD_NO_PEAK]
