# ----------------------------------------------------------------------------
# test_reed_solomon.py
# Self-test of the code, decoder, maps and vectors
# ----------------------------------------------------------------------------

import itertools
import os
import random
import tempfile
import unittest

from model import address
from model import error_policy as policy
from model import gen_vectors
from model import reed_solomon as rs

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES      = os.path.join(REPOSITORY, "tests", "cases")


# ----------------------------------------------------------------------------
# Checks shared by the tests and the fault test
# ----------------------------------------------------------------------------

def error_patterns(weight):
    for positions in itertools.combinations(range(rs.SYMBOLS), weight):
        for values in itertools.product(range(1, 16), repeat=weight):
            yield dict(zip(positions, values))


def correction_failures(encoder, data, weight):
    """Patterns of the given weight that do not decode back to encoder(data)."""
    expected = encoder(data)
    failures = []
    for pattern in error_patterns(weight):
        received = list(expected)
        for position, value in pattern.items():
            received[position] ^= value
        result = rs.decode(received)
        if (result.symbols != expected or result.error_class != rs.CE
                or result.count != weight
                or tuple(sorted(pattern)) != result.positions):
            failures.append(pattern)
    return failures


def decodable_syndromes():
    """Count decoder classes over every syndrome.

    The parity positions alone map one to one onto the syndromes (a Vandermonde
    matrix), and the class depends on the syndromes only, so 65536 words with
    zero data cover every received word exactly.
    """
    counts = {(rs.NONE, 0): 0, (rs.CE, 1): 0, (rs.CE, 2): 0, (rs.DE, 0): 0}
    seen = set()
    for parity in itertools.product(range(16), repeat=rs.PARITY_SYMBOLS):
        word = list(parity) + [0] * rs.DATA_SYMBOLS
        seen.add(tuple(rs.syndromes(word)))
        result = rs.decode(word)
        counts[(result.error_class, result.count)] += 1
    return counts, len(seen)


def random_symbols(generator, count):
    return [generator.randrange(16) for _ in range(count)]


# ----------------------------------------------------------------------------
# Field and encoder
# ----------------------------------------------------------------------------

class TestField(unittest.TestCase):

    def test_alpha_has_order_fifteen(self):
        self.assertEqual(sorted(rs.EXP[:15]), list(range(1, 16)))
        self.assertEqual(rs.alpha_power(15), 1)
        self.assertEqual(rs.alpha_power(4), 0b0011)

    def test_division_inverts_multiplication(self):
        for a in range(16):
            for b in range(1, 16):
                self.assertEqual(rs.div(rs.mul(a, b), b), a)


class TestEncoder(unittest.TestCase):

    def test_generator_polynomial(self):
        self.assertEqual(rs.GENERATOR, [12, 1, 3, 15, 1])

    def test_codewords_have_zero_syndromes(self):
        generator = random.Random(1)
        for _ in range(500):
            data = random_symbols(generator, 8)
            codeword = rs.encode(data)
            self.assertEqual(rs.syndromes(codeword), [0, 0, 0, 0])
            self.assertEqual(codeword[4:], data)

    def test_beat_symbol_and_device_placement(self):
        data = 0xFEDCBA9876543210
        symbols_a, symbols_b = rs.data_symbols(data)
        self.assertEqual(symbols_a, [0, 1, 2, 3, 4, 5, 6, 7])
        self.assertEqual(symbols_b, [8, 9, 10, 11, 12, 13, 14, 15])
        word = rs.encode_beat(data)
        for k in range(8):
            device_byte = (word >> (8 * (4 + k))) & 0xFF
            self.assertEqual(device_byte, k | ((8 + k) << 4))
        codeword_a, codeword_b = rs.codewords(word)
        self.assertEqual(rs.bus_word(codeword_a, codeword_b), word)
        self.assertEqual(rs.word_from_lanes(rs.lane_words(word)), word)

    def test_device_lane_map(self):
        self.assertEqual(rs.device_dq_bits(0), (0, 7, 0))
        self.assertEqual(rs.device_dq_bits(5), (1, 15, 8))
        self.assertEqual(rs.device_dq_bits(11), (2, 31, 24))
        self.assertEqual(rs.device_dqm_bit(7), (1, 3))


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

