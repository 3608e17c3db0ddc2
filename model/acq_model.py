# Bowfell-ACQ reference model

import numpy as np

LANES = 10
SNAP_WORDS = 2046
SNAP_SAMPLES = 16368
MS_SAMPLES = 4092
MILLISECONDS = 4
SLOTS = 12
TABLE_WORDS = 256
CODE_LENGTH = 1023
CODE_PHASE_MODULUS = CODE_LENGTH << 12
PROPAGATION_LIMIT = 1 << 24
MASK16 = (1 << 16) - 1
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1

WORD_NONE = 0
WORD_FIRST = 1
WORD_SPLIT = 2
WORD_BOUNDARY = 3
WORD_LAST = 4

RSD_OK = 0
RSD_NO_PEAK = 1
RSD_RANGE = 2

# carrier levels by phase index
COS_LEVELS = (2, 1, -1, -2, -2, -1, 1, 2)
SIN_LEVELS = (1, 2, 2, 1, -1, -2, -2, -1)

# phase-selector taps of G2 for PRN 1 to 32
G2_TAPS = (
    (2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9),
    (3, 10), (2, 3), (3, 4), (5, 6), (6, 7), (7, 8), (8, 9), (9, 10),
    (1, 4), (2, 5), (3, 6), (4, 7), (5, 8), (6, 9), (1, 3), (4, 6),
    (5, 7), (6, 8), (7, 9), (8, 10), (1, 6), (2, 7), (3, 8), (4, 9),
)

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# Samples and capture packing

def sample_value(code):
    return (1 - 2 * ((code >> 1) & 1)) * (1 + 2 * (code & 1))


def sample_code(in_phase, quadrature):
    return ((in_phase & 3) << 2) | (quadrature & 3)


def split_sample(code):
    return sample_value(code >> 2), sample_value(code & 3)


def pack_words(codes):
    codes = list(codes)
    words = []
    for start in range(0, len(codes), 8):
        word = 0
        for k, code in enumerate(codes[start:start + 8]):
            word |= (code & 0xF) << (4 * k)
        words.append(word)
    return words


def unpack_words(words):
    return [(word >> (4 * k)) & 0xF for word in words for k in range(8)]


def word_code(word):
    if word == 0:
        return WORD_FIRST
    if word in (511, 1534):
        return WORD_SPLIT
    if word == 1022:
        return WORD_BOUNDARY
    if word == SNAP_WORDS - 1:
        return WORD_LAST
    return WORD_NONE


# Gold code generator

def g1_step(state):
    feedback = ((state >> 2) ^ (state >> 9)) & 1
    return ((state << 1) & 0x3FF) | feedback


def g2_step(state):
    feedback = ((state >> 1) ^ (state >> 2) ^ (state >> 5) ^ (state >> 7) ^ (state >> 8) ^ (state >> 9)) & 1
    return ((state << 1) & 0x3FF) | feedback


def chip_bit(g1, g2, prn_index):
    tap_a, tap_b = G2_TAPS[prn_index]
    return ((g1 >> 9) ^ (g2 >> (tap_a - 1)) ^ (g2 >> (tap_b - 1))) & 1


def code_start_state(chips):
    g1 = 0x3FF
    g2 = 0x3FF
    for _ in range(chips):
        g1 = g1_step(g1)
        g2 = g2_step(g2)
    return g1, g2


_gold_cache = {}


def gold_code(prn_index):
    if prn_index not in _gold_cache:
        bits = np.zeros(CODE_LENGTH, dtype=np.int64)
        g1 = 0x3FF
        g2 = 0x3FF
        for chip in range(CODE_LENGTH):
            bits[chip] = chip_bit(g1, g2, prn_index)
            g1 = g1_step(g1)
            g2 = g2_step(g2)
        _gold_cache[prn_index] = bits
    return _gold_cache[prn_index]


def chip_sign(bit):
    return 1 - 2 * bit


# Hypothesis and slot words

def hypothesis_words(slot, prn_index, code_phase, frequency_offset):
    word0 = ((slot & 0xF) << 28) | ((prn_index & 0x1F) << 23) | (code_phase & 0x3FFFFF)
    return word0, frequency_offset & MASK32


