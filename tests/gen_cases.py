#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import boarfish_model as bm

SEED = 20611
TABLE_LENGTH = 5
WORKLOAD_FRAMES = 24
LIMITS_FRAMES = 8
BANK_WORDS = [48, 49, 50, 51, 92, 93]
LANE_COUNTS = (16, 32)

# limits run: per-drive minimum and maximum, min above max on drive 1
LIMIT_MIN = [-1000, 500, 0, -30000, -131072, -20]
LIMIT_MAX = [1000, -500, 0, 131071, 25000, 20]

# limits run: the bank 0 words that hold y[0] of the observer and x'[0] of the drive
SATURATING = ([32767, -32768, 30000, -30001], [32767, -32768, 24000, -24001])


def signed_field(generator, magnitude):
    return generator.randint(-magnitude, magnitude)


def pack16(values):
    word = 0
    for position, value in enumerate(values):
        word |= bm.to_unsigned(value, 16) << (16 * position)
    return word


def word_column(word, lanes):
    # first operand that a word serves, and whether it is a drive word
    cycles_per_word = bm.STATES // lanes
    observer_words = bm.OBSERVER_OPERANDS * lanes // bm.STATES
    drive_words = bm.DRIVE_OPERANDS * lanes // bm.STATES
    if word < bm.OBSERVER_OPERANDS:
        return (word % observer_words) * cycles_per_word, False
    return ((word - bm.OBSERVER_OPERANDS) % drive_words) * cycles_per_word, True


def column_magnitude(word, lanes):
    # observer: x, u, y columns; drive: r, x' columns
    column, drive = word_column(word, lanes)
    if drive:
        return 1500 if column < bm.REFERENCES else 200
    if column < 32:
        return 40
    if column < 50:
        return 30
    return 1500


def make_gains(generator, lanes):
    base = []
    for word in range(bm.WORDS_PER_SET):
        magnitude = column_magnitude(word, lanes)
        base.append(pack16([signed_field(generator, magnitude) for _ in range(4)]))
    bank = []
    for _ in range(bm.COEFFICIENT_BANKS):
        row = []
        for word in BANK_WORDS:
            magnitude = column_magnitude(word, lanes)
            row.append(pack16([signed_field(generator, magnitude) for _ in range(4)]))
        bank.append(row)
    return base, bank


def saturating_words(lanes):
    cycles_per_word = bm.STATES // lanes
    return (bm.STATES + bm.DRIVES) // cycles_per_word, \
        bm.OBSERVER_OPERANDS + bm.REFERENCES // cycles_per_word


def make_horizon(generator):
    return [[signed_field(generator, 20000) for _ in range(bm.REFERENCES)] for _ in range(TABLE_LENGTH)]


def make_frames(generator, count, extreme=False):
    frames = []
    for index in range(count):
        words = [signed_field(generator, 60000) for _ in range(bm.MEASUREMENTS)]
        if extreme:
            words[0] = bm.RESULT_MAX if index % 2 == 0 else bm.RESULT_MIN
        frames.append(words)
    return frames


def load(model, gains, horizon):
    for gain_set, (base, bank) in enumerate(gains):
        for word, value in enumerate(base):
            model.write(0x0800 | (bm.SET_STRIDE * gain_set + word), value)
        for number, row in enumerate(bank):
            for word, value in zip(BANK_WORDS, row):
                model.write(bm.coefficient_address(number, gain_set, word), value)
    banks = bm.pack_horizon(horizon)
    for number in range(bm.HORIZON_BANKS):
        for word in range(2 * TABLE_LENGTH):
            model.write(bm.horizon_address(number, word), banks[number][word])
    model.write(bm.ADDRESS_TABLE_LENGTH, TABLE_LENGTH - 1)


def run_frames(model, frames):
    drives = []
    for sequence, words in enumerate(frames):
        drives.append(model.frame(words, sequence))
    return drives


def final_words(model):
    words = [bm.to_unsigned(value, 18) for value in model.x + model.u]
    for address in sorted(bm.COUNTER_ADDRESSES):
        words.append(model.read(address)[0])
    words.append(model.tab_index)
    return words


def write_hex(directory, name, digits, values, lines, meaning):
    path = os.path.join(directory, name)
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value & ((1 << (4 * digits)) - 1)))
    lines.append((name, len(values), meaning))