class TestDecoder(unittest.TestCase):

    def test_every_single_error_is_corrected(self):
        generator = random.Random(2)
        for _ in range(8):
            data = random_symbols(generator, 8)
            self.assertEqual(correction_failures(rs.encode, data, 1), [])

    def test_every_double_error_is_corrected(self):
        generator = random.Random(3)
        for _ in range(2):
            data = random_symbols(generator, 8)
            self.assertEqual(correction_failures(rs.encode, data, 2), [])

    def test_decodable_fraction_is_exact(self):
        counts, distinct = decodable_syndromes()
        self.assertEqual(distinct, 65536)
        self.assertEqual(counts[(rs.NONE, 0)], 1)
        self.assertEqual(counts[(rs.CE, 1)], 180)
        self.assertEqual(counts[(rs.CE, 2)], 14850)
        decodable = counts[(rs.NONE, 0)] + counts[(rs.CE, 1)] + counts[(rs.CE, 2)]
        self.assertEqual(decodable, 15031)

    def test_heavier_errors_never_pass_as_clean(self):
        generator = random.Random(4)
        for weight in (3, 4):
            for _ in range(2000):
                data = random_symbols(generator, 8)
                received = rs.encode(data)
                for position in generator.sample(range(12), weight):
                    received[position] ^= generator.randrange(1, 16)
                result = rs.decode(received)
                self.assertNotEqual(result.error_class, rs.NONE)
                if result.error_class == rs.CE:
                    self.assertEqual(rs.syndromes(result.symbols), [0, 0, 0, 0])
                else:
                    self.assertEqual(result.symbols, received)

    def test_lane_slip_miscorrection_count(self):
        # 4 symbols of one lane, 3 or 4 of them wrong: 13,620 of 64,125 decode as CE
        for lane in range(rs.LANES):
            miscorrected = 0
            patterns = 0
            for values in itertools.product(range(16), repeat=4):
                if sum(1 for value in values if value) < 3:
                    continue
                received = [0] * 12
                received[4 * lane:4 * lane + 4] = values
                patterns += 1
                if rs.decode(received).error_class == rs.CE:
                    miscorrected += 1
            self.assertEqual((miscorrected, patterns), (13620, 64125))

    def test_beat_class_count_and_failing_device(self):
        word = rs.encode_beat(0x0123456789ABCDEF)
        word ^= 0x3 << (8 * 9)
        word ^= 0x50 << (8 * 2)
        word ^= 0x70 << (8 * 6)
        result = rs.decode_beat(word)
        self.assertEqual((result.class_a, result.class_b), (rs.CE, rs.CE))
        self.assertEqual((result.count_a, result.count_b), (1, 2))
        self.assertEqual(result.failing_device, 2)
        self.assertEqual(result.data, 0x0123456789ABCDEF)

    def test_line_class_is_worst_beat(self):
        words = [rs.encode_beat(beat * 0x1111) for beat in range(8)]
        self.assertEqual(rs.decode_line(words).error_class, rs.NONE)
        words[3] ^= 0x01 << (8 * 7)
        words[6] ^= 0x0F0F0F << 8
        line = rs.decode_line(words)
        self.assertEqual(line.error_class, rs.DE)
        self.assertEqual((line.ce_mask, line.de_mask), (0x08, 0x40))
        self.assertEqual((line.count, line.failing_device), (1, 7))


# ----------------------------------------------------------------------------
# Addresses and error policy
# ----------------------------------------------------------------------------

class TestAddress(unittest.TestCase):

    def test_split(self):
        location = address.split(0xABCDEF0 | 0x3F)
        self.assertEqual(location.line, 0xABCDEF0 >> 6)
        self.assertEqual(location.byte, 0x3F)
        self.assertEqual(location.column, ((0xABCDEF0 >> 6) & 0x7F) << 3)
        self.assertEqual(location.bank, (0xABCDEF0 >> 13) & 3)
        self.assertEqual(location.row, 0xABCDEF0 >> 15)
        self.assertEqual(location.region, 0xAB)

    def test_calibration_line(self):
        self.assertTrue(address.is_calibration_line(0xFFFFFC0))
        self.assertTrue(address.is_calibration_line(0xFFFFFFF))
        self.assertFalse(address.is_calibration_line(0xFFFFFBF))
        with self.assertRaises(ValueError):
            address.split(1 << 28)


