#!/usr/bin/env python3
# Reference model self-test

import os
import sys
import tempfile
import unittest

sys.dont_write_bytecode = True

from generate_vectors import write_vectors
from polc_case import Case, d_words, load_case, r_words
from polc_model import (
    COMMAND, HEADER, MASK64, PAYLOAD, PolcModel, UnwrittenWord, command, next_state, pol_slope,
    prediction, saturate,
)

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')


def residuals(values):
    slopes = [0] * 256
    for index, value in values.items():
        slopes[index] = value
    return slopes


def run(case, model=None):
    model = model or PolcModel()
    model.run(case.beats)
    return model


def read_lines(path):
    with open(path) as handle:
        return handle.read().split()


def command_beat(values):
    """Return the data of a command beat from {element: command}."""
    data = 0
    for element, value in values.items():
        data |= (value & 0xFFFF) << (16 * element)
    return data


class ArithmeticTest(unittest.TestCase):

    def test_prediction_floor(self):
        self.assertEqual(prediction(250 * 4096), 250)
        self.assertEqual(prediction(4095), 0)
        self.assertEqual(prediction(-1), -1)
        self.assertEqual(prediction(-4096), -1)
        self.assertEqual(prediction(-4097), -2)

    def test_pol_slope_saturation(self):
        self.assertEqual(pol_slope(32000, 766), 32766)
        self.assertEqual(pol_slope(32000, 767), 32767)
        self.assertEqual(pol_slope(32000, 768), 32767)
        self.assertEqual(pol_slope(-32000, -768), -32768)
        self.assertEqual(pol_slope(-32000, -769), -32768)
        self.assertEqual(pol_slope(-32768, 1 << 20), 32767)

    def test_state_update(self):
        # u >> 7 = 128,000 at half gain from rest
        self.assertEqual(next_state(0, 0x8000, 16_384_000), 64000)
        self.assertEqual(next_state(64000, 0x8000, 2_048_000), 32000 + 8000)
        self.assertEqual(next_state(5, 0, 1 << 30), 5)

        # both terms round towards minus infinity
        self.assertEqual(next_state(-1, 1, 0), -1)
        self.assertEqual(next_state(-1, 1, -1), -2)
        self.assertEqual(next_state(0, 0x8000, -129), -1)

    def test_state_limits(self):
        self.assertEqual(next_state(0, 0xFFFF, 1 << 38), (1 << 31) - (1 << 15))
        self.assertEqual(next_state((1 << 31) - (1 << 15), 0xFFFF, 1 << 38), (1 << 31) - 1)
        self.assertEqual(next_state((1 << 31) - 1, 0xFFFF, 1 << 38), (1 << 31) - 1)
        self.assertEqual(next_state(0, 0xFFFF, -(1 << 38) + (1 << 23)), -2147385345)
        self.assertEqual(saturate(1 << 31, 32), (1 << 31) - 1)
        self.assertEqual(saturate(-(1 << 31) - 1, 32), -(1 << 31))

    def test_command_rounding(self):
        self.assertEqual(command(64000), 250)
        self.assertEqual(command(40000), 156)
        self.assertEqual(command(-128), 0)
        self.assertEqual(command(-129), -1)
        self.assertEqual(command(8388479), 32767)
        self.assertEqual(command(8388480), 32767)
        self.assertEqual(command(-8388736), -32768)
        self.assertEqual(command(-8388737), -32768)

        # x + 128 would wrap in 32 bits
        self.assertEqual(command((1 << 31) - 1), 32767)
        self.assertEqual(command(-(1 << 31)), -32768)