def write_lane_set(directory, lanes, generator, horizon, workload, limits, lines):
    gains = [make_gains(generator, lanes), make_gains(generator, lanes)]
    places = saturating_words(lanes)
    suffix = "_%d" % lanes

    # workload: gain set 0, default limits
    model = bm.BoarfishModel(lanes)
    load(model, gains, horizon)
    workload_drive = run_frames(model, workload)
    workload_final = final_words(model)

    # limits: saturating words in bank 0 and narrow limits on drives 0..5
    model = bm.BoarfishModel(lanes)
    load(model, gains, horizon)
    for word, values in zip(places, SATURATING):
        model.write(bm.coefficient_address(0, 0, word), pack16(values))
    for drive, (low, high) in enumerate(zip(LIMIT_MIN, LIMIT_MAX)):
        model.write(bm.ADDRESS_LIMIT_MIN + drive, bm.to_unsigned(low, 64))
        model.write(bm.ADDRESS_LIMIT_MAX + drive, bm.to_unsigned(high, 64))
    limits_drive = run_frames(model, limits)
    limits_final = final_words(model)
    if model.counters["SATURATIONS"] == 0 or model.counters["CLIPS"] == 0:
        raise SystemExit("limits case at %d lanes neither saturates nor clips" % lanes)
    for name, values in (("workload", workload_final), ("limits", limits_final)):
        print("%d lanes, %s: %d updates, %d clips, %d saturations" % (lanes, name, values[50], values[54], values[55]))

    base = gains[0][0] + gains[1][0]
    bank = [value for gain_set in gains for row in gain_set[1] for value in row]
    write_hex(directory, "coefficient_base" + suffix + ".hex", 16, base, lines,
              "base words 0..123 of set 0, then of set 1")
    write_hex(directory, "coefficient_bank" + suffix + ".hex", 16, bank, lines,
              "per set, per bank, the distinct words")
    write_hex(directory, "workload_drive" + suffix + ".hex", 5, [w for frame in workload_drive for w in frame], lines,
              "expected drive words, 18 a frame")
    write_hex(directory, "workload_final" + suffix + ".hex", 8, workload_final, lines,
              "x, u, counters 0x3008..0x300D, tab_index")
    write_hex(directory, "limits_places" + suffix + ".hex", 2, list(places), lines,
              "bank 0 words that hold y[0] and x'[0]")
    write_hex(directory, "limits_words" + suffix + ".hex", 16, [pack16(values) for values in SATURATING], lines,
              "set 0 contents of those two words")
    write_hex(directory, "limits_drive" + suffix + ".hex", 5, [w for frame in limits_drive for w in frame], lines,
              "expected drive words, 18 a frame")
    write_hex(directory, "limits_final" + suffix + ".hex", 8, limits_final, lines,
              "x, u, counters 0x3008..0x300D, tab_index")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    generator = random.Random(SEED)

    horizon = make_horizon(generator)
    workload = make_frames(generator, WORKLOAD_FRAMES)
    limits = make_frames(generator, LIMITS_FRAMES, extreme=True)

    lines = []
    write_hex(arguments.out, "coefficient_words.hex", 2, BANK_WORDS, lines, "word numbers that differ between banks")
    banks = bm.pack_horizon(horizon)
    write_hex(arguments.out, "horizon.hex", 16,
              [banks[number][word] for number in range(bm.HORIZON_BANKS) for word in range(2 * TABLE_LENGTH)], lines,
              "per bank, words 0 .. 2L-1")
    write_hex(arguments.out, "workload_frames.hex", 5, [w for frame in workload for w in frame], lines,
              "measurement words, 18 a frame")
    write_hex(arguments.out, "limits_frames.hex", 5, [w for frame in limits for w in frame], lines,
              "measurement words, 18 a frame")
    for lanes in LANE_COUNTS:
        write_lane_set(arguments.out, lanes, generator, horizon, workload, limits, lines)
    for stale in ("coefficient_base.hex", "coefficient_bank.hex", "workload_drive.hex", "workload_final.hex",
                  "limits_words.hex", "limits_range.hex", "limits_drive.hex", "limits_final.hex"):
        path = os.path.join(arguments.out, stale)
        if os.path.exists(path):
            os.remove(path)
    write_hex(arguments.out, "limits_range.hex", 5,
              [bm.to_unsigned(value, 18) for value in LIMIT_MIN + LIMIT_MAX], lines,
              "LIMIT_MIN then LIMIT_MAX of drives 0..5")

    with open(os.path.join(arguments.out, "README.rst"), "w") as handle:
        handle.write("Test cases\n==========\n\n")
        handle.write("Every file in this folder is generated by ``tests/gen_cases.py`` from the\n"
                     "reference model and must not be edited by hand. Run\n"
                     "``python3 tests/gen_cases.py`` to write them again.\n\n")
        handle.write("The measurement frames and the horizon table serve every lane count. The\n"
                     "coefficient images and the expected results depend on the lane count, which\n"
                     "sets the coefficient word layout, and come as one set for 16 lanes (suffix\n"
                     "``_16``) and one for 32 lanes (``_32``). The testbench reads the lane count\n"
                     "from the ID register and loads the matching set.\n\n")
        handle.write("The coefficient images hold gain sets 0 and 1 as a base word for every bank\n"
                     "(written through the broadcast address) followed by distinct words for each\n"
                     "bank at the word numbers in ``coefficient_words.hex``. The horizon table has\n"
                     "%d entries. Expected drive words and final states come from the model after\n"
                     "the same ring writes that the testbench makes.\n\n" % TABLE_LENGTH)
        rule = "=" * 28 + " ======= " + "=" * 42 + "\n"
        handle.write(rule)
        handle.write("%-28s %7s %s\n" % ("file", "words", "contents"))
        handle.write(rule)
        for name, count, meaning in lines:
            handle.write("%-28s %7d %s\n" % ("``" + name + "``", count, meaning))
        handle.write(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