def parse_hypothesis(word0, word1):
    return {
        "slot": (word0 >> 28) & 0xF,
        "prn_index": (word0 >> 23) & 0x1F,
        "code_phase": word0 & 0x3FFFFF,
        "frequency_offset": word1 & MASK32,
    }


def slot_words(prn_index, code_rate, doppler_centre):
    return ((prn_index & 0x1F) << 24) | (code_rate & MASK24), doppler_centre & MASK32


def parse_slot(word0, word1):
    return {
        "prn_index": (word0 >> 24) & 0x1F,
        "code_rate": word0 & MASK24,
        "doppler_centre": word1 & MASK32,
    }


def lane_frequency(slot_config, offset):
    return (slot_config["doppler_centre"] + offset) & MASK32


# Lane, word by word

def correlate_lane(snapshot, frequency, code_rate, prn_index, code_phase):
    """Runs one lane over a snapshot of 16,368 sample codes as the hardware steps it.

    Returns the coherent sums I_m and Q_m of the four milliseconds.
    """
    g1, g2 = code_start_state(code_phase >> 12)
    fraction = (code_phase & 0xFFF) << 12
    phase = 0
    frequency_top = frequency >> 20
    rate_top = code_rate >> 12
    sums_i = []
    sums_q = []
    running_i = 0
    running_q = 0

    for word in range(SNAP_WORDS):
        code = word_code(word)
        half_i = [0, 0]
        half_q = [0, 0]

        # wipe off and despread eight samples
        for k in range(8):
            index = (((phase >> 20) + k * frequency_top) & 0xFFF) >> 9
            offset = ((fraction >> 12) + k * rate_top) >> 12
            state1 = g1
            state2 = g2
            for _ in range(offset):
                state1 = g1_step(state1)
                state2 = g2_step(state2)
            chip = chip_sign(chip_bit(state1, state2, prn_index))
            in_phase, quadrature = split_sample(snapshot[8 * word + k])
            wiped_i = in_phase * COS_LEVELS[index] + quadrature * SIN_LEVELS[index]
            wiped_q = quadrature * COS_LEVELS[index] - in_phase * SIN_LEVELS[index]
            half_i[k >> 2] += chip * wiped_i
            half_q[k >> 2] += chip * wiped_q

        # accumulate by sideband code
        if code == WORD_FIRST:
            running_i = 0
            running_q = 0
        if code == WORD_SPLIT:
            sums_i.append(running_i + half_i[0])
            sums_q.append(running_q + half_q[0])
            running_i = half_i[1]
            running_q = half_q[1]
        elif code in (WORD_BOUNDARY, WORD_LAST):
            sums_i.append(running_i + half_i[0] + half_i[1])
            sums_q.append(running_q + half_q[0] + half_q[1])
            running_i = 0
            running_q = 0
        else:
            running_i += half_i[0] + half_i[1]
            running_q += half_q[0] + half_q[1]

        # advance both NCOs
        phase = (phase + 8 * frequency) & MASK32
        total = fraction + 8 * code_rate
        for _ in range(total >> 24):
            g1 = g1_step(g1)
            g2 = g2_step(g2)
        fraction = total & MASK24

    return sums_i, sums_q


# Lane, vectorized

def lane_replica(frequency, code_rate, prn_index, code_phase):
    """Returns chip x cos and chip x sin for each snapshot sample of one hypothesis."""
    word = np.arange(SNAP_WORDS, dtype=np.int64)[:, None]
    k = np.arange(8, dtype=np.int64)[None, :]

    # carrier phase index
    phase = (8 * word * frequency) & MASK32
    index = (((phase >> 20) + k * (frequency >> 20)) & 0xFFF) >> 9

    # chip index from the code NCO
    total = ((code_phase & 0xFFF) << 12) + 8 * code_rate * word
    chips = (code_phase >> 12) + (total >> 24)
    fraction = total & MASK24
    offset = ((fraction >> 12) + k * (code_rate >> 12)) >> 12
    chip_index = (chips + offset) % CODE_LENGTH
    chip = chip_sign(gold_code(prn_index)[chip_index])

    cosine = np.array(COS_LEVELS, dtype=np.int64)[index]
    sine = np.array(SIN_LEVELS, dtype=np.int64)[index]
    return (chip * cosine).reshape(-1), (chip * sine).reshape(-1)


