#!/usr/bin/env python3
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import eqt_model as model

DEFAULT = list(model.DEFAULT_TAPS)
ONES = [1] * model.WINDOW_SYMBOLS
ZEROS = [0] * model.WINDOW_SYMBOLS
results = []


def check(name, got, expected):
    passed = got == expected
    results.append(passed)
    if not passed:
        print(f"FAIL {name}: got {got}, expected {expected}")


def window(points):
    samples = [0] * model.WINDOW_SYMBOLS
    for n, value in points.items():
        samples[n] = value
    return samples


# ONE BLOCK BY HAND
# x[0] = 10, x[1] = -3, default taps, A = 4096, every bit 1, step 0 (s = 8).
# q[0] = floor(-1536 / 16) = -96, q[1] = floor(-4864 / 16) = -304, q[2..63] = -256.
# G[0] = -960 + 912 = -48, G[1] = -3040 + 768 = -2272, G[2..15] = -2560 + 768 = -1792.
# P[2] = 256 - floor(80 / 256), -floor(-2144 / 256), -floor(-1664 / 256) = 256, 9, 7.
# Every later block sees only zero samples, so G = 0 and the taps stay.
samples = window({0: 10, 1: -3})
taps_256, taps_257, count = model.replay(samples, ONES, DEFAULT, DEFAULT, 0, 0x1000, 0, 0)
check("one block P[257]", taps_257, [256, 9] + [7] * 14)
check("one block P[256]", taps_256, [256, 9] + [7] * 14)
check("one block count", count, 1)

# TWO BLOCKS, UPDATE LATENCY
# x[0] = x[64] = 10, P[0] tap 0 = 256, P[1] tap 0 = 128, step 0.
# Block 0 with P[0]: q[0] = -96, so G[0] = -960, -2560 x 15.
# Block 1 with P[1]: y[64] = 1280, q[64] = -176, so G[1] = -1760, -2560 x 15.
# P[2] = upd(P[1], G[0]) = 128 + 4, 0 + 10.  P[3] = upd(P[2], G[1]) = 132 + 7, 10 + 10.
samples = window({0: 10, 64: 10})
start_b = [128] + [0] * 15
taps_256, taps_257, count = model.replay(samples, ONES, DEFAULT, start_b, 41, 0x1000, 0, 0)
check("two blocks P[257]", taps_257, [139] + [20] * 15)
check("two blocks count", count, 42)

# CURSOR DELAY
# x[0] = 10, D = 2, every bit 0, so e[n] = y[n] + A from n = 2 on and e[0] = e[1] = 0.
# q[2..63] = 256 and G = 0, 0, 2560 x 14, so taps 2 to 15 become -floor(2688 / 256) = -10.
samples = window({0: 10})
taps_256, taps_257, count = model.replay(samples, ZEROS, DEFAULT, DEFAULT, 0, 0x1000, 0, 2)
check("cursor delay P[257]", taps_257, [256, 0] + [-10] * 14)

# ROUNDING OF THE UPDATE
check("round -128", model.round_shift(-128, 8), 0)
check("round -129", model.round_shift(-129, 8), -1)
check("round -384", model.round_shift(-384, 8), -1)
check("round -385", model.round_shift(-385, 8), -2)
check("round 127", model.round_shift(127, 8), 0)
check("round 128", model.round_shift(128, 8), 1)
check("round -2^23 at s = 23", model.round_shift(model.GRADIENT_MIN, 23), -1)
check("round 2^23 - 1 at s = 23", model.round_shift(model.GRADIENT_MAX, 23), 1)

# CLAMP EDGES
check("q edges", [model.quantize_error(e) for e in (131055, 131056, 131072, -16, -17, -131072, -131073)],
      [8190, 8191, 8191, -1, -2, -8192, -8192])
check("tap edges", model.update_taps([511, -512, 500, -500], [-256, 256, -2816, 2944], 0),
      [511, -512, 511, -512])

