from collections import deque

# SIZES AND LIMITS
LANES = 4
LANE_SAMPLES = 8
SAMPLE_BITS = 6
GROUP_SAMPLES = LANES * LANE_SAMPLES
BUFFER_WORDS = 64
HOLD_LIMIT = 28

WINDOW_WORDS = 512
WINDOW_SYMBOLS = WINDOW_WORDS * GROUP_SAMPLES
BIT_WORDS = WINDOW_SYMBOLS // 64
BLOCK_SYMBOLS = 64
BLOCKS = WINDOW_SYMBOLS // BLOCK_SYMBOLS

TAPS = 16
TAP_BITS = 10
TAP_MIN = -512
TAP_MAX = 511
Q_MIN = -8192
Q_MAX = 8191
GRADIENT_MIN = -(1 << 23)
GRADIENT_MAX = (1 << 23) - 1
COUNT_MAX = 65535
ONUS = 256

# REGISTER RESET VALUES
DEFAULT_TAPS = (256,) + (0,) * (TAPS - 1)
DEFAULT_AMPLITUDE = 0x1000
DEFAULT_STEP = 6
DEFAULT_CURSOR_DELAY = 0


def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# PACKING
def pack_taps(taps):
    value = 0
    for k, tap in enumerate(taps):
        value |= (tap & 0x3FF) << (TAP_BITS * k)
    return value


def unpack_taps(value):
    return [to_signed(value >> (TAP_BITS * k), TAP_BITS) for k in range(TAPS)]


def pack_entry(taps, count):
    return pack_taps(taps) | (count << 160)


def unpack_entry(value):
    return unpack_taps(value), (value >> 160) & 0xFFFF


def pack_word(samples):
    value = 0
    for i, sample in enumerate(samples):
        value |= (sample & 0x3F) << (SAMPLE_BITS * i)
    return value


def unpack_word(value, count=GROUP_SAMPLES):
    return [to_signed(value >> (SAMPLE_BITS * i), SAMPLE_BITS) for i in range(count)]


def window_samples(words):
    samples = []
    for word in words:
        samples.extend(unpack_word(word))
    return samples


def window_words(samples):
    return [pack_word(samples[r:r + GROUP_SAMPLES]) for r in range(0, len(samples), GROUP_SAMPLES)]


def pack_bits(bits):
    words = []
    for a in range(0, len(bits), 64):
        value = 0
        for i, bit in enumerate(bits[a:a + 64]):
            value |= (bit & 1) << i
        words.append(value)
    return words


def unpack_bits(words):
    return [(word >> i) & 1 for word in words for i in range(64)]


# DESKEW
# Time advances in lane words. Every lane writes its next word in the same step,
# and the core then does all the reads and discards it can, because it runs
# faster than the lanes. A skew shows up only as the extra words in front of a
# lane's stream. When four held markers meet a held lane over the limit in the
# same step, the lock wins.

def _search(buffers, aligned):
    while True:
        for buffer in buffers:
            while buffer and not buffer[0][0]:
                buffer.popleft()

        if all(buffers):
            aligned.append((1, _group_data([buffer.popleft() for buffer in buffers])))
            return True

        if not any(len(buffer) > HOLD_LIMIT for buffer in buffers):
            return False

        # search restart
        for buffer in buffers:
            if buffer:
                buffer.popleft()


def _read_locked(buffers, aligned):
    while all(buffers):
        group = [buffer.popleft() for buffer in buffers]
        markers = sum(marker for marker, _ in group)
        if markers not in (0, LANES):
            return False
        aligned.append((int(markers == LANES), _group_data(group)))
    return True


def _group_data(group):
    value = 0
    for lane, (_, data) in enumerate(group):
        value |= (data & ((1 << 48) - 1)) << (48 * lane)
    return value


def deskew(lane_streams, stats=None):
    buffers = [deque() for _ in range(LANES)]
    aligned = []
    locked = False
    losses = 0
    overflows = [0] * LANES
    steps = max(len(stream) for stream in lane_streams)

    for t in range(steps):
        for lane, stream in enumerate(lane_streams):
            if t >= len(stream):
                continue
            if len(buffers[lane]) == BUFFER_WORDS:
                overflows[lane] += 1
                if locked:
                    locked = False
                    losses += 1
                continue
            buffers[lane].append(stream[t])

        while True:
            if locked:
                locked = _read_locked(buffers, aligned)
                if locked:
                    break
                losses += 1
            locked = _search(buffers, aligned)
            if not locked:
                break

    if stats is not None:
        stats["lock_losses"] = losses
        stats["overflows"] = overflows
        stats["locked"] = locked
    return aligned


# CAPTURE
def capture(aligned_words, marker_index):
    marker, _ = aligned_words[marker_index]
    if not marker:
        raise ValueError("capture must start on a marker word")
    burst = aligned_words[marker_index:marker_index + WINDOW_WORDS]
    if len(burst) < WINDOW_WORDS:
        return None
    if any(marker for marker, _ in burst[1:]):
        return None
    return [data for _, data in burst]


# LMS ENGINE
def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def quantize_error(error):
    return clamp(error >> 4, Q_MIN, Q_MAX)