class FrameTest(unittest.TestCase):

    def test_one_slope_one_entry(self):
        # R(5, 10) = 0.5 and r_10 = 1000 give u_5 = 16,384,000, x_5 = 64,000, c_5 = 250
        case = Case('self')
        case.write_r(r_words({(5, 10): 0x4000}))
        case.write_d(d_words({(0, 5): 0}))
        case.gain(0x8000)
        case.commit(swap=True, gain=True)
        case.frame(0x1234, residuals({10: 1000}))
        model = run(case)

        self.assertEqual(model.sums[5], 16_384_000)
        self.assertEqual(model.states[5], 64000)
        expected = [(HEADER, 0x01 | (0x1234 << 16) | (1 << 32)), (COMMAND, command_beat({5: 250}))]
        expected += [(COMMAND, 0)] * 15
        self.assertEqual(model.command_beats, expected)

    def test_prediction_feeds_back(self):
        # D(3, 5) = 1.0 turns c_5 = 250 into p_3 = 250, and R(5, 3) = 0.25 gives x_5 = 32,000 + 8,000
        case = Case('self')
        case.write_r(r_words({(5, 10): 0x4000, (5, 3): 0x2000}))
        case.write_d(d_words({(3, 5): 0x1000}))
        case.gain(0x8000)
        case.commit(swap=True, gain=True)
        case.frame(1, residuals({10: 1000}))
        case.frame(2, [0] * 256)
        model = run(case)

        self.assertEqual(model.slopes[3], 250)
        self.assertEqual(model.states[5], 40000)
        self.assertEqual(model.command_beats[17], (HEADER, 0x01 | (2 << 16) | (2 << 32)))
        self.assertEqual(model.command_beats[18], (COMMAND, command_beat({5: 156})))

    def test_negative_prediction_floor(self):
        # c_0 = -1 and D(7, 0) = 1/4096 give p_7 = -1, which R(1, 7) = -1.0 turns into c_1 = 1
        case = Case('self')
        case.write_r(r_words({(0, 0): -0x4000, (1, 7): -32768}))
        case.write_d(d_words({(7, 0): 1, (0, 1): 0}))
        case.gain(0x8000)
        case.commit(swap=True, gain=True)
        case.frame(1, residuals({0: 4}))
        model = run(case)
        self.assertEqual(model.states[0], -256)
        self.assertEqual(model.commands[0], -1)
        self.assertEqual(model.predictions[7], -1)

        case.frame(2, [0] * 256)
        model = run(case)
        self.assertEqual(model.slopes[7], -1)
        self.assertEqual(model.states[:2], [-128, 128])
        self.assertEqual(model.command_beats[18], (COMMAND, command_beat({1: 1})))

    def test_state_reaches_limit(self):
        # every slope at -32768 against R = -1.0 gives u = 2^38 and the state climbs to 2^31 - 1
        case = Case('self')
        entries = {}
        for column in range(256):
            entries[(0, column)] = -32768
            entries[(1, column)] = 32767
        case.write_r(r_words(entries))
        case.write_d(d_words({(0, 0): 0, (0, 1): 0}))
        case.gain(0xFFFF)
        case.commit(swap=True, gain=True)
        case.frame(1, [-32768] * 256)
        model = run(case)
        self.assertEqual(model.sums[:2], [1 << 38, -(1 << 38) + (1 << 23)])
        self.assertEqual(model.states[:2], [(1 << 31) - (1 << 15), -2147385345])

        case.frame(2, [-32768] * 256)
        model = run(case)
        self.assertEqual(model.states[0], (1 << 31) - 1)
        self.assertEqual(model.command_beats[18], (COMMAND, command_beat({0: 32767, 1: -32768})))

    def test_gain_and_bank_commits(self):
        case = Case('self')
        case.write_r(r_words({(5, 10): 0x4000}))
        case.write_d(d_words({(0, 5): 0}))
        case.commit(swap=True)

        # a staged gain is not used
        case.gain(0x8000)
        case.frame(1, residuals({10: 1000}))
        model = run(case)
        self.assertEqual(model.commands[5], 0)
        self.assertEqual((model.gain_active, model.gain_staged), (0, 0x8000))

        # gain only, then a shadow write that the active bank does not see
        case.commit(gain=True)
        case.frame(2, residuals({10: 1000}))
        case.write_r(r_words({(5, 10): -0x4000}))
        case.frame(3, residuals({10: 1000}))
        model = run(case)
        self.assertEqual(model.states[5], 32000 + 64000)
        self.assertEqual(model.commands[5], 375)

        # neither bit, then the bank only
        case.commit()
        case.commit(swap=True)
        case.frame(4, residuals({10: 1000}))
        model = run(case)
        self.assertEqual((model.bank, model.gain_active), (0, 0x8000))
        self.assertEqual(model.states[5], 48000 - 64000)
        self.assertEqual(model.commands[5], -62)

    def test_unwritten_word(self):
        case = Case('self')
        case.write_r(r_words({(5, 10): 0x4000}))
        case.write_d(d_words({(0, 5): 0}))
        case.commit(swap=True)
        case.frame(1, residuals({11: 1}))
        with self.assertRaises(UnwrittenWord):
            run(case)

        case = Case('self')
        case.write_r(r_words({(5, 10): 0x4000}))
        case.gain(0x8000)
        case.commit(swap=True, gain=True)
        case.frame(1, residuals({10: 1000}))
        with self.assertRaises(UnwrittenWord):
            run(case)


