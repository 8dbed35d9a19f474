#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import eqt_model as model
from make_cases import nrz_channel, random_taps, saturate_coverage, saturate_window

COMMIT = 1
INVALIDATE = 2

# WINDOWS
# gap: idle cycles from the bank's release to its refill, change: cycles from the
# window's first row read to an AHB tap command (0 = none). A command that names
# the ONU of the next window must come before that window is accepted, because the
# engine reads the start taps at the accept. Window 8 waits 3000 cycles for this.
WINDOWS = [
    dict(onu=5, bank=0, amplitude=0x1000, step=6, delay=0, gap=0, kind="channel"),
    dict(onu=9, bank=1, amplitude=0x1000, step=3, delay=0, gap=0, kind="channel"),
    dict(onu=9, bank=0, amplitude=0x0C00, step=2, delay=1, gap=200, kind="channel",
         change=2000, op=COMMIT, change_onu=77),
    dict(onu=9, bank=1, amplitude=0x2345, step=3, delay=15, gap=100, kind="random"),
    dict(onu=33, bank=0, amplitude=0x6000, step=5, delay=3, gap=100, kind="saturate"),
    dict(onu=77, bank=1, amplitude=0x1000, step=3, delay=0, gap=20000, kind="channel"),
    dict(onu=77, bank=0, amplitude=0x1234, step=2, delay=7, gap=50, kind="channel",
         change=1500, op=INVALIDATE, change_onu=77),
    dict(onu=77, bank=1, amplitude=0x0400, step=2, delay=9, gap=0, kind="random",
         change=900, op=INVALIDATE, change_onu=200),
    dict(onu=200, bank=0, amplitude=0xFFFF, step=15, delay=4, gap=3000, kind="saturate"),
    dict(onu=5, bank=1, amplitude=0x0100, step=0, delay=12, gap=70000, kind="random"),
    dict(onu=5, bank=0, amplitude=0x0A00, step=8, delay=6, gap=0, kind="channel"),
]

# A window refilled this soon after its bank is released is accepted early
# enough to start back to back, unless its chain is broken
SHORT_GAP = 200


def window_data(rng, kind):
    bits = [rng.getrandbits(1) for _ in range(model.WINDOW_SYMBOLS)]
    if kind == "channel":
        samples = nrz_channel(rng, bits, (14.0, 5.0, -2.0, 1.0), 0, 1.5)
    elif kind == "saturate":
        samples = saturate_window(rng)
    else:
        samples = [rng.randint(-32, 31) for _ in range(model.WINDOW_SYMBOLS)]
    return samples, bits


def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(0x1D10)

    # CACHE BEFORE THE FIRST WINDOW
    default_taps = random_taps(rng, 300)
    cache = model.TapCache(default_taps)
    preload = {
        5: (random_taps(rng, 511), 100),
        33: ([model.TAP_MAX] * model.TAPS, model.COUNT_MAX),
        77: (random_taps(rng, 511), 3),
        200: (random_taps(rng, 200), 41),
    }
    for onu, (taps, count) in preload.items():
        cache.commit(onu, taps, count)
    cache_words = [model.pack_entry(*preload[onu]) if onu in preload else 0 for onu in range(model.ONUS)]

    # REFERENCE
    rows, words, changes, expected = [], [], [], []
    for index, window in enumerate(WINDOWS):
        samples, bits = window_data(rng, window["kind"])
        rows += model.window_words(samples)
        words += model.pack_bits(bits)

        chain = cache.chain
        start_a, start_b, count, chained = cache.start(window["onu"])
        change_data = 0
        if window.get("op") == COMMIT:
            taps = random_taps(rng, 100)
            change_count = rng.randint(0, 0xFFFF)
            cache.commit(window["change_onu"], taps, change_count)
            change_data = model.pack_entry(taps, change_count)
        elif window.get("op") == INVALIDATE:
            cache.invalidate(window["change_onu"])
        changes.append(change_data)

        stats = []
        taps_256, taps_257, count = model.replay(samples, bits, start_a, start_b, count, window["amplitude"],
                                                 window["step"], window["delay"], stats)
        cache.write_back(window["onu"], taps_256, taps_257, count)
        # A chain taken in place of a cache read, or the reverse, must show in the entry
        if chain is not None and chain[0] == window["onu"]:
            other = (chain[2], chain[2]) if chained else (chain[1], chain[2])
            wrong = model.replay(samples, bits, *other, count, window["amplitude"], window["step"], window["delay"])
            if wrong[1] == taps_257:
                raise RuntimeError(f"window {index} does not tell a chain from a cache read")

        broken = index > 0 and WINDOWS[index - 1]["onu"] == window["onu"] and not chained
        back_to_back = index > 0 and window["gap"] <= SHORT_GAP and not broken
        expected.append((window["onu"], model.pack_entry(taps_257, count), int(back_to_back)))

        rails = ", ".join(f"{key} {value}" for key, value in saturate_coverage(stats).items())
        print(f"window {index}: ONU {window['onu']}, {'chained' if chained else 'cache read'}, "
              f"count {count}, {rails}")

    # FILES FOR THE BENCH
    out = args.out
    write_hex(out / "rows.hex", rows, 48)
    write_hex(out / "words.hex", words, 16)
    write_hex(out / "default.hex", [model.pack_taps(default_taps)], 40)
    write_hex(out / "cache.hex", cache_words, 48)
    write_hex(out / "cache_valid.hex", [int(onu in preload) for onu in range(model.ONUS)], 1)
    fields = ("onu", "bank", "amplitude", "step", "delay", "gap", "change", "op", "change_onu")
    digits = (2, 1, 4, 1, 1, 6, 6, 1, 2)
    for field, width in zip(fields, digits):
        write_hex(out / f"{field}.hex", [window.get(field, 0) for window in WINDOWS], width)
    write_hex(out / "change_data.hex", changes, 48)
    lines = [f"{onu:02x} {entry:048x} {back_to_back}\n" for onu, entry, back_to_back in expected]
    (out / "expected.txt").write_text("".join(lines))


if __name__ == "__main__":
    main()