def update_taps(taps, gradient, step, clamps=None):
    shift = 8 + step
    updated = []
    for tap, g in zip(taps, gradient):
        raw = tap - round_shift(g, shift)
        if clamps is not None:
            clamps[0] += raw < TAP_MIN
            clamps[1] += raw > TAP_MAX
        updated.append(clamp(raw, TAP_MIN, TAP_MAX))
    return updated


def block_gradient(padded, bits, taps, block, amplitude, cursor_delay, stats=None):
    # padded holds TAPS - 1 zeros ahead of sample 0
    reversed_taps = taps[::-1]
    first = block * BLOCK_SYMBOLS
    errors = []
    for n in range(first, first + BLOCK_SYMBOLS):
        if n < cursor_delay:
            errors.append(0)
            continue
        y = sum(p * x for p, x in zip(reversed_taps, padded[n:n + TAPS]))
        if bits[n - cursor_delay]:
            errors.append(y - amplitude)
        else:
            errors.append(y + amplitude)
    q = [quantize_error(e) for e in errors]

    gradient = []
    saturating = []
    for k in range(TAPS):
        start = first + TAPS - 1 - k
        column = padded[start:start + BLOCK_SYMBOLS]
        gradient.append(sum(a * b for a, b in zip(q, column)))

        # what an accumulator that saturates on every symbol would hold
        if stats is not None:
            running = 0
            for a, b in zip(q, column):
                running = clamp(running + a * b, GRADIENT_MIN, GRADIENT_MAX)
            saturating.append(running)

    if stats is not None:
        stats["error_power"] = sum(e * e for e in errors) / BLOCK_SYMBOLS
        stats["q_low"] = sum(e >> 4 < Q_MIN for e in errors)
        stats["q_high"] = sum(e >> 4 > Q_MAX for e in errors)
        stats["gradient_low"] = sum(g < GRADIENT_MIN for g in gradient)
        stats["gradient_high"] = sum(g > GRADIENT_MAX for g in gradient)
    gradient = [clamp(g, GRADIENT_MIN, GRADIENT_MAX) for g in gradient]
    if stats is not None:
        stats["saturating_gradient"] = saturating
        stats["excursions"] = sum(a != b for a, b in zip(gradient, saturating))
    return gradient


def replay(samples, bits, start_a, start_b, count, amplitude, step, cursor_delay, stats=None):
    if len(samples) != WINDOW_SYMBOLS or len(bits) != WINDOW_SYMBOLS:
        raise ValueError("a window holds 16384 samples and 16384 bits")
    if not (0 <= amplitude <= 0xFFFF and 0 <= step <= 15 and 0 <= cursor_delay <= 15):
        raise ValueError("register value out of range")
    for taps in (start_a, start_b):
        if len(taps) != TAPS or not all(TAP_MIN <= tap <= TAP_MAX for tap in taps):
            raise ValueError("start taps out of range")

    padded = [0] * (TAPS - 1) + list(samples)
    tap_sets = [list(start_a), list(start_b)]
    for j in range(BLOCKS):
        block_stats = None if stats is None else {"block": j, "taps": tap_sets[j]}
        gradient = block_gradient(padded, bits, tap_sets[j], j, amplitude, cursor_delay, block_stats)
        clamps = [0, 0]
        tap_sets.append(update_taps(tap_sets[j + 1], gradient, step, clamps))
        if stats is not None:
            block_stats["gradient"] = gradient
            block_stats["clamp_low"], block_stats["clamp_high"] = clamps
            stats.append(block_stats)

    return tap_sets[BLOCKS], tap_sets[BLOCKS + 1], min(count + 1, COUNT_MAX)


# TAP CACHE
class TapCache:
    def __init__(self, default_taps=DEFAULT_TAPS):
        self.default_taps = list(default_taps)
        self.reset()

    def reset(self):
        self.valid = [False] * ONUS
        self.entries = [None] * ONUS  # SRAM content is unknown after power-up
        self.chain = None             # (onu, P[256], P[257], count) of the last window
        self.host_change = False

    def read(self, onu):
        if self.valid[onu]:
            taps, count = self.entries[onu]
            return list(taps), count
        return list(self.default_taps), 0

    def commit(self, onu, taps, count):
        self.entries[onu] = (list(taps), count)
        self.valid[onu] = True
        self.host_change = True

    def invalidate(self, onu):
        self.valid[onu] = False
        self.host_change = True

    def start(self, onu):
        if self.chain is not None and self.chain[0] == onu and not self.host_change:
            _, start_a, start_b, count = self.chain
            chained = True
        else:
            taps, count = self.read(onu)
            start_a = start_b = taps
            chained = False
        self.host_change = False
        return list(start_a), list(start_b), count, chained

    def write_back(self, onu, taps_256, taps_257, count):
        self.entries[onu] = (list(taps_257), count)
        self.valid[onu] = True
        self.chain = (onu, list(taps_256), list(taps_257), count)

    def train(self, onu, samples, bits, amplitude=DEFAULT_AMPLITUDE, step=DEFAULT_STEP,
              cursor_delay=DEFAULT_CURSOR_DELAY, stats=None):
        start_a, start_b, count, chained = self.start(onu)
        taps_256, taps_257, count = replay(samples, bits, start_a, start_b, count,
                                           amplitude, step, cursor_delay, stats)
        self.write_back(onu, taps_256, taps_257, count)
        return taps_257, count, chained