class PacketTest(unittest.TestCase):

    def test_packet_rules(self):
        case = Case('self')
        case.write_r(r_words({(5, 10): 0x4000}))
        case.write_d(d_words({(0, 5): 0}))

        # abandoned frame, cut packet, type 3 inside a frame, stray beats, unknown opcode
        case.frame(7, [0] * 256, beats=31)
        case.header(0x06)
        case.write_r({8: 1, 9: 2}, count=3)
        case.gain(0x0042)
        case.frame(8, [0] * 256, beats=4)
        case.beat(3, 0)
        for _ in range(28):
            case.slope_beat([0] * 8)
        case.slope_beat([0] * 8)
        case.payload(0)
        case.header(0x0A)
        case.payload(0)
        case.payload(0)
        case.status()
        model = run(case)

        self.assertEqual((model.r_words[1][8], model.r_words[1][9]), (1, 2))
        self.assertEqual(model.frames, 1)
        self.assertEqual(len(model.command_beats), 17)
        self.assertEqual(model.status_fields(), [1, 1, 1, 1, 4, 1, 0, 0, 0, 0, 0, 0x42, 0, 0, 0, 0])
        self.assertEqual(model.reply_beats[0], (HEADER, 0x00020009))
        self.assertEqual(model.reply_beats[1], (PAYLOAD, 1 | (1 << 16) | (1 << 32) | (1 << 48) | (4 << 64) | (1 << 80)))
        self.assertEqual(model.reply_beats[2], (PAYLOAD, 0x42 << 48))

    def test_covariance(self):
        # entries 0 and 1 take slope 10, entry 2 slope 3, the rest slope 255, which stays 0
        case = Case('self')
        case.write_r(r_words({(0, 10): 0, (0, 3): 0}))
        case.commit(swap=True)
        case.subset([10, 10, 3] + [255] * 61)
        case.frame(1, residuals({10: 5, 3: 5}))
        case.cov_control(start=True)
        case.frame(2, residuals({10: 1000, 3: -7}))
        case.frame(3, residuals({10: -2, 3: 3}))
        case.cov_read()

        # clear behind a frame, drop a SUBSET while running, cut one while stopped
        case.frame(4, residuals({10: 9}))
        case.cov_control(clear=True)
        case.subset([3] * 64)
        case.cov_control(stop=True)
        case.subset([3] * 64, beats=3)
        case.cov_control(start=True)
        case.frame(5, residuals({10: 2, 3: 1}))
        case.cov_read()
        case.status()
        model = run(case)

        first = model.reply_beats[:2049]
        self.assertEqual(first[0], (HEADER, 0x08 | (2048 << 16) | (2 << 32)))
        self.assertEqual(first[1], (PAYLOAD, 1_000_004 | (1_000_004 << 64)))
        self.assertEqual(first[2], (PAYLOAD, (-7006) & MASK64))
        self.assertEqual(first[1 + 64], (PAYLOAD, ((-7006) & MASK64) | (((-7006) & MASK64) << 64)))
        self.assertEqual(first[1 + 65], (PAYLOAD, 58))
        self.assertEqual(first[1 + 32], first[1])
        self.assertEqual(sum(1 for _, data in first[1:] if data), 6)

        second = model.reply_beats[2049:4098]
        self.assertEqual(second[0], (HEADER, 0x08 | (2048 << 16) | (1 << 32)))
        self.assertEqual(second[1], (PAYLOAD, 4 | (4 << 64)))
        self.assertEqual(second[2], (PAYLOAD, 2))
        self.assertEqual(model.status_fields()[6], 1)
        self.assertEqual(model.status_fields()[2], 1)
        self.assertEqual(model.status_fields()[12], 3)

    def test_covariance_wraps(self):
        case = Case('self')
        case.write_r(r_words({(0, 10): 0}))
        case.commit(swap=True)
        case.cov_control(start=True)
        model = run(case)
        model.covariance[0] = MASK64
        model.covariance[1] = (1 << 63) - 1
        case = Case('self')
        case.frame(1, residuals({0: 0, 10: 1}))
        model.subset = [10] * 64
        model.run(case.beats)
        self.assertEqual(model.covariance[:3], [0, 1 << 63, 1])


class VectorTest(unittest.TestCase):

    def test_file_format(self):
        case = Case('self')
        case.write_r(r_words({(5, 10): 0x4000}))
        case.write_d(d_words({(0, 5): 0}))
        case.gain(0x8000)
        case.commit(swap=True, gain=True)
        case.idle(0x1234)
        position = len(case.beats)
        case.frame(0xBEEF, residuals({10: 1000}))
        case.status()
        model = run(case)
        with tempfile.TemporaryDirectory() as directory:
            write_vectors(directory, 'self', case.beats, model)
            beats = read_lines(os.path.join(directory, 'self.beats.hex'))
            commands = read_lines(os.path.join(directory, 'self.cmd.hex'))
            replies = read_lines(os.path.join(directory, 'self.reply.hex'))

        self.assertEqual({len(line) for line in beats}, {37})
        self.assertEqual({len(line) for line in commands + replies}, {33})
        self.assertEqual(int(beats[0], 16), len(case.beats))
        self.assertEqual(beats[1 + position], '12341' + '%032x' % (0x01 | (0xBEEF << 16)))
        self.assertEqual((int(commands[0], 16), int(replies[0], 16)), (17, 3))
        self.assertEqual(commands[1], '1' + '%032x' % (0x01 | (0xBEEF << 16) | (1 << 32)))
        self.assertEqual(commands[2], '0' + '%032x' % (250 << 80))

    def test_rewrite_case_catches_or_writes(self):
        class OrModel(PolcModel):
            def store(self, words, address, data):
                words[address] = words.get(address, 0) | data

        case = load_case(os.path.join(CASE_DIRECTORY, 'rewrite.py'))
        self.assertNotEqual(run(case).command_beats, run(case, OrModel()).command_beats)


if __name__ == '__main__':
    unittest.main(verbosity=2)
