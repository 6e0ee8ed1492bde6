#!/usr/bin/env python3
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from lsa_model import (  # noqa: E402
    Block, LANES, LINE_WORDS, calibration_address, calibration_word, make_tag, pack_header, swath_words,
)

SEED = 20240611
MAP_SHIFT = 9
LINETIMES = 10
ROWS_USED = (3, 17, 29)
CALIBRATED = (0, 1, 24, 25, 32, 40, 63)
CODES = 8
MAGIC = 0x4C53_4156_0000_0001
END = 0x4C53_4156_0000_00FF
OUTPUT = Path(__file__).with_name("lsa_directed.hex")


def build(rng):
    # Calibration of a few columns only, since every write costs simulated time: identity where the rows are
    # identified and where the sums saturate, gain and offset limits in column 32, random in 40 and 63.
    # Pixels of the other columns are zero, which corrects to zero whatever the calibration.
    calibration = []
    for lane in range(LANES):
        words = {}
        for pixel in range(4):
            for column in CALIBRATED:
                if column in (0, 1, 24, 25):
                    word = calibration_word(0, 16384)
                elif column == 32:
                    word = calibration_word(0, 65535) if pixel % 2 == 0 else calibration_word(4000, 16384)
                else:
                    word = calibration_word(rng.randrange(512), rng.randrange(8192, 40000))
                words[calibration_address(pixel, column)] = word
        calibration.append(words)

    # Region table: code 0 is unity, code 1 the worked saturation case, codes 2 and 3 pass lane 0 or lane 1 alone
    alone = [[2048 if sector == lane else 0 for sector in range(LANES)] for lane in range(2)]
    weights = [[2048] * LANES, [2735] * LANES] + alone
    weights += [[rng.randrange(4096) for _ in range(LANES)] for _ in range(CODES - len(weights))]

    # Map rows: words 0 and 1 show lane 0 and lane 1 alone, words 24 to 31 at code 1, the rest random
    entries = {}
    for row in ROWS_USED:
        for entry in range(8):
            codes = []
            for byte in range(8):
                if entry == 0:
                    codes.append(2 + byte % 2)
                elif entry == 3:
                    codes.append(1)
                else:
                    codes.append(rng.randrange(CODES))
            entries[row * 8 + entry] = sum(code << (8 * byte) for byte, code in enumerate(codes))

    positions = []
    for t in range(LINETIMES):
        row = ROWS_USED[t % len(ROWS_USED)]
        value = rng.getrandbits(32) & ~(0x1F << MAP_SHIFT)
        positions.append(value | (row << MAP_SHIFT))

    noise = {}

    def pixel(lane, t, row, column, i):
        if column not in CALIBRATED:
            return 0
        if column < 2:
            return (1 << row) | (((t - row) % 8) << 8) | ((lane & 1) << 11)
        if column in (24, 25):
            return 4095 if lane < 6 else 0
        key = (lane, t, row, column, i)
        if key not in noise:
            noise[key] = 4095 if rng.randrange(8) == 0 else rng.randrange(4096)
        return noise[key]

    streams = [list(swath_words(LINETIMES, lambda t, r, c, i, lane=lane: pixel(lane, t, r, c, i))) for lane in range(LANES)]
    return calibration, weights, entries, positions, streams


def expected_lines(calibration, weights, entries, positions, streams):
    full = []
    for lane in range(LANES):
        words = [calibration_word(0, 16384)] * 256
        for address, word in calibration[lane].items():
            words[address] = word
        full.append(words)
    block = Block(regions=CODES, calibration=full)
    for entry, value in entries.items():
        block.recipe.write_map(entry, value)
    for code in range(CODES):
        for sector in range(LANES):
            block.recipe.write_weight(code, sector, weights[code][sector])
    block.recipe.swap()
    block.map_shift = MAP_SHIFT
    block.set_lane_enable(0xFF)

    lines = []
    words = [[None] * LANES] + [[streams[lane][n] for lane in range(LANES)] for n in range(LINETIMES * LINE_WORDS)]
    words += [[None] * LANES]
    for step in words:
        block.step(step)
        waiting = block.lanes[0].committed
        if waiting is not None:
            t = waiting.source[2]
            result = block.start(positions[t])
            assert not isinstance(result, str), result
            assert result.header == pack_header(positions[t], len(lines), make_tag(1, t))
            lines.append(result)
    assert len(lines) == LINETIMES - 7
    return lines


def render():
    rng = random.Random(SEED)
    calibration, weights, entries, positions, streams = build(rng)
    lines = expected_lines(calibration, weights, entries, positions, streams)

    count = sum(len(words) for words in calibration)
    out = [MAGIC, MAP_SHIFT, LINETIMES, len(lines), len(entries), CODES, count]
    for lane in range(LANES):
        for address, word in sorted(calibration[lane].items()):
            out += [(lane << 8) | address, word]
    for entry, value in sorted(entries.items()):
        out += [entry, value]
    for code in range(CODES):
        out += weights[code]
    out += positions
    for lane in range(LANES):
        for valid, sol, word in streams[lane]:
            assert valid
            out.append((int(sol) << 48) | word)
    for line in lines:
        out.append(line.header)
        out += line.beats
    out.append(END)

    assert len(out) <= 60000
    text = ["// Generated by tests/cases/gen_lsa_directed.py from model/lsa_model.py; do not edit."]
    text += [f"{value:016x}" for value in out]
    return "\n".join(text) + "\n"


def main():
    text = render()
    OUTPUT.write_text(text)
    print(f"{OUTPUT.name}: {text.count(chr(10)) - 1} words")


if __name__ == "__main__":
    main()
