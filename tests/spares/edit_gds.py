#!/usr/bin/env python3
# GDS copies with new dates or one moved point

import struct
import sys

BGNLIB, BGNSTR, XY = 0x01, 0x05, 0x10


def main():
    mode, source, target = sys.argv[1:4]
    data = bytearray(open(source, "rb").read())
    position = edited = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            break

        # Stamp every library and structure with 2031-02-03 04:05:06
        if mode == "redate" and record in (BGNLIB, BGNSTR):
            struct.pack_into(">12H", data, position + 4, *([2031, 2, 3, 4, 5, 6] * 2))
            edited += 1

        # Move the first point of the first shape by one database unit
        elif mode == "move" and record == XY:
            x, = struct.unpack_from(">i", data, position + 4)
            struct.pack_into(">i", data, position + 4, x + 1)
            edited += 1
            break
        position += length
    open(target, "wb").write(data)
    print(f"edit_gds: {mode} changed {edited} records of {source} into {target}")
    return 0 if edited else 1


if __name__ == "__main__":
    sys.exit(main())