def stream_values(codes):
    codes = np.asarray(codes, dtype=np.int64)
    in_phase = (1 - 2 * ((codes >> 3) & 1)) * (1 + 2 * ((codes >> 2) & 1))
    quadrature = (1 - 2 * ((codes >> 1) & 1)) * (1 + 2 * (codes & 1))
    return in_phase, quadrature


def millisecond_sums(stream, start_first, variants, replicas):
    """Coherent sums for snapshots stream[S .. S + 16367], S = start_first + v.

    replicas is a list of (chip x cos, chip x sin) pairs. Returns two arrays
    of shape (variants, hypotheses, 4) with I_m and Q_m.
    """
    in_phase, quadrature = stream_values(stream)
    stop = start_first + variants - 1 + SNAP_SAMPLES
    if start_first < 0 or stop > len(in_phase):
        raise ValueError("stream too short for the variant window")
    count = len(replicas)
    cos_matrix = np.stack([replica[0] for replica in replicas], axis=1).astype(np.float64)
    sin_matrix = np.stack([replica[1] for replica in replicas], axis=1).astype(np.float64)
    sums_i = np.zeros((variants, count, MILLISECONDS), dtype=np.int64)
    sums_q = np.zeros((variants, count, MILLISECONDS), dtype=np.int64)

    # Correlate with float64 matrix products, which are exact here because
    # every partial sum stays far below 2^53.
    for millisecond in range(MILLISECONDS):
        first = millisecond * MS_SAMPLES
        window_i = _windows(in_phase, start_first + first, variants)
        window_q = _windows(quadrature, start_first + first, variants)
        cos_part = cos_matrix[first:first + MS_SAMPLES]
        sin_part = sin_matrix[first:first + MS_SAMPLES]
        total_i = window_i @ cos_part + window_q @ sin_part
        total_q = window_q @ cos_part - window_i @ sin_part
        sums_i[:, :, millisecond] = np.rint(total_i).astype(np.int64)
        sums_q[:, :, millisecond] = np.rint(total_q).astype(np.int64)
    return sums_i, sums_q


def _windows(values, start, variants):
    segment = values[start:start + variants - 1 + MS_SAMPLES].astype(np.float64)
    return np.lib.stride_tricks.sliding_window_view(segment, MS_SAMPLES)


# Results entry

def energy_word(sums_i, sums_q):
    energy = sum(int(i) * int(i) + int(q) * int(q) for i, q in zip(sums_i, sums_q))
    return min(energy, MASK32)


def results_entry(sums_i, sums_q):
    last_i = saturate(int(sums_i[-1]), 16) & MASK16
    last_q = saturate(int(sums_q[-1]), 16) & MASK16
    return energy_word(sums_i, sums_q), (last_i << 16) | last_q


# Peak picking

def pick_peaks(hypotheses, energies):
    """Returns the index of each slot's peak hypothesis, or None.

    hypotheses holds parsed hypothesis words in table order. Slots above 11
    take no part, and of equal energies the lowest index wins.
    """
    peaks = [None] * SLOTS
    for index, hypothesis in enumerate(hypotheses):
        slot = hypothesis["slot"]
        if slot >= SLOTS:
            continue
        if peaks[slot] is None or energies[index] > energies[peaks[slot]]:
            peaks[slot] = index
    return peaks


def peak_record(hypothesis, slot_config, entry_word1):
    last_i = to_signed(entry_word1 >> 16, 16)
    last_q = to_signed(entry_word1, 16)
    return {
        "prn_index": slot_config["prn_index"],
        "code_phase": hypothesis["code_phase"],
        "code_rate": slot_config["code_rate"],
        "frequency": lane_frequency(slot_config, hypothesis["frequency_offset"]),
        "theta": cordic_theta(last_i, last_q),
    }


# Carrier phase of a peak

def cordic_theta(in_phase, quadrature):
    x = to_signed(in_phase, 20)
    y = to_signed(quadrature, 20)
    z = 0

    # fold the left half plane
    if x < 0:
        x = to_signed(-x, 20)
        y = to_signed(-y, 20)
        z = 0x8000

    # rotate towards the x axis
    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        x = to_signed(x, 20)
        y = to_signed(y, 20)
        z &= MASK16
    return z


# Propagation

