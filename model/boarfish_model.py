#!/usr/bin/env python3
import argparse
import sys

STATES = 32
DRIVES = 18
MEASUREMENTS = 18
REFERENCES = 24
OBSERVER_OPERANDS = STATES + DRIVES + MEASUREMENTS
DRIVE_OPERANDS = REFERENCES + STATES

COEFFICIENT_BANKS = 8
COEFFICIENT_WORDS = 256
WORDS_PER_SET = 124
SET_STRIDE = 128
HORIZON_BANKS = 4
HORIZON_WORDS = 512
HORIZON_ENTRIES = 256
CAPTURE_WORDS = 256

RESULT_MIN = -(1 << 17)
RESULT_MAX = (1 << 17) - 1
COEFFICIENT_MIN = -(1 << 15)
COEFFICIENT_MAX = (1 << 15) - 1
ROUND_SHIFT = 12
WORD_MASK = (1 << 64) - 1

UPDATES_BITS = 16
EVENT_COUNTER_MAX = (1 << 32) - 1

ADDRESS_CONTROL = 0x3000
ADDRESS_STATUS = 0x3001
ADDRESS_GAIN_SWAP = 0x3002
ADDRESS_TABLE_LENGTH = 0x3003
ADDRESS_TABLE_INDEX = 0x3004
ADDRESS_CAPTURE_CONTROL = 0x3005
ADDRESS_CAPTURE_SELECT = 0x3006
ADDRESS_LIMIT_MIN = 0x3020
ADDRESS_LIMIT_MAX = 0x3040
ADDRESS_STATE = 0x3060
ADDRESS_DRIVE = 0x3080
ADDRESS_ID = 0x30FF

COUNTER_ADDRESSES = {
    0x3008: "UPDATES",
    0x3009: "ABANDONED",
    0x300A: "AGED",
    0x300B: "LOST",
    0x300C: "CLIPS",
    0x300D: "SATURATIONS",
}


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def round_result(accumulator):
    value = (accumulator + (1 << (ROUND_SHIFT - 1))) >> ROUND_SHIFT
    if value > RESULT_MAX:
        return RESULT_MAX, True
    if value < RESULT_MIN:
        return RESULT_MIN, True
    return value, False


def limit(value, low, high):
    # max is tested first, so a pair with min > max still gives a defined value
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def check_lanes(lanes):
    if lanes not in (16, 32):
        raise ValueError("lanes must be 16 or 32, not %r" % (lanes,))


