#!/usr/bin/env python3
"""SHA-256 of a GDS file with the dates of its library and structure records set to zero.

The GDS merge stamps every library and structure with the time it was written, so two
builds of the same layout differ only there. This digest tells whether two GDS files are
the same but for those dates. It prints 'DIGEST  PATH' for each file, as sha256sum does,
and fails on a file that does not parse as a sequence of GDS records ending in ENDLIB.
"""
import hashlib
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = 0x01, 0x05, 0x04


def digest(path):
    data = bytearray(open(path, 'rb').read())
    offset, ended = 0, False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f'{path}: a record header is cut off at byte {offset}')
        length, kind = struct.unpack_from('>HB', data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f'{path}: record at byte {offset} has length {length}')
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f'{path}: date record at byte {offset} has length {length}, not 28')
            data[offset + 4:offset + 28] = bytes(24)
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f'{path}: no ENDLIB record')
    # Bytes after ENDLIB are padding; they count too.
    return hashlib.sha256(bytes(data)).hexdigest()


def main():
    if len(sys.argv) < 2:
        print('usage: gds_digest.py GDS...', file=sys.stderr)
        return 2
    status = 0
    for path in sys.argv[1:]:
        try:
            print(f'{digest(path)}  {path}')
        except (OSError, ValueError, struct.error) as error:
            print(f'gds_digest: FAIL: {error}', file=sys.stderr)
            status = 1
    return status


if __name__ == '__main__':
    sys.exit(main())