def fold_mod_1023(value):
    """Reduces a non-negative integer modulo 1,023 by adding its 10-bit digits."""
    while value > 1023:
        folded = 0
        while value:
            folded += value & 0x3FF
            value >>= 10
        value = folded
    return 0 if value == 1023 else value


def propagate_code_phase(code_phase, code_rate, delta):
    advance = (delta * code_rate) >> 12
    chips = fold_mod_1023(advance >> 12)
    total = code_phase + (chips << 12) + (advance & 0xFFF)
    if total >= CODE_PHASE_MODULUS:
        total -= CODE_PHASE_MODULUS
    if total >= CODE_PHASE_MODULUS:
        total -= CODE_PHASE_MODULUS
    return total


def propagate_carrier_phase(theta, frequency, delta):
    return (((theta << 16) + delta * frequency) & MASK32) >> 16


def job_delta(start_count, epoch, expired=False):
    """Returns the delta that a strobe job registers. Expired peaks set bit 24."""
    delta = (epoch - start_count) & MASK32
    return delta | PROPAGATION_LIMIT if expired else delta


def slot_record(slot, peak, delta, epoch):
    return {
        "slot": slot,
        "status": RSD_OK,
        "prn_index": peak["prn_index"],
        "code_phase": propagate_code_phase(peak["code_phase"], peak["code_rate"], delta),
        "carrier_phase": propagate_carrier_phase(peak["theta"], peak["frequency"], delta),
        "frequency": peak["frequency"],
        "epoch": epoch & MASK32,
    }


def propagate(peaks, start_count, epoch, expired=False):
    """Returns the reseed records for an epoch, as the link sends them.

    peaks is a list of twelve peak records or None. expired is the peaks' flag
    at the strobe, which the release 1.0 RTL does not have.
    """
    return Job(peaks, epoch, job_delta(start_count, epoch, expired)).records()


class Job:
    """Reseed records of one strobe, issued one at a time from what the strobe registered."""

    def __init__(self, peaks, epoch, delta):
        self.peaks = list(peaks)
        self.epoch = epoch & MASK32
        self.delta = delta
        self.remaining = [slot for slot in range(SLOTS) if self.peaks[slot] is not None]
        self.single = None
        if not self.remaining:
            self.single = RSD_NO_PEAK
        elif delta >= PROPAGATION_LIMIT:
            self.single = RSD_RANGE
        self.done = False

    def next_record(self):
        if self.done:
            return None
        if self.single is not None:
            self.done = True
            return {"slot": 15, "status": self.single, "epoch": self.epoch}
        slot = self.remaining.pop(0)
        self.done = not self.remaining
        return slot_record(slot, self.peaks[slot], self.delta, self.epoch)

    def records(self):
        records = []
        record = self.next_record()
        while record is not None:
            records.append(record)
            record = self.next_record()
        return records


def reseed_beats(record):
    beat0 = (1 << 60) | ((record["slot"] & 0xF) << 56) | ((record["status"] & 0xF) << 52)
    beat0 |= (record.get("prn_index", 0) & 0x1F) << 47
    beat0 |= (record.get("code_phase", 0) & 0x3FFFFF) << 22
    beat0 |= record.get("carrier_phase", 0) & MASK16
    beat1 = ((record.get("frequency", 0) & MASK32) << 32) | (record["epoch"] & MASK32)
    return beat0, beat1


# Peak expiry

