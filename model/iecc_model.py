#!/usr/bin/env python3
# Inline-ECC reference model

import argparse
import sys
from pathlib import Path

CLEAN = 0
RECALL = 1
POISON = 2
REFUSED = 3

WORD_CLEAN = 0
WORD_DATA_CORRECTED = 1
WORD_CHECK_CORRECTED = 2
WORD_UNCORRECTABLE = 3

MASK64 = (1 << 64) - 1
MASK40 = (1 << 40) - 1
VECTOR_COUNT = 256
VECTOR_FILE = Path("tests/cases/hsiao_vectors.hex")


def weight(value):
    return bin(value).count("1")


# Build the Hsiao (72,64) column table
def hsiao_columns():
    weight3 = [value for value in range(256) if weight(value) == 3]
    weight5 = [value for value in range(256) if weight(value) == 5]
    return weight3 + weight5[:8]


COLUMNS = hsiao_columns()
COLUMN_INDEX = {column: bit for bit, column in enumerate(COLUMNS)}
ROW_MASKS = [sum(1 << bit for bit, column in enumerate(COLUMNS) if column >> row & 1) for row in range(8)]


def encode(data):
    check = 0
    for row in range(8):
        check |= (weight(data & ROW_MASKS[row]) & 1) << row
    return check


def decode(data, check):
    """Return (syndrome, word class, corrected data)."""
    syndrome = check ^ encode(data)
    if syndrome == 0:
        return syndrome, WORD_CLEAN, data
    if syndrome in COLUMN_INDEX:
        return syndrome, WORD_DATA_CORRECTED, data ^ (1 << COLUMN_INDEX[syndrome])
    if weight(syndrome) == 1:
        return syndrome, WORD_CHECK_CORRECTED, data
    return syndrome, WORD_UNCORRECTABLE, data


# Address mapping
def block_address(addr):
    return (addr & MASK40) >> 6


def check_line_address(addr, check_base):
    return ((check_base & ~0x3F) + ((addr >> 9) << 6)) & MASK40


def lane(addr):
    return (addr >> 6) & 0x7


def set_index(addr):
    return (addr >> 9) & 0x7F


def line_tag(addr):
    return (addr >> 16) & 0xFFFFFF


def refused(addr, check_base, ecc_enable):
    return bool(ecc_enable) and block_address(addr) >= block_address(check_base)


# Block and beat layout
def block_words(block_data):
    return [(block_data >> (64 * word)) & MASK64 for word in range(8)]


def beat_data(block_data, beat):
    return (block_data >> (256 * beat)) & ((1 << 256) - 1)


def check_word(block_data):
    return sum(encode(word) << (8 * index) for index, word in enumerate(block_words(block_data)))


def beat_check(check_word_value, beat):
    return (check_word_value >> (32 * beat)) & 0xFFFFFFFF


def flip(value, bits):
    for bit in bits:
        value ^= 1 << bit
    return value


def decode_beat(data, check):
    """Decode one 256-bit beat against its 32 check bits; return per-word classes and corrected data."""
    classes = []
    corrected = 0
    for word in range(4):
        _, word_class, word_data = decode((data >> (64 * word)) & MASK64, (check >> (8 * word)) & 0xFF)
        classes.append(word_class)
        corrected |= word_data << (64 * word)
    return classes, corrected


def beat_outcome(stored_data, stored_check, beat, ecc_enable=True, is_refused=False, bypassed=True):
    """Transfers of one beat on fe_rsp as (code, data, resend), and the counter event.

    stored_data is the 512-bit block as the data path returns it, stored_check the block's 64-bit check word.
    A bypassed beat leaves raw before decode. A beat that waited in the reorder buffer leaves decoded.
    """
    if is_refused:
        return [(REFUSED, 0, 0)], None
    raw = beat_data(stored_data, beat)
    if not ecc_enable:
        return [(CLEAN, raw, 0)], None
    classes, corrected = decode_beat(raw, beat_check(stored_check, beat))
    word_mask = sum(1 << word for word, word_class in enumerate(classes) if word_class != WORD_CLEAN)
    if WORD_UNCORRECTABLE in classes:
        return [(POISON, raw if bypassed else corrected, 0)], ("uncorrectable", word_mask)
    if word_mask:
        if bypassed:
            return [(RECALL, raw, 0), (CLEAN, corrected, 1)], ("correctable", word_mask)
        return [(CLEAN, corrected, 0)], ("correctable", word_mask)
    return [(CLEAN, raw, 0)], None