class TestErrorPolicy(unittest.TestCase):

    def test_de_on_retry_rmw_and_scrub_is_ue(self):
        self.assertTrue(policy.line_action(policy.READ, rs.DE).retry)
        self.assertEqual(policy.line_action(policy.READ, rs.DE).event, rs.DE)
        for source in (policy.RETRY, policy.RMW, policy.SCRUB):
            action = policy.line_action(source, rs.DE)
            self.assertEqual(action.event, policy.UE)
            self.assertFalse(action.write)
            self.assertTrue(action.retire and action.interrupt)
        self.assertEqual(policy.line_action(policy.RMW, rs.DE).response, policy.SLVERR)

    def test_writes_follow_the_class(self):
        self.assertTrue(policy.line_action(policy.SCRUB, rs.CE).write)
        self.assertFalse(policy.line_action(policy.SCRUB, rs.NONE).write)
        self.assertTrue(policy.line_action(policy.RMW, rs.NONE).write)

    def test_read_beat_responses(self):
        first = [rs.NONE, rs.CE, rs.DE, rs.NONE, rs.NONE, rs.DE, rs.NONE, rs.NONE]
        retry = [rs.NONE, rs.NONE, rs.NONE, rs.NONE, rs.NONE, rs.DE, rs.NONE, rs.NONE]
        self.assertEqual(policy.read_beat_responses(first, retry),
                         [0, 0, 0, 0, 0, 2, 0, 0])
        self.assertEqual(policy.read_beat_responses([rs.CE] * 8), [0] * 8)


# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------

def vector_differences(folder):
    """Names of vector files in the folder that differ from a fresh generation."""
    differences = []
    for name, lines in gen_vectors.generate().items():
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            differences.append(name)
            continue
        with open(path) as handle:
            if handle.read() != "\n".join(lines) + "\n":
                differences.append(name)
    return differences


class TestVectors(unittest.TestCase):

    def test_committed_vectors_are_current(self):
        self.assertEqual(vector_differences(CASES), [])

    def test_decoder_vectors_match_the_decoder(self):
        with open(os.path.join(CASES, gen_vectors.DECODER_FILE)) as handle:
            rows = [line.split("_") for line in handle if not line.startswith("//")]
        self.assertEqual(len(rows), 1024)
        classes = set()
        for received, data, class_pair, count_pair, failing in rows:
            result = rs.decode_beat(int(received, 16))
            self.assertEqual(int(data, 16), result.data)
            self.assertEqual(int(class_pair, 16), (result.class_a << 2) | result.class_b)
            self.assertEqual(int(count_pair, 16), (result.count_a << 2) | result.count_b)
            self.assertEqual(int(failing, 16), result.failing_device)
            classes.add(int(class_pair, 16))
        self.assertTrue({0x0, 0x5, 0xA, 0x6, 0x9}.issubset(classes))

    def test_encoder_vectors_match_the_encoder(self):
        with open(os.path.join(CASES, gen_vectors.ENCODER_FILE)) as handle:
            rows = [line.split("_") for line in handle if not line.startswith("//")]
        self.assertEqual(len(rows), 256)
        for data, word in rows:
            self.assertEqual(rs.encode_beat(int(data, 16)), int(word, 16))


# ----------------------------------------------------------------------------
# Faults that the checks above must catch
# ----------------------------------------------------------------------------

class TestChecksCatchFaults(unittest.TestCase):

    def test_corrupted_encoder_is_caught(self):
        def corrupted_encoder(data):
            codeword = rs.encode(data)
            codeword[0] ^= 1
            return codeword

        data = [3, 1, 4, 1, 5, 9, 2, 6]
        self.assertEqual(correction_failures(rs.encode, data, 1), [])
        self.assertEqual(len(correction_failures(corrupted_encoder, data, 1)), 180)

    def test_stale_vector_file_is_caught(self):
        with tempfile.TemporaryDirectory() as folder:
            gen_vectors.write(folder)
            self.assertEqual(vector_differences(folder), [])
            path = os.path.join(folder, gen_vectors.ENCODER_FILE)
            with open(path) as handle:
                lines = handle.read().splitlines()
            last = lines[-1]
            lines[-1] = last[:-1] + ("0" if last[-1] != "0" else "1")
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            self.assertEqual(vector_differences(folder), [gen_vectors.ENCODER_FILE])


if __name__ == "__main__":
    unittest.main()