class PeakState:
    """Snapshot, staged and live peaks with their start counts and expiry flags.

    The state moves one core clock edge at a time through edge(), and over long
    spans through run() and stop_clock(). count is the 32-bit sample count that
    the core sees. With expiry=False it models the release 1.0 RTL, which has
    no flags.
    """

    def __init__(self, expiry=True, count=0):
        self.expiry = expiry
        self.count = count & MASK32
        self.core_reset()

    def core_reset(self):
        self.snapshot_start = 0
        self.snapshot_expired = False
        self.staged_peaks = [None] * SLOTS
        self.staged_start = 0
        self.staged_expired = False
        self.publish_pending = False
        self.live_peaks = [None] * SLOTS
        self.live_start = 0
        self.expired = False

    def snapshot_age(self):
        return (self.count - self.snapshot_start) & MASK32

    def live_age(self):
        return (self.count - self.live_start) & MASK32

    def edge(self, capture=None, commit=None, publish=False, fault=False):
        """One core clock edge at the current count.

        capture is the start count of a capture whose completion is seen at this
        edge, commit the twelve peaks of a search that commits at it. Every new
        value is formed from the values before the edge, as registers do.
        """
        snapshot_expired = self.snapshot_expired
        expired = self.expired
        publish_now = publish and self.publish_pending

        # A completed capture clears the snapshot flag ahead of its age
        if capture is not None:
            snapshot_expired = False
        elif self.expiry and self.snapshot_age() >= PROPAGATION_LIMIT:
            snapshot_expired = True

        # Clear the peaks' flag on a sample fault, load it at publish, else age it
        if fault:
            expired = False
        elif publish_now:
            expired = self.staged_expired
        elif self.expiry and self.live_age() >= PROPAGATION_LIMIT:
            expired = True

        # Stage a committed search with the snapshot's start and flag
        if commit is not None:
            self.staged_peaks = list(commit)
            self.staged_start = self.snapshot_start
            self.staged_expired = self.snapshot_expired
            self.publish_pending = True
        elif publish:
            self.publish_pending = False
        if fault:
            self.staged_peaks = [None] * SLOTS

        # Publish the staged peaks, unless a sample fault drops the live ones
        if fault:
            self.live_peaks = [None] * SLOTS
        elif publish_now:
            self.live_peaks = list(self.staged_peaks)
            self.live_start = self.staged_start

        if capture is not None:
            self.snapshot_start = capture & MASK32
        self.snapshot_expired = snapshot_expired
        self.expired = expired

    def capture(self, start=None):
        """Completes a capture whose first sample has the given count, by default the current one."""
        self.edge(capture=self.count if start is None else start)

    def search(self, peaks):
        """Commits a search's peaks and publishes them at the next edge."""
        self.edge(commit=peaks)
        self.edge(publish=True)

    def run(self, samples=0):
        """Runs the core clock while the count moves on by the given number of samples.

        The count moves by one about every 18.3 core cycles, so the comparisons
        see every count on the way, the current one included.
        """
        if self.expiry:
            if self.snapshot_age() + samples >= PROPAGATION_LIMIT:
                self.snapshot_expired = True
            if self.live_age() + samples >= PROPAGATION_LIMIT:
                self.expired = True
        self.count = (self.count + samples) & MASK32

    def stop_clock(self, samples):
        """Moves the count on with the core clock stopped, so nothing is compared."""
        self.count = (self.count + samples) & MASK32

    def strobe(self):
        """Starts a job at the current count. It takes the peaks' flag at the strobe, with its delta."""
        job = Job(self.live_peaks, self.count, job_delta(self.live_start, self.count, self.expired))
        self.edge()
        return job


# Search

def search(stream, start_first, variants, table, slot_table, count):
    """Runs a search of hypotheses 0 to count-1 for every start count in a window.

    table holds the 256 hypothesis words and slot_table the 24 slot words.
    Returns per variant the results entries and the twelve peak records.
    """
    hypotheses = [parse_hypothesis(table[2 * i], table[2 * i + 1]) for i in range(count)]
    slots = [parse_slot(slot_table[2 * s], slot_table[2 * s + 1]) for s in range(SLOTS)]
    replicas = []
    for hypothesis in hypotheses:
        config = slots[hypothesis["slot"]] if hypothesis["slot"] < SLOTS else None
        if config is None:
            raise ValueError("a hypothesis above slot 11 has no code rate or Doppler centre")
        frequency = lane_frequency(config, hypothesis["frequency_offset"])
        replicas.append(lane_replica(frequency, config["code_rate"], hypothesis["prn_index"],
                                     hypothesis["code_phase"]))
    sums_i, sums_q = millisecond_sums(stream, start_first, variants, replicas)

    outcomes = []
    for variant in range(variants):
        entries = [results_entry(sums_i[variant, i], sums_q[variant, i]) for i in range(count)]
        energies = [entry[0] for entry in entries]
        peaks = []
        for slot, index in enumerate(pick_peaks(hypotheses, energies)):
            if index is None:
                peaks.append(None)
            else:
                peaks.append(peak_record(hypotheses[index], slots[slot], entries[index][1]))
        outcomes.append({"entries": entries, "peaks": peaks,
                         "sums_i": sums_i[variant], "sums_q": sums_q[variant]})
    return outcomes