# Deterministic generator for vectors
class SplitMix64:
    def __init__(self, seed):
        self.state = seed & MASK64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
        return value ^ (value >> 31)

    def below(self, limit):
        return self.next() % limit


def flip_codeword(data, check, positions):
    for position in positions:
        if position < 64:
            data ^= 1 << position
        else:
            check ^= 1 << (position - 64)
    return data, check


def make_vector(data, positions):
    check = encode(data)
    received_data, received_check = flip_codeword(data, check, positions)
    syndrome, word_class, corrected = decode(received_data, received_check)
    return data, check, received_data, received_check, corrected, syndrome, word_class


def vectors():
    generator = SplitMix64(0x1ECC)
    cases = []

    # Add clean words
    for data in (0, MASK64, 0x0123456789ABCDEF, generator.next()):
        cases.append(make_vector(data, []))

    # Add every single data-bit flip
    for bit in range(64):
        cases.append(make_vector(generator.next(), [bit]))

    # Add every single check-bit flip
    for bit in range(8):
        cases.append(make_vector(generator.next(), [64 + bit]))

    # Add double flips across data and check bits
    for _ in range(100):
        first = generator.below(72)
        second = generator.below(71)
        if second >= first:
            second += 1
        cases.append(make_vector(generator.next(), [first, second]))

    # Add triple flips, which may alias to a correctable syndrome
    for _ in range(40):
        positions = []
        while len(positions) < 3:
            position = generator.below(72)
            if position not in positions:
                positions.append(position)
        cases.append(make_vector(generator.next(), positions))

    # Fill up with random single flips and clean words
    while len(cases) < VECTOR_COUNT:
        position = generator.below(80)
        cases.append(make_vector(generator.next(), [] if position >= 72 else [position]))
    return cases


def vector_line(case):
    data, check, received_data, received_check, corrected, syndrome, word_class = case
    return f"{data:016x}{check:02x}{received_data:016x}{received_check:02x}{corrected:016x}{syndrome:02x}{word_class:02x}"


def write_vectors(path):
    lines = ["// Generated by model/iecc_model.py --vectors; Hsiao (72,64) cases for the testbench"]
    lines += [vector_line(case) for case in vectors()]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    print(f"iecc_model: wrote {VECTOR_COUNT} vectors to {path}")


# Self-test
class SelfTest:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, name, seen, expected):
        self.checks += 1
        if seen != expected:
            self.failures += 1
            print(f"FAIL {name}: expected {expected!r}, seen {seen!r}")


