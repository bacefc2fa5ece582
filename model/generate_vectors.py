#!/usr/bin/env python3
# Test vector generator

import argparse
import os
import sys

sys.dont_write_bytecode = True

from polc_case import load_case
from polc_model import ModelError, PolcModel
from polc_timing import TimingError, estimate

BEAT_DIGITS = 37
OUTPUT_DIGITS = 33


def write_hex(path, rows, digits):
    with open(path, 'w') as handle:
        handle.write('%0*x\n' % (digits, len(rows)))
        for row in rows:
            handle.write('%0*x\n' % (digits, row))


def write_vectors(directory, name, beats, model):
    stem = os.path.join(directory, name)
    write_hex(stem + '.beats.hex',
              [(gap << 132) | (beat_type << 128) | data for gap, beat_type, data in beats],
              BEAT_DIGITS)
    write_hex(stem + '.cmd.hex',
              [(beat_type << 128) | data for beat_type, data in model.command_beats],
              OUTPUT_DIGITS)
    write_hex(stem + '.reply.hex',
              [(beat_type << 128) | data for beat_type, data in model.reply_beats],
              OUTPUT_DIGITS)


def main():
    parser = argparse.ArgumentParser(description='Run the reference model on test cases and write their vectors.')
    parser.add_argument('--output', required=True, help='directory for the .hex files')
    parser.add_argument('cases', nargs='+', help='case descriptions (.py)')
    args = parser.parse_args()

    os.makedirs(args.output, exist_ok=True)
    total = 0
    for path in args.cases:
        # build, run and check the case
        case = load_case(path)
        model = PolcModel()
        try:
            events = model.run(case.beats)
            cycles = estimate(case.beats, events)
        except (ModelError, TimingError) as error:
            print('%s: FAIL: %s' % (case.name, error))
            return 1

        write_vectors(args.output, case.name, case.beats, model)
        total += cycles
        print('%s: %d beats, %d frames, %d command beats, %d reply beats, about %d core cycles'
              % (case.name, len(case.beats), model.frames, len(model.command_beats),
                 len(model.reply_beats), cycles))

    print('%d cases written to %s, about %d core cycles in all' % (len(args.cases), args.output, total))
    return 0


if __name__ == '__main__':
    sys.exit(main())