def drive_passes(lanes):
    return -(-DRIVES // lanes)


def update_cycles(lanes):
    check_lanes(lanes)
    busy = (STATES // lanes) * OBSERVER_OPERANDS + drive_passes(lanes) * DRIVE_OPERANDS
    return busy + 4


def coefficient_slots(lanes):
    check_lanes(lanes)
    lanes_per_bank = lanes // COEFFICIENT_BANKS
    cycles_per_word = STATES // lanes

    # observer passes
    for sweep in range(STATES // lanes):
        base = sweep * (OBSERVER_OPERANDS * lanes // STATES)
        for cycle in range(OBSERVER_OPERANDS):
            word = base + cycle // cycles_per_word
            offset = cycle % cycles_per_word
            for lane in range(lanes):
                bank, slot = divmod(lane, lanes_per_bank)
                bit = 16 * (offset * lanes_per_bank + slot)
                yield bank, word, bit, "A", sweep * lanes + lane, cycle

    # drive passes, rows past 17 hold nothing
    for sweep in range(drive_passes(lanes)):
        base = OBSERVER_OPERANDS + sweep * (DRIVE_OPERANDS * lanes // STATES)
        for cycle in range(DRIVE_OPERANDS):
            word = base + cycle // cycles_per_word
            offset = cycle % cycles_per_word
            for lane in range(lanes):
                row = sweep * lanes + lane
                if row >= DRIVES:
                    continue
                bank, slot = divmod(lane, lanes_per_bank)
                bit = 16 * (offset * lanes_per_bank + slot)
                yield bank, word, bit, "K", row, cycle


def pack_gains(observer_gain, drive_gain, lanes=32):
    if len(observer_gain) != STATES or any(len(row) != OBSERVER_OPERANDS for row in observer_gain):
        raise ValueError("observer gain must be 32 x 68")
    if len(drive_gain) != DRIVES or any(len(row) != DRIVE_OPERANDS for row in drive_gain):
        raise ValueError("drive gain must be 18 x 56")
    image = [[0] * WORDS_PER_SET for _ in range(COEFFICIENT_BANKS)]
    for bank, word, bit, matrix, row, column in coefficient_slots(lanes):
        value = int((observer_gain if matrix == "A" else drive_gain)[row][column])
        if not COEFFICIENT_MIN <= value <= COEFFICIENT_MAX:
            raise ValueError("coefficient %s[%d][%d] = %d is outside 16 bits" % (matrix, row, column, value))
        image[bank][word] |= to_unsigned(value, 16) << bit
    return image


def unpack_gains(image, lanes=32):
    observer_gain = [[0] * OBSERVER_OPERANDS for _ in range(STATES)]
    drive_gain = [[0] * DRIVE_OPERANDS for _ in range(DRIVES)]
    for bank, word, bit, matrix, row, column in coefficient_slots(lanes):
        value = to_signed(image[bank][word] >> bit, 16)
        (observer_gain if matrix == "A" else drive_gain)[row][column] = value
    return observer_gain, drive_gain


def coefficient_address(bank, gain_set, word):
    return (bank << 8) | (SET_STRIDE * gain_set + word)


def horizon_slots():
    for step in range(HORIZON_BANKS):
        for half in range(2):
            for field in range(3):
                yield step, half, 18 * field, 6 * step + 3 * half + field


def pack_horizon(table):
    if len(table) > HORIZON_ENTRIES:
        raise ValueError("horizon table holds at most 256 entries")
    banks = [[0] * HORIZON_WORDS for _ in range(HORIZON_BANKS)]
    for entry, references in enumerate(table):
        if len(references) != REFERENCES:
            raise ValueError("horizon entry %d must hold 24 references" % entry)
        for bank, half, bit, position in horizon_slots():
            value = int(references[position])
            if not RESULT_MIN <= value <= RESULT_MAX:
                raise ValueError("reference %d of entry %d is outside 18 bits" % (position, entry))
            banks[bank][2 * entry + half] |= to_unsigned(value, 18) << bit
    return banks


def unpack_horizon_entry(banks, entry):
    references = [0] * REFERENCES
    for bank, half, bit, position in horizon_slots():
        references[position] = to_signed(banks[bank][2 * entry + half] >> bit, 18)
    return references


def unpack_horizon(banks, length=HORIZON_ENTRIES):
    return [unpack_horizon_entry(banks, entry) for entry in range(length)]


def horizon_address(bank, word):
    return 0x1000 | (bank << 9) | word


class BoarfishModel:

    def __init__(self, lanes=32):
        check_lanes(lanes)
        self.lanes = lanes
        self.coefficient = [[0] * COEFFICIENT_WORDS for _ in range(COEFFICIENT_BANKS)]
        self.horizon = [[0] * HORIZON_WORDS for _ in range(HORIZON_BANKS)]
        self.capture = [[0] * CAPTURE_WORDS for _ in range(2)]
        self.hard_reset()

    # resets

    def hard_reset(self):
        self.control = 0
        self.limit_min = [RESULT_MIN] * DRIVES
        self.limit_max = [RESULT_MAX] * DRIVES
        self.table_length = HORIZON_ENTRIES
        self.tab_index = 0
        self.last_seq = 0
        self.have_prev = False
        self.capture_select = [0, 0]
        self.gain_set = 0
        self.swap_pending = False
        self.counters = {name: 0 for name in COUNTER_ADDRESSES.values()}
        self.core_reset()

    def core_reset(self):
        self.x = [0] * STATES
        self.u = [0] * DRIVES
        self.capture_armed = False
        self.capture_triggered = False
        self.capture_done = False
        self.capture_address = 0
        self.last = None

    # counters

    def count(self, name, amount=1):
        if amount <= 0:
            return
        if name == "UPDATES":
            self.counters[name] = (self.counters[name] + amount) % (1 << UPDATES_BITS)
        else:
            self.counters[name] = min(self.counters[name] + amount, EVENT_COUNTER_MAX)

    # table index

    def step_index(self, sequence):
        sequence &= 0xFF
        delta = (sequence - self.last_seq) % 256 if self.have_prev else 0
        if self.have_prev and delta > 0:
            self.count("LOST", delta - 1)
        self.tab_index = (self.tab_index + delta) % self.table_length
        self.last_seq = sequence
        self.have_prev = True
        return self.tab_index

    def settle(self):
        if self.swap_pending:
            self.gain_set ^= 1
            self.swap_pending = False

    def check_running(self):
        if self.control & 3:
            raise RuntimeError("no frame reaches the core while a soft reset is set")

    # frames reaching the core

    def aged(self, sequence):
        self.check_running()
        self.step_index(sequence)
        self.count("AGED")

    def interrupted(self, sequence=None):
        # an update cut by an elastic-buffer reset steps the index only if its trailer was taken
        self.check_running()
        self.settle()
        if sequence is not None:
            self.step_index(sequence)

    def frame(self, words, sequence, ok=True):
        self.check_running()
        self.settle()
        index = self.step_index(sequence)
        if not ok:
            self.count("ABANDONED")
            return None
        if len(words) != MEASUREMENTS:
            raise ValueError("a good frame holds exactly 18 words")

        measurements = [to_signed(int(word), 18) for word in words]
        references = unpack_horizon_entry(self.horizon, index)
        base = SET_STRIDE * self.gain_set
        image = [bank[base:base + WORDS_PER_SET] for bank in self.coefficient]
        observer_gain, drive_gain = unpack_gains(image, self.lanes)

        # observer rows
        operands = self.x + self.u + measurements
        state_next = []
        for row in observer_gain:
            value, saturated = round_result(sum(a * b for a, b in zip(row, operands)))
            state_next.append(value)
            self.count("SATURATIONS", int(saturated))

        # drive rows and limiter
        operands = references + state_next
        unlimited = []
        drive_next = []
        for row, gains in enumerate(drive_gain):
            value, saturated = round_result(sum(a * b for a, b in zip(gains, operands)))
            self.count("SATURATIONS", int(saturated))
            unlimited.append(value)
            value, clipped = limit(value, self.limit_min[row], self.limit_max[row])
            self.count("CLIPS", int(clipped))
            drive_next.append(value)

        # commit
        self.x = state_next
        self.u = drive_next
        self.count("UPDATES")
        self.write_capture(state_next, drive_next, measurements)
        self.last = {
            "sequence": sequence & 0xFF,
            "index": index,
            "gain_set": self.gain_set,
            "y": measurements,
            "r": references,
            "x": list(state_next),
            "v": unlimited,
            "u": list(drive_next),
        }
        return list(drive_next)

    def write_capture(self, state_next, drive_next, measurements):
        if not (self.capture_armed and self.capture_triggered) or self.capture_done:
            return
        for buffer in range(2):
            select = self.capture_select[buffer]
            if select < STATES:
                value = state_next[select]
            elif select < STATES + DRIVES:
                value = drive_next[select - STATES]
            elif select < OBSERVER_OPERANDS:
                value = measurements[select - STATES - DRIVES]
            else:
                value = 0
            count = self.counters["UPDATES"] & 0x3FFF
            self.capture[buffer][self.capture_address] = (count << 18) | to_unsigned(value, 18)
        self.capture_address += 1
        if self.capture_address == CAPTURE_WORDS:
            self.capture_done = True

    # gain and table loading

    def load_gains(self, gain_set, observer_gain, drive_gain):
        image = pack_gains(observer_gain, drive_gain, self.lanes)
        for bank in range(COEFFICIENT_BANKS):
            for word in range(WORDS_PER_SET):
                self.coefficient[bank][SET_STRIDE * gain_set + word] = image[bank][word]

    def load_horizon(self, table):
        banks = pack_horizon(table)
        for bank in range(HORIZON_BANKS):
            for word in range(2 * len(table)):
                self.horizon[bank][word] = banks[bank][word]

    # ring accesses, returning (data, error)

    def status(self):
        return (self.gain_set
                | int(self.swap_pending) << 1
                | int(self.capture_armed) << 2
                | int(self.capture_triggered) << 3
                | int(self.capture_done) << 4)

    def read(self, address):
        if address == ADDRESS_CONTROL:
            return self.control, False
        if 0x2000 <= address <= 0x21FF:
            if not (self.capture_armed and self.capture_done):
                return 0, True
            return self.capture[(address >> 8) & 1][address & 0xFF], False
        if self.control & 1:
            return 0, True
        if address < 0x0800:
            return self.coefficient[address >> 8][address & 0xFF], False
        if 0x1000 <= address <= 0x17FF:
            return self.horizon[(address >> 9) & 3][address & 0x1FF], False
        if address == ADDRESS_STATUS:
            return self.status(), False
        if address in (ADDRESS_GAIN_SWAP, ADDRESS_CAPTURE_CONTROL):
            return 0, False
        if address == ADDRESS_TABLE_LENGTH:
            return self.table_length - 1, False
        if address == ADDRESS_TABLE_INDEX:
            return self.tab_index, False
        if address == ADDRESS_CAPTURE_SELECT:
            return self.capture_select[0] | self.capture_select[1] << 8, False
        if address in COUNTER_ADDRESSES:
            return self.counters[COUNTER_ADDRESSES[address]], False
        if ADDRESS_LIMIT_MIN <= address < ADDRESS_LIMIT_MIN + DRIVES:
            return to_unsigned(self.limit_min[address - ADDRESS_LIMIT_MIN], 64), False
        if ADDRESS_LIMIT_MAX <= address < ADDRESS_LIMIT_MAX + DRIVES:
            return to_unsigned(self.limit_max[address - ADDRESS_LIMIT_MAX], 64), False
        if ADDRESS_STATE <= address < ADDRESS_STATE + STATES:
            return to_unsigned(self.x[address - ADDRESS_STATE], 64), False
        if ADDRESS_DRIVE <= address < ADDRESS_DRIVE + DRIVES:
            return to_unsigned(self.u[address - ADDRESS_DRIVE], 64), False
        if address == ADDRESS_ID:
            return 0xB0F10000 | self.lanes, False
        return 0, True

    def write(self, address, data):
        data &= WORD_MASK
        if address == ADDRESS_CONTROL:
            if data & 1 and not self.control & 1:
                self.core_reset()
            self.control = data & 3
            return False
        if 0x2000 <= address <= 0x21FF:
            return True
        if self.control & 1:
            return True
        if address < 0x0800:
            self.coefficient[address >> 8][address & 0xFF] = data
            return False
        if 0x0800 <= address <= 0x08FF:
            for bank in self.coefficient:
                bank[address & 0xFF] = data
            return False
        if 0x1000 <= address <= 0x17FF:
            self.horizon[(address >> 9) & 3][address & 0x1FF] = data
            return False
        if address == ADDRESS_GAIN_SWAP:
            if data & 1:
                self.swap_pending = True
            return False
        if address == ADDRESS_TABLE_LENGTH:
            self.table_length = (data & 0xFF) + 1
            return False
        if address == ADDRESS_TABLE_INDEX:
            self.tab_index = data & 0xFF
            self.have_prev = False
            return False
        if address == ADDRESS_CAPTURE_CONTROL:
            if data & 1:
                self.capture_armed = True
                self.capture_triggered = False
                self.capture_done = False
                self.capture_address = 0
            if data & 2 and self.capture_armed:
                self.capture_triggered = True
            return False
        if address == ADDRESS_CAPTURE_SELECT:
            self.capture_select = [data & 0x7F, (data >> 8) & 0x7F]
            return False
        if address in COUNTER_ADDRESSES:
            self.counters[COUNTER_ADDRESSES[address]] = 0
            return False
        if ADDRESS_LIMIT_MIN <= address < ADDRESS_LIMIT_MIN + DRIVES:
            self.limit_min[address - ADDRESS_LIMIT_MIN] = to_signed(data, 18)
            return False
        if ADDRESS_LIMIT_MAX <= address < ADDRESS_LIMIT_MAX + DRIVES:
            self.limit_max[address - ADDRESS_LIMIT_MAX] = to_signed(data, 18)
            return False
        return True


# self test

def selftest():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append("%s: got %r, expected %r" % (name, got, want))

    # rounding at half an lsb
    expect("round +0.5", round_result(2048), (1, False))
    expect("round +0.5 - 1", round_result(2047), (0, False))
    expect("round -0.5", round_result(-2048), (0, False))
    expect("round -0.5 - 1", round_result(-2049), (-1, False))
    expect("round +1.5", round_result(6144), (2, False))
    expect("round -1.5", round_result(-6144), (-1, False))

    # saturation at both ends
    expect("top kept", round_result(131071 * 4096 + 2047), (131071, False))
    expect("top saturated", round_result(131071 * 4096 + 2048), (131071, True))
    expect("bottom kept", round_result(-131072 * 4096 - 2048), (-131072, False))
    expect("bottom saturated", round_result(-131072 * 4096 - 2049), (-131072, True))
    expect("largest sum", round_result(68 * 32768 * 131072), (131071, True))

    # limiter, including min above max
    expect("limit inside", limit(5, -10, 10), (5, False))
    expect("limit high", limit(11, -10, 10), (10, True))
    expect("limit low", limit(-11, -10, 10), (-10, True))
    expect("crossed above", limit(500, 100, -100), (-100, True))
    expect("crossed between", limit(0, 100, -100), (-100, True))
    expect("crossed below", limit(-150, 100, -100), (100, True))

    # word positions, typed in from the layout
    for lanes, matrix, row, column, want in (
            (32, "A", 17, 5, (4, 5, 16)),
            (16, "A", 17, 5, (0, 36, 48)),
            (16, "A", 3, 66, (1, 33, 16)),
            (32, "K", 7, 0, (1, 68, 48)),
            (16, "K", 3, 10, (1, 73, 16)),
            (16, "K", 17, 55, (0, 123, 48))):
        found = [slot[:3] for slot in coefficient_slots(lanes) if slot[3:] == (matrix, row, column)]
        expect("slot %d %s[%d][%d]" % (lanes, matrix, row, column), found, [want])
    for lanes in (32, 16):
        slots = [slot[:3] for slot in coefficient_slots(lanes)]
        expect("slots unique %d" % lanes, len(set(slots)), len(slots))
        expect("slots count %d" % lanes, len(slots), STATES * OBSERVER_OPERANDS + DRIVES * DRIVE_OPERANDS)
    expect("cycles 32", update_cycles(32), 128)
    expect("cycles 16", update_cycles(16), 252)

    # horizon word position
    table = [[0] * REFERENCES for _ in range(8)]
    table[7][16] = -2
    banks = pack_horizon(table)
    expect("horizon word", banks[2][15], 0x3FFFE << 18)
    expect("horizon back", unpack_horizon(banks, 8), table)

    # pack and unpack
    for lanes in (32, 16):
        observer_gain = [[((7 * m + 13 * k) % 65536) - 32768 for k in range(OBSERVER_OPERANDS)] for m in range(STATES)]
        drive_gain = [[((11 * d + 5 * k) % 65536) - 32768 for k in range(DRIVE_OPERANDS)] for d in range(DRIVES)]
        image = pack_gains(observer_gain, drive_gain, lanes)
        expect("unpack %d" % lanes, unpack_gains(image, lanes), (observer_gain, drive_gain))

    # table index after a lost frame and across the wrap
    model = BoarfishModel()
    model.write(ADDRESS_TABLE_LENGTH, 9)
    indices = []
    for sequence in (0, 1, 3):
        model.aged(sequence)
        indices.append(model.tab_index)
    expect("index after loss", indices, [0, 1, 3])
    expect("lost after loss", model.counters["LOST"], 1)
    model.aged(254)
    model.aged(2)
    expect("index after wrap", model.tab_index, (3 + 251 + 4) % 10)
    expect("lost after wrap", model.counters["LOST"], 1 + 250 + 3)
    model.write(ADDRESS_TABLE_INDEX, 12)
    model.aged(40)
    expect("index after write", model.tab_index, 2)
    expect("lost after write", model.counters["LOST"], 254)

    # two updates worked by hand at both lane counts
    for lanes in (32, 16):
        model = BoarfishModel(lanes)
        observer_gain = [[0] * OBSERVER_OPERANDS for _ in range(STATES)]
        drive_gain = [[0] * DRIVE_OPERANDS for _ in range(DRIVES)]
        observer_gain[0][50] = 4096
        observer_gain[1][0] = 2048
        observer_gain[2][32] = -4096
        drive_gain[0][24] = 8192
        drive_gain[1][0] = 4096
        drive_gain[17][25] = 4096
        model.load_gains(1, observer_gain, drive_gain)
        model.write(ADDRESS_GAIN_SWAP, 1)
        table = [[0] * REFERENCES for _ in range(4)]
        table[0][0] = -7
        table[1][0] = 9
        model.load_horizon(table)
        model.write(ADDRESS_LIMIT_MAX + 0, 1500)
        words = [0] * MEASUREMENTS
        words[0] = 1000
        first = model.frame(words, 10)
        expect("first drive 0 (%d)" % lanes, first[0], 1500)
        expect("first drive 1 (%d)" % lanes, first[1], -7)
        expect("first drive 17 (%d)" % lanes, first[17], 0)
        expect("first clips (%d)" % lanes, model.counters["CLIPS"], 1)
        words[0] = 0x3FFFF
        second = model.frame(words, 11)
        expect("second state 1 (%d)" % lanes, model.x[1], 500)
        expect("second state 2 (%d)" % lanes, model.x[2], -1500)
        expect("second drive 0 (%d)" % lanes, second[0], -2)
        expect("second drive 1 (%d)" % lanes, second[1], 9)
        expect("second drive 17 (%d)" % lanes, second[17], 500)
        expect("updates (%d)" % lanes, model.read(0x3008), (2, False))
        expect("abandoned frame (%d)" % lanes, model.frame(words, 12, ok=False), None)
        expect("abandoned count (%d)" % lanes, model.counters["ABANDONED"], 1)
        expect("state kept (%d)" % lanes, model.x[0], -1)

    # register map corners
    model = BoarfishModel(16)
    expect("id", model.read(ADDRESS_ID), (0xB0F10010, False))
    expect("limit read", model.read(ADDRESS_LIMIT_MIN), ((1 << 64) - 131072, False))
    expect("broadcast read", model.read(0x0800), (0, True))
    expect("capture before done", model.read(0x2000), (0, True))
    expect("status write", model.write(ADDRESS_STATUS, 1), True)
    model.write(ADDRESS_CONTROL, 1)
    expect("core access in reset", model.read(ADDRESS_TABLE_LENGTH), (0, True))
    expect("control in reset", model.read(ADDRESS_CONTROL), (1, False))

    for line in failures:
        print("FAIL " + line)
    if failures:
        print("selftest: %d failed" % len(failures))
        return 1
    print("selftest: passed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    parser.print_usage()
    return 2


if __name__ == "__main__":
    sys.exit(main())