# Full-scale samples against full-scale taps: every sum has at least 48 terms of
# 8191 x 31, which is more than 2^23.
padded = [0] * 15 + [31] * 64
check("gradient high", model.block_gradient(padded, ONES, [511] * 16, 0, 0, 0), [model.GRADIENT_MAX] * 16)
check("gradient low", model.block_gradient(padded, ONES, [-512] * 16, 0, 0, 0), [model.GRADIENT_MIN] * 16)

# Only the finished sum is clamped. In block 1 with taps 511 and A = 0, symbols
# 64 to 96 add 33 x (-8192 x -32) = 8650752, past 2^23, and symbols 97 and 98
# (x = 31, q still -8192) take 2 x 253952 off, so G[0] = 8142848. An accumulator
# that saturated on the way would end at 7880703.
padded = [0] * 15 + [-32] * 97 + [31] * 2 + [0] * 29
check("gradient clamped at the end", model.block_gradient(padded, ONES, [511] * 16, 1, 0, 0)[0], 8142848)

# CHAIN RULE
# With x[16383] = 10 and step 0 only block 255 moves the taps: P[256] is the
# start and P[257] tap 0 is 256 - floor((-960 + 128) / 256) = 260.
tail = window({16383: 10})


def train(cache, onu):
    return cache.train(onu, tail, ONES, step=0)


cache = model.TapCache()
taps, count, chained = train(cache, 5)
check("first window", (taps, count, chained), ([260] + [0] * 15, 1, False))
check("chain start", cache.start(5), (DEFAULT, [260] + [0] * 15, 1, True))

cache = model.TapCache()
train(cache, 5)
train(cache, 5)
check("chained count", cache.read(5)[1], 2)
train(cache, 9)
check("other ONU between", cache.start(5)[2:], (2, False))

cache = model.TapCache()
train(cache, 5)
cache.commit(7, DEFAULT, 3)
check("commit breaks chain", cache.start(5), ([260] + [0] * 15, [260] + [0] * 15, 1, False))

cache = model.TapCache()
train(cache, 5)
cache.invalidate(5)
check("invalidate breaks chain", cache.start(5), (DEFAULT, DEFAULT, 0, False))

cache = model.TapCache()
train(cache, 5)
cache.reset()
check("reset breaks chain", cache.start(5)[3], False)

cache = model.TapCache()
cache.commit(3, DEFAULT, model.COUNT_MAX)
check("count held", train(cache, 3)[1], model.COUNT_MAX)


# DESKEW
def lane_streams(skews, groups):
    streams = []
    for lane, skew in enumerate(skews):
        stream = [(0, 0xA00 + lane)] * skew + [(0, 0xB00 + lane)] * 5
        stream += [(int(g == 0), (g << 8) | lane) for g in range(groups)]
        streams.append(stream)
    return streams


def group_word(g):
    return sum(((g << 8) | lane) << (48 * lane) for lane in range(model.LANES))


aligned = model.deskew(lane_streams((0, 16, 8, 24), 40))
check("skew 24 locks", [marker for marker, _ in aligned], [1] + [0] * 39)
check("skew 24 data", [data for _, data in aligned], [group_word(g) for g in range(40)])
check("skew 30 never locks", model.deskew(lane_streams((0, 20, 10, 30), 40)), [])
check("skew 28 locks", len(model.deskew(lane_streams((0, 28, 0, 0), 40))), 40)
check("skew 29 restarts", len(model.deskew(lane_streams((0, 29, 0, 0), 40))), 0)

streams = lane_streams((0, 3, 6, 9), 40)
streams[2][6 + 5 + 10] = (1, streams[2][6 + 5 + 10][1])
stats = {}
aligned = model.deskew(streams, stats)
check("partial marker drops lock", (len(aligned), stats["lock_losses"]), (10, 1))

# CAPTURE
aligned = [(1, 7)] + [(0, n) for n in range(1, 600)]
check("capture", model.capture(aligned, 0), [7] + list(range(1, 512)))
aligned[511] = (1, 511)
check("capture abandoned at word 511", model.capture(aligned, 0), None)

# PACKING
check("sample order", model.window_words([-1, 1] + [0] * 30), [0x7F])
check("tap order", model.pack_taps([256, -1] + [0] * 14), 0x100 | (0x3FF << 10))

failed = results.count(False)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