def self_test():
    test = SelfTest()

    # Check the column table
    test.expect("column count", len(COLUMNS), 64)
    test.expect("distinct columns", len(set(COLUMNS)), 64)
    test.expect("first columns", COLUMNS[:6], [0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15])
    test.expect("weight-5 columns", COLUMNS[56:], [0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57])
    test.expect("odd weights", all(weight(column) in (3, 5) for column in COLUMNS), True)

    # Check known encodings
    test.expect("encode zero", encode(0), 0x00)
    test.expect("encode ones", encode(MASK64), 0xD8)
    for bit in range(64):
        test.expect(f"encode bit {bit}", encode(1 << bit), COLUMNS[bit])
    test.expect("linearity", encode(0x0123456789ABCDEF ^ MASK64), encode(0x0123456789ABCDEF) ^ 0xD8)

    # Check single, double and check-bit errors
    generator = SplitMix64(1)
    for _ in range(8):
        data = generator.next()
        check = encode(data)
        test.expect("clean", decode(data, check), (0, WORD_CLEAN, data))
        for position in range(72):
            received_data, received_check = flip_codeword(data, check, [position])
            _, word_class, corrected = decode(received_data, received_check)
            expected_class = WORD_DATA_CORRECTED if position < 64 else WORD_CHECK_CORRECTED
            test.expect(f"single {position} class", word_class, expected_class)
            test.expect(f"single {position} data", corrected, data)
            for other in range(position + 1, 72):
                received_data, received_check = flip_codeword(data, check, [position, other])
                _, word_class, corrected = decode(received_data, received_check)
                test.expect(f"double {position},{other} class", word_class, WORD_UNCORRECTABLE)
                test.expect(f"double {position},{other} data", corrected, received_data)

    # Check the address mapping
    base = 0xE000000000
    address = 0x1234567890
    test.expect("check line", check_line_address(address, base), 0xE2468ACF00)
    test.expect("lane", lane(address), 2)
    test.expect("set", set_index(address), 0x3C)
    test.expect("tag", line_tag(address), 0x123456)
    test.expect("refuse below", refused(base - 0x40, base, True), False)
    test.expect("refuse at base", refused(base, base, True), True)
    test.expect("refuse inside block", refused(base + 0x3F, base + 0x20, True), True)
    test.expect("no refusal with ECC off", refused(base, base, False), False)

    # Check beat outcomes
    block = sum(generator.next() << (64 * word) for word in range(8))
    good_check = check_word(block)
    beat0 = beat_data(block, 0)
    test.expect("clean beat", beat_outcome(block, good_check, 0), ([(CLEAN, beat0, 0)], None))
    one_bit = flip(block, [64 + 17])
    test.expect("correctable beat", beat_outcome(one_bit, good_check, 0),
                ([(RECALL, beat_data(one_bit, 0), 0), (CLEAN, beat0, 1)], ("correctable", 0b0010)))
    test.expect("correctable beat drained", beat_outcome(one_bit, good_check, 0, bypassed=False),
                ([(CLEAN, beat0, 0)], ("correctable", 0b0010)))
    two_bits = flip(block, [256 + 64 * 3 + 1, 256 + 64 * 3 + 40])
    test.expect("uncorrectable beat", beat_outcome(two_bits, good_check, 1),
                ([(POISON, beat_data(two_bits, 1), 0)], ("uncorrectable", 0b1000)))
    test.expect("other beat clean", beat_outcome(two_bits, good_check, 0), ([(CLEAN, beat0, 0)], None))
    check_error = good_check ^ (1 << (32 + 8 * 2 + 5))
    test.expect("check-bit error", beat_outcome(block, check_error, 1),
                ([(RECALL, beat_data(block, 1), 0), (CLEAN, beat_data(block, 1), 1)], ("correctable", 0b0100)))
    test.expect("ECC off", beat_outcome(two_bits, good_check, 1, ecc_enable=False),
                ([(CLEAN, beat_data(two_bits, 1), 0)], None))
    test.expect("refused", beat_outcome(block, good_check, 0, is_refused=True), ([(REFUSED, 0, 0)], None))

    # Check the committed vectors against the generator
    if VECTOR_FILE.exists():
        lines = VECTOR_FILE.read_text().splitlines()
        test.expect("vector header", lines[0].startswith("// Generated by model/iecc_model.py"), True)
        test.expect("vector file", lines[1:], [vector_line(case) for case in vectors()])
    else:
        print(f"note: {VECTOR_FILE} not found from {Path.cwd()}, vector comparison skipped")

    print(f"iecc_model: {test.checks} checks, {test.failures} failures")
    return test.failures == 0


def main():
    parser = argparse.ArgumentParser(description="Inline-ECC reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--vectors", nargs="?", const=str(VECTOR_FILE), help="write Hsiao vectors for the testbench")
    arguments = parser.parse_args()
    if not arguments.self_test and not arguments.vectors:
        parser.error("give --self-test or --vectors")
    if arguments.vectors:
        write_vectors(Path(arguments.vectors))
    if arguments.self_test and not self_test():
        print("iecc_model: SELF-TEST FAILED")
        sys.exit(1)


if __name__ == "__main__":
    main()
