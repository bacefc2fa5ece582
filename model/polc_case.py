# Test case builder

import os
import random
import runpy
import zlib

from polc_model import (
    ACTUATORS, COMMIT, COV_CONTROL, COV_READ, FRAME, GAIN, HEADER, MASK128, PAYLOAD, PARTITION_WORDS, SLOPE,
    SLOPES, STATUS, SUBSET, SUBSET_ENTRIES, WRITE_D, WRITE_R, PolcModel, pack_elements,
)

MAX_GAP = 0xFFFF
MAX_COUNT = 0xFFFF


# Matrix words

def d_address(row, column):
    partition, rest = divmod(row, 64)
    group, element = divmod(rest, 8)
    return PARTITION_WORDS * partition + 128 * group + column, element


def r_address(actuator, column):
    partition, rest = divmod(actuator, 32)
    group, element = divmod(rest, 8)
    return PARTITION_WORDS * partition + 4 * column + group, element


def matrix_words(entries, locate, rows):
    """Pack {(row, column): value} into {address: word} for whole columns, other elements zero.

    A column is used as a whole once its multiplier is nonzero, so every word of it is written.
    """
    elements = {}
    for column in {column for _, column in entries}:
        for row in range(rows):
            elements.setdefault(locate(row, column)[0], [0] * 8)
    for (row, column), value in entries.items():
        address, element = locate(row, column)
        elements[address][element] = value
    return {address: pack_elements(values) for address, values in elements.items()}


def d_words(entries):
    return matrix_words(entries, d_address, SLOPES)


def r_words(entries):
    return matrix_words(entries, r_address, ACTUATORS)


def pack_bytes(values):
    data = 0
    for i, value in enumerate(values):
        data |= (value & 0xFF) << (8 * i)
    return data


class Case:

    def __init__(self, name):
        self.name = name
        self.random = random.Random(zlib.crc32(name.encode()))
        self.beats = []
        self.gap = 0

    # Beats

    def idle(self, cycles):
        self.gap += cycles

    def beat(self, beat_type, data):
        if self.gap > MAX_GAP:
            raise ValueError('%s: idle gap of %d link cycles before beat %d exceeds %d'
                             % (self.name, self.gap, len(self.beats), MAX_GAP))
        self.beats.append((self.gap, beat_type, data & MASK128))
        self.gap = 0

    def header(self, opcode, fields=0):
        self.beat(HEADER, opcode | fields)

    def slope_beat(self, residuals):
        self.beat(SLOPE, pack_elements(residuals))

    def payload(self, data):
        self.beat(PAYLOAD, data)

    # Packets

    def frame(self, tag, residuals, spacing=0, beats=32):
        """Send a FRAME header and its first `beats` slope beats, `spacing` idle link cycles apart."""
        if len(residuals) != SLOPES:
            raise ValueError('%s: a frame needs %d residuals' % (self.name, SLOPES))
        self.header(FRAME, tag << 16)
        for b in range(beats):
            self.idle(spacing)
            self.slope_beat(residuals[8 * b:8 * b + 8])

    def write(self, opcode, words, count=None):
        """Write {address: word} as one packet per run of consecutive addresses.

        With count given, the words form one packet of that count, so a count larger than the
        words sent leaves the packet open for a header to cut.
        """
        addresses = sorted(words)
        if count is not None:
            self.header(opcode, (count << 16) | (addresses[0] << 32))
            for address in addresses:
                self.payload(words[address])
            return

        start = 0
        while start < len(addresses):
            end = start + 1
            while (end < len(addresses) and addresses[end] == addresses[end - 1] + 1
                   and end - start < MAX_COUNT):
                end += 1
            self.header(opcode, ((end - start) << 16) | (addresses[start] << 32))
            for address in addresses[start:end]:
                self.payload(words[address])
            start = end

    def write_d(self, words, count=None):
        self.write(WRITE_D, words, count)

    def write_r(self, words, count=None):
        self.write(WRITE_R, words, count)

    def gain(self, value):
        self.header(GAIN, value << 32)

    def commit(self, swap=False, gain=False):
        self.header(COMMIT, (int(swap) << 32) | (int(gain) << 33))

    def subset(self, entries, beats=4):
        if len(entries) != SUBSET_ENTRIES:
            raise ValueError('%s: a subset table needs %d entries' % (self.name, SUBSET_ENTRIES))
        self.header(SUBSET)
        for b in range(beats):
            self.payload(pack_bytes(entries[16 * b:16 * b + 16]))

    def cov_control(self, clear=False, start=False, stop=False):
        self.header(COV_CONTROL, (int(clear) << 32) | (int(start) << 33) | (int(stop) << 34))

    def cov_read(self):
        self.header(COV_READ)

    def status(self):
        self.header(STATUS)

    # Values

    def block(self, rows, columns, low, high):
        return {(row, column): self.random.randint(low, high) for row in rows for column in columns}

    def residuals(self, rows, low, high):
        values = [0] * SLOPES
        for row in rows:
            values[row] = self.random.randint(low, high)
        return values

    # Model

    def model(self):
        """Return the model after the beats built so far, to choose values from its state."""
        model = PolcModel()
        model.run(self.beats)
        return model


def load_case(path):
    name = os.path.basename(path)
    if name.endswith('.py'):
        name = name[:-3]
    case = Case(name)
    runpy.run_path(path)['build'](case)
    return case
